# Clock balance on the extracted tree

# Return the buffers and clock gates from a pin's net up to the clock port, nearest first
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Return the clock pins of the clk registers that take data from a functional input port or drive a
# functional output port, macros and partitions left out
proc port_register_pins {} {
    set clocked [dict create]
    foreach pin [all_registers -clock_pins -clock clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    set test_ports {rst_n scan_en test_mode scan_in* scan_out*}
    set inputs {}
    set outputs {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {[llength [lmap pattern $test_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
            [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
        set name [get_full_name $cell]
        if {[dict exists $clocked $name]} {
            dict set pins $name [dict get $clocked $name]
        }
    }
    return [dict values $pins]
}

# Return the port skew at one corner, the largest distance of a port register's arrival from their mean
proc port_skew {pins corner} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
}

# Take a clock buffer out, joining its feed to its loads, and let the router route the feed again
proc remove_clock_buffer {block buffer} {
    set feed [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    $buffer setDoNotTouch 0
    foreach iterm $loads {
        set protected [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $feed
        [$iterm getInst] setDoNotTouch $protected
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set wire [$feed getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    sta::worst_slack_cmd max
}

# Split clock leaf nets whose registers see more slew than sign-off allows. Run r20b's leaf
# clkbuf_9_17__f_clk_regs drove 13 registers over 69 by 33 um beside the request-buffer banks, and its far
# registers read 85.1 ps at TT against the limit of 60 ps. The far half of the registers, along the longer
# side, gets a copy of the leaf driver on the same feed, placed at their centre.
proc split_clock_leaves {block slew_limit} {
    set split 0
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew * 1.0 <= $slew_limit} {
            continue
        }
        dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
    dict for {name net} $leaves {
        set driver NULL
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] isSequential]} {
                lappend registers $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $registers] < 4} {
            puts "eco: clock leaf $name left as it is"
            continue
        }
        set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set ordered [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $registers]
        set half [expr {[llength $ordered] / 2}]
        set near [lrange $ordered 0 [expr {$half - 1}]]
        set far [lrange $ordered $half end]

        # Place the copy and the driver at the centres of their halves
        set feed [[$driver findITerm A] getNet]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set copy_net [odb::dbNet_create $block ${name}_split]
        $copy_net setSigType CLOCK
        foreach {inst group} [list $driver $near $copy $far] {
            set gx [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
            set gy [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
            $inst setLocation [expr {round(([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2.0)}] \
                [expr {round(([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2.0)}]
            $inst setPlacementStatus PLACED
        }
        $driver setDoNotTouch 0
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $copy_net
        foreach iterm $far {
            set register [$iterm getInst]
            set protected [$register isDoNotTouch]
            $register setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy_net
            $register setDoNotTouch $protected
        }
        foreach {pin supply} {VDD VDD VSS VSS} {
            [$copy findITerm $pin] connect [$block findNet $supply]
        }
        $driver setDoNotTouch 1
        $copy setDoNotTouch 1
        foreach touched [list $feed $net] {
            set wire [$touched getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        incr split
        puts [format "eco: clock leaf %s split, %d registers moved to %s" $name [llength $far] [$copy getName]]
    }
    sta::worst_slack_cmd max
    return $split
}

# Split the top's clock leaves over 50 ps of slew at SS, which reads 3 to 4% above TT on these wires
set leaves_split [split_clock_leaves $block 50.0]
puts "eco: $leaves_split clock leaves split"

# Delay the free-running registers while that narrows the port skew, with a BUFx4 and then a BUFx2. The
# clock-tree stage balances the gated branches against them with estimated wires, which read the free
# registers about 40 ps late at SS on run r20b's routed database. Its return-data registers, behind their
# clock gate, then arrived 66 ps after the free registers at SS and 32 ps at FF, and the port skew was
# 65.2 ps against 55.6 ps.
set port_pins [port_register_pins]
set skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set gated_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach cell [clock_path_cells [$inst findITerm CLK]] {
            dict set gated_cells [$cell getName] 1
        }
    }
}
set free_root NULL
foreach pin $port_pins {
    set cells [clock_path_cells [sta::sta_to_db_pin $pin]]
    if {[lsearch -glob [lmap cell $cells {[$cell getMaster] getName}] ICG*] >= 0} {
        continue
    }
    foreach cell $cells {
        if {![dict exists $gated_cells [$cell getName]]} {
            set free_root $cell
        }
    }
    break
}
if {$free_root eq "NULL"} {
    error "eco: no clock buffer found that only the free-running registers share"
}
set skews [lmap corner {slow fast} {port_skew $port_pins $corner}]
puts [format "eco: port skew %.1f ps at SS and %.1f ps at FF over %d port registers (limit %.1f ps)" \
    {*}$skews [llength $port_pins] $skew_limit]
set free_trims {}
foreach trim_master [list $master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]] {
    while {[tcl::mathfunc::max {*}$skews] > 0.8 * $skew_limit && [llength $free_trims] < 3} {
        set trim [add_clock_trim $block $trim_master $free_root register]
        set next [lmap corner {slow fast} {port_skew $port_pins $corner}]
        if {[tcl::mathfunc::max {*}$next] >= [tcl::mathfunc::max {*}$skews]} {
            remove_clock_trim $block $trim $free_root
            break
        }
        set skews $next
        lappend free_trims [$trim_master getName]
    }
}
puts [format "eco: free-running registers delayed by %s at %s, port skew %.1f ps at SS and %.1f ps at FF" \
    [expr {[llength $free_trims] ? [join $free_trims { and }] : "nothing"}] [$free_root getName] {*}$skews]

# Put a delay buffer between a clock leaf and some of its registers, beside them, and return it
proc delay_register_clocks {block master iterms name} {
    set leaf [[lindex $iterms 0] getNet]
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        set register [$iterm getInst]
        set protected [$register isDoNotTouch]
        $register setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $register setDoNotTouch $protected
    }
    foreach {pin supply} {VDD VDD VSS VSS} {
        [$buffer findITerm $pin] connect [$block findNet $supply]
    }
    $buffer setDoNotTouch 1
    set wire [$leaf getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    sta::worst_slack_cmd max
    return $buffer
}

# Return the worst setup at SS from a register and the worst hold at FF into it, in ps
proc register_slacks {name} {
    set cell [get_cells $name]
    set slacks {}
    foreach {from scene side} {1 slow max 0 fast min} {
        if {$from} {
            set paths [find_timing_paths -from $cell -scenes $scene -path_delay $side]
        } else {
            set paths [find_timing_paths -to [get_pins -of_objects $cell -filter "direction==input"] \
                -scenes $scene -path_delay $side]
        }
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    }
    return $slacks
}

# Clock each register that misses setup at SS from an input port a delay buffer later, where its own
# outputs keep 50 ps of setup and its inputs 15 ps of hold at FF. On run r20b u_ingress.hash[0]_reg missed
# by 14.9 ps behind the sector hash's five XOR levels and the 720 ps crossbar budget, with 645 ps of setup
# on its outputs and 56 ps of hold at FF on its input, and the repair had no faster cell left there.
set late_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -scenes slow -path_delay max \
        -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]
            || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict set late_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] $clock
    }
}
set skewed 0
dict for {name clock} $late_registers {
    set buffer [delay_register_clocks $block $master [list $clock] [[$clock getNet] getName]_late_[incr skewed]]
    lassign [register_slacks $name] output_setup input_hold
    set kept [expr {$output_setup >= 50.0 && $input_hold >= 15.0}]
    if {!$kept} {
        remove_clock_buffer $block $buffer
    }
    puts [format "eco: %s %s a %s later (outputs setup %.1f ps, input hold %.1f ps at FF)" $name \
        [expr {$kept ? "clocked" : "not clocked"}] [$master getName] $output_setup $input_hold]
}
