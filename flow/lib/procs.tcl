source [file join [file dirname [info script]] settings.tcl]
# The router's own steps stand behind a few procedures in the hooks file that the make include names
# (estimate_from_extraction_rules, check_routed_wiring, price_area_for_timing)
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values for every step that times the design. The constraints carry the derates. A level that
# sets estimate_by_extraction_rules has its estimates made from the extraction rules as well.
proc set_timing_context {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::estimate_by_extraction_rules] && $::estimate_by_extraction_rules} {
    estimate_from_extraction_rules $::platform_dir/rcx_patterns.rules
  }
  set_dont_use $::dont_use_cells
}

proc make_signal_tracks {layers} {
  foreach layer $layers {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  foreach layer {TopMetal1 TopMetal2} {
    lassign $::top_track($layer) offset pitch
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }
}

# Port budgets count from the clock's mean arrival at the registers once a tree exists
proc load_stage {stage} {
  read_corner_libraries
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built [expr {$stage ni {1_floorplan 2_place}}]
  read_sdc $::env(SDC)
  set_timing_context
}

proc read_constraints_on_tree {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

# Slow-corner setup and fast-corner hold, with area, into one report per stage
proc report_stage {stage} {
  set report $::build_dir/reports/$stage.rpt
  set stream [open $report w]
  puts $stream [format "stage %s" $stage]
  puts $stream [format "setup_wns_ns %.3f" [sta::worst_slack -max -corner slow]]
  puts $stream [format "setup_tns_ns %.3f" [sta::total_negative_slack -max -corner slow]]
  puts $stream [format "hold_wns_ns %.3f" [sta::worst_slack -min -corner fast]]
  puts $stream [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  puts $stream [format "cell_area_um2 %.0f" [cell_area [core_insts]]]
  close $stream
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $::build_dir/reports/$stage.setup.rpt
  puts [exec cat $report]
}

proc core_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Spread pins evenly between two points of an edge, each on a track of its layer
proc place_pin_row {pins layer edge from to} {
  set count [llength $pins]
  if {$edge in {south north}} {
    set pitch $::track_pitch_x
  } else {
    set pitch $::track_pitch_y
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$step < $pitch} {
    error "pins: $count pins do not fit $from to $to on $layer"
  }
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach pin $pins {
    set along [snap [expr {$from + $index * $step}] $pitch]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list 0 $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Area covered by a set of rectangles {x1 y1 x2 y2}, overlaps counted once
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $top)}]
      if {$y2 > $y1} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Signal nets with two or more terminals and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Every port that switches meets a buffer. buffer_ports leaves out inputs held by case analysis
# (scan and test inputs in func), so those get one each here.
proc buffer_io {buffer_name clock_ports} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_name
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer_name -net [$net getName] -buffer_name input_buffer -net_name input_buffer
  }
}

# Port paths that run through buffers and delay cells straight to a hardened block's pin, held
# from repair or released again
proc hold_port_buffers {value} {
  set block [ord::get_db_block]
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set nets [list $net]
    set insts {}
    set reaches_block 0
    set other_load 0
    for {set i 0} {$i < [llength $nets] && $i < 16} {incr i} {
      set current [lindex $nets $i]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set reaches_block 1
          continue
        }
        if {[lsearch -exact $insts $inst] >= 0} {
          continue
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          set other_load 1
          continue
        }
        lappend insts $inst
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {[[$pin getMTerm] getSigType] eq "SIGNAL" && $pin_net ne "NULL" && [lsearch -exact $nets $pin_net] < 0} {
            lappend nets $pin_net
          }
        }
      }
    }
    if {!$reaches_block || $other_load} {
      continue
    }
    foreach item [concat $nets $insts] {
      $item setDoNotTouch $value
    }
    incr held
  }
  puts "port paths to hardened blocks [expr {$value ? {held} : {released}}]: $held"
}

# Hold repair with the level's margin everywhere but on the port paths to hardened blocks, which
# take a margin of their own. Those paths meet hold by little, and the full margin would put a
# delay cell on every one of them.
proc repair_hold {margin port_margin} {
  hold_port_buffers 1
  repair_timing -hold -hold_margin $margin
  hold_port_buffers 0
  repair_timing -hold -hold_margin $port_margin
}

# The database leaves the cut layers without resistance, so extraction leaves out the vias. The
# technology LEF gives each cut layer's resistance, which sign-off's extraction counts.
proc set_cut_resistance {} {
  set stream [open $::tech_lef r]
  set text [read $stream]
  close $stream
  set count 0
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
      set cut 0
    }
  }
  if {$count == 0} {
    error "set_cut_resistance: no cut layer resistance in $::tech_lef"
  }
  puts "extraction: resistance of $count cut layers from the technology LEF"
}
