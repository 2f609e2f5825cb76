source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl

# REPAIR ON EXTRACTED ROUTES
# The wires from the corridor into the bank channels are slower once extracted than either estimate
# shows, and the channel registers' clock arrives earlier there too. Timing is therefore repaired
# once more on the extracted routes.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
hold_enable_tree $scan_enable_port 1
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_enable_tree $scan_enable_port 0
