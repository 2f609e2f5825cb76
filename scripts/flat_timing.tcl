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

# PORT GROUPS
# Worst slack of each port group, and the clock's early and late arrival at the registers behind it,
# for the chip's own budgets
proc port_registers {pins} {
  set clock_pins {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq ""} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

proc worst_slack {kind from to} {
  set arguments [list -path_delay $kind -sort_by_slack]
  if {$from ne ""} {
    lappend arguments -from $from
  }
  if {$to ne ""} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set groups [list \
  device_in clk [get_ports -filter "direction == input" ch*] "" \
  device_out clk "" [get_ports -filter "direction == output" ch*] \
  host_in clk [get_ports -filter "direction == input" host*] "" \
  host_out clk "" [get_ports -filter "direction == output" host*] \
  ring_in ring_clk [get_ports {ring_in_data* ring_in_frame}] "" \
  ring_out ring_clk "" [get_ports {ring_out_data* ring_out_frame}]]
set stream [open $out/flat_${mode}_${corner}.ports.rpt w]
puts $stream [format "%-11s %-9s %7s %9s %9s %9s %11s %11s" group clock registers setup_ns hold_ns \
  early_min late_max partition]
foreach {group clock from to} $groups {
  if {$from ne ""} {
    set registers [port_registers [get_fanout -flat -endpoints_only -from $from]]
  } else {
    set registers [port_registers [get_fanin -flat -startpoints_only -to $to]]
  }
  if {[llength $registers] == 0} {
    error "flat timing: no registers behind the $group ports"
  }
  set early {}
  set late {}
  set inside 0
  foreach pin $registers {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    if {[string match u_codec* [get_full_name $pin]]} {
      incr inside
    }
  }
  puts $stream [format "%-11s %-9s %7d %9s %9s %9.3f %11.3f %11d" $group $clock [llength $registers] \
    [worst_slack max $from $to] [worst_slack min $from $to] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] $inside]
}
close $stream
puts [exec cat $out/flat_${mode}_$corner.ports.rpt]
