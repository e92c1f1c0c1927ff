source flow/config.tcl
set stage_input 3_place.odb
source flow/open.tcl
read_sdc $sdc_func

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc plain {name} {
    string map {\\ ""} $name
}

proc pin_of {iterm} {
    get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# late rising arrival at the slow corner, in ns
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {1e9 * [$path arrival]}
}

# a buffer of the given master between a net and one of its loads, placed at the load
proc buffer_before {iterm master name} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    $buffer setLocation {*}[center $iterm]
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    return $buffer
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# clock sources at their pads
# The placer pulls a clock mux or the pad's first load towards the middle of its sinks, and the pad
# then drives a millimetre of wire. Each source is pinned at the core edge in front of its pad.
proc pad_output {pad} {
    set iterm [[find_inst $pad] findITerm p2c]
    lassign [center $iterm] x y
    list [um $x] [um $y] [$iterm getNet]
}

proc place_near {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set pinned {}
lassign [pad_output u_pad_clk.u_pad] x y clock_net
set clk_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_root]
set clk_core [odb::dbNet_create $block clk_tree]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $clk_core
    }
}
[$clk_root findITerm A] connect $clock_net
[$clk_root findITerm X] connect $clk_core
place_near $clk_root $x [expr {$core_y1 - 10}]
lappend pinned $clk_root
foreach {tree offset} {sram -30 gate 30} {
    set root($tree) [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_$tree]
    set early($tree) [odb::dbNet_create $block clk_${tree}_tree]
    [$root($tree) findITerm A] connect $clock_net
    [$root($tree) findITerm X] connect $early($tree)
    place_near $root($tree) [expr {$x + $offset}] [expr {$core_y1 - 10}]
    lappend pinned $root($tree)
}

lassign [pad_output u_pad_rx_clk.u_pad] x y
set rx_mux [find_inst u_core.u_rx_clk_mux.u_mux]
place_near $rx_mux [expr {$core_x0 + 5}] [expr {$core_y0 + 5}]
lappend pinned $rx_mux

lassign [pad_output u_pad_spi_sclk.u_pad] x y
set spi_mux [find_inst u_core.u_spi_clk_mux.u_mux]
place_near $spi_mux $x [expr {$core_y1 - 10}]
lappend pinned $spi_mux

# core reset synchronizer at the band's north edge
# Its two flops are the only registers on a port path of clk. Next to the rst_n pad they hung on a
# branch that the tree brought back from the band over 800 um, 0.64 ns after the mean of the
# registers at the slow corner (r09), so they stand among the tree's leaves at the band's top edge.
# rst_n has no minimum input delay against clk at the pin, so its removal check needs about the
# clock tree's latency in delay cells. The two flops get a branch of rst_n of their own, which
# starts at the pad, so that those cells stay off the trunk that feeds the other reset inputs.
set band_top $core_y1
foreach inst [$block getInsts] {
    if {[string match u_core.u_bank0_* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
        set band_top [expr {min($band_top, [um [[$inst getBBox] yMin]])}]
    }
}
lassign [pad_output u_pad_rst_n.u_pad] x y reset_net
set offset 0
foreach name {u_core.u_core_rst.stage0_q_reg u_core.u_core_rst.stage1_q_reg u_core.u_core_rst.u_bypass} {
    set inst [find_inst $name]
    place_near $inst [expr {$x + $offset}] [expr {$band_top - $macro_halo - 10}]
    set offset [expr {$offset + 12}]
    lappend pinned $inst
}
set reset_branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] rst_sync_branch]
set branch_net [odb::dbNet_create $block rst_sync_branch_net]
foreach name {u_core.u_core_rst.stage0_q_reg u_core.u_core_rst.stage1_q_reg} {
    set iterm [[find_inst $name] findITerm RESET_B]
    $iterm disconnect
    $iterm connect $branch_net
}
[$reset_branch findITerm A] connect $reset_net
[$reset_branch findITerm X] connect $branch_net
place_near $reset_branch [expr {$x + $offset}] [expr {$core_y1 - 20}]

# receive capture taps
# The capture registers line the west and south core edges, so each edge gets a tap of its own and
# a tree rooted along that edge. One tree over both edges would start from the middle of the core.
set rx_net [[$rx_mux findITerm X] getNet]
foreach side {west south fifo} {
    set capture($side) {}
}
foreach iterm [$rx_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![string match u_core.u_rx_capture.* [$inst getName]]} {
        lappend capture(fifo) $iterm
    } elseif {[um [lindex [$inst getLocation] 0]] < $core_x0 + 20} {
        lappend capture(west) $iterm
    } else {
        lappend capture(south) $iterm
    }
}
set tap_offset {west {3 20} south {20 3} fifo {20 20}}
foreach side {west south fifo} {
    if {[llength $capture($side)] == 0} {
        error "no rx_clk sinks for the $side tap"
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] rx_clock_$side]
    set net [odb::dbNet_create $block rx_clock_${side}_tree]
    foreach iterm $capture($side) {
        $iterm disconnect
        $iterm connect $net
    }
    [$tap findITerm A] connect $rx_net
    [$tap findITerm X] connect $net
    lassign [dict get $tap_offset $side] dx dy
    place_near $tap [expr {$core_x0 + $dx}] [expr {$core_y0 + $dy}]
    lappend pinned $tap
}
global_connect

