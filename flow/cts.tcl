source flow/config.tcl
set stage_input 3_place.odb
source flow/open.tcl
read_constraints $sdc_func

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc plain {name} {
    string map {\\ ""} $name
}

proc pin_of {iterm} {
    get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# late rising arrival at the slow corner, in ns
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {1e9 * [$path arrival]}
}

# a buffer of the given master between a net and one of its loads, placed at the load
proc buffer_before {iterm master name} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    $buffer setLocation {*}[center $iterm]
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    return $buffer
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# clock sources at their pads
# The placer pulls a clock mux or the pad's first load towards the middle of its sinks, and the pad
# then drives a millimetre of wire. Each source is pinned at the core edge in front of its pad.
proc pad_output {pad} {
    set iterm [[find_inst $pad] findITerm p2c]
    lassign [center $iterm] x y
    list [um $x] [um $y] [$iterm getNet]
}

proc place_near {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set pinned {}
lassign [pad_output u_pad_clk.u_pad] x y clock_net
set clk_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_root]
set clk_core [odb::dbNet_create $block clk_tree]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $clk_core
    }
}
[$clk_root findITerm A] connect $clock_net
[$clk_root findITerm X] connect $clk_core
place_near $clk_root $x [expr {$core_y1 - 10}]
lappend pinned $clk_root
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram]
set sram_net [odb::dbNet_create $block clk_sram_tree]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
place_near $sram_root [expr {$x - 30}] [expr {$core_y1 - 10}]
lappend pinned $sram_root

source flow/clock_sources.tcl
set mux_sites [clock_mux_sites $block]
set rx_mux [find_inst u_core.u_rx_clk_mux.u_mux]
place_near $rx_mux {*}[dict get $mux_sites u_core.u_rx_clk_mux.u_mux]
lappend pinned $rx_mux

set spi_mux [find_inst u_core.u_spi_clk_mux.u_mux]
place_near $spi_mux {*}[dict get $mux_sites u_core.u_spi_clk_mux.u_mux]
lappend pinned $spi_mux

# core reset synchronizer at the band's north edge
# Its two flops are the only registers on a port path of clk. Next to the rst_n pad they hung on a
# branch that the tree brought back from the band over 800 um, 0.64 ns after the mean of the
# registers at the slow corner (r09), so they stand among the tree's leaves at the band's top edge.
# rst_n has no minimum input delay against clk at the pin, so its removal check needs about the
# clock tree's latency in delay cells. The two flops get a branch of rst_n of their own, which
# starts at the pad, so that those cells stay off the trunk that feeds the other reset inputs.
set band_top $core_y1
foreach inst [$block getInsts] {
    if {[string match u_core.u_bank0_* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
        set band_top [expr {min($band_top, [um [[$inst getBBox] yMin]])}]
    }
}
lassign [pad_output u_pad_rst_n.u_pad] x y reset_net
set offset 0
foreach name {u_core.u_core_rst.stage0_q_reg u_core.u_core_rst.stage1_q_reg u_core.u_core_rst.u_bypass} {
    set inst [find_inst $name]
    place_near $inst [expr {$x + $offset}] [expr {$band_top - $macro_halo - 10}]
    set offset [expr {$offset + 12}]
    lappend pinned $inst
}
# the first stage's constant input gets a tie cell of its own beside the flop, since its shared one
# stays at the placed location
set stage0_d [[find_inst u_core.u_core_rst.stage0_q_reg] findITerm D]
set tie_driver [[$stage0_d getNet] getFirstOutput]
if {$tie_driver ne "NULL" && [string match sg13g2_tie* [[[$tie_driver getInst] getMaster] getName]]} {
    set tie [odb::dbInst_create $block [[$tie_driver getInst] getMaster] rst_sync_tie]
    set tie_net [odb::dbNet_create $block rst_sync_tie_net]
    $stage0_d disconnect
    $stage0_d connect $tie_net
    [$tie findITerm [[$tie_driver getMTerm] getName]] connect $tie_net
    lassign [center $stage0_d] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set old_net [$tie_driver getNet]
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie_driver getInst]
        odb::dbNet_destroy $old_net
    }
}
set reset_branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] rst_sync_branch]
set branch_net [odb::dbNet_create $block rst_sync_branch_net]
foreach name {u_core.u_core_rst.stage0_q_reg u_core.u_core_rst.stage1_q_reg} {
    set iterm [[find_inst $name] findITerm RESET_B]
    $iterm disconnect
    $iterm connect $branch_net
}
[$reset_branch findITerm A] connect $reset_net
[$reset_branch findITerm X] connect $branch_net
place_near $reset_branch [expr {$x + $offset}] [expr {$core_y1 - 20}]

