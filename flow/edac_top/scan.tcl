set plain_flop_pattern {^sg13g2_dfrbp}
set scan_flop_pattern  {^sg13g2_sdfrbp}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set core_clock_port    clk
set ring_clock_port    ring_clk
set core_chains        8
set sync_first_stage_names {*.meta *.meta$* */meta}
