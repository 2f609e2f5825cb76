// Buffer bank: arbitration and two circular queues with flagged entries in one 256-entry memory.
module bank_ctrl (
  input  logic               clk,
  input  logic               rst_n,

  // CONFIGURATION
  input  logic [7:0]         split,
  input  logic               split_write,

  // REQUESTS
  input  logic [10:0]        src_valid,
  input  logic [10:0]        src_write,
  input  logic [10:0]        src_odd,
  input  logic [10:0]        src_owner,       // producer of a push, consumer of a pop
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
  output logic [1:0][2:0]    free_clip,
  output logic [1:0][2:0]    flag_count,
  output logic [1:0]         flag_sticky,
  output logic [1:0][7:0]    drops,
  input  logic [1:0]         drops_clear,
  input  logic [1:0]         sticky_clear
);

  localparam int SOURCES = 11;
  localparam logic [7:0] RESET_SPLIT = 8'h80;   // reset value of SPLIT in the top registers

  // QUEUE STATE
  logic [1:0][7:0]      head;
  logic [1:0][7:0]      tail;
  logic [1:0][8:0]      count;
  logic [1:0][3:0]      slot_valid;
  logic [1:0][3:0][7:0] slot_index;
  logic [1:0]           overflow;          // unindexed flagged entries are queued
  logic [1:0][7:0]      overflow_index;    // newest unindexed flagged entry
  logic [1:0]           sticky;
  logic [1:0][7:0]      drop_count;

  logic [1:0][7:0]      base;
  logic [1:0][7:0]      last;
  logic [1:0][8:0]      capacity;
  logic [1:0][8:0]      free_entries;
  logic [1:0][8:0]      count_next;
  logic [1:0]           full;              // registered, from the next count and the split
  logic [1:0][3:0]      head_match;
  logic [1:0]           head_flag;
  logic [1:0][3:0]      first_free_slot;

  // ARBITRATION
  logic [SOURCES-1:0]   will_write;
  logic [SOURCES-1:0]   will_drop;
  logic [SOURCES-1:0]   will_read;
  logic [SOURCES-1:0]   blocked;
  logic [SOURCES-1:0]   eligible;
  logic                 sel_odd;
  logic                 sel_flag;
  logic [4:0]           sel_requester;
  logic [127:0]         sel_data;

  logic                 do_write;
  logic                 do_drop;
  logic                 do_read;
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
  assign last[0]     = split - 8'd1;
  assign last[1]     = 8'hff;
  assign capacity[0] = {1'b0, split};
  assign capacity[1] = 9'd256 - {1'b0, split};

  for (genvar j = 0; j < 2; j++) begin : g_status
    assign free_entries[j] = capacity[j] - count[j];
    assign free_clip[j]    = (free_entries[j] > 9'd7) ? 3'd7 : free_entries[j][2:0];
    assign level[j]        = count[j][8] ? 8'hff : count[j][7:0];
    assign flag_count[j]   = 3'(slot_valid[j][0]) + 3'(slot_valid[j][1]) + 3'(slot_valid[j][2]) + 3'(slot_valid[j][3]);
    assign flag_sticky[j]  = sticky[j];
    assign drops[j]        = drop_count[j];

    for (genvar i = 0; i < 4; i++) begin : g_match
      assign head_match[j][i] = slot_valid[j][i] && (slot_index[j][i] == head[j]);
    end

    assign head_flag[j]       = overflow[j] || (head_match[j] != 4'd0);
    assign first_free_slot[j] = ~slot_valid[j] & (slot_valid[j] + 4'd1);
  end

  // OUTCOME OF EACH REQUEST, DECIDED BEFORE ARBITRATION
  // Ownership was checked when the request entered its ingress buffer.
  // A push from the producer to a full queue waits; the ingress check keeps this rare.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      will_write[s] = src_write[s] && src_owner[s];
      will_drop[s]  = src_write[s] && !src_owner[s];
      will_read[s]  = !src_write[s] && src_owner[s] && (count[src_odd[s]] != 9'd0);
      blocked[s]    = will_write[s] && full[src_odd[s]];
    end
  end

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
  always_comb begin
    sel_odd       = 1'b0;
    sel_flag      = 1'b0;
    sel_requester = 5'd0;
    sel_data      = 128'd0;
    for (int s = 0; s < SOURCES; s++) begin
      if (src_grant[s]) begin
        sel_odd       = sel_odd | src_odd[s];
        sel_flag      = sel_flag | src_flag[s];
        sel_requester = sel_requester | src_requester[s];
        sel_data      = sel_data | src_data[s];
      end
    end
  end

  assign is_pop      = ((src_grant & ~src_write) != '0);
  assign do_write    = ((src_grant & will_write) != '0);
  assign do_drop     = ((src_grant & will_drop) != '0);
  assign do_read     = ((src_grant & will_read) != '0);
  assign access_addr = do_write ? tail[sel_odd] : head[sel_odd];

  // QUEUE UPDATE
  for (genvar j = 0; j < 2; j++) begin : g_queue
    logic write_here;
    logic read_here;
    logic drop_here;

    assign write_here = do_write && (sel_odd == 1'(j));
    assign read_here  = do_read && (sel_odd == 1'(j));
    assign drop_here  = do_drop && (sel_odd == 1'(j));

    logic [8:0] count_up;
    logic [8:0] count_down;

    // Both neighbours are formed ahead of the grant, which only selects
    assign count_up   = count[j] + 9'd1;
    assign count_down = count[j] - 9'd1;

    always_comb begin
      count_next[j] = count[j];
      if (split_write) begin
        count_next[j] = 9'd0;
      end else if (write_here) begin
        count_next[j] = count_up;
      end else if (read_here) begin
        count_next[j] = count_down;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[j]           <= (j == 0) ? 8'd0 : RESET_SPLIT;
        tail[j]           <= (j == 0) ? 8'd0 : RESET_SPLIT;
        count[j]          <= 9'd0;
        full[j]           <= 1'b0;
        slot_valid[j]     <= 4'd0;
        overflow[j]       <= 1'b0;
        sticky[j]         <= 1'b0;
        drop_count[j]     <= 8'd0;
      end else begin
        count[j] <= count_next[j];
        // Each case is compared ahead of the grant, which only selects
        if (split_write) begin
          full[j] <= (capacity[j] == 9'd0);
        end else if (write_here) begin
          full[j] <= (count_up == capacity[j]);
        end else if (read_here) begin
          full[j] <= 1'b0;
        end else begin
          full[j] <= (count[j] == capacity[j]);
        end

        // A new split empties both queues of the bank
        if (split_write) begin
          head[j]       <= base[j];
          tail[j]       <= base[j];
          slot_valid[j] <= 4'd0;
          overflow[j]   <= 1'b0;
        end else begin
          if (write_here) begin
            tail[j]  <= (tail[j] == last[j]) ? base[j] : tail[j] + 8'd1;
            // While unindexed entries are queued, a new flagged entry moves the overflow index
            if (sel_flag && !overflow[j] && first_free_slot[j] != 4'd0) begin
              slot_valid[j] <= slot_valid[j] | first_free_slot[j];
            end else if (sel_flag) begin
              overflow[j] <= 1'b1;
            end
          end
          if (read_here) begin
            head[j]       <= (head[j] == last[j]) ? base[j] : head[j] + 8'd1;
            slot_valid[j] <= slot_valid[j] & ~head_match[j];
            if (overflow[j] && overflow_index[j] == head[j]) begin
              overflow[j] <= 1'b0;
            end
          end
        end

        if (write_here && sel_flag && (overflow[j] || first_free_slot[j] == 4'd0)) begin
          sticky[j] <= 1'b1;
        end else if (sticky_clear[j]) begin
          sticky[j] <= 1'b0;
        end

        if (drops_clear[j]) begin
          drop_count[j] <= 8'd0;
        end else if (drop_here && drop_count[j] != 8'hff) begin
          drop_count[j] <= drop_count[j] + 8'd1;
        end
      end
    end

    // FLAGGED INDICES
    // A free slot follows the tail, so it holds the right index when a flagged push marks it valid.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (!slot_valid[j][i]) begin
          slot_index[j][i] <= tail[j];
        end
      end
      if (write_here && sel_flag && (overflow[j] || first_free_slot[j] == 4'd0)) begin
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
      sram_enable  <= do_write || do_read;
      sram_write   <= do_write;
      sram_read    <= do_read;
      access_valid <= is_pop;
      access_empty <= !do_read;
      access_flag  <= do_read && head_flag[sel_odd];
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
