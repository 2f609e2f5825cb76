// Register ring node with a four-phase handshake into the core domain.
module ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic       reg_access,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE
  } ring_state_t;

  logic        ring_reset_n;
  logic        core_up;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        request_core;
  logic        ring_up;

  logic [2:0]  position;
  logic        addressed;
  logic [1:0]  op;
  logic        accepted;
  logic        refused;
  logic        is_access;
  logic        launch;

  ring_state_t ring_state;
  logic        aborted;
  logic        complete;
  logic        done;
  logic        error;
  logic        last_write;
  logic [7:0]  access_addr;
  logic [7:0]  access_wdata;
  logic        access_write;
  logic [7:0]  read_data;

  logic        core_stage;
  logic [7:0]  core_rdata;

  logic [7:0]  forward_data;

  // RESETS AND SYNCHRONIZERS
  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  sync_2ff u_core_state (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  sync_2ff u_acknowledge (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  sync_2ff u_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff u_ring_state (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_reset_n),
    .q     (ring_up)
  );

  // PACKET POSITION
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      position <= 3'd0;
    end else if (!ring_in_frame) begin
      position <= 3'd0;
    end else if (position != 3'd4) begin
      position <= position + 3'd1;
    end
  end

  // PACKET DECODE
  assign is_access = (op == OP_READ) || (op == OP_WRITE);
  assign launch    = ring_in_frame && (position == 3'd2) && accepted;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      addressed <= 1'b0;
      op        <= 2'd0;
      accepted  <= 1'b0;
      refused   <= 1'b0;
    end else if (ring_in_frame && position == 3'd0) begin
      addressed <= (ring_in_data[3:0] == 4'd0);
      op        <= ring_in_data[7:6];
      accepted  <= 1'b0;
      refused   <= 1'b0;
    end else if (ring_in_frame && position == 3'd1) begin
      // The decision is taken at byte 1 so that the held address is never overwritten
      accepted <= addressed && is_access && (ring_state == RING_IDLE);
      refused  <= addressed && is_access && (ring_state != RING_IDLE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame && position == 3'd1 && addressed && is_access && ring_state == RING_IDLE) begin
      access_addr  <= ring_in_data;
      access_write <= (op == OP_WRITE);
    end
    if (launch) begin
      access_wdata <= ring_in_data;
    end
  end

  // RING SIDE HANDSHAKE
  // Completion waits while byte 2 passes, so that bytes 2 and 3 of one packet agree
  assign complete = (ring_state == RING_RELEASE) && !acknowledge_ring && !(ring_in_frame && position == 3'd2);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_state <= RING_IDLE;
      request    <= 1'b0;
      aborted    <= 1'b0;
      done       <= 1'b0;
      error      <= 1'b0;
      last_write <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (launch) begin
            last_write <= access_write;
            done       <= 1'b0;
            if (core_up) begin
              error      <= 1'b0;
              aborted    <= 1'b0;
              request    <= 1'b1;
              ring_state <= RING_REQUEST;
            end else begin
              error <= 1'b1;
            end
          end
        end
        RING_REQUEST: begin
          if (!core_up) begin
            aborted    <= 1'b1;
            request    <= 1'b0;
            ring_state <= RING_RELEASE;
          end else if (acknowledge_ring) begin
            request    <= 1'b0;
            ring_state <= RING_RELEASE;
          end
        end
        default: begin
          if (complete) begin
            done       <= !aborted;
            error      <= aborted;
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Core read data stays stable until the next request, so it is taken as the access completes
  always_ff @(posedge ring_clk) begin
    if (complete && !aborted) begin
      read_data <= access_write ? access_wdata : core_rdata;
    end
  end

  // RING OUTPUT
  always_comb begin
    forward_data = ring_in_data;
    if (ring_in_frame) begin
      case (position)
        3'd0: forward_data = {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
        3'd2: forward_data = addressed ? read_data : ring_in_data;
        3'd3: forward_data = addressed ? {4'd0, last_write, refused, error, done} : ring_in_data;
        default: forward_data = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data  <= forward_data;
    end
  end

  // CORE SIDE HANDSHAKE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stage  <= 1'b0;
      reg_access  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_stage <= request_core && ring_up && !acknowledge && !core_stage && !reg_access;
      reg_access <= core_stage;
      if (reg_access) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Ring-side fields are held stable from the request until the acknowledge returns
  always_ff @(posedge clk) begin
    if (core_stage) begin
      reg_addr  <= access_addr;
      reg_wdata <= access_wdata;
      reg_write <= access_write;
    end
    if (reg_access) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
