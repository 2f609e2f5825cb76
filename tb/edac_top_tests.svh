  // BENCH SET-UP
  task automatic bench_init();
    rx_valid = '0;
    rx_data = '0;
    rx_erase = '0;
    rx_scrub = '0;
    tx_ready = '0;
    cmd_ready = '0;
    hin_valid = '0;
    hin_data = '0;
    hin_dest = '0;
    hout_ready = '0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    ring_collected = 0;
    ring_reply_count = 0;
    ring_partial = 0;
    cycle = 0;
    in_reset = 1'b0;
    ports_checked = 1'b0;
    playback_rate = 100;
    playback_start = 1'b0;
    rate_tx = 100;
    rate_cmd = 100;
    withdraw_at_read = 1'b0;
    command_after_beat = 1'b0;
    unbroken_playback = 1'b0;
    rate_host_in = 100;
    rate_host_out[0] = 100;
    rate_host_out[1] = 100;
    run_tx = 0;
    run_host_out = 0;
    dec_count = 0;
    enc_count = 0;
    for (int c = 0; c < 4; c++) begin
      playback_total[c] = 0;
      playback_sent[c] = 0;
      playback_on[c] = 1'b0;
      first_accept[c] = -1;
      last_accept[c] = -1;
      record_first[c] = -1;
      record_last[c] = -1;
      record_faults[c] = 0;
      tx_run_left[c] = 0;
      tx_run_low[c] = 1'b0;
      rx_accepted[c] = 0;
      record_beats[c] = 0;
      rx_is_scrub[c] = 1'b0;
      rx_offering[c] = 1'b0;
      bursts_closed[c] = 0;
      zero_closes[c] = 0;
      rewrites_seen[c] = 0;
      reads_seen[c] = 0;
      read_offers[c] = 0;
      read_withdrawals[c] = 0;
    end
    user_trace_queue = -1;
    for (int h = 0; h < 2; h++) begin
      host_in_total[h] = 0;
      host_in_sent[h] = 0;
      host_out_count[h] = 0;
      host_out_user[h] = 0;
      host_out_faults[h] = 0;
      hout_run_left[h] = 0;
      hout_run_low[h] = 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      mq_pushes[q] = 0;
      mq_pops[q] = 0;
    end
    queues_clear();
    config_defaults();
    sequencer_clear();
    for (int c = 0; c < 4; c++)
      memory_fill_clean(c);
  endtask

  task automatic memory_fill_clean(int c);
    for (int a = 0; a < MEMORY; a++) begin
      mem_beat[c][a] = '0;
      mem_erase[c][a] = '0;
      mem_payload[c][a] = '0;
      mem_corr[c][a] = '0;
      mem_unc[c][a] = '0;
      mem_needs[c][a] = 1'b0;
      mem_rewrites[c][a] = 0;
    end
  endtask

  // Both resets from the start, released apart
  // Both resets start high, so that every asynchronous reset sees a falling edge whatever the
  // simulator's initial values. A reset synchronizer whose output starts low sees no edge, so the
  // logic behind it is cleared only at its first clock edge, and the ports are judged from the
  // falling edge after it.
  task automatic power_on_reset();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    fork
      begin
        fork
          begin
            @(posedge clk);
            @(negedge clk);
          end
          begin
            @(posedge ring_clk);
            @(negedge ring_clk);
          end
        join
        ports_checked = 1'b1;
      end
    join_none
    #(300.0 + real'($urandom_range(40)));
    ring_rst_n = 1'b1;
    #(real'($urandom_range(50)));
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
  endtask

  // Reset the core for a time in ns from a point inside a cycle
  task automatic core_reset(real length_ns);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(100)) / 100.0));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // TRAFFIC LISTS
  task automatic add_playback(int c, int count, int fixed_percent);
    for (int k = 0; k < count; k++) begin
      if (playback_total[c] >= LIST_DEPTH) begin
        fail("playback list full");
        return;
      end
      playback_vector[c][playback_total[c]++] = ($urandom_range(99) < fixed_percent) ? pick_fixed() : pick_good();
    end
  endtask

  task automatic add_playback_vector(int c, int v);
    playback_vector[c][playback_total[c]++] = v;
  endtask

  task automatic add_host_in(int h, int q, logic [127:0] data);
    if (host_in_total[h] >= LIST_DEPTH) begin
      fail("host-in list full");
      return;
    end
    host_in_dest[h][host_in_total[h]] = q;
    host_in_data[h][host_in_total[h]] = data;
    host_in_total[h]++;
  endtask

  function automatic logic [127:0] random_payload();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // WAITS
  function automatic bit playback_done();
    for (int c = 0; c < 4; c++)
      if (playback_sent[c] < playback_total[c])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit queues_empty(logic [QUEUES-1:0] which);
    for (int q = 0; q < QUEUES; q++)
      if (which[q] && queue_level(q) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [QUEUES-1:0] main_queues(logic [3:0] channels);
    logic [QUEUES-1:0] which;
    which = '0;
    for (int c = 0; c < 4; c++)
      if (channels[c]) begin
        which[main_q[c][0]] = 1'b1;
        which[main_q[c][1]] = 1'b1;
      end
    return which;
  endfunction

  task automatic wait_playback(int limit, string what);
    int waited;
    waited = 0;
    while (!playback_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!playback_done())
      fail($sformatf("%s: playback stalled, accepted %0d/%0d %0d/%0d %0d/%0d %0d/%0d beats", what,
                     playback_sent[0], playback_total[0], playback_sent[1], playback_total[1],
                     playback_sent[2], playback_total[2], playback_sent[3], playback_total[3]));
  endtask

  task automatic wait_drained(logic [QUEUES-1:0] which, int limit, string what);
    int waited;
    waited = 0;
    while (!queues_empty(which) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    for (int q = 0; q < QUEUES; q++)
      if (which[q] && queue_level(q) != 0)
        fail($sformatf("%s: %0d payloads of queue %0d never left", what, queue_level(q), q));
  endtask

  task automatic wait_host_in(int limit, string what);
    int waited;
    waited = 0;
    while ((host_in_sent[0] < host_in_total[0] || host_in_sent[1] < host_in_total[1]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    for (int h = 0; h < 2; h++)
      if (host_in_sent[h] < host_in_total[h])
        fail($sformatf("%s: host-in %0d took %0d of %0d beats", what, h, host_in_sent[h], host_in_total[h]));
  endtask

  task automatic wait_bursts_closed(int limit, string what);
    int  waited;
    bit  open;
    waited = 0;
    do begin
      open = 1'b0;
      for (int c = 0; c < 4; c++)
        if (burst_open[c] || record_hold[c] || write_head[c] != write_tail[c] || beat_head[c] != beat_tail[c])
          open = 1'b1;
      if (open) begin
        @(posedge clk);
        waited++;
      end
    end while (open && waited < limit);
    if (open)
      fail($sformatf("%s: a scrub burst stayed open", what));
  endtask

  // Point the host-out streams at the channel 1 and 3 queues once the others are empty
  task automatic drain_odd_channels(int limit, string what);
    wait_drained(main_queues(4'b0101), limit, what);
    top_write('h54, 0);
    wait_cycles(16);
    top_write('h50, main_q[1][0]);
    top_write('h51, main_q[1][1]);
    top_write('h52, main_q[3][0]);
    top_write('h53, main_q[3][1]);
    top_write('h54, 3);
    wait_drained(main_queues(4'b1010), limit, what);
  endtask

  task automatic scrub_window(int c, int rate);
    codec_write(c, 'h04, rate);
    codec_write(c, 'h09, WINDOW);
    codec_write(c, 'h0a, 0);
  endtask

  task automatic report_channels(string what);
    for (int c = 0; c < 4; c++)
      $display("%s: channel %0d: %0d playback beats, %0d record beats, %0d read bursts, %0d closed, %0d rewrites",
               what, c, rx_accepted[c], record_beats[c], reads_seen[c], bursts_closed[c], rewrites_seen[c]);
    for (int h = 0; h < 2; h++)
      $display("%s: host-out %0d: %0d payloads, %0d with tuser", what, h, host_out_count[h], host_out_user[h]);
  endtask

  task automatic check_counters(string what);
    for (int c = 0; c < 4; c++) begin
      reg_expect(c + 1, 'h10, (codec_corrected[c] > 255) ? 255 : codec_corrected[c], {what, " CORRECTED"});
      reg_expect(c + 1, 'h11, (codec_uncorr[c] > 255) ? 255 : codec_uncorr[c], {what, " UNCORR"});
      reg_expect(c + 1, 'h12, (bursts_closed[c] > 255) ? 255 : bursts_closed[c], {what, " BURSTS"});
      reg_expect(c + 1, 'h13, (rewrites_seen[c] > 255) ? 255 : rewrites_seen[c], {what, " REWRITES"});
      reg_expect(c + 1, 'h14, 0, {what, " EMPTY"});
    end
  endtask

  // WORKLOAD
  // Beats per 100 cycles from the intervals between the first and the last beat of a burst
  function automatic int interval_rate(int count, longint first, longint last);
    if (count < 2 || last <= first)
      return 0;
    return int'(longint'(count - 1) * 100 / (last - first));
  endfunction

  // Playback on all four channels into main queues deep enough for the burst, with rx valid held high,
  // then record of the same payloads from those queues with tx_ready held high
  task automatic test_workload();
    int beats;
    int rate;
    int playback_slowest;
    int record_slowest;
    int slowest;
    bit done;
    beats = 224;

    // main queues deep enough for the whole burst, and no pops to compete with the pushes
    for (int b = 0; b < 8; b++)
      top_write(b, 'hf0);
    top_write('h54, 0);
    for (int c = 0; c < 4; c++)
      add_playback(c, beats, 50);
    playback_rate = 100;

    @(posedge clk);
    playback_start = 1'b1;
    wait_playback(beats * 4, "workload");

    playback_slowest = 100;
    for (int c = 0; c < 4; c++) begin
      rate = interval_rate(rx_accepted[c], first_accept[c], last_accept[c]);
      $display("workload: channel %0d: %0d playback beats in %0d cycles, %0d per 100 cycles", c, rx_accepted[c],
               last_accept[c] - first_accept[c] + 1, rate);
      if (rate < playback_slowest)
        playback_slowest = rate;
    end

    // the read lanes take over the main queues, which hold the whole burst
    wait_cycles(40);
    rate_tx = 100;
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 2; l++)
        top_write('h30 + main_q[c][l], 8 + 2 * c + l);
    for (int c = 0; c < 4; c++)
      codec_write(c, 'h00, 2);
    done = 1'b0;
    for (int t = 0; t < beats * 4 && !done; t++) begin
      @(posedge clk);
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (record_beats[c] < beats)
          done = 1'b0;
    end

    record_slowest = 100;
    for (int c = 0; c < 4; c++) begin
      rate = interval_rate(record_beats[c], record_first[c], record_last[c]);
      $display("workload: channel %0d: %0d record beats in %0d cycles, %0d per 100 cycles", c, record_beats[c],
               record_last[c] - record_first[c] + 1, rate);
      if (record_beats[c] != beats)
        fail($sformatf("workload: channel %0d sent %0d of %0d record beats", c, record_beats[c], beats));
      if (rate < record_slowest)
        record_slowest = rate;
    end
    slowest = (playback_slowest < record_slowest) ? playback_slowest : record_slowest;
    $display("FIGURE channel_beat_rate_pct %0d", slowest);
    if (slowest < 50 * lanes)
      fail($sformatf("workload: %0d beats per 100 cycles on the slowest channel (playback %0d, record %0d), %0d expected at %0d lanes",
                     slowest, playback_slowest, record_slowest, 50 * lanes, lanes));

    for (int c = 0; c < 4; c++)
      codec_write(c, 'h00, 0);
    wait_drained(main_queues(4'b1111), 100, "workload");
    for (int q = 0; q < 16; q += 2)
      reg_expect(0, 'ha0 + q, 0, "workload LEVEL");
    report_channels("workload");
  endtask

  // PLAYBACK WITH SCRUB
  function automatic bit bursts_done(logic [3:0] channels, int count);
    for (int c = 0; c < 4; c++)
      if (channels[c] && bursts_closed[c] < count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_playback();
    int position;
    int expected_user;
    int stalled_at;

    for (int c = 0; c < 4; c++) begin
      memory_fill(c, 40, 10);
      scrub_window(c, 0);
    end

    // channel 1's lane 0 queue holds 48 entries and is not drained at first, so its write lane
    // blocks behind a full playback queue and its next scrub burst must wait for that push
    top_write('h04, 48);

    // three f = 5 beats on every channel, so no queue holds more than four flagged entries
    for (int c = 0; c < 4; c++) begin
      add_playback(c, 100, 40);
      for (int k = 0; k < 3; k++) begin
        position = 10 + 30 * k + $urandom_range(19);
        playback_vector[c][position] = pick_five();
      end
    end
    playback_rate = 80;
    rate_tx = 70;
    run_tx = 16;
    rate_cmd = 70;
    rate_host_out[0] = 60;
    rate_host_out[1] = 60;
    run_host_out = 24;
    for (int c = 0; c < 4; c++)
      codec_write(c, 'h00, 1);
    playback_start = 1'b1;

    for (int t = 0; t < 8000 && !bursts_done(4'b1101, 9); t++)
      @(posedge clk);
    wait_drained(main_queues(4'b0101), 4000, "playback");
    stalled_at = playback_sent[1];
    if (stalled_at >= playback_total[1])
      fail("playback: channel 1 never filled its 48-entry queue");

    // host-out moves to channels 1 and 3, and channel 1 resumes
    top_write('h54, 0);
    wait_cycles(16);
    top_write('h50, main_q[1][0]);
    top_write('h51, main_q[1][1]);
    top_write('h52, main_q[3][0]);
    top_write('h53, main_q[3][1]);
    top_write('h54, 3);
    wait_playback(4000, "playback");
    for (int t = 0; t < 8000 && !bursts_done(4'b0010, 9); t++)
      @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      codec_write(c, 'h00, 0);
      if (bursts_closed[c] < 8)
        fail($sformatf("playback: channel %0d closed %0d scrub bursts, expected two passes", c, bursts_closed[c]));
    end
    wait_bursts_closed(2000, "playback");
    $display("playback: channel 1 stalled after %0d beats with its queue full", stalled_at);

    // every corrected beat of the window rewritten once, no other
    for (int c = 0; c < 4; c++)
      for (int a = 0; a < WINDOW; a++)
        if (mem_rewrites[c][a] != int'(mem_needs[c][a]))
          fail($sformatf("playback: channel %0d address %0d rewritten %0d times, expected %0d",
                         c, a, mem_rewrites[c][a], mem_needs[c][a]));
    wait_drained(main_queues(4'b1010), 4000, "playback");
    check_counters("playback");

    for (int h = 0; h < 2; h++) begin
      expected_user = 0;
      for (int c = h * 2; c < h * 2 + 2; c++)
        for (int k = 0; k < playback_total[c]; k++)
          expected_user += ones({30'd0, dec_unc[playback_vector[c][k]]});
      if (host_out_user[h] != expected_user)
        fail($sformatf("playback: host-out %0d raised tuser %0d times, expected %0d", h, host_out_user[h], expected_user));
      if (host_out_count[h] != 400)
        fail($sformatf("playback: host-out %0d gave %0d payloads, expected 400", h, host_out_count[h]));
      if (host_out_faults[h] != 0)
        fail($sformatf("playback: host-out %0d gave %0d payloads lost, repeated or out of order", h, host_out_faults[h]));
    end
    report_channels("playback");
  endtask

  // SCRUB QUEUE SMALLER THAN THE BURST
  // Channel 2's lane 0 scrub queue holds four entries and its bursts sixteen clean beats, so the pops of a
  // burst must overlap its pushes. The bench holds back the beats of the second burst while BURSTS is read.
  task automatic wait_reads(int c, int target, int limit);
    for (int t = 0; t < limit && reads_seen[c] < target; t++)
      @(posedge clk);
  endtask

  task automatic wait_closes(int c, int target, int limit);
    for (int t = 0; t < limit && bursts_closed[c] < target; t++)
      @(posedge clk);
  endtask

  task automatic scrub_diagnosis(string what);
    int level_3;
    int level_7;
    int state;
    reg_read(0, 'ha0 + 3, level_3);
    reg_read(0, 'ha0 + 7, level_7);
    reg_read(3, 'h15, state);
    $display("%s: LEVEL[3] %0d, LEVEL[7] %0d, channel 2 STATE %02h", what, level_3, level_7, state);
  endtask

  task automatic test_small_scrub_queue();
    int     reads_before;
    int     closes_before;
    int     zero_before;
    longint first_read;
    longint first_close;
    longint second_read;
    longint latest;

    core_reset(200.0);
    wait_cycles(8);
    rate_cmd = 100;
    rate_tx = 100;
    run_tx = 0;
    for (int a = 'h40; a < 'h80; a++) begin
      int v;
      v = pick_clean();
      mem_beat[2][a] = dec_beat[v];
      mem_erase[2][a] = dec_erase[v];
      mem_payload[2][a] = dec_payload[v];
      mem_corr[2][a] = dec_corr[v];
      mem_unc[2][a] = dec_unc[v];
      mem_needs[2][a] = 1'b0;
      mem_rewrites[2][a] = 0;
    end

    // queue 3 keeps entries 252 to 255
    top_write('h01, 252);
    codec_write(2, 'h06, 'h40);
    codec_write(2, 'h09, 'h80);
    codec_write(2, 'h0a, 0);
    codec_write(2, 'h05, 16);
    codec_write(2, 'h04, 0);
    scrub_next_addr[2] = 'h40;
    reads_before = reads_seen[2];
    closes_before = bursts_closed[2];
    zero_before = zero_closes[2];
    codec_write(2, 'h00, 1);

    wait_reads(2, reads_before + 1, 64 + 40);
    if (reads_seen[2] == reads_before) begin
      fail("small scrub queue: no read burst within an interval of the scrub enable");
      return;
    end
    first_read = read_at[2];

    // all sixteen beats go in, although the scrub queue holds four
    for (int t = 0; t < 300 && scrub_rx_head[2] != scrub_rx_tail[2]; t++)
      @(posedge clk);
    if (scrub_rx_head[2] != scrub_rx_tail[2]) begin
      fail($sformatf("small scrub queue: channel 2 took %0d of the 16 beats of the burst at 64, rx_ready low since",
                     16 - (scrub_rx_tail[2] - scrub_rx_head[2])));
      scrub_diagnosis("small scrub queue");
      return;
    end

    // a clean burst closes with a zero-beat close, and the next burst is held back by the bench
    scrub_hold[2] = 1'b1;
    wait_closes(2, closes_before + 1, 300);
    if (bursts_closed[2] == closes_before) begin
      fail("small scrub queue: the burst at 64 never closed after its 16 beats");
      scrub_diagnosis("small scrub queue");
      return;
    end
    first_close = close_at[2];
    if (zero_closes[2] != zero_before + 1)
      fail("small scrub queue: the clean burst at 64 closed without a zero-beat close");

    // the next interval starts at the first read or, when the burst outlasted it, at the close
    latest = (first_read + 64 > first_close) ? first_read + 64 : first_close;
    wait_reads(2, reads_before + 2, int'(latest - cycle) + 200);
    second_read = read_at[2];
    if (reads_seen[2] != reads_before + 2 || second_read > latest + 16)
      fail($sformatf("small scrub queue: no read burst within 16 cycles of cycle %0d, the later of the close and one interval after the read at %0d",
                     latest, first_read));
    else if (second_read - first_read < 64 - 2)
      fail($sformatf("small scrub queue: read bursts %0d cycles apart at SCRUB_RATE 0", second_read - first_read));
    $display("small scrub queue: read bursts at cycles %0d and %0d, the first closed at %0d", first_read, second_read,
             first_close);
    reg_expect(3, 'h12, 1, "small scrub queue BURSTS after one burst");
    reg_expect(3, 'h15, 'h03, "small scrub queue STATE while a burst waits for its beats");

    // the second burst completes, then scrub stops
    scrub_hold[2] = 1'b0;
    for (int t = 0; t < 300 && scrub_rx_head[2] != scrub_rx_tail[2]; t++)
      @(posedge clk);
    wait_closes(2, closes_before + 2, 300);
    codec_write(2, 'h00, 0);
    wait_bursts_closed(600, "small scrub queue");
    if (scrub_rx_head[2] != scrub_rx_tail[2])
      fail($sformatf("small scrub queue: %0d beats of the second burst never taken", scrub_rx_tail[2] - scrub_rx_head[2]));
    reg_expect(3, 'h12, bursts_closed[2] - closes_before, "small scrub queue BURSTS");
    reg_expect(3, 'h13, 0, "small scrub queue REWRITES");
    reg_expect(3, 'h14, 0, "small scrub queue EMPTY");
    reg_expect(0, 'ha0 + 3, 0, "small scrub queue LEVEL[3]");
    reg_expect(0, 'ha0 + 7, 0, "small scrub queue LEVEL[7]");
  endtask

  // EMPTY RESPONSE DURING THE SCRUB POPS
  // Channel 1's lane 1 scrub queue is set to queue 17, which has no producer and no consumer, so every lane 1
  // scrub push is dropped and every lane 1 pop comes back empty. Each burst must end with a zero-beat close
  // and count in EMPTY. The first pair comes back while later beats of the 16-beat burst are still to come,
  // so the drain must wait for all of them before the next burst, and leave the lane 0 scrub queue empty.
  // Clean beats keep the rewrite mask empty, so no rewrite is due.
  task automatic test_scrub_empty();
    int closes_before;
    int zero_before;
    int rewrites_before;
    int reads_before;
    int bursts;

    core_reset(200.0);
    wait_cycles(8);
    rate_cmd = 70;
    rate_tx = 100;
    run_tx = 0;
    memory_fill_clean(1);
    codec_write(1, 'h0f, 17);
    codec_write(1, 'h05, 16);
    scrub_window(1, 0);
    closes_before = bursts_closed[1];
    zero_before = zero_closes[1];
    reads_before = reads_seen[1];
    codec_write(1, 'h00, 1);

    // the first burst's beats are held back after the third, so its drain starts long before its last push
    wait_reads(1, reads_before + 1, 200);
    for (int t = 0; t < 200 && scrub_rx_tail[1] - scrub_rx_head[1] > 13; t++)
      @(posedge clk);
    scrub_hold[1] = 1'b1;
    wait_cycles(150);
    scrub_hold[1] = 1'b0;
    wait_closes(1, closes_before + 3, 2000);
    codec_write(1, 'h00, 0);
    wait_bursts_closed(600, "scrub empty");
    bursts = bursts_closed[1] - closes_before;
    $display("scrub empty: %0d bursts ended by an empty response, %0d with a zero-beat close", bursts,
             zero_closes[1] - zero_before);
    if (bursts < 3)
      fail($sformatf("scrub empty: channel 1 closed %0d bursts with an empty lane 1, expected 3", bursts));
    if (zero_closes[1] - zero_before != bursts)
      fail($sformatf("scrub empty: %0d of %0d bursts ended with a zero-beat close", zero_closes[1] - zero_before, bursts));
    reg_expect(2, 'h14, bursts, "scrub empty EMPTY");
    reg_expect(2, 'h12, bursts, "scrub empty BURSTS");
    reg_expect(2, 'h13, 0, "scrub empty REWRITES");
    reg_expect(2, 'h15, 0, "scrub empty STATE");
    reg_expect(0, 'h80 + 17, 16 * bursts, "scrub empty DROPS[17]");
    reg_expect(0, 'ha0 + scrub_q[1][0], 0, "scrub empty LEVEL of the lane 0 scrub queue");

    // the right queue again, over corrected beats
    memory_fill(1, 50, 0, 0, WINDOW);
    codec_write(1, 'h0f, main_default(1, 1) + 1);
    codec_write(1, 'h05, 4);
    closes_before = bursts_closed[1];
    rewrites_before = rewrites_seen[1];
    codec_write(1, 'h00, 1);
    wait_closes(1, closes_before + 2, 2000);
    codec_write(1, 'h00, 0);
    wait_bursts_closed(600, "scrub empty");
    if (rewrites_seen[1] == rewrites_before)
      fail("scrub empty: no rewrite after the lane 1 scrub queue was set right");
    reg_expect(2, 'h14, bursts, "scrub empty EMPTY after the queue was set right");
    reg_expect(2, 'h13, rewrites_seen[1] - rewrites_before, "scrub empty REWRITES after the queue was set right");

    // Only the first beat of each burst is corrected, and the memory sequencer holds the last beat back and
    // refuses commands until long after it. The rewrite goes out without last, and the zero-beat close
    // waits for the command port.
    memory_fill_clean(1);
    for (int a = 0; a < WINDOW; a += 4)
      memory_fill(1, 100, 0, a, 1);
    zero_before = zero_closes[1];
    rewrites_before = rewrites_seen[1];
    codec_write(1, 'h00, 1);
    for (int k = 0; k < 2; k++) begin
      reads_before = reads_seen[1];
      closes_before = bursts_closed[1];
      wait_reads(1, reads_before + 1, 400);
      // the third beat is already offered when the hold starts
      for (int t = 0; t < 200 && scrub_rx_tail[1] - scrub_rx_head[1] > 2; t++)
        @(posedge clk);
      scrub_hold[1] = 1'b1;
      rate_cmd = 0;
      wait_cycles(80);
      scrub_hold[1] = 1'b0;
      for (int t = 0; t < 200 && scrub_rx_tail[1] != scrub_rx_head[1]; t++)
        @(posedge clk);
      wait_cycles(50);
      rate_cmd = 70;
      wait_closes(1, closes_before + 1, 400);
    end
    codec_write(1, 'h00, 0);
    wait_bursts_closed(600, "scrub empty");
    $display("scrub empty: %0d rewrites and %0d zero-beat closes in bursts with a late last beat",
             rewrites_seen[1] - rewrites_before, zero_closes[1] - zero_before);
    if (rewrites_seen[1] - rewrites_before < 2 || zero_closes[1] - zero_before < 2)
      fail("scrub empty: bursts with a late last beat did not each end with a rewrite and a zero-beat close");
  endtask

  // RECORD
  task automatic record_host_in(int pairs);
    int c;
    int v;
    for (int k = 0; k < pairs; k++)
      for (int h = 0; h < 2; h++)
        for (int side = 0; side < 2; side++) begin
          c = 2 * h + side;
          v = (c * pairs + k) % enc_count;
          add_host_in(h, main_q[c][0], enc_payload[v][127:0]);
          add_host_in(h, main_q[c][1], enc_payload[v][255:128]);
        end
  endtask

  task automatic test_record(bit far = 1'b0);
    int pairs;
    int c;
    pairs = 64;

    // across the link: each channel records from the main queues of the channel in the other half
    if (far)
      for (c = 0; c < 4; c++)
        for (int l = 0; l < 2; l++)
          codec_write(c, 'h0c + l, main_default(c ^ 2, l));

    // host-in h feeds channels 2h and 2h+1, whose read lanes consume the main queues
    for (c = 0; c < 4; c++)
      for (int l = 0; l < 2; l++) begin
        top_write('h10 + main_q[c][l], 16 + c / 2);
        top_write('h30 + main_q[c][l], 8 + 2 * c + l);
      end
    if (!far)
      record_host_in(pairs);

    for (c = 0; c < 4; c++) begin
      memory_fill(c, 25, 5);
      scrub_window(c, 1);
    end
    rate_tx = 60;
    run_tx = 16;
    rate_cmd = 80;
    rate_host_in = 70;
    rate_host_out[0] = 50;
    rate_host_out[1] = 50;
    for (c = 0; c < 4; c++)
      codec_write(c, 'h00, 3);

    // across the link the pushes start after the record pops, so far pushes and far pops meet at the
    // send arbiters
    if (far)
      record_host_in(pairs);

    wait_host_in(6000, "record");
    for (int t = 0; t < 6000; t++) begin
      if (record_beats[0] >= pairs && record_beats[1] >= pairs && record_beats[2] >= pairs && record_beats[3] >= pairs)
        break;
      @(posedge clk);
    end
    for (c = 0; c < 4; c++) begin
      if (record_beats[c] != pairs)
        fail($sformatf("record: channel %0d sent %0d beats, expected %0d", c, record_beats[c], pairs));
      if (record_faults[c] != 0)
        fail($sformatf("record: channel %0d sent %0d beats lost, repeated or out of order", c, record_faults[c]));
      codec_write(c, 'h00, 0);
    end
    wait_bursts_closed(2000, "record");
    for (c = 0; c < 4; c++)
      if (reads_seen[c] == 0)
        fail($sformatf("record: channel %0d ran no scrub burst", c));
    for (int q = 0; q < 16; q += 2)
      reg_expect(0, 'ha0 + q, 0, "record LEVEL");
    if (host_out_count[0] != 0 || host_out_count[1] != 0)
      fail("record: host-out gave payloads of queues it does not consume");

    // across the link the write lanes also push far, each channel playing back into the queues that it
    // recorded from, which host-out of their half then drains
    if (far) begin
      for (c = 0; c < 4; c++)
        for (int l = 0; l < 2; l++) begin
          top_write('h10 + main_q[c][l], 2 * c + l);
          top_write('h30 + main_q[c][l], (c == 0 || c == 3) ? 19 : 18);
        end
      for (c = 0; c < 4; c++)
        add_playback(c, pairs, 30);
      playback_start = 1'b1;
      wait_playback(2000, "record far playback");
      drain_odd_channels(2000, "record far playback");
      for (int h = 0; h < 2; h++) begin
        if (host_out_count[h] != 4 * pairs)
          fail($sformatf("record: host-out %0d gave %0d far playback payloads, expected %0d", h, host_out_count[h],
                         4 * pairs));
        if (host_out_faults[h] != 0)
          fail($sformatf("record: host-out %0d gave %0d payloads lost, repeated or out of order", h, host_out_faults[h]));
      end
    end
    report_channels("record");
  endtask

  // RECORD OF A CHANNEL'S OWN PLAYBACK BESIDE SCRUB
  // Channel 2's read lanes consume its own main queues, so each playback beat leaves again as a record
  // beat, while scrub bursts of eight beats stop record and device-in in turn. With withdraw clear, the
  // playback beat offered when a read burst is accepted stays offered, so it goes in ahead of the
  // burst's beats, and with the main queues full its push must not hold them back.
  task automatic test_record_own_playback(int beats, bit small_queues, int tx_percent, int rate, bit withdraw,
                                          string what);
    int record_before;
    int faults_before;
    int reads_before;
    int closes_before;
    int rewrites_before;
    int closes_mid;
    int sent;
    int idle;
    int level_2;
    int level_6;
    int state;

    core_reset(200.0);
    wait_cycles(8);
    withdraw_at_read = withdraw;
    rate_cmd = 100;
    rate_tx = tx_percent;
    run_tx = 0;
    playback_rate = 100;
    memory_fill(2, 25, 0, 'h40, 'h40);

    top_write('h54, 0);
    if (small_queues) begin
      top_write('h01, 8);
      top_write('h03, 8);
    end
    top_write('h30 + 2, 12);
    top_write('h30 + 6, 13);
    codec_write(2, 'h06, 'h40);
    codec_write(2, 'h09, 'h80);
    codec_write(2, 'h0a, 0);
    codec_write(2, 'h05, 8);
    codec_write(2, 'h04, rate);
    scrub_next_addr[2] = 'h40;
    record_before = record_beats[2];
    faults_before = record_faults[2];
    reads_before = reads_seen[2];
    closes_before = bursts_closed[2];
    rewrites_before = rewrites_seen[2];
    codec_write(2, 'h00, 3);

    for (int k = 0; k < beats; k++)
      add_playback_vector(2, pick_clean());
    // a stall of 2000 cycles ends the phase, because record and scrub never stop device-in for that long
    playback_on[2] = 1'b1;
    idle = 0;
    while (playback_sent[2] < playback_total[2] && idle < 2000) begin
      sent = playback_sent[2];
      @(posedge clk);
      idle = (playback_sent[2] == sent) ? idle + 1 : 0;
    end
    if (playback_sent[2] < playback_total[2]) begin
      fail($sformatf("%s: channel 2 took %0d of %0d playback beats, none in the last %0d cycles", what,
                     beats - (playback_total[2] - playback_sent[2]), beats, idle));
      reg_read(0, 'ha0 + 2, level_2);
      reg_read(0, 'ha0 + 6, level_6);
      reg_read(3, 'h15, state);
      $display("%s: %0d record beats, %0d read bursts, %0d closed; LEVEL[2] %0d, LEVEL[6] %0d, STATE %02h", what,
               record_beats[2] - record_before, reads_seen[2] - reads_before, bursts_closed[2] - closes_before,
               level_2, level_6, state);
      playback_total[2] = playback_sent[2];
      withdraw_at_read = 1'b0;
      return;
    end

    // every playback beat leaves as a record beat, in order, and bursts go on closing after the last
    for (int t = 0; t < beats * 40 && record_beats[2] - record_before < beats; t++)
      @(posedge clk);
    closes_mid = bursts_closed[2];
    wait_closes(2, closes_mid + 2, 4 * 64 * (rate + 1) + 400);
    codec_write(2, 'h00, 0);
    wait_bursts_closed(2000, what);
    withdraw_at_read = 1'b0;
    $display("%s: %0d playback beats, %0d record beats, %0d read bursts, %0d closed, %0d rewrites", what, beats,
             record_beats[2] - record_before, reads_seen[2] - reads_before, bursts_closed[2] - closes_before,
             rewrites_seen[2] - rewrites_before);
    if (record_beats[2] - record_before != beats)
      fail($sformatf("%s: channel 2 sent %0d record beats for %0d playback beats", what, record_beats[2] - record_before,
                     beats));
    if (record_faults[2] != faults_before)
      fail($sformatf("%s: channel 2 sent %0d record beats lost, repeated or out of order", what,
                     record_faults[2] - faults_before));
    if (bursts_closed[2] < closes_mid + 2)
      fail($sformatf("%s: %0d scrub bursts closed after the last record beat, expected 2", what,
                     bursts_closed[2] - closes_mid));
    if (scrub_rx_head[2] != scrub_rx_tail[2])
      fail($sformatf("%s: %0d scrub beats never taken", what, scrub_rx_tail[2] - scrub_rx_head[2]));
    reg_expect(3, 'h12, bursts_closed[2] - closes_before, {what, " BURSTS"});
    reg_expect(3, 'h13, rewrites_seen[2] - rewrites_before, {what, " REWRITES"});
    reg_expect(3, 'h14, 0, {what, " EMPTY"});
    reg_expect(0, 'ha0 + 2, 0, {what, " LEVEL[2]"});
    reg_expect(0, 'ha0 + 6, 0, {what, " LEVEL[6]"});
  endtask

  // SEQUENCER THAT TAKES A COMMAND ONLY BETWEEN PLAYBACK BEATS
  // Channel 0 plays back into its main queues, which host-out 0 drains, while scrub bursts of four beats
  // run at SCRUB_RATE 0. The sequencer hands over the beat in hand before it takes the next command, so
  // cmd_ready is low in every cycle in which a playback beat is offered.
  // With unbroken playback the next beat is offered in the cycle after each transfer, so the read burst
  // waits until the playback ends, and the playback must keep its rate.
  task automatic test_command_wait(int beats, string what, bit unbroken = 1'b0);
    int reads_before;
    int closes_before;
    int rewrites_before;
    int hout_before;
    int faults_before;
    int closes_mid;
    int sent;
    int idle;
    int level_0;
    int level_4;
    int state;
    int rate;

    core_reset(200.0);
    wait_cycles(8);
    rate_cmd = 100;
    rate_tx = 100;
    run_tx = 0;
    rate_host_out[0] = 100;
    run_host_out = 0;
    playback_rate = 100;
    memory_fill(0, 25, 0, 'h40, 'h40);

    codec_write(0, 'h06, 'h40);
    codec_write(0, 'h09, 'h80);
    codec_write(0, 'h0a, 0);
    codec_write(0, 'h05, 4);
    codec_write(0, 'h04, 0);
    scrub_next_addr[0] = 'h40;
    reads_before = reads_seen[0];
    closes_before = bursts_closed[0];
    rewrites_before = rewrites_seen[0];
    hout_before = host_out_count[0];
    faults_before = host_out_faults[0];
    command_after_beat = 1'b1;
    unbroken_playback = unbroken;
    rx_accepted[0] = 0;
    for (int k = 0; k < beats; k++)
      add_playback_vector(0, pick_clean());
    playback_on[0] = 1'b1;
    codec_write(0, 'h00, 1);

    idle = 0;
    while (playback_sent[0] < playback_total[0] && idle < 2000) begin
      sent = playback_sent[0];
      @(posedge clk);
      idle = (playback_sent[0] == sent) ? idle + 1 : 0;
    end
    if (playback_sent[0] < playback_total[0]) begin
      fail($sformatf("%s: channel 0 took %0d of %0d playback beats, none in the last %0d cycles", what,
                     beats - (playback_total[0] - playback_sent[0]), beats, idle));
      reg_read(0, 'ha0 + 0, level_0);
      reg_read(0, 'ha0 + 4, level_4);
      reg_read(1, 'h15, state);
      $display("%s: %0d read bursts, %0d closed, read burst offered %b; LEVEL[0] %0d, LEVEL[4] %0d, STATE %02h", what,
               reads_seen[0] - reads_before, bursts_closed[0] - closes_before, read_offered[0], level_0, level_4,
               state);
      command_after_beat = 1'b0;
      unbroken_playback = 1'b0;
      playback_total[0] = playback_sent[0];
      return;
    end

    rate = interval_rate(rx_accepted[0], first_accept[0], last_accept[0]);
    $display("%s: playback at %0d beats per 100 cycles, %0d bursts closed during playback", what, rate,
             bursts_closed[0] - closes_before);
    // host-out pops share the main queues' banks with the pushes, which costs a few beats per 100 cycles
    if (unbroken && rate < 40)
      fail($sformatf("%s: playback at %0d beats per 100 cycles, expected at least 40", what, rate));

    // bursts go on closing after the last beat, and every payload leaves host-out 0
    closes_mid = bursts_closed[0];
    wait_closes(0, closes_mid + 2, 2000);
    codec_write(0, 'h00, 0);
    wait_bursts_closed(2000, what);
    command_after_beat = 1'b0;
    unbroken_playback = 1'b0;
    wait_drained(main_queues(4'b0001), 4000, what);
    $display("%s: %0d playback beats, %0d read bursts, %0d closed, %0d rewrites, %0d host-out payloads", what, beats,
             reads_seen[0] - reads_before, bursts_closed[0] - closes_before, rewrites_seen[0] - rewrites_before,
             host_out_count[0] - hout_before);
    if (bursts_closed[0] - closes_before < 2)
      fail($sformatf("%s: channel 0 closed %0d scrub bursts", what, bursts_closed[0] - closes_before));
    if (bursts_closed[0] < closes_mid + 2)
      fail($sformatf("%s: %0d scrub bursts closed after the last playback beat, expected 2", what,
                     bursts_closed[0] - closes_mid));
    if (host_out_count[0] - hout_before != 2 * beats)
      fail($sformatf("%s: host-out 0 gave %0d payloads for %0d beats", what, host_out_count[0] - hout_before, beats));
    if (host_out_faults[0] != faults_before)
      fail($sformatf("%s: host-out 0 gave %0d payloads lost, repeated or out of order", what,
                     host_out_faults[0] - faults_before));
    if (scrub_rx_head[0] != scrub_rx_tail[0])
      fail($sformatf("%s: %0d scrub beats never taken", what, scrub_rx_tail[0] - scrub_rx_head[0]));
    reg_expect(1, 'h12, bursts_closed[0] - closes_before, {what, " BURSTS"});
    reg_expect(1, 'h13, rewrites_seen[0] - rewrites_before, {what, " REWRITES"});
    reg_expect(1, 'h14, 0, {what, " EMPTY"});
  endtask

  // READ BURST WITHDRAWN AFTER THE SCRUB ENABLE IS CLEARED
  // The handover-first sequencer of the phase above, with host-out held off until the main queues are
  // full and the flush waits on the credits of the last pushes. The scrub enable is cleared before
  // host-out resumes, so the read command offered once the queues drain is refused for the beat in hand
  // and withdrawn. The sequencer then offers no beat until the command comes back, so the command must be
  // offered again unchanged and its burst must close before the playback can end.
  task automatic test_withdrawn_after_clear(int c, int beats, string what);
    int h;
    int q0;
    int q1;
    int closes_before;
    int hout_before;
    int faults_before;
    int reads_at_clear;
    int offers_at_clear;
    int withdrawals_at_clear;
    int closes_at_clear;
    int offers_after;
    int reads_after;
    int stalled;
    int sent;
    int idle;
    int level_0;
    int level_1;
    int state;

    h = c / 2;
    q0 = main_q[c][0];
    q1 = main_q[c][1];
    core_reset(200.0);
    wait_cycles(8);
    rate_cmd = 100;
    rate_tx = 100;
    run_tx = 0;
    rate_host_out[h] = 100;
    run_host_out = 0;
    playback_rate = 100;
    for (int a = 'h40; a < 'h80; a++) begin
      int v;
      v = pick_clean();
      mem_beat[c][a] = dec_beat[v];
      mem_erase[c][a] = dec_erase[v];
      mem_payload[c][a] = dec_payload[v];
      mem_corr[c][a] = dec_corr[v];
      mem_unc[c][a] = dec_unc[v];
      mem_needs[c][a] = 1'b0;
      mem_rewrites[c][a] = 0;
    end

    codec_write(c, 'h06, 'h40);
    codec_write(c, 'h09, 'h80);
    codec_write(c, 'h0a, 0);
    codec_write(c, 'h05, 4);
    codec_write(c, 'h04, 0);
    scrub_next_addr[c] = 'h40;
    closes_before = bursts_closed[c];
    hout_before = host_out_count[h];
    faults_before = host_out_faults[h];
    command_after_beat = 1'b1;
    unbroken_playback = 1'b0;
    for (int k = 0; k < beats; k++)
      add_playback_vector(c, pick_clean());
    playback_on[c] = 1'b1;
    codec_write(c, 'h00, 1);

    // host-out stops after two bursts, and device-in stops with a playback beat offered
    wait_closes(c, closes_before + 2, 2000);
    rate_host_out[h] = 0;
    stalled = 0;
    for (int t = 0; t < 4000 && stalled < 300; t++) begin
      @(posedge clk);
      stalled = (rx_offering[c] && !rx_is_scrub[c] && !rx_ready[c]) ? stalled + 1 : 0;
    end
    reg_read(0, 'ha0 + q0, level_0);
    reg_read(0, 'ha0 + q1, level_1);
    $display("%s: channel %0d: LEVEL[%0d] %0d, LEVEL[%0d] %0d, device-in stopped for %0d cycles with a playback beat offered",
             what, c, q0, level_0, q1, level_1, stalled);
    if (stalled < 300 || level_0 != 128 || level_1 != 128 || playback_sent[c] >= playback_total[c])
      fail($sformatf("%s: channel %0d never stopped device-in for 300 cycles with full main queues and beats to come",
                     what, c));

    // scrub enable cleared, then host-out resumes
    reads_at_clear = reads_seen[c];
    offers_at_clear = read_offers[c];
    withdrawals_at_clear = read_withdrawals[c];
    closes_at_clear = bursts_closed[c];
    codec_write(c, 'h00, 0);
    rate_host_out[h] = 100;

    for (int t = 0; t < 2000 && read_withdrawals[c] == withdrawals_at_clear; t++)
      @(posedge clk);
    if (read_withdrawals[c] == withdrawals_at_clear)
      fail($sformatf("%s: channel %0d withdrew no read command after the scrub enable was cleared", what, c));
    for (int t = 0; t < 2000 && reads_seen[c] == reads_at_clear; t++)
      @(posedge clk);
    if (reads_seen[c] == reads_at_clear)
      fail($sformatf("%s: channel %0d never offered again the read burst at %0d of %0d beats withdrawn in cycle %0d",
                     what, c, refused_addr[c], refused_beats[c], withdrawn_at[c]));
    else
      $display("%s: channel %0d: read burst at %0d withdrawn in cycle %0d, offered again in cycle %0d, accepted in cycle %0d",
               what, c, refused_addr[c], withdrawn_at[c], offer_at[c], read_at[c]);

    // every playback beat goes in
    idle = 0;
    while (playback_sent[c] < playback_total[c] && idle < 2000) begin
      sent = playback_sent[c];
      @(posedge clk);
      idle = (playback_sent[c] == sent) ? idle + 1 : 0;
    end
    if (playback_sent[c] < playback_total[c]) begin
      fail($sformatf("%s: channel %0d took %0d of %0d playback beats, none in the last %0d cycles", what, c,
                     beats - (playback_total[c] - playback_sent[c]), beats, idle));
      playback_total[c] = playback_sent[c];
    end

    // the burst closes and no further request follows while the enable is clear
    wait_closes(c, closes_at_clear + 1, 2000);
    wait_bursts_closed(2000, what);
    command_after_beat = 1'b0;
    wait_cycles(320);
    reg_read(c + 1, 'h15, state);
    offers_after = read_offers[c] - offers_at_clear;
    reads_after = reads_seen[c] - reads_at_clear;
    wait_drained(main_queues(4'b0001 << c), 4000, what);
    $display("%s: channel %0d: %0d playback beats, %0d read offers, %0d withdrawals, %0d read bursts and %0d closed after the clear, STATE %02h, %0d host-out payloads",
             what, c, beats, offers_after, read_withdrawals[c] - withdrawals_at_clear, reads_after,
             bursts_closed[c] - closes_at_clear, state, host_out_count[h] - hout_before);
    if (bursts_closed[c] - closes_at_clear != 1)
      fail($sformatf("%s: channel %0d closed %0d scrub bursts after the clear, expected the withdrawn one", what, c,
                     bursts_closed[c] - closes_at_clear));
    if (reads_after != 1 || offers_after != read_withdrawals[c] - withdrawals_at_clear + 1)
      fail($sformatf("%s: channel %0d made %0d read offers and %0d read bursts after the clear, expected the withdrawn burst alone",
                     what, c, offers_after, reads_after));
    if (state != 0)
      fail($sformatf("%s: channel %0d STATE reads %02h with the scrub enable clear, expected 00", what, c, state));
    if (host_out_count[h] - hout_before != 2 * beats)
      fail($sformatf("%s: host-out %0d gave %0d payloads for %0d beats", what, h, host_out_count[h] - hout_before, beats));
    if (host_out_faults[h] != faults_before)
      fail($sformatf("%s: host-out %0d gave %0d payloads lost, repeated or out of order", what, h,
                     host_out_faults[h] - faults_before));
    if (scrub_rx_head[c] != scrub_rx_tail[c])
      fail($sformatf("%s: %0d scrub beats never taken", what, scrub_rx_tail[c] - scrub_rx_head[c]));
    reg_expect(c + 1, 'h12, bursts_closed[c] - closes_before, {what, " BURSTS"});
  endtask

  // CROSS-LINK SHARING
  // Channel 3 plays back into channel 1's main queues and channel 2 records from channel 0's, so the
  // write lanes of channel 3 and the read lanes of channel 2 share the east sender. Record starts on
  // empty queues, so its far pops meet the far pushes after every kind of grant.
  task automatic test_link_share();
    int beats;
    int pairs;
    int v;
    int span;
    int record_while_pushing;
    int far_pairs;
    int recorded_near;
    int bursts_before;
    bit link_held;
    beats = 128;
    pairs = 64;
    far_pairs = 64;

    // both flows in the west half, host-out 0 off until they start
    top_write('h54, 2);
    for (int l = 0; l < 2; l++) begin
      codec_write(3, 'h0c + l, main_default(1, l));
      top_write('h10 + main_default(1, l), 6 + l);
      codec_write(2, 'h0c + l, main_default(0, l));
      top_write('h10 + main_default(0, l), 16);
      top_write('h30 + main_default(0, l), 12 + l);
    end
    top_write('h50, main_default(1, 0));
    top_write('h51, main_default(1, 1));
    add_playback(3, beats, 30);
    rate_tx = 100;
    rate_host_in = 100;
    rate_host_out[0] = 100;
    playback_rate = 100;
    codec_write(2, 'h00, 2);
    wait_cycles(40);

    // far pushes and far pops from here on
    if (record_beats[2] != 0)
      fail($sformatf("link_share: channel 2 sent %0d record beats from empty queues", record_beats[2]));
    top_write('h54, 3);
    for (int k = 0; k < pairs; k++) begin
      v = k % enc_count;
      add_host_in(0, main_default(0, 0), enc_payload[v][127:0]);
      add_host_in(0, main_default(0, 1), enc_payload[v][255:128]);
    end
    @(posedge clk);
    playback_start = 1'b1;
    span = 0;
    while (playback_sent[3] < playback_total[3] && span < 2000) begin
      @(posedge clk);
      span++;
    end
    record_while_pushing = record_beats[2];
    wait_host_in(1000, "link_share");
    for (int t = 0; t < 2000 && record_beats[2] < pairs; t++)
      @(posedge clk);
    wait_drained(main_queues(4'b1100), 2000, "link_share");
    codec_write(2, 'h00, 0);

    // every payload crossed once, and the pops had their turns during the pushes
    $display("link_share: channel 3 played back %0d beats in %0d cycles, channel 2 recorded %0d pairs meanwhile",
             playback_sent[3], span, record_while_pushing);
    if (playback_sent[3] != beats)
      fail($sformatf("link_share: channel 3 took %0d of %0d beats", playback_sent[3], beats));
    if (record_beats[2] != pairs)
      fail($sformatf("link_share: channel 2 sent %0d record beats, expected %0d", record_beats[2], pairs));
    if (host_out_count[0] != 2 * beats)
      fail($sformatf("link_share: host-out 0 gave %0d payloads, expected %0d", host_out_count[0], 2 * beats));
    if (record_while_pushing < pairs / 2)
      fail($sformatf("link_share: channel 2 recorded %0d pairs during %0d cycles of far pushes", record_while_pushing,
                     span));
    for (int l = 0; l < 2; l++) begin
      reg_expect(0, 'ha0 + main_default(0, l), 0, "link_share LEVEL");
      reg_expect(0, 'ha0 + main_default(1, l), 0, "link_share LEVEL");
    end

    // DR16: channel 2 pops far while the other east requesters hold the cross link. Channel 3 plays back
    // into channel 1's queues, and host stream 1 pushes and pops queues 16 and 17 of bank 8. Every pair
    // must leave once and in order, and scrub bursts afterwards show that both read lanes are idle again.
    for (int k = 0; k < far_pairs; k++) begin
      v = (pairs + k) % enc_count;
      add_host_in(0, main_default(0, 0), enc_payload[v][127:0]);
      add_host_in(0, main_default(0, 1), enc_payload[v][255:128]);
    end
    wait_host_in(1000, "link_share far pops");
    top_write('h54, 1);
    wait_cycles(16);
    for (int q = 16; q < 18; q++) begin
      top_write('h10 + q, 17);
      top_write('h30 + q, 19);
    end
    top_write('h52, 16);
    top_write('h53, 17);
    top_write('h54, 3);
    for (int k = 0; k < 600; k++)
      add_host_in(1, 16 + k % 2, random_payload());
    add_playback(3, 200, 30);
    wait_cycles(30);

    recorded_near = record_beats[2];
    record_beats[2] = 0;
    record_first[2] = -1;
    codec_write(2, 'h00, 2);
    for (int t = 0; t < 6000 && record_beats[2] < far_pairs; t++)
      @(posedge clk);
    link_held = host_in_sent[1] < host_in_total[1] && playback_sent[3] < playback_total[3];
    codec_write(2, 'h00, 0);
    $display("link_share: channel 2 recorded %0d far pairs in %0d cycles beside the held link, %0d per 100 cycles",
             record_beats[2], record_last[2] - record_first[2] + 1,
             interval_rate(record_beats[2], record_first[2], record_last[2]));
    if (record_beats[2] != far_pairs)
      fail($sformatf("link_share: channel 2 sent %0d of %0d far record beats", record_beats[2], far_pairs));
    if (record_faults[2] != 0)
      fail($sformatf("link_share: channel 2 sent %0d record beats lost, repeated or out of order", record_faults[2]));
    if (!link_held)
      fail("link_share: host stream 1 and channel 3 stopped using the cross link before the far pops ended");

    wait_host_in(6000, "link_share far pops");
    wait_playback(2000, "link_share far pops");
    wait_drained(20'h30000 | main_queues(4'b0011), 2000, "link_share far pops");
    memory_fill(2, 25, 5);
    scrub_window(2, 0);
    bursts_before = bursts_closed[2];
    codec_write(2, 'h00, 1);
    for (int t = 0; t < 3000 && bursts_closed[2] < bursts_before + 2; t++)
      @(posedge clk);
    codec_write(2, 'h00, 0);
    wait_bursts_closed(2000, "link_share far pops");
    if (bursts_closed[2] < bursts_before + 2)
      fail($sformatf("link_share: channel 2 closed %0d scrub bursts after the far pops, its read lanes never idle",
                     bursts_closed[2] - bursts_before));
    for (int l = 0; l < 2; l++)
      reg_expect(0, 'ha0 + main_default(0, l), 0, "link_share LEVEL after the far pops");
    record_beats[2] += recorded_near;
    reg_expect(0, 'ha0 + 16, 0, "link_share LEVEL[16]");
    reg_expect(0, 'ha0 + 17, 0, "link_share LEVEL[17]");
    report_channels("link_share");
  endtask

  // HOST STREAMS AT ONE BEAT PER CYCLE
  // Counts the cycles without a transfer on each stream between the first and the last transfer of a
  // burst, with tvalid and tready held high by the bench
  task automatic watch_host(int count_in, int count_out, string what);
    int in_done [2];
    int out_done [2];
    int in_gaps [2];
    int out_gaps [2];
    bit busy;
    for (int h = 0; h < 2; h++) begin
      in_done[h] = 0;
      out_done[h] = 0;
      in_gaps[h] = 0;
      out_gaps[h] = 0;
    end
    busy = 1'b1;
    for (int t = 0; t < 4 * (count_in + count_out) + 400 && busy; t++) begin
      @(posedge clk);
      busy = 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (in_done[h] < count_in) begin
          if (hin_valid[h] && hin_ready[h])
            in_done[h]++;
          else if (in_done[h] != 0)
            in_gaps[h]++;
        end
        if (out_done[h] < count_out) begin
          if (hout_valid[h] && hout_ready[h])
            out_done[h]++;
          else if (out_done[h] != 0)
            out_gaps[h]++;
        end
        if (in_done[h] < count_in || out_done[h] < count_out)
          busy = 1'b1;
      end
    end
    for (int h = 0; h < 2; h++) begin
      $display("%s: host-in %0d took %0d beats with %0d idle cycles, host-out %0d gave %0d with %0d idle cycles", what,
               h, in_done[h], in_gaps[h], h, out_done[h], out_gaps[h]);
      if (in_done[h] != count_in || in_gaps[h] != 0)
        fail($sformatf("%s: host-in %0d took %0d of %0d beats and missed %0d cycles", what, h, in_done[h], count_in,
                       in_gaps[h]));
      if (out_done[h] != count_out || out_gaps[h] != 0)
        fail($sformatf("%s: host-out %0d gave %0d of %0d payloads and missed %0d cycles", what, h, out_done[h],
                       count_out, out_gaps[h]));
    end
  endtask

  // Host-in h fills two queues of its half at one beat per cycle. Host-out h then drains them while host-in
  // fills two more, and finally each host-out drains the other stream's second pair over the cross link.
  task automatic test_host_rate();
    int burst;
    int first_pair [2][2];
    int second_pair [2][2];
    burst = 240;
    first_pair = '{'{0, 4}, '{2, 6}};
    second_pair = '{'{8, 12}, '{10, 14}};

    top_write('h54, 0);
    for (int b = 0; b < 8; b++)
      top_write(b, 'hf0);
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 2; k++) begin
        top_write('h10 + first_pair[h][k], 16 + h);
        top_write('h30 + first_pair[h][k], 18 + h);
        top_write('h10 + second_pair[h][k], 16 + h);
        top_write('h30 + second_pair[h][k], 19 - h);
      end
    for (int h = 0; h < 2; h++) begin
      top_write('h50 + 2 * h, first_pair[h][0]);
      top_write('h51 + 2 * h, first_pair[h][1]);
    end
    rate_host_in = 100;
    rate_host_out[0] = 0;
    rate_host_out[1] = 0;

    for (int h = 0; h < 2; h++)
      for (int k = 0; k < burst; k++)
        add_host_in(h, first_pair[h][k % 2], random_payload());
    watch_host(burst, 0, "host_rate fill");
    wait_host_in(100, "host_rate fill");

    // the return buffers fill while tready is low, then tready stays high
    top_write('h54, 3);
    wait_cycles(20);
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < burst; k++)
        add_host_in(h, second_pair[h][k % 2], random_payload());
    rate_host_out[0] = 100;
    rate_host_out[1] = 100;
    watch_host(burst, burst, "host_rate near");
    wait_host_in(100, "host_rate near");

    // each stream drains the other half's queues
    rate_host_out[0] = 0;
    rate_host_out[1] = 0;
    top_write('h54, 0);
    wait_cycles(20);
    for (int h = 0; h < 2; h++) begin
      top_write('h50 + 2 * h, second_pair[1 - h][0]);
      top_write('h51 + 2 * h, second_pair[1 - h][1]);
    end
    top_write('h54, 3);
    wait_cycles(20);
    rate_host_out[0] = 100;
    rate_host_out[1] = 100;
    watch_host(0, burst, "host_rate far");
    wait_drained(main_queues(4'b1111), 200, "host_rate");

    // each stream fills the other half's first pair at one beat per cycle, which needs four far pushes
    // in flight, and host-out of that half then drains it
    rate_host_out[0] = 0;
    rate_host_out[1] = 0;
    top_write('h54, 0);
    for (int h = 0; h < 2; h++) begin
      top_write('h10 + first_pair[1 - h][0], 16 + h);
      top_write('h10 + first_pair[1 - h][1], 16 + h);
      top_write('h50 + 2 * h, first_pair[h][0]);
      top_write('h51 + 2 * h, first_pair[h][1]);
    end
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < burst; k++)
        add_host_in(h, first_pair[1 - h][k % 2], random_payload());
    watch_host(burst, 0, "host_rate far fill");
    wait_host_in(100, "host_rate far fill");
    top_write('h54, 3);
    rate_host_out[0] = 100;
    rate_host_out[1] = 100;
    wait_drained(main_queues(4'b1111), 1000, "host_rate far fill");
    for (int h = 0; h < 2; h++) begin
      if (host_out_count[h] != 3 * burst)
        fail($sformatf("host_rate: host-out %0d gave %0d payloads, expected %0d", h, host_out_count[h], 3 * burst));
      if (host_out_faults[h] != 0)
        fail($sformatf("host_rate: host-out %0d gave %0d payloads lost, repeated or out of order", h,
                       host_out_faults[h]));
    end
    report_channels("host_rate");
  endtask

  // STICKY OVERFLOW
  task automatic test_overflow();
    int slots;
    int flagged_positions [6] = '{1, 3, 4, 6, 7, 9};
    int user_before;

    top_write('h54, 0);
    for (int k = 0; k < 16; k++)
      add_playback_vector(0, pick_good());
    foreach (flagged_positions[i])
      playback_vector[0][flagged_positions[i]] = pick_five();
    playback_on[0] = 1'b1;
    wait_playback(400, "overflow");
    wait_cycles(100);
    reg_expect(0, 'ha0, 16, "overflow LEVEL[0]");

    // four indices and the sticky bit on both lanes' queues
    reg_expect(0, 'h60, 'h0c, "overflow FLAGS[0]");
    reg_expect(0, 'h64, 'h0c, "overflow FLAGS[4]");
    reg_expect(0, 'h62, 'h00, "overflow FLAGS[2]");

    // clearing the status bit changes no flag
    top_write('h60, 0);
    reg_expect(0, 'h60, 'h04, "overflow FLAGS[0] after clear");
    reg_expect(0, 'h64, 'h0c, "overflow FLAGS[4] kept");
    user_before = host_out_user[0];
    top_write('h54, 3);
    wait_drained(main_queues(4'b0001), 1000, "overflow");
    if (host_out_user[0] - user_before != 20)
      fail($sformatf("overflow: tuser on %0d payloads, expected the first 10 of each queue", host_out_user[0] - user_before));
    reg_expect(0, 'h60, 'h00, "overflow FLAGS[0] drained");
    reg_expect(0, 'h64, 'h08, "overflow FLAGS[4] drained");

    // after the overflow only indexed entries are flagged
    top_write('h54, 0);
    for (int k = 0; k < 8; k++)
      add_playback_vector(0, (k == 2 || k == 3 || k == 6) ? pick_five() : pick_good());
    wait_playback(400, "overflow");
    wait_cycles(100);
    reg_expect(0, 'h60, 'h03, "overflow FLAGS[0] three");
    user_before = host_out_user[0];
    top_write('h54, 3);
    wait_drained(main_queues(4'b0001), 1000, "overflow");
    if (host_out_user[0] - user_before != 6)
      fail($sformatf("overflow: tuser on %0d payloads, expected 6", host_out_user[0] - user_before));

    // exactly four flagged entries fill the index slots of the odd queues 1 and 5 without overflow
    top_write('h54, 0);
    codec_write(0, 'h0c, 1);
    codec_write(0, 'h0d, 5);
    top_write('h30 + 1, 18);
    top_write('h30 + 5, 18);
    top_write('h50, 1);
    top_write('h51, 5);
    for (int k = 0; k < 10; k++)
      add_playback_vector(0, (k == 1 || k == 4 || k == 5 || k == 8) ? pick_five() : pick_good());
    wait_playback(400, "overflow odd queues");
    wait_cycles(100);
    reg_expect(0, 'h61, 'h04, "overflow FLAGS[1] four");
    reg_expect(0, 'h65, 'h04, "overflow FLAGS[5] four");
    user_before = host_out_user[0];
    top_write('h54, 1);
    wait_drained(20'h00022, 1000, "overflow odd queues");
    if (host_out_user[0] - user_before != 8)
      fail($sformatf("overflow: tuser on %0d payloads of the odd queues, expected 8", host_out_user[0] - user_before));
    reg_expect(0, 'h61, 'h00, "overflow FLAGS[1] drained");
    reg_expect(0, 'h65, 'h00, "overflow FLAGS[5] drained");
  endtask

  // FLAGGED PUSH INTO A FREE SLOT DURING OVERFLOW
  // Eight flagged entries overflow queue 0, host-out pops the first five, and a flagged push after them takes
  // a free index slot. The overflow state must then end at the eighth entry, so the clean entry after it
  // leaves unflagged.
  task automatic test_flag_free_slot();
    logic expected_user [11] = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 0};
    int   out_before;
    string got;
    string wanted;

    core_reset(200.0);
    wait_cycles(8);
    rate_host_in = 100;
    rate_host_out[0] = 100;
    run_host_out = 0;
    top_write('h54, 0);
    top_write('h10 + 16, 16);
    top_write('h30 + 16, 18);
    top_write('h50, 0);
    top_write('h51, 16);
    top_write('h10 + 4, NONE);
    user_trace.delete();
    user_trace_queue = 0;

    // F1 to F8 flagged in codeword A, then U9
    for (int k = 0; k < 8; k++)
      add_playback_vector(0, pick_five());
    add_playback_vector(0, pick_clean());
    playback_on[0] = 1'b1;
    wait_playback(400, "flag slot");
    wait_cycles(100);
    reg_expect(0, 'ha0, 9, "flag slot LEVEL[0]");
    reg_expect(0, 'h60, 'h0c, "flag slot FLAGS[0] after eight flagged pushes");

    // host-out pops ahead of QB, which stays empty, and delivers F1
    out_before = host_out_count[0];
    top_write('h54, 1);
    for (int t = 0; t < 300 && host_out_count[0] == out_before; t++)
      @(posedge clk);
    if (host_out_count[0] != out_before + 1)
      fail($sformatf("flag slot: host-out 0 gave %0d payloads with queue 16 empty, expected 1",
                     host_out_count[0] - out_before));
    wait_cycles(60);

    // F10 and U11 after the status bit is cleared
    top_write('h60, 0);
    add_playback_vector(0, pick_five());
    add_playback_vector(0, pick_clean());
    wait_playback(400, "flag slot");
    wait_cycles(100);
    reg_expect(0, 'h60, 'h01, "flag slot FLAGS[0] after a flagged push into a free slot");

    // queue 16 lets host-out drain queue 0
    for (int k = 0; k < 10; k++)
      add_host_in(0, 16, random_payload());
    wait_host_in(400, "flag slot");
    wait_drained(20'h10001, 1000, "flag slot");
    got = "";
    wanted = "";
    foreach (user_trace[i])
      got = {got, $sformatf("%0d", user_trace[i])};
    foreach (expected_user[i])
      wanted = {wanted, $sformatf("%0d", expected_user[i])};
    $display("flag slot: queue 0 payloads left with tuser %s", got);
    if (got != wanted)
      fail($sformatf("flag slot: queue 0 payloads left with tuser %s, expected %s", got, wanted));
    user_trace_queue = -1;
    reg_expect(0, 'h60, 'h00, "flag slot FLAGS[0] drained");
  endtask

  // QUEUE CONFIGURATION
  task automatic test_queues();
    int level;
    int low_cycles;
    int out_before;
    int flood_cycles;

    // default producers and consumers
    for (int q = 0; q < QUEUES; q++) begin
      reg_expect(0, 'h10 + q, producer[q], "queues default PRODUCER");
      reg_expect(0, 'h30 + q, consumer[q], "queues default CONSUMER");
    end
    for (int b = 0; b < 10; b++)
      reg_expect(0, b, 'h80, "queues default SPLIT");
    reg_expect(0, 'h50, 0, "queues default HOUT0_QA");
    reg_expect(0, 'h51, 4, "queues default HOUT0_QB");
    reg_expect(0, 'h52, 2, "queues default HOUT1_QA");
    reg_expect(0, 'h53, 6, "queues default HOUT1_QB");
    reg_expect(0, 'h54, 3, "queues default HOUT_EN");

    // host-in 0 produces no queue by default, so one push to each queue is dropped and counted there
    top_write('h54, 0);
    for (int q = 0; q < QUEUES; q++)
      add_host_in(0, q, random_payload());
    wait_host_in(400, "queues foreign pushes");
    wait_cycles(20);
    for (int q = 0; q < QUEUES; q++) begin
      reg_expect(0, 'h80 + q, 1, $sformatf("queues DROPS[%0d] of a foreign push", q));
      top_write('h80 + q, 0);
    end

    // queue 16 of four entries, queues 16 and 18 for host stream 0, 17 and 19 for stream 1
    top_write('h54, 0);
    top_write('h08, 4);
    top_write('h09, 'h40);
    top_write('h10 + 16, 16);
    top_write('h30 + 16, 18);
    top_write('h10 + 18, 16);
    top_write('h30 + 18, 18);
    top_write('h10 + 17, 17);
    top_write('h30 + 17, 19);
    top_write('h10 + 19, 17);
    top_write('h30 + 19, 19);
    top_write('h50, 16);
    top_write('h51, 18);
    top_write('h52, 16);
    top_write('h53, 18);

    // a full queue makes host-in wait
    for (int k = 0; k < 8; k++) begin
      add_host_in(0, 16, random_payload());
      add_host_in(0, 18, random_payload());
    end
    rate_host_in = 100;
    low_cycles = 0;
    for (int t = 0; t < 200; t++) begin
      @(posedge clk);
      if (hin_valid[0] && !hin_ready[0])
        low_cycles++;
    end
    if (low_cycles < 150)
      fail($sformatf("queues: host-in 0 waited %0d cycles on a full queue", low_cycles));
    if (host_in_sent[0] >= host_in_total[0])
      fail("queues: host-in 0 took every beat for a four-entry queue");
    reg_expect(0, 'ha0 + 16, 4, "queues LEVEL[16] full");
    reg_read(0, 'ha0 + 18, level);
    if (level < 4)
      fail($sformatf("queues: LEVEL[18] reads %0d", level));

    // host-out 1 is not the consumer: its pops come back empty and change nothing
    top_write('h54, 2);
    wait_cycles(200);
    if (host_out_count[1] != 0)
      fail("queues: host-out 1 popped a queue it does not consume");
    reg_expect(0, 'ha0 + 16, 4, "queues LEVEL[16] after foreign pops");
    top_write('h54, 0);
    wait_cycles(20);

    // the consumer drains, host-in goes on
    top_write('h54, 1);
    wait_host_in(1000, "queues");
    wait_drained(20'h50000, 1000, "queues");
    if (host_out_count[0] != 16)
      fail($sformatf("queues: host-out 0 gave %0d payloads, expected 16", host_out_count[0]));

    // dropped pushes: foreign producer and a destination above 19
    add_host_in(1, 16, random_payload());
    add_host_in(1, 16, random_payload());
    add_host_in(1, 25, random_payload());
    wait_host_in(200, "queues");
    wait_cycles(20);
    reg_expect(0, 'h80 + 16, 2, "queues DROPS[16]");
    reg_expect(0, 'hc0, 1, "queues HIN_DROPS");
    reg_expect(0, 'ha0 + 16, 0, "queues LEVEL[16] after drops");
    top_write('h80 + 16, 0);
    top_write('hc0, 0);
    reg_expect(0, 'h80 + 16, 0, "queues DROPS[16] cleared");
    reg_expect(0, 'hc0, 0, "queues HIN_DROPS cleared");

    // split 4 leaves 252 entries to queue 17, split 0x40 gives queue 19 192
    top_write('h54, 0);
    top_write('h52, 17);
    top_write('h53, 19);
    for (int k = 0; k < 130; k++) begin
      add_host_in(1, 17, random_payload());
      add_host_in(1, 19, random_payload());
    end
    wait_host_in(1000, "queues split");
    wait_cycles(20);
    reg_expect(0, 'ha0 + 17, 130, "queues LEVEL[17]");
    reg_expect(0, 'ha0 + 19, 130, "queues LEVEL[19]");
    // host-in 0 floods bank 8 with dropped pushes while host-out 1 drains queue 17 over the cross
    // link, and round robin still serves the link
    rate_host_out[1] = 80;
    top_write('h54, 2);
    for (int k = 0; k < 300; k++)
      add_host_in(0, 17, random_payload());
    out_before = host_out_count[1];
    flood_cycles = 0;
    while (host_in_sent[0] < host_in_total[0] && flood_cycles < 2000) begin
      @(posedge clk);
      flood_cycles++;
    end
    $display("queues: host-out 1 gave %0d payloads in the %0d cycles of the flood", host_out_count[1] - out_before,
             flood_cycles);
    if (host_out_count[1] - out_before < flood_cycles / 8)
      fail($sformatf("queues: host-out 1 gave %0d payloads while bank 8 took %0d cycles of pushes",
                     host_out_count[1] - out_before, flood_cycles));
    wait_drained(20'ha0000, 2000, "queues split");
    reg_expect(0, 'h80 + 17, 255, "queues DROPS[17] after the flood");
    top_write('h80 + 17, 0);
    if (host_out_count[1] != 260)
      fail($sformatf("queues: host-out 1 gave %0d payloads, expected 260", host_out_count[1]));

    // foreign pushes over the cross link meet the producer and the consumer of queue 16 at bank 8,
    // and DROPS saturates
    top_write('h54, 0);
    for (int k = 0; k < 270; k++)
      add_host_in(1, 16, random_payload());
    for (int k = 0; k < 100; k++) begin
      add_host_in(0, 16, random_payload());
      add_host_in(0, 18, random_payload());
    end
    rate_host_in = 100;
    rate_host_out[0] = 100;
    top_write('h54, 1);
    wait_host_in(4000, "queues cross link");
    wait_drained(20'h50000, 2000, "queues cross link");
    if (host_out_count[0] != 216)
      fail($sformatf("queues: host-out 0 gave %0d payloads, expected 216", host_out_count[0]));
    reg_expect(0, 'h80 + 16, 255, "queues DROPS[16] saturated");
    reg_expect(0, 'h80 + 18, 0, "queues DROPS[18]");
    top_write('h80 + 16, 0);
    reg_expect(0, 'h80 + 16, 0, "queues DROPS[16] cleared after saturation");

    // both streams drop in the same cycles, and HIN_DROPS saturates
    for (int k = 0; k < 140; k++) begin
      add_host_in(0, 20 + k % 12, random_payload());
      add_host_in(1, 31 - k % 12, random_payload());
    end
    wait_host_in(1000, "queues host-in drops");
    wait_cycles(10);
    reg_expect(0, 'hc0, 255, "queues HIN_DROPS saturated");
    top_write('hc0, 0);
    reg_expect(0, 'hc0, 0, "queues HIN_DROPS cleared after saturation");

    // split 0 gives queue 17 all 256 entries, and LEVEL stops at 255
    top_write('h54, 0);
    top_write('h08, 0);
    reg_expect(0, 'h08, 0, "queues SPLIT[8] of 0");
    for (int k = 0; k < 256; k++)
      add_host_in(1, 17, random_payload());
    wait_host_in(1200, "queues split 0");
    wait_cycles(50);
    reg_expect(0, 'ha0 + 17, 255, "queues LEVEL[17] of 256 entries");
    reg_expect(0, 'ha0 + 16, 0, "queues LEVEL[16] without entries");

    // a core reset empties the full queue and restores the split
    core_reset(200.0);
    wait_cycles(4);
    reg_expect(0, 'h08, 'h80, "queues SPLIT[8] after rst_n");
    reg_expect(0, 'ha0 + 17, 0, "queues LEVEL[17] after rst_n");
  endtask

  // PARTITION REGISTERS OVER THE TOP RING
  task automatic codec_sweep(int c);
    int widths [16] = '{2, 8, 8, 4, 8, 5, 8, 8, 8, 8, 8, 8, 5, 5, 5, 5};
    int restore [16];
    int pattern;
    int expected;
    restore = '{0, 0, 0, 0, 'h20 + c, 16, 0, 0, 0, 0, 1, 0, main_q[c][0], main_q[c][1], scrub_q[c][0], scrub_q[c][1]};
    for (int pass = 0; pass < 2; pass++)
      for (int a = 1; a < 16; a++) begin
        pattern = (pass == 0) ? ('h5a ^ (a * 37)) : ~('h5a ^ (a * 37));
        pattern = pattern & ((1 << widths[a]) - 1);
        codec_write(c, a, pattern);
        expected = pattern;
        if (a == 'h05)
          expected = (pattern == 0) ? 1 : (pattern > 16) ? 16 : pattern;
        reg_expect(c + 1, a, expected, $sformatf("codec %0d register %02h written", c, a));
      end
    for (int a = 1; a < 16; a++) begin
      codec_write(c, a, restore[a]);
      reg_expect(c + 1, a, restore[a], $sformatf("codec %0d register %02h restored", c, a));
    end
    for (int a = 'h10; a < 'h15; a++) begin
      codec_write(c, a, 'hff);
      reg_expect(c + 1, a, 0, $sformatf("codec %0d counter %02h cleared", c, a));
    end
    codec_write(c, 'h15, 'h07);
    reg_expect(c + 1, 'h15, 0, $sformatf("codec %0d STATE idle and read only", c));
    codec_write(c, 'h3f, 'h5a);
    reg_expect(c + 1, 'h3f, 0, $sformatf("codec %0d unlisted after a write", c));
  endtask

  // A frame longer than four bytes: every node forwards the bytes after the fourth unchanged
  task automatic long_frame();
    logic [7:0] sent [7];
    logic [7:0] got [$];
    int partial;
    sent = '{8'h0c, 8'h04, 8'h11, 8'h22, 8'ha5, 8'h3c, 8'hc3};
    partial = ring_partial;
    fork
      begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        foreach (sent[i]) begin
          ring_in_data = sent[i];
          @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
      end
      begin
        for (int t = 0; t < 40 && got.size() < 7; t++) begin
          @(posedge ring_clk);
          if (ring_out_frame === 1'b1)
            got.push_back(ring_out_data);
          else if (got.size() != 0)
            break;
        end
      end
    join
    repeat (4) @(posedge ring_clk);
    if (got.size() != 7)
      fail($sformatf("ring: frame of seven bytes came back with %0d", got.size()));
    else begin
      if (got[0] !== 8'h07)
        fail($sformatf("ring: long frame byte 0 returned %02h", got[0]));
      for (int i = 1; i < 7; i++)
        if (got[i] !== sent[i])
          fail($sformatf("ring: long frame byte %0d returned %02h for %02h", i, got[i], sent[i]));
    end
    // the reply collector sees one packet and three bytes left over
    if (ring_partial != partial + 1)
      fail($sformatf("ring: %0d partial packets after the long frame", ring_partial - partial));
  endtask

  // RING ACCESS
  task automatic ring_pair(input int node, input int op, input int address, input int data, input int gap,
                           output logic [3:0][7:0] first, output logic [3:0][7:0] second);
    int expected;
    expected = ring_reply_count + 2;
    ring_send({op[1:0], 2'b00, node[3:0]}, address[7:0], data[7:0], 8'h00);
    repeat (gap - 1) @(posedge ring_clk);
    ring_send({op[1:0], 2'b00, node[3:0]}, address[7:0], data[7:0], 8'h00);
    for (int t = 0; t < ring_timeout_cycles && ring_reply_count < expected; t++)
      @(posedge ring_clk);
    if (ring_reply_count < expected)
      fail("ring: packet pair lost");
    first = ring_reply[(expected - 2) % 16];
    second = ring_reply[(expected - 1) % 16];
  endtask

  task automatic test_ring();
    logic [3:0][7:0] reply;
    logic [3:0][7:0] second;
    logic [7:0]      data;
    logic [7:0]      status;
    bit              received;

    // every node answers from its own registers
    reg_expect(0, 'h00, 'h80, "ring top SPLIT[0]");
    reg_expect(0, 'h52, 2, "ring top HOUT1_QA");
    for (int c = 0; c < 4; c++) begin
      reg_expect(c + 1, 'h0c, main_q[c][0], "ring MAIN_Q0");
      reg_expect(c + 1, 'h0f, scrub_q[c][1], "ring SCRUB_Q1");
      reg_expect(c + 1, 'h04, 'h0f, "ring SCRUB_RATE");
      reg_expect(c + 1, 'h05, 16, "ring SCRUB_BEATS");
      reg_expect(c + 1, 'h0a, 1, "ring SCRUB_END[15:8]");
    end

    // a write reaches its own node only
    top_write('h01, 'h55);
    for (int c = 0; c < 4; c++)
      codec_write(c, 'h04, 'h20 + c);
    reg_expect(0, 'h01, 'h55, "ring top SPLIT[1]");
    reg_expect(0, 'h00, 'h80, "ring top SPLIT[0] kept");
    for (int c = 0; c < 4; c++)
      reg_expect(c + 1, 'h04, 'h20 + c, "ring SCRUB_RATE written");

    // hops beyond the last node address nothing
    for (int hop = NODES; hop < 16; hop++) begin
      ring_packet(OP_WRITE, hop, 'h04, 'h77, reply, received);
      if (!received)
        fail($sformatf("ring: packet to hop %0d lost", hop));
    end
    for (int c = 0; c < 4; c++)
      reg_expect(c + 1, 'h04, 'h20 + c, "ring SCRUB_RATE after absent hops");
    reg_expect(0, 'h04, 'h80, "ring top SPLIT[4] after absent hops");

    // unlisted addresses
    reg_expect(0, 'h0c, 0, "ring top unlisted");
    top_write('hf0, 'h5a);
    reg_expect(0, 'hf0, 0, "ring top unlisted after write");
    reg_expect(2, 'h20, 0, "ring codec unlisted");

    // every partition register of one node, then its reset values again
    codec_sweep(2);
    long_frame();

    // a command behind a pending access is refused
    for (int node = 0; node < NODES; node++) begin
      ring_pair(node, OP_READ, 'h04, 0, 1, reply, second);
      if (reply[3][ST_REFUSED])
        fail($sformatf("ring: first of two reads refused at node %0d", node));
      if (!second[3][ST_REFUSED])
        fail($sformatf("ring: second read one cycle behind the first not refused at node %0d (status %02h)", node, second[3]));
      ring_access(node, OP_STATUS, 'h04, 0, data, status);
      if (data !== ((node == 0) ? 8'h80 : 8'h20 + 8'(node - 1)))
        fail($sformatf("ring: read of node %0d behind a refused command gave %02h", node, data));
    end

    // the core in reset ends every access with ERROR, the ring keeps going
    rst_n = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      ring_access(node, OP_WRITE, 'h04, 'h3c, data, status);
      if (!status[ST_ERROR] || status[ST_REFUSED])
        fail($sformatf("ring: write to node %0d in core reset gave status %02h", node, status));
      ring_access(node, OP_READ, 'h04, 0, data, status);
      if (!status[ST_ERROR] || status[ST_REFUSED])
        fail($sformatf("ring: read of node %0d in core reset gave status %02h", node, status));
    end
    #(real'($urandom_range(40)));
    rst_n = 1'b1;
    wait_cycles(4);
    for (int c = 0; c < 4; c++)
      reg_expect(c + 1, 'h04, 'h0f, "ring SCRUB_RATE after core reset");
    reg_expect(0, 'h04, 'h80, "ring top SPLIT[4] after core reset");
    if (ring_partial != 1)
      fail($sformatf("ring: %0d partial packets, expected only the long frame", ring_partial));
  endtask
