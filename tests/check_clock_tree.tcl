# openroad -exit tests/check_clock_tree.tcl, with CLOCK_TREE_DB (and optionally CLOCK_TREE_CORNER,
# CLOCK_TREE_SPEF, CLOCK_TREE_REPORT) in the environment
source flow/config.tcl

# limits of the clock plan; the sram lead and the register spread are the slow corner's, the slew
# limit the typical corner's
set max_fanout 8
set max_clock_slew_ns 0.150
set sram_lead_ns {0.5 0.9}
set gate_balance_ns 0.1
set register_spread_ns 0.35
set capture_latency_ns 1.3
set capture_spread_ns 0.3

set database $::env(CLOCK_TREE_DB)
set corner slow
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
    set corner $::env(CLOCK_TREE_CORNER)
}
if {![info exists liberty($corner)]} {
    error "no corner $corner in flow/config.tcl"
}
set report_file ""
if {[info exists ::env(CLOCK_TREE_REPORT)]} {
    set report_file $::env(CLOCK_TREE_REPORT)
}

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures {}
set lines {}

proc line {text} {
    lappend ::lines $text
}

proc pad_name {pin} {
    string map {\\ ""} $pin
}

# one late rising arrival per clock pin, with its clock
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    if {![regexp {(\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
        return {}
    }
    list $clock $kind [expr {1e9 * [$path arrival]}] [expr {1e9 * [sta::Vertex_slew $vertex rise max]}]
}

# walk up through the tree's buffers to the cell that drives it
proc behind_gate {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $name]]
    }
    set iterm [$inst findITerm [file tail $name]]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc stats {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

# A fault for the check's own test (CLOCK_TREE_BREAK=spread): delay cells ahead of the clock pin of
# the first plain register of clk, in memory only.
set break_pin ""
if {[info exists ::env(CLOCK_TREE_BREAK)] && $::env(CLOCK_TREE_BREAK) ne ""} {
    if {$::env(CLOCK_TREE_BREAK) ne "spread"} {
        error "unknown CLOCK_TREE_BREAK $::env(CLOCK_TREE_BREAK)"
    }
    sta::worst_slack_cmd max
    foreach name [lsort [lmap pin [all_registers -clock_pins] {pad_name [get_full_name $pin]}]] {
        set pin [get_pins $name]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master || ![string match u_core.* $name]
                || [string match u_core.u_core_rst.* $name] || [lindex [arrival $pin] 0] ne "clk"} {
            continue
        }
        if {![behind_gate $block $name]} {
            set break_pin $name
            set break_before [lindex [arrival $pin] 2]
            break
        }
    }
    if {$break_pin eq ""} {
        error "no plain register of clk to break"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $break_pin]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $break_pin]]
    }
    set iterm [$inst findITerm [file tail $break_pin]]
    set net [$iterm getNet]
    $iterm disconnect
    foreach index {0 1 2} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clock_tree_break_$index]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block clock_tree_break_${index}_net]
        [$cell findITerm X] connect $net
    }
    $iterm connect $net
}

sta::worst_slack_cmd max
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend sram_pins [pad_name [$inst getName]]/A_CLK
    }
}
# spare flip-flops and clock gates have their clock pins tied off, which the spare check judges
set pins $sram_pins
foreach pin [all_registers -clock_pins] {
    if {![string match spare_g* [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
    }
}

# sort the clock pins into domains and groups
set ideal 0
set unclocked {}
set worst_slew 0.0
set worst_slew_pin ""
foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set found [arrival $pin]
    if {$found eq {}} {
        lappend unclocked $name
        continue
    }
    lassign $found clock kind time slew
    if {$kind eq "ideal"} {
        incr ideal
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
    }
    if {[lsearch -exact $sram_pins $name] >= 0} {
        set group sram
    } elseif {[string match u_core.u_rx_capture.* $name]} {
        set group capture
    } elseif {[string match u_core.u_core_rst.* $name]} {
        set group reset_sync
    } elseif {[behind_gate $block $name]} {
        set group gated
    } else {
        set group register
    }
    lappend latency($clock,$group) $time
    if {$group ni {sram reset_sync}} {
        lappend latency($clock,all_registers) $time
    }
}

if {$ideal > 0} {
    lappend failures "$ideal clock pins see an ideal clock, so no tree is built"
}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] clock pins see no clock ([lindex $unclocked 0])"
}
if {[array size latency] == 0} {
    lappend failures "no clock pin was found"
}

