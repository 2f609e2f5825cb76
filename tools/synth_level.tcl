set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come ahead of the macros.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_CELL_LEFS)

# Pads would otherwise serve as buffers, and scan flops come in with the layout's scan insertion.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# RULES
# Registers stay as written and never hold their complement, so that they pair by name with the RTL
# in sign-off and in the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

# Instantiated clock gates stay, also where their enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