# the pinned cells are legalized once and then held
detailed_placement
foreach inst $pinned {
    $inst setPlacementStatus FIRM
    puts [format "pinned %s at (%.2f, %.2f)" [$inst getName] [um [lindex [$inst getLocation] 0]] \
        [um [lindex [$inst getLocation] 1]]]
}

# early trees for the srams and the clock gates
# The srams lead the registers by 0.7 ns to pay their input hold time. A gate's own branch comes on
# top of its clock pin, so the gates need an early clock as well. Each group hangs on a tree of its
# own, and the three trees are matched afterwards by delays at their roots.
# Each sram clock pin gets a buffer of its own at the pin, so that the tree ends in a short wire.
set early_pins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set iterm [$inst findITerm A_CLK]
        set tree sram
    } elseif {[string match sg13g2_slgcp* $master]} {
        set iterm [$inst findITerm CLK]
        set tree gate
    } else {
        continue
    }
    $iterm disconnect
    $iterm connect $early($tree)
    if {$tree eq "sram"} {
        buffer_before $iterm sg13g2_buf_8 clkbuf_sram
    }
    incr early_pins
}
puts "early trees: $early_pins clock pins"

global_connect
detailed_placement

# tree roots
set tree_drivers [list $clk_root $root(sram) $root(gate) $spi_mux [find_inst u_core.u_event_tx.u_ev_clk_mux.u_mux]]
foreach side {west south fifo} {
    lappend tree_drivers [find_inst rx_clock_$side]
}
set clock_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || $inst in $tree_drivers} {
        lappend clock_nets [$net getName]
    }
}
puts "tree roots: [llength $clock_nets]"

# names with brackets pass to the builder as one plain string
set max_clock_fanout 8
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_enable \
    -sink_clustering_size $max_clock_fanout -sink_clustering_max_diameter 60 -distance_between_buffers 400 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 100

# fanout limit
# At long buffer distances the builder can leave a trunk net with 16 branches. Every such net gets a
# buffer level across all of its loads, so that its branches stay balanced.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [loads $net] <= $max_clock_fanout} {
        continue
    }
    set sorted {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sorted [list [lindex [center $iterm] 0] $iterm]
        }
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {int(ceil([llength $sorted] / double($max_clock_fanout)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        set group [lrange $sorted $start [expr {$start + $size - 1}]]
        set first [lindex $group 0 1]
        set buffer [buffer_before $first sg13g2_buf_16 clkbuf_split]
        set output [[$buffer findITerm X] getNet]
        foreach entry [lrange $group 1 end] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $output
        }
        set x 0
        set y 0
        foreach entry $group {
            lassign [center [lindex $entry 1]] ix iy
            incr x $ix
            incr y $iy
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }
    puts "split [$net getName]: [llength $sorted] loads in $groups groups"
}
global_connect
detailed_placement

# long clock wires
# A trunk that crosses a macro row can end in a register beyond it, and the early trees run single
# wires of a millimetre to their srams and gates. Such a register gets a buffer at its clock pin,
# and such a wire a buffer half way, to keep the clock slew within its limit. The receive capture
# registers keep their edge trees as built, since those balance them within 0.05 ns.
set far_register_um 250
set far_load_um 400
set repeaters 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    lassign [center $driver] dx dy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [center $iterm] x y
        set distance [um [expr {abs($x - $dx) + abs($y - $dy)}]]
        set sequential [[[$iterm getInst] getMaster] isSequential]
        if {[string match u_core.u_rx_capture.* [[$iterm getInst] getName]]} {
            continue
        }
        if {$sequential && $distance > $far_register_um} {
            buffer_before $iterm sg13g2_buf_4 clkbuf_local
            incr repeaters
        } elseif {!$sequential && $distance > $far_load_um} {
            set buffer [buffer_before $iterm sg13g2_buf_8 clkbuf_repeat]
            $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
            incr repeaters
        }
    }
}
puts "long clock wires: $repeaters buffers"
global_connect
detailed_placement

# the cell that starts the branch of a clock pin, through the tree's buffers
proc tree_source {iterm} {
    while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getName] eq "clk_root"} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return NULL
}

# mean arrival of the plain registers, the srams and the registers behind gates
proc clk_means {} {
    set sums {register {0.0 0} sram {0.0 0} gated {0.0 0}}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inst [find_inst [file dirname $name]]
        set source [tree_source [$inst findITerm [file tail $name]]]
        if {$source eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getName] eq $::sram_master} {
            set group sram
        } elseif {[string match sg13g2_slgcp* [[$source getMaster] getName]]} {
            set group gated
        } elseif {[$source getName] eq "clk_root"} {
            set group register
        } else {
            continue
        }
        lassign [dict get $sums $group] sum count
        dict set sums $group [list [expr {$sum + [arrival $pin]}] [incr count]]
    }
    set means {}
    dict for {group entry} $sums {
        lassign $entry sum count
        if {$count == 0} {
            error "no $group clock pin on clk"
        }
        dict set means $group [expr {$sum / $count}]
    }
    # all registers of clk, plain and gated, as the clock plan counts the srams' lead
    lassign [dict get $sums register] plain_sum plain_count
    lassign [dict get $sums gated] gated_sum gated_count
    dict set means all [expr {($plain_sum + $gated_sum) / ($plain_count + $gated_count)}]
    return $means
}

