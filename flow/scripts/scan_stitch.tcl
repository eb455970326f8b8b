# Scan chain stitching by location

# Stitch the design that placement has loaded, right after global placement
set block [ord::get_db_block]
set level [$block getName]

# Chains of each clock: asu_slice has 4 on clk, asu_top 16 to 22 on clk and 23 on hclk
if {$level eq "asu_slice"} {
    set chains_of_clock {clk {0 1 2 3}}
} else {
    set chains_of_clock {clk {16 17 18 19 20 21 22} hclk {23}}
}

# Follow a clock net back through clock gates, buffers and inverters to its port
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Order flops along a serpentine of horizontal bands, with the band height that makes the path shortest for
# flops spread evenly over their bounding box
proc serpentine {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set band [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $flops])))}]
    set keyed {}
    foreach flop $flops x $xs y $ys {
        set row [expr {($y - $bottom) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut flops into $count chains that each run west along one band and back east along the next, with bands
# of equal flop count from the bottom up, so that both ends of every chain sit at the east edge
proc east_loops {flops count} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend keyed [list $x $y $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set bands [expr {2 * $count}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {2 * $chain * [llength $keyed] / $bands}]
        set last [expr {(2 * $chain + 2) * [llength $keyed] / $bands - 1}]
        lappend chains [gate_loops [lmap entry [lrange $keyed $first $last] {lindex $entry 2}]]
    }
    return $chains
}

# Order a chain's flops clock gate by clock gate, each gate's flops west along the lower half of their rows
# and back east along the upper half. A scan link between registers under different gates parts from the
# other clock path near the root and takes hold buffers for the derate on both branches; ordered by gate, a
# chain changes branch once for each gate that it holds.
proc gate_loops {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_gate [[$flop findITerm CLK] getNet]] $flop
    }

    # Split each gate's flops into the westward lower half and the eastward upper half
    set loops [dict create]
    foreach gate [lsort [dict keys $groups]] {
        set keyed {}
        foreach flop [dict get $groups $gate] {
            lassign [$flop getLocation] x y
            lappend keyed [list $x $y $flop]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set half [expr {[llength $keyed] / 2}]
        set west [lsort -integer -decreasing -index 0 [lrange $keyed 0 [expr {$half - 1}]]]
        set east [lsort -integer -increasing -index 0 [lrange $keyed $half end]]
        dict set loops $gate [concat $west $east]
    }

    # Start with the loop that begins farthest east and end with the one that ends farthest east, next to
    # the chain's ports. Taken by name, a loop that ended mid-die left the scan output 490 ps of wire from
    # its port (run r20, -71.8 ps against half a period).
    set gates [dict keys $loops]
    if {[llength $gates] > 1} {
        set starts [lmap gate $gates {list $gate [lindex [dict get $loops $gate] 0 0]}]
        set first [lindex [lsort -integer -decreasing -index 1 $starts] 0 0]
        set rest [lsearch -all -inline -exact -not $gates $first]
        set ends [lmap gate $rest {list $gate [lindex [dict get $loops $gate] end 0]}]
        set last [lindex [lsort -integer -decreasing -index 1 $ends] 0 0]
        set gates [list $first {*}[lsearch -all -inline -exact -not $rest $last] $last]
    }

    set members {}
    foreach gate $gates {
        foreach entry [dict get $loops $gate] {
            lappend members [lindex $entry 2]
        }
    }
    return $members
}

# Return the name of the clock gate above a clock net, or an empty string for a free-running register
proc clock_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Drive scan output port $port from net $net
proc connect_scan_output {block port net} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        $bterm disconnect
        $bterm connect $net
        return
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match TIELO* $master]} {
        $driver disconnect
        if {[llength [[$driver getNet] getITerms]] <= 1} {
            odb::dbInst_destroy $driver_inst
        }
        $bterm disconnect
        $bterm connect $net
        odb::dbNet_destroy $port_net
    } elseif {[string match BUF* $master]} {
        set input [$driver_inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    } else {
        error "scan_stitch: $port is driven by $master, not by a tie or port buffer"
    }
}

# Group scan flops by clock
set flops_of_clock [dict create]
foreach clock [dict keys $chains_of_clock] {
    dict set flops_of_clock $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of_clock $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_of_clock $clock $inst
}

# Cut each clock's serpentine into its chains and stitch them
set report [open $::env(LEVEL_DIR)/reports/scan_chains.txt w]
set order [open $::env(LEVEL_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_of_clock {
    set flops [dict get $flops_of_clock $clock]
    if {[llength $flops] < [llength $chains]} {
        error "scan_stitch: [llength $flops] $clock flops for [llength $chains] chains"
    }
    set count [llength $chains]

    # The top's clk chains have their ports on the east edge, and half a period does not cross the die
    if {$level eq "asu_top" && $clock eq "clk"} {
        set chain_members [east_loops $flops $count]
    } else {
        set ordered [serpentine $flops]
        set chain_members {}
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * [llength $ordered] / $count}]
            set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
            lappend chain_members [lrange $ordered $first $last]
        }
    }
    foreach chain $chains members $chain_members {

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $members {
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
            puts $order "$chain [$flop getName]"
        }
        connect_scan_output $block "scan_out\[$chain\]" $previous

        set length [llength $members]
        puts $report "chain $chain clock $clock flops $length first [[lindex $members 0] getName] last [[lindex $members end] getName]"
        puts "scan_stitch: chain $chain on $clock, $length flops"
    }
}
close $order
close $report
