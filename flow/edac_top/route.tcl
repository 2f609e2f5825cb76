source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl

load_stage $::env(ROUTE_FROM)
if {$::env(ROUTE_FROM) ne "2_place"} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach layer [array names route_adjust] {
  set_global_routing_layer_adjustment $layer $route_adjust($layer)
}

if {$::env(ROUTE_STEP) eq "global"} {

  # GLOBAL ROUTE
  global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose

  # REPAIR ON THE ROUTES
  # The long wires from the corridor into the bank channels are slower on their routes than the
  # placement's estimate shows, so timing is repaired once more on the global routes
  if {$::env(ROUTE_FROM) ne "2_place"} {
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
    estimate_parasitics -global_routing
    hold_enable_tree $scan_enable_port 1
    repair_timing -setup -setup_margin $route_setup_margin
    repair_hold $hold_margin $port_hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
    hold_enable_tree $scan_enable_port 0
  }

  # ANTENNAS
  # The partitions' abstract carries no antenna figures, and the spine's port wires are long, so
  # diodes go in ahead of detailed routing
  repair_antennas sg13g2_antennanp -ratio_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing -spef_file $build_dir/4_groute.spef
  report_stage 4_groute
  save_stage 4_groute
} else {

  # DETAILED ROUTE
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  check_wiring
  estimate_parasitics -placement
  report_stage 5_route
  save_stage 5_route

  # ROUTING FIGURES
  set stream [open $build_dir/reports/route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set stream [open $build_dir/reports/5_route.rpt a]
  puts $stream "drc $markers"
  puts $stream "unrouted [unrouted_nets]"
  close $stream
}
