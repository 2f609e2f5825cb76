source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl

load_stage 2_place
set_routing_layers -signal $route_min_layer-$route_max_layer

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
read_constraints_on_tree
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_cts
save_stage 3_cts
