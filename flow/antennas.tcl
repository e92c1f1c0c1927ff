# antenna repair needs room for its diodes, and reruns the router on the nets it touched
for {set round 0} {$round < 5 && [check_antennas -report_file ${antenna_reports}_$round.txt] > 0} {incr round} {
    remove_fillers
    repair_antennas -iterations 3 -ratio_margin 20
    filler_placement $fill_cells
    check_placement
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
check_antennas -report_file ${antenna_reports}.txt

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
puts "router violations: $violations"
