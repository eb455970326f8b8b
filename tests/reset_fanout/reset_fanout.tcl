# Reset fan-out check

proc fail {message} {
    puts "reset_fanout: FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Settings
set build_dir [setting BUILD_DIR build]
set kit_dir [setting KIT_DIR $build_dir/kit]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set design [setting DESIGN asu_top]
set netlist [setting NETLIST $build_dir/asu_top/6_final.v]
set partition_netlist [setting PARTITION_NETLIST $build_dir/asu_slice/6_final.v]
set synchronizer_file [setting SYNCHRONIZERS $build_dir/asu_top/synchronizers.txt]
set reset_port [setting RESET_PORT rst_n]
set reset_stages [setting RESET_STAGES {u_reset.stage_rst_n_reg u_reset.core_rst_n_reg u_reset.slice_rst_n_reg}]
puts "reset_fanout: $design from $netlist, reset $reset_port"

# Read one corner's cells and the macros, then the netlists
foreach path [list $netlist $synchronizer_file] {
    if {![file isfile $path]} {
        fail "missing $path"
    }
}
set libraries [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_SS_nldm_*.lib]]
if {[llength $libraries] != 15} {
    fail "expected 15 SS Liberty files in $kit_dir, found [llength $libraries]"
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
if {$design eq "asu_top"} {
    if {![file isfile $partition_netlist]} {
        fail "missing $partition_netlist"
    }
    read_verilog $partition_netlist
}
read_verilog $netlist
if {![link_design $design]} {
    fail "link_design $design failed"
}

# Read the synchronizer stages; a first stage may take an asynchronous signal
set first_stages {}
set channel [open $synchronizer_file]
foreach name [split [read $channel] \n] {
    if {[string match *first_stage_reg [string trim $name]]} {
        dict set first_stages [string trim $name] 1
    }
}
close $channel
puts "reset_fanout: [dict size $first_stages] synchronizer first stages listed"

# Find the registers whose asynchronous set or clear the reset reaches
set port [get_ports -quiet $reset_port]
if {$port eq ""} {
    fail "no port $reset_port"
}
set cleared {}
foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
        dict set cleared [get_full_name $cell] $cell
    }
}
if {![dict size $cleared]} {
    fail "$reset_port clears no register"
}
puts "reset_fanout: $reset_port clears [dict size $cleared] registers: [join [lsort [dict keys $cleared]] {, }]"

# Follow each cleared register's outputs to the next registers, ports and macro pins. Each must be cleared
# by the same reset, be a synchronizer's first stage or be a listed reset stage, since any other register
# can take the assertion on either side of an edge apart from its neighbours.
set misses {}
set checked 0
dict for {name cell} $cleared {
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        incr checked
        set cells [get_cells -quiet -of_objects $pin]
        if {![llength $cells]} {
            lappend misses "$name reaches port [get_full_name $pin]"
            continue
        }
        set load [get_full_name $cells]
        if {[dict exists $cleared $load] || [dict exists $first_stages $load] || $load in $reset_stages} {
            continue
        }
        lappend misses "$name reaches [get_full_name $pin]"
    }
}
puts "reset_fanout: $checked endpoints behind the cleared registers"
if {[llength $misses]} {
    foreach miss [lrange [lsort -unique $misses] 0 19] {
        puts "reset_fanout: miss: $miss"
    }
    fail "[llength [lsort -unique $misses]] endpoints take an asynchronous clear without a synchronizer"
}
puts "reset_fanout: PASS"
