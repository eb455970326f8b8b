# Clock tree

source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(INPUT)] || $::env(INPUT) eq ""} {
    load_design $level_dir/4_place.odb
}
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan/$level.tcl
source $flow_dir/scripts/timing_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $level_dir/reports
file mkdir $reports
set started [clock seconds]

# Keep to four threads outside routing
set_thread_count [expr {min($::env(NUM_THREADS), 4)}]

# Route the tree on M4 and up, like the placement estimate. common.tcl already estimates clock wires on
# M5, the layer the trunks end up on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Return the driving instance of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Return the buffers between a clock pin and the port, nearest first, and the clock gate above it if any
proc clock_ancestors {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [list $buffers $driver]
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list $buffers NULL]
}

# Return {pin iterm gate} for every connected register clock pin, macros left out
proc register_clock_pins {} {
    set registers {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [clock_ancestors $iterm] buffers gate
        lappend registers [list $pin $iterm $gate]
    }
    return $registers
}

# Return the mean late arrival of the free-running registers minus that of the gated ones, at one corner
proc free_minus_gated {registers corner} {
    set sum [dict create free 0.0 gated 0.0]
    set count [dict create free 0 gated 0]
    foreach register $registers {
        lassign $register pin iterm gate
        set kind [expr {$gate eq "NULL" ? "free" : "gated"}]
        dict set sum $kind [expr {[dict get $sum $kind] + [clock_arrival $pin $corner]}]
        dict incr count $kind
    }
    return [expr {[dict get $sum free] / [dict get $count free] - [dict get $sum gated] / [dict get $count gated]}]
}

# Take the memories off the clock before the tree is built. The tree builder would put them on a macro
# tree with the clock gates and balance it against the registers; they are hung on the register tree
# afterwards, ahead of the registers that drive them.
# The hardened partitions come off too, and get a tree of their own from the port.
set hardened_blocks {asu_slice}
set macro_clock_pins [dict create]
set partition_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input && is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$inst getMaster] getName] in $hardened_blocks} {
            dict lappend partition_clock_pins [$inst getName] [list $iterm [[$iterm getNet] getName]]
        } else {
            dict lappend macro_clock_pins [$inst getName] [list $iterm [[$iterm getNet] getName]]
        }
    }
}
dict for {name pins} [dict merge $macro_clock_pins $partition_clock_pins] {
    foreach entry $pins {
        [lindex $entry 0] disconnect
    }
    puts "cts: took $name off [lindex $pins 0 1] ([llength $pins] clock pins)"
}

