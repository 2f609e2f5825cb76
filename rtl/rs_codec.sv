// One channel's Reed-Solomon codec partition.
module rs_codec #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   chan_id,

  // DEVICE IN
  input  logic         ch_rx_valid,
  output logic         ch_rx_ready,
  input  logic [319:0] ch_rx_data,
  input  logic [19:0]  ch_rx_erase,
  input  logic         ch_rx_scrub,

  // DEVICE OUT
  output logic         ch_tx_valid,
  input  logic         ch_tx_ready,
  output logic [319:0] ch_tx_data,
  output logic         ch_tx_scrub,

  // SCRUB COMMANDS
  output logic         ch_cmd_valid,
  input  logic         ch_cmd_ready,
  output logic         ch_cmd_write,
  output logic         ch_cmd_last,
  output logic [23:0]  ch_cmd_addr,
  output logic [4:0]   ch_cmd_beats,

  // BANK PORT
  output logic [1:0]   bank_wr_valid,
  output logic [9:0]   bank_wr_queue,
  output logic [255:0] bank_wr_data,
  output logic [1:0]   bank_wr_flag,
  input  logic [1:0]   bank_wr_credit,
  output logic [1:0]   bank_rd_valid,
  output logic [9:0]   bank_rd_queue,
  input  logic [1:0]   bank_rd_credit,
  input  logic [1:0]   bank_rsp_valid,
  input  logic [1:0]   bank_rsp_empty,
  input  logic [255:0] bank_rsp_data,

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

  logic         core_rst_n;

  logic         reg_access;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [7:0]   reg_wdata;
  logic [7:0]   reg_rdata;

  logic         scrub_enable;
  logic         record_enable;
  logic [19:0]  failed_mask;
  logic [7:0]   scrub_rate;
  logic [4:0]   scrub_beats;
  logic [23:0]  scrub_start;
  logic [23:0]  scrub_end;
  logic [1:0][4:0] main_queue;
  logic [1:0][4:0] scrub_queue;

  logic         advance;
  logic         advance_next;
  logic         rx_valid;
  logic [319:0] rx_data;
  logic [19:0]  rx_erase;
  logic         rx_scrub;
  logic         decoder_ready;

  logic         decoded_valid;
  logic         decoded_scrub;
  logic [255:0] decoded_payload;
  logic [1:0]   decoded_corrected;
  logic [1:0]   decoded_uncorrectable;
  logic         beat_out;

  logic         rx_hold;
  logic         playback_hold;
  logic [1:0]   write_idle;
  logic [1:0]   scrub_credit;
  logic [1:0]   pop;
  logic [1:0]   record_pop;
  logic [1:0]   scrub_pop;
  logic [1:0]   can_pop;
  logic [1:0]   read_idle;
  logic [1:0]   head_valid;
  logic [1:0]   head_empty;
  logic [1:0]   head_scrub;
  logic [255:0] head_data;
  logic [1:0]   record_take;
  logic [1:0]   scrub_take;

  logic         record_stop;
  logic         record_drained;
  logic         rewrite_load;
  logic         tx_free;
  logic         tx_busy;
  logic         tx_accepted_scrub;

  logic         burst_closed;
  logic         empty_event;
  logic [2:0]   state_bits;

  // CORE RESET
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  codec_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .chan_id       (chan_id),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scrub_enable  (scrub_enable),
    .record_enable (record_enable),
    .failed_mask   (failed_mask),
    .scrub_rate    (scrub_rate),
    .scrub_beats   (scrub_beats),
    .scrub_start   (scrub_start),
    .scrub_end     (scrub_end),
    .main_queue    (main_queue),
    .scrub_queue   (scrub_queue),
    .corrected     (decoded_corrected & {2{beat_out}}),
    .uncorrectable (decoded_uncorrectable & {2{beat_out}}),
    .burst_closed  (burst_closed),
    .rewrite_done  (tx_accepted_scrub),
    .empty_event   (empty_event),
    .state_bits    (state_bits)
  );

  // DEVICE IN AND DECODER
  codec_rx_port #(
    .LANES (LANES)
  ) u_rx_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ch_rx_valid   (ch_rx_valid),
    .ch_rx_ready   (ch_rx_ready),
    .ch_rx_data    (ch_rx_data),
    .ch_rx_erase   (ch_rx_erase),
    .ch_rx_scrub   (ch_rx_scrub),
    .advance       (advance),
    .advance_next  (advance_next),
    .hold          (rx_hold),
    .decoder_ready (decoder_ready),
    .beat_valid    (rx_valid),
    .beat_data     (rx_data),
    .beat_erase    (rx_erase),
    .beat_scrub    (rx_scrub)
  );

  codec_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .advance           (advance),
    .in_valid          (rx_valid),
    .in_ready          (decoder_ready),
    .in_data           (rx_data),
    .in_erase          (rx_erase),
    .in_scrub          (rx_scrub),
    .failed_mask       (failed_mask),
    .out_valid         (decoded_valid),
    .out_scrub         (decoded_scrub),
    .out_payload       (decoded_payload),
    .out_corrected     (decoded_corrected),
    .out_uncorrectable (decoded_uncorrectable)
  );

  assign beat_out = decoded_valid && advance;

  // BANK PORT
  // Record and scrub pops never overlap, because record is stopped and drained before a burst
  assign pop = record_pop | scrub_pop;

  bank_port #(
    .LANES (LANES)
  ) u_bank_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .beat_valid         (decoded_valid),
    .beat_scrub         (decoded_scrub),
    .beat_payload       (decoded_payload),
    .beat_uncorrectable (decoded_uncorrectable),
    .playback_hold      (playback_hold),
    .advance            (advance),
    .advance_next       (advance_next),
    .write_idle         (write_idle),
    .scrub_credit       (scrub_credit),
    .main_queue         (main_queue),
    .scrub_queue        (scrub_queue),
    .pop                (pop),
    .pop_scrub          (scrub_pop),
    .can_pop            (can_pop),
    .read_idle          (read_idle),
    .head_valid         (head_valid),
    .head_empty         (head_empty),
    .head_scrub         (head_scrub),
    .head_data          (head_data),
    .head_take          (record_take | scrub_take),
    .bank_wr_valid      (bank_wr_valid),
    .bank_wr_queue      (bank_wr_queue),
    .bank_wr_data       (bank_wr_data),
    .bank_wr_flag       (bank_wr_flag),
    .bank_wr_credit     (bank_wr_credit),
    .bank_rd_valid      (bank_rd_valid),
    .bank_rd_queue      (bank_rd_queue),
    .bank_rd_credit     (bank_rd_credit),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_empty     (bank_rsp_empty),
    .bank_rsp_data      (bank_rsp_data)
  );

  // DEVICE OUT
  codec_tx u_tx (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .record_enable     (record_enable),
    .record_stop       (record_stop),
    .record_drained    (record_drained),
    .can_pop           (can_pop),
    .read_idle         (read_idle),
    .head_valid        (head_valid),
    .head_empty        (head_empty),
    .head_scrub        (head_scrub),
    .head_data         (head_data),
    .record_pop        (record_pop),
    .record_take       (record_take),
    .head_take         (record_take | scrub_take),
    .rewrite_load      (rewrite_load),
    .tx_free           (tx_free),
    .tx_busy           (tx_busy),
    .tx_accepted_scrub (tx_accepted_scrub),
    .ch_tx_valid       (ch_tx_valid),
    .ch_tx_ready       (ch_tx_ready),
    .ch_tx_data        (ch_tx_data),
    .ch_tx_scrub       (ch_tx_scrub)
  );

  // SCRUB
  scrub_sequencer u_scrub (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scrub_enable       (scrub_enable),
    .scrub_rate         (scrub_rate),
    .scrub_beats        (scrub_beats),
    .scrub_start        (scrub_start),
    .scrub_end          (scrub_end),
    .rx_valid           (ch_rx_valid),
    .rx_ready           (ch_rx_ready),
    .beat_in            (ch_rx_valid && ch_rx_ready),
    .rx_hold            (rx_hold),
    .beat_out           (beat_out),
    .beat_scrub         (decoded_scrub),
    .beat_corrected     (decoded_corrected),
    .beat_uncorrectable (decoded_uncorrectable),
    .write_idle         (write_idle),
    .scrub_credit       (scrub_credit),
    .record_stop        (record_stop),
    .record_drained     (record_drained),
    .playback_hold      (playback_hold),
    .can_pop            (can_pop),
    .read_idle          (read_idle),
    .head_valid         (head_valid),
    .head_empty         (head_empty),
    .head_scrub         (head_scrub),
    .scrub_pop          (scrub_pop),
    .scrub_take         (scrub_take),
    .tx_free            (tx_free),
    .tx_busy            (tx_busy),
    .rewrite_load       (rewrite_load),
    .ch_cmd_valid       (ch_cmd_valid),
    .ch_cmd_ready       (ch_cmd_ready),
    .ch_cmd_write       (ch_cmd_write),
    .ch_cmd_last        (ch_cmd_last),
    .ch_cmd_addr        (ch_cmd_addr),
    .ch_cmd_beats       (ch_cmd_beats),
    .burst_closed       (burst_closed),
    .empty_event        (empty_event),
    .state_bits         (state_bits)
  );

  // SCAN
  // Chains are stitched after placement
  assign scan_out = '0;

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(|(record_pop & scrub_pop)));
    end
  end

endmodule
