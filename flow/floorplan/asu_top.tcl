# Top plan

# Rows, sites and the M5 track pitch, whose common multiple (0.432 um) keeps the partitions' pins on the
# top's tracks and their edges on its sites
set row_height 0.27
set site_width 0.054
set block_grid 0.432

# Partition size from its abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster asu_slice]
if {$slice_master eq "NULL"} {
    error "floorplan: no asu_slice abstract loaded"
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Put the four partitions in a row along the south edge, flush with the core's west and east edges, with
# channels of about 10 um that hold no cells
set channel_target 10.0
set slice_pitch [expr {ceil(($slice_width + $channel_target) / $block_grid) * $block_grid}]
set channel [expr {$slice_pitch - $slice_width}]
set core_left [expr {3 * $block_grid}]
set core_bottom [expr {4 * $row_height}]
set core_width [expr {3 * $slice_pitch + $slice_width}]

# Keep a band of 28 rows under the partitions for the L2 port buffers; the partitions' 2 um keep-out
# sits above it
set macro_halo 2.0
set band_rows 28
set slice_y [expr {ceil(($core_bottom + $band_rows * $row_height + $macro_halo) / $block_grid) * $block_grid}]
set slice_top [expr {$slice_y + $slice_height}]

# Make the strip above the partitions about 140 um high, set by the butterfly wiring rather than by area
set strip_height 140.0
set core_rows [expr {int(ceil(($slice_top + $strip_height - $core_bottom) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_centre [expr {$die_width / 2}]

# The top routes signals on M2 to M7, and M8 and M9 carry only power
set min_routing_layer M2
set max_routing_layer M7

# Place the partitions, request-buffer macro k low in the strip above partition k with its pins (west
# edge of the master) facing the operand pins of the partition, and the two op table macros back to back
# at the centre with their pins facing out to the splitter and the merge
set buffer_x_offset [expr {0.47 * $slice_width}]
set buffer_y [expr {$slice_top + $macro_halo + 8.0}]
set op_table_y [expr {$slice_top + ($core_top - $slice_top - 33.6) / 2}]
set macro_places {}
for {set slice 0} {$slice < 4} {incr slice} {
    set slice_x [expr {$core_left + $slice * $slice_pitch}]
    lappend macro_places [list asu_slice "^u_slice$slice\$" $slice_x $slice_y R0]
    lappend macro_places [list fakeram7_64x256 "gen_bank\\\[$slice\\\]" \
        [expr {$slice_x + round($buffer_x_offset / $site_width) * $site_width}] $buffer_y R0]
}
lappend macro_places [list fakeregfile_128x64 {gen_half\[0\]} [expr {$die_centre - 8.36}] $op_table_y R0]
lappend macro_places [list fakeregfile_128x64 {gen_half\[1\]} $die_centre $op_table_y MY]

# Drop row pieces shorter than 14 um, which would get no tap, and keep cells out of the channels
set row_min_width 14.0
set placement_blockages {}
for {set slice 0} {$slice < 3} {incr slice} {
    set channel_x [expr {$core_left + $slice * $slice_pitch + $slice_width}]
    lappend placement_blockages [list $channel_x $slice_y [expr {$channel_x + $channel}] $slice_top]
}

# Pins: crossbar sector s above partition s, lane by lane with each lane's mask bit, request bit and
# return bit side by side; the narrow crossbar ports at the centre with clk and rst_n in the middle;
# AHB-Lite on the west edge and the test ports on the east edge, both above the partitions; every L2
# port of the top right under the partition pin that it feeds
set pin_layers {top M5 bottom M5 left M4 right M4}
set control_span 20.0
set request_control {xbar_req_valid xbar_req_addr xbar_req_opcode xbar_req_tag xbar_req_credit}
set return_control {xbar_rsp_credit xbar_rsp_valid xbar_rsp_status xbar_rsp_tag}
set ahb_ports {
    hclk hresetn hsel htrans hwrite hsize hburst hprot hmastlock hready haddr hwdata hreadyout hresp hrdata
}
set pin_groups {}
set sector_spans [dict create]
for {set sector 0} {$sector < 4} {incr sector} {
    set from [expr {$core_left + $sector * $slice_pitch}]
    set to [expr {$from + $slice_width}]
    if {$sector == 1} {
        set to [expr {$die_centre - $control_span}]
    }
    if {$sector == 2} {
        set from [expr {$die_centre + $control_span}]
    }
    lappend pin_groups [list top $from $to lanes {xbar_req_mask 1 xbar_req_data 32 xbar_rsp_data 32} \
        [list [expr {8 * $sector}] [expr {8 * $sector + 7}]]]
    dict set sector_spans $sector [list $from $to]
}

# Keep each sector's crossbar request and return registers, and its lanes' mask registers, in a 12 um band
# right under its pins, because the crossbar leaves them 361 ps for the pin, a port buffer and the wire. One
# band across the die let a register settle 300 um from its pin, and the mask registers outside the bands
# missed by 150 ps after the tree in a trial of run r13.
set north_band 12.0
set register_bands {}

# Return the bit indices of word k of a flattened array of words of the given width
proc word_bits {word width} {
    set bits {}
    for {set bit [expr {$width * $word}]} {$bit < $width * ($word + 1)} {incr bit} {
        lappend bits $bit
    }
    return $bits
}

dict for {sector span} $sector_spans {
    set bits [word_bits $sector 256]
    set lanes [word_bits $sector 8]
    lappend register_bands [list north_sector$sector \
        "^u_(?:(?:ingress\\.request_data|return\\.xbar_rsp_data)\\\[(?:[join $bits |])\\\]|ingress\\.mask\\\[(?:[join $lanes |])\\\])_reg\$" \
        [lindex $span 0] [expr {$core_top - $north_band}] [lindex $span 1] $core_top]
}

# Keep each request-buffer bank's write registers in a band beside the bank's pins, so that the bank can be
# clocked ahead of them. Their data cross the die from the north bands in the cycle before, where the bank
# itself had to be clocked after the north bands to meet setup (runs r18 and r19). Synthesis flattens the
# per-bank arrays, so bank k holds data bits 256k to 256k+255 and entry bits 6k to 6k+5.
set bank_band 8.0
set bank_gap 1.08
set bank_height 46.8
for {set slice 0} {$slice < 4} {incr slice} {
    set bank_x [expr {$core_left + $slice * $slice_pitch + round($buffer_x_offset / $site_width) * $site_width}]
    set data_bits [word_bits $slice 256]
    set entry_bits [word_bits $slice 6]
    lappend register_bands [list bank_write$slice \
        "^u_request_buffer\\.(?:write_data_q\\\[(?:[join $data_bits |])\\\]|write_entry_q\\\[(?:[join $entry_bits |])\\\]|write_q\\\[$slice\\\])_reg\$" \
        [expr {$bank_x - $macro_halo - $bank_gap - $bank_band}] $buffer_y [expr {$bank_x - $macro_halo - $bank_gap}] \
        [expr {$buffer_y + $bank_height}]]
}

lappend pin_groups [list top [expr {$die_centre - $control_span}] [expr {$die_centre - 1.0}] list $request_control]
lappend pin_groups [list top [expr {$die_centre - 1.0}] [expr {$die_centre + 1.0}] list {clk rst_n}]
lappend pin_groups [list top [expr {$die_centre + 1.0}] [expr {$die_centre + $control_span}] list $return_control]
lappend pin_groups [list left [expr {$slice_top + 10.0}] [expr {$core_top - 10.0}] list $ahb_ports]
lappend pin_groups [list right [expr {$slice_top + 10.0}] [expr {$slice_top + 20.0}] list {scan_en test_mode}]
lappend pin_groups [list right [expr {$slice_top + 20.0}] [expr {$core_top - 10.0}] lanes {scan_in 1 scan_out 1} {16 23}]

# Each partition's four chains enter and leave next to it, since half a period does not cross the die: in
# the channel east of partitions 0 to 2 on the south edge, and on the east edge beside partition 3
for {set slice 0} {$slice < 3} {incr slice} {
    set channel_x [expr {$core_left + $slice * $slice_pitch + $slice_width}]
    lappend pin_groups [list bottom [expr {$channel_x + 1.0}] [expr {$channel_x + $channel - 1.0}] \
        lanes {scan_in 4 scan_out 4} [list $slice $slice]]
}
lappend pin_groups [list right [expr {$slice_y + 2.0}] [expr {$slice_top - 2.0}] lanes {scan_in 4 scan_out 4} {3 3}]
lappend pin_groups [list bottom 0 0 under [list {^l2s([0-9])_(.*)$} {u_slice\1} {l2_\2}]]
