source flow/config.tcl
file mkdir $build_dir/reports
set reports $build_dir/reports
set problems {}

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_db $build_dir/2_2_pdn.odb

# a constraint that matches nothing stops the flow
utl::redirectStringBegin
set failed [catch {read_constraints $sdc_func} message]
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {$failed} {
    error $message
}
foreach line [split $sdc_messages "\n"] {
    if {[string match "*not found*" $line]} {
        lappend problems "constraint matches nothing: $line"
    }
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# the rtl's own clock gates and clock muxes must come out of repair unchanged
set block [ord::get_db_block]
set kit_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [regexp {_clk_mux\.u_mux$} [$inst getName]]} {
        dict set kit_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# channel density
# No net crosses a macro row north to south (Metal2 and Metal4 are blocked over the macros, Metal5
# runs along the row), so a net between the band and a channel detours through the gap. Global
# placement does not see that and split lane 1's base-step logic across row S1, so each channel
# is held to what the bank read-data registers, the row OR and their repeaters need.
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams $inst
    }
}
set channel_blockages {}
foreach lower $srams {
    set low [$lower getBBox]
    foreach upper $srams {
        set up [$upper getBBox]
        set spacing [expr {double([$up yMin] - [$low yMax]) / $dbu}]
        if {[$up xMin] != [$low xMin] || $spacing <= 0 || $spacing > $macro_channel + 1.0} {
            continue
        }
        lappend channel_blockages [create_blockage -max_density $channel_density -region [list \
            [expr {double([$low xMin]) / $dbu - $macro_halo}] [expr {double([$low yMax]) / $dbu + $macro_halo}] \
            [expr {double([$low xMax]) / $dbu + $macro_halo}] [expr {double([$up yMin]) / $dbu - $macro_halo}]]]
    }
}
puts "channel blockages: [llength $channel_blockages] at $channel_density% density"

set placement_args [list -density $place_density]
if {$timing_driven} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# chains follow the placed flops, and the repair below buffers them and scan_en
source flow/scan_stitch.tcl

# design rules hold in every mode, so the ports that the mode holds constant are released for the repair
set held {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
        lappend held $port $value
    }
}
foreach {port value} $held {
    unset_case_analysis $port
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
# the resizer keeps its driver list from the timing-driven placement until a repair adds a
# buffer, so only this second pass reaches the lockup latches made by the scan stitch
repair_design -slew_margin 10 -cap_margin 10
foreach {port value} $held {
    set_case_analysis $value $port
}

# spare cells, whose inputs the tie sharing below then ties like any other pin
source flow/spares.tcl

# shared tie cells
# a tie cell serves at most 8 pins, the kit's default fanout limit, and every pin within 60 um of
# it, so that its net stays local. The sram pins keep their own tie cells outside the 20 um halo,
# which end the flow up to about 50 um from the pin. The sharing follows the repair, because cells
# deleted after the timing-driven placement leave stale drivers in the resizer
set tie_max_loads 8
set tie_reach 60.0

proc count_ties {block} {
    set counts [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $counts $master]} {
            dict incr counts $master
        }
    }
    return $counts
}

# groups are drawn 40 um inside the reach, because legalization here and in the later stages
# moved a tie cell by up to 36 um (r17)
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round(($tie_reach - 40.0) * $dbu)}]
set span [expr {2 * $radius}]
set ties_placed [count_ties $block]
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    # standard cell pins with a tie cell of their own
    set pins {}
    array unset pin
    set buckets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                set load $iterm
            }
        }
        if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
            continue
        }
        set box [$load getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set index [llength $pins]
        lappend pins [list $index $x $y]
        set pin($index) [list $load $inst $net]
        dict lappend buckets [list [expr {$x / $span}] [expr {$y / $span}]] $index
    }

    # each group grows from the westmost free pin toward its nearest. Along u = x + y and
    # v = x - y the Manhattan distance is the larger difference, so the pins lie within the
    # radius of one point while both spans stay within twice the radius
    array unset used
    set groups 0
    foreach seed [lsort -integer -index 1 $pins] {
        lassign $seed first seed_x seed_y
        if {[info exists used($first)]} {
            continue
        }
        set used($first) 1
        set candidates {}
        set column [expr {$seed_x / $span}]
        set row [expr {$seed_y / $span}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach index [dict get $buckets $key] {
                    if {[info exists used($index)]} {
                        continue
                    }
                    lassign [lindex $pins $index] - x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $span} {
                        lappend candidates [list $index $distance $x $y]
                    }
                }
            }
        }
        set members [list $first]
        set u_min [expr {$seed_x + $seed_y}]
        set u_max $u_min
        set v_min [expr {$seed_x - $seed_y}]
        set v_max $v_min
        foreach candidate [lsort -integer -index 1 $candidates] {
            if {[llength $members] == $tie_max_loads} {
                break
            }
            lassign $candidate index distance x y
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            if {max($u_max, $u) - min($u_min, $u) > $span || max($v_max, $v) - min($v_min, $v) > $span} {
                continue
            }
            set used($index) 1
            lappend members $index
            set u_min [expr {min($u_min, $u)}]
            set u_max [expr {max($u_max, $u)}]
            set v_min [expr {min($v_min, $v)}]
            set v_max [expr {max($v_max, $v)}]
        }

        # the first pin's tie cell moves to the group's center and serves the others
        lassign $pin($first) - tie net
        set u [expr {($u_min + $u_max) / 2}]
        set v [expr {($v_min + $v_max) / 2}]
        set tie_master [$tie getMaster]
        $tie setLocation [expr {($u + $v) / 2 - [$tie_master getWidth] / 2}] \
            [expr {($u - $v) / 2 - [$tie_master getHeight] / 2}]
        foreach index [lrange $members 1 end] {
            lassign $pin($index) load other_tie other_net
            $load disconnect
            odb::dbInst_destroy $other_tie
            odb::dbNet_destroy $other_net
            $load connect $net
        }
        incr groups
    }
    dict set shared_pins $master [llength $pins]
    dict set shared_groups $master $groups
}

