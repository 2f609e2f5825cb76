# HOLD ON EXTRACTED ROUTES
# Hold is repaired at the clock tree on estimated wires, and the tightest paths can come out a few
# picoseconds short once extracted. Sign-off times the fast corner with 0.88 times the extracted
# capacitance and the slow corner with 1.12 times it, and so does this repair.
define_process_corner -ext_model_index 0 typical
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 scripts/scale_spef.py $build_dir/5_route.spef $build_dir/5_route_$corner.spef --factor $factor
  read_spef -corner $corner $build_dir/5_route_$corner.spef
}

# SETUP ON EXTRACTED ROUTES
# The routed partition of 78986b7 read +0.276 ns with the nominal extraction and +0.023 ns at sign-off, whose slow
# corner scales the capacitance, and a decoder path came out -0.004 ns in flat timing, where the top's
# tree clocks the partition. Setup is therefore repaired on the scaled extraction with a margin.
set eco_setup_margin 0.1
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# A ring reset removal check inside u_codec0 came out -0.003 ns at the slow corner in flat timing on
# the build of 78986b7, so hold keeps more margin than the fast corner alone asks for
set eco_hold_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin

# CROSSTALK AT RESET PINS
# The router's repair, run on the final layout of 07254bb, found a net ahead of reset pins (a buf_4
# driving repair buffers) that switching neighbours could flip. It cures such nets by sizing or buffering.
# No limit is broken there, so the hold repair above does not reach it.
repair_design
