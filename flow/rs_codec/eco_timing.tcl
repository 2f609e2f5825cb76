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
set eco_hold_margin 0.03
repair_timing -hold -hold_margin $eco_hold_margin

# CROSSTALK AT RESET PINS
# The router's repair, run on the final layout, found a net ahead of reset pins (a buf_4 driving
# repair buffers) that switching neighbours could flip; it cures such nets by sizing or buffering.
# No limit is broken there, so the hold repair above does not reach it.
repair_design
