set level $::env(LEVEL)
set ::env(THREADS) 1
source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$level eq "edac_top"} {
  read_lef $codec_lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# SCALE
# The longer side of the die gets 1000 pixels. A strip under the die holds the legend.
set die [$block getDieArea]
set die_x [$die xMin]
set die_top [$die yMax]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set scale [expr {1000.0 / max($die_width, $die_height)}]
set width [expr {int(round($die_width * $scale))}]
set height [expr {int(round($die_height * $scale))}]

proc pixel_box {x1 y1 x2 y2} {
  set ratio [expr {$::scale / [$::block getDefUnits]}]
  return [format "%.1f,%.1f %.1f,%.1f" [expr {($x1 - $::die_x) * $ratio}] [expr {($::die_top - $y2) * $ratio}] \
    [expr {($x2 - $::die_x) * $ratio}] [expr {($::die_top - $y1) * $ratio}]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# UNITS
# A unit is found by the names of its registers, the first pattern that matches deciding. The logic
# between registers has lost its names, so a gate joins the unit that most of its neighbours
# belong to.
if {$level eq "edac_top"} {
  set units {
    xbar_west "west half crossbar"   #4a90ff {u_xbar_west.*}
    xbar_east "east half crossbar"   #ff9a3c {u_xbar_east.*}
    link      "cross link"           #f5e53b {u_link_*}
    bank      "bank controllers"     #3fcf6e {u_bank*}
    host      "host ingress, egress" #f25cc0 {u_host_*}
    pins      "SRAM pin registers"   #ff3030 {}
    other     "registers, ring, other" #909090 {}
  }
} else {
  set units {
    rx        "receive, syndromes"   #4a90ff {u_rx_port.* u_decoder.u_rx.*}
    locator   "erasure locator"      #36d6d6 {u_decoder.u_erasure_locator.*}
    solver    "key solver"           #3fcf6e {u_decoder.*u_key_solver.* u_decoder.solver_*}
    line      "payload line"         #8a6cff {u_decoder.u_payload_delay.*}
    forney    "Chien, Forney"        #f5e53b {u_decoder.*}
    port      "bank port"            #ff9a3c {u_bank_port.*}
    tx        "transmit, encoder"    #f25cc0 {u_tx.*}
    scrub     "scrub"                #ff3030 {u_scrub.*}
    other     "registers, ring, other" #909090 {}
  }
}

proc unit_named {name} {
  foreach {unit label colour patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return other
}

set cells [core_insts]
set loose {}
foreach inst $cells {
  if {[string first . [$inst getName]] >= 0} {
    set unit_of($inst) [unit_named [$inst getName]]
  } else {
    lappend loose $inst
  }
}

foreach inst $loose {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      lappend neighbours($inst) [$other getInst]
    }
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $loose {
    if {[info exists unit_of($inst)]} {
      continue
    }
    array unset votes
    foreach neighbour $neighbours($inst) {
      if {[info exists unit_of($neighbour)]} {
        incr votes($unit_of($neighbour))
      }
    }
    set best ""
    set total 0
    foreach {unit count} [array get votes] {
      incr total $count
      if {$best eq "" || $count > $votes($best)} {
        set best $unit
      }
    }
    if {$best ne "" && 2 * $votes($best) > $total} {
      set joined($inst) $best
    }
  }
  array set unit_of [array get joined]
  array unset joined
}

# A register wired straight to a data pin of an SRAM stands at that pin. It is marked after the
# vote, so that the logic ahead of it stays with its bank.
source $::env(FLOW_DIR)/$level/scan.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^A_(DIN|DOUT)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[regexp "$plain_flop_pattern|$scan_flop_pattern" [[[$other getInst] getMaster] getName]]} {
        set unit_of([$other getInst]) pins
      }
    }
  }
}

# BASE PICTURE
# Cells vanish at this scale, so the layout view gives only the outlines, and the signal wires of a
# routed layout. The power grid, pins and blockages stay off.
set options {}
set hidden {"Nets/Power" "Nets/Ground" "Nets/Clock" "Misc/Instances/Pins" "Misc/Instances/Names"
            "Misc/Instances/Blockages" "Blockages/Placement" "Misc/Scale bar"}
if {![info exists ::env(WIRES)]} {
  lappend hidden "Nets/Signal"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend hidden "Layers/[$layer getName]"
    }
  }
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set base [file rootname $::env(IMAGE)]_base.png
save_image -area [list [ord::dbu_to_microns $die_x] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $die_top]] -width $width {*}$options $base

