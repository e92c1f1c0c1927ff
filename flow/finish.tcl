source flow/config.tcl
set stage_input 5_3_eco.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# the database and DEF go out before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc -no_timestamp $build_dir/6_final.sdc

set spef_prefix $build_dir/6_final
source flow/extract.tcl

# timing with extracted parasitics
# Both corners share this session, so a divided or forwarded clock takes the slow corner's latency
# up to its divider at the fast corner too. Hold of the event bus is judged one corner at a time.
set report [open $reports/6_final_timing.txt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%s setup worst slack %.3f ns, tns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%s hold worst slack %.3f ns, tns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $report
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_final_setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/6_final_hold_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/6_final_worst_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.txt
utl::redirectFileBegin $reports/6_final_area.txt
report_design_area
utl::redirectFileEnd
