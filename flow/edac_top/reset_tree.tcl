# RESET TREES
# Repair on the build of 28cacb6 buffered the core reset (about 2,450 reset pins) and the rst_n
# wires to the partitions as strings of small cells, over 30 deep. The core reset reached its last
# pins 6 ns after the synchronizer and missed recovery, and rst_n reached u_codec0 5.4 ns after the
# port. On 07254bb ring_rst_n went through 43 buffers to the ring node's synchronizer (4.85 ns of its 6 ns). These nets get
# a tree of their own on the timing-driven placement, and the trees are kept out of every later
# repair: repair left free strung small buffers along them again and sized their upper levels down.
# No load of a tree lies beyond reset_reach from its driver: repeaters take the far ones, so that
# no long wire from a single buffer carries a reset past switching neighbours.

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

# Net behind a reset port's buffer
proc reset_port_net {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "reset tree: $port has no port buffer of its own"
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

# Where a tree net's load lies: a block's pin where it stands, else the cell's centre. With the
# block's centre, the leaf buffer for u_codec2 and u_codec3 on 07254bb went down between them to the foot, and
# its wire ran 3,401 um down and up again to their pins on the north edge.
proc load_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_center $inst]
}

# A point out of every hardened block and memory (with a margin): the point is moved to each side of
# the block that it falls in, and each of those points that falls in another block is moved again, and
# the nearest free one is taken. Between two SRAM columns the back gap is narrower than two margins, so
# a point there must leave toward the corridor or past a column's end.
proc point_off_blocks {x y margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set frontier [list [list $x $y]]
  for {set pass 0} {$pass < 6} {incr pass} {
    set free {}
    set next {}
    foreach point $frontier {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set inside ""
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} {
        lappend free [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
      } else {
        lassign $inside x1 y1 x2 y2
        lappend next [list $x1 $py] [list $x2 $py] [list $px $y1] [list $px $y2]
      }
    }
    if {[llength $free] > 0} {
      return [lrange [lindex [lsort -integer -index 0 $free] 0] 1 2]
    }
    set frontier [lsort -unique $next]
  }
  error "reset tree: no place off the blocks near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# Repeaters on a tree net whose loads lie farther from its driver than reach (database units): the
# far loads on each side of the driver go to a repeater placed toward them at that reach, and so on
# along the way, so that no wire of the tree runs long from one driver. A long wire that one buffer
# drives picks up its neighbours' switching. On 07254bb the router's repair estimated that rst_n_tree_1_1_out
# (2,488 um) could move by 0.75 of the supply, ahead of the partitions' reset pins.
proc split_long_net {net driver prefix master reach margin depth} {
  if {$depth > 32} {
    error "reset tree: [$net getName] still has far loads after 32 repeaters in a row"
  }
  lassign [inst_center $driver] dx dy
  set sides {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [load_point $iterm] x y
    set ex [expr {$x - $dx}]
    set ey [expr {$y - $dy}]
    if {abs($ex) + abs($ey) <= $reach} {
      continue
    }
    set side [expr {abs($ex) >= abs($ey) ? ($ex >= 0 ? "east" : "west") : ($ey >= 0 ? "north" : "south")}]
    dict lappend sides $side [list $iterm $x $y]
  }
  set count 0
  foreach side [lsort [dict keys $sides]] {
    set group [dict get $sides $side]
    set cx 0
    set cy 0
    foreach item $group {
      incr cx [lindex $item 1]
      incr cy [lindex $item 2]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set share [expr {$distance > $reach ? double($reach) / $distance : 1.0}]
    set px [expr {round($dx + ($cx - $dx) * $share)}]
    set py [expr {round($dy + ($cy - $dy) * $share)}]
    lassign [point_off_blocks $px $py $margin] px py
    # A block in the way can push the place back toward the driver: then the group stays on it
    if {abs($cx - $px) + abs($cy - $py) > $distance - $reach / 4} {
      puts "reset tree: [llength $group] far loads of [$net getName] stay on it, a block lies in the way"
      incr ::reset_far_loads [llength $group]
      continue
    }
    set name ${prefix}_$::reset_repeater_index
    incr ::reset_repeater_index
    set repeater [odb::dbInst_create [ord::get_db_block] $master $name]
    set out [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$repeater findITerm X] connect $out
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $out
    }
    [$repeater findITerm A] connect $net
    $repeater setLocation $px $py
    $repeater setPlacementStatus PLACED
    lappend ::reset_repeaters $repeater
    incr count
    incr count [split_long_net $out $repeater $prefix $master $reach $margin [expr {$depth + 1}]]
  }
  return $count
}

# Tree from a net's driver to its loads, level by level from clusters of nearby loads. The leaves
# take leaf_fanout loads each, every upper buffer upper_fanout buffers
proc build_net_tree {root_net prefix leaf_name leaf_fanout upper_name upper_fanout} {
  set block [ord::get_db_block]
  set leaf [[ord::get_db] findMaster $leaf_name]
  set upper [[ord::get_db] findMaster $upper_name]
  flatten_buffers $root_net
  set items {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [load_point $iterm] x y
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
  # Repeaters where a tree net runs beyond the reach from its driver
  set ::reset_repeaters {}
  set ::reset_far_loads 0
  set repeaters 0
  foreach cell $cells {
    incr repeaters [split_long_net [[$cell findITerm X] getNet] $cell ${prefix}_rep $upper \
      [um $::reset_reach] [um $::reset_reach_margin] 0]
  }
  lappend cells {*}$::reset_repeaters
  puts "reset tree $prefix: $repeaters repeaters; $::reset_far_loads loads stay beyond $::reset_reach um of their driver"
  foreach cell $cells {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
  }
  $root_net setDoNotTouch 1
  return [llength $cells]
}

proc build_reset_trees {} {
  set ::reset_repeater_index 0
  set count [build_net_tree [core_reset_net] core_reset_tree $::reset_leaf_buffer $::reset_fanout \
    $::reset_upper_buffer $::reset_upper_fanout]
  incr count [build_net_tree [reset_port_net rst_n] rst_n_tree $::reset_upper_buffer $::reset_port_fanout \
    $::reset_upper_buffer $::reset_port_fanout]
  incr count [build_net_tree [reset_port_net ring_rst_n] ring_rst_n_tree $::reset_upper_buffer \
    $::reset_port_fanout $::reset_upper_buffer $::reset_port_fanout]
  puts "reset trees: $count buffers, held from repair"
}

# The trees are freed only for the diodes of antenna repair, and held again after it
proc hold_reset_trees {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match core_reset_tree_* $name] || [string match rst_n_tree_* $name] ||
        [string match ring_rst_n_tree_* $name]} {
      $inst setDoNotTouch $value
      [[$inst findITerm X] getNet] setDoNotTouch $value
      incr count
    }
  }
  if {$count == 0} {
    error "reset tree: no tree buffers found"
  }
  [core_reset_net] setDoNotTouch $value
  [reset_port_net rst_n] setDoNotTouch $value
  [reset_port_net ring_rst_n] setDoNotTouch $value
  puts "reset trees: $count buffers [expr {$value ? {held} : {freed}}]"
}
