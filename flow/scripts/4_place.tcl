# Placement

source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(INPUT)] || $::env(INPUT) eq ""} {
    load_design $level_dir/3_pdn.odb
}
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan/$level.tcl
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# Limit routing to the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Put each crossbar port register under its own pin and hold it there through global placement. The bands
# bound these registers in y only: in run r16a the request register of xbar_req_data[28] settled 147 um from
# its pin, where a wire buffer and an AND gate with a slow input took 187 ps of the 391 ps that the input
# budget leaves (-39.8 ps at SS at sign-off), and a return register drove its port through 142 ps of
# inverter on a long wire. The registers fill the band's rows from the third row below the core's north edge
# down, leaving the two rows at the edge to the port buffers, each at its pin's x where a row is still free
# there, else at the least filled row's free end. The ten sector-hash registers go under the centre of the
# address pins in the same way, since their XOR levels read the address straight from the ports.
proc anchor_port_registers {block first_row} {
    set dbu [$block getDbUnitsPerMicron]
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set pin_x [dict create]
    set address_xs {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set pin_x [$bterm getName] $x
        if {[string match {xbar_req_addr*} [$bterm getName]]} {
            lappend address_xs $x
        }
    }
    set anchors {}
    dict for {port x} $pin_x {
        set register ""
        if {[regexp {^xbar_req_data\[(\d+)\]$} $port -> bit]} {
            set register "u_ingress.request_data\[$bit\]_reg"
        } elseif {[regexp {^xbar_rsp_data\[(\d+)\]$} $port -> bit]} {
            set register "u_return.xbar_rsp_data\[$bit\]_reg"
        } elseif {[regexp {^xbar_req_mask\[(\d+)\]$} $port -> lane]} {
            set register "u_ingress.mask\[$lane\]_reg"
        }
        if {$register eq ""} {
            continue
        }
        if {![dict exists $by_name $register]} {
            error "place: no register $register for port $port"
        }
        lappend anchors [list $x [dict get $by_name $register]]
    }
    if {![llength $address_xs]} {
        error "place: no xbar_req_addr pins to put the hash registers under"
    }
    set address_x [expr {round([tcl::mathop::+ {*}$address_xs] / double([llength $address_xs]))}]
    set hashed 0
    dict for {name inst} $by_name {
        if {[regexp {^u_ingress\.(hash\[\d+\]|bank_sector\[\d+\]\[\d+\])_reg$} $name]} {
            lappend anchors [list $address_x $inst]
            incr hashed
        }
    }
    if {$hashed == 0} {
        error "place: no sector-hash registers in u_ingress"
    }
    # Rows from the north edge down
    set core [$block getCoreArea]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set rows [lrange [lsort -integer -decreasing -index 0 $rows] $first_row end]
    set filled [lmap row $rows {lindex $row 1}]
    set farthest 0
    foreach anchor [lsort -integer -index 0 $anchors] {
        lassign $anchor x inst
        set width [[$inst getMaster] getWidth]
        # Take the first row with room at the pin's x, else the row whose free end lies nearest
        set chosen -1
        set best_shift 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] y left right orient site
            set want [expr {$left + round(($x - $width / 2 - $left) / double($site)) * $site}]
            set want [expr {min(max($want, $left), $right - $width)}]
            set place [expr {max($want, [lindex $filled $index])}]
            if {$place + $width > $right} {
                continue
            }
            if {$chosen < 0 || $place - $want < $best_shift} {
                set chosen $index
                set best_shift [expr {$place - $want}]
                set best_place $place
            }
            if {$best_shift == 0} {
                break
            }
        }
        if {$chosen < 0} {
            error "place: no room in the band's rows for [$inst getName]"
        }
        lassign [lindex $rows $chosen] y left right orient site
        set want $best_place
        lset filled $chosen [expr {$want + $width}]
        $inst setOrient $orient
        $inst setLocation $want $y
        $inst setPlacementStatus LOCKED
        set farthest [expr {max($farthest, abs($want + $width / 2 - $x), [$core yMax] - $y)}]
    }
    puts [format "place: %d port and hash registers put under their pins, farthest %.1f um in x or y" \
        [llength $anchors] [expr {$farthest / double($dbu)}]]
    return [lmap anchor $anchors {lindex $anchor 1}]
}
# Put each request-buffer bank's write registers beside the bank, at the height of the pin that each drives,
# in columns west of the macro's keep-out, and hold them there through global placement. Their own band
# holds them afterwards; as a region during global placement it diverged (GPL-0305), since the placer counts
# the macro beside it into the region.
proc anchor_bank_write_registers {block halo gap} {
    set dbu [$block getDbUnitsPerMicron]
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set anchored {}
    for {set bank 0} {$bank < 4} {incr bank} {
        set macro_name "u_request_buffer.gen_bank\[$bank\].u_bank.u_macro"
        if {![dict exists $by_name $macro_name]} {
            error "place: no request-buffer bank $macro_name"
        }
        set macro [dict get $by_name $macro_name]
        set box [$macro getBBox]
        set edge [expr {[$box xMin] - round(($halo + $gap) * $dbu)}]

        # Pair each write register with the bank pin that it drives
        set pairs {}
        for {set bit 0} {$bit < 256} {incr bit} {
            lappend pairs "u_request_buffer.write_data_q\[[expr {256 * $bank + $bit}]\]_reg" "wd_in\[$bit\]"
        }
        for {set bit 0} {$bit < 6} {incr bit} {
            lappend pairs "u_request_buffer.write_entry_q\[[expr {6 * $bank + $bit}]\]_reg" "addr_in\[$bit\]"
        }
        lappend pairs "u_request_buffer.write_q\[$bank\]_reg" we_in

        # Rows beside the bank, each filled from the keep-out westwards
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] || [$row_box xMin] >= $edge
                    || [$row_box xMax] < $edge} {
                continue
            }
            lappend rows [list [$row_box yMin] [$row_box xMin] [$row getOrient] [[$row getSite] getWidth] \
                [[$row getSite] getHeight]]
        }
        if {![llength $rows]} {
            error "place: no rows beside $macro_name"
        }
        set filled [lmap row $rows {set edge}]
        foreach {register pin} $pairs {
            if {![dict exists $by_name $register]} {
                error "place: no write register $register"
            }
            set inst [dict get $by_name $register]
            set iterm [$macro findITerm $pin]
            if {$iterm eq "NULL"} {
                error "place: no pin $pin on $macro_name"
            }
            set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
            set width [[$inst getMaster] getWidth]
            set chosen -1
            for {set index 0} {$index < [llength $rows]} {incr index} {
                lassign [lindex $rows $index] y left orient site height
                set place [expr {$left + (([lindex $filled $index] - $width - $left) / $site) * $site}]
                if {$place < $left} {
                    continue
                }
                set cost [expr {abs($y + $height / 2 - $pin_y) + ($edge - $place)}]
                if {$chosen < 0 || $cost < $best_cost} {
                    set chosen $index
                    set best_cost $cost
                    set best_place $place
                }
            }
            if {$chosen < 0} {
                error "place: no room beside $macro_name for $register"
            }
            lassign [lindex $rows $chosen] y left orient site height
            lset filled $chosen $best_place
            $inst setOrient $orient
            $inst setLocation $best_place $y
            $inst setPlacementStatus LOCKED
            lappend anchored $inst
        }
    }
    puts "place: [llength $anchored] request-buffer write registers put beside their banks"
    return $anchored
}

