source flow/config.tcl
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]

proc note {line} {
    puts $line
    puts $::report $line
}

proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design_top
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers and tie cells
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# core size
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} {
            set twin [$db findMaster sg13g2_s$flop]
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
            set scan_area [expr {$scan_area + $twin_area - $area}]
            incr flops
        }
    }
}

# The core was sized for 52% on the netlist of release 1.1 and keeps that size, with the outline,
# pads and macros. The clock gates added since then made the netlist smaller, so it now fills a
# little less.
set side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $utilization)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {round($core_height / $x_pitch) * $x_pitch}]
set margin [expr {$io_offset + $io_length + $ring_gap}]
set die [expr {2 * int(ceil(($core_width + 2 * $margin) / 2))}]
set core_x0 [snap [expr {($die - $core_width) / 2}] $x_pitch]
set core_y0 [snap [expr {($die - $core_height) / 2}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

note "core sizing"
note [format "  standard cells           %9.0f um2  (%d cells)" $cell_area $cells]
note [format "  scan flip-flop allowance %9.0f um2  (%d flip-flops)" $scan_area $flops]
note [format "  macros                   %9.0f um2  (%d)" $macro_area $macros]
note [format "  core side for %.0f%% = sqrt(%.0f / %.2f) = %.1f um, held at %d rows" [expr {100 * $utilization}] \
    [expr {$cell_area + $scan_area + $macro_area}] $utilization $side $core_rows]
note [format "  core %.2f x %.2f um (%d rows), utilization %.1f%%" $core_width $core_height \
    [expr {round($core_height / $row_height)}] \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
note [format "  die %d um = core + 2 x (%.0f seal ring and bond pad + %.0f pad + %.0f ring gap)" \
    $die $io_offset $io_length $ring_gap]

# scan twins go in ahead of the power grid, on which scan_replace fails
source flow/scan_replace.tcl

initialize_floorplan -site $site -die_area [list 0 0 $die $die] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

# north and south run west to east, east and west run south to north
set pad_order(IO_NORTH) {
    scan_en test_mode iovdd_north rst_n vdd_north clk vss_north
    spi_sclk spi_cs_n iovss_north spi_mosi spi_miso
}
set pad_order(IO_EAST) {
    ev_data_0 ev_data_1 ev_data_2 ev_data_3 iovss_east iovdd_east
    ev_data_4 ev_data_5 ev_data_6 ev_data_7 ev_valid ev_clk
    ev_data_8 ev_data_9 ev_data_10 ev_data_11 vdd_east vss_east
    ev_data_12 ev_data_13 ev_data_14 ev_data_15
}
set pad_order(IO_SOUTH) {
    rx_clk rx_valid rx_frame rx_data_16 rx_data_15 rx_data_14 rx_data_13 rx_data_12 rx_data_11
    iovdd_south iovss_south rx_data_10 rx_data_9 rx_data_8 rx_data_7 rx_data_6
    vdd_south vss_south rx_data_5 rx_data_4 rx_data_3 rx_data_2 rx_data_1 rx_data_0
}
set pad_order(IO_WEST) {
    rx_data_17 rx_data_18 rx_data_19 rx_data_20 rx_data_21 rx_data_22 iovdd_west iovss_west
    rx_data_23 rx_data_24 rx_data_25 rx_data_26 rx_data_27 vdd_west vss_west
    rx_data_28 rx_data_29 rx_data_30 rx_data_31 rx_data_32 rx_data_33 rx_data_34 rx_data_35
}

# pad cells sit one level below their wrapper u_pad_<name>
set pad_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        if {![regexp {^u_pad_(\w+)\.} [$inst getName] -> name] || [dict exists $pad_cells $name]} {
            error "pad cell [$inst getName] has no wrapper of its own"
        }
        dict set pad_cells $name $inst
    }
}
set all_pads {}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    set names {}
    foreach name $pad_order($row) {
        if {![dict exists $pad_cells $name]} {
            error "pad u_pad_$name of $row is not in the netlist"
        }
        set pad_name($name) [[dict get $pad_cells $name] getName]
        lappend names $pad_name($name)
        dict unset pad_cells $name
    }
    place_pads -row $row {*}$names
    lappend all_pads {*}$names
    note "$row: [join $pad_order($row)]"
}
if {[dict size $pad_cells] > 0} {
    error "pads without a side: [dict keys $pad_cells]"
}

# a supply pad never abuts its neighbour, so that an I/O filler stands between them
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    set along_x [expr {$row eq "IO_NORTH" || $row eq "IO_SOUTH"}]
    set previous {}
    foreach name $pad_order($row) {
        set box [[$block findInst $pad_name($name)] getBBox]
        set start [expr {$along_x ? [$box xMin] : [$box yMin]}]
        if {$previous ne ""} {
            lassign $previous previous_name previous_end
            set supply [expr {[regexp {^(io)?v(dd|ss)_} $previous_name] || [regexp {^(io)?v(dd|ss)_} $name]}]
            if {$supply && $start <= $previous_end} {
                error "pads $previous_name and $name abut"
            }
        }
        set previous [list $name [expr {$along_x ? [$box xMax] : [$box yMax]}]]
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $all_pads
remove_io_rows

# chip terminals sit on the pad cells' pad pin at Metal5, the top signal layer, and not on the
# bond pads' TopMetal2, which the pad cell's metal stack joins to that pin
set terminal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "pad" && [lsearch -exact $all_pads [$inst getName]] >= 0} {
            lappend terminal_pins [$inst getName]/pad
        }
    }
}
place_io_terminals [get_pins $terminal_pins]

