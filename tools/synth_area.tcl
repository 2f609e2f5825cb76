set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_CELL_LEFS)

set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# RULES
# The same rules as the level's own synthesis, so that registers and cells compare with its netlist
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module is kept for the breakdown, but logic is still optimised across the borders and then
# grouped into the modules. Kept borders alone cost the partition 1.6% more cells and 0.05 ns.
# Modules without registers may be merged into their parent.
set_keep_hierarchy -all -across

# DESIGN
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize
write_netlist $out/hierarchy.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
