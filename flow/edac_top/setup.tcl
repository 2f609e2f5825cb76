set design edac_top
set codec_master rs_codec
set codec_lef    $::env(ABSTRACT_DIR)/$codec_master.lef
foreach corner $corners {
  lappend corner_libs($corner) $sram_libs($corner) $::env(ABSTRACT_DIR)/${codec_master}_$corner.lib
}

# OUTLINE
# The die is as wide as the partition row with a strip of rows at each end, and as tall as the
# partition row, the corridor and the SRAM columns stacked from the south edge. The corridor is as
# tall as the larger of its wire need and its cell need.
# The wire need counts every net that crosses the corridor east to west at its busiest cut, 2,286 on
# the placement of trial f4500 at a die width of 4,500 um (the cross link alone is 540), each on a
# track of Metal3 or Metal5 that global routing can use (0.7 and 0.85 of the tracks at 0.42 um).
# Sized for its cells alone, at 348 um (trial fp1), the corridor overflowed by 70,749.
set corridor_nets   2286
set north_margin    8.0
set target_util     0.65   ;# of the rows left beside the macros, after routing
set growth          0.24    ;# routed cell area over the scan netlist, measured on the build of 3bd2c1c (26.2% on that of a1ca0b0)

# PORT BUFFERS
# Rows under the partitions and beside the outer two hold the buffers of the channel and ring ports.
# A partition has 699 channel pins along its 1,033 um edge, about two rows of sg13g2_buf_2, so five
# rows leave room for hold buffers and the router's detours.
set foot_rows       5
set codec_y [expr {ceil(($core_inset_y + $foot_rows * $row_height + $macro_halo) / $track_pitch_y) * $track_pitch_y}]

# BANK CHANNELS
# Each bank stands as two upright SRAMs whose pin edges face a channel between them. The channel
# carries the bank's link on Metal2 and Metal4 and holds the registers at the pins.
set bank_link_wires 370     ;# nets across the mouth of the busiest channel, from its placement
set link_track_fill 0.65    ;# of the raw Metal2 and Metal4 tracks at the channel mouth
set back_gap        8.0     ;# between the backs of neighbouring banks

# LAYERS
set signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_min_layer Metal2
set route_max_layer Metal5

# The channel mouths need every track they can get, so the top keeps less of Metal2 and Metal3 in
# reserve than the defaults
set route_adjust(Metal2) 0.3
set route_adjust(Metal3) 0.3

# Corridor height that its east-west wires need, on the tracks left after these adjustments
set corridor_min [expr {ceil($corridor_nets / ((2 - $route_adjust(Metal3) - $route_adjust(Metal5)) / $track_pitch_y))}]

# MACROS
# The west SRAM of a bank faces east and the east SRAM faces west
set sram_halves {*u_low *u_high}
set sram_orient {R90 R270}

# PINS
set south_layers {Metal2 Metal4}
set side_layer   Metal3
set north_layer  Metal2
set spine_keep   6.0   ;# free spine edge beside each partition
set host_pins {}
foreach stream {0 1} {
  lappend host_pins host${stream}_in_tvalid host${stream}_in_tready
  lappend host_pins {*}[bus_bits host${stream}_in_tdata 0 127] {*}[bus_bits host${stream}_in_tdest 0 4]
  lappend host_pins host${stream}_out_tvalid host${stream}_out_tready
  lappend host_pins {*}[bus_bits host${stream}_out_tdata 0 127] {*}[bus_bits host${stream}_out_tdest 0 4]
  lappend host_pins host${stream}_out_tuser
}
lappend host_pins clk rst_n
set test_pins [concat scan_en test_mode [bus_bits scan_in 0 8] [bus_bits scan_out 0 8]]

# SCAN ENABLE TREE
set scan_enable_upper_buffer sg13g2_buf_16

