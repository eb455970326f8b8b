# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(INPUT)] || $::env(INPUT) eq ""} {
    error "eco: INPUT (the routed database) is not set"
}
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan/$level.tcl
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports
set started [clock seconds]
set routing_threads $::env(NUM_THREADS)
set_thread_count [expr {min($routing_threads, 4)}]
set output $level_dir/6_eco.odb
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
    set output $::env(OUTPUT)
}

# Extract the routed database in a child session and read its parasitics at both corners
set spef_file $level_dir/6_eco_input.spef
exec env INPUT=$::env(INPUT) SPEF=$spef_file openroad -no_init -no_splash -exit \
    -threads [expr {min($routing_threads, 4)}] $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source $flow_dir/scripts/timing_procs.tcl
source $flow_dir/scripts/eco_power.tcl
set before [slack_summary]
foreach entry $before {
    puts [format "eco: extracted %s %s WNS %.1f ps TNS %.1f ps" {*}$entry]
}

# Record every instance's master and place, to find the nets that the repair touches
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# Repair setup where it fails, then hold with a margin. Flat timing across the hierarchy reads hold inside a
# partition some ps worse than the partition alone, so the margin is 5 ps: in the partition of run r07, 203
# endpoints lie below 5 ps at FF and 1,030 below 8 ps, and the 1,050 buffers of an 8 ps margin (run r10)
# disturbed so much routing that detailed routing did not converge.
# The setup repair keeps a margin at the top: the ECO's routing reworks neighbouring wires across the die, and
# in trial r14t2 paths that had passed read down to -38.5 ps after it.
set setup_margin [dict get {asu_slice 0 asu_top 15} $level]
set hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
# Denser M5 straps over the macros whose drop needs them, before the global route reads the grid
set dense_strap_masters [dict get {asu_slice {fakeregfile_64x64} asu_top {}} $level]
set straps_added [add_macro_straps $block $dense_strap_masters 1.35]
puts "eco: $straps_added M5 straps added over [join $dense_strap_masters {, }]"

global_route -start_incremental

# Gate the top's own scan outputs with test_mode ahead of their port buffers, as the RTL gates the
# partitions'. The chains are stitched by location after global placement, and run r22's placement ended
# chain 19 on u_return.order[6][16]_reg, which nothing writes in reset, so scan_out[19] stayed unknown in
# functional mode. The gate goes between the chain end and the port buffer: run r22 put it after the
# buffer, and sign-off's port_buffers check failed on the eight ports. A second round finds the gates in
# place.
if {$level eq "asu_top"} {
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set test_net [[$block findBTerm test_mode] getNet]
    set gates_added 0
    for {set chain 16} {$chain <= 23} {incr chain} {
        set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
        if {![string match BUF* [[$port_buffer getMaster] getName]]} {
            error "eco: scan_out\[$chain\] is driven by [$port_buffer getName], not by a port buffer"
        }
        set buffer_input [$port_buffer findITerm A]
        set chain_net [$buffer_input getNet]
        if {[[[$chain_net getFirstOutput] getInst] getName] eq "scan_out_gate_$chain"} {
            continue
        }
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
        $gate setLocation {*}[$port_buffer getLocation]
        $gate setPlacementStatus PLACED
        set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
        set protected [$port_buffer isDoNotTouch]
        $port_buffer setDoNotTouch 0
        $buffer_input disconnect
        $buffer_input connect $gated_net
        $port_buffer setDoNotTouch $protected
        [$gate findITerm A] connect $test_net
        [$gate findITerm B] connect $chain_net
        [$gate findITerm Y] connect $gated_net
        foreach {pin supply} {VDD VDD VSS VSS} {
            [$gate findITerm $pin] connect [$block findNet $supply]
        }
        incr gates_added
    }
    sta::worst_slack_cmd max
    puts "eco: $gates_added scan outputs of the top gated with test_mode"
}