set ties_shared [count_ties $block]
set tie_report [open $reports/place_ties.txt w]
puts $tie_report [format "%-14s %8s %8s %12s %12s" master placed shared "cell pins" "their ties"]
foreach master {sg13g2_tiehi sg13g2_tielo} {
    puts $tie_report [format "%-14s %8d %8d %12d %12d" $master [dict get $ties_placed $master] \
        [dict get $ties_shared $master] [dict get $shared_pins $master] [dict get $shared_groups $master]]
}
set total_placed [tcl::mathop::+ {*}[dict values $ties_placed]]
set total_shared [tcl::mathop::+ {*}[dict values $ties_shared]]
puts $tie_report "tie cells: $total_placed after global placement, $total_shared after sharing"
close $tie_report
puts "tie sharing: $total_placed tie cells after global placement, $total_shared after sharing"

detailed_placement
check_placement
global_connect

# the spare gates keep their cells through every repair; the flip-flops stay free, since the tree
# builder stops on a register that it may not touch
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
set spare_groups [spare_centres]
dict for {group centre} $spare_groups {
    if {[lindex $centre 2] > $spare_group_span} {
        lappend problems "spare group $group: a cell lies more than $spare_group_span um from its centre"
    }
}
lassign [spare_far_cells $spare_reach $build_dir/spare_far_cells_placed.txt] far farthest
if {$far > 0} {
    lappend problems "$far logic cells lie farther than $spare_reach um from every spare group"
}
puts [format "spare cells: %d groups placed, farthest logic cell %.1f um from a group's centre (reach %g um)" \
    [dict size $spare_groups] $farthest $spare_reach]

dict for {name master} $kit_cells {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
        lappend problems "$name was changed from $master by repair"
    }
}

# reports at the slow corner
estimate_parasitics -placement
utl::redirectFileBegin $reports/place_area.txt
report_design_area
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_tns > $reports/place_slack.txt
report_wns >> $reports/place_slack.txt
foreach clock [get_clocks *] {
    set name [get_name $clock]
    report_checks -path_delay max -path_group $name -format slack_only >> $reports/place_slack.txt
    report_checks -path_delay max -path_group $name -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/place_paths_$name.txt
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
check_setup -verbose > $reports/place_check_setup.txt

# pins on a tie cell's net hold a constant. The timer lists some of them once the tie sharing has
# moved them to another tie's net in this session (the spares' inputs in a trial of this stage),
# although a fresh session reads them as constants
proc tied_pin {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $name]]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# unconstrained endpoints, apart from forwarded clocks, whose port is a clock source and not a data endpoint
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::redirectStringEnd]
foreach line [split $unconstrained "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {[lsearch -exact $clock_sources $endpoint] < 0 && ![tied_pin $block $endpoint]} {
            lappend problems "unconstrained endpoint $endpoint"
        }
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        lappend problems "unread check_setup line: $line"
    }
}

# macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[lsearch {FIRM LOCKED} [$inst getPlacementStatus]] < 0} {
        lappend problems "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# every supply pin on a net, and every supply net on its grid
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_pins] > 0} {
    lappend problems "[llength $open_pins] supply pins on no net: [lrange $open_pins 0 4]"
}
foreach net {VDD VSS IOVDD IOVSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "supply $net: $message"
    }
}

if {[llength $problems] > 0} {
    write_db $build_dir/3_place_failed.odb
    foreach problem $problems {
        puts "FAIL $problem"
    }
    error "placement stage failed: [llength $problems] problems"
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
