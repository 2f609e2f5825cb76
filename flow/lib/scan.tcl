proc scan_twin {master_name} {
  return [regsub {^sg13g2_} $master_name sg13g2_s]
}

proc is_scan_flop {inst} {
  return [regexp $::scan_flop_pattern [[$inst getMaster] getName]]
}

# The kit's scan flops have other terminals than the plain ones, so odb's swapMaster refuses them.
# Each flop is rebuilt under its own name instead.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $::plain_flop_pattern $master_name]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}__plain"
    set twin [odb::dbInst_create $block [$db findMaster [scan_twin $master_name]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that a clock pin is fed from, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# First stage of a synchronizer: D tied high (reset_sync) or fed by a flop of another clock (sync_2ff)
proc is_sync_first_stage {inst root} {
  foreach pattern $::sync_first_stage_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tiehi* [[$source getMaster] getName]]} {
    return 1
  }
  set source_clock [$source findITerm CLK]
  if {$source_clock ne "NULL" && [[$source getMaster] getType] eq "CORE"} {
    return [expr {[clock_root $source_clock] ne $root}]
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops as a U: down the west half of its stripe, back up the east half,
# so that both ends lie near the north edge where the scan pins are
proc order_chain {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set east [lsort -real -increasing -index 2 [lrange $keyed $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, because the scan output would then
# read a flop that may be metastable in function mode
proc move_sync_off_chain_end {order root} {
  set last [expr {[llength $order] - 1}]
  if {$last < 1 || ![is_sync_first_stage [lindex $order $last] $root]} {
    return $order
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![is_sync_first_stage [lindex $order $i] $root]} {
      set keep [lindex $order $i]
      lset order $i [lindex $order $last]
      lset order $last $keep
      return $order
    }
  }
  error "scan: chain on $root holds only synchronizer first stages"
}

# Net that starts chain k: a hardened block's scan output where one drives the scan_out port,
# else the scan_in port
proc chain_head {index} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm "$::scan_out_port\[$index\]"] getNet]
  if {$out_net ne "NULL"} {
    set driver [driver_iterm $out_net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
      return $out_net
    }
  }
  return [[$block findBTerm "$::scan_in_port\[$index\]"] getNet]
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set previous [chain_head $index]
  set out_bterm [$block findBTerm "$::scan_out_port\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    if {[$old_net getName] eq [$out_bterm getName]} {
      $old_net rename "scan_segment_head_$index"
    }
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      $q connect $previous
    }
    incr position
  }
  $out_bterm connect $previous

  # Drop the tie cell that held the scan output low
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_iterm $old_net]
    if {[llength [$old_net getITerms]] == 1 && $driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

# Chains never mix clocks
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set ring_flops {}
  set other 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $::core_clock_port} {
      lappend core_flops $inst
    } elseif {$root eq $::ring_clock_port} {
      lappend ring_flops $inst
    } else {
      incr other
    }
  }
  if {$other > 0} {
    error "scan: $other flops on neither $::core_clock_port nor $::ring_clock_port"
  }

  # Core chains, one vertical stripe of the flops each
  set by_x {}
  foreach inst $core_flops {
    lappend by_x [list $inst [lindex [inst_center $inst] 0]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set total [llength $by_x]
  set report {}
  for {set chain 0} {$chain < $::core_chains} {incr chain} {
    set first [expr {$chain * $total / $::core_chains}]
    set last [expr {($chain + 1) * $total / $::core_chains - 1}]
    set flops {}
    foreach item [lrange $by_x $first $last] {
      lappend flops [lindex $item 0]
    }
    set order [move_sync_off_chain_end [order_chain $flops] $::core_clock_port]
    stitch_chain $chain $order
    lappend report $chain [llength $order] [[lindex $order end] getName]
  }

  # Ring chain
  set order [move_sync_off_chain_end [order_chain $ring_flops] $::ring_clock_port]
  stitch_chain $::core_chains $order
  lappend report $::core_chains [llength $order] [[lindex $order end] getName]

  set stream [open $::build_dir/reports/scan_chains.rpt w]
  foreach {chain length last} $report {
    puts $stream [format "chain %d flops %d last %s" $chain $length $last]
  }
  close $stream
  puts [exec cat $::build_dir/reports/scan_chains.rpt]
}

# Halve a list of {item x y} across its longer spread until every part holds at most size items
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}

# Repair buffers a net of this fanout as long strings of small cells, some over 32 deep, so the
# scan enable gets its own tree first, built level by level from clusters of nearby loads
proc build_enable_tree {enable_port buffer_name fanout {upper_name ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set upper [[ord::get_db] findMaster [expr {$upper_name eq "" ? $buffer_name : $upper_name}]]
  set port_net [[$block findBTerm $enable_port] getNet]
  set items {}
  foreach iterm [$port_net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  while {$level == 0 || [llength $items] > 1} {
    set next {}
    set index 0
    foreach cluster [split_by_location $items $fanout] {
      set name ${enable_port}_tree_${level}_$index
      set buffer [odb::dbInst_create $block [expr {$level == 0 ? $master : $upper}] $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      set x_sum 0
      set y_sum 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $cluster]}]
      set y [expr {$y_sum / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "scan: enable tree level $level, $index buffers"
    set items $next
    incr level
  }
  [lindex $items 0 0] connect $port_net
}

# The enable is held by case analysis in func, so repair sees no timing on it and strings small
# buffers along its wires. Once its tree meets the electrical limits it is kept out of repair.
proc hold_enable_tree {enable_port value} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $enable_port] getNet]]
  set count 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      $net setDoNotTouch $value
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          continue
        }
        $inst setDoNotTouch $value
        incr count
        set output [[$inst findITerm [expr {[string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  puts "scan: enable tree of $count cells [expr {$value ? {held} : {released}}]"
}