# receive capture taps
# The capture registers line the west and south core edges, so each edge gets a tap of its own and
# a tree rooted along that edge. One tree over both edges would start from the middle of the core.
set rx_net [[$rx_mux findITerm X] getNet]
foreach side {west south fifo} {
    set capture($side) {}
}
foreach iterm [$rx_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![string match u_core.u_rx_capture.* [$inst getName]]} {
        lappend capture(fifo) $iterm
    } elseif {[um [lindex [$inst getLocation] 0]] < $core_x0 + 20} {
        lappend capture(west) $iterm
    } else {
        lappend capture(south) $iterm
    }
}
set tap_offset {west {3 20} south {20 3} fifo {20 20}}
foreach side {west south fifo} {
    if {[llength $capture($side)] == 0} {
        error "no rx_clk sinks for the $side tap"
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] rx_clock_$side]
    set net [odb::dbNet_create $block rx_clock_${side}_tree]
    foreach iterm $capture($side) {
        $iterm disconnect
        $iterm connect $net
    }
    [$tap findITerm A] connect $rx_net
    [$tap findITerm X] connect $net
    lassign [dict get $tap_offset $side] dx dy
    place_near $tap [expr {$core_x0 + $dx}] [expr {$core_y0 + $dy}]
    lappend pinned $tap
}
global_connect

# the pinned cells are legalized once and then held
detailed_placement
foreach inst $pinned {
    $inst setPlacementStatus FIRM
    puts [format "pinned %s at (%.2f, %.2f)" [$inst getName] [um [lindex [$inst getLocation] 0]] \
        [um [lindex [$inst getLocation] 1]]]
}

# clock buffers by load
# The smallest buffer whose output edge stays near 0.1 ns at the typical corner with the cluster's
# pins and estimated wire is chosen, so that leaves are small and only long trunks get sg13g2_buf_16.
set clock_masters {sg13g2_buf_2 0.040 sg13g2_buf_4 0.080 sg13g2_buf_8 0.160 sg13g2_buf_16 1e9}
set wire_ff_per_um 0.145
set steiner_share 0.6

proc pin_cap_ff {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_cap($key)]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        set ::pin_cap($key) [expr {$port eq "" ? 3.0 : 1000.0 * [get_property $port capacitance]}]
    }
    return $::pin_cap($key)
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::tree_nets $net
    return $net
}

