// Bank read lane with pop credits, a pop port register and an eight-entry return buffer.
module read_lane (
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

  localparam logic [2:0] CREDITS = 3'd4;
  localparam logic [3:0] ENTRIES = 4'd8;

  logic         credit_in;
  logic [2:0]   credits;

  logic         response_valid;
  logic         response_empty;
  logic [127:0] response_data;

  // Slots are reserved at the pop, filled by the response and freed at the head
  logic [3:0]   reserve_ptr;
  logic [3:0]   fill_ptr;
  logic [3:0]   head_ptr;
  logic [3:0]   reserved;
  logic [3:0]   filled;
  logic         fill;

  logic [127:0] slot_data  [8];
  logic         slot_empty [8];
  logic         slot_scrub [8];                // tag of each pop, written as it is reserved

  // POP DECISION
  assign reserved = reserve_ptr - head_ptr;
  assign filled   = fill_ptr - head_ptr;
  assign can_pop  = ((credits != 3'd0) || credit_in) && (reserved != ENTRIES);
  assign idle     = (reserved == 4'd0);

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDITS;
    end else begin
      credit_in <= bank_rd_credit;
      credits   <= credits - {2'd0, pop} + {2'd0, credit_in};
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

  // RESPONSE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_empty <= 1'b0;
    end else begin
      response_valid <= bank_rsp_valid;
      response_empty <= bank_rsp_empty;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= bank_rsp_data;
  end

  // RETURN BUFFER
  // A response without an outstanding pop breaks the bank protocol and is ignored
  assign fill = response_valid && (fill_ptr != reserve_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_ptr <= 4'd0;
      fill_ptr    <= 4'd0;
      head_ptr    <= 4'd0;
    end else begin
      if (pop) begin
        reserve_ptr <= reserve_ptr + 4'd1;
      end
      if (fill) begin
        fill_ptr <= fill_ptr + 4'd1;
      end
      if (head_take && head_valid) begin
        head_ptr <= head_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_scrub[reserve_ptr[2:0]] <= pop_scrub;
    end
    if (fill) begin
      slot_data[fill_ptr[2:0]]  <= response_data;
      slot_empty[fill_ptr[2:0]] <= response_empty;
    end
  end

  // HEAD
  assign head_valid = (filled != 4'd0);
  assign head_empty = slot_empty[head_ptr[2:0]];
  assign head_scrub = slot_scrub[head_ptr[2:0]];
  assign head_data  = slot_data[head_ptr[2:0]];

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !can_pop));
      assert (!(response_valid && fill_ptr == reserve_ptr));
    end
  end

endmodule
