# Finishing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
if {![info exists ::env(INPUT)] || $::env(INPUT) eq ""} {
    load_design $level_dir/6_eco.odb
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $level_dir/reports
file mkdir $reports

# A Verilog module keeps nets and instances in one name space. insert_buffer numbers a new buffer and its
# net from one counter, so a clock tree built with the same name for both left 16 nets of the top named like
# an instance (run r13), which stops a netlist reader. Such a net takes the suffix _net here.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        if {![$net rename "[$net getName]_net"]} {
            error "final: net [$net getName] could not be renamed apart from its instance"
        }
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances of the same name"

# Keep to four threads
set_thread_count [expr {min($::env(NUM_THREADS), 4)}]

# Give the driver of each top net over the slew limit the next faster flavour of its cell. The flavours
# of a cell differ only in their threshold-voltage layers, so its wires stay as routed. Run r18a's ECO left
# one pin at 0.3218 ns against 0.32 ns, behind a BUFx3_ASAP7_75t_R that drove 150 um of wire.
if {[dict get {asu_slice 0 asu_top 1} $level]} {
    set flow_dir [file normalize [file join [file dirname [info script]] ..]]
    set slew_spef $level_dir/6_final_slew.spef
    set eco_db [expr {[info exists ::env(INPUT)] && $::env(INPUT) ne "" ? $::env(INPUT) : "$level_dir/6_eco.odb"}]
    exec env INPUT=$eco_db SPEF=$slew_spef openroad -no_init -no_splash -exit \
        -threads [expr {min($::env(NUM_THREADS), 4)}] $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $slew_spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set swapped 0
    report_check_types -max_slew -violators > $reports/final_slew_repair.txt
    set channel [open $reports/final_slew_repair.txt]
    set slew_report [read $channel]
    close $channel
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] \
            -filter "direction==output"] 0]
        if {$driver eq ""} {
            puts "final: $pin_name over the slew limit, driven by a port"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
            puts "final: $pin_name over the slew limit, driver [$inst getName] ($master) has no faster flavour"
            continue
        }
        set faster [[ord::get_db] findMaster $stem[dict get {R L L SL} $flavour]]
        $inst swapMaster $faster
        incr swapped
        puts "final: $pin_name over the slew limit, driver [$inst getName] $master -> [$faster getName]"
    }
    puts "final: $swapped slew drivers given a faster flavour"
}

# Print each step with its run time
set started [clock seconds]
set step_started $started
proc step_done {message} {
    global step_started
    set now [clock seconds]
    puts "final: $message ([expr {$now - $step_started}] s)"
    set step_started $now
}

set output $level_dir/6_final.odb
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
    set output $::env(OUTPUT)
}
set final_dir [file dirname $output]
set def_file $final_dir/6_final.def
set verilog_file $final_dir/6_final.v
set gds_file $final_dir/6_final.gds
set spef_file $final_dir/6_final.spef

# Fill every gap in the rows, taps kept in place, with the fillers and decaps of each flavour in use. The
# filler placer gives each gap the flavour of a neighbour, so the implants match. The one-site filler is
# fractional, like the banned logic cells, but it is physical only and closes single-site gaps.
set used_flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && $flavour ni $used_flavours} {
        lappend used_flavours $flavour
    }
}
set fillers {}
foreach flavour $used_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_ $fillers

# Connect the supply pins of the fill, then check the rows
global_connect
check_placement -verbose -report_file_name $reports/final_check_placement.txt
step_done "rows filled with flavours $used_flavours, placement clean"

# Rename every internal net that carries a port's name. The netlist writes such a net as the port's own bit,
# which then has two drivers: run r22's ECO moved scan_out[16] to scan_out[23] onto nets of their own behind
# the test-mode gates, and the chain ends kept the old names.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename [regsub -all {[][]} [$bterm getName] _]internal
        incr renamed
    }
}
step_done "$renamed internal nets with a port's name renamed"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $output
write_def $def_file
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $verilog_file
step_done "wrote $output, $def_file and $verilog_file"