# count-balanced recursive bisection along the wider side; each part holds at most
# ceil(n / parts) points, and the parts of one level stay compact
proc split_points {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set left [expr {$parts / 2}]
    set cut [expr {int(floor([llength $sorted] * double($left) / $parts))}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [split_points [lrange $sorted $cut end] [expr {$parts - $left}]]
}

# a balanced tree over the given clock pins
# Every pin gets the same number of buffer levels. Leaves and the level above take 8 loads,
# the Liberty fanout limit; the levels above take 4, so that each trunk buffer stands at the middle
# of its four quarters and its branches are of about equal length. The top buffer's input is
# returned unconnected.
proc build_tree {name iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach iterm $iterms {
        lassign [center $iterm] x y
        lappend points [list $x $y $iterm [list $iterm]]
    }
    set level 0
    set ::tree_nodes($name) {}
    while {1} {
        set count [llength $points]
        if {$count == 1 && $level > 0} {
            return [lindex $points 0 2]
        }
        set fanout [expr {$level < 2 ? 8 : 4}]
        set parts [expr {($count + $fanout - 1) / $fanout}]
        set next {}
        set index 0
        foreach group [split_points $points $parts] {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $group {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$level > 0} {
                # above the leaves, the point whose farthest branch is shortest
                set us [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
                set vs [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
                set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
                set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
                set x [expr {($u + $v) / 2.0}]
                set y [expr {($u - $v) / 2.0}]
            }
            set load 0.0
            set star 0.0
            foreach point $group {
                set load [expr {$load + [pin_cap_ff [lindex $point 2]]}]
                set star [expr {$star + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            }
            set load [expr {$load + $::steiner_share * $star / $dbu * $::wire_ff_per_um}]
            foreach {master limit} $::clock_masters {
                if {$load <= 1000.0 * $limit} {
                    break
                }
            }
            set buffer [new_cell $master ${name}_${level}_$index $x $y]
            set net [new_clock_net ${name}_${level}_${index}_net]
            set sinks {}
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
                lappend sinks {*}[lindex $point 3]
            }
            [$buffer findITerm X] connect $net
            lappend ::tree_buffers $buffer
            lappend ::tree_nodes($name) [list $level [$buffer findITerm A] $sinks]
            lappend next [list $x $y [$buffer findITerm A] $sinks]
            incr index
        }
        set points $next
        incr level
    }
}

proc drive {driver_net iterm} {
    $iterm disconnect
    $iterm connect $driver_net
}

proc point {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x * $dbu}] [expr {$y * $dbu}]
}

# macro rows and the free rows between them
# The srams stand in two columns and six rows. Clock wires are kept off the macros: every branch
# runs either along a free row or down the gap between the columns, so that the placement estimate
# sees the same length as the router will route.
set rows {}
set left_edge 1e9
set right_edge -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    lappend rows [list [um [$box yMin]] [um [$box yMax]]]
    set left_edge [expr {min($left_edge, [um [$box xMax]])}]
    set right_edge [expr {max($right_edge, [um [$box xMin]])}]
}
set rows [lsort -unique -real -index 0 $rows]
set gap_x [expr {($left_edge + $right_edge) / 2}]
set free {}
set below $core_y0
foreach row $rows {
    lappend free [list $below [lindex $row 0]]
    set below [lindex $row 1]
}
lappend free [list $below $core_y1]
set band {}
foreach span $free {
    if {$band eq {} || [lindex $span 1] - [lindex $span 0] > [lindex $band 1] - [lindex $band 0]} {
        set band $span
    }
}
set band_y [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
puts [format "column gap at x %.1f um, band from %.1f to %.1f um, %d free rows" $gap_x {*}$band [llength $free]]

# the free row that holds a point, or the nearest one for points beside the macros
proc free_row {y} {
    set best -1
    set best_distance 1e9
    set index 0
    foreach span $::free {
        lassign $span low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set tree_nets {}
set tree_buffers {}

# gated registers
# Each clock gate drives one buffer beside it, at the middle of its registers, and that buffer the
# gate's own balanced tree. The gates move to their trees, so that the enable wire is the one that
# grows, not the clock branch.
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
        lappend gates $inst
    }
}
set gated_groups {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set name clk_gated_[dict size $gated_groups]
    set top [build_tree $name $sinks]
    drive $gated_net $top
    lassign [center $top] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    dict set gated_groups $name [list $gate $sinks]
}
puts "clock gates: [llength $gates], [llength [concat {*}[lmap {name group} $gated_groups {lindex $group 1}]]] gated registers"

# plain registers by free row
# The band is one region. Every other row is split at the gap, and its tree's top buffer stands at
# the mouth of the row in the gap, where the trunk reaches it.
foreach iterm [$clk_core getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || $master eq $sram_master || [string match sg13g2_slgcp* $master]} {
        continue
    }
    lassign [center $iterm] x y
    set row [free_row [um $y]]
    set span [lindex $free $row]
    if {$span eq $band} {
        set region band
    } elseif {[um $x] < $gap_x} {
        set region row${row}_west
    } else {
        set region row${row}_east
    }
    lappend region_sinks($region) $iterm
    set region_row($region) $row
}
set region_tops {}
foreach region [lsort [array names region_sinks]] {
    set top [build_tree clk_$region $region_sinks($region)]
    if {$region ne "band"} {
        # the row's mouth in the gap
        set span [lindex $free $region_row($region)]
        set side [expr {[string match *_west $region] ? -15.0 : 15.0}]
        set mouth [new_cell sg13g2_buf_8 clk_${region}_mouth \
            {*}[point [expr {$gap_x + $side}] [expr {([lindex $span 0] + [lindex $span 1]) / 2}]]]
        set mouth_net [new_clock_net clk_${region}_mouth_net]
        [$mouth findITerm X] connect $mouth_net
        drive $mouth_net $top
        lappend tree_buffers $mouth
        set top_level [tcl::mathfunc::max {*}[lmap node $tree_nodes(clk_$region) {lindex $node 0}]]
        set top [$mouth findITerm A]
        lappend tree_nodes(clk_$region) [list [expr {$top_level + 1}] $top $region_sinks($region)]
    }
    dict set region_tops $region $top
    puts [format "region %-14s %5d clock pins" $region [llength $region_sinks($region)]]
}

# the gates' own tree
set gate_pins {}
foreach gate $gates {
    lappend gate_pins [$gate findITerm CLK]
}
set gate_top [build_tree clk_gates $gate_pins]
# its top buffer stands beside the hub, so that the root's net is one trunk down the gap
lassign [point [expr {$gap_x - 10}] [expr {$band_y - 30}]] x y
[$gate_top getInst] setLocation [expr {round($x)}] [expr {round($y)}]

# trunk of the registers
# The hub stands where the gap meets the middle of the band. It drives the band's tree and one
# distributor for the rows on each side of the band, each in the gap. The gates' tree hangs on the
# root beside the hub, since a gate and the buffer at its output stand for one level of the tree.
set hub [new_cell sg13g2_buf_16 clk_hub {*}[point $gap_x $band_y]]
set hub_net [new_clock_net clk_hub_net]
[$hub findITerm X] connect $hub_net
drive $clk_core [$hub findITerm A]
foreach side {north south} {
    set tops {}
    set sum_y 0.0
    dict for {region top} $region_tops {
        if {$region eq "band"} {
            continue
        }
        set row_y [expr {([lindex $free $region_row($region) 0] + [lindex $free $region_row($region) 1]) / 2}]
        if {($side eq "north") == ($row_y > $band_y)} {
            lappend tops $region $top
            set sum_y [expr {$sum_y + $row_y}]
        }
    }
    if {$tops eq {}} {
        continue
    }
    set distributor [new_cell sg13g2_buf_16 clk_rows_$side {*}[point $gap_x [expr {$sum_y / ([llength $tops] / 2)}]]]
    set distributor_net [new_clock_net clk_rows_${side}_net]
    [$distributor findITerm X] connect $distributor_net
    drive $hub_net [$distributor findITerm A]
    foreach {region top} $tops {
        drive $distributor_net $top
    }
}
drive $hub_net [dict get $region_tops band]
drive $clk_core $gate_top

# sram branches
# Each sram clock pin gets a buffer at the pin, each row of two srams one buffer in the gap at the
# row's pins, and those six hang on one buffer at the band's middle. The branches run along the
# rows and down the gap, never across a macro.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend sram_pins [$inst findITerm A_CLK]
    }
}
set sram_hub [new_cell sg13g2_buf_16 clk_sram_hub {*}[point [expr {$gap_x + 10}] [expr {$band_y + 30}]]]
set sram_hub_net [new_clock_net clk_sram_hub_net]
[$sram_hub findITerm X] connect $sram_hub_net
drive $sram_net [$sram_hub findITerm A]
set pin_rows {}
foreach iterm $sram_pins {
    lassign [center $iterm] x y
    dict lappend pin_rows [expr {round([um $y])}] $iterm
}
set sram_buffers {}
set pin_row 0
dict for {pin_y iterms} $pin_rows {
    set row [free_row $pin_y]
    set span [lindex $free $row]
    # just inside the free row, clear of the macro halo
    set y [expr {$pin_y < ([lindex $span 0] + [lindex $span 1]) / 2 ? $pin_y + $macro_halo + 2 : $pin_y - $macro_halo - 2}]
    set mouth [new_cell sg13g2_buf_8 clk_sram_row_$pin_row {*}[point $gap_x $y]]
    set mouth_net [new_clock_net clk_sram_row_${pin_row}_net]
    incr pin_row
    [$mouth findITerm X] connect $mouth_net
    drive $sram_hub_net [$mouth findITerm A]
    foreach iterm $iterms {
        lassign [center $iterm] x -
        set name clk_sram_[string map {u_core. "" .u_sram.u_macro ""} [[$iterm getInst] getName]]
        set buffer [new_cell sg13g2_buf_4 $name {*}[point [um $x] $y]]
        set pin_net [new_clock_net ${name}_net]
        [$buffer findITerm X] connect $pin_net
        drive $pin_net $iterm
        drive $mouth_net [$buffer findITerm A]
        dict set sram_buffers [$iterm getInst] $buffer
    }
}
# repeaters on long clock wires
# The estimate gives every clock wire one resistance per micron, while the router puts long wires
# on the upper layers and short ones on the lower: in r17 the 1.1 mm trunk from the root to the hub
# took 0.751 ns by estimate and 0.394 ns extracted, and the srams' lead came out 0.3 ns short. The
# error grows with the square of a wire's length, so on the trunks every load over 400 um from
# its driver gets repeaters at equal steps on the straight line between them, which runs down the
# gap or along a free row. The balanced trees keep their wires, since a repeater on one branch of
# a group and not on its neighbour would unbalance them below the matched level (r18).
set repeat_um 400.0
set repeated 0
set trunks [list $clk_core $sram_net]
foreach net $tree_nets {
    if {[regexp {^clk_(hub|rows_\w+|\w+_mouth|sram_hub|sram_row_\d+)_net$} [$net getName]]} {
        lappend trunks $net
    }
}
foreach net $trunks {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [center $driver] dx dy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [center $iterm] x y
        set steps [expr {int(ceil([um [expr {abs($x - $dx) + abs($y - $dy)}]] / $repeat_um))}]
        for {set step 1} {$step < $steps} {incr step} {
            set buffer [buffer_before $iterm sg13g2_buf_8 clk_repeat]
            $buffer setLocation [expr {round($dx + ($x - $dx) * double($step) / $steps)}] \
                [expr {round($dy + ($y - $dy) * double($step) / $steps)}]
            lappend tree_nets [[$buffer findITerm X] getNet]
            lappend tree_buffers $buffer
            incr repeated
        }
    }
}
puts "long clock wires: $repeated repeaters"

