# REGISTERS AT THE SRAM PINS
# The read-data register of a bank captures the SRAM output in the cycle after the address edge, and
# the SRAM's clock-to-output leaves well under a nanosecond for the wire. The access register's write
# data has the rest of a cycle of selection in front of it. Both registers therefore stand in the rows
# just outside the SRAM's halo on its pin edge, each flop under the pin it serves, and stay there
# through placement and repair. Read-data flops take the rows nearest the pins.

# The flop that a data pin of an SRAM is wired to: the register driving an input, the register loaded
# by an output through its D pin
proc sram_pin_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {![is_scan_flop $inst] && ![regexp $::plain_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set pin [[$other getMTerm] getName]
    if {[$iterm isOutputSignal] && $pin eq "D"} {
      return $inst
    }
    if {[$iterm isInputSignal] && $pin eq "Q"} {
      return $inst
    }
  }
  return ""
}

# Rows outside the halo on the pin edge, nearest first: pins face south in R0 and north in MX
proc pin_side_rows {sram count} {
  set box [$sram getBBox]
  set halo [um $::macro_halo]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
      continue
    }
    if {[$sram getOrient] eq "R0"} {
      if {[$rbox yMax] <= [$box yMin] - $halo} {
        lappend found [list [expr {[$box yMin] - [$rbox yMax]}] $row]
      }
    } elseif {[$rbox yMin] >= [$box yMax] + $halo} {
      lappend found [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    }
  }
  set rows {}
  set last_y ""
  foreach item [lsort -integer -index 0 $found] {
    set row [lindex $item 1]
    set y [[$row getBBox] yMin]
    if {$y ne $last_y} {
      lappend rows $row
      set last_y $y
    }
    if {[llength $rows] == $count} {
      break
    }
  }
  if {[llength $rows] != $count} {
    error "sram registers: [llength $rows] rows beside [$sram getName]"
  }
  return $rows
}

# Packs flops into one row in the order of their pins, each as near its pin as the ones before allow
proc pack_row {row flops} {
  set rbox [$row getBBox]
  set site [um $::site_width]
  set next [$rbox xMin]
  set placed 0
  foreach item [lsort -integer -index 0 $flops] {
    lassign $item pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max($next, $pin_x - $width / 2)}]
    set x [expr {[$rbox xMin] + int(ceil(double($x - [$rbox xMin]) / $site)) * $site}]
    if {$x + $width > [$rbox xMax]} {
      error "sram registers: row at y [ord::dbu_to_microns [$rbox yMin]] is full"
    }
    $inst setOrient [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]
    $inst setLocation $x [$rbox yMin]
    $inst setPlacementStatus FIRM
    set next [expr {$x + $width}]
    incr placed
  }
  return $placed
}

proc place_sram_registers {} {
  set total 0
  foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $::sram_master} {
      continue
    }
    set outputs {}
    set inputs {}
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^A_(DOUT|DIN)\[} $pin -> kind]} {
        continue
      }
      set flop [sram_pin_register $iterm]
      if {$flop eq ""} {
        error "sram registers: no register on [$sram getName]/$pin"
      }
      set box [$iterm getBBox]
      set item [list [expr {([$box xMin] + [$box xMax]) / 2}] $flop]
      if {$kind eq "DOUT"} {
        lappend outputs $item
      } else {
        lappend inputs $item
      }
    }
    lassign [pin_side_rows $sram 4] row0 row1 row2 row3
    # Alternate flops share a row, so each row holds every other pin's flop
    set groups [list $row0 {} $row1 {} $row2 {} $row3 {}]
    set index 0
    foreach item [lsort -integer -index 0 $outputs] {
      lset groups [expr {2 * ($index % 2) + 1}] [concat [lindex $groups [expr {2 * ($index % 2) + 1}]] [list $item]]
      incr index
    }
    set index 0
    foreach item [lsort -integer -index 0 $inputs] {
      lset groups [expr {2 * (2 + $index % 2) + 1}] [concat [lindex $groups [expr {2 * (2 + $index % 2) + 1}]] [list $item]]
      incr index
    }
    foreach {row flops} $groups {
      incr total [pack_row $row $flops]
    }
  }
  puts "sram registers: $total flops placed at the SRAM pins"
  return $total
}
