source flow/config.tcl
set stage_input 4_cts.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

# sram antenna cells
# The sram abstract gives its pins no antenna values, so the router cannot protect the nets across
# its edge. Every sram input and every gate that an sram output drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set guarded {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend guarded $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend guarded $load
                }
            }
        }
    }
    foreach iterm $guarded {
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        set box [$iterm getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        incr diodes
    }
}
puts "sram antenna cells: $diodes"
global_connect
detailed_placement
check_placement

source flow/route_layers.tcl

set congestion $reports/5_1_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "global route failed: $message"
}

# repair on the global routes
# Only setup is repaired here, with both corners loaded, and the hold buffers stay. Hold was repaired one corner a session after
# the tree, and two corners in one session would show false hold misses on the divided clock.
# The long bank buses extract at up to three times their estimated capacitance, so the design rules
# are held here with half their limit to spare and every wire over 600 um is buffered.
estimate_parasitics -global_routing
repair_design -max_wire_length 600 -slew_margin 50 -cap_margin 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

# The margin is the clock plan's spread, which the estimate of the balanced tree sees only in part,
# and covers lane paths with weak drivers on long wires that read 0.6 to 0.8 ns worse once
# routed and extracted than here.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.35 -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 30
check_placement
global_connect
check_antennas -report_file $reports/5_1_antennas.txt

estimate_parasitics -global_routing
set report [open $reports/5_1_grt_timing.txt w]
puts $report "both corners in one session, estimated from global routes"
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%s setup worst slack %.3f ns, tns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%s hold worst slack %.3f ns, tns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $report
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_1_setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/5_1_hold_endpoints.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > $reports/5_1_worst_setup.txt

# both lanes' base-step registers, whose slack here is set against sign-off's in the run records
report_checks -path_delay max -to [get_pins {u_core.u_lane*.base*_step_q*_reg/D}] -format end -group_path_count 1000 \
    -endpoint_path_count 1 -digits 3 > $reports/5_1_base_step.txt
utl::redirectFileBegin $reports/5_1_area.txt
report_design_area
utl::redirectFileEnd

write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb
