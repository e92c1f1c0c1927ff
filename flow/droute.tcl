source flow/config.tcl
set stage_input 5_1_grt.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

# filler before the router, so that it routes around their rails; decap cells would break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect

# signals stay on Metal2 to Metal5 with pin access on Metal1, the top metals carry the supplies only
set drc_report $reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build_dir/5_2_maze.log -droute_end_iter 64 \
    -drc_report_iter_step 10 -verbose 1

set antenna_reports $reports/5_2_antennas
source flow/antennas.tcl
set report [open $reports/5_2_route_summary.txt w]
puts $report "router violations $violations"
close $report

utl::redirectFileBegin $reports/5_2_area.txt
report_design_area
utl::redirectFileEnd
write_db $build_dir/5_2_route.odb
