// Buffer top: ten SRAM banks, crossbar and host streams around four codec partitions.
module edac_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // CHANNEL 0
  input  logic         ch0_rx_valid,
  output logic         ch0_rx_ready,
  input  logic [319:0] ch0_rx_data,
  input  logic [19:0]  ch0_rx_erase,
  input  logic         ch0_rx_scrub,
  output logic         ch0_tx_valid,
  input  logic         ch0_tx_ready,
  output logic [319:0] ch0_tx_data,
  output logic         ch0_tx_scrub,
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic         ch0_cmd_write,
  output logic         ch0_cmd_last,
  output logic [23:0]  ch0_cmd_addr,
  output logic [4:0]   ch0_cmd_beats,

  // CHANNEL 1
  input  logic         ch1_rx_valid,
  output logic         ch1_rx_ready,
  input  logic [319:0] ch1_rx_data,
  input  logic [19:0]  ch1_rx_erase,
  input  logic         ch1_rx_scrub,
  output logic         ch1_tx_valid,
  input  logic         ch1_tx_ready,
  output logic [319:0] ch1_tx_data,
  output logic         ch1_tx_scrub,
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic         ch1_cmd_write,
  output logic         ch1_cmd_last,
  output logic [23:0]  ch1_cmd_addr,
  output logic [4:0]   ch1_cmd_beats,

  // CHANNEL 2
  input  logic         ch2_rx_valid,
  output logic         ch2_rx_ready,
  input  logic [319:0] ch2_rx_data,
  input  logic [19:0]  ch2_rx_erase,
  input  logic         ch2_rx_scrub,
  output logic         ch2_tx_valid,
  input  logic         ch2_tx_ready,
  output logic [319:0] ch2_tx_data,
  output logic         ch2_tx_scrub,
  output logic         ch2_cmd_valid,
  input  logic         ch2_cmd_ready,
  output logic         ch2_cmd_write,
  output logic         ch2_cmd_last,
  output logic [23:0]  ch2_cmd_addr,
  output logic [4:0]   ch2_cmd_beats,

  // CHANNEL 3
  input  logic         ch3_rx_valid,
  output logic         ch3_rx_ready,
  input  logic [319:0] ch3_rx_data,
  input  logic [19:0]  ch3_rx_erase,
  input  logic         ch3_rx_scrub,
  output logic         ch3_tx_valid,
  input  logic         ch3_tx_ready,
  output logic [319:0] ch3_tx_data,
  output logic         ch3_tx_scrub,
  output logic         ch3_cmd_valid,
  input  logic         ch3_cmd_ready,
  output logic         ch3_cmd_write,
  output logic         ch3_cmd_last,
  output logic [23:0]  ch3_cmd_addr,
  output logic [4:0]   ch3_cmd_beats,

  // HOST STREAM 0
  input  logic         host0_in_tvalid,
  output logic         host0_in_tready,
  input  logic [127:0] host0_in_tdata,
  input  logic [4:0]   host0_in_tdest,
  output logic         host0_out_tvalid,
  input  logic         host0_out_tready,
  output logic [127:0] host0_out_tdata,
  output logic [4:0]   host0_out_tdest,
  output logic         host0_out_tuser,

  // HOST STREAM 1
  input  logic         host1_in_tvalid,
  output logic         host1_in_tready,
  input  logic [127:0] host1_in_tdata,
  input  logic [4:0]   host1_in_tdest,
  output logic         host1_out_tvalid,
  input  logic         host1_out_tready,
  output logic [127:0] host1_out_tdata,
  output logic [4:0]   host1_out_tdest,
  output logic         host1_out_tuser,

  // RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // INGRESS SIZES
  // A partition lane holds as many credits as its ingress buffer has entries, so CHANNEL_ENTRIES
  // follows the partition's bank port.
  localparam int CHANNEL_ENTRIES = 2;
  localparam int HOST_ENTRIES    = 3;

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // PARTITION BANK PORTS
  logic [3:0][1:0]   codec_wr_valid;
  logic [3:0][9:0]   codec_wr_queue;
  logic [3:0][255:0] codec_wr_data;
  logic [3:0][1:0]   codec_wr_flag;
  logic [3:0][1:0]   codec_wr_credit;
  logic [3:0][1:0]   codec_rd_valid;
  logic [3:0][9:0]   codec_rd_queue;
  logic [3:0][1:0]   codec_rd_credit;
  logic [3:0][1:0]   codec_rsp_valid;
  logic [3:0][1:0]   codec_rsp_empty;
  logic [3:0][255:0] codec_rsp_data;

  // RING AND SCAN CHAINS
  logic [4:0][7:0]   ring_data;       // output of the top node, then of each partition
  logic [4:0]        ring_frame;
  logic [4:0][8:0]   scan_chain;      // scan input, then each partition's scan output

  // TOP REGISTER ACCESS
  logic              reg_access;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [7:0]        reg_wdata;
  logic [7:0]        reg_rdata;

  // CONFIGURATION AND STATUS
  logic [9:0][7:0]      split;
  logic [9:0][7:0]      split_last;
  logic [9:0][8:0]      split_room;
  logic [9:0]           split_write;
  logic [19:0][4:0]     producer;
  logic [19:0][4:0]     consumer;
  logic [1:0][4:0]      hout_queue_a;
  logic [1:0][4:0]      hout_queue_b;
  logic [1:0]           hout_enable;
  logic [9:0][1:0][7:0] bank_level;
  logic [9:0][1:0][2:0] bank_flag_count;
  logic [9:0][1:0]      bank_flag_sticky;
  logic [9:0][1:0][7:0] bank_drops;
  logic [9:0][1:0]      bank_drops_clear;
  logic [9:0][1:0]      bank_sticky_clear;
  logic [9:0][1:0][3:0] bank_free;
  logic [1:0]           host_drop;

  // HALF CROSSBAR PORTS, INDEXED BY HALF (0 WEST, 1 EAST)
  logic [1:0][4:0]         half_push_valid;
  logic [1:0][4:0][4:0]    half_push_queue;
  logic [1:0][4:0]         half_push_flag;
  logic [1:0][4:0][127:0]  half_push_data;
  logic [1:0][4:0]         half_push_credit;
  logic [1:0][4:0]         half_pop_valid;
  logic [1:0][4:0][4:0]    half_pop_queue;
  logic [1:0][4:0]         half_pop_credit;
  logic [1:0][4:0]         half_rsp_valid;
  logic [1:0][4:0]         half_rsp_empty;
  logic [1:0][4:0]         half_rsp_flag;
  logic [1:0][4:0][127:0]  half_rsp_data;

  logic [1:0][4:0][10:0]   half_bank_valid;
  logic [1:0][10:0]        half_src_write;
  logic [1:0][10:0]        half_src_odd;
  logic [1:0][10:0][3:0]   half_src_owner;
  logic [1:0][10:0]        half_src_flag;
  logic [1:0][10:0][4:0]   half_src_requester;
  logic [1:0][10:0][127:0] half_src_data;
  logic [1:0][4:0][10:0]   half_bank_grant;
  logic [1:0][4:0]         half_bank_rsp_valid;
  logic [1:0][4:0]         half_bank_rsp_empty;
  logic [1:0][4:0]         half_bank_rsp_flag;
  logic [1:0][4:0][4:0]    half_bank_rsp_requester;
  logic [1:0][4:0][127:0]  half_bank_rsp_data;
  logic [1:0][9:0][3:0]    half_free;       // queues of a half, by local bank and queue bit

  // CROSS LINK, INDEXED BY SENDING HALF
  logic [1:0]              send_valid;
  logic [1:0]              send_write;
  logic [1:0][4:0]         send_bank;
  logic [1:0]              send_odd;
  logic [1:0][3:0]         send_owner;
  logic [1:0][4:0]         send_requester;
  logic [1:0]              send_flag;
  logic [1:0][127:0]       send_data;
  logic [1:0]              send_ready;
  logic [1:0]              notice_valid;
  logic [1:0][4:0]         notice_requester;
  logic [1:0][9:0][3:0]    far_free;
  logic [1:0]              link_valid;
  logic [1:0]              link_write;
  logic [1:0][4:0]         link_bank;
  logic [1:0]              link_odd;
  logic [1:0][3:0]         link_owner;
  logic [1:0][4:0]         link_requester;
  logic [1:0]              link_flag;
  logic [1:0][127:0]       link_data;
  logic [1:0]              link_grant;
  logic [1:0]              cross_rsp_valid;
  logic [1:0]              cross_rsp_empty;
  logic [1:0]              cross_rsp_flag;
  logic [1:0][4:0]         cross_rsp_requester;
  logic [1:0][127:0]       cross_rsp_data;

  // BANKS, INDEXED BY BANK NUMBER
  logic [9:0][10:0]        bank_src_valid;
  logic [9:0][10:0]        bank_grant;
  logic [9:0]              bank_rsp_valid;
  logic [9:0]              bank_rsp_empty;
  logic [9:0]              bank_rsp_flag;
  logic [9:0][4:0]         bank_rsp_requester;
  logic [9:0][127:0]       bank_rsp_data;

  // HOST STREAMS
  logic [1:0]              host_push_valid;
  logic [1:0][4:0]         host_push_queue;
  logic [1:0][127:0]       host_push_data;
  logic [1:0]              host_pop_valid;
  logic [1:0][4:0]         host_pop_queue;

  // REQUESTER AND BANK MAP
  // Half h serves partitions 2h and 2h+1, host stream h and banks h, h+2, h+4, h+6, h+8.
  for (genvar h = 0; h < 2; h++) begin : g_map
    for (genvar c = 0; c < 2; c++) begin : g_codec
      for (genvar l = 0; l < 2; l++) begin : g_lane
        assign half_push_valid[h][2*c+l]               = codec_wr_valid[2*h+c][l];
        assign half_push_queue[h][2*c+l]               = codec_wr_queue[2*h+c][5*l +: 5];
        assign half_push_flag[h][2*c+l]                = codec_wr_flag[2*h+c][l];
        assign half_push_data[h][2*c+l]                = codec_wr_data[2*h+c][128*l +: 128];
        assign codec_wr_credit[2*h+c][l]               = half_push_credit[h][2*c+l];
        assign half_pop_valid[h][2*c+l]                = codec_rd_valid[2*h+c][l];
        assign half_pop_queue[h][2*c+l]                = codec_rd_queue[2*h+c][5*l +: 5];
        assign codec_rd_credit[2*h+c][l]               = half_pop_credit[h][2*c+l];
        assign codec_rsp_valid[2*h+c][l]               = half_rsp_valid[h][2*c+l];
        assign codec_rsp_empty[2*h+c][l]               = half_rsp_empty[h][2*c+l];
        assign codec_rsp_data[2*h+c][128*l +: 128]     = half_rsp_data[h][2*c+l];
      end
    end

    assign half_push_valid[h][4] = host_push_valid[h];
    assign half_push_queue[h][4] = host_push_queue[h];
    assign half_push_flag[h][4]  = 1'b0;
    assign half_push_data[h][4]  = host_push_data[h];
    assign half_pop_valid[h][4]  = host_pop_valid[h];
    assign half_pop_queue[h][4]  = host_pop_queue[h];

    for (genvar k = 0; k < 5; k++) begin : g_bank
      assign bank_src_valid[2*k+h]             = half_bank_valid[h][k];
      assign half_bank_grant[h][k]             = bank_grant[2*k+h];
      assign half_bank_rsp_valid[h][k]         = bank_rsp_valid[2*k+h];
      assign half_bank_rsp_empty[h][k]         = bank_rsp_empty[2*k+h];
      assign half_bank_rsp_flag[h][k]          = bank_rsp_flag[2*k+h];
      assign half_bank_rsp_requester[h][k]     = bank_rsp_requester[2*k+h];
      assign half_bank_rsp_data[h][k]          = bank_rsp_data[2*k+h];
      assign half_free[h][2*k+1:2*k]           = bank_free[2*k+h];
    end
  end

  // TOP RING NODE AND REGISTERS
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  top_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .split        (split),
    .split_last   (split_last),
    .split_room   (split_room),
    .split_write  (split_write),
    .producer     (producer),
    .consumer     (consumer),
    .hout_queue_a (hout_queue_a),
    .hout_queue_b (hout_queue_b),
    .hout_enable  (hout_enable),
    .level        (bank_level),
    .flag_count   (bank_flag_count),
    .flag_sticky  (bank_flag_sticky),
    .drops        (bank_drops),
    .drops_clear  (bank_drops_clear),
    .sticky_clear (bank_sticky_clear),
    .host_drop    (host_drop)
  );

  // PARTITION 0
  rs_codec u_codec0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_id        (2'd0),
    .ch_rx_valid    (ch0_rx_valid),
    .ch_rx_ready    (ch0_rx_ready),
    .ch_rx_data     (ch0_rx_data),
    .ch_rx_erase    (ch0_rx_erase),
    .ch_rx_scrub    (ch0_rx_scrub),
    .ch_tx_valid    (ch0_tx_valid),
    .ch_tx_ready    (ch0_tx_ready),
    .ch_tx_data     (ch0_tx_data),
    .ch_tx_scrub    (ch0_tx_scrub),
    .ch_cmd_valid   (ch0_cmd_valid),
    .ch_cmd_ready   (ch0_cmd_ready),
    .ch_cmd_write   (ch0_cmd_write),
    .ch_cmd_last    (ch0_cmd_last),
    .ch_cmd_addr    (ch0_cmd_addr),
    .ch_cmd_beats   (ch0_cmd_beats),
    .bank_wr_valid  (codec_wr_valid[0]),
    .bank_wr_queue  (codec_wr_queue[0]),
    .bank_wr_data   (codec_wr_data[0]),
    .bank_wr_flag   (codec_wr_flag[0]),
    .bank_wr_credit (codec_wr_credit[0]),
    .bank_rd_valid  (codec_rd_valid[0]),
    .bank_rd_queue  (codec_rd_queue[0]),
    .bank_rd_credit (codec_rd_credit[0]),
    .bank_rsp_valid (codec_rsp_valid[0]),
    .bank_rsp_empty (codec_rsp_empty[0]),
    .bank_rsp_data  (codec_rsp_data[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  // PARTITION 1
  rs_codec u_codec1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_id        (2'd1),
    .ch_rx_valid    (ch1_rx_valid),
    .ch_rx_ready    (ch1_rx_ready),
    .ch_rx_data     (ch1_rx_data),
    .ch_rx_erase    (ch1_rx_erase),
    .ch_rx_scrub    (ch1_rx_scrub),
    .ch_tx_valid    (ch1_tx_valid),
    .ch_tx_ready    (ch1_tx_ready),
    .ch_tx_data     (ch1_tx_data),
    .ch_tx_scrub    (ch1_tx_scrub),
    .ch_cmd_valid   (ch1_cmd_valid),
    .ch_cmd_ready   (ch1_cmd_ready),
    .ch_cmd_write   (ch1_cmd_write),
    .ch_cmd_last    (ch1_cmd_last),
    .ch_cmd_addr    (ch1_cmd_addr),
    .ch_cmd_beats   (ch1_cmd_beats),
    .bank_wr_valid  (codec_wr_valid[1]),
    .bank_wr_queue  (codec_wr_queue[1]),
    .bank_wr_data   (codec_wr_data[1]),
    .bank_wr_flag   (codec_wr_flag[1]),
    .bank_wr_credit (codec_wr_credit[1]),
    .bank_rd_valid  (codec_rd_valid[1]),
    .bank_rd_queue  (codec_rd_queue[1]),
    .bank_rd_credit (codec_rd_credit[1]),
    .bank_rsp_valid (codec_rsp_valid[1]),
    .bank_rsp_empty (codec_rsp_empty[1]),
    .bank_rsp_data  (codec_rsp_data[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  // PARTITION 2
  rs_codec u_codec2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_id        (2'd2),
    .ch_rx_valid    (ch2_rx_valid),
    .ch_rx_ready    (ch2_rx_ready),
    .ch_rx_data     (ch2_rx_data),
    .ch_rx_erase    (ch2_rx_erase),
    .ch_rx_scrub    (ch2_rx_scrub),
    .ch_tx_valid    (ch2_tx_valid),
    .ch_tx_ready    (ch2_tx_ready),
    .ch_tx_data     (ch2_tx_data),
    .ch_tx_scrub    (ch2_tx_scrub),
    .ch_cmd_valid   (ch2_cmd_valid),
    .ch_cmd_ready   (ch2_cmd_ready),
    .ch_cmd_write   (ch2_cmd_write),
    .ch_cmd_last    (ch2_cmd_last),
    .ch_cmd_addr    (ch2_cmd_addr),
    .ch_cmd_beats   (ch2_cmd_beats),
    .bank_wr_valid  (codec_wr_valid[2]),
    .bank_wr_queue  (codec_wr_queue[2]),
    .bank_wr_data   (codec_wr_data[2]),
    .bank_wr_flag   (codec_wr_flag[2]),
    .bank_wr_credit (codec_wr_credit[2]),
    .bank_rd_valid  (codec_rd_valid[2]),
    .bank_rd_queue  (codec_rd_queue[2]),
    .bank_rd_credit (codec_rd_credit[2]),
    .bank_rsp_valid (codec_rsp_valid[2]),
    .bank_rsp_empty (codec_rsp_empty[2]),
    .bank_rsp_data  (codec_rsp_data[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  // PARTITION 3
  rs_codec u_codec3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_id        (2'd3),
    .ch_rx_valid    (ch3_rx_valid),
    .ch_rx_ready    (ch3_rx_ready),
    .ch_rx_data     (ch3_rx_data),
    .ch_rx_erase    (ch3_rx_erase),
    .ch_rx_scrub    (ch3_rx_scrub),
    .ch_tx_valid    (ch3_tx_valid),
    .ch_tx_ready    (ch3_tx_ready),
    .ch_tx_data     (ch3_tx_data),
    .ch_tx_scrub    (ch3_tx_scrub),
    .ch_cmd_valid   (ch3_cmd_valid),
    .ch_cmd_ready   (ch3_cmd_ready),
    .ch_cmd_write   (ch3_cmd_write),
    .ch_cmd_last    (ch3_cmd_last),
    .ch_cmd_addr    (ch3_cmd_addr),
    .ch_cmd_beats   (ch3_cmd_beats),
    .bank_wr_valid  (codec_wr_valid[3]),
    .bank_wr_queue  (codec_wr_queue[3]),
    .bank_wr_data   (codec_wr_data[3]),
    .bank_wr_flag   (codec_wr_flag[3]),
    .bank_wr_credit (codec_wr_credit[3]),
    .bank_rd_valid  (codec_rd_valid[3]),
    .bank_rd_queue  (codec_rd_queue[3]),
    .bank_rd_credit (codec_rd_credit[3]),
    .bank_rsp_valid (codec_rsp_valid[3]),
    .bank_rsp_empty (codec_rsp_empty[3]),
    .bank_rsp_data  (codec_rsp_data[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  assign ring_out_data  = ring_data[4];
  assign ring_out_frame = ring_frame[4];

  // The top's own scan segment is stitched after placement
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  // HALF CROSSBAR, WEST
  xbar_half #(
    .HALF            (0),
    .CHANNEL_ENTRIES (CHANNEL_ENTRIES),
    .HOST_ENTRIES    (HOST_ENTRIES)
  ) u_xbar_west (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .push_valid          (half_push_valid[0]),
    .push_queue          (half_push_queue[0]),
    .push_flag           (half_push_flag[0]),
    .push_data           (half_push_data[0]),
    .push_credit         (half_push_credit[0]),
    .host_drop           (host_drop[0]),
    .pop_valid           (half_pop_valid[0]),
    .pop_queue           (half_pop_queue[0]),
    .pop_credit          (half_pop_credit[0]),
    .rsp_valid           (half_rsp_valid[0]),
    .rsp_empty           (half_rsp_empty[0]),
    .rsp_flag            (half_rsp_flag[0]),
    .rsp_data            (half_rsp_data[0]),
    .producer            (producer),
    .consumer            (consumer),
    .bank_valid          (half_bank_valid[0]),
    .src_write           (half_src_write[0]),
    .src_odd             (half_src_odd[0]),
    .src_owner           (half_src_owner[0]),
    .src_flag            (half_src_flag[0]),
    .src_requester       (half_src_requester[0]),
    .src_data            (half_src_data[0]),
    .bank_grant          (half_bank_grant[0]),
    .bank_rsp_valid      (half_bank_rsp_valid[0]),
    .bank_rsp_empty      (half_bank_rsp_empty[0]),
    .bank_rsp_flag       (half_bank_rsp_flag[0]),
    .bank_rsp_requester  (half_bank_rsp_requester[0]),
    .bank_rsp_data       (half_bank_rsp_data[0]),
    .send_valid          (send_valid[0]),
    .send_write          (send_write[0]),
    .send_bank           (send_bank[0]),
    .send_odd            (send_odd[0]),
    .send_owner          (send_owner[0]),
    .send_requester      (send_requester[0]),
    .send_flag           (send_flag[0]),
    .send_data           (send_data[0]),
    .send_ready          (send_ready[0]),
    .notice_valid        (notice_valid[0]),
    .notice_requester    (notice_requester[0]),
    .far_free            (far_free[0]),
    .link_valid          (link_valid[1]),
    .link_write          (link_write[1]),
    .link_bank           (link_bank[1]),
    .link_odd            (link_odd[1]),
    .link_owner          (link_owner[1]),
    .link_requester      (link_requester[1]),
    .link_flag           (link_flag[1]),
    .link_data           (link_data[1]),
    .link_grant          (link_grant[1]),
    .cross_rsp_valid     (cross_rsp_valid[0]),
    .cross_rsp_empty     (cross_rsp_empty[0]),
    .cross_rsp_flag      (cross_rsp_flag[0]),
    .cross_rsp_requester (cross_rsp_requester[0]),
    .cross_rsp_data      (cross_rsp_data[0]),
    .far_rsp_valid       (cross_rsp_valid[1]),
    .far_rsp_empty       (cross_rsp_empty[1]),
    .far_rsp_flag        (cross_rsp_flag[1]),
    .far_rsp_requester   (cross_rsp_requester[1]),
    .far_rsp_data        (cross_rsp_data[1])
  );

  // HALF CROSSBAR, EAST
  xbar_half #(
    .HALF            (1),
    .CHANNEL_ENTRIES (CHANNEL_ENTRIES),
    .HOST_ENTRIES    (HOST_ENTRIES)
  ) u_xbar_east (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .push_valid          (half_push_valid[1]),
    .push_queue          (half_push_queue[1]),
    .push_flag           (half_push_flag[1]),
    .push_data           (half_push_data[1]),
    .push_credit         (half_push_credit[1]),
    .host_drop           (host_drop[1]),
    .pop_valid           (half_pop_valid[1]),
    .pop_queue           (half_pop_queue[1]),
    .pop_credit          (half_pop_credit[1]),
    .rsp_valid           (half_rsp_valid[1]),
    .rsp_empty           (half_rsp_empty[1]),
    .rsp_flag            (half_rsp_flag[1]),
    .rsp_data            (half_rsp_data[1]),
    .producer            (producer),
    .consumer            (consumer),
    .bank_valid          (half_bank_valid[1]),
    .src_write           (half_src_write[1]),
    .src_odd             (half_src_odd[1]),
    .src_owner           (half_src_owner[1]),
    .src_flag            (half_src_flag[1]),
    .src_requester       (half_src_requester[1]),
    .src_data            (half_src_data[1]),
    .bank_grant          (half_bank_grant[1]),
    .bank_rsp_valid      (half_bank_rsp_valid[1]),
    .bank_rsp_empty      (half_bank_rsp_empty[1]),
    .bank_rsp_flag       (half_bank_rsp_flag[1]),
    .bank_rsp_requester  (half_bank_rsp_requester[1]),
    .bank_rsp_data       (half_bank_rsp_data[1]),
    .send_valid          (send_valid[1]),
    .send_write          (send_write[1]),
    .send_bank           (send_bank[1]),
    .send_odd            (send_odd[1]),
    .send_owner          (send_owner[1]),
    .send_requester      (send_requester[1]),
    .send_flag           (send_flag[1]),
    .send_data           (send_data[1]),
    .send_ready          (send_ready[1]),
    .notice_valid        (notice_valid[1]),
    .notice_requester    (notice_requester[1]),
    .far_free            (far_free[1]),
    .link_valid          (link_valid[0]),
    .link_write          (link_write[0]),
    .link_bank           (link_bank[0]),
    .link_odd            (link_odd[0]),
    .link_owner          (link_owner[0]),
    .link_requester      (link_requester[0]),
    .link_flag           (link_flag[0]),
    .link_data           (link_data[0]),
    .link_grant          (link_grant[0]),
    .cross_rsp_valid     (cross_rsp_valid[1]),
    .cross_rsp_empty     (cross_rsp_empty[1]),
    .cross_rsp_flag      (cross_rsp_flag[1]),
    .cross_rsp_requester (cross_rsp_requester[1]),
    .cross_rsp_data      (cross_rsp_data[1]),
    .far_rsp_valid       (cross_rsp_valid[0]),
    .far_rsp_empty       (cross_rsp_empty[0]),
    .far_rsp_flag        (cross_rsp_flag[0]),
    .far_rsp_requester   (cross_rsp_requester[0]),
    .far_rsp_data        (cross_rsp_data[0])
  );

  // CROSS LINK, WEST TO EAST
  xbar_link u_link_west_east (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .send_valid       (send_valid[0]),
    .send_write       (send_write[0]),
    .send_bank        (send_bank[0]),
    .send_odd         (send_odd[0]),
    .send_owner       (send_owner[0]),
    .send_requester   (send_requester[0]),
    .send_flag        (send_flag[0]),
    .send_data        (send_data[0]),
    .send_ready       (send_ready[0]),
    .notice_valid     (notice_valid[0]),
    .notice_requester (notice_requester[0]),
    .far_free         (far_free[0]),
    .head_valid       (link_valid[0]),
    .head_write       (link_write[0]),
    .head_bank        (link_bank[0]),
    .head_odd         (link_odd[0]),
    .head_owner       (link_owner[0]),
    .head_requester   (link_requester[0]),
    .head_flag        (link_flag[0]),
    .head_data        (link_data[0]),
    .head_grant       (link_grant[0]),
    .free_above       (half_free[1])
  );

  // CROSS LINK, EAST TO WEST
  xbar_link u_link_east_west (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .send_valid       (send_valid[1]),
    .send_write       (send_write[1]),
    .send_bank        (send_bank[1]),
    .send_odd         (send_odd[1]),
    .send_owner       (send_owner[1]),
    .send_requester   (send_requester[1]),
    .send_flag        (send_flag[1]),
    .send_data        (send_data[1]),
    .send_ready       (send_ready[1]),
    .notice_valid     (notice_valid[1]),
    .notice_requester (notice_requester[1]),
    .far_free         (far_free[1]),
    .head_valid       (link_valid[1]),
    .head_write       (link_write[1]),
    .head_bank        (link_bank[1]),
    .head_odd         (link_odd[1]),
    .head_owner       (link_owner[1]),
    .head_requester   (link_requester[1]),
    .head_flag        (link_flag[1]),
    .head_data        (link_data[1]),
    .head_grant       (link_grant[1]),
    .free_above       (half_free[0])
  );

  // BANK 0
  bank_ctrl u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[0]),
    .split_last    (split_last[0]),
    .split_room    (split_room[0]),
    .split_write   (split_write[0]),
    .src_valid     (bank_src_valid[0]),
    .src_write     (half_src_write[0]),
    .src_odd       (half_src_odd[0]),
    .src_owner     (half_src_owner[0]),
    .src_flag      (half_src_flag[0]),
    .src_requester (half_src_requester[0]),
    .src_data      (half_src_data[0]),
    .src_grant     (bank_grant[0]),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_empty     (bank_rsp_empty[0]),
    .rsp_flag      (bank_rsp_flag[0]),
    .rsp_requester (bank_rsp_requester[0]),
    .rsp_data      (bank_rsp_data[0]),
    .level         (bank_level[0]),
    .free_above    (bank_free[0]),
    .flag_count    (bank_flag_count[0]),
    .flag_sticky   (bank_flag_sticky[0]),
    .drops         (bank_drops[0]),
    .drops_clear   (bank_drops_clear[0]),
    .sticky_clear  (bank_sticky_clear[0])
  );

  // BANK 1
  bank_ctrl u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[1]),
    .split_last    (split_last[1]),
    .split_room    (split_room[1]),
    .split_write   (split_write[1]),
    .src_valid     (bank_src_valid[1]),
    .src_write     (half_src_write[1]),
    .src_odd       (half_src_odd[1]),
    .src_owner     (half_src_owner[1]),
    .src_flag      (half_src_flag[1]),
    .src_requester (half_src_requester[1]),
    .src_data      (half_src_data[1]),
    .src_grant     (bank_grant[1]),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_empty     (bank_rsp_empty[1]),
    .rsp_flag      (bank_rsp_flag[1]),
    .rsp_requester (bank_rsp_requester[1]),
    .rsp_data      (bank_rsp_data[1]),
    .level         (bank_level[1]),
    .free_above    (bank_free[1]),
    .flag_count    (bank_flag_count[1]),
    .flag_sticky   (bank_flag_sticky[1]),
    .drops         (bank_drops[1]),
    .drops_clear   (bank_drops_clear[1]),
    .sticky_clear  (bank_sticky_clear[1])
  );

  // BANK 2
  bank_ctrl u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[2]),
    .split_last    (split_last[2]),
    .split_room    (split_room[2]),
    .split_write   (split_write[2]),
    .src_valid     (bank_src_valid[2]),
    .src_write     (half_src_write[0]),
    .src_odd       (half_src_odd[0]),
    .src_owner     (half_src_owner[0]),
    .src_flag      (half_src_flag[0]),
    .src_requester (half_src_requester[0]),
    .src_data      (half_src_data[0]),
    .src_grant     (bank_grant[2]),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_empty     (bank_rsp_empty[2]),
    .rsp_flag      (bank_rsp_flag[2]),
    .rsp_requester (bank_rsp_requester[2]),
    .rsp_data      (bank_rsp_data[2]),
    .level         (bank_level[2]),
    .free_above    (bank_free[2]),
    .flag_count    (bank_flag_count[2]),
    .flag_sticky   (bank_flag_sticky[2]),
    .drops         (bank_drops[2]),
    .drops_clear   (bank_drops_clear[2]),
    .sticky_clear  (bank_sticky_clear[2])
  );

  // BANK 3
  bank_ctrl u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[3]),
    .split_last    (split_last[3]),
    .split_room    (split_room[3]),
    .split_write   (split_write[3]),
    .src_valid     (bank_src_valid[3]),
    .src_write     (half_src_write[1]),
    .src_odd       (half_src_odd[1]),
    .src_owner     (half_src_owner[1]),
    .src_flag      (half_src_flag[1]),
    .src_requester (half_src_requester[1]),
    .src_data      (half_src_data[1]),
    .src_grant     (bank_grant[3]),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_empty     (bank_rsp_empty[3]),
    .rsp_flag      (bank_rsp_flag[3]),
    .rsp_requester (bank_rsp_requester[3]),
    .rsp_data      (bank_rsp_data[3]),
    .level         (bank_level[3]),
    .free_above    (bank_free[3]),
    .flag_count    (bank_flag_count[3]),
    .flag_sticky   (bank_flag_sticky[3]),
    .drops         (bank_drops[3]),
    .drops_clear   (bank_drops_clear[3]),
    .sticky_clear  (bank_sticky_clear[3])
  );

  // BANK 4
  bank_ctrl u_bank4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[4]),
    .split_last    (split_last[4]),
    .split_room    (split_room[4]),
    .split_write   (split_write[4]),
    .src_valid     (bank_src_valid[4]),
    .src_write     (half_src_write[0]),
    .src_odd       (half_src_odd[0]),
    .src_owner     (half_src_owner[0]),
    .src_flag      (half_src_flag[0]),
    .src_requester (half_src_requester[0]),
    .src_data      (half_src_data[0]),
    .src_grant     (bank_grant[4]),
    .rsp_valid     (bank_rsp_valid[4]),
    .rsp_empty     (bank_rsp_empty[4]),
    .rsp_flag      (bank_rsp_flag[4]),
    .rsp_requester (bank_rsp_requester[4]),
    .rsp_data      (bank_rsp_data[4]),
    .level         (bank_level[4]),
    .free_above    (bank_free[4]),
    .flag_count    (bank_flag_count[4]),
    .flag_sticky   (bank_flag_sticky[4]),
    .drops         (bank_drops[4]),
    .drops_clear   (bank_drops_clear[4]),
    .sticky_clear  (bank_sticky_clear[4])
  );

  // BANK 5
  bank_ctrl u_bank5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[5]),
    .split_last    (split_last[5]),
    .split_room    (split_room[5]),
    .split_write   (split_write[5]),
    .src_valid     (bank_src_valid[5]),
    .src_write     (half_src_write[1]),
    .src_odd       (half_src_odd[1]),
    .src_owner     (half_src_owner[1]),
    .src_flag      (half_src_flag[1]),
    .src_requester (half_src_requester[1]),
    .src_data      (half_src_data[1]),
    .src_grant     (bank_grant[5]),
    .rsp_valid     (bank_rsp_valid[5]),
    .rsp_empty     (bank_rsp_empty[5]),
    .rsp_flag      (bank_rsp_flag[5]),
    .rsp_requester (bank_rsp_requester[5]),
    .rsp_data      (bank_rsp_data[5]),
    .level         (bank_level[5]),
    .free_above    (bank_free[5]),
    .flag_count    (bank_flag_count[5]),
    .flag_sticky   (bank_flag_sticky[5]),
    .drops         (bank_drops[5]),
    .drops_clear   (bank_drops_clear[5]),
    .sticky_clear  (bank_sticky_clear[5])
  );

  // BANK 6
  bank_ctrl u_bank6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[6]),
    .split_last    (split_last[6]),
    .split_room    (split_room[6]),
    .split_write   (split_write[6]),
    .src_valid     (bank_src_valid[6]),
    .src_write     (half_src_write[0]),
    .src_odd       (half_src_odd[0]),
    .src_owner     (half_src_owner[0]),
    .src_flag      (half_src_flag[0]),
    .src_requester (half_src_requester[0]),
    .src_data      (half_src_data[0]),
    .src_grant     (bank_grant[6]),
    .rsp_valid     (bank_rsp_valid[6]),
    .rsp_empty     (bank_rsp_empty[6]),
    .rsp_flag      (bank_rsp_flag[6]),
    .rsp_requester (bank_rsp_requester[6]),
    .rsp_data      (bank_rsp_data[6]),
    .level         (bank_level[6]),
    .free_above    (bank_free[6]),
    .flag_count    (bank_flag_count[6]),
    .flag_sticky   (bank_flag_sticky[6]),
    .drops         (bank_drops[6]),
    .drops_clear   (bank_drops_clear[6]),
    .sticky_clear  (bank_sticky_clear[6])
  );

  // BANK 7
  bank_ctrl u_bank7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[7]),
    .split_last    (split_last[7]),
    .split_room    (split_room[7]),
    .split_write   (split_write[7]),
    .src_valid     (bank_src_valid[7]),
    .src_write     (half_src_write[1]),
    .src_odd       (half_src_odd[1]),
    .src_owner     (half_src_owner[1]),
    .src_flag      (half_src_flag[1]),
    .src_requester (half_src_requester[1]),
    .src_data      (half_src_data[1]),
    .src_grant     (bank_grant[7]),
    .rsp_valid     (bank_rsp_valid[7]),
    .rsp_empty     (bank_rsp_empty[7]),
    .rsp_flag      (bank_rsp_flag[7]),
    .rsp_requester (bank_rsp_requester[7]),
    .rsp_data      (bank_rsp_data[7]),
    .level         (bank_level[7]),
    .free_above    (bank_free[7]),
    .flag_count    (bank_flag_count[7]),
    .flag_sticky   (bank_flag_sticky[7]),
    .drops         (bank_drops[7]),
    .drops_clear   (bank_drops_clear[7]),
    .sticky_clear  (bank_sticky_clear[7])
  );

  // BANK 8
  bank_ctrl u_bank8 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[8]),
    .split_last    (split_last[8]),
    .split_room    (split_room[8]),
    .split_write   (split_write[8]),
    .src_valid     (bank_src_valid[8]),
    .src_write     (half_src_write[0]),
    .src_odd       (half_src_odd[0]),
    .src_owner     (half_src_owner[0]),
    .src_flag      (half_src_flag[0]),
    .src_requester (half_src_requester[0]),
    .src_data      (half_src_data[0]),
    .src_grant     (bank_grant[8]),
    .rsp_valid     (bank_rsp_valid[8]),
    .rsp_empty     (bank_rsp_empty[8]),
    .rsp_flag      (bank_rsp_flag[8]),
    .rsp_requester (bank_rsp_requester[8]),
    .rsp_data      (bank_rsp_data[8]),
    .level         (bank_level[8]),
    .free_above    (bank_free[8]),
    .flag_count    (bank_flag_count[8]),
    .flag_sticky   (bank_flag_sticky[8]),
    .drops         (bank_drops[8]),
    .drops_clear   (bank_drops_clear[8]),
    .sticky_clear  (bank_sticky_clear[8])
  );

  // BANK 9
  bank_ctrl u_bank9 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .split         (split[9]),
    .split_last    (split_last[9]),
    .split_room    (split_room[9]),
    .split_write   (split_write[9]),
    .src_valid     (bank_src_valid[9]),
    .src_write     (half_src_write[1]),
    .src_odd       (half_src_odd[1]),
    .src_owner     (half_src_owner[1]),
    .src_flag      (half_src_flag[1]),
    .src_requester (half_src_requester[1]),
    .src_data      (half_src_data[1]),
    .src_grant     (bank_grant[9]),
    .rsp_valid     (bank_rsp_valid[9]),
    .rsp_empty     (bank_rsp_empty[9]),
    .rsp_flag      (bank_rsp_flag[9]),
    .rsp_requester (bank_rsp_requester[9]),
    .rsp_data      (bank_rsp_data[9]),
    .level         (bank_level[9]),
    .free_above    (bank_free[9]),
    .flag_count    (bank_flag_count[9]),
    .flag_sticky   (bank_flag_sticky[9]),
    .drops         (bank_drops[9]),
    .drops_clear   (bank_drops_clear[9]),
    .sticky_clear  (bank_sticky_clear[9])
  );

  // HOST STREAM 0
  host_ingress #(
    .CREDITS (HOST_ENTRIES)
  ) u_host_in0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tvalid      (host0_in_tvalid),
    .tready      (host0_in_tready),
    .tdata       (host0_in_tdata),
    .tdest       (host0_in_tdest),
    .push_valid  (host_push_valid[0]),
    .push_queue  (host_push_queue[0]),
    .push_data   (host_push_data[0]),
    .push_credit (half_push_credit[0][4])
  );

  host_egress #(
    .CREDITS (HOST_ENTRIES)
  ) u_host_out0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .enable     (hout_enable[0]),
    .queue_a    (hout_queue_a[0]),
    .queue_b    (hout_queue_b[0]),
    .pop_valid  (host_pop_valid[0]),
    .pop_queue  (host_pop_queue[0]),
    .pop_credit (half_pop_credit[0][4]),
    .rsp_valid  (half_rsp_valid[0][4]),
    .rsp_empty  (half_rsp_empty[0][4]),
    .rsp_flag   (half_rsp_flag[0][4]),
    .rsp_data   (half_rsp_data[0][4]),
    .tvalid     (host0_out_tvalid),
    .tready     (host0_out_tready),
    .tdata      (host0_out_tdata),
    .tdest      (host0_out_tdest),
    .tuser      (host0_out_tuser)
  );

  // HOST STREAM 1
  host_ingress #(
    .CREDITS (HOST_ENTRIES)
  ) u_host_in1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tvalid      (host1_in_tvalid),
    .tready      (host1_in_tready),
    .tdata       (host1_in_tdata),
    .tdest       (host1_in_tdest),
    .push_valid  (host_push_valid[1]),
    .push_queue  (host_push_queue[1]),
    .push_data   (host_push_data[1]),
    .push_credit (half_push_credit[1][4])
  );

  host_egress #(
    .CREDITS (HOST_ENTRIES)
  ) u_host_out1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .enable     (hout_enable[1]),
    .queue_a    (hout_queue_a[1]),
    .queue_b    (hout_queue_b[1]),
    .pop_valid  (host_pop_valid[1]),
    .pop_queue  (host_pop_queue[1]),
    .pop_credit (half_pop_credit[1][4]),
    .rsp_valid  (half_rsp_valid[1][4]),
    .rsp_empty  (half_rsp_empty[1][4]),
    .rsp_flag   (half_rsp_flag[1][4]),
    .rsp_data   (half_rsp_data[1][4]),
    .tvalid     (host1_out_tvalid),
    .tready     (host1_out_tready),
    .tdata      (host1_out_tdata),
    .tdest      (host1_out_tdest),
    .tuser      (host1_out_tuser)
  );

endmodule
