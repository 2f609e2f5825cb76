source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl
source $::env(FLOW_DIR)/edac_top/sram_registers.tcl

load_stage 1_floorplan
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach layer [array names route_adjust] {
  set_global_routing_layer_adjustment $layer $route_adjust($layer)
}

# REGISTERS AT THE SRAM PINS
place_sram_registers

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
buffer_io $port_buffer {clk ring_clk}
hold_block_port_nets

estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement

# TIMING REPAIR
# Sizing and buffering of the long wires between the corridor and the bank field
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
hold_enable_tree $scan_enable_port 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
