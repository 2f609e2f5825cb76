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
  set corner [lindex [split $view _] 0]
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_db $build_dir/$::env(ABSTRACT_FROM).odb

  # The layout's views count the partition's own tree, so they are written on the built tree.
  # The top's synthesis times with ideal clocks, and its tree is later balanced to the
  # partitions' registers, so it reads a view with the clock ideal (slow_ideal).
  if {$view ne "${corner}_ideal"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_VIEWS)
  if {$view ne "${corner}_ideal"} {
    set_propagated_clock [all_clocks]
  }
  set_timing_context
  if {[file exists $build_dir/$::env(ABSTRACT_FROM).spef]} {
    read_spef $build_dir/$::env(ABSTRACT_FROM).spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view $abstract_dir/${design}_$view.lib
}
