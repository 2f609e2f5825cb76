source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $codec_lef
read_corner_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_timing_context

# OUTLINE
set block [ord::get_db_block]
set db [ord::get_db]
set codec_cell [$db findMaster $codec_master]
set codec_width [ord::dbu_to_microns [$codec_cell getWidth]]
set codec_height [ord::dbu_to_microns [$codec_cell getHeight]]
set sram_cell [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_cell getWidth]]
set sram_height [ord::dbu_to_microns [$sram_cell getHeight]]

set row_width [expr {4 * $codec_width + 2 * $plain_channel + $spine_width}]
set row_x [snap [expr {($die_width - $row_width) / 2}] $site_width]
set field_width [expr {$gap_west + 4 * $sram_width + $gap_middle + $gap_east}]
set field_x [expr {($die_width - $field_width) / 2}]
set west_bank_x [expr {$field_x + $gap_west}]
set east_bank_x [expr {$west_bank_x + 2 * $sram_width + $gap_middle}]

# Rows 0/1 and 2/3 back to back, channel A above row 1 and channel B above row 3
proc stack_rows {corridor} {
  global codec_y codec_height sram_height bank_channel north_margin track_pitch_y
  set y [expr {$codec_y + $codec_height + $corridor}]
  set rows {}
  foreach row {0 1 2 3 4} {
    lappend rows $y
    set y [expr {$y + $sram_height + ($row in {1 3} ? $bank_channel : 0)}]
  }
  return [list $rows [snap [expr {$y + $north_margin}] $track_pitch_y]]
}

# Rows left beside the macros and their halos for a given corridor
proc free_rows {corridor} {
  global die_width core_inset_x core_inset_y codec_y codec_width codec_height row_x plain_channel
  global spine_width west_bank_x east_bank_x sram_width sram_height row_orient macro_halo
  lassign [stack_rows $corridor] rows die_height
  set core [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
  set boxes {}
  set x $row_x
  foreach channel {0 1 2 3} {
    lappend boxes [list $x $codec_y [expr {$x + $codec_width}] [expr {$codec_y + $codec_height}]]
    set x [expr {$x + $codec_width + ($channel == 1 ? $spine_width : $plain_channel)}]
  }
  foreach y $rows {
    foreach x [list $west_bank_x $east_bank_x] {
      lappend boxes [list $x $y [expr {$x + 2 * $sram_width}] [expr {$y + $sram_height}]]
    }
  }
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lassign $core cx1 cy1 cx2 cy2
    lappend clipped [list [expr {max($cx1, $x1 - $macro_halo)}] [expr {max($cy1, $y1 - $macro_halo)}] \
                          [expr {min($cx2, $x2 + $macro_halo)}] [expr {min($cy2, $y2 + $macro_halo)}]]
  }
  return [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) - [union_area $clipped]}]
}

# The corridor is at least as tall as the cross link needs, and tall enough that the rows hold the
# top's cells with scan flops and growth at the routed utilization
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp $plain_flop_pattern [$master getName]]} {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set needed_rows [expr {$logic_area * (1 + $growth) / $target_util}]
set core_row_width [expr {$die_width - 2 * $core_inset_x}]
set corridor_height [expr {max($corridor_min, $corridor_min + ($needed_rows - [free_rows $corridor_min]) / $core_row_width)}]
set corridor_height [expr {ceil($corridor_height / $row_height) * $row_height}]
lassign [stack_rows $corridor_height] row_y die_height

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
make_signal_tracks $signal_layers
set_routing_layers -signal $route_min_layer-$route_max_layer

set stream [open $build_dir/reports/floorplan.rpt w]
puts $stream [format "die_um %.2f %.2f" $die_width $die_height]
puts $stream [format "die_area_mm2 %.3f" [expr {$die_width * $die_height / 1e6}]]
puts $stream [format "aspect %.2f" [expr {$die_width / $die_height}]]
puts $stream [format "partition_um %.2f %.2f" $codec_width $codec_height]
puts $stream [format "partition_row_x %.2f" $row_x]
puts $stream [format "corridor_um %.2f" $corridor_height]
puts $stream [format "corridor_y %.2f %.2f" [expr {$codec_y + $codec_height}] [lindex $row_y 0]]
puts $stream [format "sram_rows_y %s" $row_y]
puts $stream [format "bank_field_x %.2f %.2f" $field_x [expr {$field_x + $field_width}]]
close $stream
puts [exec cat $build_dir/reports/floorplan.rpt]

# MACROS
source $::env(FLOW_DIR)/edac_top/macros.tcl

# PINS
source $::env(FLOW_DIR)/edac_top/pins.tcl

# SCAN FLOPS
swap_scan_flops $scan_enable_port

# POWER GRID
source $::env(FLOW_DIR)/edac_top/pdn.tcl

set core [$block getCoreArea]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set stream [open $build_dir/reports/floorplan.rpt a]
puts $stream [format "row_area_um2 %.0f" $free_area]
puts $stream [format "logic_area_scan_um2 %.0f" $logic_area]
puts $stream [format "utilization_placed_pct %.1f" [expr {100 * $logic_area / $free_area}]]
puts $stream [format "utilization_routed_pct %.1f" [expr {100 * $logic_area * (1 + $growth) / $free_area}]]
close $stream

save_stage 1_floorplan
