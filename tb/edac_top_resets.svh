  // RESET HELPERS
  task automatic reset_traffic_setup(int beats);
    for (int c = 0; c < 4; c++) begin
      memory_fill(c, 30, 5);
      scrub_window(c, 0);
      codec_write(c, 'h00, 1);
      add_playback(c, beats, 40);
    end
    top_write('h10 + 16, 16);
    for (int k = 0; k < 60; k++)
      add_host_in(0, 16, random_payload());
    playback_rate = 70;
    rate_tx = 70;
    rate_cmd = 70;
    rate_host_in = 50;
    rate_host_out[0] = 60;
    rate_host_out[1] = 60;
    playback_start = 1'b1;
  endtask

  // Held beats are taken in the first ready cycle; ready must come within a few cycles
  task automatic check_ready_after_reset(string what);
    int waited;
    waited = 0;
    while (!(&rx_ready) && waited < 8) begin
      @(posedge clk);
      waited++;
    end
    if (!(&rx_ready))
      fail($sformatf("%s: rx_ready %b eight cycles after rst_n rose", what, rx_ready));
  endtask

  task automatic check_core_defaults(string what);
    for (int c = 0; c < 4; c++) begin
      reg_expect(c + 1, 'h00, 0, {what, " CTRL"});
      reg_expect(c + 1, 'h04, 'h0f, {what, " SCRUB_RATE"});
    end
    reg_expect(0, 'h10 + 16, NONE, {what, " PRODUCER[16]"});
    reg_expect(0, 'h09, 'h80, {what, " SPLIT[9]"});
  endtask

  // Stop the sources that depend on configuration lost in reset
  task automatic truncate_sources();
    for (int h = 0; h < 2; h++)
      host_in_total[h] = host_in_sent[h] + int'(hin_valid[h]);
    for (int c = 0; c < 4; c++)
      if (playback_total[c] > playback_sent[c] + 60)
        playback_total[c] = playback_sent[c] + 60;
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    logic [7:0] data;
    logic [7:0] status;
    int         drops;
    for (int round = 0; round < 3; round++) begin
      reset_traffic_setup(80);
      wait_cycles(200 + $urandom_range(400));
      truncate_sources();

      // rst_n alone, at its minimum length in round 0, with ring accesses in round 1
      @(posedge clk);
      #(period_ns * (0.1 + 0.8 * real'($urandom_range(100)) / 100.0));
      rst_n = 1'b0;
      if (round == 1) begin
        ring_access(0, OP_WRITE, 'h10 + 16, 16, data, status);
        if (!status[ST_ERROR] || status[ST_REFUSED])
          fail($sformatf("reset_core: write in core reset gave status %02h", status));
        ring_access(3, OP_READ, 'h04, 0, data, status);
        if (!status[ST_ERROR] || status[ST_REFUSED])
          fail($sformatf("reset_core: read in core reset gave status %02h", status));
      end else begin
        #(round == 0 ? 200.1 : 200.1 + real'($urandom_range(300)));
      end
      rst_n = 1'b1;
      check_ready_after_reset("reset_core");

      // defaults, and the held host-in beat dropped for want of a producer
      drops = mq_drops[16];
      check_core_defaults("reset_core");
      reg_expect(0, 'h80 + 16, drops, "reset_core DROPS[16]");
      wait_playback(2000, "reset_core");
      wait_drained(main_queues(4'b0101), 2000, "reset_core");
      // no request held across the reset reaches a queue after it
      for (int q = 0; q < 16; q++)
        reg_expect(0, 'ha0 + q, queue_level(q), $sformatf("reset_core round %0d LEVEL[%0d]", round, q));
      if (round < 2)
        wait_cycles(50);
    end
    drain_odd_channels(3000, "reset_core");
    report_channels("reset_core");
  endtask

  // RING RESET ALONE AND BOTH TOGETHER
  task automatic first_ring_access_after(string what, int node, int address, int expected);
    repeat (2) @(posedge ring_clk);
    reg_expect(node, address, expected, what);
  endtask

  task automatic test_reset_ring();
    int accepted_before;
    top_write('h09, 'h70);
    codec_write(2, 'h04, 'h21);
    for (int c = 0; c < 4; c++)
      add_playback(c, (c % 2 == 0) ? 300 : 100, 40);
    playback_rate = 90;
    rate_host_out[0] = 90;
    rate_host_out[1] = 90;
    playback_start = 1'b1;
    wait_cycles(60);

    // ring_rst_n alone in the middle of a packet; the core carries on
    fork
      ring_send({2'(OP_READ), 2'b00, 4'd3}, 8'h04, 8'h00, 8'h00);
      begin
        repeat (2) @(posedge ring_clk);
        #(ring_period_ns * real'($urandom_range(90)) / 100.0);
        ring_rst_n = 1'b0;
        accepted_before = rx_accepted[0] + rx_accepted[2];
        #(200.1);
        if (rx_accepted[0] + rx_accepted[2] <= accepted_before)
          fail("reset_ring: playback stopped in ring reset");
        ring_rst_n = 1'b1;
      end
    join
    first_ring_access_after("reset_ring SCRUB_RATE kept", 3, 'h04, 'h21);
    reg_expect(0, 'h09, 'h70, "reset_ring SPLIT[9] kept");

    // both resets at their minimum length from a random state
    wait_cycles($urandom_range(300));
    truncate_sources();
    @(posedge ring_clk);
    #(ring_period_ns * real'($urandom_range(90)) / 100.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.1);
    rst_n = 1'b1;
    #(real'($urandom_range(30)));
    ring_rst_n = 1'b1;
    first_ring_access_after("reset_ring SCRUB_RATE default", 3, 'h04, 'h0f);
    check_core_defaults("reset_ring");
    for (int c = 0; c < 4; c++)
      add_playback(c, 40, 40);
    wait_playback(2000, "reset_ring");
    drain_odd_channels(3000, "reset_ring");

    // ring reset alone at its minimum length, the first packet at the earliest ring cycle
    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    #(200.1);
    ring_rst_n = 1'b1;
    first_ring_access_after("reset_ring SPLIT[9] after ring reset", 0, 'h09, 'h80);
  endtask

  // RESETS DURING A RING-TO-CORE HANDSHAKE
  // A read that must be taken at once, without the retries of ring_access
  task automatic first_read(input int node, input int address, output logic [7:0] data, output logic [7:0] status);
    logic [3:0][7:0] reply;
    bit              received;
    data = 8'h00;
    status = 8'h00;
    ring_packet(OP_READ, node, address, 0, reply, received);
    if (!received) begin
      fail($sformatf("reset_cross: read of node %0d address %02h lost", node, address));
      return;
    end
    if (reply[3][ST_REFUSED] || reply[3][ST_DONE] || reply[3][ST_WRITE])
      fail($sformatf("reset_cross: read of node %0d address %02h not launched (status %02h)", node, address, reply[3]));
    ring_poll(node, status, data);
    if (status[ST_WRITE])
      fail($sformatf("reset_cross: node %0d status %02h after a read", node, status));
  endtask

  // Each sweep step moves the reset by one cycle of the clock it belongs to, so that it starts and
  // ends in every cycle of the packet, the handshake and the status that follows.
  task automatic cross_step_core(int node, int step, int value, inout int echo);
    logic [3:0][7:0] reply;
    bit              received;
    logic [7:0]      data;
    logic [7:0]      status;
    logic [7:0]      cut_status;
    int              address;
    int              initial_value;
    int              expected;
    address = (node == 0) ? 'h09 : 'h04;
    initial_value = (node == 0) ? 'h80 : 'h0f;
    expected = ring_reply_count + 1;
    @(posedge ring_clk);
    fork
      begin
        repeat (3) @(posedge ring_clk);
        ring_send({2'(OP_WRITE), 2'b00, 4'(node)}, 8'(address), 8'(value), 8'h00);
      end
      begin
        #(real'(4 + node) * ring_period_ns + real'(step) * period_ns + 0.37 * period_ns);
        rst_n = 1'b0;
        #(200.1);
        rst_n = 1'b1;
      end
    join
    for (int t = 0; t < 24 && ring_reply_count < expected; t++)
      @(posedge ring_clk);
    if (ring_reply_count < expected) begin
      fail($sformatf("reset_cross: command to node %0d lost in core reset step %0d", node, step));
    end else begin
      reply = ring_reply[(expected - 1) % 16];
      if (reply[3][ST_REFUSED] || reply[3][ST_DONE] || !reply[3][ST_WRITE])
        fail($sformatf("reset_cross: write at core step %0d to node %0d not launched (status %02h)", step, node, reply[3]));
    end
    repeat (2) @(posedge ring_clk);

    // A command packet returns the status of its own launch, so the cut write is judged by a status packet
    ring_packet(OP_STATUS, node, 0, 0, reply, received);
    cut_status = reply[3];
    if (!received || cut_status[ST_REFUSED] || !cut_status[ST_WRITE] || !(cut_status[ST_DONE] || cut_status[ST_ERROR]))
      fail($sformatf("reset_cross: write cut at core step %0d of node %0d never ended (status %02h)", step, node, cut_status));
    // byte 2 holds the data of the last completed access: the write, or the read before an ERROR
    if (received && cut_status[ST_DONE] && reply[2] !== 8'(value))
      fail($sformatf("reset_cross: write completed at core step %0d of node %0d returned %02h", step, node, reply[2]));
    if (received && cut_status[ST_ERROR] && reply[2] !== 8'(echo))
      fail($sformatf("reset_cross: write ended with ERROR at core step %0d of node %0d changed byte 2 to %02h",
                     step, node, reply[2]));

    // the next command is taken, and a read of the register completes
    first_read(node, address, data, status);
    if (status[ST_ERROR] || !status[ST_DONE])
      fail($sformatf("reset_cross: read after core reset step %0d at node %0d gave status %02h", step, node, status));
    if (int'(data) != initial_value && (int'(data) != value || cut_status[ST_ERROR]))
      fail($sformatf("reset_cross: node %0d register reads %02h after core reset step %0d (write status %02h)",
                     node, data, step, cut_status));
    echo = int'(data);
  endtask

  task automatic cross_step_ring(int node, int step, int value, inout int old);
    logic [7:0] data;
    logic [7:0] status;
    int         address;
    address = (node == 0) ? 'h09 : 'h04;
    @(posedge ring_clk);
    fork
      ring_send({2'(OP_WRITE), 2'b00, 4'(node)}, 8'(address), 8'(value), 8'h00);
      begin
        #(real'(step) * ring_period_ns + 0.55 * ring_period_ns);
        ring_rst_n = 1'b0;
        #(200.1);
        ring_rst_n = 1'b1;
      end
    join

    // the first command at the earliest ring cycle is taken, and the register holds the old or new value
    repeat (2) @(posedge ring_clk);
    first_read(node, address, data, status);
    if (status[ST_ERROR] || !status[ST_DONE])
      fail($sformatf("reset_cross: read after ring reset step %0d at node %0d gave status %02h", step, node, status));
    if (int'(data) != value && int'(data) != old)
      fail($sformatf("reset_cross: node %0d register reads %02h after ring reset step %0d", node, data, step));
    old = int'(data);
  endtask

  task automatic test_reset_cross();
    int old [2];
    int echo;
    echo = 'h80;
    reg_expect(0, 'h09, 'h80, "reset_cross SPLIT[9] before the sweep");
    for (int step = -22; step <= 66; step++)
      cross_step_core(0, step, 'h30 + (step & 15), echo);
    echo = 'h0f;
    reg_expect(1, 'h04, 'h0f, "reset_cross SCRUB_RATE of node 1 before the sweep");
    for (int step = -22; step <= 66; step += 4)
      cross_step_core(1, step, 'h50 + (step & 15), echo);
    echo = 'h0f;
    reg_expect(4, 'h04, 'h0f, "reset_cross SCRUB_RATE of node 4 before the sweep");
    for (int step = -22; step <= 66; step += 4)
      cross_step_core(4, step, 'h40 + (step & 15), echo);
    old[0] = 'h80;
    old[1] = 'h0f;
    for (int step = 0; step < 14; step++) begin
      cross_step_ring(0, step, 'h60 + step, old[0]);
      cross_step_ring(4, step, 'h70 + step, old[1]);
    end
  endtask
