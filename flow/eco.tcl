source flow/config.tcl

# one mode and corner a session on the routed database
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set corners [list $corner]
set stage_input $::env(ECO_INPUT)
source flow/open.tcl
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $sdc_func
} else {
    read_sdc constraints/shift.sdc
}
set stage [file rootname $::env(ECO_OUTPUT)]
read_spef -corner $corner $build_dir/5_3_eco_input_$corner.spef

# instance, master, place and connections, to find what the repair touched
proc instance_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

proc report_slack {channel title} {
    set scene [sta::find_scene $::corner]
    puts $channel [format "%s: setup worst %.3f ns, tns %.3f ns; hold worst %.3f ns, tns %.3f ns" $title \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

set report [open $reports/${stage}.txt w]
puts $report "$mode mode, $corner corner, parasitics extracted from the routed database before the repairs"
report_slack $report "before"
set before [instance_state $block]

# The resizer reports every pin it moves to the incremental global router, so one must be running.
# Its last step legalizes the new cells, which needs the filler out of the rows.
source flow/route_layers.tcl
remove_fillers
global_route -start_incremental

# design rules at the slow corner in each mode
# scan_en is held in both modes, so its own tree is repaired here with it free.
if {$corner eq "slow"} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin 10 -cap_margin 10

    # The resizer judges its nets by estimates, since the parasitics here come from a SPEF, and
    # misses a long routed wire. Each buffer or inverter that the timer still sees over a slew or
    # capacitance limit is sized up instead, pads aside.
    report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_drv_before.txt
    set channel [open $reports/${stage}_drv_before.txt]
    set sized {}
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] || [string match u_pad_* $name]} {
            continue
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $pin] != 1} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[dict exists $sized [get_full_name $inst]] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
            continue
        }
        set index [lsearch {1 2 4 8 16} $size]
        if {$index < 0 || $index == 4} {
            continue
        }
        replace_cell $inst ${family}_[lindex {1 2 4 8 16} [expr {$index + 1}]]
        dict set sized [get_full_name $inst] $master
    }
    close $channel
    puts $report "sized up over their limits: [dict size $sized] ([join [dict keys $sized] { }])"
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
}

# setup at the slow corner in func, hold at each corner in each mode
if {$mode eq "func" && $corner eq "slow"} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin 0.05 -verbose
global_route -end_incremental
report_slack $report "after, new nets unextracted"

# touched nets and cells
set after [instance_state $block]
set nets {}
set cells {}
dict for {name value} $after {
    if {![dict exists $before $name]} {
        lappend cells $name
        foreach {pin net} [lindex $value 3] { dict set nets $net 1 }
    } elseif {[dict get $before $name] ne $value} {
        lappend cells $name
        foreach {pin net} [lindex $value 3] { dict set nets $net 1 }
        foreach {pin net} [lindex [dict get $before $name] 3] { dict set nets $net 1 }
    }
}
dict for {name value} $before {
    if {![dict exists $after $name]} {
        foreach {pin net} [lindex $value 3] { dict set nets $net 1 }
    }
}
puts $report "cells added or changed [llength $cells], nets touched [dict size $nets]"
close $report

set channel [open $build_dir/${stage}_touched.txt w]
puts $channel "cells $cells"
puts $channel "nets [dict keys $nets]"
close $channel
write_db $build_dir/$::env(ECO_OUTPUT)
