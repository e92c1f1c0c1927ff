source flow/config.tcl

# one mode and corner a session on the routed database
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set corners [list $corner]
set stage_input $::env(ECO_INPUT)
source flow/open.tcl
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_constraints $sdc_func
} else {
    read_constraints constraints/shift.sdc
}
set stage [file rootname $::env(ECO_OUTPUT)]
set spef_prefix 5_3_eco_input
if {[info exists ::env(ECO_SPEF)]} {
    set spef_prefix $::env(ECO_SPEF)
}
read_spef -corner $corner $build_dir/${spef_prefix}_$corner.spef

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
# repair_design would judge the nets it builds without wires (EST-0027), and so put weak buffers on
# long routes, so the drivers that the timer sees over a limit with the routed parasitics are sized
# up instead.
if {$corner eq "slow"} {
    source flow/drv.tcl
    lassign [repair_drv $reports/${stage}_drv] sized buffered left
    puts $report "sized up over their limits: [dict size $sized] ([join [dict keys $sized] { }])"
    puts $report "buffers added: [llength [lsort -unique [dict values $buffered]]] ([join [lsort -unique [dict values $buffered]] { }])"
    puts $report "still over a limit: [llength $left]"
}

# setup at the slow corner in func, hold at each corner in each mode
# setup keeps 0.5 ns, above the 5% of the period that the specification asks at sign-off
if {$mode eq "func" && $corner eq "slow"} {
    # weak drivers of long wires on paths under the margin
    # The detailed router takes some of lane 1's base-step nets far from their estimate, and a
    # single-drive gate then drives 90 to 130 fF to a repeater at the other end (1.35 ns in one
    # xnor2_1, r22), which the resizer cannot rebuffer on a routed net. A buffer beside such a
    # driver takes the wire over.
    set strong [[ord::get_db] findMaster sg13g2_buf_8]
    set helped {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
            continue
        }
        set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {1e9 * max([sta::Vertex_slew $vertex rise max], [sta::Vertex_slew $vertex fall max])}]
        set slack [get_property $pin slack_max]
        if {$slew < 0.6 || ![string is double -strict $slack] || $slack > 0.5} {
            continue
        }
        set name eco_${stage}_drive_[llength $helped]
        set buffer [odb::dbInst_create $block $strong $name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        [$buffer findITerm X] connect $output
        [$buffer findITerm A] connect $net
        lappend helped $name
    }
    if {[llength $helped] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_${stage}_drive_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    puts $report "buffers beside weak drivers of long wires: [llength $helped]"
    repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_buffer_removal -verbose
}
# With a margin of 0.05 sign-off read exactly that, which left nothing for the drivers that the
# second round sizes up after this one. With 0.08 sign-off read 0.0725 ns (r12), since the new cells'
# wires are routed and extracted only after this session, so the margin keeps 0.02 ns for them.
repair_timing -hold -hold_margin 0.10 -verbose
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
