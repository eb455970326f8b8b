# Floorplan and scan check
#
# LEVEL=asu_slice|asu_top LEVEL_DIR=build/LEVEL [INPUT=placed.odb] openroad -exit check_floorplan.tcl
# Reads the placed database (default 4_place.odb), the floorplan database for the starting utilization and the
# level's plan. Exits nonzero on any miss and on anything it cannot read.

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set input $level_dir/4_place.odb
if {[info exists ::env(INPUT)] && $::env(INPUT) ne ""} {
    set input $::env(INPUT)
}
set failures 0
set items 0

proc report {verdict item detail} {
    global failures items
    incr items
    if {$verdict ne "PASS"} {
        incr failures
    }
    puts [format "check_floorplan: %-4s %-28s %s" $verdict $item $detail]
}

# Run one check; an error inside it counts as a miss
proc check {item script} {
    if {[catch {uplevel 1 $script} message]} {
        report FAIL $item "cannot check: $message"
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Targets of each level
set targets {
    asu_slice {max_layer M6 supply_layer M6 chains 4 utilization 54.0}
    asu_top {max_layer M7 supply_layer M9 chains 24}
}
if {![dict exists $targets $level]} {
    puts "check_floorplan: FAIL unknown level $level"
    exit 1
}
set target [dict get $targets $level]

# Read the placed database and the plan
if {![file readable $input]} {
    puts "check_floorplan: FAIL cannot read $input"
    exit 1
}
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
if {[catch {source $flow_dir/floorplan/$level.tcl} message]} {
    puts "check_floorplan: FAIL cannot read the plan: $message"
    exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level from $input"

# Starting utilization: synthesized cells and macros over the core, on the floorplan database
check utilization {
    set start_db $level_dir/2_floorplan.odb
    if {![file readable $start_db]} {
        error "no $start_db"
    }
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_db
    set start_block [[$start getChip] getBlock]
    set area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE"} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set start_core [$start_block getCoreArea]
    set percent [expr {100.0 * $area / ([microns [$start_core dx]] * [microns [$start_core dy]])}]
    if {[dict exists $target utilization]} {
        set goal [dict get $target utilization]
        set verdict [expr {abs($percent - $goal) <= 3.0 ? "PASS" : "FAIL"}]
        report $verdict utilization [format "%.1f%% at the start, target %.0f%% +-3" $percent $goal]
    } else {
        report PASS utilization [format "%.1f%% at the start (no target at this level)" $percent]
    }
    odb::dbDatabase_destroy $start
}

# Every instance placed and every macro inside the core
check placement {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    report [expr {$unplaced == 0 ? "PASS" : "FAIL"}] placement "$unplaced unplaced instances"
}

# Macros: in the core, orientation as planned, pins facing the logic, keep-outs clear of cells
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check macro_count {
    report [expr {[llength $macros] == [llength $macro_places] ? "PASS" : "FAIL"}] macro_count \
        "[llength $macros] placed, [llength $macro_places] in the plan"
}
foreach place $macro_places {
    lassign $place master pattern x y orientation
    check "macro $pattern" {
        set matches {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "[llength $matches] instances of $master match"
        }
        set inst [lindex $matches 0]
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        set status [$inst getPlacementStatus]
        set fixed [expr {$status in {FIRM LOCKED COVER}}]
        set oriented [expr {[$inst getOrient] eq $orientation}]
        set verdict [expr {$inside && $fixed && $oriented ? "PASS" : "FAIL"}]
        report $verdict "macro [$inst getName]" \
            "[$inst getOrient] (plan $orientation), $status, [expr {$inside ? "inside" : "outside"} ] the core"
    }
}

# The pin edge of an SRAM must have logic beside it, never the core edge
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "asu_slice"} {
        continue
    }
    check "pins of [$inst getName]" {
        set pin_box ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set box [$iterm getBBox]
            if {$pin_box eq ""} {
                set pin_box [list [$box xMin] [$box xMax]]
            } else {
                set pin_box [list [expr {min([lindex $pin_box 0], [$box xMin])}] [expr {max([lindex $pin_box 1], [$box xMax])}]]
            }
        }
        set box [$inst getBBox]
        if {[lindex $pin_box 0] == [$box xMin]} {
            set side west
            set room [microns [expr {[$box xMin] - [$core xMin]}]]
        } elseif {[lindex $pin_box 1] == [$box xMax]} {
            set side east
            set room [microns [expr {[$core xMax] - [$box xMax]}]]
        } else {
            error "pins on neither vertical edge"
        }
        report [expr {$room >= 10.0 ? "PASS" : "FAIL"}] "pins of [$inst getName]" \
            [format "%s edge, %.1f um of core beside it" $side $room]
    }
}