global_connect
detailed_placement
puts "clock tree of clk: [llength $tree_buffers] buffers in balanced trees, [llength $tree_nets] nets"

# clock pin slew
# A buffer whose pins see an edge over 0.2 ns at the slow corner, about the typical corner's 0.15 ns,
# is sized up one step.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach buffer $tree_buffers {
        set net [[$buffer findITerm X] getNet]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set vertex [lindex [[pin_of $iterm] vertices] 0]
                set worst [expr {max($worst, 1e9 * [sta::Vertex_slew $vertex rise max])}]
            }
        }
        set master [[$buffer getMaster] getName]
        set index [lsearch $sizes $master]
        if {$worst > 0.2 && $index < [llength $sizes] - 1} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            incr resized
        }
    }
    puts "slew round $round: $resized buffers sized up"
    if {$resized == 0} {
        break
    }
}
global_connect
detailed_placement

# trees of the other clocks
# The receive, SPI and event clocks keep OpenROAD's tree builder under their pinned sources, since
# their registers are few and sit together. The capture edges need its strong buffers to hold
# their tree within the receive window, and the builder takes one set of buffers a session, so
# all five trees get them.
set clock_nets {}
foreach inst [list $spi_mux [find_inst u_core.u_event_tx.u_ev_clk_mux.u_mux] [find_inst rx_clock_fifo] \
        [find_inst rx_clock_west] [find_inst rx_clock_south]] {
    lappend clock_nets [[[$inst findITerm X] getNet] getName]
}
set max_clock_fanout 8
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_enable \
    -sink_clustering_size $max_clock_fanout -sink_clustering_max_diameter 60 -distance_between_buffers 400

