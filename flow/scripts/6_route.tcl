# Routing

source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(INPUT)] || $::env(INPUT) eq ""} {
    load_design $level_dir/5_cts.odb
}
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan/$level.tcl
source $flow_dir/scripts/timing_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $level_dir/reports
file mkdir $reports
set started [clock seconds]

# Read the constraints against the built tree, with its wires estimated
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Estimate the top's wires with layer capacitances fitted to its extracted nets of 20 fF and more (run
# r13c). With the platform's values, global routing read those nets 19% light on the detailed routes, and
# M6, which carries 57% of their length, 16% light; setup at SS was -7.0 ps there and -135.9 ps extracted.
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    # Keep the platform's resistances, because set_layer_rc sets both
    foreach {layer resistance capacitance} {
        M2 0.0462311 0.157 M3 0.0363251 0.158 M4 0.0203083 0.190
        M5 0.0193005 0.157 M6 0.0118619 0.210 M7 0.0125311 0.107
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
}

# Routing layers of the level. M1 carries only cell pins and rails, and M8 and M9 only power.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Reserve half of M2, which carries the pin access of every cell, and little of M4 to M6. At the
# partition's placement, with 0.3 everywhere, M2 ran at 50% and M3 at 40% of its tracks while M5 and M6
# stayed under 10%; after the tree, with these values, M2 reached 57% and no layer overflowed. The top uses
# 18% of its tracks, but its crossbar logic meets in a column at the die's centre, where these values left
# 1 to 5 tracks missing in each congested tile (3,986 in all after two rounds), so the top reserves less.
set layer_adjustments [dict create \
    asu_slice [list M2 0.5 M3 0.3 M4-$max_routing_layer 0.15] \
    asu_top [list M2 0.35 M3 0.2 M4-$max_routing_layer 0.05]]
foreach {layers adjustment} [dict get $layer_adjustments $level] {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The global router gives no track over a partition, so a net that placement buffered across one cannot
# route. Repair at placement put the buffers of each partition's scan chains in the strip south of the
# partition, on the straight line between its scan pins on the north edge and the chain ports beside it,
# and each such net overflowed 114 tiles. Move every buffer or inverter on a partition's scan nets that
# lies south of the partition to the partition's north-east corner, above the channel, where the ports lie.
set moved 0
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
        continue
    }
    set box [$partition getBBox]
    set east ""
    foreach other [$block getInsts] {
        set left [[$other getBBox] xMin]
        if {[[$other getMaster] isBlock] && $left > [$box xMax] && ($east eq "" || $left < $east)} {
            set east $left
        }
    }
    set target_x [expr {$east ne "" ? ([$box xMax] + $east) / 2 : [$box xMax] - 3 * $dbu}]
    set target_y [expr {[$box yMax] + 2 * $dbu}]
    foreach iterm [$partition getITerms] {
        if {![regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        set seen [dict create]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach net_iterm [$net getITerms] {
                set inst [$net_iterm getInst]
                if {$inst eq $partition || [[$inst getMaster] isBlock]} {
                    continue
                }
                set signals [lmap term [$inst getITerms] {
                    expr {[$term isInputSignal] || [$term isOutputSignal] ? $term : [continue]}
                }]
                if {[llength $signals] != 2 || [[$inst getMaster] isSequential]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$y < [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
                    $inst setLocation $target_x $target_y
                    incr moved
                }
                foreach term $signals {
                    if {[$term getNet] ne "NULL"} {
                        lappend pending [$term getNet]
                    }
                }
            }
        }
    }
}
if {$moved > 0} {
    detailed_placement
    puts "route: $moved scan buffers moved from under the partitions to their north-east corners"
}

# Global route. An overflow stops the stage here, before detailed routing. The top routes resistance-aware,
# so that its timing-critical nets take the upper layers: its long crossbar and partition nets left setup at
# -204.5 ps at SS with global-route parasitics in a trial of run r13, and -53.7 ps with the option on the same
# database. The partition, signed off without it, keeps its routing.
set global_options [dict get {asu_slice {} asu_top {-resistance_aware}} $level]
pin_access
utl::teeFileBegin $reports/route_global.txt
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose \
    {*}$global_options
utl::teeFileEnd
puts "route: global route done without overflow"

# Repair slew, capacitance and fanout with global-route parasitics
estimate_parasitics -global_routing
set global_before [slack_summary]
foreach entry $global_before {
    puts [format "route: after global route %s %s WNS %.1f ps TNS %.1f ps" {*}$entry]
}
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt {*}$global_options

# Repair setup, then hold with the same margin as after the tree. At the top, global-route parasitics put
# the request-buffer SRAM of bank 0 247 ps ahead of the registers that write it (its clock tap drives a
# 64 fF wire that the tree stage estimated on M5), and repair moved the worst slack from -256 to -203 ps
# in 350 iterations and 30 minutes without reaching it, so the top's setup repair stops after 100.
set setup_iterations [dict get {asu_slice {} asu_top {-max_iterations 100}} $level]
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 {*}$setup_iterations -verbose
set hold_margin 5
set instance_count [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $instance_count}]
puts "route: hold repair added $hold_buffers buffers"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt {*}$global_options
check_placement -verbose -report_file_name $reports/route_check_placement.txt