set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    if {[llength $boxes] != 1} {
        error "port [$bterm getName] has [llength $boxes] terminal shapes on its pad"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}[lindex $boxes 0]
    $bpin setPlacementStatus FIRM
}
note "[llength $terminal_pins] signal terminals on the pad cells' Metal5 pin shapes"

# srams
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 12} {
    error "expected 12 instances of $sram_master, found [llength $srams]"
}

set master [$db findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set pin_y 0.0
set pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr pins
        }
    }
}
set pins_at_bottom [expr {$pin_y / $pins < $sram_height / 2}]
if {$pins_at_bottom} {
    set orient(north) R0
    set orient(south) MX
} else {
    set orient(north) MX
    set orient(south) R0
}
note [format "sram %.2f x %.2f um, %d signal pins on the %s edge" $sram_width $sram_height $pins \
    [expr {$pins_at_bottom ? "bottom" : "top"}]]

# two columns around a middle gap, centred across the core
set stack_width [expr {2 * $sram_width + $macro_column_gap}]
set column_x(0) [snap [expr {$core_x0 + ($core_width - $stack_width) / 2}] $x_pitch]
set column_x(1) [snap_up [expr {$column_x(0) + $sram_width + $macro_column_gap}] $x_pitch]

# rows stack from the north and south edge strips towards the band, with each pin edge on a track
set top [expr {$core_y1 - $edge_strip - $macro_halo}]
for {set row 3} {$row >= 1} {incr row -1} {
    set bottom [snap [expr {$top - $sram_height}] $y_pitch]
    set row_y(north,$row) $bottom
    set top [expr {$bottom - $macro_channel}]
}
set bottom [expr {$core_y0 + $edge_strip + $macro_halo}]
for {set row 3} {$row >= 1} {incr row -1} {
    set top [snap_up [expr {$bottom + $sram_height}] $y_pitch]
    set row_y(south,$row) [expr {$top - $sram_height}]
    set bottom [expr {$top + $macro_channel}]
}
set band_low [expr {$row_y(south,1) + $sram_height}]
set band_high $row_y(north,1)

foreach inst $srams {
    if {![regexp {u_bank(\d)_(\d)\.} [$inst getName] -> lane bank]} {
        error "sram [$inst getName] is not in a bank u_bank<lane>_<bank>"
    }
    set half [expr {$lane == 0 ? "north" : "south"}]
    set row [expr {$bank / 2 + 1}]
    set x $column_x([expr {$bank % 2}])
    set y $row_y($half,$row)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient($half)
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    note [format "  u_bank%d_%d  %s row %d column %d  at (%.2f, %.2f) %s" $lane $bank $half $row \
        [expr {$bank % 2}] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        $orient($half)]
}
note [format "central band %.2f um tall, from %.2f to %.2f" \
    [expr {$band_high - $band_low}] $band_low $band_high]
note [format "column gap %.2f um" [expr {$column_x(1) - $column_x(0) - $sram_width}]]

# the placer sees no halo of its own, so each one is also a hard blockage
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

# channels carry the bank registers at the pins and the buses, so they get no blockage
foreach half {north south} {
    foreach row {1 2} {
        set near $row_y($half,$row)
        set far $row_y($half,[expr {$row + 1}])
        if {$half eq "north"} {
            set channel [expr {$far - $near - $sram_height}]
        } else {
            set channel [expr {$near - $far - $sram_height}]
        }
        note [format "channel %s %d-%d: %.2f um between macros" $half $row [expr {$row + 1}] $channel]
    }
}

# receive capture registers sit on the core edge facing their own pads
proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row at ($x, $y)"
}

foreach row {IO_WEST IO_SOUTH} {
    set captured 0
    foreach name $pad_order($row) {
        set pad [$block findInst $pad_name($name)]
        set output [$pad findITerm p2c]
        if {$output eq "NULL"} {
            continue
        }
        set pad_box [$pad getBBox]
        set offset 0
        foreach iterm [[$output getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            if {$row eq "IO_SOUTH"} {
                set x [expr {([$pad_box xMin] + [$pad_box xMax] - $width) / 2}]
                set x [expr {max(round($core_x0 * $dbu), min($x, round($core_x1 * $dbu) - $width))}]
                set x [expr {round($core_x0 * $dbu) + round(($x - $core_x0 * $dbu) / ($x_pitch * $dbu)) * round($x_pitch * $dbu)}]
                set y [expr {round($core_y0 * $dbu) + $offset * $height}]
            } else {
                set x [expr {round($core_x0 * $dbu) + $offset * $width}]
                set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
                set y [expr {max(round($core_y0 * $dbu), min($y, round($core_y1 * $dbu) - $height))}]
                set y [expr {round($core_y0 * $dbu) + (($y - round($core_y0 * $dbu)) / $height) * $height}]
            }
            $inst setOrient [[row_at $block $x $y] getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr offset
            incr captured
        }
    }
    note "$row capture registers placed at the core edge: $captured"
}

global_connect

report_design_area
close $report
write_db $build_dir/2_1_floorplan.odb