# Build the tree with approved LVT buffers and a BUFx24 root. Sinks are not clustered, because on this
# block clustering left 80 ps between gated and free registers at SS, against about 45 without it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach buffer $clock_buffers {
    if {[lsearch -exact $dont_use_cells $buffer] >= 0} {
        error "cts: clock buffer $buffer is not on the approved list"
    }
}
set instance_count [llength [$block getInsts]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -repair_clock_nets
puts "cts: tree built, [expr {[llength [$block getInsts]] - $instance_count}] cells added"

# Legalize the tree before it is measured, since legalization moves its buffers by several ps
detailed_placement

# Estimate the tree's wires; an ideal clock would leave them out
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Balance the gated branches against the free-running registers. The tree builder matches the clock
# gates' subtrees to the registers with its own delay model and a chain of delay buffers on the free
# trunk; STA finds that chain off by one or two buffers. Remove or add a trunk buffer while the means
# of the two groups differ by more than half a buffer at FF, where hold is decided.
set registers [register_clock_pins]
set free_ancestors ""
set gated_ancestors [dict create]
foreach register $registers {
    lassign $register pin iterm gate
    if {$gate ne "NULL"} {
        foreach buffer [lindex [clock_ancestors [$gate findITerm CLK]] 0] {
            dict set gated_ancestors [$buffer getName] 1
        }
        continue
    }
    set ancestors [lmap buffer [lindex [clock_ancestors $iterm] 0] {$buffer getName}]
    if {$free_ancestors eq ""} {
        set free_ancestors $ancestors
    } else {
        set shared {}
        foreach name $free_ancestors {
            if {[lsearch -exact $ancestors $name] >= 0} {
                lappend shared $name
            }
        }
        set free_ancestors $shared
    }
}
set trunk {}
foreach name $free_ancestors {
    if {![dict exists $gated_ancestors $name]} {
        lappend trunk $name
    }
}
if {![llength $trunk]} {
    error "cts: the free-running registers share no trunk buffer"
}
for {set step 0} {$step < 4} {incr step} {
    set offset [free_minus_gated $registers fast]
    set top [$block findInst [lindex $trunk end]]
    set buffer_delay [expr {[clock_arrival [get_pins [$top getName]/Y] fast] \
        - [clock_arrival [get_pins [$top getName]/A] fast]}]
    puts [format "cts: free-running registers %+.1f ps from the gated ones at FF, trunk buffer %.1f ps" \
        $offset $buffer_delay]
    if {abs($offset) < $buffer_delay / 2} {
        break
    }
    if {$offset > 0} {
        # Remove the top trunk buffer that drives a single load
        set removed ""
        foreach name [lreverse $trunk] {
            set candidate [$block findInst $name]
            set output_net [[$candidate findITerm Y] getNet]
            set loads {}
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set upstream [[$candidate findITerm A] getNet]
                [lindex $loads 0] disconnect
                [lindex $loads 0] connect $upstream
                odb::dbInst_destroy $candidate
                odb::dbNet_destroy $output_net
                set removed $name
                break
            }
        }
        if {$removed eq ""} {
            puts "cts: no single-load trunk buffer left to remove"
            break
        }
        set trunk [lsearch -all -inline -not -exact $trunk $removed]
        puts "cts: removed trunk buffer $removed"
    } else {
        lassign [$top getLocation] x y
        insert_buffer -buffer_cell [[$top getMaster] getName] -load_pins [get_pins [$top getName]/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_trunk -net_name clock_trunk_net
        set added [net_driver [[$top findITerm A] getNet]]
        lappend trunk [$added getName]
        puts "cts: added trunk buffer [$added getName]"
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Collect the free-running part of the tree, from the clock port down to the clock gates
set tree_parent [dict create]
set tree_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        dict set tree_parent [$inst getName] $net
        lappend tree_buffers $inst
        lappend pending $output
    }
}
puts "cts: [llength $tree_buffers] buffers in the free-running tree"

# Hang each memory on the register tree, at the level where its clock pins lead every register that
# drives them by 25 ps at both corners, with 5 ps kept for repair and legalization. The fakeram inputs
# need 50 ps of hold plus 8 ps of uncertainty, and the only legal hold cell, BUFx2, gives 13 to 15 ps at
# FF, so the lead does the work of two buffers on every input. Each memory gets a BUFx16f at its clock
# pin, fed by a BUFx8 beside its tap: the tap buffer keeps the long wire off the register tree, and the
# pin buffer keeps the slew low (a BUFx4 drove the lock table's two 25 fF clock pins with 120 ps at SS).
# The search starts below the nearest leaf buffer and moves up one level at a time.
set required_lead 25.0
# At the top the guard also covers the lead that extraction takes: run r23 trimmed request-buffer bank 1 to
# within a buffer of 30 ps here, read 28.1 ps after global routing and 16.6 ps on the extracted wires at FF
set lead_guard [dict get {asu_slice 5.0 asu_top 20.0} $level]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]

# At the top the memories lie up to 500 um from the level of the tree that clocks them early enough, and a
# single BUFx8 driving that wire was estimated well off: run r12 found request-buffer bank 0 clocked 247 ps
# ahead of its writers with global-route parasitics. There the feed gets a BUFx8 repeater every 100 um, so
# that its delay is buffer delay that the estimate gets right, and delay buffers are then added beside the
# tap until the lead is within one buffer of its target, since the levels of the top's tree lie up to 200 ps
# apart. The partition's memories sit within reach of their taps and keep a single feed buffer.
set feed_pitch [expr {round([dict get {asu_slice 0 asu_top 100.0} $level] * $dbu)}]
set trim_lead [dict get {asu_slice 0 asu_top 1} $level]
set feed_delay_master BUFx4_ASAP7_75t_L

