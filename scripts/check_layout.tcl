set level $::env(LEVEL)
set ::env(THREADS) 1
source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/$level/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$level eq "edac_top"} {
  read_lef $codec_lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set failures 0

# A miss listed in the pending file as LEVEL_layout_NAME is reported as open and not counted
set pending {}
if {[info exists ::env(PENDING)]} {
  set stream [open $::env(PENDING) r]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      lappend pending [lindex [string trim $line] 0]
    }
  }
  close $stream
}

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-28s %s" $name $detail]
  } elseif {"${::level}_layout_$name" in $::pending} {
    puts [format "OPEN %-28s %s (pending)" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr ::failures
  }
}

proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Edge and centre of a port's pin, and its layer
proc port_place {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lassign [box_um $box] x1 y1 x2 y2
  lassign [box_um [[ord::get_db_block] getDieArea]] dx1 dy1 dx2 dy2
  set edge none
  if {$y1 <= $dy1} { set edge south }
  if {$y2 >= $dy2} { set edge north }
  if {$x1 <= $dx1} { set edge west }
  if {$x2 >= $dx2} { set edge east }
  return [list $edge [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [[$box getTechLayer] getName]]
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# Group of a device-port pin in the sequencer's order: device 0 to 19, then the controls (20)
proc device_group {pin} {
  if {[regexp {_(rx|tx)_data\[(\d+)\]$} $pin -> side bit]} {
    return [expr {$bit / 16}]
  }
  if {[regexp {_rx_erase\[(\d+)\]$} $pin -> device]} {
    return $device
  }
  return 20
}

# Pins sorted west to east must never step back in their rank
proc check_order {name ranked} {
  set previous -1
  set worst ""
  foreach item [lsort -real -index 1 $ranked] {
    lassign $item pin x rank
    if {$rank < $previous} {
      set worst "$pin at $x um is west of rank $previous"
      break
    }
    set previous $rank
  }
  verdict $name [expr {$worst eq ""}] [expr {$worst eq "" ? "[llength $ranked] pins in order" : $worst}]
}

# UTILIZATION
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x1 y1 x2 y2
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set used [cell_area [core_insts]]
set utilization [expr {$used / $row_area}]
verdict utilization [expr {$utilization <= $target_util}] \
  [format "%.1f%% of the rows, target %.0f%% after routing" [expr {100 * $utilization}] [expr {100 * $target_util}]]

# OUTLINE
# About 2.2:1 with the long side south, under 7 mm2, with about taken as within 10%
if {$level eq "edac_top"} {
  lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  set die_width [expr {$die_x2 - $die_x1}]
  set die_height [expr {$die_y2 - $die_y1}]
  set area_mm2 [expr {$die_width * $die_height / 1e6}]
  set ratio [expr {$die_width / $die_height}]
  verdict outline_area [expr {$area_mm2 < 7.0}] [format "%.2f x %.2f um, %.2f mm2, under 7" $die_width $die_height $area_mm2]
  verdict outline_ratio [expr {abs($ratio / 2.2 - 1) <= 0.1}] [format "%.2f:1, about 2.2:1" $ratio]
  verdict outline_long_side_south [expr {$die_width >= $die_height}] [format "south edge %.2f um, west edge %.2f um" $die_width $die_height]

  # CORRIDOR
  # Between the partitions' north edges and the SRAMs' south edges, as tall as its east-west wires
  # need and filled to no more than the routed utilization
  set corridor_y1 0.0
  set corridor_y2 $die_height
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$master eq $codec_master} {
      set corridor_y1 [expr {max($corridor_y1, $y2)}]
    } elseif {$master eq $sram_master} {
      set corridor_y2 [expr {min($corridor_y2, $y1)}]
    }
  }
  set corridor_rows 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    if {$y1 >= $corridor_y1 && $y2 <= $corridor_y2} {
      set corridor_rows [expr {$corridor_rows + ($x2 - $x1) * ($y2 - $y1)}]
    }
  }
  set corridor_cells {}
  foreach inst [core_insts] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set middle [expr {($y1 + $y2) / 2}]
    if {$middle > $corridor_y1 && $middle < $corridor_y2} {
      lappend corridor_cells $inst
    }
  }
  set corridor_height [expr {$corridor_y2 - $corridor_y1}]
  set corridor_util [expr {$corridor_rows > 0 ? [cell_area $corridor_cells] / $corridor_rows : 1.0}]
  verdict corridor_height [expr {$corridor_height >= $corridor_min}] \
    [format "%.2f um from y = %.2f, at least %.0f for its east-west wires" $corridor_height $corridor_y1 $corridor_min]
  verdict corridor_utilization [expr {$corridor_util <= $target_util}] \
    [format "%.1f%% of its rows, target %.0f%% after routing" [expr {100 * $corridor_util}] [expr {100 * $target_util}]]
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ROUTING LAYERS
# The flow's layers against the locked limits of the level
set limits [read [open [file join [file dirname $::env(FLOW_DIR)] signoff $level.limits.toml]]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
verdict routing_top_layer [expr {$route_max_layer eq $limit_layer}] "flow $route_max_layer, limit $limit_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $route_max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [lindex [port_place $bterm] 3]
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high_pins [$bterm getName]
  }
}
verdict signal_pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $route_max_layer"
set supply_top 0
set supply_layer ""
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
        set supply_layer [$layer getName]
      }
    }
  }
}
verdict supply_top_layer [expr {$supply_layer eq $limit_supply}] "grid reaches $supply_layer, limit $limit_supply"

