source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl
source $::env(FLOW_DIR)/edac_top/reset_tree.tcl
source $::env(FLOW_DIR)/edac_top/sram_registers.tcl

load_stage 1_floorplan
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach layer [array names route_adjust] {
  set_global_routing_layer_adjustment $layer $route_adjust($layer)
}

# REGISTERS AT THE SRAM PINS
place_sram_registers

# FOOT
# The foot under the partition row and the strips beside the outer partitions are kept from the
# placer for the port buffers. Host-out registers placed there brought their payload across the
# foot. The legalizer obeys these blockages too, so they go once the placer is done.
set block [ord::get_db_block]
set row_x1 [[$block getDieArea] xMax]
set row_x2 0
set row_y2 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $codec_master} {
    set row_x1 [expr {min($row_x1, [[$inst getBBox] xMin])}]
    set row_x2 [expr {max($row_x2, [[$inst getBBox] xMax])}]
    set row_y2 [[$inst getBBox] yMax]
  }
}
set die_x2 [[$block getDieArea] xMax]
set foot_keepouts [list [odb::dbBlockage_create $block 0 0 $die_x2 [um $codec_y]] \
  [odb::dbBlockage_create $block 0 [um $codec_y] $row_x1 $row_y2] \
  [odb::dbBlockage_create $block $row_x2 [um $codec_y] $die_x2 $row_y2]]
foreach blockage $foot_keepouts {
  $blockage setSoft
}

# FIRST PLACEMENT
# Wire length only, to give the scan chains their order
global_placement -density $place_density

# SCAN CHAINS
stitch_scan_chains

# SCAN ENABLE TREE
# Its upper levels span up to a quarter of the die, so they take the strongest buffer, and the
# tree is kept out of repair, which would string small buffers along those wires
build_enable_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout $scan_enable_upper_buffer
hold_enable_tree $scan_enable_port 1

# TIMING-DRIVEN PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density

# PORT BUFFERS
foreach blockage $foot_keepouts {
  odb::dbBlockage_destroy $blockage
}
buffer_io $port_buffer {clk ring_clk}

# RESET TREES
# Built on the timing-driven placement, so that each leaf serves registers that stand together
build_reset_trees

# A channel port's buffer stands over its pin, in the foot rows in turn, so that the wires from the
# die pin to the buffer and on to the partition pin run upright. Left to the legalizer, the buffers
# packed into the lowest rows, and the detailed router could not reach their pins.
set foot {}
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$y < $codec_y - $macro_halo - $row_height + 0.01} {
    dict set foot [format %.2f $y] [$row getOrient]
  }
}
set foot_ys [lsort -real [dict keys $foot]]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if {$net eq "NULL" || [$box yMin] != 0 || [$net getITermCount] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set to_block 0
  foreach iterm [$buffer getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$other getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set to_block 1
      }
    }
  }
  if {$to_block} {
    lappend port_buffers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $buffer]
  }
}
set index 0
foreach item [lsort -real -index 0 $port_buffers] {
  lassign $item x buffer
  set y [lindex $foot_ys [expr {$index % [llength $foot_ys]}]]
  set width [ord::dbu_to_microns [[$buffer getMaster] getWidth]]
  $buffer setOrient [dict get $foot $y]
  $buffer setLocation [um [snap [expr {$x - $width / 2}] $site_width]] [um $y]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "port buffers: $index over their pins in [llength $foot_ys] foot rows"

estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement

# TIMING REPAIR
# Sizing and buffering of the long wires between the corridor and the bank field
estimate_parasitics -placement
# Repair removes no buffers at the top, since removal took out port buffers
repair_timing -setup -setup_margin $place_setup_margin -skip_buffer_removal
hold_enable_tree $scan_enable_port 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
