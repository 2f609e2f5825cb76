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
# what the one before left. With two rounds on the tree of 7c8d498, the second left -0.027 ns on
# two ends and its own routes took that to -0.057 ns at the final extraction (slow corner,
# capacitance scaled).

# Legalizes the cells that differ from the list taken before the edits (only they move) and routes
# again every signal net at them, and the nets given
proc legalize_and_route {before {nets {}}} {
  set block [ord::get_db_block]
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
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/eco_drc.rpt
  return [llength $changed]
}

# Extracts the routes and reads them at each corner with sign-off's scaling of capacitance
proc read_extracted_routes {round} {
  if {$round == 1} {
    define_process_corner -ext_model_index 0 typical
  }
  set_cut_resistance
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_route.spef
  foreach {corner factor} [list slow $::slow_cap_factor fast $::fast_cap_factor] {
    exec python3 scripts/scale_spef.py $::build_dir/5_route.spef $::build_dir/5_route_$corner.spef --factor $factor
    read_spef -corner $corner $::build_dir/5_route_$corner.spef
  }
}

proc cell_list {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  return $before
}

set eco_rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round of $eco_rounds"
  # EDITS
  set before [cell_list]
  global_route -start_incremental
  source $::env(ECO_SCRIPT)
  legalize_and_route $before
}

# LAST SETUP ROUND
# On the top of f0c48f1 the repair of the last two rounds was taken back once timed in full, and
# sign-off found a sg13g2_nand3_1 from the first round's remap driving 134 fF into bank 4's channel at
# an output slew of 1.84 ns (-0.0004 ns at the slow corner). That cell has no stronger size, and the
# repair's own buffering of it was taken back too. On every path within the last margin of sign-off,
# a driver whose output slew passes the weak-driver limit at the slow corner gets a buffer beside it
# that drives its net.
puts "eco: last setup round"
set before [cell_list]
global_route -start_incremental
read_extracted_routes [expr {$eco_rounds + 1}]
set weak {}
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $eco_last_margin]
foreach end $ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $eco_weak_slew} {
      dict set weak [get_full_name $pin] $pin
    }
  }
}
set buffers 0
dict for {name pin} $weak {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  insert_buffer -buffer_cell $eco_weak_buffer -net [get_nets -of_objects $pin] -location $location \
    -buffer_name weak_driver -net_name weak_driver
  puts "eco: $name, at a slew of [format %.2f $slew] ns, behind a $eco_weak_buffer"
  incr buffers
}
puts "eco: [llength $ends] ends within $eco_last_margin ns, $buffers weak drivers buffered"
hold_enable_tree $scan_enable_port 1
repair_hold $hold_margin $port_hold_margin
hold_enable_tree $scan_enable_port 0
puts "eco: last setup round changed [legalize_and_route $before] cells"

# LAST DESIGN-RULE ROUND
# No round repairs the routes that it makes itself, and the router's timer reads slews on long wires
# lower than sign-off's. On the top of beab23f sign-off found a scan-enable net of 2.6 mm behind a
# sg13g2_buf_4 at 2.559 ns against the limit of 2.507 ns (slow corner), which the router read at
# 1.93 ns, and the clock pin of u_bank9.u_sram.u_low left on the SRAM branch's trunk, 2.3 mm from its
# root buffer in the spine, at 0.409 ns against 0.38 ns (fast corner). A design repair of all nets
# with a slew margin of 30 % mended both but resized 269 cells and added 317 buffers, and setup fell
# from +0.066 to -0.424 ns (slow corner, capacitance scaled). This round therefore touches only those
# two kinds of net. In the scan-enable network, which is constant in func and has over 3 ns of slack
# in shift, a buffer or inverter with a load beyond the enable reach takes the strongest cell of its
# kind. An SRAM clock pin on the trunk gets a buffer of its own beside it, one buffer later than on the
# trunk, as its neighbours are (that SRAM had 2.3 ns of setup slack on its read path and 1.2 ns of
# hold).
puts "eco: last design-rule round"
set before [cell_list]
global_route -start_incremental
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set resized 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend next [[$inst findITerm [expr {[string match *inv_* $master] ? "Y" : "X"}]] getNet]
      }
    }
    if {$driver eq {}} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master kind]} {
      continue
    }
    set origin [$driver getBBox]
    set reach 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])}]
      set reach [expr {max($reach, $distance)}]
    }
    set strongest ${kind}16
    if {[ord::dbu_to_microns $reach] > $enable_reach && $master ne $strongest} {
      $inst swapMaster [[ord::get_db] findMaster $strongest]
      puts "eco: [$inst getName] $master to $strongest, a load [format %.0f [ord::dbu_to_microns $reach]] um away"
      incr resized
    }
  }
  set nets $next
}
puts "eco: $resized scan-enable drivers resized"
set rerouted {}
set trunk [$block findNet clk_srams]
if {$trunk eq "NULL"} {
  error "eco: no net clk_srams"
}
set trunk_srams {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $sram_master} {
    lappend trunk_srams $iterm
  }
}
# Each SRAM clock pin left on the trunk gets a buffer of its own beside it, driven by the trunk. Moved
# onto the trunk's nearest buffers instead, three SRAMs of the top of 78986b7 overloaded one buffer (9
# pins against the Liberty fanout limit of 8), and with that buffer passed over the fourth lay 927 um
# from the next one.
foreach iterm $trunk_srams {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location $location -buffer_name sram_clock -net_name sram_clock
  lappend rerouted [$iterm getNet]
  puts "eco: [$inst getName] clock behind a $sram_clock_buffer of its own on clk_srams"
}
if {[llength $trunk_srams] > 0} {
  lappend rerouted $trunk
}
puts "eco: last round changed [legalize_and_route $before $rerouted] cells"

# RESET-NOISE ROUND
# The routes of the rounds above can leave nets ahead of reset pins open to switching neighbours: on
# the top of c8c985f, two nets of the core reset behind a sg13g2_buf_8 each, which a design repair on
# the final layout resized. The rounds read the fast corner with 0.88 times the extracted capacitance,
# where the repair found neither, so this repair reads the nominal extraction at every corner, as the
# reset-noise check does. The cells that it changes are routed again.
puts "eco: reset-noise round"
set before [cell_list]
global_route -start_incremental
set_cut_resistance
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/5_route.spef
read_spef $::build_dir/5_route.spef
hold_reset_trees 0
repair_design
hold_reset_trees 1
puts "eco: reset-noise round changed [legalize_and_route $before] cells"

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