# Put a BUFx4 between a clock pin buffer and its feed, beside the pin buffer, in odb, since insert_buffer
# refuses the dont-touch tree; the new buffer is dont-touch as well. Return it.
proc add_clock_trim {block master pin_buffer name} {
    lassign [$pin_buffer getLocation] x y
    set index 0
    while {[$block findInst ${name}_clock_trim_$index] ne "NULL"} {
        incr index
    }
    set input [$pin_buffer findITerm A]
    set chain_net [$input getNet]
    set trim [odb::dbInst_create $block $master ${name}_clock_trim_$index]
    $trim setLocation [expr {$x - ($index + 1) * [$master getWidth]}] $y
    $trim setPlacementStatus PLACED
    set protected [$pin_buffer isDoNotTouch]
    $pin_buffer setDoNotTouch 0
    $input disconnect
    [$trim findITerm A] connect $chain_net
    set trim_net [odb::dbNet_create $block ${name}_clock_trim_net_$index]
    $trim_net setSigType CLOCK
    [$trim findITerm Y] connect $trim_net
    $input connect $trim_net
    $pin_buffer setDoNotTouch $protected
    # Connect its supply pins here, since global_connect skips dont-touch cells
    foreach {pin supply} {VDD VDD VSS VSS} {
        [$trim findITerm $pin] connect [$block findNet $supply]
    }
    $trim setDoNotTouch 1
    sta::worst_slack_cmd max
    return $trim
}

# Take a trim buffer out again, joining its feed to the pin buffer
proc remove_clock_trim {block trim pin_buffer} {
    set chain_net [[$trim findITerm A] getNet]
    set trim_net [[$trim findITerm Y] getNet]
    set input [$pin_buffer findITerm A]
    set protected [$pin_buffer isDoNotTouch]
    $pin_buffer setDoNotTouch 0
    $input disconnect
    $trim setDoNotTouch 0
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
    $input connect $chain_net
    $pin_buffer setDoNotTouch $protected
    sta::worst_slack_cmd max
}

