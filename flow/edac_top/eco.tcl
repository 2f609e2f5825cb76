source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/reset_tree.tcl

# An ECO is a script of edits on the routed database (ECO_SCRIPT), so the frozen stages stay as
# make builds them. Only the cells that it adds or resizes may move.
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach layer [array names route_adjust] {
  set_global_routing_layer_adjustment $layer $route_adjust($layer)
}
set block [ord::get_db_block]
remove_fillers

# ROUNDS
# Each round edits, legalizes and routes the changed nets again. The nets that a round routes again
# come out longer than the extraction that its edits were judged on, so each later round repairs
# what the one before left. With two rounds, the second left -0.027 ns on two ends and its own
# routes took that to -0.057 ns at the final extraction (slow corner, capacitance scaled).
set eco_rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round of $eco_rounds"
  # EDITS
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  source $::env(ECO_SCRIPT)

  # LEGALIZE
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of every net at a changed cell are routed again
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt
}
# ANTENNAS
# The rounds route nets again, which can break antenna rules anew. The router's check counts the
# partitions' input gates on every layer, as sign-off does (see the partition's abstract), and each
# repair takes another detailed route.
for {set pass 1} {$pass <= $eco_antenna_passes} {incr pass} {
  set violations [check_antennas -report_file $build_dir/reports/eco_antenna_$pass.rpt]
  puts "eco: antenna check $pass, $violations nets break a rule"
  if {$violations == 0} {
    break
  }
  hold_reset_trees 0
  repair_antennas $antenna_diode -ratio_margin $eco_antenna_margin
  hold_reset_trees 1
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_eco
save_stage 6_eco
