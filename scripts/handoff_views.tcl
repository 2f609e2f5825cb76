source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# ABSTRACT
if {$view eq "lef"} {
  read_db $build_dir/final.odb
  write_abstract_lef $out_dir/$design.lef
  exit
}

# CONSTRAINTS OF A MODE
# Written with the port budgets resolved on the built tree, so that the file stands without the
# sign-off command's procedures
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
  load_stage final
  read_constraints_on_tree
  write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
  exit
}

# CONSTRAINTS OF THE TIMING VIEWS
# The port budgets that the level's timing views were written against, resolved on the built tree
if {$view eq "sdc_views"} {
  load_stage final
  read_constraints_on_tree
  write_sdc -no_timestamp $out_dir/${design}_views.sdc
  exit
}

# TIMING VIEW OF A CORNER
# One corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $view
if {![info exists corner_libs($corner)]} {
  error "handoff_views: no libraries for corner $corner"
}
set libs $corner_libs($corner)
if {$corner ni $corners} {
  lappend libs $sram_libs($corner) $::env(ABSTRACT_DIR)/${codec_master}_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]
set_timing_context

# The corner's capacitance factor, as sign-off scales the nominal extraction
set scaled $out_dir/${design}_$corner.spef.tmp
exec python3 scripts/scale_spef.py $build_dir/final.spef $scaled --factor $::env(CAP_FACTOR)
read_spef $scaled
file delete $scaled
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
