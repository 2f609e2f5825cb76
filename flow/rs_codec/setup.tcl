set design rs_codec

# OUTLINE
# The width is the partition's slot in the top's row. The height follows from the synthesized
# area with scan flops, the growth expected from the tree and repair, and the routed utilization.
set die_width [expr {floor(($outline_width - 2 * ($core_inset_x + $side_strip + $macro_halo) - 2 * $plain_channel \
  - $spine_width) / 4 / $site_width + 1e-6) * $site_width}]
set target_util     0.68
set growth          0.12    ;# routed cell area over the scan netlist, 11.6% on the build of a1ca0b0
set die_height      {}   ;# frozen height, empty while it follows the netlist

# LAYERS
set signal_layers   {Metal1 Metal2 Metal3 Metal4}
set route_min_layer Metal2
set route_max_layer Metal4
set route_adjust(Metal3) 0.15
unset route_adjust(Metal5)

# PINS
set south_layer   Metal2
set north_layer   Metal2
set side_layer    Metal3
set pin_edge_keep 5.0   ;# free end of each edge

# Device groups follow the memory sequencer's pad order, so the partition keeps it
set devices 20
set channel_control {
  ch_rx_valid ch_rx_ready ch_rx_scrub ch_tx_valid ch_tx_ready ch_tx_scrub
  ch_cmd_valid ch_cmd_ready ch_cmd_write ch_cmd_last
}
set channel_buses {ch_cmd_addr 24 ch_cmd_beats 5}
set lane_scalars  {bank_wr_valid bank_wr_flag bank_wr_credit bank_rd_valid bank_rd_credit bank_rsp_valid bank_rsp_empty}
set lane_queues   {bank_wr_queue bank_rd_queue}
set lane_data     {bank_wr_data bank_rsp_data}
set north_middle  {clk rst_n chan_id[0] chan_id[1] scan_en test_mode}
set west_pins     {ring_clk ring_rst_n ring_in_frame ring_in_data}
set east_pins     {ring_out_frame ring_out_data}

# POWER GRID
set rail_width   0.44
set strap_width  1.84
set strap_pitch  50.4
set strap_offset 12.0

# PLACEMENT
set density_margin 0.10
