source flow/config.tcl

# slew, capacitance and fanout of one mode and corner with freshly extracted parasitics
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
read_spef -corner $corner $build_dir/$::env(ECO_SPEF)_$corner.spef

# a broken copy of the constraints, whose slew limit no net meets, must fail the check
if {[info exists ::env(ECO_BREAK)]} {
    set_max_transition 0.05 [current_design]
}
source flow/drv.tcl
set stage $::env(ECO_STAGE)

# check only: any pin left over a limit stops the flow
if {![info exists ::env(ECO_OUTPUT)]} {
    set left [drv_violators $reports/${stage}.txt]
    foreach violator [lrange $left 0 19] {
        puts "over its [lindex $violator 0] limit: [lindex $violator 1]"
    }
    if {[llength $left] > 0} {
        error "$mode mode, $corner corner: [llength $left] pins over their slew, capacitance or fanout limit"
    }
    lassign [worst_transition $reports/${stage}_transition.txt] slew pin
    puts "$mode mode, $corner corner: no pin over its slew, capacitance or fanout limit; slowest edge $slew ns at $pin"
    exit
}

# repair: the drivers change in place and their nets are rerouted by flow/eco_route.tcl
set block [ord::get_db_block]
lassign [repair_drv $reports/${stage}] sized buffered left
set report [open $reports/${stage}.txt w]
puts $report "$mode mode, $corner corner, parasitics extracted after the first ECO routing"
puts $report "sized up over their limits: [dict size $sized] ([join [dict keys $sized] { }])"
puts $report "buffers added: [llength [lsort -unique [dict values $buffered]]] ([join [lsort -unique [dict values $buffered]] { }])"
puts $report "still over a limit: [llength $left]"
close $report

set cells {}
set nets {}
foreach name [lsort -unique [concat [dict keys $sized] [dict values $buffered]]] {
    lappend cells $name
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
set channel [open $build_dir/${stage}_touched.txt w]
puts $channel "cells $cells"
puts $channel "nets [dict keys $nets]"
close $channel
write_db $build_dir/$::env(ECO_OUTPUT)