# PINS
set south {}
set side_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [port_place $bterm] edge x y layer
  if {[regexp {^ch[0-3]?_} $name] || ($level eq "edac_top" && ([string match host* $name] || $name in {clk rst_n}))} {
    set want south
  } elseif {[string match ring_in* $name] || $name in {ring_clk ring_rst_n}} {
    set want west
  } elseif {[string match ring_out* $name]} {
    set want east
  } else {
    set want north
  }
  if {$edge ne $want} {
    lappend side_errors "$name on $edge"
  }
  if {$want eq "south"} {
    lappend south [list $name $x]
  }
}
verdict pin_sides [expr {[llength $side_errors] == 0}] \
  [expr {[llength $side_errors] == 0 ? "every port on its edge" : [lrange $side_errors 0 4]}]

if {$level eq "rs_codec"} {
  set ranked {}
  foreach item $south {
    lassign $item pin x
    lappend ranked [list $pin $x [device_group $pin]]
  }
  check_order south_device_order $ranked
} else {
  # Channels 0 and 1, host streams, clock and reset, channels 2 and 3
  set ranked {}
  set device_ranked {}
  foreach item $south {
    lassign $item pin x
    if {[regexp {^ch(\d)_} $pin -> channel]} {
      set segment [expr {$channel < 2 ? $channel : $channel + 3}]
      lappend device_ranked [list $pin [expr {$x + 10000 * $channel}] [expr {100 * $channel + [device_group $pin]}]]
    } elseif {[string match host0* $pin]} {
      set segment 2
    } elseif {[string match host1* $pin]} {
      set segment 3
    } else {
      set segment 4
    }
    lappend ranked [list $pin $x $segment]
  }
  check_order south_channel_order $ranked
  check_order south_device_order $device_ranked

  # Every channel pin straight below its partition pin
  set misaligned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $codec_master} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> channel
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match ch_* $pin]} {
        continue
      }
      set bterm [$block findBTerm ch${channel}_[string range $pin 3 end]]
      set box [$iterm getBBox]
      set inner [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set outer [lindex [port_place $bterm] 1]
      if {abs($inner - $outer) > 0.01} {
        lappend misaligned "[$bterm getName] $outer against $inner"
      }
    }
  }
  verdict south_pins_below_partition [expr {[llength $misaligned] == 0}] \
    [expr {[llength $misaligned] == 0 ? "every channel pin" : "[llength $misaligned] off, such as [lindex $misaligned 0]"}]
}

