# REGISTERS AT THE SRAM PINS
# The read-data register of a bank captures the SRAM output in the cycle after the address edge, and
# the SRAM's clock-to-output leaves well under a nanosecond for the wire. The access register's write
# data has the rest of a cycle of selection in front of it. Both registers therefore stand in the bank
# channel just outside the SRAM's halo, each flop in the row level with the pin it serves, and stay there
# through placement and repair.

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

# Every register at a data pin of an SRAM
proc sram_pin_registers {} {
  set flops {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$sram getITerms] {
      if {[regexp {^A_(DOUT|DIN)\[} [[$iterm getMTerm] getName]]} {
        set flop [sram_pin_register $iterm]
        if {$flop eq ""} {
          error "sram registers: no register on [$sram getName]/[[$iterm getMTerm] getName]"
        }
        lappend flops $flop
      }
    }
  }
  return $flops
}

# Rows that reach the halo on the pin edge of an upright SRAM, by their lower edge
proc pin_side_rows {sram edge} {
  set box [$sram getBBox]
  set halo [um $::macro_halo]
  set site [um $::site_width]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < [$box yMin] || [$rbox yMax] > [$box yMax]} {
      continue
    }
    if {($edge eq "east" && abs([$rbox xMin] - [$box xMax] - $halo) <= $site) ||
        ($edge eq "west" && abs([$rbox xMax] - [$box xMin] + $halo) <= $site)} {
      lappend found [list [$rbox yMin] $row]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Pin edge of an upright SRAM, from where its pins lie
proc pin_edge {sram} {
  set box [$sram getBBox]
  set iterm [$sram findITerm {A_DOUT[0]}]
  set pin [$iterm getBBox]
  if {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin])} {
    return east
  }
  return west
}

# Places one column of flops beside the pin edge, each in the free row nearest its pin
proc place_column {rows edge offset flops} {
  set site [um $::site_width]
  set taken {}
  set placed 0
  foreach item [lsort -integer -index 0 $flops] {
    lassign $item pin_y inst
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach entry $rows {
      lassign $entry y row
      if {[lsearch -exact $taken $y] >= 0} {
        continue
      }
      set distance [expr {abs($y + $height / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y $row]
      }
    }
    if {$best eq ""} {
      error "sram registers: no free row for [$inst getName]"
    }
    lassign $best distance y row
    lappend taken $y
    set rbox [$row getBBox]
    set width [$inst getMaster]
    set width [$width getWidth]
    if {$edge eq "east"} {
      set x [expr {[$rbox xMin] + $offset}]
    } else {
      set x [expr {[$rbox xMax] - $offset - $width}]
      set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site) * $site}]
    }
    $inst setOrient [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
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
    set width 0
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^A_(DOUT|DIN)\[} $pin -> kind]} {
        continue
      }
      set flop [sram_pin_register $iterm]
      set box [$iterm getBBox]
      set item [list [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
      set width [expr {max($width, [[$flop getMaster] getWidth])}]
      if {$kind eq "DOUT"} {
        lappend outputs $item
      } else {
        lappend inputs $item
      }
    }
    set edge [pin_edge $sram]
    set rows [pin_side_rows $sram $edge]
    if {[llength $rows] < [llength $outputs]} {
      error "sram registers: [llength $rows] rows beside [$sram getName]"
    }

    # Read-data flops stand next to the halo, write-data flops one flop further out
    set site [um $::site_width]
    set width [expr {int(ceil(double($width) / $site)) * $site}]
    incr total [place_column $rows $edge 0 $outputs]
    incr total [place_column $rows $edge $width $inputs]
  }
  puts "sram registers: $total flops placed at the SRAM pins"
  return $total
}
