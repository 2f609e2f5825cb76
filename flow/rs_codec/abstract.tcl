source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/rs_codec/setup.tcl

set view $::env(VIEW)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# One corner a session: with several loaded, every view takes the slow clock-to-output
if {$view eq "lef"} {
  read_db $build_dir/$::env(ABSTRACT_FROM).odb
  write_abstract_lef $abstract_dir/$design.lef
} else {
  foreach lib $corner_libs($view) {
    read_liberty $lib
  }
  read_db $build_dir/$::env(ABSTRACT_FROM).odb

  # The arcs count the partition's own tree, so the views are written on the built tree and the
  # extracted routes
  set ::clock_tree_built 1
  read_sdc $::env(SDC_VIEWS)
  set_propagated_clock [all_clocks]
  set_timing_context
  if {[file exists $build_dir/$::env(ABSTRACT_FROM).spef]} {
    read_spef $build_dir/$::env(ABSTRACT_FROM).spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view $abstract_dir/${design}_$view.lib
}
