// Bank write lane with its skid buffer, push credits and push port register.
module write_lane #(
  parameter int SKID    = 1,      // 1 at one payload every two cycles, 2 at one a cycle
  parameter int CREDITS = 2       // entries of the lane's ingress buffer in the top
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arrive,
  input  logic [127:0] arrive_payload,
  input  logic         arrive_flag,
  input  logic         arrive_scrub,
  input  logic [4:0]   main_queue,
  input  logic [4:0]   scrub_queue,
  input  logic         playback_hold,
  output logic         room_next,        // an entry is free after this edge
  output logic         idle,             // nothing buffered and every credit back
  output logic         scrub_credit,     // the returned credit was a scrub push's

  output logic         bank_wr_valid,
  output logic [4:0]   bank_wr_queue,
  output logic [127:0] bank_wr_data,
  output logic         bank_wr_flag,
  input  logic         bank_wr_credit
);

  localparam int COUNT_BITS  = $clog2(SKID + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  count_next;
  logic                   buffered;
  logic [127:0]           buffered_payload;
  logic                   buffered_flag;
  logic                   buffered_scrub;

  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [CREDITS-1:0]     scrub_tags;        // scrub bit of each push awaiting its credit, oldest first
  logic [CREDITS-1:0]     scrub_tags_next;
  logic [CREDIT_BITS-1:0] awaiting;

  logic                   held;
  logic [127:0]           held_payload;
  logic                   held_flag;
  logic                   held_take;
  logic                   held_go;

  logic                   arrive_kept;
  logic                   head_scrub;
  logic                   head_go;
  logic                   can_push;
  logic                   push;
  logic                   push_held;
  logic                   push_head;
  logic                   enqueue;
  logic                   dequeue;
  logic [127:0]           source_payload;
  logic                   source_flag;
  logic                   source_scrub;

  // HELD PLAYBACK
  // A playback payload that arrives while record is stopped can stand ahead of a scrub burst's payloads,
  // and its main queue may stay full until record runs again. It waits here until the burst's pushes
  // have landed, scrub payloads pass it, and later playback payloads wait behind it.
  assign held_take = arrive && !arrive_scrub && playback_hold && !held;
  assign held_go   = held && !playback_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held_take || (held && !push_held);
    end
  end

  always_ff @(posedge clk) begin
    if (held_take) begin
      held_payload <= arrive_payload;
      held_flag    <= arrive_flag;
    end
  end

  // PUSH DECISION
  // A credit captured this cycle is spent at once, which is what makes two credits enough
  assign buffered    = (count != '0);
  assign arrive_kept = arrive && !held_take;
  assign head_scrub  = buffered ? buffered_scrub : arrive_scrub;
  assign head_go     = (buffered || arrive_kept) && (head_scrub || !held);
  assign can_push    = (credits != '0) || credit_in;
  assign push_held   = can_push && held_go;
  assign push_head   = can_push && !held_go && head_go;
  assign push        = push_held || push_head;
  assign dequeue     = push_head && buffered;
  assign enqueue     = arrive_kept && !(push_head && !buffered);

  assign source_payload = held_go ? held_payload : (buffered ? buffered_payload : arrive_payload);
  assign source_flag    = held_go ? held_flag    : (buffered ? buffered_flag    : arrive_flag);
  assign source_scrub   = !held_go && (buffered ? buffered_scrub : arrive_scrub);

  assign count_next   = count + COUNT_BITS'(enqueue) - COUNT_BITS'(dequeue);
  assign credits_next = credits - CREDIT_BITS'(push) + CREDIT_BITS'(credit_in);
  assign room_next    = (count_next != COUNT_BITS'(SKID));

  // SKID BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  if (SKID == 1) begin : g_single
    logic [127:0] entry_payload;
    logic         entry_flag;
    logic         entry_scrub;

    always_ff @(posedge clk) begin
      if (enqueue) begin
        entry_payload <= arrive_payload;
        entry_flag    <= arrive_flag;
        entry_scrub   <= arrive_scrub;
      end
    end

    assign buffered_payload = entry_payload;
    assign buffered_flag    = entry_flag;
    assign buffered_scrub   = entry_scrub;
  end else begin : g_double
    logic [127:0] entry_payload [2];
    logic         entry_flag    [2];
    logic         entry_scrub   [2];
    logic         read_ptr;
    logic         write_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr  <= 1'b0;
        write_ptr <= 1'b0;
      end else begin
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

    assign buffered_payload = entry_payload[read_ptr];
    assign buffered_flag    = entry_flag[read_ptr];
    assign buffered_scrub   = entry_scrub[read_ptr];
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_in <= bank_wr_credit;
      credits   <= credits_next;
    end
  end

  assign idle = !buffered && !held && (credits == CREDIT_BITS'(CREDITS));

  // SCRUB CREDITS
  // Credits return in push order, so the oldest tag names the push that a returned credit belongs to
  assign awaiting     = CREDIT_BITS'(CREDITS) - credits - CREDIT_BITS'(credit_in);
  assign scrub_credit = credit_in && scrub_tags[0];

  always_comb begin
    scrub_tags_next = credit_in ? (scrub_tags >> 1) : scrub_tags;
    for (int i = 0; i < CREDITS; i++) begin
      if (push && awaiting == CREDIT_BITS'(i)) begin
        scrub_tags_next[i] = source_scrub;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_tags <= '0;
    end else begin
      scrub_tags <= scrub_tags_next;
    end
  end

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

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(enqueue && !dequeue && count == COUNT_BITS'(SKID)));
      assert (!(held_take && buffered && !buffered_scrub));
    end
  end

endmodule
