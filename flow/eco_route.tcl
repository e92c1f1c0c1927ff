source flow/config.tcl
set stage_input $::env(ECO_INPUT)
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc_func

# what the repair sessions touched
set moving {}
set touched {}
foreach name $::env(ECO_TOUCHED) {
    set channel [open $build_dir/$name]
    foreach line [split [read $channel] "\n"] {
        switch -- [lindex $line 0] {
            cells { foreach cell [lrange $line 1 end] { dict set moving $cell 1 } }
            nets { foreach net [lrange $line 1 end] { dict set touched $net 1 } }
        }
    }
    close $channel
}

source flow/route_layers.tcl
remove_fillers
global_route -start_incremental

# legalize the new and resized cells only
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
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect

# The touched nets are routed again, because the incremental global router did not see the
# changes of their pins in earlier sessions.
source flow/reroute.tcl
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    unroute_net $net
    incr rerouted
}
puts "eco: [dict size $moving] cells legalized, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/[file rootname $::env(ECO_OUTPUT)]_congestion.rpt

set drc_report $reports/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# every touched net with two or more pins must have wires now
set open {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open] > 0} {
    error "eco: [llength $open] touched nets are left without wires: [lrange $open 0 9]"
}

set antenna_reports $reports/[file rootname $::env(ECO_OUTPUT)]_antennas
source flow/antennas.tcl
set stage [file rootname $::env(ECO_OUTPUT)]
set report [open $reports/${stage}.txt w]
puts $report "cells legalized [dict size $moving], nets rerouted $rerouted, router violations $violations"
close $report
write_db $build_dir/$::env(ECO_OUTPUT)
