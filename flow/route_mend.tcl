source flow/config.tcl
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set stage [file rootname $stage_output]

# nets whose extracted network leaves pins apart, each with the cells of its smallest part
set split_nets {}
set split_cells {}
set channel [open $::env(MEND_SPLIT)]
foreach line [split [read $channel] "\n"] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] > 0} {
        set name [lindex $fields 0]
        lappend split_nets $name
        dict set split_cells $name [lrange $fields 1 end]
    }
}
close $channel

source flow/open.tcl

# check_antennas names each net, then each gate pin, then the layers it breaks
proc antenna_pins {report_file} {
    set pins {}
    set net ""
    set pin ""
    set channel [open $report_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*(VIOLATED)*" $line] && ![dict exists $pins $pin]} {
            dict set pins $pin $net
        }
    }
    close $channel
    return $pins
}

set antenna_count [check_antennas -report_file $reports/${stage}_antennas_before.txt]
set antenna_gates [antenna_pins $reports/${stage}_antennas_before.txt]
if {$antenna_count > 0 && [dict size $antenna_gates] == 0} {
    error "mend: check_antennas found $antenna_count nets, but no violated pin was read from its report"
}

set report [open $reports/${stage}.txt w]
puts $report "split nets: [llength $split_nets] [lsort $split_nets]"
puts $report "antenna pins: [dict size $antenna_gates] [lsort [dict keys $antenna_gates]]"
if {[llength $split_nets] == 0 && [dict size $antenna_gates] == 0} {
    puts $report "nothing to mend, the database is passed on"
    close $report
    file copy -force $build_dir/$stage_input $build_dir/$stage_output
    exit
}

source flow/route_layers.tcl
remove_fillers
global_route -start_incremental

# The diode loop of the routing stages places its diode on the first free site, which can lie
# far up the wire in a full row, and the router then joins it above the gate's own piece of the
# violated layer. Here each violated gate gets a diode whose pin lies under that piece, on the
# free site nearest the gate, and its wire is kept so that the piece stays where it is. Where
# no site is free, the legalizer shifts the neighbours within a few microns, and every net of a
# moved cell is routed again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_pin_x 0
foreach pin [$diode_master getMTerms] {
    if {[$pin getName] eq "A"} {
        set pin_box [$pin getBBox]
        set diode_pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set window [expr {round(20.0 * $dbu)}]

# the rectangles of one layer of a net's wire that touch the given box, directly or in a chain
proc wire_piece {net layer_name seed} {
    set rects {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
                lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set piece [list $seed]
    set grown 1
    while {$grown} {
        set grown 0
        set rest {}
        foreach rect $rects {
            set joined 0
            foreach part $piece {
                if {[lindex $rect 0] <= [lindex $part 2] && [lindex $rect 2] >= [lindex $part 0]
                    && [lindex $rect 1] <= [lindex $part 3] && [lindex $rect 3] >= [lindex $part 1]} {
                    set joined 1
                    break
                }
            }
            if {$joined} {
                lappend piece $rect
                set grown 1
            } else {
                lappend rest $rect
            }
        }
        set rects $rest
    }
    return [lrange $piece 1 end]
}

# the site nearest to (x, y) that puts the diode's pin under a rectangle of the piece
proc diode_site {piece x y} {
    global block diode_width diode_pin_x site_width
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set row_top [$row_box yMax]
        foreach rect $piece {
            if {[lindex $rect 1] > $row_y || [lindex $rect 3] < $row_top} {
                continue
            }
            set centre [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
            set origin [$row_box xMin]
            set site_x [expr {$origin + round(double($centre - $diode_pin_x - $origin) / $site_width) * $site_width}]
            if {$site_x < [$row_box xMin] || $site_x + $diode_width > [$row_box xMax]} {
                continue
            }
            set clear 1
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box yMax] > $row_y && [$box yMin] < $row_top && [$box xMax] > $site_x && [$box xMin] < $site_x + $diode_width} {
                    set clear 0
                    break
                }
            }
            set distance [expr {abs($site_x - $x) + abs($row_y - $y) + ($clear ? 0 : 1000000000)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $site_x $row_y [$row getOrient] $clear]
            }
        }
    }
    return $best
}