# Balance the top's clock with the extracted wires: split clock leaves with too much slew, delay the
# free-running registers against the gated ones for the port skew, and set each partition's clock lead over
# the mean of the top's registers to the partition's own insertion. The clock-tree stage balances all of it
# with estimated wires. On run r15a's routed database two delay buffers took u_slice0 from 351.1 to
# 308.2 ps at SS, against a target of 315.4 ps.
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set delay_master BUFx4_ASAP7_75t_L
    set master [[ord::get_db] findMaster $delay_master]
    source $flow_dir/scripts/eco_clock.tcl

    set register_clocks {}
    foreach inst [$block getInsts] {
        set inst_master [$inst getMaster]
        if {[$inst_master isBlock] || ![$inst_master isSequential] || [string match ICG* [$inst_master getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend register_clocks [get_pins [$inst getName]/CLK]
        }
    }
    set delay_buffers [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $delay_master && [string match register_clock_delay* [$inst getName]]
            ? $inst : [continue]}
    }]
    if {![llength $delay_buffers]} {
        error "eco: no register clock delay buffer to measure a $delay_master by"
    }
    set lead_targets [dict create]
    set buffer_delays [dict create]
    foreach corner {slow fast} {
        set clock_file $slice_views/asu_slice_${corner}_clock.txt
        if {![regexp {insertion_mean_ps\s+([0-9.]+)} [exec cat $clock_file] -> insertion]} {
            error "eco: no insertion_mean_ps in $clock_file"
        }
        dict set lead_targets $corner $insertion
        set sum 0.0
        foreach inst $delay_buffers {
            set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/Y] $corner] \
                - [clock_arrival [get_pins [$inst getName]/A] $corner]}]
        }
        dict set buffer_delays $corner [expr {$sum / [llength $delay_buffers]}]
    }

    # Return the mean arrival of the registers that a clock reaches at each corner; scan-only and constant
    # clock pins have none
    proc mean_register_arrivals {register_clocks} {
        set means [dict create]
        foreach corner {slow fast} {
            set sum 0.0
            set clocked 0
            foreach pin $register_clocks {
                set arrival [clock_arrival $pin $corner]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr clocked
                }
            }
            dict set means $corner [expr {$sum / $clocked}]
        }
        return $means
    }

    # Return a partition's lead over the top's registers less its target at each corner, positive when early
    proc lead_errors {name mean_arrivals lead_targets} {
        return [lmap corner {slow fast} {
            expr {[dict get $mean_arrivals $corner] - [clock_arrival [get_pins $name/clk] $corner]
                - [dict get $lead_targets $corner]}
        }]
    }

    # Bring a partition that is more than half a delay buffer late at both corners forward: take out a delay
    # buffer ahead of its chain, or else delay every register of the top. On run r20b the tree stage had
    # left u_slice0 30 ps late at SS and 21 ps at FF, since its estimated wires read the top's register tree
    # about 40 ps slower than extracted.
    set port_net [[$block findBTerm clk] getNet]
    set register_root NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_root"} {
            set register_root [$iterm getInst]
        }
    }
    set partitions [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "asu_slice" ? [$inst getName] : [continue]}
    }]
    set mean_arrivals [mean_register_arrivals $register_clocks]
    for {set step 0} {$step < 4} {incr step} {
        set latest ""
        foreach name $partitions {
            lassign [lead_errors $name $mean_arrivals $lead_targets] slow_error fast_error
            if {$slow_error < -[dict get $buffer_delays slow] / 2 && $fast_error < -[dict get $buffer_delays fast] / 2
                    && ($latest eq "" || $slow_error < [lindex $latest 1])} {
                set latest [list $name $slow_error $fast_error]
            }
        }
        if {$latest eq ""} {
            break
        }
        set name [lindex $latest 0]
        set delay NULL
        foreach cell [clock_path_cells [[$block findInst $name] findITerm clk]] {
            if {[string match partition_clock_delay* [$cell getName]]} {
                set delay $cell
                break
            }
        }
        if {$delay ne "NULL"} {
            puts [format "eco: %s late by %.1f and %.1f ps at SS and FF, %s taken out" $name \
                [expr {-[lindex $latest 1]}] [expr {-[lindex $latest 2]}] [$delay getName]]
            remove_clock_buffer $block $delay
        } elseif {$register_root ne "NULL"} {
            puts [format "eco: %s late by %.1f and %.1f ps at SS and FF, the top's registers delayed by a %s" \
                $name [expr {-[lindex $latest 1]}] [expr {-[lindex $latest 2]}] $delay_master]
            add_clock_trim $block $master $register_root register_root
            set mean_arrivals [mean_register_arrivals $register_clocks]
        } else {
            error "eco: no clock buffer ahead of the top's registers"
        }
    }

    # Trim each partition that is early by more than half a delay buffer at both corners, one buffer at a
    # time, measuring again after each, up to four
    foreach name $partitions {
        set pin_buffer [$block findInst ${name}_clock_buffer]
        if {$pin_buffer eq "NULL"} {
            error "eco: $name has no clock pin buffer ${name}_clock_buffer"
        }
        for {set added 0} {1} {incr added} {
            set errors [lead_errors $name $mean_arrivals $lead_targets]
            set due [expr {[lindex $errors 0] > [dict get $buffer_delays slow] / 2
                && [lindex $errors 1] > [dict get $buffer_delays fast] / 2}]
            if {!$due || $added == 4} {
                break
            }
            add_clock_trim $block $master $pin_buffer $name
        }
        puts [format "eco: %s delayed by %d %s, %+.1f and %+.1f ps from its lead targets at SS and FF (%.1f and %.1f ps)" \
            $name $added $delay_master {*}$errors [dict get $lead_targets slow] [dict get $lead_targets fast]]
    }

    # Clock a memory later where the registers that write it miss setup at SS, a BUFx4 at a time while
    # its inputs keep 25 ps of hold at both corners and its outputs 50 ps of setup. The tree stage sets each
    # memory's lead over the earliest register that writes it, for hold, but the crossbar request registers
    # are clocked at the mean of the top's registers for the port budgets: on run r17a's routed database
    # request-buffer bank 0 was clocked at 590 ps at SS, its writers from 642 to 688 ps, and its write data
    # missed by 82.7 ps, with 128 ps of hold at FF on its inputs and 618 ps of setup on its outputs.
    set hold_floor 25.0
    set output_floor 50.0
    # Keep each memory's clock lead over its writers 3 ps above the 25 ps target at both corners, for the
    # ECO's own rerouting: run r22 trimmed request-buffer bank 2 for setup down to a lead of 24.7 ps at FF.
    set lead_floor 28.0
    proc lowest_lead {macro} {
        return [expr {min([macro_clock_lead $macro slow], [macro_clock_lead $macro fast])}]
    }
    # Return the worst setup at SS into a memory's inputs, the worst hold into them at either corner, and the
    # worst setup at SS through its outputs, in ps
    proc memory_slacks {inputs outputs} {
        set slacks {}
        foreach {through scene side} [list -to slow max -to fast min -to slow min -through slow max] {
            set pins [expr {$through eq "-to" ? $inputs : $outputs}]
            set paths [find_timing_paths $through $pins -scenes $scene -path_delay $side]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
        }
        lassign $slacks setup fast_hold slow_hold output_setup
        return [list $setup [expr {min($fast_hold, $slow_hold)}] $output_setup]
    }
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || $master_name eq "asu_slice"} {
            continue
        }
        set name [$inst getName]
        set macro [get_cells $name]
        set pin_buffer [$block findInst ${name}_clock_buffer]
        if {$pin_buffer eq "NULL"} {
            error "eco: $name has no clock pin buffer ${name}_clock_buffer"
        }
        set inputs [get_pins -of_objects $macro -filter "direction==input && is_clock==0"]
        set outputs [get_pins -of_objects $macro -filter "direction==output"]
        set trims {}
        lassign [memory_slacks $inputs $outputs] setup hold output_setup
        while {$setup < $setup_margin && [llength $trims] < 8} {
            set trim [add_clock_trim $block $master $pin_buffer $name]
            lassign [memory_slacks $inputs $outputs] next_setup next_hold next_output
            if {$next_hold < $hold_floor || $next_output < $output_floor || $next_setup <= $setup
                || [lowest_lead $macro] < $lead_floor} {
                remove_clock_trim $block $trim $pin_buffer
                break
            }
            lappend trims $trim
            lassign [list $next_setup $next_hold $next_output] setup hold output_setup
        }
        puts [format "eco: %s delayed by %d %s; inputs setup %.1f ps at SS and hold %.1f ps, outputs setup %.1f ps,\
            lead %.1f ps" $name [llength $trims] $delay_master $setup $hold $output_setup [lowest_lead $macro]]
    }
}

