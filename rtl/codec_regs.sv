// Partition configuration, counter and state registers behind the ring node.
module codec_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       chan_id,

  // REGISTER ACCESS
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [7:0]       reg_wdata,
  output logic [7:0]       reg_rdata,

  // CONFIGURATION
  output logic             scrub_enable,
  output logic             record_enable,
  output logic [19:0]      failed_mask,
  output logic [7:0]       scrub_rate,
  output logic [4:0]       scrub_beats,
  output logic [23:0]      scrub_start,
  output logic [23:0]      scrub_end,
  output logic [1:0][4:0]  main_queue,
  output logic [1:0][4:0]  scrub_queue,

  // EVENTS AND STATE
  input  logic [1:0]       corrected,
  input  logic [1:0]       uncorrectable,
  input  logic             burst_closed,
  input  logic             rewrite_done,
  input  logic             empty_event,
  input  logic [2:0]       state_bits
);

  localparam logic [7:0] A_CTRL        = 8'h00;
  localparam logic [7:0] A_FAILED0     = 8'h01;
  localparam logic [7:0] A_FAILED1     = 8'h02;
  localparam logic [7:0] A_FAILED2     = 8'h03;
  localparam logic [7:0] A_SCRUB_RATE  = 8'h04;
  localparam logic [7:0] A_SCRUB_BEATS = 8'h05;
  localparam logic [7:0] A_START0      = 8'h06;
  localparam logic [7:0] A_START1      = 8'h07;
  localparam logic [7:0] A_START2      = 8'h08;
  localparam logic [7:0] A_END0        = 8'h09;
  localparam logic [7:0] A_END1        = 8'h0a;
  localparam logic [7:0] A_END2        = 8'h0b;
  localparam logic [7:0] A_MAIN_Q0     = 8'h0c;
  localparam logic [7:0] A_MAIN_Q1     = 8'h0d;
  localparam logic [7:0] A_SCRUB_Q0    = 8'h0e;
  localparam logic [7:0] A_SCRUB_Q1    = 8'h0f;
  localparam logic [7:0] A_CORRECTED   = 8'h10;
  localparam logic [7:0] A_UNCORR      = 8'h11;
  localparam logic [7:0] A_BURSTS      = 8'h12;
  localparam logic [7:0] A_REWRITES    = 8'h13;
  localparam logic [7:0] A_EMPTY       = 8'h14;
  localparam logic [7:0] A_STATE       = 8'h15;

  logic             write;
  logic [1:0]       channel;
  logic [1:0][4:0]  default_main;
  logic [1:0][4:0]  default_scrub;
  logic [1:0][4:0]  main_offset;
  logic [1:0][4:0]  scrub_offset;
  logic [4:0]       beats_written;

  logic [7:0]       count_corrected;
  logic [7:0]       count_uncorrectable;
  logic [7:0]       count_bursts;
  logic [7:0]       count_rewrites;
  logic [7:0]       count_empty;

  assign write = reg_access && reg_write;

  // CHANNEL DEFAULTS
  // The strap is registered like every other input. The queue registers hold their offset from
  // the channel default, so their asynchronous reset value is a constant.
  always_ff @(posedge clk) begin
    channel <= chan_id;
  end

  assign default_main[0]  = {1'b0, channel[0], 1'b0, channel[1], 1'b0};
  assign default_main[1]  = default_main[0] | 5'd4;
  assign default_scrub[0] = default_main[0] | 5'd1;
  assign default_scrub[1] = default_main[0] | 5'd5;

  for (genvar l = 0; l < 2; l++) begin : g_queue
    assign main_queue[l]  = main_offset[l] ^ default_main[l];
    assign scrub_queue[l] = scrub_offset[l] ^ default_scrub[l];
  end

  // SCRUB_BEATS is stored within 1 to 16
  always_comb begin
    if (reg_wdata == 8'd0) begin
      beats_written = 5'd1;
    end else if (reg_wdata > 8'd16) begin
      beats_written = 5'd16;
    end else begin
      beats_written = reg_wdata[4:0];
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_enable  <= 1'b0;
      record_enable <= 1'b0;
      failed_mask   <= 20'd0;
      scrub_rate    <= 8'h0f;
      scrub_beats   <= 5'd16;
      scrub_start   <= 24'd0;
      scrub_end     <= 24'h000100;
      main_offset   <= '0;
      scrub_offset  <= '0;
    end else if (write) begin
      case (reg_addr)
        A_CTRL:        {record_enable, scrub_enable} <= reg_wdata[1:0];
        A_FAILED0:     failed_mask[7:0]   <= reg_wdata;
        A_FAILED1:     failed_mask[15:8]  <= reg_wdata;
        A_FAILED2:     failed_mask[19:16] <= reg_wdata[3:0];
        A_SCRUB_RATE:  scrub_rate         <= reg_wdata;
        A_SCRUB_BEATS: scrub_beats        <= beats_written;
        A_START0:      scrub_start[7:0]   <= reg_wdata;
        A_START1:      scrub_start[15:8]  <= reg_wdata;
        A_START2:      scrub_start[23:16] <= reg_wdata;
        A_END0:        scrub_end[7:0]     <= reg_wdata;
        A_END1:        scrub_end[15:8]    <= reg_wdata;
        A_END2:        scrub_end[23:16]   <= reg_wdata;
        A_MAIN_Q0:     main_offset[0]     <= reg_wdata[4:0] ^ default_main[0];
        A_MAIN_Q1:     main_offset[1]     <= reg_wdata[4:0] ^ default_main[1];
        A_SCRUB_Q0:    scrub_offset[0]    <= reg_wdata[4:0] ^ default_scrub[0];
        A_SCRUB_Q1:    scrub_offset[1]    <= reg_wdata[4:0] ^ default_scrub[1];
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  // A write clears a counter and wins over an event in the same cycle
  function automatic logic [7:0] saturate_add(input logic [7:0] value, input logic [1:0] step);
    logic [8:0] sum;
    sum = {1'b0, value} + {7'd0, step};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_corrected     <= 8'd0;
      count_uncorrectable <= 8'd0;
      count_bursts        <= 8'd0;
      count_rewrites      <= 8'd0;
      count_empty         <= 8'd0;
    end else begin
      if (write && reg_addr == A_CORRECTED) begin
        count_corrected <= 8'd0;
      end else begin
        count_corrected <= saturate_add(count_corrected, {1'b0, corrected[0]} + {1'b0, corrected[1]});
      end

      if (write && reg_addr == A_UNCORR) begin
        count_uncorrectable <= 8'd0;
      end else begin
        count_uncorrectable <= saturate_add(count_uncorrectable,
                                            {1'b0, uncorrectable[0]} + {1'b0, uncorrectable[1]});
      end

      if (write && reg_addr == A_BURSTS) begin
        count_bursts <= 8'd0;
      end else begin
        count_bursts <= saturate_add(count_bursts, {1'b0, burst_closed});
      end

      if (write && reg_addr == A_REWRITES) begin
        count_rewrites <= 8'd0;
      end else begin
        count_rewrites <= saturate_add(count_rewrites, {1'b0, rewrite_done});
      end

      if (write && reg_addr == A_EMPTY) begin
        count_empty <= 8'd0;
      end else begin
        count_empty <= saturate_add(count_empty, {1'b0, empty_event});
      end
    end
  end

  // READ DATA
  always_comb begin
    case (reg_addr)
      A_CTRL:        reg_rdata = {6'd0, record_enable, scrub_enable};
      A_FAILED0:     reg_rdata = failed_mask[7:0];
      A_FAILED1:     reg_rdata = failed_mask[15:8];
      A_FAILED2:     reg_rdata = {4'd0, failed_mask[19:16]};
      A_SCRUB_RATE:  reg_rdata = scrub_rate;
      A_SCRUB_BEATS: reg_rdata = {3'd0, scrub_beats};
      A_START0:      reg_rdata = scrub_start[7:0];
      A_START1:      reg_rdata = scrub_start[15:8];
      A_START2:      reg_rdata = scrub_start[23:16];
      A_END0:        reg_rdata = scrub_end[7:0];
      A_END1:        reg_rdata = scrub_end[15:8];
      A_END2:        reg_rdata = scrub_end[23:16];
      A_MAIN_Q0:     reg_rdata = {3'd0, main_queue[0]};
      A_MAIN_Q1:     reg_rdata = {3'd0, main_queue[1]};
      A_SCRUB_Q0:    reg_rdata = {3'd0, scrub_queue[0]};
      A_SCRUB_Q1:    reg_rdata = {3'd0, scrub_queue[1]};
      A_CORRECTED:   reg_rdata = count_corrected;
      A_UNCORR:      reg_rdata = count_uncorrectable;
      A_BURSTS:      reg_rdata = count_bursts;
      A_REWRITES:    reg_rdata = count_rewrites;
      A_EMPTY:       reg_rdata = count_empty;
      A_STATE:       reg_rdata = {5'd0, state_bits};
      default:       reg_rdata = 8'd0;
    endcase
  end

endmodule
