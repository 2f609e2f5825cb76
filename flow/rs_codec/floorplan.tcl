source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/rs_codec/setup.tcl
source $::env(FLOW_DIR)/rs_codec/scan.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_corner_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_timing_context

# OUTLINE
set block [ord::get_db_block]
set db [ord::get_db]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $plain_flop_pattern [$master getName]]} {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width [expr {$die_width - 2 * $core_inset_x}]
if {$die_height eq ""} {
  set rows [expr {int(ceil($logic_area * (1 + $growth) / $target_util / $core_width / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $core_inset_y}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
make_signal_tracks {Metal1 Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal $route_min_layer-$route_max_layer

set core_area [expr {$core_width * ($die_height - 2 * $core_inset_y)}]
set stream [open $build_dir/reports/floorplan.rpt w]
puts $stream [format "die_um %.2f %.2f" $die_width $die_height]
puts $stream [format "core_area_um2 %.0f" $core_area]
puts $stream [format "logic_area_scan_um2 %.0f" $logic_area]
puts $stream [format "utilization_placed_pct %.1f" [expr {100 * $logic_area / $core_area}]]
puts $stream [format "utilization_routed_pct %.1f" [expr {100 * $logic_area * (1 + $growth) / $core_area}]]
close $stream
puts [exec cat $build_dir/reports/floorplan.rpt]

# PINS
source $::env(FLOW_DIR)/rs_codec/pins.tcl

# SCAN FLOPS
swap_scan_flops $scan_enable_port

# POWER GRID
source $::env(FLOW_DIR)/rs_codec/pdn.tcl

save_stage 1_floorplan