# Repair slew and capacitance at the top with the extracted wires. Run r13c left 512 pins over the 0.32 ns
# limit on the scan enable and reset trees, whose placement-time buffering assumed shorter wires. The margin
# covers the ECO's own rerouting: after it, run r15a (no margin) read 28 pins between 0.320 and 0.346 ns,
# and run r16a (10%) four pins at 0.3365 ns, 17% over the 0.288 ns that its repair had aimed at, on a wire
# buffer that the repair had added for four gates 50 to 80 um away. The margin is 20%. The repair may not
# use BUFx2 as a wire buffer: in run r17a its BUFx2 repeaters, timed with estimated wires, drove 22 fF of
# routed wire at 145 ps of slew on the request-buffer write data (69 and 107 ps), which took the second
# round from +14.2 ps after its repair to -98.8 ps after its routing. The approved list's bans are set
# again afterwards, so that hold repair keeps BUFx2.
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set_dont_use [get_lib_cells */BUFx2_ASAP7_75t_*]
    repair_design -slew_margin 20 -cap_margin 10 -verbose
    unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_*]
    apply_dont_use
    puts "eco: repair_design done without BUFx2"
}

# Bound the top's setup repair as in the route stage
set setup_iterations [dict get {asu_slice {} asu_top {-max_iterations 100}} $level]
if {[sta::worst_slack_scene slow max] < $setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_iterations -verbose
}

