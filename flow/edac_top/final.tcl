source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/edac_top/setup.tcl

load_stage $::env(FINAL_FROM)
set_propagated_clock [all_clocks]

# FILL
# Fill cells alone, since decap cells break the Metal1 spacing rules next to routed pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches
save_stage final

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final

# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with
# 0.88 times it, as the ECO does, and the stage check judges these two figures
exec python3 scripts/scale_spef.py $build_dir/final.spef $build_dir/final_slow.spef --factor $slow_cap_factor
exec python3 scripts/scale_spef.py $build_dir/final.spef $build_dir/final_fast.spef --factor $fast_cap_factor
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef
set stream [open $build_dir/reports/final.rpt a]
puts $stream [format "setup_wns_scaled_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $stream [format "setup_tns_scaled_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $stream [format "hold_wns_scaled_ns %.3f" [sta::worst_slack -min -corner fast]]
close $stream
puts [exec cat $build_dir/reports/final.rpt]