# insertion delay and spread per group
line [format "corner %s, %s" $corner [expr {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne "" ? "extracted" : "estimated"}]]
line [format "%-12s %-14s %6s %8s %8s %8s %9s" clock group pins min_ns mean_ns max_ns spread_ns]
foreach key [lsort [array names latency]] {
    lassign [split $key ,] clock group
    lassign [stats $latency($key)] count low mean high
    line [format "%-12s %-14s %6d %8.3f %8.3f %8.3f %9.3f" $clock $group $count $low $mean $high [expr {$high - $low}]]
    set summary($key) [list $low $mean $high]
}
line "all_registers is every group of its clock but the srams and the reset synchronizer"
if {$break_pin ne ""} {
    lassign [arrival [get_pins $break_pin]] - - time
    line [format "break: three delay cells ahead of %s, which arrives at %.3f ns instead of %.3f ns" $break_pin $time \
        $break_before]
}

# spread over the registers of clk, plain and gated
if {[info exists summary(clk,all_registers)]} {
    lassign $summary(clk,all_registers) low - high
    line [format "registers of clk spread over %.3f ns (limit %.2f ns at the slow corner)" [expr {$high - $low}] \
        $register_spread_ns]
    if {$corner eq "slow" && $high - $low > $register_spread_ns} {
        lappend failures [format "the registers of clk spread over %.3f ns, over %.2f ns" [expr {$high - $low}] \
            $register_spread_ns]
    }
} else {
    lappend failures "no register is on clk"
}

# srams lead the registers of their clock
if {[info exists summary(clk,sram)]} {
    lassign $summary(clk,all_registers) - register_mean -
    foreach name $sram_pins {
        lassign [arrival [get_pins $name]] clock - time
        set lead [expr {$register_mean - $time}]
        line [format "sram %-44s %8.3f ns, %6.3f ns ahead of the registers, margins %+.3f ns to %.1f and %+.3f ns to %.1f" \
            $name $time $lead [expr {$lead - [lindex $sram_lead_ns 0]}] [lindex $sram_lead_ns 0] \
            [expr {[lindex $sram_lead_ns 1] - $lead}] [lindex $sram_lead_ns 1]]
        if {$corner eq "slow" && ($lead < [lindex $sram_lead_ns 0] || $lead > [lindex $sram_lead_ns 1])} {
            lappend failures [format "%s is %.3f ns ahead of the registers, not %s ns" $name $lead [join $sram_lead_ns " to "]]
        }
    }
} else {
    lappend failures "no sram clock pin is on clk"
}

# registers behind clock gates against the plain ones
if {[info exists summary(clk,gated)] && [info exists summary(clk,register)]} {
    set offset [expr {[lindex $summary(clk,gated) 1] - [lindex $summary(clk,register) 1]}]
    line [format "gated registers arrive %+.3f ns from the plain ones on average" $offset]
    if {abs($offset) > $gate_balance_ns} {
        lappend failures [format "gated registers are %+.3f ns off the plain ones, over %.2f ns" $offset $gate_balance_ns]
    }
} else {
    lappend failures "no gated and plain registers on clk"
}

# receive capture registers against the rx_clk pad
if {[info exists summary(rx_clk,capture)]} {
    lassign $summary(rx_clk,capture) low mean high
    set pad_pin [get_pins u_pad_rx_clk.u_pad/p2c]
    lassign [arrival $pad_pin] - - pad_time
    set tree [expr {$high - $pad_time}]
    line [format "rx_clk capture registers %.3f ns after the pad's output, spread %.3f ns" $tree [expr {$high - $low}]]
    if {$tree > $capture_latency_ns} {
        lappend failures [format "the rx_clk tree takes %.3f ns to the capture registers, over %.2f ns" $tree $capture_latency_ns]
    }
    if {$high - $low > $capture_spread_ns} {
        lappend failures [format "the capture registers spread over %.3f ns, over %.2f ns" [expr {$high - $low}] $capture_spread_ns]
    }
} else {
    lappend failures "no receive capture register is on rx_clk"
}

# fanout of every net in the clock network
set clock_nets 0
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    set loads 0
    foreach iterm [$net getITerms] {
        # antenna diodes are not loads under the Liberty fanout limit, as sign-off counts them
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        } elseif {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$loads > $max_fanout} {
        lappend failures "clock net [$net getName] drives $loads pins, over $max_fanout"
    }
}
if {$clock_nets == 0} {
    lappend failures "the database has no clock net"
}
line [format "%d clock nets, %d clock buffers" $clock_nets $buffers]
line [format "worst clock pin slew %.3f ns at %s" $worst_slew $worst_slew_pin]
if {$corner eq "typ" && $worst_slew > $max_clock_slew_ns} {
    lappend failures [format "clock pin slew %.3f ns at %s is over %.3f ns" $worst_slew $worst_slew_pin $max_clock_slew_ns]
}

foreach failure $failures {
    line "FAIL $failure"
}
if {[llength $failures] == 0} {
    line "PASS clock trees at the $corner corner"
}
set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
if {[llength $failures] > 0} {
    error "clock tree check failed: [llength $failures] problems"
}
