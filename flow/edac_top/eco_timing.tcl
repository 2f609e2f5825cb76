source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/edac_top/scan.tcl

# REPAIR ON EXTRACTED ROUTES
# The wires from the corridor into the bank channels are slower once extracted than either estimate
# shows, so design rules and timing are repaired once more on the extracted routes. Sign-off times
# the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times it,
# and so does this repair (on the top of 28cacb6 this read -0.155 ns of setup where sign-off read
# -0.117, and the nominal extraction +0.095). The wires that the ECO routes again come out longer
# than before, so repair keeps margins on slew, capacitance and setup. Buffer removal is off, since it took out
# port buffers and the buffers at partition outputs.
read_extracted_routes $round
# The reset trees are freed for this repair alone, which also buffers nets ahead of reset pins that
# switching neighbours could flip. On the extracted routes of a build on 6b02696 it found three of
# the trees' nets.
hold_reset_trees 0
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
hold_reset_trees 1
hold_enable_tree $scan_enable_port 1
host_out_margin 1
# At the default price of area the first round resized only where the miss was far and then
# stopped short of closing, so area is priced lower for timing
price_area_for_timing $eco_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
host_out_margin 0
repair_hold $hold_margin $port_hold_margin
hold_enable_tree $scan_enable_port 0
