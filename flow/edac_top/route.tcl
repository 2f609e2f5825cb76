source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl
source $::env(FLOW_DIR)/edac_top/reset_tree.tcl

load_stage $::env(ROUTE_FROM)
if {$::env(ROUTE_FROM) ne "2_place"} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach layer [array names route_adjust] {
  set_global_routing_layer_adjustment $layer $route_adjust($layer)
}

if {$::env(ROUTE_STEP) eq "global"} {

  # DIODES AT THE PARTITION INPUTS
  # The partitions' pins carry the antenna figures of their inner wires, which sign-off adds to the
  # top's wires and the router's own check leaves out. Every input outside the device ports, whose
  # wires from the port buffers are short, gets a diode beside its pin.
  set block [ord::get_db_block]
  hold_reset_trees 0
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diode_width [$diode_master getWidth]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $codec_master} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match ch_* $name] || $name in {clk ring_clk}} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin yMax] >= [$box yMax] - [um 1]} {
        set y [expr {[$box yMax] + [um $macro_halo]}]
      } elseif {[$pin yMin] <= [$box yMin] + [um 1]} {
        set y [expr {[$box yMin] - [um [expr {$macro_halo + $row_height}]]}]
      } elseif {[$pin xMin] <= [$box xMin] + [um 1]} {
        set x [expr {[$box xMin] - [um $macro_halo] - $diode_width}]
      } else {
        set x [expr {[$box xMax] + [um $macro_halo]}]
      }
      set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  puts "antennas: $diodes diodes at partition inputs"
  hold_reset_trees 1
  global_connect

  # Only the diodes move into free sites, since legalizing around them had moved the corridor's
  # cells by up to tens of microns (setup -2.0 ns at global route, run record Top from a clean
  # build, port buffers)
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match partition_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # GLOBAL ROUTE
  global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $route_rounds

  # REPAIR ON THE ROUTES
  # The long wires from the corridor into the bank channels are slower on their routes than the
  # placement's estimate shows, so timing is repaired once more on the global routes
  if {$::env(ROUTE_FROM) ne "2_place"} {
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt \
      -congestion_iterations $route_incremental_rounds
    estimate_parasitics -global_routing
    hold_enable_tree $scan_enable_port 1
    host_out_margin 1
    repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
    host_out_margin 0
    repair_hold $hold_margin $port_hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt \
      -congestion_iterations $route_incremental_rounds
    hold_enable_tree $scan_enable_port 0
  }

  # ANTENNAS
  # The spine's port wires are long, so diodes go in ahead of detailed routing
  hold_reset_trees 0
  repair_antennas $antenna_diode -ratio_margin 30
  hold_reset_trees 1
  global_route -start_incremental
  detailed_placement
  file delete $build_dir/reports/congestion.rpt
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt \
    -congestion_iterations $route_incremental_rounds
  estimate_parasitics -global_routing -spef_file $build_dir/4_groute.spef
  report_stage 4_groute

  # OVERFLOW
  # The last route's congestion report lists every gcell edge over its derated tracks with the excess.
  # The router writes none when no edge is over.
  set overflow 0
  if {[file exists $build_dir/reports/congestion.rpt]} {
    set stream [open $build_dir/reports/congestion.rpt r]
    foreach {match excess} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
      incr overflow $excess
    }
    close $stream
  } else {
    close [open $build_dir/reports/congestion.rpt w]
  }
  set stream [open $build_dir/reports/4_groute.rpt a]
  puts $stream "overflow $overflow"
  close $stream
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
