// Bank write lane with its skid buffer, push credits and push port register.
module write_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arrive,
  input  logic [127:0] arrive_payload,
  input  logic         arrive_flag,
  input  logic         arrive_scrub,
  input  logic [4:0]   main_queue,
  input  logic [4:0]   scrub_queue,
  output logic         room_next,        // an entry is free after this edge
  output logic         scrub_busy,       // a scrub push is buffered or not yet credited

  output logic         bank_wr_valid,
  output logic [4:0]   bank_wr_queue,
  output logic [127:0] bank_wr_data,
  output logic         bank_wr_flag,
  input  logic         bank_wr_credit
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic [127:0] entry_payload [2];
  logic         entry_flag    [2];
  logic         entry_scrub   [2];
  logic         read_ptr;
  logic         write_ptr;
  logic [1:0]   count;
  logic [1:0]   count_next;

  logic         credit_in;
  logic [2:0]   credits;
  logic [2:0]   credits_next;
  logic [2:0]   scrub_outstanding;

  logic         can_push;
  logic         push;
  logic         enqueue;
  logic         dequeue;
  logic [127:0] source_payload;
  logic         source_flag;
  logic         source_scrub;
  logic         buffered_scrub;

  // PUSH DECISION
  // A credit captured this cycle is spent at once, so four credits carry one push per cycle
  assign can_push = (credits != 3'd0) || credit_in;
  assign push     = can_push && ((count != 2'd0) || arrive);
  assign dequeue  = push && (count != 2'd0);
  assign enqueue  = arrive && !(push && (count == 2'd0));

  assign source_payload = (count != 2'd0) ? entry_payload[read_ptr] : arrive_payload;
  assign source_flag    = (count != 2'd0) ? entry_flag[read_ptr]    : arrive_flag;
  assign source_scrub   = (count != 2'd0) ? entry_scrub[read_ptr]   : arrive_scrub;

  assign count_next   = count + {1'b0, enqueue} - {1'b0, dequeue};
  assign credits_next = credits - {2'd0, push} + {2'd0, credit_in};
  assign room_next    = (count_next != 2'd2);

  // SKID BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= 1'b0;
      write_ptr <= 1'b0;
      count     <= 2'd0;
    end else begin
      count <= count_next;
      if (enqueue) begin
        write_ptr <= !write_ptr;
      end
      if (dequeue) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_payload[write_ptr] <= arrive_payload;
      entry_flag[write_ptr]    <= arrive_flag;
      entry_scrub[write_ptr]   <= arrive_scrub;
    end
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDITS;
    end else begin
      credit_in <= bank_wr_credit;
      credits   <= credits_next;
    end
  end

  // Credits return in push order, so this counts the pushes up to the newest scrub push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_outstanding <= 3'd0;
    end else if (push && source_scrub) begin
      scrub_outstanding <= CREDITS - credits_next;
    end else if (credit_in && scrub_outstanding != 3'd0) begin
      scrub_outstanding <= scrub_outstanding - 3'd1;
    end
  end

  always_comb begin
    buffered_scrub = 1'b0;
    if (count == 2'd2) begin
      buffered_scrub = entry_scrub[0] || entry_scrub[1];
    end else if (count == 2'd1) begin
      buffered_scrub = entry_scrub[read_ptr];
    end
  end

  assign scrub_busy = buffered_scrub || (scrub_outstanding != 3'd0);

  // PUSH PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_valid <= 1'b0;
      bank_wr_queue <= 5'd0;
      bank_wr_flag  <= 1'b0;
    end else begin
      bank_wr_valid <= push;
      if (push) begin
        bank_wr_queue <= source_scrub ? scrub_queue : main_queue;
        bank_wr_flag  <= source_flag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      bank_wr_data <= source_payload;
    end
  end

endmodule