set anchored {}
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set anchored [anchor_port_registers $block 2]
    lappend anchored {*}[anchor_bank_write_registers $block $macro_halo $bank_gap]
}

# Put the register banks back into their bands, since scan replacement rebuilds every flop. A band whose
# registers all sit under their pins is released here, since global placement diverges on a region that
# holds only fixed cells (GPL-0304).
foreach band $register_bands {
    lassign $band name pattern
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "place: no region $name from the floorplan"
    }
    set loose {}
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                incr held
            } else {
                lappend loose $inst
            }
        }
    }
    if {![llength $loose] && $held == 0} {
        error "place: register band $name matches no instance"
    }
    if {![llength $loose]} {
        set group [$block findGroup $name]
        if {$group ne "NULL"} {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        puts "place: band $name released, its $held registers sit under their pins"
        continue
    }
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        set group [odb::dbGroup_create $region $name]
    }
    foreach inst $loose {
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
        }
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    puts "place: band $name holds [llength $loose] registers, $held more under their pins"
}

# Model the top's planned clock tree with ideal latencies. The tree clocks each partition ahead of the top's
# registers by the partition's own insertion delay, which its timing views already carry. With ideal clocks
# at zero, paths out of the partitions read that delay as 315 ps of extra clock-to-output, and repair
# buffered them (52,466 placed cells on run r13c against 44,039 on the placed partition abstract).
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set clock_file $slice_views/asu_slice_slow_clock.txt
    if {![file exists $clock_file] || ![regexp {insertion_mean_ps\s+([0-9.]+)} [exec cat $clock_file] -> insertion]} {
        error "place: no insertion_mean_ps in $clock_file"
    }
    set_clock_latency $insertion [get_clocks clk]
    set_clock_latency 0 [get_pins -of_objects [get_cells u_slice*] -filter "is_clock==1"]
    puts [format "place: top registers clocked %.1f ps after the partitions' clock pins" $insertion]
}

