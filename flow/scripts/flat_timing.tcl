# Flat timing across the hierarchy

set started [clock seconds]

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Settings: one corner a session, the top by default or the partition alone
set corner [setting CORNER slow]
if {![dict exists {slow SS fast FF} $corner]} {
    fail "CORNER must be slow or fast, not $corner"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set judged [dict get {slow setup fast hold} $corner]
set design [setting DESIGN asu_top]
if {$design ni {asu_top asu_slice}} {
    fail "DESIGN must be asu_top or asu_slice, not $design"
}
set build_dir [setting BUILD_DIR build]
set kit_dir [setting KIT_DIR $build_dir/kit]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set top_netlist [setting TOP_NETLIST $build_dir/asu_top/6_final.v]
set top_spef [setting TOP_SPEF $build_dir/asu_top/6_final.spef]
set slice_netlist [setting SLICE_NETLIST $build_dir/asu_slice/6_final.v]
set slice_spef [setting SLICE_SPEF $build_dir/asu_slice/6_final.spef]
set sdc_file [setting SDC_FILE flow/constraints/$design.sdc]
set report_dir [setting REPORT_DIR $build_dir/flat_timing]
set summary_file $report_dir/${design}_$corner.txt
set paths_file $report_dir/${design}_${corner}_paths.txt
puts "flat_timing: $design at the $corner corner, judging $judged"

# Check inputs
proc require_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing $what: $path"
    }
}
if {$design eq "asu_top" && ![file exists $top_netlist]} {
    fail "no routed top: $top_netlist does not exist, so flat timing of asu_top cannot run"
}
require_file $slice_netlist "partition netlist"
require_file $slice_spef "partition parasitics"
require_file $sdc_file "constraints"
if {$design eq "asu_top"} {
    require_file $top_netlist "top netlist"
    require_file $top_spef "top parasitics"
}

# Read the standard cells first, so that the session works in ps and fF, then the macros
set libraries {}
foreach flavour {R L SL} {
    set found [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_${flavour}VT_${kit_corner}_nldm_*.lib]]
    if {[llength $found] != 5} {
        fail "expected 5 $flavour Liberty files at $kit_corner in $kit_dir, found [llength $found]"
    }
    lappend libraries {*}$found
}
set macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
    require_file $library "Liberty"
    read_liberty $library
}
puts "flat_timing: read [llength $libraries] Liberty files"

# Link the top over the partition's netlist, whose module the top instantiates
read_verilog $slice_netlist
if {$design eq "asu_top"} {
    read_verilog $top_netlist
}
if {![link_design $design]} {
    fail "link_design $design failed"
}
set partitions {}
if {$design eq "asu_top"} {
    foreach cell [get_cells -quiet u_slice*] {
        if {[get_property $cell ref_name] eq "asu_slice"} {
            lappend partitions [get_full_name $cell]
        }
    }
    if {[llength $partitions] != 4} {
        fail "expected 4 partition instances of asu_slice, found [llength $partitions] ($partitions)"
    }
}
puts "flat_timing: linked $design with [llength $partitions] partition instances"

# Annotate every level: the top's own nets, then each partition copy under its instance
proc read_parasitics {} {
    global design top_spef slice_spef partitions
    if {$design eq "asu_top"} {
        read_spef $top_spef
        foreach instance $partitions {
            read_spef -path $instance $slice_spef
        }
    } else {
        read_spef $slice_spef
    }
}
read_parasitics
puts "flat_timing: parasitics read"

# Read the sign-off constraints in func mode against the built tree, then the parasitics again, because
# loads set after the parasitics are timed wrongly until they are read again
set ::env(SIGNOFF_MODE) func
set ::constraint_mode func
set ::clock_tree_built 1