# MACROS AND KEEP-OUTS
if {$level eq "edac_top"} {
  set wrong {}
  set codec_boxes {}
  set sram_boxes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$master eq $codec_master} {
      if {[$inst getOrient] ne "R0" || abs($y1 - $codec_y) > 0.005} {
        lappend wrong "[$inst getName] [$inst getOrient] at y $y1"
      }
      lappend codec_boxes [list $x1 $y1 $x2 $y2]
    } elseif {$master eq $sram_master} {
      set half [expr {[string match [lindex $sram_halves 0] [$inst getName]] ? 0 : 1}]
      set want [lindex $sram_orient $half]
      if {[$inst getOrient] ne $want} {
        lappend wrong "[$inst getName] [$inst getOrient], its half wants $want"
      }
      lappend sram_boxes [list $x1 $y1 $x2 $y2]
    }
  }
  verdict macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "[llength $codec_boxes] partitions R0, [llength $sram_boxes] SRAMs facing their channels" : [lrange $wrong 0 3]}]

  # Plain channels between partitions, and no cell in them. The rows under the partitions hold
  # the port buffers.
  set codec_boxes [lsort -real -index 0 $codec_boxes]
  set keepouts {}
  set widths {}
  foreach channel {0 2} {
    set left [lindex $codec_boxes $channel 2]
    set right [lindex $codec_boxes [expr {$channel + 1}] 0]
    lappend widths [format %.2f [expr {$right - $left}]]
    lappend keepouts [list $left [lindex $codec_boxes $channel 1] $right [lindex $codec_boxes $channel 3]]
  }
  verdict plain_channel_width [expr {[tcl::mathfunc::max 0 {*}$widths] <= 30.0}] "[join $widths { and }] um, at most 30"
  set intruders {}
  foreach inst [core_insts] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $keepouts {
      lassign $box kx1 ky1 kx2 ky2
      if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        lappend intruders [$inst getName]
      }
    }
    foreach box $sram_boxes {
      lassign $box kx1 ky1 kx2 ky2
      if {$x1 < $kx2 + $macro_halo && $x2 > $kx1 - $macro_halo && $y1 < $ky2 + $macro_halo && $y2 > $ky1 - $macro_halo} {
        lappend intruders [$inst getName]
      }
    }
  }
  verdict keepouts [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] == 0 ? "plain channels and SRAM halos free" : "[llength $intruders] cells, such as [lindex $intruders 0]"}]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port along SCD and Q, through the partitions, to scan_out

# Next stop of a chain from a net: a scan input of a flop or partition, or the scan_out port.
# Buffers and inverter pairs that repair put into the chain are passed through.
proc scan_next {net out_bterm} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 1024} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin])} {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $out_bterm} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)[_0-9]} [[$inst getMaster] getName] -> kind]} {
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0}] "[llength $scan_flops] scan flops, $plain plain ones left"

# The enable is traced back through buffers and inverters alone, and must arrive uninverted. Repair
# strings cells along the tree's long wires, so a path may be far deeper than the tree.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set stray_enable 0
set deepest 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $enable_net} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    incr inversions [expr {$kind eq "inv"}]
    set input [[$driver getInst] findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  set deepest [expr {max($deepest, $depth)}]
  if {$net ne $enable_net || $inversions % 2} {
    incr stray_enable
  }
}
verdict scan_enable [expr {$stray_enable == 0}] \
  "$stray_enable scan flops not fed uninverted from $scan_enable_port, deepest $deepest stages"
set enable_loads [expr {[$enable_net getITermCount]}]
verdict scan_enable_tree [expr {$enable_loads <= 16}] "$scan_enable_port drives $enable_loads pins directly"

set stitched 0
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set want [expr {$chain < $core_chains ? $core_clock_port : $ring_clock_port}]
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set length 0
  set problem ""
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [scan_next $net $out_bterm]
    if {$next eq "" || $next eq "port"} {
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set net [[$inst findITerm "$scan_out_port\[$chain\]"] getNet]
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $want} {
      set problem "[$inst getName] is not on $want"
      break
    }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$problem eq "" && $next ne "port"} {
    set problem "does not reach $scan_out_port\[$chain\] after [expr {$last eq "" ? "its port" : [$last getName]}]"
  }
  if {$problem eq "" && $last ne "" && [is_sync_first_stage $last $want]} {
    set problem "ends on synchronizer stage [$last getName]"
  }
  verdict "scan_chain_$chain" [expr {$problem eq ""}] [expr {$problem eq "" ? "$length flops on $want" : $problem}]
  incr stitched $length
  if {$chain < $core_chains} {
    lappend lengths $length
  }
}
verdict scan_chains_cover [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops in chains"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chain_balance [expr {$spread <= 2}] "core chains differ by $spread flops"

puts [format "%s: %d failed" $level $failures]
exit [expr {$failures > 0}]