# fanout limit on the tree builder's nets
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [loads $net] <= $max_clock_fanout || $net in $tree_nets} {
        continue
    }
    set sorted {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sorted [list [lindex [center $iterm] 0] $iterm]
        }
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {int(ceil([llength $sorted] / double($max_clock_fanout)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        set group [lrange $sorted $start [expr {$start + $size - 1}]]
        set buffer [buffer_before [lindex $group 0 1] sg13g2_buf_4 clkbuf_split]
        set output [[$buffer findITerm X] getNet]
        foreach entry [lrange $group 1 end] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $output
        }
        set x 0
        set y 0
        foreach entry $group {
            lassign [center [lindex $entry 1]] ix iy
            incr x $ix
            incr y $iy
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }
    puts "split [$net getName]: [llength $sorted] loads in $groups groups"
}
global_connect
detailed_placement

# long branches of the tree builder's trees
# A register far from its driver, such as a scan lockup latch in a corner, gets a buffer at its
# clock pin, and a long wire to a tree buffer one half way, to keep the clock slew within its limit.
# The receive capture registers keep their edge trees as built.
set far_register_um 250
set far_load_um 400
set repeaters 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || $net in $tree_nets} {
        continue
    }
    lassign [center $driver] dx dy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match u_core.u_rx_capture.* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [center $iterm] x y
        set distance [um [expr {abs($x - $dx) + abs($y - $dy)}]]
        set sequential [[[$iterm getInst] getMaster] isSequential]
        if {$sequential && $distance > $far_register_um} {
            buffer_before $iterm sg13g2_buf_4 clkbuf_local
            incr repeaters
        } elseif {!$sequential && $distance > $far_load_um} {
            set buffer [buffer_before $iterm sg13g2_buf_8 clkbuf_repeat]
            $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
            incr repeaters
        }
    }
}
puts "long clock branches: $repeaters buffers"
global_connect
detailed_placement

