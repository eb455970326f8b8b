# Hand-off views

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set view_corner $::env(VIEW_CORNER)
set final_db $::env(INPUT)
set final_dir [file dirname $final_db]
set views_dir $level_dir/views
set_thread_count [expr {min($::env(NUM_THREADS), 4)}]
file mkdir $views_dir

# Write the parasitics, abstract, netlist, GDS and constraints
if {$view_corner eq "all"} {
    read_db $final_db
    set block [ord::get_db_block]

    # Extract once, since the kit has one set of extraction rules for every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/$level.spef

    # Write the abstract, with pin access cut into its obstructions, and the netlist without fill, decap and
    # tap cells
    source [file join [file dirname [info script]] abstract_obs.tcl]
    write_partition_abstract $views_dir/$level.lef
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $views_dir/$level.v

    # Copy the GDS and the constraints
    if {![file exists $final_dir/6_final.gds]} {
        error "views: $final_dir/6_final.gds is missing"
    }
    file copy -force $final_dir/6_final.gds $views_dir/$level.gds
    file copy -force $::env(SDC_FILE) $views_dir/$level.sdc

    foreach view [list $level.spef $level.lef $level.v $level.gds $level.sdc] {
        if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
            error "views: $views_dir/$view was not written"
        }
        puts "views: wrote $views_dir/$view"
    }
    exit
}

# Read the cells and macros of this corner alone. With several corners loaded, the fast view would get
# the slow corner's clock-to-output.
set kit_corner [dict get {slow SS fast FF typical TT} $view_corner]
foreach flavour {R L SL} {
    foreach library [lsort [glob $kit_dir/asap7sc7p5t_*_${flavour}VT_${kit_corner}_nldm_*.lib]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$level eq "asu_top"} {
    read_liberty $build_dir/asu_slice/views/asu_slice_$view_corner.lib
}
read_db $final_db
read_spef $views_dir/$level.spef

# Read the functional constraints against the extracted tree. Port drivers are left out, because the model
# would count the driving cell into every arc.
set ::constraint_mode func
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set model $views_dir/${level}_$view_corner.lib
write_timing_model -library_name ${level}_$view_corner -cell_name $level $model
if {![file exists $model]} {
    error "views: $model was not written"
}
puts "views: wrote $model"

# Report the rising clock-to-output range of the model at its smallest load, to compare the corners
set channel [open $model r]
set text [read $channel]
close $channel
set delays {}
foreach {match values} [regexp -all -inline \
        {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([^",]*)} $text] {
    lappend delays $values
}
if {![llength $delays]} {
    error "views: $model has no clock-to-output arc"
}
puts [format "views: %s clock-to-output %.1f to %.1f ps over %d arcs" $view_corner \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [llength $delays]]

# Give the top the mean insertion delay of this corner at the register clock pins, macros left out, as the
# model above carries it. The finishing stage measures with the clock port's driving cell, which added
# 28 ps at SS on run r20a's partition and put its registers that much after the top's in flat timing.
if {$view_corner in {slow fast}} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*(clock prop)*" [$path tag]]} {
                set time [expr {[$path arrival] * 1e12}]
                if {$arrival eq "" || $time > $arrival} {
                    set arrival $time
                }
            }
        }
        $paths finish
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "views: no propagated clock arrival at any register"
    }
    set insertion [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    set clock_file $views_dir/${level}_${view_corner}_clock.txt
    set channel [open $clock_file w]
    puts $channel "insertion_mean_ps $insertion"
    close $channel
    puts "views: wrote $clock_file ($insertion ps over [llength $arrivals] registers)"
}
