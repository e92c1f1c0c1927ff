source flow/config.tcl
package require json

set signoff_dir $::env(POWER_SIGNOFF)
set report_file $::env(POWER_REPORT)
set tolerance 0.001

# inputs left by the sign-off run
foreach {key path} {
    database layout/final.odb
    macro_liberty power/macro0.lib
    ports power/ports.sdc
    activity activity/activity.tcl
    workload activity/run.log
    instances power/instances.tsv
    summary report.json
} {
    set input($key) $signoff_dir/$path
}
if {[info exists ::env(POWER_ACTIVITY)]} {
    set input(activity) $::env(POWER_ACTIVITY)
}
foreach key [array names input] {
    if {![file readable $input($key)]} {
        error "power groups: missing input $input($key)"
    }
}

# figures, corner and workload of the sign-off run
set channel [open $input(summary)]
set summary [json::json2dict [read $channel]]
close $channel
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
        sequential_power_mw combinational_power_mw macro_power_mw pad_power_mw workload_ns} {
    if {![dict exists $summary figures $figure]} {
        error "power groups: $input(summary) has no figure $figure"
    }
    set signoff($figure) [dict get $summary figures $figure]
}
set run_text ""
foreach item [dict get $summary checks power items] {
    if {[dict get $item name] eq "total"} {
        set run_text [dict get $item text]
    }
}
if {![regexp {^[0-9.]+ mW on the run (.+), mode (\S+), corner (\S+)$} $run_text -> run_name mode corner]} {
    error "power groups: unparsed power total in $input(summary): '$run_text'"
}
set input(parasitics) $signoff_dir/parasitics/$corner.spef
if {![file readable $input(parasitics)]} {
    error "power groups: missing input $input(parasitics)"
}
set cell_liberty [lsearch -all -inline -not $liberty(typ) *$sram_master*]
if {[llength [lsearch -all $cell_liberty *_$corner.lib]] != 1} {
    error "power groups: the typical Liberty of flow/config.tcl is not at the sign-off corner $corner"
}

set workload_clocks {}
set workload_figures {}
set channel [open $input(workload)]
while {[gets $channel line] >= 0} {
    if {[regexp {^SIGNOFF clock (\S+) ([0-9.]+) (\d+)$} $line -> clock period cycles]} {
        lappend workload_clocks [format "%s at %.3f ns (%d cycles)" $clock $period $cycles]
    } elseif {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        lappend workload_figures "$name $value"
    }
}
close $channel
if {[llength $workload_clocks] == 0} {
    error "power groups: $input(workload) names no clock of the workload"
}

# workload activity, one pin or port a line, then the block that applies them
set channel [open $input(activity)]
set number 0
set closing {}
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]
            && [string is double -strict $density] && [string is double -strict $duty] && $closing eq ""} {
        set activity([subst -nocommands -novariables $quoted]) [list $density $duty]
    } elseif {[string match {set "::so::activity(*} $line]} {
        error "power groups: unparsed line $number of $input(activity): [string range $line 0 80]"
    } elseif {$closing ne "" || [string match foreach* $line]} {
        append closing $line "\n"
    } elseif {[string trim $line] ne ""} {
        error "power groups: unparsed line $number of $input(activity): [string range $line 0 80]"
    }
}
close $channel
if {$closing eq "" || ![info complete $closing]} {
    error "power groups: $input(activity) ends before the block that applies its activities (truncated)"
}

# sign-off's own table, for the comparison
set channel [open $input(instances)]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power groups: unparsed header of $input(instances)"
}
set number 1
set signoff_sum 0.0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "power groups: unparsed line $number of $input(instances)"
    }
    set signoff_total([lindex $fields 0]) [lindex $fields 5]
    set signoff_sum [expr {$signoff_sum + [lindex $fields 5]}]
}
close $channel

# the power session
foreach lib $cell_liberty {
    read_liberty $lib
}
read_liberty $input(macro_liberty)
read_db $input(database)
set channel [open $input(parasitics)]
set spef_header [read $channel 4000]
close $channel
if {![regexp -line {^\*DIVIDER /$} $spef_header]} {
    error "power groups: $input(parasitics) has another hierarchy divider than /"
}
read_spef $input(parasitics)
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $input(ports)

