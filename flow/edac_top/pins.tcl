proc pin_center {master pin_name} {
  set mterm [$master findMTerm $pin_name]
  set box [$mterm getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]]
}

# SOUTH: each channel pin straight below its partition pin, so the order is the partition's
set codec_cell [$db findMaster $codec_master]
foreach item $codecs {
  lassign $item channel inst
  foreach mterm [$codec_cell getMTerms] {
    set name [$mterm getName]
    if {![string match ch_* $name]} {
      continue
    }
    lassign [pin_center $codec_cell $name] x y layer
    set x [expr {[lindex $codec_x $channel] + $x}]
    place_pin -pin_name ch${channel}_[string range $name 3 end] -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}

# SPINE: host streams, clock and reset between channels 1 and 2. There are more pins than
# Metal2 tracks in the spine, so neighbours alternate between Metal2 and Metal4.
set spine_west [expr {[lindex $codec_x 1] + $codec_width + $spine_keep}]
set spine_east [expr {[lindex $codec_x 2] - $spine_keep}]
set pairs [expr {([llength $host_pins] + 1) / 2}]
set step [expr {($spine_east - $spine_west) / ($pairs - 1)}]
if {$step < $track_pitch_x} {
  error "pins: [llength $host_pins] host pins do not fit the spine"
}
set index 0
foreach pin $host_pins {
  set x [snap [expr {$spine_west + ($index / 2) * $step}] $track_pitch_x]
  place_pin -pin_name $pin -layer [lindex $south_layers [expr {$index % 2}]] -location [list $x 0] -force_to_die_boundary
  incr index
}

# WEST AND EAST: ring ports level with the ring pins of u_codec0 and u_codec3
set first [lindex $codecs 0 1]
foreach mterm [$codec_cell getMTerms] {
  set name [$mterm getName]
  if {[string match ring_in* $name] || $name in {ring_clk ring_rst_n}} {
    lassign [pin_center $codec_cell $name] x y layer
    place_pin -pin_name $name -layer $side_layer -location [list 0 [expr {$codec_y + $y}]] -force_to_die_boundary
  } elseif {[string match ring_out* $name]} {
    lassign [pin_center $codec_cell $name] x y layer
    place_pin -pin_name $name -layer $side_layer -location [list $die_width [expr {$codec_y + $y}]] -force_to_die_boundary
  }
}

# NORTH: test pins over the centre bay, the way down to the partitions that no SRAM blocks
set bay_west [expr {$bank_x(8) + $bank_width + $macro_halo}]
place_pin_row $test_pins $north_layer north [expr {$bay_west + 20}] [expr {$bank_x(9) - $macro_halo - 20}]