# Take the side loads off the drivers of the paths that the repair leaves under its margin at SS: drive the
# path's load from a copy of the driver, or else buffer the side loads, where the worse of the path and the side
# loads gains at least 1 ps. The repair's own cloning and load splitting need estimated wires and fail on
# extracted ones (RSZ-0075): on run r21's second round an AOI21x1 in the sector hash drove 13 fF over four
# loads at 95 ps of slew, and u_ingress.bank_sector[7]_reg stayed 3.9 ps short there, and 4.6 ps at sign-off.
# Its side loads were three more hash registers, themselves within 10 ps of failing.
proc worst_slack_through {pins} {
    set paths [find_timing_paths -through $pins -scenes slow -path_delay max]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
proc relieve_path_loads {block buffer_master setup_margin endpoints} {
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set cloned 0
    set split 0

    # Take the endpoints first and each path again, since a netlist change frees the paths found before it
    set ends [lmap path [find_timing_paths -scenes slow -path_delay max -group_path_count $endpoints \
        -endpoint_path_count 1 -slack_max $setup_margin] {get_property $path endpoint}]
    foreach endpoint $ends {
        set path [lindex [find_timing_paths -to $endpoint -scenes slow -path_delay max] 0]
        set slack [get_property $path slack]
        set iterms [lmap point [get_property $path points] {sta::sta_to_db_pin [get_property $point pin]}]
        for {set index 0} {$index + 1 < [llength $iterms] && $slack < $setup_margin} {incr index} {
            set driver [lindex $iterms $index]
            set load [lindex $iterms [expr {$index + 1}]]
            if {$driver eq "NULL" || $load eq "NULL" || ![$driver isOutputSignal]
                    || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isSequential]
                    || [[$driver getInst] isDoNotTouch]} {
                continue
            }
            set net [$driver getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
                continue
            }
            set side {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne [$load getInst]
                        && ![[$iterm getInst] isDoNotTouch]} {
                    lappend side $iterm
                }
            }
            if {![llength $side]} {
                continue
            }
            # The database keeps the escapes of bus brackets in instance names, as get_pins wants them
            set side_pins [lmap iterm $side {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            set side_before [worst_slack_through $side_pins]
            set floor [expr {min($slack, $side_before) + 1.0}]
            set inst [$driver getInst]

            # Keep to loads within 20 um of the driver, since the new net is timed without its wire until the
            # round's routing is extracted
            lassign [$inst getLocation] x y
            set reach 0.0
            foreach iterm [concat [list $load] $side] {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / $microns)}]
            }
            if {$reach > 20.0} {
                continue
            }

            # Drive the path's load from a copy of the driver beside it, named apart from an earlier round's
            set copy [expr {$cloned + 1}]
            while {[$block findInst eco_clone_$copy] ne "NULL"} {
                incr copy
            }
            set name eco_clone_$copy
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            $clone setOrient [$inst getOrient]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && $iterm ne $driver} {
                    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set clone_net [odb::dbNet_create $block ${name}_net]
            [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
            $load disconnect
            $load connect $clone_net
            sta::worst_slack_cmd max
            set new_slack [lindex [lmap path [find_timing_paths -to $endpoint -scenes slow -path_delay max] {
                get_property $path slack}] 0]
            set side_after [worst_slack_through $side_pins]
            if {min($new_slack, $side_after) >= $floor} {
                incr cloned
                puts [format "eco: %s: %s copied for it, %.1f to %.1f ps (side loads %.1f to %.1f ps)" \
                    [get_full_name $endpoint] [$inst getName] $slack $new_slack $side_before $side_after]
                set slack $new_slack
                continue
            }
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $clone
            odb::dbNet_destroy $clone_net
            sta::worst_slack_cmd max

            # Else buffer the side loads. insert_buffer may append a number to the names given, so find the
            # buffer behind the side loads.
            set name eco_split_[expr {$split + 1}]
            insert_buffer -buffer_cell $buffer_master -load_pins $side_pins \
                -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
                -buffer_name $name -net_name ${name}_net
            set buffer NULL
            foreach iterm [[[lindex $side 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $buffer_master} {
                error "eco: insert_buffer put no $buffer_master ahead of the side loads of [$inst getName]"
            }
            set new_slack [lindex [lmap path [find_timing_paths -to $endpoint -scenes slow -path_delay max] {
                get_property $path slack}] 0]
            set side_after [worst_slack_through [get_pins [$buffer getName]/Y]]
            if {min($new_slack, $side_after) >= $floor} {
                incr split
                puts [format "eco: %s: %d side loads off %s buffered, %.1f to %.1f ps (side loads %.1f to %.1f ps)" \
                    [get_full_name $endpoint] [llength $side] [$inst getName] $slack $new_slack $side_before \
                    $side_after]
                set slack $new_slack
                continue
            }

            # Take the buffer out again in odb, since remove_buffers with an unmatched name strips every buffer
            set buffered_net [[$buffer findITerm Y] getNet]
            foreach iterm $side {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered_net
            sta::worst_slack_cmd max
        }
    }
    puts "eco: $cloned drivers copied and $split side load groups buffered on paths under $setup_margin ps at SS"
}
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    relieve_path_loads $block BUFx2_ASAP7_75t_L $setup_margin 50
}

# Add the partition's own on-chip variation to the checks into its views for the hold repair.
# write_timing_model folds no derate into a view's setup and hold checks: on run r18b the view's hold check
# of u_slice3/l2_rd_data_data[239] was 130 ps at FF where flat timing read 141.5 ps (5% of 191 ps of
# partition clock and 57 ps of data), and sign-off passed hold at +3.7 ps while flat timing missed by 7.8 ps
# at 341 partition inputs. The setup side keeps hold buffers off inputs whose own setup the partition's
# variation could take, 25.5 ps at worst on r18b (u_slice2/l2_wr_ready, +23.9 ps on the view, -1.6 ps flat).
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set view_hold_variation 15
    set view_setup_variation 25
    set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == asu_slice" *] -filter "name == clk"]
    set_clock_uncertainty -hold [expr {8 + $view_hold_variation}] $partition_clocks
    set_clock_uncertainty -setup [expr {30 + $view_setup_variation}] $partition_clocks
    puts "eco: hold repair counts $view_hold_variation ps of hold and $view_setup_variation ps of setup\
        variation at [llength $partition_clocks] partition clock pins"

    # The views' clock-to-output arcs carry no variation either, and set_timing_derate does not reach them:
    # flat timing of run r21 read u_slice1/opnd_req_entry[2] 13 ps earlier at FF than its view did (5% of
    # 254 ps), and missed hold by 1.7 ps at u_request_buffer.gen_bank[1].u_queue.request_entry_q[2]_reg, which
    # the view passed at 11.3 ps. The registers that partition outputs feed (their clock pins are CLK, the
    # macros' and partitions' clk) get 10 ps more hold uncertainty, which with the hold margin puts that path
    # at 15 ps on its view and about 2 ps flat. On run r21's final database 262 of them lie under it.
    set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == asu_slice" *] -filter "direction==output"]
    set fed_clocks [get_pins -of_objects [get_fanout -from $partition_outputs -endpoints_only -flat -only_cells] \
        -filter "name == CLK"]
    set_clock_uncertainty -hold [expr {8 + 10}] $fed_clocks
    puts "eco: hold repair counts 10 ps of variation at [llength $fed_clocks] register clock pins behind partition outputs"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

# Put up to two buffers ahead of each endpoint that the hold repair leaves under its margin at FF (RSZ-0064),
# kept only while they gain hold and its setup at SS stays above the setup margin. Run r22's repair ended at
# -3.0 ps on u_slice0/l2_wr_ready, an L2 input that flat timing then read at -3.0 ps as well.
proc endpoint_slack {endpoint scene side} {
    return [lindex [lmap path [find_timing_paths -to $endpoint -scenes $scene -path_delay $side] {
        get_property $path slack}] 0]
}
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set hold_buffer BUFx2_ASAP7_75t_R
    set hold_buffers 0
    set hold_ends [lmap path [find_timing_paths -scenes fast -path_delay min -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $hold_margin] {get_property $path endpoint}]
    foreach endpoint $hold_ends {
        set load [sta::sta_to_db_pin $endpoint]
        if {$load eq "NULL"} {
            continue
        }
        set hold [endpoint_slack $endpoint fast min]
        set hold_before $hold
        for {set added 0} {$added < 2 && $hold < $hold_margin} {incr added} {
            set net [$load getNet]
            lassign [$load getAvgXY] found x y
            if {!$found} {
                lassign [[$load getInst] getLocation] x y
            }
            set index [expr {$hold_buffers + 1}]
            while {[$block findInst eco_hold_$index] ne "NULL"} {
                incr index
            }
            set name eco_hold_$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_buffer] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set buffer_net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            $load disconnect
            $load connect $buffer_net
            global_connect
            sta::worst_slack_cmd max
            set new_hold [endpoint_slack $endpoint fast min]
            set new_setup [endpoint_slack $endpoint slow max]
            if {$new_hold > $hold && $new_setup >= $setup_margin} {
                set hold $new_hold
                incr hold_buffers
                continue
            }
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            sta::worst_slack_cmd max
            break
        }
        puts [format "eco: %s hold %.1f to %.1f ps at FF with %d %s" [get_full_name $endpoint] $hold_before $hold \
            $added $hold_buffer]
    }
    puts "eco: $hold_buffers hold buffers ahead of endpoints that the hold repair left under $hold_margin ps"
}

