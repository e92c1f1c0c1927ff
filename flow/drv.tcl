# The output pads, their bond pads and the output ports drive the board's 8 pF, which passes the
# pads' Liberty limits and the design's transition limit. The sign-off configuration holds them to
# their tables' range instead, so they are left out here too.
set board_pins {u_pad_ev_*.u_pad/pad u_pad_spi_miso.u_pad/pad IO_BOND_u_pad_ev_*.u_pad/pad IO_BOND_u_pad_spi_miso.u_pad/pad
    ev_data* ev_valid ev_clk spi_miso}

# pins by their full names, which hold brackets both in instance names and in bus bits
proc find_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $port] != 1} {
            error "no port $name"
        }
        return $port
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_full_name $pin] eq $name} {
            return $pin
        }
    }
    error "no pin $name"
}

# loads of a net, antenna diodes aside, as sign-off counts its fanout
proc net_fanout {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# pins over a slew, capacitance or fanout limit, as {kind pin} pairs, from the timer's own report
proc drv_violators {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set kind ""
    set found {}
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
            continue
        }
        if {[string trim $line] eq "" || [regexp {^Pin\s+Limit} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+\S+\s+\S+(?:\s+\S+)? +\(VIOLATED\)$} $line -> name] || $kind eq ""} {
            error "unparsed line in $file: $line"
        }
        set board 0
        foreach pattern $::board_pins {
            if {[string match $pattern $name]} {
                set board 1
            }
        }
        if {$board} {
            continue
        }
        if {$kind eq "fanout" && [net_fanout [get_nets -of_objects [find_pin $name]]] <= 8} {
            continue
        }
        lappend found [list $kind $name]
    }
    return $found
}

# the slowest edge on a pin that faces no board, found among the pins over a lower limit
proc worst_transition {file {floor 0.5}} {
    set_max_transition $floor [current_design]
    report_check_types -max_slew -violators -digits 3 > $file
    set_max_transition $::data_transition [current_design]
    set worst [list $floor "no pin over $floor ns"]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ +\(VIOLATED\)$} $line -> name slew]} {
            continue
        }
        set board 0
        foreach pattern $::board_pins {
            if {[string match $pattern $name]} {
                set board 1
            }
        }
        if {!$board && $slew > [lindex $worst 0]} {
            set worst [list $slew $name]
        }
    }
    close $channel
    return $worst
}

set drv_buffers 0

# the next larger drive strength of a cell, if the library has one that may be used
proc larger_master {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $size || [llength [get_lib_cells -quiet */${base}_$next]] == 0} {
            continue
        }
        foreach pattern $::dont_use_cells {
            if {[string match $pattern ${base}_$next]} {
                return ""
            }
        }
        return ${base}_$next
    }
    return ""
}

proc location_of {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# A load pin over its slew limit on a net whose driver is within its own limits sits at the end
# of a long wire, whose resistance no driver size helps, so a sg13g2_buf_4 at that pin takes it
# over. A driver that the timer, with the routed wires' parasitics, sees over a slew or
# capacitance limit itself is sized up a step at a time, and one that has no larger size gets a
# sg13g2_buf_8 beside it that takes over the net's loads. A net over the fanout limit keeps seven
# loads, and a sg13g2_buf_4 among the others drives them.
proc repair_drv {prefix} {
    set sized {}
    set buffered {}
    for {set pass 0} {$pass < 5} {incr pass} {
        set violators [drv_violators ${prefix}_$pass.txt]
        if {[llength $violators] == 0} {
            break
        }
        set progress 0
        set over {}
        foreach violator $violators {
            dict set over [lindex $violator 1] 1
        }
        foreach violator $violators {
            lassign $violator kind name
            set pin [find_pin $name]
            set net [get_nets -of_objects $pin]
            set net_name [get_full_name $net]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1 || [dict exists $buffered $net_name]} {
                continue
            }
            set inst [get_cells -of_objects $driver]
            set inst_name [get_full_name $inst]
            if {[string match u_pad_* $inst_name]} {
                continue
            }
            # instance names must not start with a digit, which Verilog does not allow
            set buffer eco_[string map {_drv {}} [file tail $prefix]]_[incr ::drv_buffers]_
            if {$kind eq "fanout"} {
                set loads {}
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
                        lappend loads $load
                    }
                }
                set moved [lrange [lsort -command compare_x $loads] 7 end]
                insert_buffer -net $net -load_pins $moved -buffer_cell sg13g2_buf_4 -location [location_of $moved] \
                    -buffer_name $buffer
            } elseif {$kind eq "slew" && [get_property $pin direction] eq "input" \
                    && ![dict exists $over [get_full_name $driver]]} {
                insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_4 -location [location_of $pin] \
                    -buffer_name $buffer
            } elseif {[set master [larger_master [get_property $inst ref_name]]] ne ""} {
                if {![dict exists $sized $inst_name]} {
                    dict set sized $inst_name [get_property $inst ref_name]
                }
                replace_cell $inst $master
                incr progress
                continue
            } else {
                insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [location_of $driver] -buffer_name $buffer
            }
            set added [get_cells ${buffer}*]
            if {[llength $added] != 1} {
                error "no single buffer named $buffer after insert_buffer"
            }
            # the nets on both sides of the new buffer have no extracted wires until the next
            # extraction, so they are not judged again here
            foreach added_pin [get_pins -of_objects $added] {
                set added_net [get_nets -quiet -of_objects $added_pin]
                if {$added_net ne ""} {
                    dict set buffered [get_full_name $added_net] [get_full_name $added]
                }
            }
            dict set buffered $net_name [get_full_name $added]
            incr progress
        }
        if {$progress == 0} {
            break
        }
    }
    return [list $sized $buffered [drv_violators ${prefix}_left.txt]]
}

proc compare_x {a b} {
    set xa [lindex [location_of [list $a]] 0]
    set xb [lindex [location_of [list $b]] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}