set reroute {}
foreach name $split_nets {
    dict set reroute $name 1
}
set diodes {}
set held {}
set count 0
dict for {pin_name net_name} $antenna_gates {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "mend: $pin_name on $net_name is not in the database"
    }
    set pin_box [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getBBox]
    set seed [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set piece [wire_piece $net Metal2 $seed]
    if {[llength $piece] == 0} {
        error "mend: no Metal2 of $net_name touches $pin_name"
    }
    set spot [diode_site $piece [$pin_box xMin] [$pin_box yMin]]
    if {$spot eq ""} {
        error "mend: no row lies under the Metal2 of $net_name at $pin_name"
    }
    set diode [odb::dbInst_create $block $diode_master mend_diode_$count]
    $diode setOrient [lindex $spot 3]
    $diode setLocation [lindex $spot 1] [lindex $spot 2]
    $diode setPlacementStatus LOCKED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set held $net_name 1
    puts $report "diode mend_diode_$count at [expr {[lindex $spot 1] / double($dbu)}] [expr {[lindex $spot 2] / double($dbu)}] um under the Metal2 of $pin_name, free site [lindex $spot 4]"
    incr count
}

# The extraction splits a net where the router ends two paths of one layer, in line, on a point
# that other paths and vias share, and routing the net again gives the same wires. A cell of the
# smallest part moves to a free site at least three sites away (the next one out in each round),
# so that its pins are reached from elsewhere, and its nets are routed again. Spare cells may move too, since
# only their place changes.
set round $::env(MEND_ROUND)
foreach name $split_nets {
    set mover ""
    foreach cell [dict get $split_cells $name] {
        set inst [$block findInst $cell]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
            set mover $inst
            break
        }
    }
    if {$mover eq ""} {
        error "mend: split net $name has no cell in its smallest part that may move"
    }
    set box [$mover getBBox]
    set width [$box getDX]
    set sites {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - [$box yMin]) > 3 * [$row_box dy]} {
            continue
        }
        set origin [$row_box xMin]
        set low [expr {max($origin, [$box xMin] - $window)}]
        set site_x [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
        set taken {}
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {$inst ne $mover && [$other yMax] > $row_y && [$other yMin] < [$row_box yMax]
                && [$other xMax] > $low && [$other xMin] < [$box xMax] + $window} {
                lappend taken [list [$other xMin] [$other xMax]]
            }
        }
        for {} {$site_x + $width <= min([$row_box xMax], [$box xMax] + $window)} {incr site_x $site_width} {
            if {abs($site_x - [$box xMin]) < 3 * $site_width && $row_y == [$box yMin]} {
                continue
            }
            set clear 1
            foreach span $taken {
                if {[lindex $span 0] < $site_x + $width && [lindex $span 1] > $site_x} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend sites [list [expr {abs($site_x - [$box xMin]) + abs($row_y - [$box yMin])}] $site_x $row_y [$row getOrient]]
            }
        }
    }
    set sites [lsort -integer -index 0 $sites]
    if {[llength $sites] < $round} {
        error "mend: fewer than $round free sites near [$mover getName]"
    }
    set spot [lindex $sites [expr {$round - 1}]]
    $mover setOrient [lindex $spot 3]
    $mover setLocation [lindex $spot 1] [lindex $spot 2]
    foreach iterm [$mover getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set reroute [$other getName] 1
        }
    }
    puts $report "split net $name: [$mover getName] moved to [expr {[lindex $spot 1] / double($dbu)}] [expr {[lindex $spot 2] / double($dbu)}] um"
}

# only the cells near a new diode may move
set before {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set near 0
    foreach diode $diodes {
        set diode_box [$diode getBBox]
        if {abs([$box xMin] - [$diode_box xMin]) < $window && abs([$box yMin] - [$diode_box yMin]) < $window} {
            set near 1
            break
        }
    }
    if {$near} {
        dict set before [$inst getName] [$inst getLocation]
    } else {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $diodes] > 0} {
    detailed_placement -max_displacement {10 4}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach diode $diodes {
    $diode setPlacementStatus PLACED
}
set moved 0
dict for {name location} $before {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $location} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set reroute [$net getName] 1
        }
    }
}
puts $report "cells moved to make room $moved"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect

# the nets lose their wires and are marked for the router
source flow/reroute.tcl
dict for {name flag} $reroute {
    if {[dict exists $held $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "mend: net $name is not in the database"
    }
    unroute_net $net
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

set drc_report $reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

set open {}
dict for {name flag} $reroute {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend open $name
    }
}
set antenna_reports $reports/${stage}_antennas
source flow/antennas.tcl
set antenna_count [check_antennas -report_file $reports/${stage}_antennas_after.txt]
puts $report "nets rerouted [dict size $reroute], diodes added $count, router violations $violations, antenna nets after $antenna_count"
close $report
if {[llength $open] > 0 || $violations > 0 || $antenna_count > 0} {
    error "mend: [llength $open] nets without wires, $violations router violations, $antenna_count antenna nets"
}
write_db $build_dir/$stage_output