# matching the three trees
# Delay goes ahead of the register root when the gated registers or the srams arrive too late, and
# ahead of an early root when its group arrives too early. The matching works on placement
# estimates, which see no detour: the routed clock nets that cross the sram rows run round them, up
# to four times their bounding box, and the plain registers' tree holds more of them. With the same
# tree, r10 read the gated registers 0.058 ns after the plain ones by estimate and 0.178 ns after by
# extraction at the slow corner (0.050 and 0.132 typical, 0.035 and 0.093 fast). The matching
# therefore aims the gated registers 0.12 ns ahead of the plain ones by estimate.
# The srams' lead counts from the mean of all registers of clk, as the clock plan states it. The
# wires from the tree to the outer srams (bank 4 and 5 of each lane) run round the sram of the
# middle row, so extraction reads the leads 0.07 to 0.25 ns shorter than the estimate, 0.13 ns on
# average (r11). The matching aims the mean lead at 0.87 ns by estimate, which puts the routed
# srams at about 0.56 to 0.85 ns, inside the plan's 0.5 to 0.9 ns.
set sram_lead_ns 0.87
set gate_aim_ns -0.12
set delay_buffer sg13g2_buf_4
set step_ns 0.12

# errors of the srams' lead and the gated registers' offset against their aims, by estimate
proc match_errors {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [clk_means]
    dict with means {}
    list [expr {$all - $sram - $::sram_lead_ns}] [expr {$gated - $register - $::gate_aim_ns}] \
        $register $sram $gated $all
}

for {set round 0} {$round < 4} {incr round} {
    lassign [match_errors] sram_early gate_late register sram gated all
    puts [format "round %d: plain registers %.3f ns, gated registers %.3f ns, all registers %.3f ns, srams %.3f ns" \
        $round $register $gated $all $sram]
    set delay(register) [expr {max(0.0, $gate_late, -$sram_early)}]
    set delay(sram) [expr {$sram_early + $delay(register)}]
    set delay(gate) [expr {$delay(register) - $gate_late}]
    set added 0
    foreach {tree inst} [list register $clk_root sram $root(sram) gate $root(gate)] {
        set count [expr {int(round($delay($tree) / $step_ns))}]
        for {set index 0} {$index < $count} {incr index} {
            buffer_before [$inst findITerm A] $delay_buffer clk_delay
        }
        incr added $count
    }
    if {$added == 0} {
        break
    }
}

# fine matching
# The coarse rounds leave up to half a step. Each delay cell ahead of the three roots tries the other
# buffer sizes, whose delays here lie between 0.11 and 0.16 ns (slow corner) and which change the
# next stage's slew as well; the single swap that brings the gated offset and the sram lead closest
# to their aims is kept, until none helps.
proc delay_chain {root} {
    set chain {}
    set iterm [$root findITerm A]
    while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL" &&
           [string match clk_delay_* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $chain
}

proc match_cost {errors} {
    lassign $errors sram_early gate_late
    expr {abs($gate_late) + abs($sram_early)}
}

set fine_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set errors [match_errors]
set cost [match_cost $errors]
for {set round 0} {$round < 3} {incr round} {
    set best {}
    foreach tree_root [list $clk_root $root(sram) $root(gate)] {
        foreach cell [delay_chain $tree_root] {
            set original [[$cell getMaster] getName]
            foreach master $fine_masters {
                if {$master eq $original} {
                    continue
                }
                $cell swapMaster [[ord::get_db] findMaster $master]
                set trial [match_errors]
                if {[match_cost $trial] < $cost - 0.005} {
                    set cost [match_cost $trial]
                    set best [list $cell $master $trial]
                }
            }
            $cell swapMaster [[ord::get_db] findMaster $original]
        }
    }
    if {$best eq {}} {
        puts [format "fine %d: no swap brings the trees closer (cost %.3f ns)" $round $cost]
        break
    }
    lassign $best cell master errors
    $cell swapMaster [[ord::get_db] findMaster $master]
    puts [format "fine %d: %s as %s, gated registers %+.3f ns from their aim, srams %+.3f ns" $round \
        [$cell getName] $master [lindex $errors 1] [expr {-[lindex $errors 0]}]]
}
lassign [match_errors] sram_early gate_late register sram gated all
puts [format "matched: srams %.3f ns ahead of all registers, gated registers %+.3f ns from the plain ones (aims %.2f and %+.2f ns)" \
    [expr {$all - $sram}] [expr {$gated - $register}] $sram_lead_ns $gate_aim_ns]

write_db $build_dir/4_1_tree.odb