# OVERLAY
# ImageMagick draws a list of shapes in pixels over the layout view: the cells by unit, or in grey
# under the router's crowded gcells, then the blocks and SRAMs with their names, then a legend
# in a strip under the die
if {[info exists ::env(MARKERS)]} {
  set legend {"cells" #606060 "up to 115% of capacity" #ffdc00 "up to 150%" #ff8200 "beyond 150%" #dc0000}
} else {
  set legend {}
  foreach {unit label colour patterns} $units {
    lappend legend $label $colour
  }
}
set columns [expr {$width >= 900 ? 4 : 3}]
set legend_rows [expr {([llength $legend] / 2 + $columns - 1) / $columns}]
set canvas_height [expr {$height + ($legend_rows > 0 ? 12 + 22 * $legend_rows : 0)}]

set overlay [file rootname $::env(IMAGE)].mvg
set draw [open $overlay w]
puts $draw "viewbox 0 0 $width $canvas_height"
puts $draw "stroke none"
if {[info exists ::env(MARKERS)]} {
  puts $draw "fill [lindex $legend 1]"
  foreach inst $cells {
    puts $draw "rectangle [pixel_box {*}[corners [$inst getBBox]]]"
  }
} else {
  foreach {unit label colour patterns} $units {
    puts $draw "fill $colour"
    foreach inst $cells {
      if {([info exists unit_of($inst)] ? $unit_of($inst) : "other") eq $unit} {
        puts $draw "rectangle [pixel_box {*}[corners [$inst getBBox]]]"
      }
    }
  }
}

# CONGESTION
# The router's report gives each crowded gcell with its capacity and usage
if {[info exists ::env(MARKERS)]} {
  set stream [open $::env(MARKERS) r]
  set crowded {}
  while {[gets $stream line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 10.0}]
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend crowded [list $ratio [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
  close $stream
  foreach item [lsort -real -index 0 $crowded] {
    lassign $item ratio x1 y1 x2 y2
    set colour [lindex $legend [expr {$ratio <= 1.15 ? 3 : $ratio <= 1.5 ? 5 : 7}]]
    puts $draw "fill $colour rectangle [pixel_box $x1 $y1 $x2 $y2]"
  }
  puts "picture: [llength $crowded] crowded gcells"
}

# DIE, BLOCKS AND SRAMS
# A block is named after its instance, an SRAM after its bank, once over all SRAMs of the bank
puts $draw "fill none stroke #d8d8d8 stroke-width 2 rectangle 1,1 [expr {$width - 1}],[expr {$height - 1}] stroke none"
set names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [corners [$inst getBBox]]
  puts $draw "fill #ffffff28 stroke #d8d8d8 stroke-width 1 rectangle [pixel_box {*}$box] stroke none"
  set name [$inst getName]
  if {[regexp {u_bank(\d+)\.} $name -> bank]} {
    set name "bank $bank"
  }
  if {[dict exists $names $name]} {
    lassign [dict get $names $name] x1 y1 x2 y2
    lassign $box u1 v1 u2 v2
    set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
  }
  dict set names $name $box
}
puts $draw "font DejaVu-Sans font-size 16 text-anchor middle"
dict for {name box} $names {
  lassign [split [string map {" " ,} [pixel_box {*}$box]] ,] x1 y1 x2 y2
  set at [format "%.1f,%.1f" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2 + 6}]]
  puts $draw "stroke black stroke-width 4 fill black text $at '$name'"
  puts $draw "stroke none fill white text $at '$name'"
}

# LEGEND
set column_width [expr {$width / $columns}]
puts $draw "text-anchor start font-size 14"
set index 0
foreach {label colour} $legend {
  set x [expr {10 + ($index % $columns) * $column_width}]
  set y [expr {$height + 8 + ($index / $columns) * 22}]
  puts $draw "fill $colour rectangle $x,$y [expr {$x + 14}],[expr {$y + 14}]"
  puts $draw "fill white text [expr {$x + 20}],[expr {$y + 12}] '$label'"
  incr index
}
close $draw

# A routed view is dimmed, so that the outlines and names stand out over the wires
set dim [expr {[info exists ::env(WIRES)] ? {-fill black -colorize 70%} : {}}]
exec convert $base {*}$dim -background black -extent ${width}x$canvas_height \
  -background none mvg:$overlay -composite $::env(IMAGE)
file delete $base $overlay
puts "picture: [array size unit_of] of [llength $cells] cells in units"
