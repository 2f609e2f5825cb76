source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/rs_codec/setup.tcl
source $::env(FLOW_DIR)/rs_codec/scan.tcl

load_stage 1_floorplan
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach layer [array names route_adjust] {
  set_global_routing_layer_adjustment $layer $route_adjust($layer)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set density [expr {min(0.92, [cell_area [$block getInsts]] / $core_area + $density_margin)}]

# FIRST PLACEMENT
# Wire length only, to give the scan chains their order
global_placement -density $density

# SCAN CHAINS
stitch_scan_chains

# SCAN ENABLE TREE
build_enable_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout

# TIMING-DRIVEN PLACEMENT
global_placement -skip_initial_place -timing_driven -density $density

# PORT BUFFERS
buffer_io $port_buffer {clk ring_clk}

estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
