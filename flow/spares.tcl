# Spare groups go where the logic lies, at the centres of a greedy cover (flow/spare_plan.py), and
# their inputs get a tie cell each, which the tie sharing then merges with its neighbours. The
# flip-flops' RESET_B ties high, every other input low, and outputs stay open.

proc spare_logic_cell {master} {
    if {[$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    foreach prefix {sg13g2_buf_ sg13g2_dlygate sg13g2_fill sg13g2_decap sg13g2_antenna sg13g2_tie} {
        if {[string match $prefix* $name]} {
            return 0
        }
    }
    return 1
}

set spare_cells_file $build_dir/spare_logic_cells.txt
set spare_plan_file $build_dir/spare_plan.txt
set dbu [$block getDbUnitsPerMicron]
# the receive and SPI clock muxes count at the pad sites where the tree stage pins them
source flow/clock_sources.tcl
set mux_sites [clock_mux_sites $block]
set handle [open $spare_cells_file w]
foreach inst [$block getInsts] {
    if {![spare_logic_cell [$inst getMaster]] || [string match spare* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $mux_sites [$inst getName]]} {
        puts $handle [format "%.3f %.3f" {*}[dict get $mux_sites [$inst getName]]]
        continue
    }
    puts $handle [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle
puts [exec python3 flow/spare_plan.py $spare_cells_file $spare_plan_file --radius $spare_plan_radius]

# the two rows of a group: the flip-flop, clock gate, mux and xnor in the upper row, the small
# gates in the lower row, each row centred on the group's centre
set spare_rows [list {} {}]
foreach {master count} $spare_group {
    set row [expr {[lsearch {sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_mux2_1 sg13g2_xnor2_1} $master] >= 0 ? 0 : 1}]
    for {set k 0} {$k < $count} {incr k} {
        lset spare_rows $row [concat [lindex $spare_rows $row] [list [list $master $k]]]
    }
}

set row_step [expr {round($row_height * $dbu)}]
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set spare_count 0
set spare_tie_count 0
set spare_group_count 0

proc spare_row_origin {row cx cy} {
    global dbu row_step spare_rows
    set width 0
    foreach member [lindex $spare_rows $row] {
        incr width [[[ord::get_db] findMaster [lindex $member 0]] getWidth]
    }
    list [expr {round($cx * $dbu) - $width / 2}] [expr {round($cy * $dbu) - $row * $row_step}]
}

proc spare_add_groups {plan_file} {
    global block spare_rows tie_low tie_high tie_low_master tie_high_master
    global spare_count spare_tie_count spare_group_count
    set handle [open $plan_file]
    set centres [split [string trim [read $handle]] "\n"]
    close $handle
    foreach centre $centres {
        lassign $centre cx cy
        set prefix [format "spare_g%03d" $spare_group_count]
        set tie_index 0
        foreach row {0 1} {
            lassign [spare_row_origin $row $cx $cy] x y
            foreach member [lindex $spare_rows $row] {
                lassign $member master_name k
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} {
                    error "spare cells: no master $master_name"
                }
                set kind [string range $master_name 7 end]
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]
                incr spare_count
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "RESET_B"} {
                        set tie_master $tie_high_master
                        set tie_port [lindex $tie_high 1]
                    } else {
                        set tie_master $tie_low_master
                        set tie_port [lindex $tie_low 1]
                    }
                    set tie_name tie_${prefix}_$tie_index
                    incr tie_index
                    set tie [odb::dbInst_create $block $tie_master $tie_name]
                    $tie setLocation {*}[$inst getLocation]
                    $tie setPlacementStatus PLACED
                    set net [odb::dbNet_create $block ${tie_name}_net]
                    [$tie findITerm $tie_port] connect $net
                    $iterm connect $net
                    incr spare_tie_count
                }
            }
        }
        incr spare_group_count
    }
}

# each group's centre and the largest distance of its cells from it
proc spare_centres {} {
    global block dbu
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set centres [dict create]
    dict for {group values} $groups {
        set sx 0.0
        set sy 0.0
        foreach {x y} $values {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [expr {[llength $values] / 2}]
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        set span 0.0
        foreach {x y} $values {
            set span [expr {max($span, abs($x - $cx) + abs($y - $cy))}]
        }
        dict set centres $group [list $cx $cy $span]
    }
    return $centres
}

# logic cells farther than a distance from every group's centre go to a file, one "x y" line
# each; returns their count and the farthest cell's distance
proc spare_far_cells {limit file} {
    global block dbu
    set centres [dict values [spare_centres]]
    set far 0
    set farthest 0.0
    set handle [open $file w]
    foreach inst [$block getInsts] {
        if {![spare_logic_cell [$inst getMaster]] || [string match spare* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $limit} {
            puts $handle [format "%.3f %.3f" $x $y]
            incr far
        }
    }
    close $handle
    return [list $far $farthest]
}

spare_add_groups $spare_plan_file
set planned $spare_group_count

# legalization moves a group's centre by up to 15 um where the rows are full or narrow (the gap
# between the macro columns), so the cells that end up near the reach get groups of their own
detailed_placement

# A centre beside a macro or in full rows can split its group, as legalization takes its cells
# to the nearest free sites on either side. Such a group is laid out again at the mean place of
# its legalized cells, which lies on the free side, and legalized once more.
proc spare_regroup {group cx cy} {
    global block spare_rows
    foreach row {0 1} {
        lassign [spare_row_origin $row $cx $cy] x y
        foreach member [lindex $spare_rows $row] {
            lassign $member master_name k
            set inst [$block findInst ${group}_[string range $master_name 7 end]_$k]
            $inst setLocation $x $y
            incr x [[$inst getMaster] getWidth]
        }
    }
}

for {set round 0} {$round < 3} {incr round} {
    set split {}
    dict for {group centre} [spare_centres] {
        lassign $centre cx cy span
        if {$span > $spare_group_span} {
            spare_regroup $group $cx $cy
            lappend split [format "%s %.1f um" $group $span]
        }
    }
    if {[llength $split] == 0} {
        break
    }
    puts "spare groups laid out again: [join $split {, }]"
    detailed_placement
}

set far [lindex [spare_far_cells [expr {$spare_reach - $spare_reach_margin}] $build_dir/spare_far_cells.txt] 0]
if {$far > 0} {
    puts [exec python3 flow/spare_plan.py $build_dir/spare_far_cells.txt $build_dir/spare_plan_added.txt \
        --radius $spare_plan_radius]
    spare_add_groups $build_dir/spare_plan_added.txt
}
global_connect
puts "spare cells: $spare_group_count groups ($planned planned, [expr {$spare_group_count - $planned}] added for\
    $far cells beyond [expr {$spare_reach - $spare_reach_margin}] um), $spare_count cells,\
    $spare_tie_count inputs on tie cells before the sharing"
