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
set die_width [expr {ceil(($row_width + 2 * ($core_inset_x + $side_strip + $macro_halo)) / $site_width) * $site_width}]
set row_x [snap [expr {($die_width - $row_width) / 2}] $site_width]

# BANK COLUMNS
# An upright SRAM is sram_height wide and sram_width tall. The channel between the two SRAMs of a
# bank is at least as wide as its link needs at the mouth, and the channels share the width that the
# die leaves beyond the band: rows left at the ends of the band drew the host streams' logic there,
# 2 mm from its pins. The even banks stand in the west half and the odd banks in the east half, and
# the centre bay between the halves lies over the spine.
set column_width  $sram_height
set column_height $sram_width
set core_x1 $core_inset_x
set core_x2 [expr {$die_width - $core_inset_x}]
set bay_width $spine_width
set bank_channel [expr {ceil($bank_link_wires / ($link_track_fill * 2 / $track_pitch_x) / $site_width) * $site_width}]
set spread_channel [expr {floor(($core_x2 - $core_x1 - $bay_width - 20 * $column_width - 8 * $back_gap) / 10 / $site_width) * $site_width}]
set bank_channel [expr {max($bank_channel, $spread_channel)}]
set bank_width [expr {2 * $column_width + $bank_channel}]
set half_width [expr {5 * $bank_width + 4 * $back_gap}]
set end_bay [expr {($core_x2 - $core_x1 - $bay_width) / 2 - $half_width}]
if {$end_bay < 0} {
  set bay_width [expr {$core_x2 - $core_x1 - 2 * $half_width}]
  set end_bay 0.0
}
if {$bay_width < 60} {
  error "floorplan: centre bay of $bay_width um"
}
foreach bank {0 1 2 3 4 5 6 7 8 9} {
  set step [expr {($bank / 2) * ($bank_width + $back_gap)}]
  if {$bank % 2 == 0} {
    set bank_x($bank) [snap [expr {$core_x1 + $end_bay + $step}] $site_width]
  } else {
    set bank_x($bank) [snap [expr {$core_x2 - $end_bay - $bank_width - $step}] $site_width]
  }
}

# Rows left beside the macros and their halos for a given corridor, without the bank channels and
# the spine, which hold only the registers at the SRAM pins and the host streams' port wires
proc free_rows {corridor} {
  global die_width core_inset_x core_inset_y codec_y codec_width codec_height row_x plain_channel
  global spine_width row_width bank_x bank_width column_height north_margin macro_halo track_pitch_y
  set field_y [expr {$codec_y + $codec_height + $corridor}]
  set die_height [expr {ceil(($field_y + $column_height + $north_margin) / $track_pitch_y) * $track_pitch_y}]
  set core [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
  set boxes {}
  set x $row_x
  lappend boxes [list $x $codec_y [expr {$x + $row_width}] [expr {$codec_y + $codec_height}]]
  foreach bank [array names bank_x] {
    lappend boxes [list $bank_x($bank) $field_y [expr {$bank_x($bank) + $bank_width}] [expr {$field_y + $column_height}]]
  }
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lassign $core cx1 cy1 cx2 cy2
    lappend clipped [list [expr {max($cx1, $x1 - $macro_halo)}] [expr {max($cy1, $y1 - $macro_halo)}] \
                          [expr {min($cx2, $x2 + $macro_halo)}] [expr {min($cy2, $y2 + $macro_halo)}]]
  }
  return [list [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) - [union_area $clipped]}] \
    $field_y $die_height]
}

# The corridor is at least as tall as its wires need, and tall enough that the rows outside
# the bank channels hold the top's other cells with scan flops and growth at the routed utilization
source $::env(FLOW_DIR)/edac_top/sram_registers.tcl
proc scan_area {inst} {
  set master [$inst getMaster]
  if {[regexp $::plain_flop_pattern [$master getName]]} {
    set master [[ord::get_db] findMaster [scan_twin [$master getName]]]
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set logic_area [expr {$logic_area + [scan_area $inst]}]
  }
}
set pin_register_area 0.0
foreach flop [sram_pin_registers] {
  set pin_register_area [expr {$pin_register_area + [scan_area $flop]}]
}
set needed_rows [expr {($logic_area - $pin_register_area) * (1 + $growth) / $target_util}]
set core_row_width [expr {$die_width - 2 * $core_inset_x}]
set corridor_cells [expr {$corridor_min + ($needed_rows - [lindex [free_rows $corridor_min] 0]) / $core_row_width}]
set corridor_height [expr {max($corridor_min, $corridor_cells)}]
set corridor_height [expr {ceil($corridor_height / $row_height) * $row_height}]
lassign [free_rows $corridor_height] free_area field_y die_height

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
puts $stream [format "corridor_need_um %.2f wires %.2f cells" $corridor_min $corridor_cells]
puts $stream [format "corridor_y %.2f %.2f" [expr {$codec_y + $codec_height}] $field_y]
puts $stream [format "bank_channel_um %.2f" $bank_channel]
puts $stream [format "centre_bay_um %.2f" $bay_width]
puts $stream [format "end_bay_um %.2f" $end_bay]
puts $stream [format "bank_x %s" [lmap bank {0 1 2 3 4 5 6 7 8 9} {format %.2f $bank_x($bank)}]]
puts $stream [format "pin_register_area_um2 %.0f" $pin_register_area]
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
