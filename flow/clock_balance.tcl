source flow/config.tcl

# one round of clock balancing on the routed database, with the slow corner's extracted parasitics
set corners {slow}
set stage_input $::env(ECO_INPUT)
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef -corner slow $build_dir/$::env(ECO_SPEF)_slow.spef
set stage [file rootname $::env(ECO_OUTPUT)]

# aims at the slow corner, inside the clock plan's limits of 0.35 ns spread and 0.5 to 0.9 ns of sram
# lead, so that the reroute of the touched nets can move them a little. The lead aim stands above
# the middle of the plan's range, because the srams' data inputs are the first to miss hold at the
# fast corner when the lead is short.
set spread_aim_ns 0.22
set sram_lead_ns 0.74
set sram_lead_tolerance_ns 0.06
set settled_margin_ns 0.06
set delay_master sg13g2_buf_1

proc plain {name} {
    string map {\\ ""} $name
}

proc pin_of {iterm} {
    get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        return {}
    }
    list $clock [expr {1e9 * [$path arrival]}]
}

# the tree cell that drives a clock pin, and its input
proc tree_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^sg13g2_buf_} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# registers of clk as the clock plan counts them: no sram, receive capture or reset synchronizer
sta::worst_slack_cmd max
set registers {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_core.u_rx_capture.* $name] || [string match u_core.u_core_rst.* $name]} {
        continue
    }
    set found [arrival $pin]
    if {[lindex $found 0] ne "clk"} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $sram_master} {
        continue
    }
    set iterm [$inst findITerm [file tail $name]]
    dict set registers $iterm [lindex $found 1]
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set iterm [$inst findITerm A_CLK]
        dict set sram_pins $iterm [lindex [arrival [pin_of $iterm]] 1]
    }
}
if {[dict size $registers] == 0 || [dict size $sram_pins] == 0} {
    error "no registers or srams on clk"
}

# the tree above the registers: every tree cell's input and the registers under it
set under {}
set depth {}
dict for {iterm time} $registers {
    set node [tree_input $iterm]
    set level 0
    set path {}
    while {$node ne "NULL"} {
        lappend path $node
        set node [tree_input $node]
    }
    set level [llength $path]
    foreach node $path {
        dict lappend under $node $iterm
        dict set depth $node $level
        incr level -1
    }
}

# A node can take delay only if everything it drives is a counted register or another such node,
# so that no sram, clock mux or reset synchronizer moves with it.
proc pure {node} {
    if {[dict exists $::purity $node]} {
        return [dict get $::purity $node]
    }
    set result 1
    set inst [$node getInst]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {[dict exists $::registers $load]} {
                continue
            }
            if {![dict exists $::under $load] || ![pure $load]} {
                set result 0
                break
            }
        }
    }
    dict set ::purity $node $result
    return $result
}
set purity {}

proc span {iterms} {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach iterm $iterms {
        set time [dict get $::time $iterm]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set sum [expr {$sum + $time}]
    }
    list $low $high [expr {$sum / [llength $iterms]}]
}

# one delay cell ahead of a clock pin or tree node, placed at it, and its removal
proc add_cell {iterm {master ""}} {
    if {$master eq ""} {
        set master $::delay_master
    }
    set block [ord::get_db_block]
    set number 0
    while {[$block findInst clk_balance_$number] ne "NULL"} {
        incr number
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_balance_$number]
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    set net [$iterm getNet]
    set output [odb::dbNet_create $block clk_balance_${number}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm X] connect $output
    [$cell findITerm A] connect $net
    return $cell
}

proc remove_cell {cell} {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

proc now {iterm} {
    sta::worst_slack_cmd max
    lindex [arrival [pin_of $iterm]] 1
}

set time $registers
lassign [span [dict keys $registers]] low high mean
set report [open $reports/${stage}.txt w]
puts $report [format "before: %d registers of clk from %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
    [dict size $registers] $low $high [expr {$high - $low}] $mean]
dict for {iterm arrival} $sram_pins {
    puts $report [format "  sram %-36s lead %.3f ns" [[$iterm getInst] getName] [expr {$mean - $arrival}]]
}

# the delay of one cell between two delay cells, from a trial ahead of one register
# A net whose pins change loses its extracted parasitics in this session, so only the cell between
# the two new ones is timed. Legalization sets the cells of a chain some microns apart, and in r21
# each routed cell took 0.12 to 0.15 ns against 0.09 ns without wire, so each new net is given the
# 6 fF of such a wire.
set chain_wire_pf 0.006
set probe [lindex [dict keys $registers] 0]
set trial [add_cell $probe]
set chained [add_cell $probe]
foreach cell [list $trial $chained] {
    set_load $chain_wire_pf [get_nets [[[$cell findITerm X] getNet] getName]]
}
set after [now $probe]
remove_cell $chained
set step_ns [expr {$after - [now $probe]}]
remove_cell $trial
puts $report [format "delay cell %s: %.3f ns in a chain" $delay_master $step_ns]
if {$step_ns < 0.05 || $step_ns > 0.4} {
    error [format "delay cell step of %.3f ns is not plausible" $step_ns]
}

# window of the registers
# Its top is the latest register. Where the srams would then lead the registers' mean by less than
# the low aim, the window moves up to centre them on the aim. Every register below the window moves
# up with delay cells ahead of the highest node whose registers all fit, so a late register never
# moves and the spread can only shrink.
set latest_sram [tcl::mathfunc::max {*}[dict values $sram_pins]]
set top $high
if {$top - $spread_aim_ns / 2 - $latest_sram < $sram_lead_ns - $sram_lead_tolerance_ns} {
    set top [expr {$latest_sram + $sram_lead_ns + $spread_aim_ns / 2}]
}
set bottom [expr {$top - $spread_aim_ns}]
set leads [lmap arrival [dict values $sram_pins] {expr {$mean - $arrival}}]
set settled [expr {$high - $low <= $spread_aim_ns + $settled_margin_ns
    && [tcl::mathfunc::min {*}$leads] >= $sram_lead_ns - $sram_lead_tolerance_ns
    && [tcl::mathfunc::max {*}$leads] <= $sram_lead_ns + $sram_lead_tolerance_ns}]
if {$settled} {
    puts $report "settled: spread and leads within the aims, nothing added"
    set bottom -1e9
} else {
    puts $report [format "window %.3f to %.3f ns" $bottom $top]
}

# delay cells ahead of a clock pin or tree node whose registers span low to high: the fewest that
# lift the earliest into the window, or as many as the latest register allows. A larger move would
# only add cells and carry more of the tree away from its routed state. The cell next to the node
# is sized by the node's input capacitance, so that each cell of the chain drives about the load
# of a small buffer and takes one step.
set touched_nets {}
set touched_cells {}
proc input_cap_ff {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port eq ""} {
        error "no Liberty pin $key"
    }
    expr {1000.0 * [get_property $port capacitance]}
}

