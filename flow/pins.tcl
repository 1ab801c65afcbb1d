# -----------------------------------------------------------------------------
# pins.tcl    Pin order and sides of rance_rwe
# -----------------------------------------------------------------------------

proc bus {name high} {
    set bits {}
    for {set i 0} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Order along each edge, from south to north and from west to east
set pin_order(west) [concat ingress_valid ingress_ready ingress_last \
                         [bus ingress_hdr 63] [bus ingress_be 31] [bus ingress_data 255]]
set pin_order(east) [concat [bus egress_data 255] [bus egress_desc 127] \
                         egress_first egress_last egress_valid egress_ready \
                         ack_valid ack_ready [bus ack_data 63]]
set pin_order(read_desc)  [concat read_desc_valid read_desc_ready [bus read_desc_data 127]]
set pin_order(completion) [concat completion_valid completion_ready [bus completion_data 127]]
set pin_order(south) [concat pcie_rst_n pcie_clk [bus scan_in 15] scan_en [bus scan_out 15] \
                          core_clk core_rst_n]

# Stretches of the north and south edges follow the macros below them.
set read_desc_span  [list $pending_x [expr {$pending_x + $pending_span}]]
set completion_span [list [expr {$pending_x + $pending_span}] [expr {$die_width - 1.0}]]
set south_span      [list $protection_east $beat_west]

set_io_pin_constraint -pin_names $pin_order(west) -region left:* -group -order
set_io_pin_constraint -pin_names $pin_order(east) -region right:* -group -order
set_io_pin_constraint -pin_names $pin_order(read_desc) \
    -region "top:[join $read_desc_span -]" -group -order
set_io_pin_constraint -pin_names $pin_order(completion) \
    -region "top:[join $completion_span -]" -group -order
# A south group at fixed places is placed first, and the pin placer leaves it.
if {$south_pin_start eq ""} {
    set_io_pin_constraint -pin_names $pin_order(south) \
        -region "bottom:[join $south_span -]" -group -order
} else {
    set x $south_pin_start
    foreach pin $pin_order(south) {
        place_pin -pin_name $pin -layer $pin_layer(south) -location [list $x 0.042] -pin_size {0.024 0.084}
        set x [expr {$x + $south_pin_pitch}]
    }
}

place_pins -hor_layers $pin_layer(west) -ver_layers $pin_layer(north) -corner_avoidance 1.0 \
    -min_distance 4 -min_distance_in_tracks \
    -write_pin_placement $build_dir/pin_order.txt
