# Flat timing of the top with every partition copy in place, one mode and one corner a session.
# The top's own nets take the SPEF of its last stage, each partition copy the partition's extracted SPEF,
# both with the corner's capacitance factor.

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design edac_top

set partitions [get_cells -filter "ref_name == rs_codec" *]
if {[llength $partitions] != 4} {
  error "flat timing: [llength $partitions] partition copies in the top"
}

foreach cell $partitions {
  if {[llength [get_cells -quiet [get_full_name $cell]/*]] == 0} {
    error "flat timing: [get_full_name $cell] has no cells, the partition's netlist is not linked"
  }
}

# PARASITICS
# The extraction rules are nominal. Sign-off times the slow corner with 1.12 times their capacitance
# and the fast corner with 0.88 times it, so both levels' SPEF are scaled by CAP_FACTOR first.
foreach {level spef} [list edac_top $::env(TOP_SPEF) rs_codec $::env(PARTITION_SPEF)] {
  set scaled($level) $out/${level}_$corner.spef
  exec python3 scripts/scale_spef.py $spef $scaled($level) --factor $::env(CAP_FACTOR)
}
read_spef $scaled(edac_top)
foreach cell $partitions {
  read_spef -path [get_full_name $cell] $scaled(rs_codec)
}

# CONSTRAINTS
# Both levels have their trees, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
set stream [open $out/flat_${mode}_$corner.rpt w]
puts $stream "stage flat_$mode"
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $stream [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $stream [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $stream [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
set inside 0
foreach cell $partitions {
  incr inside [llength [get_cells -quiet [get_full_name $cell]/*]]
}
puts $stream "partition_cells $inside"
close $stream

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $out/flat_${mode}_${corner}.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $out/flat_${mode}_${corner}.hold.rpt
puts [exec cat $out/flat_${mode}_$corner.rpt]
