set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# test ports at their pads
set pad_p2c [dict create]
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [regexp {^u_pad_(\w+)\.} [$inst getName] -> port]} {
        set p2c [$inst findITerm p2c]
        if {$p2c ne "NULL" && [$p2c getNet] ne "NULL"} {
            dict set pad_p2c $port [$p2c getNet]
        }
    }
}
if {![dict exists $pad_p2c scan_en]} {
    error "scan_en has no core-side net"
}
set scan_enable [dict get $pad_p2c scan_en]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $pad_p2c rx_data_$chain]} {
        error "scan input rx_data\[$chain\] has no core-side net"
    }
    set scan_in($chain) [dict get $pad_p2c rx_data_$chain]
    set scan_mux($chain) [$block findInst [escaped "u_core.g_scan_out\[$chain\].u_mux"]]
    if {$scan_mux($chain) eq "NULL"} {
        error "scan output mux u_core.g_scan_out\[$chain\].u_mux is missing"
    }
}

# clock domains
# a domain is named by the pad or clock mux at the root of a flop's clock, seen through buffers,
# inverters and clock gates, so the gated branches belong to clk and each clock mux has its own tree
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} {
            error "clock net [$net getName] of [[$iterm getInst] getName] has no driver"
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_slgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
    error "clock of [[$iterm getInst] getName] is open"
}

set flops {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_root [$inst findITerm CLK]]
        dict lappend domain_flops $domain($inst) $inst
    }
}
if {[llength $flops] == 0} {
    error "no scan flip-flops, so scan_replace has not run"
}

# synchronizers
# each first stage is stitched straight into its own second stage, so that it drives that flop
# alone and no chain ends on it
set second_stage [dict create]
set later_stages [dict create]
foreach inst $flops {
    if {[regexp {^(.*)\.stage0_q_reg$} [$inst getName] -> prefix]} {
        set second [$block findInst $prefix.stage1_q_reg]
        if {$second eq "NULL"} {
            error "synchronizer [$inst getName] has no second stage"
        }
        if {[[$inst findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
            error "synchronizer [$inst getName] does not drive [$second getName]"
        }
        if {$domain($inst) ne $domain($second)} {
            error "synchronizer [$inst getName] has its stages on different clocks"
        }
        dict set second_stage $inst $second
        dict set later_stages $second 1
    }
}

# order by location
# each domain is walked along stripes ten rows tall, from the south edge up and turning at each
# end. the receive domain leads chain 0, walked west from beside the scan inputs, and the spi and
# event domains close chain 7 beside the scan outputs
set leading {u_core.u_rx_clk_mux.u_mux}
set trailing {u_core.u_spi_clk_mux.u_mux u_core.u_event_tx.u_ev_clk_mux.u_mux}
set stripe_dbu [expr {round(10 * $row_height * [$block getDbUnitsPerMicron])}]
set core_y0 [[$block getCoreArea] yMin]

set middle {}
dict for {key flops_in_domain} $domain_flops {
    if {[lindex $key 0] ni [concat $leading $trailing]} {
        lappend middle [list $key [llength $flops_in_domain]]
    }
}
set domains {}
foreach root $leading {
    lappend domains [list $root 0]
}
foreach entry [lsort -integer -decreasing -index 1 $middle] {
    lappend domains [lindex $entry 0]
}
foreach root $trailing {
    lappend domains [list $root 0]
}
if {[llength $domains] != [dict size $domain_flops]} {
    error "clock domains [dict keys $domain_flops] do not match the stitching order $domains"
}

# Within a domain, the flops behind each clock gate are walked as a group of their own, and the
# groups follow their mean stripe. Shift paths then stay between flops of one branch of the clock
# tree, which share most of their clock path, and need fewer hold cells.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set source [driver $net]
    if {$source ne "NULL" && [regexp {^sg13g2_slgcp} [[[$source getInst] getMaster] getName]]} {
        return [[$source getInst] getName]
    }
    return ""
}

set order {}
foreach key $domains {
    set groups [dict create]
    foreach inst [dict get $domain_flops $key] {
        if {[dict exists $later_stages $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set stripe [expr {($y - $core_y0) / $stripe_dbu}]
        set eastward [expr {($stripe % 2 == 0) != ([lindex $key 0] in $leading)}]
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend unit [dict get $second_stage $inst]
        }
        dict lappend groups [clock_gate_of $inst] [list $stripe [expr {$eastward ? $x : -$x}] $unit]
    }
    set ranked {}
    dict for {gate units} $groups {
        set sum 0
        foreach unit $units {
            incr sum [lindex $unit 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $units]}] $gate]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set units [dict get $groups [lindex $entry 1]]
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
            lappend order [lindex $unit 2]
        }
    }
}

# balanced chains, never parting a synchronizer
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_flops($chain) {}
}
set chain 0
set count 0
foreach unit $order {
    if {$chain < $chains - 1 && $count >= round(double($chain + 1) * $total / $chains)} {
        incr chain
    }
    lappend chain_flops($chain) {*}$unit
    incr count [llength $unit]
}

# stitch
# a lockup latch, open while the launching clock is low, holds the last bit of one tree for
# half a cycle, so that the next tree can take it with any skew between the two
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net $scan_in($chain)
    set previous NULL
    set chain_lockups 0
    foreach inst $chain_flops($chain) {
        if {$previous ne "NULL" && $domain($previous) ne $domain($inst)} {
            set name scan_lockup_$lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set high [odb::dbNet_create $block ${name}_reset_b]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            incr lockups
            incr chain_lockups
        }
        attach [$inst findITerm SCD] $net
        attach [$inst findITerm SCE] $scan_enable
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
        set previous $inst
    }

    attach [$scan_mux($chain) findITerm A1] $net

    set chain_domains [lsort -unique [lmap inst $chain_flops($chain) {lindex $domain($inst) 0}]]
    set stitch_report($chain) [format "%-6d %6d %8d  %s" $chain [llength $chain_flops($chain)] $chain_lockups \
        [join $chain_domains ", "]]
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report "scan chains from rx_data\[i\] to u_core.g_scan_out\[i\].u_mux"
puts $report [format "%-6s %6s %8s  %s" chain flops lockups "clock roots"]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $report $stitch_report($chain)
}
puts $report "$total flip-flops, $lockups lockup latches"
dict for {key flops_in_domain} $domain_flops {
    puts $report [format "  %5d on %s%s" [llength $flops_in_domain] [lindex $key 0] [expr {[lindex $key 1] ? " (inverted)" : ""}]]
}
close $report
puts "scan stitch: $total flip-flops on $chains chains, $lockups lockup latches"