proc add_delay {iterm aim limit} {
    set count [expr {int(ceil($aim / $::step_ns - 0.25))}]
    while {$count > 0 && $count * $::step_ns > $limit} {
        incr count -1
    }
    if {$count == 0} {
        return 0
    }
    set cap [input_cap_ff $iterm]
    set master [expr {$cap <= 3.0 ? "sg13g2_buf_1" : ($cap <= 6.0 ? "sg13g2_buf_2" :
        ($cap <= 12.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"))}]
    lappend ::touched_nets [[$iterm getNet] getName]
    set last [add_cell $iterm $master]
    set cells [list $last]
    for {set index 1} {$index < $count} {incr index} {
        lappend cells [add_cell [$last findITerm A]]
    }
    foreach cell $cells {
        lappend ::touched_cells [$cell getName]
        lappend ::touched_nets [[[$cell findITerm X] getNet] getName]
    }
    return $count
}

proc delay_to_window {iterm registers low high} {
    if {$low >= $::bottom} {
        return 0
    }
    set room [expr {$::top - $high + 0.02}]
    set aim [expr {min($::bottom - $low + 0.02, $room)}]
    set count [add_delay $iterm $aim $room]
    foreach register $registers {
        dict set ::time $register [expr {[dict get $::time $register] + $count * $::step_ns}]
    }
    return $count
}

# The new nets get their global routes in this session, as the repair sessions' nets do; a net
# made outside an incremental global route has no guide, and the detailed router leaves it open.
source flow/route_layers.tcl
remove_fillers
global_route -start_incremental

set nodes [lsort -integer -stride 2 -index 1 $depth]
set added 0
set moved 0
foreach {node level} $nodes {
    if {[pure $node]} {
        set count [delay_to_window $node [dict get $under $node] {*}[lrange [span [dict get $under $node]] 0 1]]
        incr added $count
        incr moved [expr {$count > 0}]
    }
}

# registers on a tree net that also drives an sram, a mux or the reset synchronizer get theirs
# at their own clock pin
dict for {iterm value} $time {
    set count [delay_to_window $iterm [list $iterm] $value $value]
    incr added $count
    incr moved [expr {$count > 0}]
}
lassign [span [dict keys $registers]] low high mean
puts $report [format "registers: %d delay cells at %d nodes, planned %.3f to %.3f ns, mean %.3f ns" $added $moved \
    $low $high $mean]
set left {}
dict for {iterm value} $time {
    if {$value < $bottom} {
        set node [tree_input $iterm]
        dict lappend left [expr {$node eq "NULL" ? "none" : [[$node getInst] getName]}] [format %.3f $value]
    }
}
dict for {name values} $left {
    puts $report "  below the window under $name: [llength $values] registers ([lindex [lsort -real $values] 0] ns)"
}

# srams
# An sram that leads by more than the aim gets delay cells ahead of its own buffer.
set sram_cells 0
dict for {iterm arrival} $sram_pins {
    set lead [expr {$mean - $arrival}]
    set node [tree_input $iterm]
    if {!$settled && $lead > $sram_lead_ns + $sram_lead_tolerance_ns && $node ne "NULL"} {
        set limit [expr {$lead - $sram_lead_ns + $sram_lead_tolerance_ns}]
        incr sram_cells [add_delay $node [expr {$lead - $sram_lead_ns}] $limit]
    }
}
puts $report "srams: $sram_cells delay cells"


# legalize the new cells only
set moving {}
foreach name $touched_cells {
    dict set moving $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
close $report

set channel [open $build_dir/${stage}_touched.txt w]
puts $channel "cells $touched_cells"
puts $channel "nets [lsort -unique $touched_nets]"
close $channel
write_db $build_dir/$::env(ECO_OUTPUT)
