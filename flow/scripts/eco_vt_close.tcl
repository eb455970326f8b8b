# Closing step at the top: a faster flavour for cells on the paths that the ECO's routing leaves under the
# setup margin at SS
#
# The flavours of a cell differ only in their threshold-voltage layers, so a swap keeps every wire as routed
# and the extracted parasitics stay true. The ECO's own repair times each net that it changes without its
# wire until the next round is routed: in run r24 its second round buffered two nets on the return crossbar
# for slew, read +15.1 ps after its repair and -52.0 ps once the round was routed and extracted. This step
# changes no net, so it needs no routing.

source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(INPUT)] || $::env(INPUT) eq "" || ![info exists ::env(OUTPUT)] || $::env(OUTPUT) eq ""} {
    error "close: INPUT and OUTPUT are not set"
}
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports
set_thread_count [expr {min($::env(NUM_THREADS), 4)}]

# Setup margin at SS, for the difference between this session's timing and sign-off's (run r22: +12.3 ps at
# the finishing stage, +10.4 ps at sign-off), and the hold floor at FF that no swap may cross
set setup_margin 10.0
set hold_floor 5.0

# Extract in a session of its own, as the ECO does, and read the wires at both corners
set spef_file $level_dir/6_close_input.spef
exec env INPUT=$::env(INPUT) SPEF=$spef_file openroad -no_init -no_splash -exit \
    -threads [expr {min($::env(NUM_THREADS), 4)}] $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
proc read_wires {spef_file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
}
read_wires $spef_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $flow_dir/scripts/timing_procs.tcl
set before [slack_summary]
foreach entry $before {
    puts [format "close: extracted %s %s WNS %.1f ps TNS %.1f ps" {*}$entry]
}

# Return the next faster flavour of a master on the approved list, or an empty string
proc faster_master {master} {
    global dont_use_cells
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set name $stem[dict get {R L L SL} $flavour]
    if {[lsearch -exact $dont_use_cells $name] >= 0} {
        return ""
    }
    set faster [[ord::get_db] findMaster $name]
    return [expr {$faster eq "NULL" ? "" : $faster}]
}

# Return the worst slack in ps of the paths to an endpoint at SS, and of the hold paths through a pin at FF
proc endpoint_setup {endpoint} {
    set paths [find_timing_paths -to $endpoint -scenes slow -path_delay max]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
proc hold_through {pin} {
    set paths [find_timing_paths -through $pin -scenes fast -path_delay min]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# Return the combinational cells of an endpoint's worst path at SS, with their output pins
proc path_cells {endpoint} {
    set path [lindex [find_timing_paths -to $endpoint -scenes slow -path_delay max] 0]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
            continue
        }
        lappend cells [list $inst $pin]
    }
    return $cells
}

# Swap the cells of each path under the margin to a faster flavour one at a time, from the endpoint backwards
# where the late stages carry the most wire, and keep a swap only where the endpoint gains and no hold path
# through the cell falls under the floor (or under its own slack, where that was already lower)
set swaps {}
set rejected 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set endpoints [lmap path [find_timing_paths -scenes slow -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $setup_margin] {get_property $path endpoint}]
    if {![llength $endpoints]} {
        break
    }
    puts "close: pass $pass, [llength $endpoints] endpoints under $setup_margin ps at SS"
    set gained 0
    foreach endpoint $endpoints {
        set name [get_full_name $endpoint]
        set start [endpoint_setup $endpoint]
        set slack $start
        foreach entry [lreverse [path_cells $endpoint]] {
            if {$slack >= $setup_margin} {
                break
            }
            lassign $entry inst pin
            set master [$inst getMaster]
            set faster [faster_master $master]
            if {$faster eq ""} {
                continue
            }
            set hold_before [hold_through $pin]
            $inst swapMaster $faster
            set next [endpoint_setup $endpoint]
            set hold_after [hold_through $pin]
            if {$next >= $slack + 0.5 && $hold_after >= min($hold_floor, $hold_before)} {
                lappend swaps [list [$inst getName] [$master getName] [$faster getName] $name]
                set slack $next
            } else {
                $inst swapMaster $master
                incr rejected
            }
        }
        if {$slack > $start} {
            incr gained
        }
        puts [format "close: %s setup %.1f to %.1f ps at SS" $name $start $slack]
    }

    # Read the extracted wires again, in case a swap took a net's parasitics out of the timer's view; the
    # swaps change no net, so the file is still true
    read_wires $spef_file
    if {!$gained} {
        break
    }
}

set after [slack_summary]
foreach entry $after {
    puts [format "close: after the swaps %s %s WNS %.1f ps TNS %.1f ps" {*}$entry]
}

# Report each swap, and the slack before and after
set channel [open $reports/close.txt w]
puts $channel "# Slack with extracted parasitics (ps), before and after the swaps to faster flavours"
puts $channel [format "%-8s %-6s %11s %12s %10s %12s" corner check wns_before tns_before wns tns]
foreach entry_before $before entry_after $after {
    lassign $entry_before corner check wns_before tns_before
    lassign $entry_after - - wns tns
    puts $channel [format "%-8s %-6s %11.1f %12.1f %10.1f %12.1f" $corner $check $wns_before $tns_before $wns $tns]
}
puts $channel "\ncells_swapped [llength $swaps]"
puts $channel "swaps_rejected $rejected"
foreach swap $swaps {
    puts $channel [format "swap %s %s -> %s (path to %s)" {*}$swap]
}
close $channel
puts "close: [llength $swaps] cells given a faster flavour, $rejected trials taken back"

write_db $::env(OUTPUT)
puts "close: wrote $::env(OUTPUT), report in $reports/close.txt"