# Legalize with the untouched cells locked, so that only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco_check_placement.txt

# Take the wires off every net whose pins were added, resized or moved, so that the router routes it again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        # Keep the clock tree's wires unless a clock pin itself changed, since a clock net rerouted from
        # scratch with its wide spacing fails against the rails
        if {[$net getSigType] eq "CLOCK" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $new_cells cells added, [dict size $touched] nets to route again"
# Route the touched nets resistance-aware at the top, as the route stage does. Without it, run r16a's ECO
# took setup from -2.2 ps after repair to -43.9 ps after routing, worst on a crossbar input whose new wire
# buffer drove a 21 fF wire, and left four pins 5% over the slew limit behind another wire buffer.
set global_options [dict get {asu_slice {} asu_top {-resistance_aware}} $level]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt {*}$global_options

# The clock tree's double-spacing rule is taken off for the ECO: the router rips up neighbouring clock wires
# to make room for new cells, and rerouted with the rule beside the rails they left 464 spacing markers (run
# r10). The clock wires keep their place and width; only the spacing the router keeps to new wires changes.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco: double-spacing rule taken off $ndr_nets clock nets"
set routing_input $level_dir/6_eco_groute.odb
write_db $routing_input

# Route in sessions of their own (eco_route.tcl). The router can stop on a pin without access point
# (DRT-1231); the next session then takes the wires off that pin's net as well and routes again from the
# database above. A second detailed_route in the same session started from 11,180 markers (run r10), since
# the router keeps state from the stopped run.
set pin_file $level_dir/6_eco_pins.txt
set summary_file $level_dir/6_eco_before.txt
file delete -force $pin_file $output
set channel [open $summary_file w]
foreach entry $before {
    puts $channel $entry
}
close $channel
set pins_listed 0
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        exec env INPUT=$routing_input OUTPUT=$output ECO_PINS=$pin_file ECO_ATTEMPT=$attempt \
            ECO_BEFORE=$summary_file ECO_CELLS=$new_cells ECO_NETS=[dict size $touched] \
            ECO_HOLD_MARGIN=$hold_margin ECO_STARTED=$started \
            openroad -no_init -no_splash -exit -threads $routing_threads $flow_dir/scripts/eco_route.tcl \
            >@ stdout 2>@ stderr
    } message]
    if {!$failed} {
        break
    }
    set listed [expr {[file exists $pin_file] ? [llength [split [string trim [exec cat $pin_file]] \n]] : 0}]
    if {$attempt == 3 || $listed <= $pins_listed} {
        error "eco: routing session $attempt failed: $message"
    }
    set pins_listed $listed
    puts "eco: routing session $attempt stopped on a pin without access; routing again"
}
puts "eco: wrote $output, reports in $reports/eco.txt"

