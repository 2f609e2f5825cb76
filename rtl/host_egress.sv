// Host-out stream port: drains two queues alternately into an AXI4-Stream.
module host_egress (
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

  localparam int ENTRY = 134;

  logic [2:0]            credit;
  logic [1:0][2:0]       reserved;       // entries of a side held by pops in flight or payloads
  logic [1:0][2:0]       stored;
  logic [1:0][1:0]       write_pointer;
  logic [1:0][1:0]       read_pointer;
  logic [1:0][3:0][ENTRY-1:0] entry;
  logic [1:0][ENTRY-1:0] side_head;

  logic                  issue_side;     // side preferred for the next pop
  logic                  expect_side;    // side of the next payload out
  logic                  output_load;
  logic                  take;
  logic [1:0]            take_side;
  logic [1:0]            room;
  logic                  issue;
  logic                  issue_to;
  logic [1:0]            issue_here;

  // Side and queue of every pop in flight, in issue order
  logic [7:0][5:0]       flight;
  logic [2:0]            flight_write;
  logic [2:0]            flight_read;
  logic                  response_side;
  logic [4:0]            response_queue;
  logic [1:0]            store_here;
  logic [1:0]            empty_here;

  logic                  out_clk;

  // OUTPUT REGISTER
  assign output_load = !tvalid || tready;
  assign take        = output_load && (stored[expect_side] != 3'd0);
  assign take_side   = {take && expect_side, take && !expect_side};

  // POP ISSUE
  // A slot freed by the payload leaving now can be reused at once, which keeps one pop per cycle.
  for (genvar x = 0; x < 2; x++) begin : g_room
    assign room[x] = (reserved[x] != 3'd4) || take_side[x];
  end

  always_comb begin
    issue    = 1'b0;
    issue_to = issue_side;
    if (enable && (credit != 3'd0 || pop_credit)) begin
      if (room[issue_side]) begin
        issue = 1'b1;
      end else if (room[!issue_side]) begin
        issue    = 1'b1;
        issue_to = !issue_side;
      end
    end
  end

  assign issue_here = {issue && issue_to, issue && !issue_to};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid    <= 1'b0;
      credit       <= 3'd4;
      issue_side   <= 1'b0;
      flight_write <= 3'd0;
    end else begin
      pop_valid <= issue;
      credit    <= credit - 3'(issue) + 3'(pop_credit);
      if (issue) begin
        issue_side   <= !issue_to;
        flight_write <= flight_write + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pop_queue            <= issue_to ? queue_b : queue_a;
      flight[flight_write] <= {issue_to, issue_to ? queue_b : queue_a};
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
        reserved[x] <= reserved[x] + 3'(issue_here[x]) - 3'(take_side[x]) - 3'(empty_here[x]);
        stored[x]   <= stored[x] + 3'(store_here[x]) - 3'(take_side[x]);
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

  always_ff @(posedge out_clk) begin
    {tuser, tdest, tdata} <= side_head[expect_side];
  end

endmodule
