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
