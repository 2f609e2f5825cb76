# Not the default ECO: a trial of repairing the reset trees against crosstalk (runs/signoff_clean.rst).
# The router's repair estimated that switching neighbours could move rst_n_tree_1_1_out, 2.5 mm from
# one buffer, by 0.75 of the supply. The trees' nets are freed for the repairs of the default ECO, so
# that design repair can buffer them; the trees' own buffers stay held, so that it does not size them
# down.
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match rst_n_tree_* [$inst getName]] || [string match core_reset_tree_* [$inst getName]]} {
    lappend reset_nets [[$inst findITerm X] getNet]
  }
}
foreach net $reset_nets {
  $net setDoNotTouch 0
}
source $::env(FLOW_DIR)/edac_top/eco_timing.tcl
foreach net $reset_nets {
  $net setDoNotTouch 1
}