check keep-outs {
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders 0
    set first ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr intruders
                if {$first eq ""} {
                    set first "[$inst getName] at [$macro getName]"
                }
            }
        }
    }
    report [expr {$intruders == 0 ? "PASS" : "FAIL"}] keep-outs \
        [format "%d cells within %.1f um of a macro %s" $intruders $macro_halo $first]
}

# Register banks inside their bands
foreach band $register_bands {
    lassign $band name pattern left bottom right top
    check "band $name" {
        set members 0
        set outside 0
        foreach inst [$block getInsts] {
            if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
                continue
            }
            incr members
            set box [$inst getBBox]
            if {[microns [$box yMin]] < $bottom - 0.001 || [microns [$box yMax]] > $top + 0.001
                    || [microns [$box xMin]] < $left - 0.001 || [microns [$box xMax]] > $right + 0.001} {
                incr outside
            }
        }
        set verdict [expr {$members > 0 && $outside == 0 ? "PASS" : "FAIL"}]
        report $verdict "band $name" [format "%d registers, %d outside x %.2f to %.2f and y %.2f to %.2f um" \
            $members $outside $left $right $bottom $top]
    }
}

# Pin sides
set side_rules {
    asu_slice {{^l2_ bottom} {.* top}}
    asu_top {{^xbar_ top} {^(clk|rst_n)$ top} {^h left} {^l2s bottom} {^(scan_|test_mode) right}}
}
set side_rules [dict get $side_rules $level]
proc port_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                lappend sides top
            } elseif {[$box yMin] == [$die yMin]} {
                lappend sides bottom
            } elseif {[$box xMin] == [$die xMin]} {
                lappend sides left
            } elseif {[$box xMax] == [$die xMax]} {
                lappend sides right
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}
check "pin sides" {
    set wrong 0
    set first ""
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [string map {\\ {}} [$bterm getName]]
        set expected ""
        foreach rule $side_rules {
            if {[regexp -- [lindex $rule 0] $name]} {
                set expected [lindex $rule 1]
                break
            }
        }
        set sides [port_side $bterm]
        dict incr counts $expected
        if {$sides ne $expected} {
            incr wrong
            if {$first eq ""} {
                set first "$name on '$sides', expected $expected"
            }
        }
    }
    report [expr {$wrong == 0 ? "PASS" : "FAIL"}] "pin sides" "$wrong ports off their edge $first ([dict get $counts top] north, [dict get $counts bottom] south)"
}
if {$level eq "asu_top"} {
    check "clock pins" {
        set centre [expr {([$die xMin] + [$die xMax]) / 2}]
        foreach name {clk rst_n} {
            set box [[$block findBTerm $name] getBBox]
            set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]]
            report [expr {$offset <= 5.0 ? "PASS" : "FAIL"}] "pin $name" [format "%.2f um from the north centre" $offset]
        }
    }
}

# Routing layers: the plan's limit, the pins under it, and nothing but supply above it
check "routing layers" {
    set max_layer [dict get $target max_layer]
    set max_level [[$tech findLayer $max_layer] getRoutingLevel]
    set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
    report [expr {$max_routing_layer eq $max_layer ? "PASS" : "FAIL"}] "signal layer limit" "plan $max_routing_layer, target $max_layer"
    set high_pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $max_level} {
                    incr high_pins
                }
            }
        }
    }
    set high_wires 0
    set high_supply 0
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                set routing_level [$layer getRoutingLevel]
                if {!$supply && $routing_level > $max_level} {
                    incr high_wires
                }
                if {$supply && $routing_level > $supply_level} {
                    incr high_supply
                }
            }
        }
        set wire [$net getWire]
        if {!$supply && $wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {[[$decoder getLayer] getRoutingLevel] > $max_level} {
                    incr high_wires
                }
            }
        }
    }
    report [expr {$high_pins == 0 ? "PASS" : "FAIL"}] "signal pins" "$high_pins pin shapes above $max_layer"
    report [expr {$high_wires == 0 ? "PASS" : "FAIL"}] "signal wires" "$high_wires signal shapes above $max_layer"
    report [expr {$high_supply == 0 ? "PASS" : "FAIL"}] "supply layers" "$high_supply supply shapes above [dict get $target supply_layer]"
}