# Return the points of a repeater chain every pitch from (x0, y0) to (x1, y1), first along x, then along y
proc chain_points {x0 y0 x1 y1 pitch} {
    set points {}
    set run [expr {abs($x1 - $x0)}]
    for {set along $pitch} {$along < $run} {incr along $pitch} {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    }
    set rise [expr {abs($y1 - $y0)}]
    for {set drop [expr {$pitch - ($run % $pitch)}]} {$drop < $rise} {incr drop $pitch} {
        lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $drop : -$drop)}]]
    }
    return $points
}

# Place a clock repeater of a master at each point, the first fed by net, named prefix_repeater_N with
# output nets prefix_N; return the last output net and the repeaters
proc chain_repeaters {points master prefix net} {
    global block
    set repeaters {}
    foreach point $points {
        set index [llength $repeaters]
        set repeater [odb::dbInst_create $block $master ${prefix}_repeater_$index]
        $repeater setLocation {*}$point
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_$index]
        $net setSigType CLOCK
        [$repeater findITerm Y] connect $net
        lappend repeaters $repeater
    }
    return [list $net $repeaters]
}

# Lay the repeaters of a memory's feed from its tap buffer to its pin buffer, first along x, then along y,
# after removing those of an earlier level
proc lay_feed {name tap_buffer pin_buffer} {
    global block feed_pitch tap_master
    for {set index 0} {[set old [$block findInst ${name}_clock_feed_repeater_$index]] ne "NULL"} {incr index} {
        set output [[$old findITerm Y] getNet]
        odb::dbInst_destroy $old
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    set input [$pin_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set points {}
    if {$feed_pitch > 0} {
        set points [chain_points {*}[$tap_buffer getLocation] {*}[$pin_buffer getLocation] $feed_pitch]
    }
    lassign [chain_repeaters $points $tap_master ${name}_clock_feed [[$tap_buffer findITerm Y] getNet]] net repeaters
    $input connect $net
    return [llength $repeaters]
}

# Put a delay buffer between a memory's tap buffer and its one load, beside the tap buffer, and return it
proc add_feed_delay {name tap_buffer} {
    global feed_delay_master dbu
    set loads [lmap term [[[$tap_buffer findITerm Y] getNet] getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $loads] != 1} {
        error "cts: the clock tap of $name drives [llength $loads] pins, not one"
    }
    set load [lindex $loads 0]
    lassign [$tap_buffer getLocation] x y
    insert_buffer -buffer_cell $feed_delay_master \
        -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net
    return [net_driver [$load getNet]]
}

# Return a memory's clock lead at the two corners, after estimating the wires
proc macro_leads {macro} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    return [list [macro_clock_lead $macro slow] [macro_clock_lead $macro fast]]
}

dict for {name pins} $macro_clock_pins {
    set inst [$block findInst $name]
    set macro [get_cells $name]
    set pin_box [[lindex $pins 0 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Place the pin buffer 3 um outside the macro edge nearest its clock pin, clear of the 2 um halo
    set macro_box [$inst getBBox]
    set clearance [expr {round(3.0 * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $clearance - [$pin_master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $clearance}]
    }
    set buffer_x [expr {max([$core xMin], min($buffer_x, [$core xMax] - [$pin_master getWidth]))}]
    set pin_buffer [odb::dbInst_create $block $pin_master ${name}_clock_buffer]
    $pin_buffer setLocation $buffer_x $pin_y
    $pin_buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block ${name}_clock]
    $macro_net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $macro_net
    foreach entry $pins {
        [lindex $entry 0] connect $macro_net
    }

    set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    set feed_net [odb::dbNet_create $block ${name}_clock_feed]
    $feed_net setSigType CLOCK
    [$buffer findITerm Y] connect $feed_net
    [$pin_buffer findITerm A] connect $feed_net

    # Start from the nearest buffer that clocks registers directly
    set nearest NULL
    set nearest_distance 0
    foreach tree_buffer $tree_buffers {
        set drives_registers 0
        foreach iterm [[[$tree_buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                    && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set drives_registers 1
                break
            }
        }
        if {!$drives_registers} {
            continue
        }
        lassign [$tree_buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $tree_buffer
            set nearest_distance $distance
        }
    }
    set tap $nearest

    # Move up the tree until the lead holds, two levels at a time while it is more than 40 ps short. A
    # memory far from the root can miss the lead at every level, because of the wire from the tap to the
    # pin; it then stays at the level with the largest lead, and hold repair buffers the rest.
    set best ""
    while {1} {
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        set repeaters [lay_feed $name $buffer $pin_buffer]
        lassign [macro_leads $macro] slow_lead fast_lead
        puts [format "cts: %s below %s (%d feed repeaters) leads by %.1f ps (slow) and %.1f ps (fast)" $name \
            [$tap getName] $repeaters $slow_lead $fast_lead]
        set lead [expr {min($slow_lead, $fast_lead)}]
        if {$lead >= $required_lead + $lead_guard} {
            break
        }
        if {$best eq "" || $lead > [lindex $best 1]} {
            set best [list $tap $lead]
        }
        set steps [expr {$lead < -40.0 ? 2 : 1}]
        set parent $tap
        for {set step 0} {$step < $steps} {incr step} {
            set next [net_driver [dict get $tree_parent [$parent getName]]]
            if {$next eq "NULL" || ![dict exists $tree_parent [$next getName]]} {
                break
            }
            set parent $next
        }
        [$buffer findITerm A] disconnect
        if {$parent eq $tap} {
            set tap [lindex $best 0]
            [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
            $buffer setLocation {*}[$tap getLocation]
            lay_feed $name $buffer $pin_buffer
            puts [format "cts: %s reached the root short of the lead; kept below %s with %.1f ps" $name \
                [$tap getName] [lindex $best 1]]
            break
        }
        set tap $parent
    }

    # Take the lead down to within one delay buffer of its target: add BUFx4 beside the tap buffer as many as
    # the first one's delay fits into the excess at both corners, then take off any that leave it short
    if {!$trim_lead} {
        continue
    }
    lassign [macro_leads $macro] slow_lead fast_lead
    set target [expr {$required_lead + $lead_guard}]
    set delays {}
    while {min($slow_lead, $fast_lead) >= $target} {
        lappend delays [add_feed_delay $name $buffer]
        set before [list $slow_lead $fast_lead]
        lassign [macro_leads $macro] slow_lead fast_lead
        set step_slow [expr {[lindex $before 0] - $slow_lead}]
        set step_fast [expr {[lindex $before 1] - $fast_lead}]
        if {$step_slow <= 0.0 || $step_fast <= 0.0} {
            break
        }
        # Add the rest of the estimated count at once, then measure again
        set more [expr {min(int(($slow_lead - $target) / $step_slow), int(($fast_lead - $target) / $step_fast), 20)}]
        for {set added 0} {$added < $more} {incr added} {
            lappend delays [add_feed_delay $name $buffer]
        }
        if {$more > 0} {
            lassign [macro_leads $macro] slow_lead fast_lead
        }
    }
    # Take delay buffers off, nearest the tap first, while the lead is short of its target
    while {min($slow_lead, $fast_lead) < $target && [llength $delays]} {
        set delay [lindex $delays end]
        set delays [lrange $delays 0 end-1]
        set input_net [[$delay findITerm A] getNet]
        set output_net [[$delay findITerm Y] getNet]
        set loads [lmap term [$output_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        odb::dbInst_destroy $delay
        foreach load $loads {
            $load disconnect
            $load connect $input_net
        }
        odb::dbNet_destroy $output_net
        lassign [macro_leads $macro] slow_lead fast_lead
    }
    puts [format "cts: %s trimmed with %d %s to a lead of %.1f ps (slow) and %.1f ps (fast)" $name \
        [llength $delays] $feed_delay_master $slow_lead $fast_lead]
}

# Clock each partition ahead of the top's registers by the partition's own mean insertion delay, so that
# its registers and the top's are clocked together, as its port budgets assume. The partitions hang on a
# root buffer of their own under the port, each through a chain of BUFx8 repeaters every 100 um (first
# along the north edge, then down to the partition) and a BUFx16f at its clock pin. Delay buffers then go
# in at the root of the top's register tree, or ahead of an early partition's chain, until each partition
# sits within half a buffer of its target at SS.
if {[dict size $partition_clock_pins]} {
    set partition_insertion [dict create]
    foreach corner {slow fast} {
        set clock_file $slice_views/asu_slice_${corner}_clock.txt
        if {![file exists $clock_file]} {
            error "cts: no partition insertion delay in $clock_file"
        }
        set channel [open $clock_file]
        set text [read $channel]
        close $channel
        if {![regexp {insertion_mean_ps\s+([0-9.]+)} $text -> value]} {
            error "cts: no insertion_mean_ps in $clock_file"
        }
        dict set partition_insertion $corner $value
    }
    puts [format "cts: partition insertion %.1f ps (slow) and %.1f ps (fast)" \
        [dict get $partition_insertion slow] [dict get $partition_insertion fast]]

    set port_net [[$block findBTerm clk] getNet]
    set port_box [[$block findBTerm clk] getBBox]
    set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set root_y [expr {[$core yMax] - round(2.0 * $dbu)}]
    set register_roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set partition_root [odb::dbInst_create $block $root_master partition_clock_root]
    $partition_root setLocation $root_x $root_y
    $partition_root setPlacementStatus PLACED
    set partition_root_net [odb::dbNet_create $block partition_clock_root]
    $partition_root_net setSigType CLOCK
    [$partition_root findITerm A] connect $port_net
    [$partition_root findITerm Y] connect $partition_root_net

    set repeater_pitch [expr {round(100.0 * $dbu)}]
    set partition_taps [dict create]
    dict for {name pins} $partition_clock_pins {
        set pin_box [[lindex $pins 0 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {[[[$block findInst $name] getBBox] yMax] + round(3.0 * $dbu)}]

        # Lay the chain from the root along the north edge and down to the partition
        set points [concat [list [list $root_x $root_y]] \
            [chain_points $root_x $root_y $pin_x $pin_y $repeater_pitch]]
        lassign [chain_repeaters $points $repeater_master ${name}_clock $partition_root_net] net repeaters
        dict set partition_taps $name [lindex $repeaters 0]
        set index [llength $repeaters]
        set pin_buffer [odb::dbInst_create $block $pin_master ${name}_clock_buffer]
        $pin_buffer setLocation $pin_x $pin_y
        $pin_buffer setPlacementStatus PLACED
        [$pin_buffer findITerm A] connect $net
        set partition_net [odb::dbNet_create $block ${name}_clock]
        $partition_net setSigType CLOCK
        [$pin_buffer findITerm Y] connect $partition_net
        foreach entry $pins {
            [lindex $entry 0] connect $partition_net
        }
        puts "cts: $name hangs on the partition root through $index repeaters"
    }

    # Return the mean late arrival of the top's registers, at one corner
    proc mean_register_arrival {registers corner} {
        set sum 0.0
        foreach register $registers {
            set sum [expr {$sum + [clock_arrival [lindex $register 0] $corner]}]
        }
        return [expr {$sum / [llength $registers]}]
    }

    # Return the top's mean register arrival less a partition's clock pin arrival, at one corner
    proc partition_offset {name registers corner} {
        return [expr {[mean_register_arrival $registers $corner] - [clock_arrival [get_pins $name/clk] $corner]}]
    }

    set delay_master BUFx4_ASAP7_75t_L
    set registers [register_clock_pins]

    # Start every partition and the top's register tree one delay buffer late, so that the ECO can bring
    # any partition forward on the extracted wires by taking its buffer out. On run r23 the ECO read
    # u_slice0, on five repeaters, 13.5 ps late at FF with no delay buffer ahead of its chain to remove.
    # The chains were laid by odb, so estimate the wires first (EST-0104 otherwise).
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    insert_buffer -buffer_cell $delay_master -load_pins $register_roots \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
        -buffer_name register_clock_delay -net_name register_clock_delay_net
    set register_roots [list [get_pins [[net_driver [[sta::sta_to_db_pin [lindex $register_roots 0]] getNet]] getName]/A]]
    dict for {name tap} $partition_taps {
        lassign [$tap getLocation] x y
        insert_buffer -buffer_cell $delay_master -load_pins [get_pins [$tap getName]/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name partition_clock_delay -net_name partition_clock_delay_net
        dict set partition_taps $name [net_driver [[$tap findITerm A] getNet]]
    }
    puts "cts: one $delay_master ahead of the top's register tree and of each partition's chain"

    for {set step 0} {$step < 40} {incr step} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set target [dict get $partition_insertion slow]
        set latest ""
        set earliest ""
        foreach name [dict keys $partition_clock_pins] {
            set error [expr {[partition_offset $name $registers slow] - $target}]
            if {$latest eq "" || $error < [lindex $latest 1]} {
                set latest [list $name $error]
            }
            if {$earliest eq "" || $error > [lindex $earliest 1]} {
                set earliest [list $name $error]
            }
        }
        set tap [dict get $partition_taps [lindex $earliest 0]]
        set step_delay [expr {[clock_arrival [get_pins [$tap getName]/Y] slow] \
            - [clock_arrival [get_pins [$tap getName]/A] slow]}]
        puts [format "cts: partitions from %+.1f ps (%s) to %+.1f ps (%s) of their target at SS" \
            [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0]]
        # Insert as many buffers as the error holds, measured by the tap's own delay, then measure again
        if {[lindex $latest 1] < -$step_delay / 2} {
            # Delay the top's registers, since the latest partition is clocked too late
            set count [expr {max(1, int(round(-[lindex $latest 1] / $step_delay)))}]
            for {set added 0} {$added < $count} {incr added} {
                insert_buffer -buffer_cell $delay_master -load_pins $register_roots \
                    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
                    -buffer_name register_clock_delay -net_name register_clock_delay_net
                set delay_buffer [net_driver [[sta::sta_to_db_pin [lindex $register_roots 0]] getNet]]
                set register_roots [list [get_pins [$delay_buffer getName]/A]]
            }
            puts "cts: delayed the top's register tree by $count $delay_master"
        } elseif {[lindex $earliest 1] > $step_delay / 2} {
            # Delay the earliest partition
            set count [expr {max(1, int(round([lindex $earliest 1] / $step_delay)))}]
            for {set added 0} {$added < $count} {incr added} {
                lassign [$tap getLocation] x y
                insert_buffer -buffer_cell $delay_master -load_pins [get_pins [$tap getName]/A] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name partition_clock_delay -net_name partition_clock_delay_net
                set tap [net_driver [[$tap findITerm A] getNet]]
            }
            dict set partition_taps [lindex $earliest 0] $tap
            puts "cts: delayed [lindex $earliest 0] by $count $delay_master"
        } else {
            break
        }
    }
}

# Legalize the memory and partition clock buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "cts: constraints read again against the built tree"

set before_repair [slack_summary]
foreach entry $before_repair {
    puts [format "cts: before repair %s %s WNS %.1f ps TNS %.1f ps" {*}$entry]
}

# Keep repair off the clock network. At the top, setup repair swapped the eight register-delay buffers and
# two trunk buffers to SLVT (run r13), which clocked the top's registers about 40 ps earlier than the
# partitions' balance had set them. Every buffer, inverter and clock gate reached from a clock port is set
# dont-touch at the top. The partition's repair left its tree on LVT (its 910 clock buffers on the final
# database of run r13), and its signed-off build keeps the stage as it was.
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
    # Tie the tree's supply pins first: global_connect skips dont-touch cells, and run r15a's final
    # database left 1,485 clock cells on no supply net. Estimate the wires again after it, since repair
    # stops on the changed database otherwise (EST-0104).
    global_connect
    estimate_parasitics -placement
    set seen [dict create]
    set protected 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] \
                    || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            $inst setDoNotTouch 1
            incr protected
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "cts: $protected clock network cells set dont-touch"
}

# Repair setup at both corners with approved cells
repair_timing -setup -repair_tns 100 -verbose
puts "cts: setup repair done"

# Repair hold at both corners with approved cells, keeping 5 ps for the difference between estimated and
# extracted parasitics. Two thirds of the scan links join registers under different clock gates, whose
# clock paths part at the root and carry the full 5% derate both ways; each of those takes one or two
# BUFx2, so the buffer limit is raised from the default 20% of the instances to 30%.
set hold_margin 5
set instance_count [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $instance_count}]
puts "cts: hold repair added $hold_buffers buffers"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_check_placement.txt
puts "cts: check_placement clean"

set output $level_dir/5_cts.odb
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
    set output $::env(OUTPUT)
}
write_db $output
puts "cts: wrote $output"

# Report slack
estimate_parasitics -placement
set after_repair [slack_summary]
set channel [open $reports/cts.txt w]
puts $channel "# Slack with placement parasitics (ps)"
puts $channel [format "%-8s %-6s %10s %12s %10s %12s" corner check wns_before tns_before wns tns]
foreach before $before_repair after $after_repair {
    puts $channel [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" {*}[lrange $before 0 3] {*}[lrange $after 2 3]]
}

# Report the late arrival at register clock pins by clock gate
set arrivals [dict create]
foreach register [register_clock_pins] {
    lassign $register pin iterm gate
    set branch free
    if {$gate ne "NULL"} {
        set branch [regsub -all {\\?\[[0-9]+\\?\]} [$gate getName] {[*]}]
    }
    foreach corner {slow fast} {
        set arrival [clock_arrival $pin $corner]
        dict lappend arrivals [list $branch $corner] $arrival
        dict lappend arrivals [list all $corner] $arrival
    }
}
puts $channel "\n# Late clock arrival at register clock pins by branch (ps), min mean max"
puts $channel [format "%-52s %6s %22s %22s" branch sinks slow fast]
foreach branch [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set line [format "%-52s %6d" $branch [llength [dict get $arrivals [list $branch slow]]]]
    foreach corner {slow fast} {
        set values [dict get $arrivals [list $branch $corner]]
        append line [format " %6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    puts $channel $line
}
puts $channel "\n# Insertion delay and skew at register clock pins (ps)"
foreach corner {slow fast} {
    set values [dict get $arrivals [list all $corner]]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set line [format "%-6s insertion min %.1f mean %.1f max %.1f skew %.1f" $corner $earliest \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $latest [expr {$latest - $earliest}]]
    puts $channel $line
    puts "cts: $line"
}

# Report the memory clock leads and slews
puts $channel "\n# Memory clock lead over the registers that drive it (ps), at least $required_lead"
foreach name [dict keys $macro_clock_pins] {
    set macro [get_cells $name]
    set line [format "%-40s" $name]
    foreach corner {slow fast} {
        set lead [macro_clock_lead $macro $corner]
        append line [format " %s %.1f" $corner $lead]
        if {$lead < $required_lead} {
            append line " (short)"
        }
    }
    foreach pin [get_pins -of_objects $macro -filter "direction==input && is_clock==1"] {
        append line [format " slew %.1f" [get_property $pin slew_max]]
    }
    puts $channel $line
    puts "cts: $line"
}

# Report each partition's clock lead over the top's registers against its insertion delay
if {[dict size $partition_clock_pins]} {
    puts $channel "\n# Partition clock lead over the mean of the top's registers (ps), target its own insertion"
    set registers [register_clock_pins]
    foreach name [dict keys $partition_clock_pins] {
        set line [format "%-40s" $name]
        foreach corner {slow fast} {
            append line [format " %s %.1f target %.1f" $corner [partition_offset $name $registers $corner] \
                [dict get $partition_insertion $corner]]
        }
        append line [format " slew %.1f" [get_property [get_pins $name/clk] slew_max]]
        puts $channel $line
        puts "cts: $line"
    }
}

# Count cells and area
set cell_count 0
set cell_area 0.0
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_cells
    }
}
puts $channel "\n# Cells"
puts $channel "placed_cells $cell_count"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel "clock_buffers $clock_cells"
puts $channel "hold_buffers $hold_buffers"
puts $channel "hold_margin_ps $hold_margin"
puts $channel "run_time_s [expr {[clock seconds] - $started}]"
puts $channel "\n# Clock skew as OpenSTA reports it"
close $channel
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $reports/cts.txt
    report_clock_skew -hold -scenes $corner >> $reports/cts.txt
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold.txt
puts "cts: reports in $reports/cts.txt"
