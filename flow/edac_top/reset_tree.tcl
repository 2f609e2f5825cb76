# RESET TREES
# Repair buffered the core reset (about 2,450 reset pins) and the rst_n wires to the partitions as
# strings of small cells, over 30 deep: the core reset reached its last pins 6 ns after the
# synchronizer and missed recovery, and rst_n reached u_codec0 5.4 ns after the port. Both nets get
# a tree of their own on the timing-driven placement, and the trees are kept out of every later
# repair: repair left free strung small buffers along them again and sized their upper levels down.

# Net behind the core reset synchronizer's scan bypass: the mux that the stage flop drives
proc core_reset_net {} {
  set block [ord::get_db_block]
  set stage ""
  foreach inst [$block getInsts] {
    if {[string match {u_core_reset.stage*} [$inst getName]]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    error "reset tree: no stage flop of u_core_reset"
  }
  set found {}
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "reset tree: [llength $found] bypass muxes behind [$stage getName], expected 1"
  }
  return [lindex $found 0]
}

# Net behind the rst_n port's buffer
proc reset_port_net {} {
  set loads [[[[ord::get_db_block] findBTerm rst_n] getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "reset tree: rst_n has no port buffer of its own"
  }
  return [[$buffer findITerm X] getNet]
}

# Timing-driven placement leaves buffers on a net of this fanout: they are taken out, and their
# loads join the net again
proc flatten_buffers {root_net} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set loads {}
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {$load ne [$inst findITerm X]} {
            lappend loads $load
          }
        }
      }
      odb::dbInst_destroy $inst
      foreach load $loads {
        $load disconnect
        $load connect $root_net
      }
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
      break
    }
  }
  puts "reset tree: $removed buffers taken off [$root_net getName]"
}

# Tree from a net's driver to its loads, level by level from clusters of nearby loads; the leaves
# take leaf_fanout loads each, every upper buffer upper_fanout buffers
proc build_net_tree {root_net prefix leaf_name leaf_fanout upper_name upper_fanout} {
  set block [ord::get_db_block]
  set leaf [[ord::get_db] findMaster $leaf_name]
  set upper [[ord::get_db] findMaster $upper_name]
  flatten_buffers $root_net
  set items {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
    }
  }
  if {[llength $items] == 0} {
    error "reset tree: net [$root_net getName] has no loads"
  }
  set cells {}
  set level 0
  while {$level == 0 || [llength $items] > 1} {
    set next {}
    set index 0
    foreach cluster [split_by_location $items [expr {$level == 0 ? $leaf_fanout : $upper_fanout}]] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf : $upper}] $name]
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
      lappend cells $buffer
      incr index
    }
    puts "reset tree $prefix: level $level, $index buffers"
    set items $next
    incr level
  }
  # The top buffer stands at the driver, so that it drives the long wires itself
  set root [[lindex $items 0 0] getInst]
  set driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "reset tree: net [$root_net getName] has no driver"
  }
  lassign [inst_center $driver] x y
  $root setLocation $x $y
  [lindex $items 0 0] connect $root_net
  foreach cell $cells {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
  }
  $root_net setDoNotTouch 1
  return [llength $cells]
}

proc build_reset_trees {} {
  set count [build_net_tree [core_reset_net] core_reset_tree $::reset_leaf_buffer $::reset_fanout \
    $::reset_upper_buffer $::reset_upper_fanout]
  incr count [build_net_tree [reset_port_net] rst_n_tree $::reset_upper_buffer $::reset_port_fanout \
    $::reset_upper_buffer $::reset_port_fanout]
  puts "reset trees: $count buffers, held from repair"
}

# The trees are freed only for the diodes of antenna repair, and held again after it
proc hold_reset_trees {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_reset_tree_* [$inst getName]] || [string match rst_n_tree_* [$inst getName]]} {
      $inst setDoNotTouch $value
      [[$inst findITerm X] getNet] setDoNotTouch $value
      incr count
    }
  }
  if {$count == 0} {
    error "reset tree: no tree buffers found"
  }
  [core_reset_net] setDoNotTouch $value
  [reset_port_net] setDoNotTouch $value
  puts "reset trees: $count buffers [expr {$value ? {held} : {freed}}]"
}
