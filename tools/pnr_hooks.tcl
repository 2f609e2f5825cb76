# Router hooks: the few steps of the layout flow that take the router's own commands rather than
# OpenROAD's. flow/lib/procs.tcl sources this file when PNR_HOOKS names it (tools/pnr.mk), and the flow
# calls only the procedures below. Another router needs its own copy of this file.

# Wire estimates ahead of routing taken from the extraction rules as well as the wire values
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Check of the routed wiring after detailed routing
proc check_routed_wiring {} {
  check_wiring
}

# Area that setup repair may spend, in percent of cell area for each percent of the period
proc price_area_for_timing {percent} {
  set_opt_config -area_per_period $percent
}
