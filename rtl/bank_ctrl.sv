// Buffer bank: arbitration and two circular queues with flagged entries in one 256-entry memory.
module bank_ctrl (
  input  logic               clk,
  input  logic               rst_n,

  // CONFIGURATION
  input  logic [7:0]         split,
  input  logic [7:0]         split_last,      // SPLIT - 1, registered beside SPLIT
  input  logic [8:0]         split_room,      // 256 - SPLIT, registered beside SPLIT
  input  logic               split_write,

  // REQUESTS
  input  logic [10:0]        src_valid,
  input  logic [10:0]        src_write,
  input  logic [10:0]        src_odd,
  input  logic [10:0][3:0]   src_owner,       // consumer of queue 1 or 0, producer of queue 1 or 0
  input  logic [10:0]        src_flag,
  input  logic [10:0][4:0]   src_requester,
  input  logic [10:0][127:0] src_data,
  output logic [10:0]        src_grant,

  // RESPONSE
  output logic               rsp_valid,
  output logic               rsp_empty,
  output logic               rsp_flag,
  output logic [4:0]         rsp_requester,
  output logic [127:0]       rsp_data,

  // STATUS
  output logic [1:0][7:0]    level,
  output logic [1:0][3:0]    free_above,      // more than 0, 1, 2 or 3 free entries
  output logic [1:0][2:0]    flag_count,
  output logic [1:0]         flag_sticky,
  output logic [1:0][7:0]    drops,
  input  logic [1:0]         drops_clear,
  input  logic [1:0]         sticky_clear
);

  localparam int SOURCES = 11;
  localparam logic [7:0] RESET_SPLIT = 8'h80;   // reset value of SPLIT in the top registers
  localparam int         RESET_ROOM  = 128;     // capacity of either queue at that split

  // QUEUE STATE
  // The state registers hold the queues as they stood in the last cycle. The outcome of the last
  // grant is registered beside them and applied on the way out, so the grant never drives the wide
  // pointer, count and slot updates. Every reader uses the current state (the *_now signals).
  logic [1:0][7:0]      head;
  logic [1:0][7:0]      tail;
  logic [1:0][8:0]      count;
  logic [1:0][8:0]      room;              // capacity - count, kept beside the count
  logic [1:0][3:0]      slot_valid;
  logic [1:0][3:0][7:0] slot_index;
  logic [1:0]           overflow;          // unindexed flagged entries are queued
  logic [1:0][7:0]      overflow_index;    // newest unindexed flagged entry
  logic [1:0]           sticky;
  logic [1:0][7:0]      drop_count;

  // OUTCOME OF THE LAST CYCLE, ONE-HOT PER QUEUE
  logic                 resplit;
  logic [1:0]           grew;
  logic [1:0]           shrank;
  logic [1:0]           held;
  logic [1:0]           flagged;
  logic [1:0]           dropped;
  logic [1:0]           drops_cleared;
  logic [1:0]           sticky_cleared;

  // CURRENT STATE
  logic [1:0][7:0]      head_now;
  logic [1:0][7:0]      tail_now;
  logic [1:0][8:0]      count_now;
  logic [1:0][3:0]      slot_now;
  logic [1:0]           overflow_now;
  logic [1:0]           sticky_now;
  logic [1:0][7:0]      drops_now;

  logic [1:0][7:0]      base;
  logic [1:0][7:0]      last;
  logic [1:0][8:0]      capacity;
  logic [1:0]           full;              // registered, from the current count and the grant
  logic [1:0][3:0]      head_match;
  logic [1:0]           head_flag;

  // ARBITRATION
  logic [1:0][SOURCES-1:0] write_to;      // push by the producer of queue j
  logic [1:0][SOURCES-1:0] flagged_to;
  logic [1:0][SOURCES-1:0] drop_to;       // push by another requester
  logic [1:0][SOURCES-1:0] pop_of;        // pop by the consumer of queue j
  logic [SOURCES-1:0]   blocked;
  logic [SOURCES-1:0]   eligible;
  logic [4:0]           sel_requester;
  logic [127:0]         sel_data;

  logic [1:0]           write_here;
  logic [1:0]           flag_here;
  logic [1:0]           drop_here;
  logic [1:0]           pop_here;
  logic [1:0]           read_here;
  logic [1:0]           not_empty;
  logic                 is_pop;
  logic [7:0]           access_addr;

  // PIPELINE
  logic                 sram_enable;
  logic                 sram_write;
  logic                 sram_read;
  logic [7:0]           sram_addr;
  logic [127:0]         sram_wdata;
  logic [127:0]         sram_rdata;
  logic                 access_valid;
  logic                 access_empty;
  logic                 access_flag;
  logic [4:0]           access_requester;
  logic                 read_valid;
  logic                 read_empty;
  logic                 read_flag;
  logic [4:0]           read_requester;

  // QUEUE REGIONS
  assign base[0]     = 8'd0;
  assign base[1]     = split;
  assign last[0]     = split_last;
  assign last[1]     = 8'hff;
  assign capacity[0] = {1'b0, split};
  assign capacity[1] = split_room;

  for (genvar j = 0; j < 2; j++) begin : g_status
    // The space is taken from the room register and corrected for the last outcome. SPLIT is
    // written only while both queues of the bank are empty, so in the cycle of a split write, before
    // the room register follows, the space is the new capacity.
    for (genvar v = 0; v < 4; v++) begin : g_above
      assign free_above[j][v] = (split_write || resplit) ? (capacity[j] > 9'(v))
                              : grew[j] ? (room[j] > 9'(v + 1))
                              : shrank[j] ? ((v == 0) || (room[j] > 9'(v - 1)))
                              : (room[j] > 9'(v));
    end
    assign level[j]        = count_now[j][8] ? 8'hff : count_now[j][7:0];
    assign flag_sticky[j]  = sticky_now[j];
    assign drops[j]        = drops_now[j];

    for (genvar i = 0; i < 4; i++) begin : g_match
      assign head_match[j][i] = slot_now[j][i] && (slot_index[j][i] == head_now[j]);
    end

    assign head_flag[j] = overflow_now[j] || (head_match[j] != 4'd0);
  end

  // OUTCOME OF EACH REQUEST, DECIDED BEFORE ARBITRATION
  // Ownership was checked when the request entered its ingress buffer, and src_owner already names
  // the queue and the direction. Each outcome is a vector over the sources, so the grant is only
  // ANDed and reduced.
  for (genvar j = 0; j < 2; j++) begin : g_outcome
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      logic here;

      assign here             = (src_odd[s] == 1'(j));
      assign write_to[j][s]   = src_owner[s][j];
      assign flagged_to[j][s] = src_owner[s][j] && src_flag[s];
      assign drop_to[j][s]    = here && src_write[s] && (src_owner[s][1:0] == 2'b00);
      assign pop_of[j][s]     = src_owner[s][2 + j];
    end

    // Compared per outcome from the registers, so no adder sits on the way
    assign not_empty[j] = grew[j] || (held[j] && count[j] != 9'd0) || (shrank[j] && count[j] != 9'd1);
  end

  // A push from the producer to a full queue waits, which the ingress check keeps rare
  assign blocked  = (write_to[0] & {SOURCES{full[0]}}) | (write_to[1] & {SOURCES{full[1]}});
  assign eligible = src_valid & ~blocked;

  xbar_arbiter #(
    .N (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (src_grant)
  );

  // GRANTED REQUEST
  // Write data is used only by a push of the producer, and the requester only by a pop, so each
  // select is narrowed to those grants. The wide data select then hangs off its own signals and
  // leaves the grant itself lightly loaded.
  always_comb begin
    sel_requester = 5'd0;
    sel_data      = 128'd0;
    for (int s = 0; s < SOURCES; s++) begin
      if (src_grant[s] && !src_write[s]) begin
        sel_requester = sel_requester | src_requester[s];
      end
      if (src_grant[s] && (write_to[0][s] || write_to[1][s])) begin
        sel_data = sel_data | src_data[s];
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_here
    assign write_here[j] = ((src_grant & write_to[j]) != '0);
    assign flag_here[j]  = ((src_grant & flagged_to[j]) != '0);
    assign drop_here[j]  = ((src_grant & drop_to[j]) != '0);
    assign pop_here[j]   = ((src_grant & pop_of[j]) != '0);
    assign read_here[j]  = pop_here[j] && not_empty[j];
  end

  assign is_pop = ((src_grant & ~src_write) != '0);

  // The address matters only when the SRAM is enabled, so the four cases are simply ORed
  assign access_addr = ({8{write_here[0]}} & tail_now[0]) | ({8{write_here[1]}} & tail_now[1])
                     | ({8{pop_here[0]}} & head_now[0]) | ({8{pop_here[1]}} & head_now[1]);

  // QUEUE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resplit        <= 1'b0;
      grew           <= 2'b00;
      shrank         <= 2'b00;
      held           <= 2'b11;
      flagged        <= 2'b00;
      dropped        <= 2'b00;
      drops_cleared  <= 2'b00;
      sticky_cleared <= 2'b00;
    end else begin
      resplit        <= split_write;
      grew           <= write_here & ~{2{split_write}};
      shrank         <= read_here & ~{2{split_write}};
      held           <= ~write_here & ~read_here & ~{2{split_write}};
      flagged        <= flag_here;
      dropped        <= drop_here;
      drops_cleared  <= drops_clear;
      sticky_cleared <= sticky_clear;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_queue
    logic [7:0] head_step;
    logic [7:0] tail_step;
    logic [3:0] first_free_slot;
    logic       slot_take;         // the last flagged push found a free slot
    logic [3:0] slot_read;         // slot state after the last pop
    logic       full_up;
    logic       room_zero;
    logic       room_one;
    logic       full_keep;
    logic       keep_now;

    assign head_step = (head[j] == last[j]) ? base[j] : head[j] + 8'd1;
    assign tail_step = (tail[j] == last[j]) ? base[j] : tail[j] + 8'd1;

    for (genvar i = 0; i < 4; i++) begin : g_last_match
      assign slot_read[i] = slot_valid[j][i] && !(slot_index[j][i] == head[j]);
    end

    assign first_free_slot = ~slot_valid[j] & (slot_valid[j] + 4'd1);
    assign slot_take       = (first_free_slot != 4'd0);

    logic [8:0] count_up;
    logic [8:0] count_down;

    assign count_up   = count[j] + 9'd1;
    assign count_down = count[j] - 9'd1;

    // The registered outcome is one-hot, so each current value is a plain AND-OR. A split write
    // empties both queues whatever the grant of its cycle did.
    assign head_now[j]     = ({8{resplit}} & base[j]) | ({8{shrank[j]}} & head_step) | ({8{!resplit && !shrank[j]}} & head[j]);
    assign tail_now[j]     = ({8{resplit}} & base[j]) | ({8{grew[j]}} & tail_step) | ({8{!resplit && !grew[j]}} & tail[j]);
    assign count_now[j]    = ({9{grew[j]}} & count_up) | ({9{shrank[j]}} & count_down) | ({9{held[j]}} & count[j]);

    // A flagged push without a free slot moves the overflow index to itself
    always_comb begin
      slot_now[j]     = slot_valid[j];
      overflow_now[j] = overflow[j];
      if (resplit) begin
        slot_now[j]     = 4'd0;
        overflow_now[j] = 1'b0;
      end else if (flagged[j]) begin
        slot_now[j]     = slot_take ? (slot_valid[j] | first_free_slot) : slot_valid[j];
        overflow_now[j] = overflow[j] || !slot_take;
      end else if (shrank[j]) begin
        slot_now[j]     = slot_read;
        overflow_now[j] = overflow[j] && !(overflow_index[j] == head[j]);
      end
    end

    // The slot count for the status read is formed per outcome from the registers, beside slot_now
    logic [2:0] slots_held;
    logic [2:0] slots_left;

    assign slots_held    = 3'(slot_valid[j][0]) + 3'(slot_valid[j][1]) + 3'(slot_valid[j][2]) + 3'(slot_valid[j][3]);
    assign slots_left    = 3'(slot_read[0]) + 3'(slot_read[1]) + 3'(slot_read[2]) + 3'(slot_read[3]);
    assign flag_count[j] = resplit ? 3'd0
                         : (flagged[j] && slot_take) ? slots_held + 3'd1
                         : shrank[j] ? slots_left
                         : slots_held;

    assign sticky_now[j] = (flagged[j] && !slot_take) || (sticky[j] && !sticky_cleared[j]);

    always_comb begin
      drops_now[j] = drop_count[j];
      if (drops_cleared[j]) begin
        drops_now[j] = 8'd0;
      end else if (dropped[j] && drop_count[j] != 8'hff) begin
        drops_now[j] = drop_count[j] + 8'd1;
      end
    end

    // The full flag closes the loop through the arbiter, so it alone follows the grant at once
    assign keep_now  = !write_here[j] && !read_here[j];
    // Full is tested on the room register moved by the last outcome, so no adder sits on the way
    assign room_zero = (resplit && capacity[j] == 9'd0) || (grew[j] && room[j] == 9'd1) || (held[j] && room[j] == 9'd0);
    assign room_one  = (resplit && capacity[j] == 9'd1) || (grew[j] && room[j] == 9'd2) || (held[j] && room[j] == 9'd1)
                     || (shrank[j] && room[j] == 9'd0);
    assign full_up   = split_write ? (capacity[j] == 9'd0) : room_one;
    assign full_keep = split_write ? (capacity[j] == 9'd0) : room_zero;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[j]       <= (j == 0) ? 8'd0 : RESET_SPLIT;
        tail[j]       <= (j == 0) ? 8'd0 : RESET_SPLIT;
        count[j]      <= 9'd0;
        room[j]       <= 9'(RESET_ROOM);
        full[j]       <= 1'b0;
        slot_valid[j] <= 4'd0;
        overflow[j]   <= 1'b0;
        sticky[j]     <= 1'b0;
        drop_count[j] <= 8'd0;
      end else begin
        head[j]       <= head_now[j];
        tail[j]       <= tail_now[j];
        count[j]      <= count_now[j];
        room[j]       <= ({9{resplit}} & capacity[j]) | ({9{grew[j]}} & (room[j] - 9'd1))
                       | ({9{shrank[j]}} & (room[j] + 9'd1)) | ({9{held[j]}} & room[j]);
        full[j]       <= (write_here[j] && full_up) || (keep_now && full_keep) || (read_here[j] && split_write && full_keep);
        slot_valid[j] <= slot_now[j];
        overflow[j]   <= overflow_now[j];
        sticky[j]     <= sticky_now[j];
        drop_count[j] <= drops_now[j];
      end
    end

    // FLAGGED INDICES
    // A free slot follows the tail, so it holds the right index when a flagged push marks it valid.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (!slot_now[j][i]) begin
          slot_index[j][i] <= tail_now[j];
        end
      end
      if (flagged[j] && !slot_take) begin
        overflow_index[j] <= tail[j];
      end
    end
  end

  // ACCESS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_read    <= 1'b0;
      access_valid <= 1'b0;
      access_empty <= 1'b0;
      access_flag  <= 1'b0;
    end else begin
      sram_enable  <= (write_here != 2'b00) || (read_here != 2'b00);
      sram_write   <= (write_here != 2'b00);
      sram_read    <= (read_here != 2'b00);
      access_valid <= is_pop;
      access_empty <= (read_here == 2'b00);
      access_flag  <= (read_here[0] && head_flag[0]) || (read_here[1] && head_flag[1]);
    end
  end

  always_ff @(posedge clk) begin
    sram_addr        <= access_addr;
    sram_wdata       <= sel_data;
    access_requester <= sel_requester;
  end

  // MEMORY
  sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .read   (sram_read),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_empty <= 1'b0;
      read_flag  <= 1'b0;
      rsp_valid  <= 1'b0;
      rsp_empty  <= 1'b0;
      rsp_flag   <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_empty <= access_empty;
      read_flag  <= access_flag;
      rsp_valid  <= read_valid;
      rsp_empty  <= read_empty;
      rsp_flag   <= read_flag;
    end
  end

  // The read-data register is placed next to the SRAM pins and captures every cycle
  always_ff @(posedge clk) begin
    read_requester <= access_requester;
    rsp_requester  <= read_requester;
    rsp_data       <= sram_rdata;
  end

endmodule
