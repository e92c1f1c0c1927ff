source flow/config.tcl

# one corner a session, because with two loaded a divided clock takes the slow corner's latency up to
# its divider at the fast corner too, and hold repair would then pad paths that meet their hold
set corners [list $::env(REPAIR_CORNER)]
set stage_input $::env(REPAIR_INPUT)
source flow/open.tcl
set ::clock_tree_built 1
set mode $::env(REPAIR_MODE)
if {$mode eq "func"} {
    read_constraints $sdc_func
} else {
    read_constraints constraints/shift.sdc
}
estimate_parasitics -placement

set stage [file rootname $::env(REPAIR_OUTPUT)]
set hold_before [llength [get_cells -quiet hold*]]
if {$mode eq "func" && $::env(REPAIR_CORNER) eq "slow"} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}

# The margin is small, because the tree is balanced again on the routed database and the repair
# there, with extracted parasitics, keeps 0.1 ns. Cells added here on placement estimates would
# stay where the final clock no longer needs them.
# In shift the receive inputs and scan_en meet the test clock late in its tree, and scan paths
# between neighbours have no logic, so those get their delay here. The func sessions come first,
# because this one sees only the test clock and would not notice a receive path losing setup.
repair_timing -hold -hold_margin 0.05 -verbose

# A delay cell that lands on a long trunk drives it with a slew of several nanoseconds, so the
# design rules are repaired again behind the hold buffers.
repair_design -slew_margin 10 -cap_margin 10

# Under the 1.0 ns transition limit that repair also buffers the rst_n branch ahead of the core
# reset synchronizer, whose removal check then misses by 0.2 ns at the slow corner, so hold is
# repaired once more
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set scene [sta::find_scene $::env(REPAIR_CORNER)]
set report [open $reports/${stage}_timing.txt w]
puts $report [format "%s mode, %s corner, estimated from placement" $mode $::env(REPAIR_CORNER)]
puts $report [format "setup worst slack %.3f ns, tns %.3f ns" [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
puts $report [format "hold worst slack %.3f ns, tns %.3f ns" [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
puts $report "hold buffers added [expr {[llength [get_cells -quiet hold*]] - $hold_before}], in all [llength [get_cells -quiet hold*]]"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $reports/${stage}_setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${stage}_hold_endpoints.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_worst_setup.txt

write_db $build_dir/$::env(REPAIR_OUTPUT)