proc plain {object} {
    string map {\\ ""} [get_full_name $object]
}

proc pin_key {pin} {
    regsub {/([^/]+)$} [plain $pin] {.\1}
}

set annotated 0
set leaf_pins 0
set found {}
foreach pin [get_pins -hierarchical *] {
    set key [pin_key $pin]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density [expr {1e-9 * $density}] -duty $duty
        dict set found $key 1
    }
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    incr leaf_pins
    if {[info exists activity($key)]} {
        incr annotated
    }
}
foreach port [get_ports *] {
    set key [plain $port]
    if {[info exists activity($key)]} {
        dict set found $key 1
        if {[get_property $port direction] eq "input"} {
            lassign $activity($key) density duty
            set_power_activity -input_ports $port -density [expr {1e-9 * $density}] -duty $duty
        }
    }
}
set unmatched [expr {[array size activity] - [dict size $found]}]
if {$unmatched > 0} {
    error "power groups: $unmatched names of $input(activity) are no pin or port of the database"
}

# kind of every instance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repair_prefixes {wire fanout max_length max_cap load_slew place rebuffer split clone input output}
set repair_names "^([join $repair_prefixes |])\\d+\$|^eco_\\w+\$|^rst_sync_branch\$"

proc net_type {iterms} {
    set types {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            lappend types [[$iterm getNet] getSigType]
        }
    }
    lsort -unique $types
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    set type [$master getType]
    set master_name [$master getName]
    if {$type eq "BLOCK"} {
        return [expr {$master_name eq $::sram_master ? "sram" : ""}]
    }
    if {$type eq "COVER"} {
        return bond_pad
    }
    if {$type eq "PAD_SPACER"} {
        return pad_filler
    }
    if {[string match PAD* $type]} {
        return pad
    }
    if {$type eq "CORE_ANTENNACELL"} {
        return antenna
    }
    if {$type eq "CORE_SPACER"} {
        return [expr {[string match *decap* $master_name] ? "decap" : "filler"}]
    }
    if {$type ne "CORE"} {
        return ""
    }
    set cell [get_lib_cells -quiet */$master_name]
    if {[llength $cell] != 1} {
        return ""
    }
    if {[string match spare_g* $name]} {
        return spare
    }
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    set synthesized [regexp {^_\d+_$|\.} $name]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        if {[net_type $outputs] eq "CLOCK"} {
            return clock_buffer
        }
        if {[net_type $outputs] eq "" && [net_type $inputs] eq "CLOCK"} {
            return clock_load
        }
        if {[regexp {^hold\d+$|^rst_sync_delay_\d+$} $name]} {
            return hold
        }
        if {[regexp $::repair_names $name]} {
            return repair
        }
        return [expr {$synthesized ? "logic" : ""}]
    }
    if {[regexp {^sg13g2_s?lgcp_} $master_name]} {
        return clock_gate
    }
    if {[regexp {_clk_mux\.u_mux$} $name]} {
        return clock_mux
    }
    if {[string match sg13g2_tie* $master_name]} {
        return tie
    }
    foreach port [get_lib_pins -quiet */$master_name/*] {
        if {[get_property $port is_register_clock]} {
            return [expr {[regexp {^sg13g2_dl[hl]} $master_name] ? "lockup" : "register"}]
        }
    }
    if {[regexp $::repair_names $name]} {
        return repair
    }
    return [expr {$synthesized ? "logic" : ""}]
}

set kinds {
    logic "logic"
    register "registers (flops and scan flops)"
    lockup "scan lockup latches"
    clock_buffer "clock tree buffers and delay cells"
    clock_load "clock tree dummy loads"
    clock_gate "clock gates"
    clock_mux "clock muxes"
    hold "hold cells"
    repair "design-rule and timing buffers"
    antenna "antenna diodes"
    tie "tie cells"
    spare "spare cells"
    filler "fillers"
    decap "decap cells"
    sram "SRAM macros"
    pad "pads"
    pad_filler "pad ring fillers and corners"
    bond_pad "bond pads"
}
set groups {
    sram "SRAM macros" {sram}
    clock "clock network" {clock_buffer clock_load clock_gate clock_mux}
    registers "registers apart from their clock pins" {register lockup}
    logic "combinational logic" {logic}
    repair "hold, design-rule and timing buffers" {hold repair}
    pads "pads" {pad pad_filler bond_pad}
    spares "spare cells" {spare}
    other "tie cells, antenna diodes and fillers" {antenna tie filler decap}
}
foreach {kind title} $kinds {
    set count($kind) 0
    set area($kind) 0.0
    set kind_power($kind) {0.0 0.0 0.0}
}

proc add {name values} {
    upvar #0 $name sum
    if {![info exists sum]} {
        set sum {0.0 0.0 0.0}
    }
    set total {}
    foreach a $sum b $values {
        lappend total [expr {$a + $b}]
    }
    set sum $total
}

# power of every instance in the workload
set scene [sta::cmd_scene]
set unclassified {}
set unplaced 0
set total {0.0 0.0 0.0}
set worst_instance_error 0.0
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set kind [kind_of $db_inst]
    if {$kind eq ""} {
        lappend unclassified "[plain $inst] ([get_property $inst ref_name])"
        continue
    }
    set master [$db_inst getMaster]
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$db_inst isPlaced]} {
        incr unplaced
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set values [list $internal $switching $leakage]
    set power([plain $inst]) $values
    set instance_kind([plain $inst]) $kind
    set sta_inst([plain $inst]) $inst
    add total $values
    add kind_power($kind) $values
    if {[info exists signoff_total([plain $inst])]} {
        set difference [expr {abs($internal + $switching + $leakage - $signoff_total([plain $inst]))}]
        set worst_instance_error [expr {max($worst_instance_error, $difference)}]
    }
}
if {[llength $unclassified] > 0} {
    error "power groups: [llength $unclassified] instances fit no group, such as [lrange $unclassified 0 4]"
}

# clock pin power of the registers
# Every data pin of a register (D, SCD, SCE, RESET_B, Q) keeps its duty and loses its toggles, so
# the state-dependent clock pin energy stays as it was and what is left is the clock's part.
set registers {}
foreach name [array names instance_kind] {
    if {$instance_kind($name) in {register lockup}} {
        set inst $sta_inst($name)
        lappend registers $name $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [get_property [$pin liberty_port] is_register_clock]} {
                continue
            }
            set key [pin_key $pin]
            if {![info exists activity($key)]} {
                error "power groups: register pin [plain $pin] has no activity"
            }
            set_power_activity -pins $pin -density 0.0 -duty [lindex $activity($key) 1]
        }
    }
}
foreach {name inst} $registers {
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    set register_master [get_property $inst ref_name]
    add clock_pin_power($register_master) [list $clock_internal 0.0 0.0]
    incr clock_pin_count($register_master)
    add register_clock_pins [list $clock_internal 0.0 0.0]
}

# clock wires and clock pins within the switching power of the clock cells
foreach group_member {clock_buffer clock_load clock_gate clock_mux} {
    set wire_switching($group_member) 0.0
}
set clock_pad_power {0.0 0.0 0.0}
foreach name [array names instance_kind] {
    set kind $instance_kind($name)
    set inst $sta_inst($name)
    if {$kind eq "pad"} {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set net [$pin net]
            if {$net ne "NULL" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                add clock_pad_power $power($name)
            }
        }
    }
    if {$kind ni {clock_buffer clock_load clock_gate clock_mux}} {
        continue
    }
    set master [get_property $inst ref_name]
    add clock_master_power($kind,$master) $power($name)
    incr clock_master_count($kind,$master)
    set wire 0.0
    set load 0.0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [$pin net]
        if {$net ne "NULL"} {
            set wire [expr {$wire + [$net wire_capacitance $scene max]}]
            set load [expr {$load + [$net capacitance $scene max]}]
        }
    }
    if {$load > 0.0} {
        set wire_switching($kind) [expr {$wire_switching($kind) + [lindex $power($name) 1] * $wire / $load}]
    }
}

# group sums
foreach {group title members} $groups {
    set group_power($group) {0.0 0.0 0.0}
    set group_count($group) 0
    foreach kind $members {
        add group_power($group) $kind_power($kind)
        incr group_count($group) $count($kind)
    }
}
add group_power(clock) $register_clock_pins
lassign $register_clock_pins clock_pins_internal
set group_power(registers) [lreplace $group_power(registers) 0 0 \
    [expr {[lindex $group_power(registers) 0] - $clock_pins_internal}]]

proc mw {value} {
    string map {-0.000 0.000} [format %.3f [expr {1e3 * $value}]]
}

proc sum {values} {
    tcl::mathop::+ {*}$values
}

lassign $total total_internal total_switching total_leakage
set total_w [sum $total]
set total_mw [expr {1e3 * $total_w}]
set signoff_sum_mw [expr {1e3 * $signoff_sum}]
set error_report [expr {abs($total_mw - $signoff(power_mw)) / $signoff(power_mw)}]
set error_table [expr {abs($total_mw - $signoff_sum_mw) / $signoff_sum_mw}]

# report
set lines {}
proc line {{text ""}} {
    lappend ::lines $text
}

line "Power by group of the sign-off run in [file normalize $signoff_dir]"
line
line "Corner $corner, Liberty files:"
foreach lib [concat $cell_liberty [list $input(macro_liberty)]] {
    line "    $lib"
}
line "Layout [file tail $input(database)], parasitics [file tail $input(parasitics)],\
    port loads and drivers [file tail $input(ports)]"
line [format "Activity: the bench run %s of the final netlist (mode %s), %.1f us of simulation," $run_name $mode \
    [expr {$signoff(workload_ns) / 1e3}]]
line "[join $workload_clocks {, }]; [join $workload_figures {, }]."
line [format "The activity file sets %d pins and ports. It covers %d of %d connected leaf pins (%.1f%%)," \
    [array size activity] $annotated $leaf_pins [expr {100.0 * $annotated / $leaf_pins}]]
line "clock pins included. Glitches are not counted, because the bench runs without cell delays."
line
line [format "%-40s %7s %11s %11s %11s %11s %7s" group cells internal switching leakage total share]
line [format "%-40s %7s %11s %11s %11s %11s %7s" "" "" mW mW mW mW %]
foreach {group title members} $groups {
    lassign $group_power($group) internal switching leakage
    line [format "%-40s %7d %11s %11s %11s %11s %7.1f" $title $group_count($group) [mw $internal] [mw $switching] \
        [mw $leakage] [mw [sum $group_power($group)]] [expr {100.0 * [sum $group_power($group)] / $total_w}]]
}
line [format "%-40s %7d %11s %11s %11s %11s %7.1f" total [llength [array names instance_kind]] [mw $total_internal] \
    [mw $total_switching] [mw $total_leakage] [mw $total_w] 100.0]
line
foreach {group title members} $groups {
    set parts [lmap kind $members {dict get $kinds $kind}]
    if {$group eq "clock"} {
        lappend parts "the clock pins of the registers"
    }
    if {[llength $parts] > 1} {
        line "$title: [join $parts {, }]"
    }
}
line
line [format "Sign-off: power_mw %.3f, and %.3f as the sum of its instance table." $signoff(power_mw) $signoff_sum_mw]
line [format "This run: %.3f mW, off by %.4f%% and %.4f%% (limit %.1f%%)." $total_mw [expr {100 * $error_report}] \
    [expr {100 * $error_table}] [expr {100 * $tolerance}]]
line [format "Sign-off's split: internal %.3f, switching %.3f, leakage %.3f mW; worst instance off by %.3g mW." \
    $signoff(internal_power_mw) $signoff(switching_power_mw) $signoff(leakage_power_mw) [expr {1e3 * $worst_instance_error}]]
line [format "Sign-off's own groups: clock %.3f, sequential %.3f, combinational %.3f, macro %.3f, pad %.3f mW." \
    $signoff(clock_power_mw) $signoff(sequential_power_mw) $signoff(combinational_power_mw) $signoff(macro_power_mw) \
    $signoff(pad_power_mw)]
set clock_cells [sum [concat $kind_power(clock_buffer) $kind_power(clock_load) $kind_power(clock_gate) $kind_power(clock_mux)]]
line [format "The clock cells alone take %s mW, against %.3f mW of sign-off's clock group." [mw $clock_cells] \
    $signoff(clock_power_mw)]
line
line "Clock network"
line [format "%-40s %11s %11s %11s %11s" part internal switching "of it wire" total]
foreach kind {clock_buffer clock_load clock_gate clock_mux} {
    lassign $kind_power($kind) internal switching leakage
    line [format "%-40s %11s %11s %11s %11s" [dict get $kinds $kind] [mw $internal] [mw $switching] \
        [mw $wire_switching($kind)] [mw [sum $kind_power($kind)]]]
}
line [format "%-40s %11s %11s %11s %11s" "register clock pins" [mw $clock_pins_internal] - - [mw $clock_pins_internal]]
line [format "%-40s %11s %11s %11s %11s" "SRAM clock pins" - - - -]
lassign $group_power(clock) internal switching leakage
set wire [sum [lmap kind {clock_buffer clock_load clock_gate clock_mux} {set wire_switching($kind)}]]
line [format "%-40s %11s %11s %11s %11s" total [mw $internal] [mw $switching] [mw $wire] [mw [sum $group_power(clock)]]]
line
line "The switching power of a net (wire and load pins) is charged to its driver, so the clock wires and the"
line "clock pin capacitance of registers, SRAMs, gates and buffers are in the switching column of the tree"
line "cells. The wire column is the share of the wire in each driven net's capacitance."
line "The registers' clock pin power is their internal power in a second computation of the same session, in"
line "which every pin of a register apart from its clock pin keeps its duty and has no toggles. The rest of the"
line "registers' power is in their own group. An SRAM's clock pin is not separable, because the macro's Liberty"
line "charges each access's energy to A_CLK under the enables and an idle edge costs nothing, so the SRAM group"
line "holds it whole."
line [format "The pads that drive clock roots (clk, rx_clk, spi_sclk in, ev_clk out) take %s mW, counted with the pads." \
    [mw [sum $clock_pad_power]]]
line
line [format "%-22s %-24s %7s %11s %11s %11s" part master cells internal switching total]
foreach key [lsort [array names clock_master_count]] {
    lassign [split $key ,] kind master
    lassign $clock_master_power($key) internal switching
    line [format "%-22s %-24s %7d %11s %11s %11s" [string map {clock_ ""} $kind] $master $clock_master_count($key) \
        [mw $internal] [mw $switching] [mw [sum $clock_master_power($key)]]]
}
foreach master [lsort [array names clock_pin_count]] {
    line [format "%-22s %-24s %7d %11s %11s %11s" "register clock pin" $master $clock_pin_count($master) \
        [mw [lindex $clock_pin_power($master) 0]] - [mw [lindex $clock_pin_power($master) 0]]]
}
line
line "Cells by kind (every instance of the database, [expr {$unplaced == 0 ? "all placed" : "$unplaced not placed"}])"
line [format "%-40s %7s %14s %11s" kind cells "area um2" "power mW"]
set all_area 0.0
foreach {kind title} $kinds {
    line [format "%-40s %7d %14.1f %11s" $title $count($kind) $area($kind) [mw [sum $kind_power($kind)]]]
    set all_area [expr {$all_area + $area($kind)}]
}
line [format "%-40s %7d %14.1f %11s" total [llength [array names instance_kind]] $all_area [mw $total_w]]
line
line "Instances are sorted by the database: srams by master, pads by LEF class, clock tree cells as buffers or"
line "inverters that drive a clock net (or only load one), clock gates by master, clock muxes by their wrapper's"
line "name, registers by a Liberty clock pin. Hold cells and design-rule and timing buffers are told apart from"
line "synthesized cells (_N_ and hierarchical names) by name: hold* and the reset synchronizer's removal"
line "delay cells rst_sync_delay_* for hold cells, and for the others"
line "[join [lmap prefix $repair_prefixes {string cat $prefix *}] {, }], eco_* and rst_sync_branch."

set text [join $lines "\n"]
puts $text
set channel [open $report_file w]
puts $channel $text
close $channel

if {$error_report > $tolerance || $error_table > $tolerance} {
    error [format "power groups: total %.3f mW is off sign-off's %.3f mW (table %.3f mW) by more than %.1f%%" \
        $total_mw $signoff(power_mw) $signoff_sum_mw [expr {100 * $tolerance}]]
}
