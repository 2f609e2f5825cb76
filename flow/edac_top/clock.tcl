source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl

load_stage 2_place
set_routing_layers -signal $route_min_layer-$route_max_layer

# MACRO CLOCK PINS
# Each partition carries its own tree behind its clock pin, and the SRAMs give the read-data
# registers more time on an early clock. Both come off the register tree and hang on branches of
# their own from the clock port after it is built.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $codec_master} {
    lappend partition_pins $iterm
  } elseif {[$master getName] eq $sram_master} {
    lappend sram_pins $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $sram_pins] != 20} {
  error "clock: [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins on clk"
}
foreach iterm [concat $partition_pins $sram_pins] {
  $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# BRANCHES FROM THE PORT
# The partitions' registers sit about 1.6 ns behind their clock pins at the slow corner, and the
# shortest branch to those pins takes about 0.8 ns (run record Top routed in bank columns), so the
# top's own tree starts behind a few buffers in series to meet them
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
    $iterm disconnect
  }
}
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMax]]
foreach {name pins stages} [list clk_registers $tree_roots $register_tree_stages \
                                 clk_partitions $partition_pins $partition_branch_stages clk_srams $sram_pins 0] {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  set input $clock_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ${name}_root_$stage]
    [$buffer findITerm A] connect $input
    if {$stage < $stages} {
      set input [odb::dbNet_create $block ${name}_stage_$stage]
      $input setSigType CLOCK
      [$buffer findITerm X] connect $input
    } else {
      [$buffer findITerm X] connect $net
    }
    $buffer setLocation [um $port_x] [um [expr {$port_y + $row_height}]]
    $buffer setPlacementStatus PLACED
  }
}
repair_clock_nets
detailed_placement

read_constraints_on_tree
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
detailed_placement

# TIMING REPAIR
hold_enable_tree $scan_enable_port 1
host_out_margin 1
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
host_out_margin 0
repair_hold $hold_margin $port_hold_margin
hold_enable_tree $scan_enable_port 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_cts
save_stage 3_cts