# Run a second round at the top where the first leaves setup, hold or slew misses with the extracted wires of
# its own routing, from a copy of the first round's database. Run r16a's single round ended at -43.9 ps of
# setup at SS and four pins over the slew limit, on nets that its own rerouting had lengthened.
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
if {[dict get {asu_slice 0 asu_top 1} $level] && $round == 1} {
    set text [exec cat $reports/eco.txt]
    if {![regexp {\nslow\s+setup\s+\S+\s+\S+\s+(\S+)} $text -> setup_wns]
            || ![regexp {\nfast\s+hold\s+\S+\s+\S+\s+(\S+)} $text -> hold_wns]
            || ![regexp {\nslew_violations\s+(\d+)} $text -> slews]} {
        error "eco: no slack or slew count in $reports/eco.txt"
    }
    if {$setup_wns < 0 || $hold_wns < 0 || $slews > 0} {
        puts "eco: round 1 left setup $setup_wns ps at SS, hold $hold_wns ps at FF, $slews slew misses; round 2"
        file copy -force $reports/eco.txt $reports/eco_round1.txt
        set round1 $level_dir/6_eco_round1.odb
        file copy -force $output $round1
        exec env INPUT=$round1 OUTPUT=$output ECO_ROUND=2 openroad -no_init -no_splash -exit \
            -threads $routing_threads $flow_dir/scripts/6_eco.tcl >@ stdout 2>@ stderr
    } else {
        puts "eco: round 1 left no setup, hold or slew miss"
    }
}
