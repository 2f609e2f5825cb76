// Configuration and status registers of the top, reached from the top's ring node.
module top_regs (
  input  logic             clk,
  input  logic             rst_n,

  // RING NODE ACCESS
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [7:0]       reg_wdata,
  output logic [7:0]       reg_rdata,

  // CONFIGURATION
  output logic [9:0][7:0]  split,
  output logic [9:0][7:0]  split_last,
  output logic [9:0][8:0]  split_room,
  output logic [9:0]       split_write,
  output logic [19:0][4:0] producer,
  output logic [19:0][4:0] consumer,
  output logic [1:0][4:0]  hout_queue_a,
  output logic [1:0][4:0]  hout_queue_b,
  output logic [1:0]       hout_enable,

  // QUEUE STATUS
  input  logic [19:0][7:0] level,
  input  logic [19:0][2:0] flag_count,
  input  logic [19:0]      flag_sticky,
  input  logic [19:0][7:0] drops,
  output logic [19:0]      drops_clear,
  output logic [19:0]      sticky_clear,
  input  logic [1:0]       host_drop
);

  localparam logic [7:0] ADDR_SPLIT     = 8'h00;
  localparam logic [7:0] ADDR_PRODUCER  = 8'h10;
  localparam logic [7:0] ADDR_CONSUMER  = 8'h30;
  localparam logic [7:0] ADDR_HOUT0_QA  = 8'h50;
  localparam logic [7:0] ADDR_HOUT0_QB  = 8'h51;
  localparam logic [7:0] ADDR_HOUT1_QA  = 8'h52;
  localparam logic [7:0] ADDR_HOUT1_QB  = 8'h53;
  localparam logic [7:0] ADDR_HOUT_EN   = 8'h54;
  localparam logic [7:0] ADDR_FLAGS     = 8'h60;
  localparam logic [7:0] ADDR_DROPS     = 8'h80;
  localparam logic [7:0] ADDR_LEVEL     = 8'ha0;
  localparam logic [7:0] ADDR_HIN_DROPS = 8'hc0;

  // DEFAULT OWNERS
  // Queue q belongs to channel 2 q[1] + q[3] and lane q[2]; q[0] selects the scrub queue.
  function automatic logic [4:0] default_producer(input int q);
    int channel;
    channel = 2 * ((q >> 1) & 1) + ((q >> 3) & 1);
    return (q < 16) ? 5'(2 * channel + ((q >> 2) & 1)) : 5'd31;
  endfunction

  function automatic logic [4:0] default_consumer(input int q);
    if (q >= 16) begin
      return 5'd31;
    end else if ((q & 1) == 1) begin
      return 5'(8) + default_producer(q);
    end
    return 5'(18 + ((q >> 1) & 1));
  endfunction

  logic       write_strobe;
  logic [7:0] hin_drops;
  logic [1:0] hin_drop_count;

  assign write_strobe = reg_access && reg_write;

  // SPLIT POINTS
  // The last entry of the lower queue and the size of the upper queue are loaded together with the
  // split, so the banks get them from registers.
  for (genvar b = 0; b < 10; b++) begin : g_split
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        split[b]       <= 8'h80;
        split_last[b]  <= 8'h7f;
        split_room[b]  <= 9'd128;
        split_write[b] <= 1'b0;
      end else begin
        split_write[b] <= write_strobe && (reg_addr == ADDR_SPLIT + 8'(b));
        if (write_strobe && (reg_addr == ADDR_SPLIT + 8'(b))) begin
          split[b]      <= reg_wdata;
          split_last[b] <= reg_wdata - 8'd1;
          split_room[b] <= 9'd256 - {1'b0, reg_wdata};
        end
      end
    end
  end

  // QUEUE OWNERS, FLAG AND DROP CLEARS
  for (genvar q = 0; q < 20; q++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        producer[q]     <= default_producer(q);
        consumer[q]     <= default_consumer(q);
        drops_clear[q]  <= 1'b0;
        sticky_clear[q] <= 1'b0;
      end else begin
        if (write_strobe && (reg_addr == ADDR_PRODUCER + 8'(q))) begin
          producer[q] <= reg_wdata[4:0];
        end
        if (write_strobe && (reg_addr == ADDR_CONSUMER + 8'(q))) begin
          consumer[q] <= reg_wdata[4:0];
        end
        drops_clear[q]  <= write_strobe && (reg_addr == ADDR_DROPS + 8'(q));
        sticky_clear[q] <= write_strobe && (reg_addr == ADDR_FLAGS + 8'(q));
      end
    end
  end

  // HOST-OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hout_queue_a[0] <= 5'd0;
      hout_queue_b[0] <= 5'd4;
      hout_queue_a[1] <= 5'd2;
      hout_queue_b[1] <= 5'd6;
      hout_enable     <= 2'b11;
    end else if (write_strobe) begin
      case (reg_addr)
        ADDR_HOUT0_QA: hout_queue_a[0] <= reg_wdata[4:0];
        ADDR_HOUT0_QB: hout_queue_b[0] <= reg_wdata[4:0];
        ADDR_HOUT1_QA: hout_queue_a[1] <= reg_wdata[4:0];
        ADDR_HOUT1_QB: hout_queue_b[1] <= reg_wdata[4:0];
        ADDR_HOUT_EN:  hout_enable     <= reg_wdata[1:0];
        default: ;
      endcase
    end
  end

  // HOST-IN DROPS
  assign hin_drop_count = 2'(host_drop[0]) + 2'(host_drop[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hin_drops <= 8'd0;
    end else if (write_strobe && reg_addr == ADDR_HIN_DROPS) begin
      hin_drops <= 8'd0;
    end else if (9'(hin_drops) + 9'(hin_drop_count) > 9'hff) begin
      hin_drops <= 8'hff;
    end else begin
      hin_drops <= hin_drops + 8'(hin_drop_count);
    end
  end

  // READ DATA
  // The ring node samples the read data in the access cycle, so this multiplexer is not registered.
  // Every address names one register, so the terms are simply ORed, which keeps the tree shallow.
  always_comb begin
    reg_rdata = 8'd0;
    for (int b = 0; b < 10; b++) begin
      reg_rdata = reg_rdata | ({8{reg_addr == ADDR_SPLIT + 8'(b)}} & split[b]);
    end
    for (int q = 0; q < 20; q++) begin
      reg_rdata = reg_rdata | ({8{reg_addr == ADDR_PRODUCER + 8'(q)}} & {3'd0, producer[q]})
                            | ({8{reg_addr == ADDR_CONSUMER + 8'(q)}} & {3'd0, consumer[q]})
                            | ({8{reg_addr == ADDR_FLAGS + 8'(q)}} & {4'd0, flag_sticky[q], flag_count[q]})
                            | ({8{reg_addr == ADDR_DROPS + 8'(q)}} & drops[q])
                            | ({8{reg_addr == ADDR_LEVEL + 8'(q)}} & level[q]);
    end
    reg_rdata = reg_rdata | ({8{reg_addr == ADDR_HOUT0_QA}} & {3'd0, hout_queue_a[0]})
                          | ({8{reg_addr == ADDR_HOUT0_QB}} & {3'd0, hout_queue_b[0]})
                          | ({8{reg_addr == ADDR_HOUT1_QA}} & {3'd0, hout_queue_a[1]})
                          | ({8{reg_addr == ADDR_HOUT1_QB}} & {3'd0, hout_queue_b[1]})
                          | ({8{reg_addr == ADDR_HOUT_EN}} & {6'd0, hout_enable})
                          | ({8{reg_addr == ADDR_HIN_DROPS}} & hin_drops);
  end

endmodule
