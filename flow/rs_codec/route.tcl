source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/rs_codec/setup.tcl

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
  estimate_parasitics -global_routing
  report_stage 4_groute
  save_stage 4_groute
} else {

  # DETAILED ROUTE
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  check_routed_wiring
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