# RESET TREES
set reset_leaf_buffer  sg13g2_buf_8
set reset_upper_buffer sg13g2_buf_16
set reset_fanout       8    ;# core reset pins a leaf buffer: the cells' Liberty allows a fanout of 8
set reset_upper_fanout 4    ;# buffers an upper buffer, whose loads lie far apart
set reset_port_fanout  2    ;# rst_n: the outer partitions lie 3.4 mm apart, so its tree splits in two
set reset_reach        400  ;# um from a tree buffer to its farthest load; beyond it a repeater (buf_16)
set reset_reach_margin 12   ;# um between a repeater's place and a block's edge

# CLOCK TREE
set register_tree_stages   3   ;# buffers ahead of the top's own tree
set partition_branch_stages 0   ;# buffers ahead of the partitions' clock pins

# POWER GRID
set rail_width        0.44
set top_strap_width   6.0
set top_strap_pitch   60.0
set top_strap_offset  20.0

# A stack from a rail up to a TopMetal1 strap took 14 cuts across the strap's width on every layer,
# and its pads closed 12 of the 125 Metal2 and Metal4 tracks under each strap. Three cuts carry the
# rail's current and leave those tracks to the bank links.
set rail_via_columns  3

# PLACEMENT
set place_density    0.70

# GLOBAL ROUTE
# The first route was still gaining at its 50th round, the default limit
set route_rounds             200
set route_incremental_rounds 100

# TIMING REPAIR
# Hold into the SRAMs needs more than the kit's models show at the fast corner
set hold_margin 0.1
set port_hold_margin 0.03   ;# device and ring ports, whose paths to the partitions carry no SRAM
set route_setup_margin 0.1
set eco_setup_margin   0.3
set eco_area_per_period 10   ;# percent of area that 1 % of the period is worth in the ECO's setup repair
set slow_cap_factor    1.12  ;# extracted capacitance at the slow corner, as sign-off takes it
set fast_cap_factor    0.88
set eco_slew_margin    10    ;# percent
set eco_last_margin    0.1   ;# ns of setup at the slow corner, capacitance scaled, in the last round
set eco_weak_slew      0.75  ;# ns: a cell driving well past its load, a third of the Liberty limit
set eco_weak_buffer    sg13g2_buf_8
set eco_cap_margin     15    ;# percent
# The ECO's last round gives a scan-enable driver with a load further than this the strongest cell
set enable_reach       1000  ;# um
set sram_clock_buffer  sg13g2_buf_8   ;# for an SRAM clock pin that the tree left on its trunk
set antenna_diode      sg13g2_antennanp
set eco_antenna_passes 3
set eco_antenna_margin 10    ;# percent

# HOST OUTPUT MARGIN
# The port budgets count from the clock's mean arrival at the registers. Flat timing counts the
# partitions' registers in, and there the mean lies about 0.5 ns ahead of the top's own (2.53 ns
# against 3.02 ns at the slow corner on the build of 50d5481), so the host-out paths, whose
# registers stand in the corridor up to 1.9 mm of wire from their pins, met the top's budget with
# +0.15 ns and missed flat by 0.34 ns. Repair from the clock tree on takes those paths against a
# budget tightened by this margin. Every report and sign-off keep the constraints' own. Placement
# keeps the plain budget. Applied to the timing-driven placement as well, in a first try on 40266e7,
# the margin moved the corridor's cells, and global-route overflow rose from 23,241 to 42,918.
set host_out_setup_margin 0.7
proc host_out_margin {on} {
  set budget [expr {$::host_budget + ($on ? $::host_out_setup_margin : 0.0)}]
  set_output_delay {*}$::core -max $budget $::host_out
}

# ESTIMATES
# The wire values alone (setRC.tcl) under-state the long wires between the corridor and the banks:
# a build on 6b02696 read -0.41 ns at global route and -1.56 ns on 1,172 ends once extracted, and the ECO
# ended at -0.12 ns with the slow capacitance scaled. With estimates from the extraction rules, the
# same netlist read +0.03 ns at global route and -1.04 ns on 425 ends extracted, and the ECO met
# timing. The partition's estimates stay as they are.
set estimate_by_extraction_rules 1