# Partition abstract at the top: nothing of it above M6
if {$level eq "asu_top"} {
    check "partition abstract" {
        set master [[ord::get_db] findMaster asu_slice]
        set highest 0
        foreach obstruction [$master getObstructions] {
            set highest [expr {max($highest, [[$obstruction getTechLayer] getRoutingLevel])}]
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
        set limit [[$tech findLayer M6] getRoutingLevel]
        report [expr {$highest <= $limit ? "PASS" : "FAIL"}] "partition abstract" "highest layer M$highest"
    }

    # Partitions in a row on the south edge, channels at most 12 um and free of cells
    check channels {
        set slices [lsort -integer -index 1 [lmap inst $macros {
            if {[[$inst getMaster] getName] ne "asu_slice"} { continue }
            list $inst [[$inst getBBox] xMin]
        }]]
        if {[llength $slices] != 4} {
            error "[llength $slices] partitions placed"
        }
        set rows [lsort -unique [lmap entry $slices { [[lindex $entry 0] getBBox] yMin }]]
        set orients [lsort -unique [lmap entry $slices { [lindex $entry 0] getOrient }]]
        report [expr {[llength $rows] == 1 && $orients eq "R0" ? "PASS" : "FAIL"}] "partition row" \
            "[llength $rows] row(s) at y [lmap row $rows {microns $row}], orientation $orients"
        for {set index 0} {$index < 3} {incr index} {
            set left [[lindex $slices $index 0] getBBox]
            set right [[lindex $slices [expr {$index + 1}] 0] getBBox]
            set gap [microns [expr {[$right xMin] - [$left xMax]}]]
            set cells 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                    continue
                }
                set box [$inst getBBox]
                if {[$box xMax] > [$left xMax] && [$box xMin] < [$right xMin] && [$box yMax] > [$left yMin] && [$box yMin] < [$left yMax]} {
                    incr cells
                }
            }
            set verdict [expr {$gap > 0 && $gap <= 12.0 && $cells == 0 ? "PASS" : "FAIL"}]
            report $verdict "channel $index" [format "%.3f um, %d cells in it" $gap $cells]
        }
    }
}

# Scan chains: follow each scan_in port through buffers, flops and partitions to its scan_out port
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc output_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
# Pass an AND gate only when its other inputs come from test_mode, directly or through buffers
proc opened_by_test_mode {inst load} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $load} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL" && [$net getBTerms] eq ""} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || [lmap bterm [$net getBTerms] {$bterm getName}] ne "test_mode"} {
            return 0
        }
    }
    return 1
}

# Find the next chain element behind a net, through any tree of buffers, inverters and test-mode gates
proc scan_successor {net} {
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
        set next_frontier {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                set name [string map {\\ {}} [$bterm getName]]
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* $name]} {
                    return [list port $name]
                }
            }
            foreach iterm [next_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$master eq "asu_slice" && [regexp {^scan_in\[([0-9])\]$} $pin -> index]} {
                    return [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
                }
                if {[string match SDF* $master] && $pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]
                    || ([string match AND* $master] && [opened_by_test_mode $inst $iterm])} {
                    lappend next_frontier {*}[output_net $inst]
                }
            }
        }
        set frontier $next_frontier
    }
    return {}
}

proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set visited [dict create]
    while {$net ne "NULL"} {
        lassign [scan_successor $net] kind item
        switch $kind {
            port {
                return [list [expr {$item eq "scan_out\[$chain\]"}] $flops "ends at $item"]
            }
            block {
                set net $item
            }
            flop {
                if {[dict exists $visited [$item getName]]} {
                    return [list 0 $flops "loops back to [$item getName]"]
                }
                dict set visited [$item getName] 1
                incr flops
                set net [lindex [output_net $item] 0]
            }
            default {
                return [list 0 $flops "stops after $flops flops"]
            }
        }
    }
    return [list 0 $flops "open net after $flops flops"]
}
check "scan chains" {
    set expected [dict get $target chains]
    set complete 0
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [string map {\\ {}} [$bterm getName]] -> chain]} {
            continue
        }
        lassign [trace_chain $block $chain] ok flops detail
        if {$ok} {
            incr complete
            lappend lengths $flops
        } else {
            report FAIL "chain $chain" $detail
        }
    }
    report [expr {$complete == $expected ? "PASS" : "FAIL"}] "scan chains" \
        "$complete complete of $expected, own flops per chain [lsort -integer $lengths]"
}

puts "check_floorplan: $items items, $failures failed"
if {$failures > 0} {
    exit 1
}
