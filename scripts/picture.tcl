set level $::env(LEVEL)
set ::env(THREADS) 4
source $::env(FLOW_DIR)/lib/procs.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$level eq "edac_top"} {
  read_lef $codec_lef
}
read_def $::env(DEF)

# The image spans the die exactly, 800 pixels wide, so a point in microns maps onto a pixel
lassign [list 0 0 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] \
                  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]] x0 y0 die_width die_height
set width 800
set height [expr {int(round($width * $die_height / $die_width))}]

# Wires and the top mesh would hide the floorplan. Cells are shown as their density, because their
# outlines vanish at this scale. A routed layout shows its signal wires instead.
set options {}
set hidden {"Nets/Clock" "Layers/Metal1" "Layers/Via1" "Layers/Via2" "Layers/Via3"
            "Layers/TopMetal1" "Layers/TopMetal2" "Layers/TopVia1" "Layers/TopVia2" "Misc/Instances/Pins"}
if {![info exists ::env(WIRES)]} {
  lappend hidden "Nets/Signal"
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
if {![info exists ::env(MARKERS)] && ![info exists ::env(WIRES)]} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -area [list 0 0 $die_width $die_height] -width $width {*}$options $::env(IMAGE)

# CONGESTION
# The router's report lists each crowded gcell with its capacity and usage. They are painted into
# an overlay (PAM with alpha) that make lays over the picture: yellow up to 115% of capacity,
# orange up to 150%, red beyond.
if {[info exists ::env(MARKERS)]} {
  set scale [expr {$width / $die_width}]
  set stream [open $::env(MARKERS) r]
  set cells {}
  while {[gets $stream line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 10.0}]
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend cells [list $ratio $x1 $y1 $x2 $y2]
    }
  }
  close $stream

  set rows [lrepeat $height [binary format c[expr {4 * $width}] [lrepeat [expr {4 * $width}] 0]]]
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell ratio x1 y1 x2 y2
    if {$ratio <= 1.15} {
      set pixel [binary format c4 {255 220 0 150}]
    } elseif {$ratio <= 1.5} {
      set pixel [binary format c4 {255 130 0 170}]
    } else {
      set pixel [binary format c4 {220 0 0 200}]
    }
    set left [expr {max(0, int($x1 * $scale))}]
    set right [expr {min($width, max($left + 1, int(ceil($x2 * $scale))))}]
    set top [expr {max(0, int(($die_height - $y2) * $scale))}]
    set bottom [expr {min($height, max($top + 1, int(ceil(($die_height - $y1) * $scale))))}]
    set run [string repeat $pixel [expr {$right - $left}]]
    for {set row $top} {$row < $bottom} {incr row} {
      lset rows $row [string replace [lindex $rows $row] [expr {4 * $left}] [expr {4 * $right - 1}] $run]
    }
  }
  set overlay [open $::env(OVERLAY) w]
  fconfigure $overlay -translation binary
  puts -nonewline $overlay "P7\nWIDTH $width\nHEIGHT $height\nDEPTH 4\nMAXVAL 255\nTUPLTYPE RGB_ALPHA\nENDHDR\n"
  puts -nonewline $overlay [join $rows ""]
  close $overlay
  puts "picture: [llength $cells] crowded gcells"
}
