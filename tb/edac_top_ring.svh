  // RING
  localparam int NODES = 5;
  localparam int OP_STATUS = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int ST_DONE = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_REFUSED = 2;
  localparam int ST_WRITE = 3;

  logic [3:0][7:0] ring_collect;
  int              ring_collected;
  logic [3:0][7:0] ring_reply [16];
  int              ring_reply_count;
  int              ring_partial;
  int              ring_timeout_cycles = 48;

  // Collect packets from ring_out
  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1 && ports_checked) begin
      ring_collect[ring_collected] <= ring_out_data;
      if (ring_collected == 3) begin
        ring_reply[ring_reply_count % 16] <= {ring_out_data, ring_collect[2], ring_collect[1], ring_collect[0]};
        ring_reply_count <= ring_reply_count + 1;
        ring_collected <= 0;
      end else begin
        ring_collected <= ring_collected + 1;
      end
    end else begin
      if (ring_collected != 0)
        ring_partial <= ring_partial + 1;
      ring_collected <= 0;
    end
  end

  // Bytes change on the falling edge, away from the sampling edge
  task automatic ring_send(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = b0;
    @(negedge ring_clk);
    ring_in_data = b1;
    @(negedge ring_clk);
    ring_in_data = b2;
    @(negedge ring_clk);
    ring_in_data = b3;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // One packet and its reply; received is 0 when nothing came back in time
  task automatic ring_packet(input int op, input int hop, input int address, input int data,
                             output logic [3:0][7:0] reply, output bit received);
    int expected;
    expected = ring_reply_count + 1;
    ring_send({op[1:0], 2'b00, hop[3:0]}, address[7:0], data[7:0], 8'h00);
    received = 1'b0;
    reply = '0;
    for (int t = 0; t < ring_timeout_cycles; t++) begin
      if (ring_reply_count >= expected) begin
        reply = ring_reply[(expected - 1) % 16];
        received = 1'b1;
        break;
      end
      @(posedge ring_clk);
    end
    if (received) begin
      if (reply[0] !== {op[1:0], 2'b00, 4'(hop - NODES)})
        fail($sformatf("ring: byte 0 returned %02h for op %0d hop %0d", reply[0], op, hop));
      if (reply[1] !== address[7:0])
        fail($sformatf("ring: address returned %02h for %02h", reply[1], address[7:0]));
      if (hop >= NODES && (reply[2] !== data[7:0] || reply[3] !== 8'h00))
        fail($sformatf("ring: packet to absent node %0d came back changed (%02h %02h)", hop, reply[2], reply[3]));
      if (reply[3][7:4] !== 4'h0)
        fail($sformatf("ring: status %02h has high bits set", reply[3]));
    end
  endtask

  // A command and the status packets that wait for its completion
  task automatic ring_access(input int node, input int op, input int address, input int data,
                             output logic [7:0] read_data, output logic [7:0] status);
    logic [3:0][7:0] reply;
    bit              received;
    bit              accepted;
    read_data = 8'h00;
    status = 8'h00;
    accepted = 1'b0;
    for (int tries = 0; tries < 6 && !accepted; tries++) begin
      ring_packet(op, node, address, data, reply, received);
      if (!received) begin
        fail($sformatf("ring: command to node %0d address %02h lost", node, address));
        return;
      end
      if (reply[3][ST_REFUSED])
        repeat (6) @(posedge ring_clk);
      else
        accepted = 1'b1;
    end
    if (!accepted) begin
      fail($sformatf("ring: command to node %0d address %02h refused six times", node, address));
      return;
    end
    for (int polls = 0; polls < 8; polls++) begin
      ring_packet(OP_STATUS, node, address, 0, reply, received);
      if (!received) begin
        fail($sformatf("ring: status packet to node %0d lost", node));
        return;
      end
      if (reply[3][ST_REFUSED])
        fail($sformatf("ring: status packet to node %0d marked refused", node));
      // An access has ended once DONE or ERROR is set
      if (reply[3][ST_DONE] || reply[3][ST_ERROR]) begin
        read_data = reply[2];
        status = reply[3];
        if (status[ST_WRITE] !== (op == OP_WRITE))
          fail($sformatf("ring: node %0d status %02h after op %0d", node, status, op));
        return;
      end
    end
    fail($sformatf("ring: access to node %0d address %02h never completed", node, address));
  endtask

  // Status packets until the node reports its last access done
  task automatic ring_poll(input int node, output logic [7:0] status, output logic [7:0] data);
    logic [3:0][7:0] reply;
    bit              received;
    status = 8'h00;
    data = 8'h00;
    for (int polls = 0; polls < 8; polls++) begin
      ring_packet(OP_STATUS, node, 0, 0, reply, received);
      if (!received) begin
        fail($sformatf("ring: status packet to node %0d lost", node));
        return;
      end
      if (reply[3][ST_DONE] || reply[3][ST_ERROR]) begin
        status = reply[3];
        data = reply[2];
        return;
      end
    end
    fail($sformatf("ring: node %0d never reported its access done", node));
  endtask

  task automatic reg_write(int node, int address, int data);
    logic [7:0] read_data;
    logic [7:0] status;
    ring_access(node, OP_WRITE, address, data, read_data, status);
    if (status[ST_ERROR])
      fail($sformatf("ring: write node %0d address %02h ended with ERROR", node, address));
    else if (status[ST_DONE]) begin
      // byte 2 of a completed write holds the value that the write carried
      if (read_data !== 8'(data))
        fail($sformatf("ring: write of %02h to node %0d address %02h returned %02h", 8'(data), node, address,
                       read_data));
      config_written(node, address, data);
    end
  endtask

  task automatic reg_read(input int node, input int address, output int data);
    logic [7:0] read_data;
    logic [7:0] status;
    ring_access(node, OP_READ, address, 0, read_data, status);
    if (status[ST_ERROR])
      fail($sformatf("ring: read node %0d address %02h ended with ERROR", node, address));
    data = int'(read_data);
  endtask

  task automatic reg_expect(int node, int address, int expected, string what);
    int data;
    reg_read(node, address, data);
    if (data != expected)
      fail($sformatf("%s: node %0d register %02h reads %02h, expected %02h", what, node, address, data, expected));
  endtask

  task automatic top_write(int address, int data);
    reg_write(0, address, data);
  endtask

  task automatic codec_write(int c, int address, int data);
    reg_write(c + 1, address, data);
  endtask
