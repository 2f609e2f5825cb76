`timescale 1ns/1ps
module rs_codec_ring_model
  import rs_codec_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int OP_STATUS = 0;
  localparam int POLLS     = 24;

  typedef struct packed {
    logic [7:0]  byte0;
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    logic [7:0]  byte3;
    logic [31:0] start;
  } packet_t;

  int edges;                       // ring clock rising edges so far
  packet_t returned [$];
  logic [7:0] bytes [4];
  int count;
  int start;
  int errors;
  int packets;
  int refused;
  int error_status;
  event byte2_sent;
  event spaced_taken;              // a byte 2 of transfer_spaced has been sampled by the node

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ring: %s", $realtime, text);
  endfunction

  initial begin
    edges = 0;
    count = 0;
    start = 0;
    errors = 0;
    packets = 0;
    refused = 0;
    error_status = 0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  always @(posedge ring_clk)
    edges <= edges + 1;

  // MONITOR
  // Sampled on the falling edge, half a ring cycle after the node's output flops change
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_out_frame)
        error("ring_out_frame high while ring_rst_n is low");
      count = 0;
    end else if (ring_out_frame) begin
      if (count == 0)
        start = edges;
      bytes[count] = ring_out_data;
      count++;
      if (count == 4) begin
        returned.push_back('{byte0: bytes[0], byte1: bytes[1], byte2: bytes[2], byte3: bytes[3],
                             start: 32'(start)});
        count = 0;
      end
    end else if (count != 0) begin
      if (!long_frame_active || count != 3)
        error($sformatf("ring packet of %0d bytes", count));
      count = 0;
    end
  end

  // A frame of seven bytes, sent while no request is queued. The node changes byte 0 and forwards the
  // bytes after the fourth unchanged.
  bit long_frame_active;

  initial
    long_frame_active = 0;

  task automatic long_frame(input int hop);
    logic [7:0] sent [7];
    logic [7:0] got [$];
    sent = '{{2'd0, 2'b00, 4'(hop)}, 8'h04, 8'h11, 8'h22, 8'ha5, 8'h3c, 8'hc3};
    long_frame_active = 1;
    returned.delete();
    @(posedge ring_clk);
    fork
      begin
        foreach (sent[i]) begin
          ring_in_frame <= #(DRIVE_NS) 1'b1;
          ring_in_data <= #(DRIVE_NS) sent[i];
          @(posedge ring_clk);
        end
        ring_in_frame <= #(DRIVE_NS) 1'b0;
        ring_in_data <= #(DRIVE_NS) 8'h00;
      end
      for (int t = 0; t < 12 && got.size() < 7; t++) begin
        @(negedge ring_clk);
        if (ring_out_frame)
          got.push_back(ring_out_data);
      end
    join
    repeat (3) @(posedge ring_clk);
    long_frame_active = 0;
    packets++;
    if (got.size() != 7) begin
      error($sformatf("frame of seven bytes left the node with %0d", got.size()));
      return;
    end
    if (got[0] != {2'd0, 2'b00, 4'(hop - 1)})
      error($sformatf("long frame byte 0 returned as %02x", got[0]));
    for (int i = 1; i < 7; i++)
      if (got[i] != sent[i])
        error($sformatf("long frame byte %0d returned as %02x, sent %02x", i, got[i], sent[i]));
  endtask

  // ONE PACKET
  // The node adds one ring cycle, so a byte driven after edge k leaves the node after edge k + 1.
  task automatic transfer(input int op, input int hop, input logic [7:0] addr, input logic [7:0] data,
                          output logic [7:0] answer [4], output bit lost);
    int sent;
    int waited;
    packet_t packet;
    logic [7:0] request [4];
    request = '{{2'(op), 2'b00, 4'(hop)}, addr, data, 8'h00};
    lost = 1;
    answer = '{8'h00, 8'h00, 8'h00, 8'h00};
    returned.delete();
    @(posedge ring_clk);
    sent = 0;
    for (int i = 0; i < 4; i++) begin
      ring_in_frame <= #(DRIVE_NS) 1'b1;
      ring_in_data <= #(DRIVE_NS) request[i];
      if (i == 2)
        -> byte2_sent;
      if (i == 0) begin
        @(negedge ring_clk);
        sent = edges;
      end
      @(posedge ring_clk);
    end
    ring_in_frame <= #(DRIVE_NS) 1'b0;
    ring_in_data <= #(DRIVE_NS) 8'h00;
    packets++;
    waited = 0;
    while (returned.size() == 0 && waited < 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (returned.size() == 0)
      return;
    packet = returned.pop_front();
    lost = 0;
    answer = '{packet.byte0, packet.byte1, packet.byte2, packet.byte3};
    if (int'(packet.start) != sent + 1)
      error($sformatf("packet left the node %0d ring cycles after it entered", int'(packet.start) - sent));
    if (packet.byte0 != {2'(op), 2'b00, 4'(hop - 1)})
      error($sformatf("byte 0 returned as %02x for op %0d hop %0d", packet.byte0, op, hop));
    if (packet.byte1 != addr)
      error($sformatf("byte 1 returned as %02x, sent %02x", packet.byte1, addr));
    if (hop != 0) begin
      if (packet.byte2 != data || packet.byte3 != 8'h00)
        error($sformatf("packet for hop %0d changed by the node: %02x %02x", hop, packet.byte2, packet.byte3));
    end else begin
      if (packet.byte3[7:4] != 4'h0)
        error($sformatf("status %02x has reserved bits set", packet.byte3));
      if (packet.byte3[2]) begin
        refused++;
        if (op == OP_STATUS || op == 3)
          error("status-only packet refused");
      end
      if (packet.byte3[1])
        error_status++;
    end
  endtask

  // Two commands to the node with the minimum gap of one ring cycle; the answer is the second packet's
  task automatic transfer_pair(input int op, input logic [7:0] addr, input logic [7:0] data,
                               input logic [7:0] second_addr, input logic [7:0] second_data,
                               output logic [7:0] answer [4], output bit lost);
    logic [7:0] request [8];
    packet_t packet;
    int waited;
    request = '{{2'(op), 6'd0}, addr, data, 8'h00, {2'(op), 6'd0}, second_addr, second_data, 8'h00};
    lost = 1;
    answer = '{8'h00, 8'h00, 8'h00, 8'h00};
    returned.delete();
    @(posedge ring_clk);
    for (int i = 0; i < 9; i++) begin
      ring_in_frame <= #(DRIVE_NS) i != 4;
      ring_in_data <= #(DRIVE_NS) i < 4 ? request[i] : i > 4 ? request[i - 1] : 8'h00;
      @(posedge ring_clk);
    end
    ring_in_frame <= #(DRIVE_NS) 1'b0;
    ring_in_data <= #(DRIVE_NS) 8'h00;
    packets += 2;
    waited = 0;
    while (returned.size() < 2 && waited < 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (returned.size() < 2)
      return;
    void'(returned.pop_front());
    packet = returned.pop_front();
    lost = 0;
    answer = '{packet.byte0, packet.byte1, packet.byte2, packet.byte3};
    if (packet.byte3[2])
      refused++;
  endtask

  // Two commands to the node whose bytes 2 are sampled exactly gap ring cycles apart (gap 5 or more)
  task automatic transfer_spaced(input int op, input logic [7:0] addr, input logic [7:0] data,
                                 input logic [7:0] second_data, input int gap,
                                 output logic [7:0] answer [4], output bit lost);
    logic [7:0] request [4];
    packet_t packet;
    int waited;
    lost = 1;
    answer = '{8'h00, 8'h00, 8'h00, 8'h00};
    returned.delete();
    @(posedge ring_clk);
    for (int i = 0; i < gap + 4; i++) begin
      request = '{{2'(op), 6'd0}, addr, i < 4 ? data : second_data, 8'h00};
      ring_in_frame <= #(DRIVE_NS) (i < 4) || (i >= gap);
      ring_in_data <= #(DRIVE_NS) i < 4 ? request[i] : i >= gap ? request[i - gap] : 8'h00;
      @(posedge ring_clk);
      if (i == 2 || i == gap + 2)
        -> spaced_taken;
    end
    ring_in_frame <= #(DRIVE_NS) 1'b0;
    ring_in_data <= #(DRIVE_NS) 8'h00;
    packets += 2;
    waited = 0;
    while (returned.size() < 2 && waited < 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (returned.size() < 2)
      return;
    void'(returned.pop_front());
    packet = returned.pop_front();
    lost = 0;
    answer = '{packet.byte0, packet.byte1, packet.byte2, packet.byte3};
    if (packet.byte3[2])
      refused++;
  endtask

  // REGISTER ACCESS
  // Poll with status-only packets until the access has completed or ended with ERROR
  task automatic poll(output logic [7:0] status, output logic [7:0] data);
    logic [7:0] answer [4];
    bit lost;
    status = 8'h00;
    data = 8'h00;
    for (int i = 0; i < POLLS; i++) begin
      transfer(i % 2 == 0 ? OP_STATUS : 3, 0, 8'h00, 8'h00, answer, lost);
      if (lost) begin
        error("status packet lost");
        return;
      end
      status = answer[3];
      data = answer[2];
      if (status[0] || status[1])
        return;
    end
    error($sformatf("access still pending after %0d status packets", POLLS));
  endtask

  // SERVICE
  // Every access of the bench runs here, so the simulator builds the packet code once
  localparam int CALL_PACKET = 0;
  localparam int CALL_WRITE  = 1;
  localparam int CALL_READ   = 2;
  localparam int CALL_POLL   = 3;
  localparam int CALL_PAIR   = 4;
  localparam int CALL_SPACED = 5;

  typedef struct packed {
    logic [2:0] call;
    logic [1:0] op;
    logic [3:0] hop;
    logic [7:0] addr;
    logic [7:0] data;
    logic [7:0] second_addr;
    logic [7:0] second_data;
    logic       allow_error;
    logic [7:0] gap;
  } request_t;

  typedef struct packed {
    logic [31:0] answer;           // bytes 0 to 3 of the returned packet, byte 0 high
    logic        lost;
    logic [7:0]  status;
    logic [7:0]  data;
  } result_t;

  request_t requests [$];
  result_t results [int];
  int submitted;
  int completed;

  function automatic int submit(int call, int op, int hop, logic [7:0] addr, logic [7:0] data, bit allow_error,
                                logic [7:0] second_addr = 8'h00, logic [7:0] second_data = 8'h00, int gap = 5);
    requests.push_back('{call: 3'(call), op: 2'(op), hop: 4'(hop), addr: addr, data: data,
                         second_addr: second_addr, second_data: second_data, allow_error: allow_error,
                         gap: 8'(gap)});
    submitted++;
    return submitted;
  endfunction

  initial begin
    request_t request;
    result_t result;
    logic [7:0] answer [4];
    logic [7:0] status;
    logic [7:0] data;
    bit lost;
    submitted = 0;
    completed = 0;
    forever begin
      while (requests.size() == 0)
        @(posedge ring_clk);
      request = requests.pop_front();
      status = 8'h00;
      data = 8'h00;
      answer = '{8'h00, 8'h00, 8'h00, 8'h00};
      lost = 0;
      if (request.call == 3'(CALL_PAIR))
        transfer_pair(int'(request.op), request.addr, request.data, request.second_addr, request.second_data,
                      answer, lost);
      else if (request.call == 3'(CALL_SPACED))
        transfer_spaced(int'(request.op), request.addr, request.data, request.second_data, int'(request.gap),
                        answer, lost);
      else if (request.call != 3'(CALL_POLL))
        transfer(int'(request.op), int'(request.hop), request.addr, request.data, answer, lost);
      if (request.call == 3'(CALL_WRITE) || request.call == 3'(CALL_READ)) begin
        if (lost)
          error($sformatf("packet to register 0x%02x lost", request.addr));
        if (answer[3][2])
          error($sformatf("access to register 0x%02x refused with no access pending", request.addr));
      end
      if (request.call != 3'(CALL_PACKET) && request.call != 3'(CALL_PAIR) && request.call != 3'(CALL_SPACED))
        poll(status, data);
      // Byte 2 after a completed write holds the value that the write carried
      if (request.call == 3'(CALL_WRITE) && status == 8'h09 && data != request.data)
        error($sformatf("write of %02x to 0x%02x returned %02x as the data of its access", request.data,
                        request.addr, data));
      if (!request.allow_error && request.call == 3'(CALL_WRITE) && status != 8'h09)
        error($sformatf("write to 0x%02x ended with status %02x", request.addr, status));
      if (!request.allow_error && request.call == 3'(CALL_READ) && status != 8'h01)
        error($sformatf("read of 0x%02x ended with status %02x", request.addr, status));
      result = '{answer: {answer[0], answer[1], answer[2], answer[3]}, lost: lost, status: status, data: data};
      completed++;
      results[completed] = result;
    end
  end

endmodule
