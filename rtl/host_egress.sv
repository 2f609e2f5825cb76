// Host-out stream port: drains two queues alternately into an AXI4-Stream.
module host_egress #(
  parameter int CREDITS = 3       // entries of the stream's pop ingress buffer
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // CONFIGURATION
  input  logic         enable,
  input  logic [4:0]   queue_a,
  input  logic [4:0]   queue_b,

  // BANK REQUESTER
  output logic         pop_valid,
  output logic [4:0]   pop_queue,
  input  logic         pop_credit,
  input  logic         rsp_valid,
  input  logic         rsp_empty,
  input  logic         rsp_flag,
  input  logic [127:0] rsp_data,

  // AXI4-STREAM OUT
  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic [4:0]   tdest,
  output logic         tuser
);

  localparam int ENTRY       = 134;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit;
  logic [1:0][2:0]       reserved;       // entries of a side held by pops in flight or payloads
  logic [1:0][2:0]       stored;
  logic [1:0][1:0]       write_pointer;
  logic [1:0][1:0]       read_pointer;
  logic [1:0][3:0][ENTRY-1:0] entry;
  logic [1:0][ENTRY-1:0] side_head;

  logic                  issue_side;     // side preferred for the next pop
  logic                  expect_side;    // side of the next payload out
  logic                  has_payload;
  logic                  output_load;
  logic                  take;

  // Pop issue for either outcome of the output register
  logic [1:0]            issue_case;
  logic [1:0]            issue_to_case;
  logic [1:0][1:0][2:0]  reserved_case;
  logic [1:0][CREDIT_BITS-1:0] credit_case;
  logic [1:0][1:0][2:0]  stored_case;
  logic [1:0][2:0]       reserved_up;
  logic [1:0][2:0]       reserved_down;
  logic [1:0][2:0]       reserved_down2;
  logic [1:0][2:0]       stored_up;
  logic [1:0][2:0]       stored_down;
  logic [CREDIT_BITS-1:0] credit_up;
  logic [CREDIT_BITS-1:0] credit_down;
  logic                  issue;
  logic                  issue_to;

  // Side and queue of every pop in flight, in issue order
  logic [7:0][5:0]       flight;
  logic [2:0]            flight_write;
  logic                  pop_side;
  logic [2:0]            flight_read;
  logic                  response_side;
  logic [4:0]            response_queue;
  logic [1:0]            store_here;
  logic [1:0]            empty_here;
  logic [1:0]            take_side;

  logic                  out_clk;

  // OUTPUT REGISTER
  assign has_payload = (stored[expect_side] != 3'd0);
  assign output_load = !tvalid || tready;
  assign take        = output_load && has_payload;
  assign take_side   = {take && expect_side, take && !expect_side};

  // POP ISSUE
  // A slot freed by the payload leaving now can be reused at once, which keeps one pop per cycle.
  // tready arrives late, so the issue and its counters are formed for both values of output_load,
  // which selects between them.
  for (genvar t = 0; t < 2; t++) begin : g_case
    logic [1:0] leave;
    logic [1:0] room;
    logic [1:0] issue_here;

    assign leave = (t == 1) ? {has_payload && expect_side, has_payload && !expect_side} : 2'b00;

    for (genvar x = 0; x < 2; x++) begin : g_room
      assign room[x] = (reserved[x] != 3'd4) || leave[x];
    end

    always_comb begin
      issue_case[t]    = 1'b0;
      issue_to_case[t] = issue_side;
      if (enable && (credit != '0 || pop_credit)) begin
        if (room[issue_side]) begin
          issue_case[t] = 1'b1;
        end else if (room[!issue_side]) begin
          issue_case[t]    = 1'b1;
          issue_to_case[t] = !issue_side;
        end
      end
    end

    assign issue_here = {issue_case[t] && issue_to_case[t], issue_case[t] && !issue_to_case[t]};

    // Each counter moves by at most two, and its neighbours are formed from the register alone
    for (genvar x = 0; x < 2; x++) begin : g_reserved
      always_comb begin
        case ({issue_here[x], leave[x], empty_here[x]})
          3'b100:                 reserved_case[t][x] = reserved_up[x];
          3'b010, 3'b001, 3'b111: reserved_case[t][x] = reserved_down[x];
          3'b011:                 reserved_case[t][x] = reserved_down2[x];
          default:                reserved_case[t][x] = reserved[x];
        endcase
      end

      always_comb begin
        case ({store_here[x], leave[x]})
          2'b10:   stored_case[t][x] = stored_up[x];
          2'b01:   stored_case[t][x] = stored_down[x];
          default: stored_case[t][x] = stored[x];
        endcase
      end
    end

    assign credit_case[t] = (issue_case[t] == pop_credit) ? credit : issue_case[t] ? credit_down : credit_up;
  end

  for (genvar x = 0; x < 2; x++) begin : g_step
    assign reserved_up[x]    = reserved[x] + 3'd1;
    assign reserved_down[x]  = reserved[x] - 3'd1;
    assign reserved_down2[x] = reserved[x] - 3'd2;
    assign stored_up[x]      = stored[x] + 3'd1;
    assign stored_down[x]    = stored[x] - 3'd1;
  end

  assign credit_up   = credit + CREDIT_BITS'(1);
  assign credit_down = credit - CREDIT_BITS'(1);

  assign issue    = output_load ? issue_case[1] : issue_case[0];
  assign issue_to = output_load ? issue_to_case[1] : issue_to_case[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid    <= 1'b0;
      credit       <= CREDIT_BITS'(CREDITS);
      issue_side   <= 1'b0;
      flight_write <= 3'd0;
    end else begin
      pop_valid <= issue;
      credit    <= output_load ? credit_case[1] : credit_case[0];
      if (issue) begin
        issue_side <= !issue_to;
      end
      if (pop_valid) begin
        flight_write <= flight_write + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pop_queue <= issue_to ? queue_b : queue_a;
    pop_side  <= issue_to;
  end

  // The flight record is written from the pop register a cycle after the issue, which keeps tready
  // away from its enables. Its response comes back at least six cycles later.
  always_ff @(posedge clk) begin
    if (pop_valid) begin
      flight[flight_write] <= {pop_side, pop_queue};
    end
  end

  // RESPONSES
  assign {response_side, response_queue} = flight[flight_read];
  assign store_here = {rsp_valid && !rsp_empty && response_side, rsp_valid && !rsp_empty && !response_side};
  assign empty_here = {rsp_valid && rsp_empty && response_side, rsp_valid && rsp_empty && !response_side};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_read <= 3'd0;
    end else if (rsp_valid) begin
      flight_read <= flight_read + 3'd1;
    end
  end

  // RETURN BUFFER, FOUR ENTRIES A SIDE
  for (genvar x = 0; x < 2; x++) begin : g_side
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved[x]      <= 3'd0;
        stored[x]        <= 3'd0;
        write_pointer[x] <= 2'd0;
        read_pointer[x]  <= 2'd0;
      end else begin
        reserved[x] <= output_load ? reserved_case[1][x] : reserved_case[0][x];
        stored[x]   <= output_load ? stored_case[1][x] : stored_case[0][x];
        if (store_here[x]) begin
          write_pointer[x] <= write_pointer[x] + 2'd1;
        end
        if (take_side[x]) begin
          read_pointer[x] <= read_pointer[x] + 2'd1;
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic             entry_clk;
      logic [ENTRY-1:0] payload;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (store_here[x] && write_pointer[x] == 2'(i)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        payload <= {rsp_flag, response_queue, rsp_data};
      end

      assign entry[x][i] = payload;
    end

    assign side_head[x] = entry[x][read_pointer[x]];
  end

  // AXI4-STREAM OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid      <= 1'b0;
      expect_side <= 1'b0;
    end else if (output_load) begin
      tvalid <= take;
      if (take) begin
        expect_side <= !expect_side;
      end
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  // TDEST and TUSER are reset so that no control output is unknown before the first payload
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      {tuser, tdest} <= '0;
    end else begin
      {tuser, tdest} <= side_head[expect_side][ENTRY-1 -: 6];
    end
  end

  always_ff @(posedge out_clk) begin
    tdata <= side_head[expect_side][127:0];
  end

endmodule
