// Bank read lane with pop credits, a pop port register and a return buffer.
module read_lane #(
  parameter int ENTRIES = 5,      // return buffer
  parameter int CREDITS = 2       // entries of the lane's ingress buffer in the top
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pop,
  input  logic [4:0]   pop_queue,
  input  logic         pop_scrub,
  output logic         can_pop,
  output logic         idle,             // no pop outstanding and no entry held

  output logic         head_valid,
  output logic         head_empty,
  output logic         head_scrub,
  output logic [127:0] head_data,
  input  logic         head_take,

  output logic         bank_rd_valid,
  output logic [4:0]   bank_rd_queue,
  input  logic         bank_rd_credit,
  input  logic         bank_rsp_valid,
  input  logic         bank_rsp_empty,
  input  logic [127:0] bank_rsp_data
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;

  // Entries are reserved at the pop, filled by the response and freed at the head
  logic [POINTER_BITS-1:0] reserve_ptr;
  logic [POINTER_BITS-1:0] fill_ptr;
  logic [POINTER_BITS-1:0] head_ptr;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   filled;
  logic                    awaited;           // a reserved entry still waits for its response
  logic                    fill;
  logic                    take;

  logic [127:0] slot_data  [ENTRIES];
  logic         slot_empty [ENTRIES];
  logic         slot_scrub [ENTRIES];              // tag of each pop, written as it is reserved

  // POP DECISION
  assign can_pop = ((credits != '0) || credit_in) && (reserved != COUNT_BITS'(ENTRIES));
  assign idle    = (reserved == '0);

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_in <= bank_rd_credit;
      credits   <= credits - CREDIT_BITS'(pop) + CREDIT_BITS'(credit_in);
    end
  end

  // POP PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_valid <= 1'b0;
      bank_rd_queue <= 5'd0;
    end else begin
      bank_rd_valid <= pop;
      if (pop) begin
        bank_rd_queue <= pop_queue;
      end
    end
  end

  // RETURN BUFFER
  // The oldest entry that awaits its response takes bank_rsp_* in every cycle, and fill moves the
  // pointer on after the response's own cycle. The wide write enable thus comes from registers alone.
  // A response without an outstanding pop breaks the bank protocol and is ignored.
  assign awaited = (filled != reserved);
  assign fill    = bank_rsp_valid && awaited;
  assign take    = head_take && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_ptr <= '0;
      fill_ptr    <= '0;
      head_ptr    <= '0;
      reserved    <= '0;
      filled      <= '0;
    end else begin
      if (pop) begin
        reserve_ptr <= (reserve_ptr == LAST) ? '0 : reserve_ptr + POINTER_BITS'(1);
      end
      if (fill) begin
        fill_ptr <= (fill_ptr == LAST) ? '0 : fill_ptr + POINTER_BITS'(1);
      end
      if (take) begin
        head_ptr <= (head_ptr == LAST) ? '0 : head_ptr + POINTER_BITS'(1);
      end
      reserved <= reserved + COUNT_BITS'(pop) - COUNT_BITS'(take);
      filled   <= filled + COUNT_BITS'(fill) - COUNT_BITS'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_scrub[reserve_ptr] <= pop_scrub;
    end
    if (awaited) begin
      slot_data[fill_ptr]  <= bank_rsp_data;
      slot_empty[fill_ptr] <= bank_rsp_empty;
    end
  end

  // HEAD
  assign head_valid = (filled != '0);
  assign head_empty = slot_empty[head_ptr];
  assign head_scrub = slot_scrub[head_ptr];
  assign head_data  = slot_data[head_ptr];

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !can_pop));
      assert (!(bank_rsp_valid && filled == reserved));
    end
  end

endmodule
