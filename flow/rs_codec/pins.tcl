# SOUTH: devices 0 to 19 from the west, each with its rx symbols, erasure flag and tx symbols,
# then the channel's control pins
set south {}
for {set device 0} {$device < $devices} {incr device} {
  set low [expr {16 * $device}]
  lappend south {*}[bus_bits ch_rx_data $low [expr {$low + 15}]]
  lappend south "ch_rx_erase\[$device\]"
  lappend south {*}[bus_bits ch_tx_data $low [expr {$low + 15}]]
}
lappend south {*}$channel_control
foreach {bus width} $channel_buses {
  lappend south {*}[bus_bits $bus 0 [expr {$width - 1}]]
}
place_pin_row $south $south_layer south $pin_edge_keep [expr {$die_width - $pin_edge_keep}]

# NORTH: bank lane 0, clock, reset and test controls, bank lane 1
set north {}
foreach lane {0 1} {
  foreach name $lane_scalars {
    lappend north "$name\[$lane\]"
  }
  foreach name $lane_queues {
    lappend north {*}[bus_bits $name [expr {5 * $lane}] [expr {5 * $lane + 4}]]
  }
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    foreach name $lane_data {
      lappend north "$name\[$bit\]"
    }
  }
  if {$lane == 0} {
    lappend north {*}$north_middle
  }
}

# Each chain's scan pins sit over the stripe of flops that it stitches
set slice [expr {[llength $north] / $core_chains}]
for {set chain [expr {$core_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set north [linsert $north [expr {$chain * $slice + $slice / 2}] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set north [linsert $north end "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"]
place_pin_row $north $north_layer north $pin_edge_keep [expr {$die_width - $pin_edge_keep}]

# WEST AND EAST: ring in and ring out at one height, so the ring crosses each channel straight
set ring_pitch [expr {3 * $track_pitch_y}]
set ring_bottom [expr {$die_height / 2}]
set west {}
foreach name $west_pins {
  if {$name eq "ring_in_data"} {
    lappend west {*}[bus_bits ring_in_data 0 7]
  } else {
    lappend west $name
  }
}
place_pin_row $west $side_layer west $ring_bottom [expr {$ring_bottom + ([llength $west] - 1) * $ring_pitch}]
set east [concat ring_out_frame [bus_bits ring_out_data 0 7]]
set east_bottom [expr {$ring_bottom + 2 * $ring_pitch}]
place_pin_row $east $side_layer east $east_bottom [expr {$east_bottom + ([llength $east] - 1) * $ring_pitch}]