# Name the LEFs in the KLayout technology by absolute path. Relative ones count from the DEF's folder, and
# the vias would be lost with only a warning.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $platform_dir/lef/$macro.lef
}
if {$level eq "asu_top"} {
    lappend lef_files $slice_views/asu_slice.lef
}
set channel [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set lef_entries [join [lmap lef $lef_files {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_file $final_dir/6_final.lyt
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

# Stream the DEF's wiring with the kit's cell layouts. The fakeram and fakeregfile macros ship no GDS, so
# their cells stay empty and sign-off takes them as their LEF pins. At the top, the partition is left
# empty here and filled from its own GDS below.
set empty_allowed {fake(ram|regfile).*}
set stream_file $gds_file
if {$level eq "asu_top"} {
    set partition_gds $build_dir/asu_slice/6_final.gds
    if {![file exists $partition_gds]} {
        error "final: partition GDS $partition_gds is missing, so the top GDS would have an empty partition"
    }
    set ::env(GDS_ALLOW_EMPTY) "$empty_allowed|asu_slice"
    set stream_file $final_dir/6_final_unmerged.gds
} else {
    set ::env(GDS_ALLOW_EMPTY) $empty_allowed
}
set cell_gds [lmap flavour $flavours {file normalize $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
file delete -force $gds_file $stream_file
set status [catch {
    exec klayout -zz \
        -rd design_name=$level \
        -rd in_def=[file normalize $def_file] \
        -rd in_files=[join $cell_gds " "] \
        -rd seal_file= \
        -rd out_file=[file normalize $stream_file] \
        -rd tech_file=[file normalize $technology_file] \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py > $reports/final_gds.log 2>@1
} message]
if {$status || ![file exists $stream_file]} {
    error "final: GDS streaming failed, see $reports/final_gds.log ($message)"
}

# Fail on any warning of the DEF reader but the known unit mismatch, because a via or macro that the
# reader can't resolve is dropped with a warning only
set channel [open $reports/final_gds.log r]
set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {^Warning:}]
close $channel
set warnings [lsearch -all -inline -not -regexp $warnings {DEF UNITS does not match reader DBU}]
if {[llength $warnings]} {
    error "final: [llength $warnings] warnings while streaming, first: [lindex $warnings 0]"
}

# Fill the partition from its own GDS at the top. Its cells overwrite the top's cells of the same name
# (kit cells and vias, drawn alike), since added to them they would be drawn twice.
if {$level eq "asu_top"} {
    set status [catch {
        exec strm2gds --blend-mode=1 [file normalize $stream_file]+[file normalize $partition_gds] \
            [file normalize $gds_file] >> $reports/final_gds.log 2>@1
    } message]
    if {$status || ![file exists $gds_file]} {
        error "final: merging $partition_gds failed, see $reports/final_gds.log ($message)"
    }
    file delete $stream_file
}

# Check the written GDS: one top cell, and no empty cell but the fake macros
set check_script $final_dir/6_final_gds_check.py
set channel [open $check_script w]
puts $channel {import re
import sys
import pya

layout = pya.Layout()
layout.read(gds_file)
allowed = re.compile(allow_empty)
top_cells = [cell.name for cell in layout.top_cells()]
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
print("top cells: " + " ".join(top_cells))
print("cells: %d, empty beyond the allowed: %s" % (layout.cells(), " ".join(empty) or "none"))
sys.exit(1 if empty or top_cells != [design_name] else 0)}
close $channel
set status [catch {
    exec klayout -b -rd gds_file=[file normalize $gds_file] -rd design_name=$level -rd allow_empty=$empty_allowed \
        -r $check_script >> $reports/final_gds.log 2>@1
} message]
if {$status} {
    error "final: $gds_file has empty cells or more than one top cell, see $reports/final_gds.log"
}
step_done "wrote $gds_file"

# Picture of the finished level
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Shape\ Types/Pins false} \
    $reports/final.png
if {![file exists $reports/final.png]} {
    error "final: save_image wrote no $reports/final.png"
}
step_done "wrote $reports/final.png"

# Extract parasitics with the platform's rules and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}
step_done "extracted $spef_file"

# Read the constraints again against the extracted tree, so that the port budgets follow its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slack at each corner
set slack [dict create]
foreach {corner side} {slow max fast max slow min fast min} {
    dict set slack $corner $side wns [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    dict set slack $corner $side tns [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/final_hold.txt
step_done "timed with extracted parasitics"

# Slew, capacitance and fanout violators. The fanout count is taken from the report, because
# sta::max_fanout_violation_count crashes where the libraries give no fanout limit.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_check_types -max_fanout -violators > $reports/final_fanout.txt
set channel [open $reports/final_fanout.txt r]
set fanout_violations [llength [lsearch -all [split [read $channel] \n] {*(VIOLATED)*}]]
close $channel
file delete $reports/final_fanout.txt
set electrical [dict create \
    max_slew_violations [sta::max_slew_violation_count] \
    max_capacitance_violations [sta::max_capacitance_violation_count] \
    max_fanout_violations $fanout_violations]

# Insertion delay and skew at the register clock pins, macros and partitions left out
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}
set clock [dict create]
foreach corner {slow fast} {
    set arrivals {}
    foreach pin $register_pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "final: no propagated clock arrival at any register at the $corner corner"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    dict set clock $corner sinks [llength $arrivals]
    dict set clock $corner min $earliest
    dict set clock $corner mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set clock $corner max $latest
    dict set clock $corner skew [expr {$latest - $earliest}]
}
report_clock_latency -scenes slow > $reports/final_latency_slow.txt
report_clock_latency -scenes fast > $reports/final_latency_fast.txt
step_done "measured the clock tree"

# Count cells and measure utilization of the core
set cell_count 0
set tap_count 0
set filler_count 0
set macro_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr filler_count
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Take the violation count of the detailed router, kept in the database, or the route stage's report
set drc n/a
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
    set drc [$markers getMarkerCount]
} elseif {[file exists $reports/route.txt]} {
    set channel [open $reports/route.txt r]
    regexp -line {^detailed_route_violations (\d+)} [read $channel] -> drc
    close $channel
}
if {$drc eq "n/a"} {
    puts "final: no router violation count in the database or in $reports/route.txt"
}

# Write the full report
set channel [open $reports/final.txt w]
puts $channel "# Slack with extracted parasitics (ps), flow constraints with scan_en and test_mode free"
puts $channel [format "%-8s %-6s %10s %12s" corner check wns tns]
foreach {corner side} {slow max fast max slow min fast min} {
    set line [format "%-8s %-6s %10.1f %12.1f" $corner [dict get {max setup min hold} $side] \
        [dict get $slack $corner $side wns] [dict get $slack $corner $side tns]]
    puts $channel $line
    puts "final: $line"
}
puts $channel "\n# Electrical violators, listed in final_electrical.txt"
dict for {key value} $electrical {
    puts $channel "$key $value"
}
puts $channel "\n# Late clock arrival at register clock pins (ps)"
puts $channel [format "%-8s %6s %8s %8s %8s %8s" corner sinks min mean max skew]
foreach corner {slow fast} {
    puts $channel [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $corner {*}[dict values [dict get $clock $corner]]]
}
puts $channel "\n# Cells and area"
foreach line [list \
    [format "placed_cells %d" $cell_count] \
    [format "tap_cells %d" $tap_count] \
    [format "filler_cells %d" $filler_count] \
    [format "macros %d" $macro_count] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "tap_area_um2 %.1f" $tap_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.1f" $utilization] \
    "router_violations $drc" \
] {
    puts $channel $line
}
close $channel
foreach {corner check} {slow setup fast hold} {
    set channel [open $reports/final.txt a]
    puts $channel "\n# Clock $check skew at $corner as OpenSTA reports it, clock gates counted as sinks"
    close $channel
    report_clock_skew -$check -scenes $corner >> $reports/final.txt
}

# Write the summary
set channel [open $reports/final_summary.txt w]
foreach {key value} [list \
    wns_ps [format %.1f [dict get $slack slow max wns]] \
    tns_ps [format %.1f [dict get $slack slow max tns]] \
    hold_wns_ps [format %.1f [dict get $slack fast min wns]] \
    hold_tns_ps [format %.1f [dict get $slack fast min tns]] \
    drc $drc \
    cells $cell_count \
    utilization_pct [format %.1f $utilization] \
    skew_slow_ps [format %.1f [dict get $clock slow skew]] \
    insertion_slow_ps [format %.1f [dict get $clock slow mean]] \
    skew_fast_ps [format %.1f [dict get $clock fast skew]] \
    insertion_fast_ps [format %.1f [dict get $clock fast mean]] \
    max_slew_violations [dict get $electrical max_slew_violations] \
    max_capacitance_violations [dict get $electrical max_capacitance_violations] \
    max_fanout_violations [dict get $electrical max_fanout_violations] \
    run_time_s [expr {[clock seconds] - $started}] \
] {
    puts $channel "$key $value"
    puts "final: $key $value"
}
close $channel
step_done "reports in $reports/final.txt and $reports/final_summary.txt"