# Spread the cells, routability-driven, and at the partition timing-driven too. The top's logic fills about
# 5% of its strip, and at a target of 0.60 its crossbar logic gathered round the op tables (run r14a: 45
# bins of 10 um over 30% cell density, r13c 7), where detailed routing's first pass left 93,245 markers
# (r13c 15,568). The top spreads to 0.25 without timing-driven rounds: at 0.25 and 0.30, their repair
# stopped on a buffer of its own (RSZ-2008, wire step options empty), kept or virtual. Its repair below
# then works on a spread placement (trial r15t2: -154.0 ps at SS after repair_timing, r14a -166.9 ps).
set placement_options [dict get {
    asu_slice {-timing_driven -density 0.60}
    asu_top {-density 0.25}
} $level]
global_placement -routability_driven {*}$placement_options -pad_left 1 -pad_right 1
puts "place: global placement done"

# Free the anchored registers for repair and legalization, which move them only to a legal site nearby
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# Stitch the scan chains by location
set scan_stitch $flow_dir/scripts/scan_stitch.tcl
if {[file exists $scan_stitch]} {
    puts "place: stitching scan chains with $scan_stitch"
    source $scan_stitch
} else {
    puts "place: no scan_stitch.tcl, chains left unstitched"
}

# Give each constant input at the top a tie cell of its own beside it. Synthesis maps every constant to one
# tie cell, and in run r15a the low one drove 21 op-table inputs and 8 buffers 450 um apart (1.196 ns of
# slew at SS) and the high one the set pins of the hclk reset synchronizer (0.633 ns).
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    foreach tie_pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
        repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_pin]
    }
}

# Buffer the ports and repair slew, capacitance and fanout with approved cells
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
puts "place: repair_design done"

# Repair setup with ideal clocks ahead of the tree, as a placement optimization: resizing, buffering and
# cloning with approved cells only, on the worst fifth of the failing endpoints
set before [expr {[sta::worst_slack_scene slow max] * 1e12}]
repair_timing -setup -repair_tns 20 -skip_last_gasp
set after [expr {[sta::worst_slack_scene slow max] * 1e12}]
puts "place: repair_timing took the slow corner WNS from [format %.1f $before] to [format %.1f $after] ps"

# Legalize
detailed_placement
optimize_mirroring

# Release the register bands once the registers sit in them. check_placement and global_connect stop with a
# vector range error on a database that holds a region, and later stages keep cells near their places anyway.
foreach band $register_bands {
    set name [lindex $band 0]
    if {[$block findRegion $name] ne "NULL"} {
        odb::dbGroup_destroy [$block findGroup $name]
        odb::dbRegion_destroy [$block findRegion $name]
    }
}

# Connect the supply pins of the new cells
global_connect

# Check the placement
check_placement -verbose -report_file_name $reports/check_placement.txt
puts "place: check_placement clean"

# Write the placed database
set output $level_dir/4_place.odb
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
    set output $::env(OUTPUT)
}
write_db $output
puts "place: wrote $output"

# Count cells and measure utilization
set cell_count 0
set tap_count 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr tap_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / double($dbu)}]
set channel [open $reports/place_summary.txt w]
foreach line [list \
    [format "placed_cells %d" $cell_count] \
    [format "tap_cells %d" $tap_count] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
] {
    puts $channel $line
    puts "place: $line"
}
report_design_area

# Report setup at the slow corner with placement parasitics
estimate_parasitics -placement
set worst [expr {[sta::worst_slack_scene slow max] * 1e12}]
set total [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}]
puts $channel [format "wns_ps %.1f" $worst]
puts $channel [format "tns_ps %.1f" $total]
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
puts "place: slow corner WNS [format %.1f $worst] ps TNS [format %.1f $total] ps"
close $channel

# Report the worst path of each unit, named by the first level of its registers
set unit_registers [dict create]
foreach register [all_registers -cells] {
    if {[regexp {^([^./]+)[./]} [get_full_name $register] -> unit]} {
        dict lappend unit_registers $unit $register
    }
}
dict for {unit registers} $unit_registers {
    group_path -name $unit -to $registers
}
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $reports/place_units.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} > $reports/place_paths.txt
report_tns > $reports/place_tns.txt
puts "place: worst path of each unit in $reports/place_units.txt"

# Draw the placed level, cells and density
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Shape\ Types/Pins false} \
    $reports/place.png
save_image -width 3000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Shape\ Types/Pins false} \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $reports/place_density.png
puts "place: wrote $reports/place.png and place_density.png"

# Estimate congestion with a global route that is not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
utl::teeFileBegin $reports/place_groute.txt
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
utl::teeFileEnd
puts "place: congestion estimate in $reports/place_groute.txt"
