source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/rs_codec/setup.tcl

# ABSTRACT FOR THE TOP'S ROUTER
# Two changes to the written abstract, both toward what sign-off judges:
# - The DRC deck spaces Metal3 to Metal5 lines 0.24 um apart once either is wider than 0.195 um
#   along a run of over 1 um (M4.e and kin). The technology LEF asks that only from 0.39 um on, so
#   the top's router left 0.225 um beside a partition strap under an obstruction's off-track edge.
#   The obstructions on those layers grow by the difference, within the outline.
# - The abstract gives an input's gate area with the layer at which the partition's own wire joins
#   the gate. Sign-off counts that gate on every layer, so the top's antenna repair did not see the
#   partition's gate behind its Metal2 wires. The layer is dropped, so the gate counts on all.
set obstruction_growth 0.04
set grown_layers {Metal3 Metal4 Metal5}

proc rewrite_abstract {source target} {
  set stream [open $source r]
  set lines [split [read $stream] "\n"]
  close $stream
  set width ""
  set height ""
  set in_obs 0
  set layer ""
  set grown 0
  set gates 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && $layer in $::grown_layers} {
      if {![regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        error "rewrite_abstract: unparsed obstruction line: $line"
      }
      if {$width eq ""} {
        error "rewrite_abstract: obstruction ahead of the SIZE statement"
      }
      set g $::obstruction_growth
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {max(0.0, $x1 - $g)}] \
        [expr {max(0.0, $y1 - $g)}] [expr {min($width, $x2 + $g)}] [expr {min($height, $y2 + $g)}]]
      incr grown
    } elseif {[regexp {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;\s*$} $line -> keep]} {
      set line "$keep ;"
      incr gates
    }
    lappend out $line
  }
  if {$grown == 0 || $gates == 0} {
    error "rewrite_abstract: $grown obstructions grown and $gates gate areas rewritten; expected both"
  }
  set stream [open $target w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "abstract: $grown obstructions on $::grown_layers grown by $::obstruction_growth um, $gates gate areas on all layers"
}

set view $::env(VIEW)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# One corner a session: with several loaded, every view takes the slow clock-to-output
if {$view eq "lef"} {
  read_db $build_dir/$::env(ABSTRACT_FROM).odb
  write_abstract_lef $build_dir/$design.abstract.lef
  rewrite_abstract $build_dir/$design.abstract.lef $abstract_dir/$design.lef
} else {
  set corner [lindex [split $view _] 0]
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_db $build_dir/$::env(ABSTRACT_FROM).odb

  # The layout's views count the partition's own tree, so they are written on the built tree.
  # The top's synthesis times with ideal clocks, and its tree is later balanced to the
  # partitions' registers, so it reads a view with the clock ideal (slow_ideal).
  if {$view ne "${corner}_ideal"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_VIEWS)
  if {$view ne "${corner}_ideal"} {
    set_propagated_clock [all_clocks]
  }
  set_timing_context
  # The corner's capacitance factor, as sign-off scales the nominal extraction. A view from the
  # nominal SPEF gave the top the partition's outputs earlier than flat timing at the slow corner.
  if {[file exists $build_dir/$::env(ABSTRACT_FROM).spef]} {
    set scaled $build_dir/$::env(ABSTRACT_FROM)_$view.spef
    exec python3 scripts/scale_spef.py $build_dir/$::env(ABSTRACT_FROM).spef $scaled --factor $::env(CAP_FACTOR)
    read_spef $scaled
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view $abstract_dir/${design}_$view.lib
}