# receive fifo tree leaves by load
# The tree builder gives every buffer of its session sg13g2_buf_16, which the capture edges need
# but the fifo's registers do not. The leaves under the fifo tap, whose loads are all registers,
# are resized by their pins and estimated wire with the rule of the tree of clk. The levels above
# keep sg13g2_buf_16: smaller ones on their long wires made the fifo's registers 0.4 ns later
# than the capture registers, past sign-off's 0.5 ns bound on port registers against the
# domain's mean.
proc fifo_tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL"
                || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        lappend found {*}[fifo_tree_buffers [$output getNet]] $inst
    }
    return $found
}

proc drives_buffer {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set fifo_sizes {}
foreach buffer [fifo_tree_buffers [[[find_inst rx_clock_fifo] findITerm X] getNet]] {
    if {[drives_buffer $buffer]} {
        continue
    }
    lassign [center [$buffer findITerm X]] x y
    set load 0.0
    set star 0.0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [center $iterm] ix iy
        set load [expr {$load + [pin_cap_ff $iterm]}]
        set star [expr {$star + abs($ix - $x) + abs($iy - $y)}]
    }
    set load [expr {$load + $steiner_share * $star / $dbu * $wire_ff_per_um}]
    foreach {master limit} $clock_masters {
        if {$load <= 1000.0 * $limit} {
            break
        }
    }
    if {$master ne [[$buffer getMaster] getName]} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    dict incr fifo_sizes $master
}
puts "receive fifo tree leaves: $fifo_sizes"
global_connect
detailed_placement

# matching
# The registers' groups (each row region, each clock gate's registers) are brought to the latest
# group's mean arrival with delay buffers ahead of their top buffer, and each sram to the clock
# plan's lead of 0.7 ns ahead of the mean of all registers, by placement estimates at the slow
# corner. Delay goes ahead of the root when the srams cannot lead by enough. The groups' own trees
# still extract up to 0.3 ns off this estimate, which the balancing on the routed database removes.
set sram_lead_ns 0.70
set tolerance_ns 0.03
set delay_master sg13g2_buf_1

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival [pin_of $iterm]]}]
    }
    expr {$sum / [llength $iterms]}
}

