# Supply wiring dump for the drop map

foreach name {INPUT OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "drop_map: FAIL: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(INPUT)] || [file size $::env(INPUT)] == 0} {
    puts "drop_map: FAIL: final database $::env(INPUT) is missing or empty"
    exit 1
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT).tmp w]

# Write the die and the macro outlines
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "inst [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Write the supply straps above the cell rows
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "drop_map: FAIL: no net $net_name in $::env(INPUT)"
        exit 1
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M1 M2}} {
                puts $out "wire $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                incr count
            }
        }
    }
    puts "drop_map: $net_name has $count strap shapes"
}

close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "drop_map: wrote $::env(OUTPUT)"