estimate_parasitics -global_routing
set global_after [slack_summary]
foreach entry $global_after {
    puts [format "route: after repair %s %s WNS %.1f ps TNS %.1f ps" {*}$entry]
}

# Measure each memory's clock lead over the registers that write it with global-route parasitics, which the
# clock-tree stage set with estimated wires
set memory_leads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "asu_slice"} {
        continue
    }
    set macro [get_cells [$inst getName]]
    set line [format "%-48s slow %6.1f fast %6.1f" [$inst getName] [macro_clock_lead $macro slow] \
        [macro_clock_lead $macro fast]]
    lappend memory_leads $line
    puts "route: memory lead $line"
}
set global_seconds [expr {[clock seconds] - $started}]
write_db $level_dir/6_global.odb

# Stop before detailed routing while setup at SS is far from met. The top's first full pass is routed
# with its known setup miss (see above), so that its routed misses are known; it stops only beyond -400 ps.
set setup_limit [dict get {asu_slice -50.0 asu_top -400.0} $level]
set setup_worst [lindex $global_after 0 2]
if {$setup_worst < $setup_limit} {
    error [format "route: setup WNS %.1f ps at SS after global-route repair, below %.1f ps; detailed routing not started" \
        $setup_worst $setup_limit]
}

# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair; the check confirms it
check_antennas -report_file $reports/route_antennas.txt

# Detailed route, writing the markers after every pass as well, so that a run stopped before its end shows
# where they lie
set detailed_started [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
set detailed_seconds [expr {[clock seconds] - $detailed_started}]
set violations [drt::detailed_route_num_drvs]
puts "route: detailed route left $violations violations"

set output $level_dir/6_route.odb
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
    set output $::env(OUTPUT)
}
write_db $output
puts "route: wrote $output"

# Report wire length, violations, cells and slack
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
}

set channel [open $reports/route.txt w]
puts $channel "# Slack with global-route parasitics (ps)"
puts $channel [format "%-8s %-6s %10s %12s %10s %12s" corner check wns_routed tns_routed wns_repaired tns_repaired]
foreach before $global_before after $global_after {
    puts $channel [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" {*}[lrange $before 0 3] {*}[lrange $after 2 3]]
}
puts $channel "\n# Routing"
puts $channel "global_route_overflow 0"
puts $channel "detailed_route_violations $violations"
puts $channel "placed_cells $cell_count"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel "hold_buffers $hold_buffers"
puts $channel "hold_margin_ps $hold_margin"
puts $channel "global_route_run_time_s $global_seconds"
puts $channel "detailed_route_run_time_s $detailed_seconds"
puts $channel "\n# Memory clock lead over the registers that write it, global-route parasitics (ps)"
foreach line $memory_leads {
    puts $channel $line
}
close $channel
utl::teeFileBegin $reports/route_wire_length.txt
report_wire_length -summary -detailed_route
utl::teeFileEnd
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 > $reports/route_hold.txt
puts "route: reports in $reports/route.txt"

# The partition must route clean. The top's first full pass goes on to its GDS and sign-off with any markers
# left, which the report counts and sign-off's drc lists.
set markers_allowed [dict get {asu_slice 0 asu_top 1} $level]
if {$violations > 0 && !$markers_allowed} {
    error "route: $violations routing violations remain, see $reports/route_drc.rpt"
} elseif {$violations > 0} {
    puts "route: $violations routing violations left at the top, see $reports/route_drc.rpt"
}