# A clock mux input is left at its own latency: in test mode the receive and SPI domains hang on
# it, and a later clock there would cost hold cells on the scan inputs and the reset.
proc has_register {iterms} {
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

# Big trees are matched at their second level, whose subtrees hold up to 256 registers, since
# the branches of the levels above differ in length. Small trees are matched at their top.
set groups {}
proc add_groups {tree top} {
    set nodes $::tree_nodes($tree)
    set top_level [tcl::mathfunc::max {*}[lmap node $nodes {lindex $node 0}]]
    set level [expr {min(2, $top_level)}]
    foreach node $nodes {
        lassign $node node_level iterm sinks
        if {$node_level != $level || ![has_register $sinks]} {
            continue
        }
        if {$node_level == $top_level} {
            set iterm $top
        }
        dict set ::groups "$tree [llength [dict keys $::groups]]" [list $iterm $sinks]
    }
}
foreach region [array names region_sinks] {
    add_groups clk_$region [dict get $region_tops $region]
}
dict for {name group} $gated_groups {
    add_groups $name [[lindex $group 0] findITerm CLK]
}
puts "matching [dict size $groups] groups"
set all_sinks [concat {*}[lmap {name group} $groups {lindex $group 1}]]

proc delay_ahead {iterm count} {
    for {set index 0} {$index < $count} {incr index} {
        lappend ::tree_buffers [buffer_before $iterm $::delay_master clk_delay]
    }
}

proc measure {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    dict for {name group} $::groups {
        dict set means $name [mean_arrival [lindex $group 1]]
    }
    set leads {}
    set all [mean_arrival $::all_sinks]
    foreach iterm $::sram_pins {
        dict set leads [$iterm getInst] [expr {$all - [arrival [pin_of $iterm]]}]
    }
    list $means $leads $all
}

# counts stop short of a whole step in the first rounds, so that the groups approach the latest
# one from below, and round to the nearest step after
set step_ns 0.0
for {set round 0} {$round < 8} {incr round} {
    lassign [measure] means leads all
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set shortest [tcl::mathfunc::min {*}[dict values $leads]]
    set longest [tcl::mathfunc::max {*}[dict values $leads]]
    puts [format "round %d: register groups %.3f to %.3f ns, mean %.3f ns, sram leads %.3f to %.3f ns" \
        $round $earliest $latest $all $shortest $longest]
    if {$round == 0} {
        set ranked [lsort -real -index 1 [lmap {name mean} $means {list $name $mean}]]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            puts [format "  group %-24s %.3f ns" {*}$entry]
        }
        # one delay buffer ahead of the root moves every register and no sram
        delay_ahead [$clk_root findITerm A] 1
        lassign [measure] - - shifted
        set step_ns [expr {$shifted - $all}]
        puts [format "delay buffer %s: %.3f ns" $delay_master $step_ns]
        continue
    }
    set added 0
    set rounding [expr {$round < 3 ? 0.3 : 0.5}]
    if {$shortest < $sram_lead_ns - $tolerance_ns} {
        set count [expr {max(1, int(($sram_lead_ns - $shortest) / $step_ns + 0.3))}]
        delay_ahead [$clk_root findITerm A] $count
        incr added $count
    } else {
        dict for {name group} $groups {
            set count [expr {int(($latest - [dict get $means $name]) / $step_ns + $rounding)}]
            if {$latest - [dict get $means $name] > $tolerance_ns && $count > 0} {
                delay_ahead [lindex $group 0] $count
                incr added $count
            }
        }
        dict for {sram lead} $leads {
            set count [expr {int(($lead - $sram_lead_ns) / $step_ns + $rounding)}]
            if {$lead - $sram_lead_ns > $tolerance_ns && $count > 0} {
                delay_ahead [[dict get $sram_buffers $sram] findITerm A] $count
                incr added $count
            }
        }
    }
    if {$added == 0} {
        break
    }
    global_connect
    detailed_placement
}
# reset synchronizer removal
# rst_n has no minimum input delay against clk, so the synchronizer's reset must reach its flops
# after their clock, which now arrives later than the reset's own branch. Delay cells go ahead of
# that branch until its removal check keeps 0.2 ns at both corners. The branch starts with a strong
# buffer, so that the repair of slew limits leaves it as timed here. More delay would eat into the
# recovery check, which kept 0.38 ns at global routing with one delay cell.
set reset_pins [list [get_pins u_core.u_core_rst.stage0_q_reg/RESET_B] [get_pins u_core.u_core_rst.stage1_q_reg/RESET_B]]
for {set count 0} {$count < 12} {incr count} {
    estimate_parasitics -placement
    set removal 1e9
    foreach pin $reset_pins {
        set removal [expr {min($removal, [get_property $pin slack_min])}]
    }
    puts [format "reset synchronizer removal slack %.3f ns" $removal]
    if {$removal >= 0.2} {
        break
    }
    set delay [buffer_before [$reset_branch findITerm A] sg13g2_dlygate4sd3_1 rst_sync_delay]
    [[$delay findITerm X] getNet] setSigType SIGNAL
    global_connect
    detailed_placement
}

lassign [measure] means leads all
dict for {name mean} $means {
    puts [format "group %-16s %7.3f ns (%+.3f)" $name $mean [expr {$mean - $all}]]
}
dict for {sram lead} $leads {
    puts [format "sram %-40s %.3f ns ahead" [$sram getName] $lead]
}

write_db $build_dir/4_1_tree.odb
