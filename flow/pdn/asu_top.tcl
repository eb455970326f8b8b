# Top grid

# Supply nets, partitions and SRAMs included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance, which the platform leaves out and the flow's drop analysis needs. Sign-off
# ignores it and reads 0.401 ohm/sq on M7, M8 and M9 alike.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Read the core, the partition row and the first pair of partition supply pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set slice0 [$block findInst u_slice0]
set slice1 [$block findInst u_slice1]
set slice_width [expr {[[$slice0 getMaster] getWidth] / double($dbu)}]
set slice_pitch [expr {([[$slice1 getBBox] xMin] - [[$slice0 getBBox] xMin]) / double($dbu)}]
set slice_centre [expr {[[$slice0 getBBox] xMin] / double($dbu) + $slice_width / 2}]
set pin_y {}
foreach net {VDD VSS} {
    set lowest {}
    foreach mpin [[[$slice0 getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$lowest eq "" || $centre < $lowest} {
                set lowest $centre
            }
        }
    }
    lappend pin_y [expr {[[$slice0 getBBox] yMin] / double($dbu) + $lowest}]
}
set pin_pair_middle [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]

# Straddle each partition's centre line with a VDD and a VSS M7 strap, because drop analysis draws a
# partition's current at the centre of each of its M6 supply pins
set m7_width 0.544
set m7_pair_offset [expr {($m7_width + 0.072) / 2}]

# Lay a VSS and VDD M8 pair beside each pair of partition pins: 1.7 um straps 1.0 um apart, the widest
# that fit twice in the 5.4 um pin pitch
set m8_width 1.7
set m8_pitch 5.4
set m8_first [expr {$pin_pair_middle - 0.5 - $m8_width / 2}]
while {$m8_first - $m8_pitch - $m8_width / 2 >= $core_bottom} {
    set m8_first [expr {$m8_first - $m8_pitch}]
}

# Centre a VDD and VSS M9 pair on each partition's centre line: 2.0 um straps (the deck's widest) 1.0 um
# apart, 36 pairs to a partition pitch
set m9_width 2.0
set m9_pitch [expr {$slice_pitch / 36}]
if {$m9_pitch < 2 * ($m9_width + 1.0)} {
    error "pdn: an M9 pitch of $m9_pitch um leaves less than 1.0 um between straps"
}
set m9_first [expr {$slice_centre - 0.5 - $m9_width / 2}]
while {$m9_first - $m9_pitch - $m9_width / 2 >= $core_left} {
    set m9_first [expr {$m9_first - $m9_pitch}]
}
puts [format "pdn: partition pins at y %.3f and %.3f, M8 from y %.3f, M9 from x %.3f at a %.3f um pitch" \
    {*}$pin_y $m8_first $m9_first $m9_pitch]

# Rails and straps up to M9, where the bumps land
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch \
    -offset [expr {$m8_first - $core_bottom}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch \
    -offset [expr {$m9_first - $core_left}] -starts_with POWER

# Add M5 pairs beside each request-buffer bank's pin edge, where the bank's write registers sit. Their rails
# end at the bank, so the core straps feed them from one side only: run r22 dropped 3.17% of VSS beside
# bank 2's pins, and 2.64% of VDD at the last cell of a row there. A pair goes at the east end of the band and
# one in its middle, unless a core pair already lies within 1 um.
set bank_pairs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![string match u_request_buffer* [$inst getName]]} {
        continue
    }
    set pin_edge [expr {[[$inst getBBox] xMin] / double($dbu)}]
    foreach x [list [expr {$pin_edge - 2.4}] [expr {$pin_edge - 7.0}]] {
        set core_offset [expr {fmod($x - $core_left - 0.3, 10.8)}]
        if {$core_offset < 1.0 || $core_offset > 10.8 - 1.0 - 0.192} {
            continue
        }
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
            -offset [expr {$x - $core_left}] -number_of_straps 1
        incr bank_pairs
    }
}
puts "pdn: $bank_pairs M5 pairs beside the request-buffer banks' pin edges"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default arrays, which break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M6 supply pins from M7: straps at 10.8 um as in the core, clear of the centre line,
# and the centre pair. A partition grid replaces the core's M7 over the partition.
set slice_m7_first [expr {$slice_width / 2 - $m7_pair_offset - 5.4}]
while {$slice_m7_first - 10.8 - $m7_width / 2 >= 0} {
    set slice_m7_first [expr {$slice_m7_first - 10.8}]
}
define_pdn_grid -name slice -macro -cells asu_slice -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing 0.072 -pitch 10.8 -offset $slice_m7_first \
    -starts_with POWER
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing 0.072 -pitch $slice_width \
    -offset [expr {$slice_width / 2 - $m7_pair_offset}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# SRAM supply pins are horizontal M4 bars over the whole macro: cross them with M5 straps. The halo stays
# under the 2 um row keep-out, so the core straps still reach the first rail above and below the macro.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The op-table macros draw 10 mA each at the centre of their M4 pins, 8.4 um wide: give them M5 at 1.35 um,
# M6 at 3.072 um and a pair of M7 straps on the centre line. The two abut, so their grids have no side halo.
set optable_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
define_pdn_grid -name optable -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {0.0 1.0 0.0 1.0} \
    -grid_over_boundary
add_pdn_stripe -grid optable -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid optable -layer M6 -width 0.288 -spacing 0.096 -pitch 3.072 -offset 0.5
add_pdn_stripe -grid optable -layer M7 -width $m7_width -spacing 0.072 -pitch $optable_width \
    -offset [expr {$optable_width / 2 - $m7_pair_offset}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid optable -layers {M4 M5}
add_pdn_connect -grid optable -layers {M5 M6}
add_pdn_connect -grid optable -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid optable -layers {M7 M8}