# Count the port budgets from the top's own registers, as sign-off does. Sign-off reads each partition as a hard
# macro, and at_mean_arrival leaves every macro out of the mean clock arrival. Here the partitions' registers are
# leaf cells clocked earlier than the top's, and they would move the clk reference pin 18.7 ps early at FF. Only
# the sta::all_registers call of at_mean_arrival is narrowed. The SDC's own all_registers still returns them all.
proc top_register {pin} {
    global partitions macros
    set instance [$pin instance]
    set name [get_full_name $instance]
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            return 0
        }
    }
    return [expr {[get_property $instance ref_name] ni $macros}]
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    return [lmap pin [all_registers_flat {*}$args] {
        if {![top_register $pin]} continue
        set pin
    }]
}
set read_failed [catch {read_sdc $sdc_file} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$read_failed} {
    fail "$sdc_file did not read: $message"
}
set references [lsort [array names ::clock_arrival::chosen]]
foreach reference $references {
    puts "flat_timing: port budgets of [string map {, " count from "} $reference]"
}

# Time recovery, removal and clock gating as sign-off does
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "flat_timing: constraints read from $sdc_file"

# Count unannotated nets. Drivers that load nothing (the tree's dummy loads, unused macro outputs and
# unread inputs) have no parasitics to read, so only drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count:\n$annotation"
}
set unannotated {}
set floating 0
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
        lappend unannotated $name
    } else {
        incr floating
    }
}
puts "flat_timing: [llength $unannotated] unannotated drivers with loads, $floating without, $partial partially annotated"
foreach name [lrange $unannotated 0 19] {
    puts "flat_timing: unannotated $name"
}

# Report slack of both checks at this corner; the corner's own check is judged
set slack [dict create]
foreach {check side} {setup max hold min} {
    dict set slack $check wns [worst_slack -$side]
    dict set slack $check tns [total_negative_slack -$side]
    dict set slack $check failing [sta::endpoint_violation_count $side]
    puts [format "flat_timing: %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $check \
        [dict get $slack $check wns] [dict get $slack $check tns] [dict get $slack $check failing]]
}
file mkdir $report_dir
report_checks -path_delay [dict get {setup max hold min} $judged] -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $paths_file
report_checks -path_delay [dict get {setup max hold min} $judged] -format end -group_path_count 50 \
    -digits 1 >> $paths_file
puts "flat_timing: worst paths in $paths_file"

# Mean late clock arrival at the registers of each level, which only a flat run can compare
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group $design
    foreach instance $partitions {
        if {[string match $instance/* $name]} {
            set group $instance
        }
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found [dict create]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
            set time [$path arrival]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                dict set found $clock $time
            }
        }
    }
    $paths finish
    dict for {clock time} $found {
        dict lappend arrivals [list $clock $group] $time
    }
}
set arrival_lines {}
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    set line [format "clock_arrival_ps %s %s mean %.1f min %.1f max %.1f registers %d" {*}$key $mean \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] [sta::time_sta_ui [tcl::mathfunc::max {*}$values]] \
        [llength $values]]
    lappend arrival_lines $line
    puts "flat_timing: $line"
}

set failures {}
if {[llength $unannotated] > 0 || $partial > 0} {
    lappend failures "[llength $unannotated] unannotated and $partial partially annotated drivers with loads"
}
if {[dict get $slack $judged wns] < 0} {
    lappend failures [format "%s WNS %.1f ps" $judged [dict get $slack $judged wns]]
}

# Write the summary
set channel [open $summary_file w]
puts $channel "design $design"
puts $channel "corner $corner"
puts $channel "judged $judged"
puts $channel "top_netlist [expr {$design eq "asu_top" ? $top_netlist : "none"}]"
puts $channel "partition_netlist $slice_netlist"
puts $channel "partition_instances [llength $partitions]"
puts $channel "liberty_files [llength $libraries]"
puts $channel "unannotated_drivers [llength $unannotated]"
puts $channel "unloaded_unannotated_drivers $floating"
puts $channel "partially_annotated_drivers $partial"
foreach reference $references {
    puts $channel "port_reference_pin [string map {, " "} $reference]"
}
foreach check {setup hold} {
    puts $channel [format "%s_wns_ps %.1f" $check [dict get $slack $check wns]]
    puts $channel [format "%s_tns_ps %.1f" $check [dict get $slack $check tns]]
    puts $channel "${check}_failing_endpoints [dict get $slack $check failing]"
}
foreach line $arrival_lines {
    puts $channel $line
}
puts $channel "run_time_s [expr {[clock seconds] - $started}]"
puts $channel "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $channel
puts "flat_timing: wrote $summary_file"

foreach failure $failures {
    puts "flat_timing: FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flat_timing: PASS"
