# PARTITIONS
# Four copies in a row at the south edge, all R0, with plain channels beside the spine
set codecs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $codec_master} {
    regexp {(\d+)$} [$inst getName] -> channel
    lappend codecs [list $channel $inst]
  }
}
set codecs [lsort -integer -index 0 $codecs]
if {[llength $codecs] != 4} {
  error "macros: [llength $codecs] instances of $codec_master"
}
set codec_x {}
set x $row_x
foreach item $codecs {
  lassign $item channel inst
  place_macro -macro_name [$inst getName] -location [list $x $codec_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend codec_x $x
  set x [expr {$x + $codec_width + ($channel == 1 ? $spine_width : $plain_channel)}]
}

# SRAMS
# Bank b stands in the west half for even b and the east half for odd b, bank 0 and 1 at the die's
# edges, each as two upright SRAMs with their pins facing the bank channel
set placed_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_bank(\d+)\.} [$inst getName] -> bank]} {
    error "macros: no bank number in [$inst getName]"
  }
  set half [expr {[string match [lindex $sram_halves 0] [$inst getName]] ? 0 : 1}]
  set x [expr {$bank_x($bank) + $half * ($column_width + $bank_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $field_y] -orientation [lindex $sram_orient $half] -exact
  $inst setPlacementStatus FIRM
  incr placed_srams
}
if {$placed_srams != 20} {
  error "macros: $placed_srams SRAMs placed"
}

# KEEP-OUTS
# No rows under or beside a macro, and no cells in the plain channels. The rows under the
# partitions stay for the port buffers.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach channel {0 2} {
  set left [expr {[lindex $codec_x $channel] + $codec_width}]
  set right [lindex $codec_x [expr {$channel + 1}]]
  odb::dbBlockage_create $block [um $left] [um $codec_y] [um $right] [um [expr {$codec_y + $codec_height}]]
}

# The bank channels are kept for the registers at the SRAM pins, which are placed ahead of the
# placer, and for buffers. Logic placed there would bring its nets through the channel mouth.
foreach bank [array names bank_x] {
  set x1 [expr {$bank_x($bank) + $column_width + $macro_halo}]
  set x2 [expr {$bank_x($bank) + $column_width + $bank_channel - $macro_halo}]
  set blockage [odb::dbBlockage_create $block [um $x1] [um $field_y] [um $x2] [um [expr {$field_y + $column_height}]]]
  $blockage setSoft
}

# The host streams' port wires fill most of the spine's vertical tracks, so the spine is kept for
# them and their buffers as well
set spine_west [expr {[lindex $codec_x 1] + $codec_width}]
set spine_east [lindex $codec_x 2]
set blockage [odb::dbBlockage_create $block [um $spine_west] [um $codec_y] [um $spine_east] [um [expr {$codec_y + $codec_height}]]]
$blockage setSoft

# GUIDES
# Each unit is held to the part of the floorplan that its data flow gives it. A unit is found by
# its registers' names. The logic between registers has no such name, so a gate joins the unit
# that most of its neighbours belong to.
proc unit_registers {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  return $members
}

proc grow_units {passes max_fanout} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joined 0
    foreach inst [core_insts] {
      if {[info exists ::unit_of($inst)]} {
        continue
      }
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[info exists ::unit_of($neighbour)]} {
            incr votes($::unit_of($neighbour))
          }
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
        set pending($inst) $best
        incr joined
      }
    }
    foreach inst [array names pending] {
      set ::unit_of($inst) $pending($inst)
    }
    array unset pending
    puts "guides: pass $pass joined $joined cells"
  }
}

# A guide is one box, cut back from its far side until the unit fills it to guide_fill, so that
# no more room is kept from the other cells than the unit needs
proc make_guide {unit box far_side} {
  set block [ord::get_db_block]
  set members {}
  foreach {inst name} [array get ::unit_of] {
    if {$name eq $unit} {
      lappend members $inst
    }
  }
  set area [cell_area $members]
  lassign $box x1 y1 x2 y2
  switch $far_side {
    north { set y2 [expr {min($y2, $y1 + $area / $::guide_fill / ($x2 - $x1))}] }
    east  { set x2 [expr {min($x2, $x1 + $area / $::guide_fill / ($y2 - $y1))}] }
    west  { set x1 [expr {max($x1, $x2 - $area / $::guide_fill / ($y2 - $y1))}] }
    both  {
      set middle [expr {($x1 + $x2) / 2}]
      set half [expr {min(($x2 - $x1) / 2, $area / $::guide_fill / ($y2 - $y1) / 2)}]
      set x1 [expr {$middle - $half}]
      set x2 [expr {$middle + $half}]
    }
  }
  set fill [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]
  if {$fill > $::guide_limit} {
    puts [format "guide %-10s %6d cells, %.0f%% of its box: left free" $unit [llength $members] [expr {100 * $fill}]]
    return
  }
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "guide %-10s %6d cells, %.0f%% of %.0f x %.0f um at (%.0f %.0f)" $unit [llength $members] \
    [expr {100 * $fill}] [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}

set center [expr {$die_width / 2}]
set corridor_bottom [expr {$codec_y + $codec_height}]
set corridor_top $field_y
set link_west [expr {$center - $link_width / 2}]
set link_east [expr {$center + $link_width / 2}]

# Cross links at the centre of the corridor
set guide(link) [list [list $link_west $corridor_bottom $link_east $corridor_top] both]
set unit_pattern(host0) {u_host_*0.*}
set unit_pattern(host1) {u_host_*1.*}
set unit_pattern(xbar_west) {u_xbar_west.*}
set unit_pattern(xbar_east) {u_xbar_east.*}
set unit_pattern(link) {u_link_*}

# The half crossbars and the bank controllers take most of the corridor. A guide there would
# leave no room for the repair buffers, which belong to no unit, so they only take part in sorting
# the gates.
foreach unit [array names unit_pattern] {
  foreach inst [unit_registers $unit_pattern($unit)] {
    set unit_of($inst) $unit
  }
}
grow_units $guide_passes $guide_max_fanout
foreach unit [lsort [array names guide]] {
  make_guide $unit {*}$guide($unit)
}
