  // CLOCKS AND RESETS
  real  period_ns = 6.667;
  real  ring_period_ns = 40.0;
  real  ring_phase_ns = 3.1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0][319:0] rx_data;
  logic [3:0][19:0]  rx_erase;
  logic [3:0]        rx_scrub;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][319:0] tx_data;
  logic [3:0]        tx_scrub;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0]        cmd_write;
  logic [3:0]        cmd_last;
  logic [3:0][23:0]  cmd_addr;
  logic [3:0][4:0]   cmd_beats;
  logic [1:0]        hin_valid;
  logic [1:0]        hin_ready;
  logic [1:0][127:0] hin_data;
  logic [1:0][4:0]   hin_dest;
  logic [1:0]        hout_valid;
  logic [1:0]        hout_ready;
  logic [1:0][127:0] hout_data;
  logic [1:0][4:0]   hout_dest;
  logic [1:0]        hout_user;
  logic [7:0]        ring_in_data;
  logic              ring_in_frame;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;
  logic [8:0]        scan_out;

  edac_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ch0_rx_valid     (rx_valid[0]),
    .ch0_rx_ready     (rx_ready[0]),
    .ch0_rx_data      (rx_data[0]),
    .ch0_rx_erase     (rx_erase[0]),
    .ch0_rx_scrub     (rx_scrub[0]),
    .ch0_tx_valid     (tx_valid[0]),
    .ch0_tx_ready     (tx_ready[0]),
    .ch0_tx_data      (tx_data[0]),
    .ch0_tx_scrub     (tx_scrub[0]),
    .ch0_cmd_valid    (cmd_valid[0]),
    .ch0_cmd_ready    (cmd_ready[0]),
    .ch0_cmd_write    (cmd_write[0]),
    .ch0_cmd_last     (cmd_last[0]),
    .ch0_cmd_addr     (cmd_addr[0]),
    .ch0_cmd_beats    (cmd_beats[0]),
    .ch1_rx_valid     (rx_valid[1]),
    .ch1_rx_ready     (rx_ready[1]),
    .ch1_rx_data      (rx_data[1]),
    .ch1_rx_erase     (rx_erase[1]),
    .ch1_rx_scrub     (rx_scrub[1]),
    .ch1_tx_valid     (tx_valid[1]),
    .ch1_tx_ready     (tx_ready[1]),
    .ch1_tx_data      (tx_data[1]),
    .ch1_tx_scrub     (tx_scrub[1]),
    .ch1_cmd_valid    (cmd_valid[1]),
    .ch1_cmd_ready    (cmd_ready[1]),
    .ch1_cmd_write    (cmd_write[1]),
    .ch1_cmd_last     (cmd_last[1]),
    .ch1_cmd_addr     (cmd_addr[1]),
    .ch1_cmd_beats    (cmd_beats[1]),
    .ch2_rx_valid     (rx_valid[2]),
    .ch2_rx_ready     (rx_ready[2]),
    .ch2_rx_data      (rx_data[2]),
    .ch2_rx_erase     (rx_erase[2]),
    .ch2_rx_scrub     (rx_scrub[2]),
    .ch2_tx_valid     (tx_valid[2]),
    .ch2_tx_ready     (tx_ready[2]),
    .ch2_tx_data      (tx_data[2]),
    .ch2_tx_scrub     (tx_scrub[2]),
    .ch2_cmd_valid    (cmd_valid[2]),
    .ch2_cmd_ready    (cmd_ready[2]),
    .ch2_cmd_write    (cmd_write[2]),
    .ch2_cmd_last     (cmd_last[2]),
    .ch2_cmd_addr     (cmd_addr[2]),
    .ch2_cmd_beats    (cmd_beats[2]),
    .ch3_rx_valid     (rx_valid[3]),
    .ch3_rx_ready     (rx_ready[3]),
    .ch3_rx_data      (rx_data[3]),
    .ch3_rx_erase     (rx_erase[3]),
    .ch3_rx_scrub     (rx_scrub[3]),
    .ch3_tx_valid     (tx_valid[3]),
    .ch3_tx_ready     (tx_ready[3]),
    .ch3_tx_data      (tx_data[3]),
    .ch3_tx_scrub     (tx_scrub[3]),
    .ch3_cmd_valid    (cmd_valid[3]),
    .ch3_cmd_ready    (cmd_ready[3]),
    .ch3_cmd_write    (cmd_write[3]),
    .ch3_cmd_last     (cmd_last[3]),
    .ch3_cmd_addr     (cmd_addr[3]),
    .ch3_cmd_beats    (cmd_beats[3]),
    .host0_in_tvalid  (hin_valid[0]),
    .host0_in_tready  (hin_ready[0]),
    .host0_in_tdata   (hin_data[0]),
    .host0_in_tdest   (hin_dest[0]),
    .host0_out_tvalid (hout_valid[0]),
    .host0_out_tready (hout_ready[0]),
    .host0_out_tdata  (hout_data[0]),
    .host0_out_tdest  (hout_dest[0]),
    .host0_out_tuser  (hout_user[0]),
    .host1_in_tvalid  (hin_valid[1]),
    .host1_in_tready  (hin_ready[1]),
    .host1_in_tdata   (hin_data[1]),
    .host1_in_tdest   (hin_dest[1]),
    .host1_out_tvalid (hout_valid[1]),
    .host1_out_tready (hout_ready[1]),
    .host1_out_tdata  (hout_data[1]),
    .host1_out_tdest  (hout_dest[1]),
    .host1_out_tuser  (hout_user[1]),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

