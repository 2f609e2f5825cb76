  // TRAFFIC SETTINGS
  localparam int LIST_DEPTH = 1024;
  localparam int WINDOW = 64;
  localparam int MEMORY = 128;

  int  playback_vector [4][LIST_DEPTH];
  int  playback_total [4];
  int  playback_sent [4];
  bit  playback_on [4];
  int  playback_rate;
  bit  playback_start;
  int  rate_tx;
  int  rate_cmd;
  bit  withdraw_at_read;        // a playback beat offered when a read burst is accepted is taken back
  bit  command_after_beat;      // no new playback beat while a command waits, and cmd_ready low while one is offered
  bit  unbroken_playback;       // with command_after_beat, playback goes on while a command waits
  int  rate_host_in;
  int  rate_host_out [2];
  int  run_tx;                  // with a rate below 100, ready keeps each level for 1 to this many cycles
  int  run_host_out;

  logic [127:0] host_in_data [2][LIST_DEPTH];
  int           host_in_dest [2][LIST_DEPTH];
  int           host_in_total [2];
  int           host_in_sent [2];

  // measured
  longint cycle;
  longint first_accept [4];
  longint last_accept [4];
  longint record_first [4];
  longint record_last [4];
  logic [319:0] last_record [4];
  int     record_faults [4];
  int     host_out_faults [2];
  int     rx_accepted [4];
  int     host_out_count [2];
  int     host_out_user [2];
  int     record_beats [4];
  int     hold_ready_low [2];
  int     codec_corrected [4];
  int     codec_uncorr [4];
  bit     host_out_phase [2];
  int     user_trace_queue;     // host-out 0 keeps the tuser of this queue's payloads in order
  logic   user_trace [$];
  bit     in_reset;
  bit     ports_checked;

  // SEQUENCER MODEL
  logic [319:0] mem_beat [4][MEMORY];
  logic [19:0]  mem_erase [4][MEMORY];
  logic [255:0] mem_payload [4][MEMORY];
  logic [1:0]   mem_corr [4][MEMORY];
  logic [1:0]   mem_unc [4][MEMORY];
  bit           mem_needs [4][MEMORY];
  int           mem_rewrites [4][MEMORY];
  int  scrub_rx_addr [4][32];
  int  scrub_rx_head [4];
  int  scrub_rx_tail [4];
  bit  rx_is_scrub [4];
  bit  rx_offering [4];         // rx_valid as driven from this edge on
  bit  scrub_hold [4];          // the bench keeps the beats of an accepted read burst back
  longint scrub_taken [4];      // cycle in which the last owed scrub beat was taken
  longint cmd_first [4];        // cycle in which the command now offered was first seen valid
  int  rx_vector [4];
  int  rx_address [4];
  bit  burst_open [4];
  int  burst_addr [4];
  int  burst_beats [4];
  logic [15:0] burst_mask [4];
  logic [15:0] burst_done [4];
  int  burst_previous [4];
  int  write_addr [4][32];
  int  write_head [4];
  int  write_tail [4];
  logic [319:0] beat_data [4][32];
  int  beat_head [4];
  int  beat_tail [4];
  int  rewrites_due [4];
  bit  record_hold [4];
  int  scrub_next_addr [4];
  int  bursts_closed [4];
  int  zero_closes [4];
  longint read_at [4];          // cycle of the last read burst and of the last close
  longint rx_taken_at [4];      // cycle of the last device-in beat taken
  bit  read_offered [4];        // a read burst command is offered and not yet accepted
  bit  read_refused [4];        // a read burst command was refused at the last edge
  bit  refused_pending [4];     // a refused read burst command is owed an offer
  int  refused_addr [4];
  int  refused_beats [4];
  bit  playback_taken [4];      // a playback beat was taken at this edge
  int  read_offers [4];
  int  read_withdrawals [4];
  longint offer_at [4];         // cycle of the last new offer of a read burst, and of the last withdrawal
  longint withdrawn_at [4];
  longint close_at [4];
  int  rewrites_seen [4];
  int  reads_seen [4];

  task automatic sequencer_clear();
    for (int c = 0; c < 4; c++) begin
      scrub_rx_head[c] = 0;
      scrub_rx_tail[c] = 0;
      burst_open[c] = 1'b0;
      write_head[c] = 0;
      write_tail[c] = 0;
      beat_head[c] = 0;
      beat_tail[c] = 0;
      rewrites_due[c] = 0;
      record_hold[c] = 1'b0;
      scrub_hold[c] = 1'b0;
      scrub_taken[c] = -1;
      cmd_first[c] = -1;
      rx_taken_at[c] = -1;
      read_offered[c] = 1'b0;
      read_refused[c] = 1'b0;
      refused_pending[c] = 1'b0;
      playback_taken[c] = 1'b0;
      scrub_next_addr[c] = 0;
    end
  endtask

  // Memory image of a channel's scrub window: clean beats, corrected beats and flagged beats
  task automatic memory_fill(int c, int fixed_percent, int flagged_percent, int first = 0, int count = WINDOW);
    int v;
    int pick;
    for (int a = first; a < first + count; a++) begin
      pick = $urandom_range(99);
      if (pick < flagged_percent)
        v = ($urandom_range(1) == 0) ? pick_five() : pick_bad();
      else if (pick < flagged_percent + fixed_percent)
        v = pick_fixed();
      else
        v = pick_good();
      mem_beat[c][a] = dec_beat[v];
      mem_erase[c][a] = dec_erase[v];
      mem_payload[c][a] = dec_payload[v];
      mem_corr[c][a] = dec_corr[v];
      mem_unc[c][a] = dec_unc[v];
      mem_needs[c][a] = (dec_corr[v] != 2'b00) && (dec_unc[v] == 2'b00);
      mem_rewrites[c][a] = 0;
    end
  endtask

  // RESET OF THE BENCH MODEL
  task automatic core_reset_seen();
    queues_clear();
    config_defaults();
    sequencer_clear();
    for (int c = 0; c < 4; c++) begin
      codec_corrected[c] = 0;
      codec_uncorr[c] = 0;
      if (rx_is_scrub[c]) begin
        rx_valid[c] <= 1'b0;
        rx_is_scrub[c] = 1'b0;
        rx_offering[c] = 1'b0;
      end
    end
    host_out_phase[0] = 1'b0;
    host_out_phase[1] = 1'b0;
  endtask

  // DEVICE IN
  task automatic present_playback(int c);
    int v;
    v = playback_vector[c][playback_sent[c]];
    rx_valid[c] <= 1'b1;
    rx_data[c] <= dec_beat[v];
    rx_erase[c] <= dec_erase[v];
    rx_scrub[c] <= 1'b0;
    rx_is_scrub[c] = 1'b0;
    rx_offering[c] = 1'b1;
    rx_vector[c] = v;
  endtask

  task automatic present_scrub(int c);
    int a;
    a = scrub_rx_addr[c][scrub_rx_head[c] % 32];
    rx_valid[c] <= 1'b1;
    rx_data[c] <= mem_beat[c][a];
    rx_erase[c] <= mem_erase[c][a];
    rx_scrub[c] <= 1'b1;
    rx_is_scrub[c] = 1'b1;
    rx_offering[c] = 1'b1;
    rx_address[c] = a;
  endtask

  // A playback beat still offered when a read burst is accepted makes way for the burst's beats
  task automatic withdraw_playback(int c);
    if (!rx_offering[c] || rx_is_scrub[c])
      return;
    if (!scrub_hold[c]) begin
      present_scrub(c);
    end else begin
      rx_valid[c] <= 1'b0;
      rx_offering[c] = 1'b0;
    end
  endtask

  task automatic device_in(int c);
    bit offered;
    bit scrub_waiting;
    bit playback_waiting;
    playback_taken[c] = 1'b0;
    if (!in_reset && rx_valid[c] && rx_ready[c]) begin
      rx_taken_at[c] = cycle;
      if (rx_is_scrub[c]) begin
        scrub_rx_head[c]++;
        if (scrub_rx_head[c] == scrub_rx_tail[c])
          scrub_taken[c] = cycle;
        codec_corrected[c] += ones({30'd0, mem_corr[c][rx_address[c]]});
        codec_uncorr[c] += ones({30'd0, mem_unc[c][rx_address[c]]});
      end else begin
        playback_sent[c]++;
        playback_taken[c] = 1'b1;
        if (rx_accepted[c] == 0)
          first_accept[c] = cycle;
        rx_accepted[c]++;
        last_accept[c] = cycle;
        codec_corrected[c] += ones({30'd0, dec_corr[rx_vector[c]]});
        codec_uncorr[c] += ones({30'd0, dec_unc[rx_vector[c]]});
        model_push(main_q[c][0], 2*c, dec_payload[rx_vector[c]][127:0], dec_unc[rx_vector[c]][0]);
        model_push(main_q[c][1], 2*c + 1, dec_payload[rx_vector[c]][255:128], dec_unc[rx_vector[c]][1]);
      end
      offered = 1'b0;
    end else begin
      offered = rx_valid[c];
    end
    if (offered)
      return;

    // Every beat of an accepted read burst goes ahead of the next playback beat
    scrub_waiting = scrub_rx_tail[c] != scrub_rx_head[c];
    playback_waiting = playback_on[c] && playback_sent[c] < playback_total[c];
    if (command_after_beat && !unbroken_playback && (cmd_first[c] >= 0 || (!in_reset && cmd_valid[c])))
      playback_waiting = 1'b0;
    if (scrub_waiting && !scrub_hold[c]) begin
      present_scrub(c);
    end else if (!scrub_waiting && playback_waiting && (playback_rate >= 100 || $urandom_range(99) < playback_rate)) begin
      present_playback(c);
    end else begin
      rx_valid[c] <= 1'b0;
      rx_is_scrub[c] = 1'b0;
      rx_offering[c] = 1'b0;
    end
  endtask

  // Rewrite commands and scrub beats are paired in order, whichever comes first
  task automatic match_rewrites(int c);
    logic [319:0] expected;
    int           a;
    while (write_head[c] != write_tail[c] && beat_head[c] != beat_tail[c]) begin
      a = write_addr[c][write_head[c] % 32];
      expected = encode_beat(mem_payload[c][a]);
      if (beat_data[c][beat_head[c] % 32] !== expected)
        fail($sformatf("channel %0d: rewrite of address %0d is %h, expected %h", c, a, beat_data[c][beat_head[c] % 32], expected));
      mem_beat[c][a] = beat_data[c][beat_head[c] % 32];
      mem_erase[c][a] = 20'd0;
      mem_corr[c][a] = 2'b00;
      mem_unc[c][a] = 2'b00;
      mem_rewrites[c][a]++;
      rewrites_seen[c]++;
      write_head[c]++;
      beat_head[c]++;
    end
  endtask

  // READY PATTERNS
  int  tx_run_left [4];
  bit  tx_run_low [4];
  int  hout_run_left [2];
  bit  hout_run_low [2];

  function automatic bit tx_ready_draw(int c);
    if (rate_tx >= 100)
      return 1'b1;
    if (run_tx == 0)
      return $urandom_range(99) < rate_tx;
    if (tx_run_left[c] == 0) begin
      tx_run_low[c] = $urandom_range(99) >= rate_tx;
      tx_run_left[c] = 1 + $urandom_range(run_tx - 1);
    end
    tx_run_left[c]--;
    return !tx_run_low[c];
  endfunction

  function automatic bit hout_ready_draw(int h);
    if (rate_host_out[h] >= 100)
      return 1'b1;
    if (run_host_out == 0)
      return $urandom_range(99) < rate_host_out[h];
    if (hout_run_left[h] == 0) begin
      hout_run_low[h] = $urandom_range(99) >= rate_host_out[h];
      hout_run_left[h] = 1 + $urandom_range(run_host_out - 1);
    end
    hout_run_left[h]--;
    return !hout_run_low[h];
  endfunction

  // PAYLOAD ORDER
  // A payload that is not the head of its queue is named as a repeat of the one before it, or as one
  // taken from further down the queue, so that lost, repeated and reordered payloads read differently
  function automatic int entries_ahead(int q, logic [127:0] data);
    for (int k = 1; k < queue_level(q); k++)
      if (mq_data[q][(mq_head[q] + k) % MODEL_DEPTH] === data)
        return k;
    return 0;
  endfunction

  function automatic int pairs_ahead(int c, logic [319:0] data);
    int q0;
    int q1;
    q0 = main_q[c][0];
    q1 = main_q[c][1];
    for (int k = 1; k < queue_level(q0) && k < queue_level(q1); k++)
      if (encode_beat({mq_data[q1][(mq_head[q1] + k) % MODEL_DEPTH], mq_data[q0][(mq_head[q0] + k) % MODEL_DEPTH]}) === data)
        return k;
    return 0;
  endfunction

  // DEVICE OUT
  task automatic device_out(int c);
    logic [127:0] lane_a;
    logic [127:0] lane_b;
    logic         user;
    logic [319:0] expected;
    int           a;
    int           ahead;
    bit           got_a;
    bit           got_b;
    if (!in_reset && tx_valid[c] && tx_ready[c]) begin
      if (tx_scrub[c]) begin
        if (rewrites_due[c] == 0) begin
          fail($sformatf("channel %0d: scrub beat beyond the rewrites of the burst", c));
        end else begin
          rewrites_due[c]--;
          if (rewrites_due[c] == 0)
            record_hold[c] = 1'b0;
          beat_data[c][beat_tail[c] % 32] = tx_data[c];
          beat_tail[c]++;
          match_rewrites(c);
        end
      end else begin
        if (record_hold[c])
          fail($sformatf("channel %0d: record beat inside an open scrub burst", c));
        ahead = pairs_ahead(c, tx_data[c]);
        got_a = model_pop(main_q[c][0], 8 + 2*c, lane_a, user);
        got_b = model_pop(main_q[c][1], 8 + 2*c + 1, lane_b, user);
        if (!got_a || !got_b) begin
          record_faults[c]++;
          fail($sformatf("channel %0d: record beat with no queued pair", c));
        end else begin
          expected = encode_beat({lane_b, lane_a});
          if (tx_data[c] !== expected) begin
            record_faults[c]++;
            if (record_beats[c] > 0 && tx_data[c] === last_record[c])
              fail($sformatf("channel %0d: record beat %0d repeats the beat before it", c, record_beats[c]));
            else if (ahead > 0)
              fail($sformatf("channel %0d: record beat %0d holds the pair %0d places behind the head", c,
                             record_beats[c], ahead));
            else
              fail($sformatf("channel %0d: record beat %0d is %h, expected %h", c, record_beats[c], tx_data[c], expected));
          end
        end
        if (record_beats[c] == 0)
          record_first[c] = cycle;
        record_last[c] = cycle;
        last_record[c] = tx_data[c];
        record_beats[c]++;
      end
    end
    tx_ready[c] <= tx_ready_draw(c);
  endtask

  // SCRUB COMMANDS
  // A read burst is offered only after the push of every beat taken has its credit back: at one lane the
  // push leaves 6 edges after the beat is taken, its credit is captured 3 edges later, and the command
  // register loads at the edge after that, which the bench samples one cycle on.
  localparam int FLUSH_CYCLES = 6 + 3 + 2;

  task automatic scrub_command(int c);
    int a;
    bit ready;
    if (!in_reset && cmd_valid[c] && cmd_first[c] < 0)
      cmd_first[c] = cycle;

    // A read refused at one edge and a playback beat taken at the next is a withdrawal, after which the
    // command is offered anew, so it gets the offer checks again
    if (!in_reset && read_refused[c] && playback_taken[c]) begin
      read_withdrawals[c]++;
      withdrawn_at[c] = cycle;
      read_offered[c] = 1'b0;
    end
    if (!in_reset && cmd_valid[c] && !cmd_write[c] && refused_pending[c]
        && (int'(cmd_addr[c]) != refused_addr[c] || int'(cmd_beats[c]) != refused_beats[c]))
      fail($sformatf("channel %0d: read burst offered at %0d of %0d beats after the one at %0d of %0d beats was refused",
                     c, cmd_addr[c], cmd_beats[c], refused_addr[c], refused_beats[c]));
    read_refused[c] = !in_reset && cmd_valid[c] && !cmd_write[c] && !cmd_ready[c];
    if (read_refused[c]) begin
      refused_pending[c] = 1'b1;
      refused_addr[c] = int'(cmd_addr[c]);
      refused_beats[c] = int'(cmd_beats[c]);
    end

    if (!in_reset && cmd_valid[c] && !cmd_write[c] && !read_offered[c]) begin
      read_offered[c] = 1'b1;
      read_offers[c]++;
      offer_at[c] = cycle;
      if (scrub_rx_head[c] != scrub_rx_tail[c])
        fail($sformatf("channel %0d: read burst at %0d offered with %0d beats of the burst before it still to be taken",
                       c, cmd_addr[c], scrub_rx_tail[c] - scrub_rx_head[c]));
      if (lanes == 1 && rx_taken_at[c] >= 0 && cycle - rx_taken_at[c] < FLUSH_CYCLES)
        fail($sformatf("channel %0d: read burst at %0d offered %0d cycles after a device-in beat was taken, before its push can have its credit back",
                       c, cmd_addr[c], cycle - rx_taken_at[c]));
    end
    if (!in_reset && cmd_valid[c] && cmd_ready[c]) begin
      a = int'(cmd_addr[c]);
      if (!cmd_write[c]) begin
        reads_seen[c]++;
        read_at[c] = cycle;
        read_offered[c] = 1'b0;
        refused_pending[c] = 1'b0;
        if (burst_open[c])
          fail($sformatf("channel %0d: read burst at %0d while the burst at %0d is open", c, a, burst_addr[c]));
        if (cmd_last[c])
          fail($sformatf("channel %0d: read burst with last set", c));
        if (a != scrub_next_addr[c])
          fail($sformatf("channel %0d: read burst at %0d, expected %0d", c, a, scrub_next_addr[c]));
        if (int'(cmd_beats[c]) != scrub_beats[c])
          fail($sformatf("channel %0d: read burst of %0d beats, expected %0d", c, cmd_beats[c], scrub_beats[c]));
        if (a + int'(cmd_beats[c]) > MEMORY || cmd_beats[c] == 0 || cmd_beats[c] > 16) begin
          fail($sformatf("channel %0d: read burst %0d+%0d outside the bench memory", c, a, cmd_beats[c]));
        end else begin
          burst_open[c] = 1'b1;
          record_hold[c] = 1'b1;
          burst_addr[c] = a;
          burst_beats[c] = int'(cmd_beats[c]);
          burst_mask[c] = '0;
          burst_done[c] = '0;
          burst_previous[c] = -1;
          for (int k = 0; k < burst_beats[c]; k++) begin
            burst_mask[c][k] = (mem_corr[c][a + k] != 2'b00) && (mem_unc[c][a + k] == 2'b00);
            rewrites_due[c] += int'(burst_mask[c][k]);
            scrub_rx_addr[c][scrub_rx_tail[c] % 32] = a + k;
            scrub_rx_tail[c]++;
          end
          scrub_next_addr[c] = a + burst_beats[c];
          if (scrub_next_addr[c] >= scrub_end[c])
            scrub_next_addr[c] = scrub_start[c];
          if (withdraw_at_read)
            withdraw_playback(c);
        end
      end else if (!burst_open[c]) begin
        fail($sformatf("channel %0d: write command at %0d outside a burst", c, a));
      end else if (cmd_beats[c] == 5'd1) begin
        if (a < burst_addr[c] || a >= burst_addr[c] + burst_beats[c] || !burst_mask[c][a - burst_addr[c]])
          fail($sformatf("channel %0d: rewrite of address %0d, which needs none", c, a));
        else if (a <= burst_previous[c])
          fail($sformatf("channel %0d: rewrite of address %0d out of order", c, a));
        else
          burst_done[c][a - burst_addr[c]] = 1'b1;
        burst_previous[c] = a;
        write_addr[c][write_tail[c] % 32] = a;
        write_tail[c]++;
        match_rewrites(c);
        if (cmd_last[c]) begin
          // last on a rewrite needs every beat of the burst decoded, so all of them taken before it was offered
          if (scrub_rx_head[c] != scrub_rx_tail[c] || scrub_taken[c] >= cmd_first[c])
            fail($sformatf("channel %0d: rewrite of address %0d offered with last in cycle %0d, before beat %0d of the burst at %0d was taken",
                           c, a, cmd_first[c], burst_beats[c] - (scrub_rx_tail[c] - scrub_rx_head[c]), burst_addr[c]));
          if (burst_done[c] != burst_mask[c])
            fail($sformatf("channel %0d: burst at %0d closed with rewrites %04h of %04h", c, burst_addr[c], burst_done[c], burst_mask[c]));
          burst_open[c] = 1'b0;
          bursts_closed[c]++;
          close_at[c] = cycle;
        end
      end else if (cmd_beats[c] == 5'd0) begin
        if (!cmd_last[c])
          fail($sformatf("channel %0d: zero-beat write without last", c));
        if (a != burst_addr[c])
          fail($sformatf("channel %0d: close at %0d for the burst at %0d", c, a, burst_addr[c]));
        if (burst_done[c] != burst_mask[c])
          fail($sformatf("channel %0d: burst at %0d closed with rewrites %04h of %04h", c, burst_addr[c], burst_done[c],
                         burst_mask[c]));
        burst_open[c] = 1'b0;
        if (rewrites_due[c] == 0)
          record_hold[c] = 1'b0;
        bursts_closed[c]++;
        zero_closes[c]++;
        close_at[c] = cycle;
      end else begin
        fail($sformatf("channel %0d: write command of %0d beats", c, cmd_beats[c]));
      end
      cmd_first[c] = -1;
    end
    ready = (rate_cmd >= 100) || ($urandom_range(99) < rate_cmd);
    if (command_after_beat && rx_offering[c] && !rx_is_scrub[c])
      ready = 1'b0;
    cmd_ready[c] <= ready;
  endtask

  // HOST STREAMS
  task automatic host_in(int h);
    if (!in_reset && hin_valid[h] && hin_ready[h]) begin
      model_push(host_in_dest[h][host_in_sent[h]], 16 + h, host_in_data[h][host_in_sent[h]], 1'b0);
      host_in_sent[h]++;
    end else if (hin_valid[h]) begin
      return;
    end
    if (host_in_sent[h] < host_in_total[h] && (rate_host_in >= 100 || $urandom_range(99) < rate_host_in)) begin
      hin_valid[h] <= 1'b1;
      hin_data[h] <= host_in_data[h][host_in_sent[h]];
      hin_dest[h] <= 5'(host_in_dest[h][host_in_sent[h]]);
    end else begin
      hin_valid[h] <= 1'b0;
    end
  endtask

  task automatic host_out(int h);
    int           q;
    int           ahead;
    logic [127:0] data;
    logic         user;
    if (!in_reset && hout_valid[h] && hout_ready[h]) begin
      q = host_out_phase[h] ? hout_qb[h] : hout_qa[h];
      if (int'(hout_dest[h]) != q)
        fail($sformatf("host-out %0d: payload %0d from queue %0d, expected queue %0d", h, host_out_count[h], hout_dest[h], q));
      q = int'(hout_dest[h]);
      ahead = (q < QUEUES) ? entries_ahead(q, hout_data[h]) : 0;
      if (!model_pop(q, 18 + h, data, user)) begin
        host_out_faults[h]++;
        fail($sformatf("host-out %0d: payload %h from queue %0d, which holds nothing for it", h, hout_data[h], q));
      end else begin
        if (hout_data[h] !== data) begin
          host_out_faults[h]++;
          if (mq_head[q] >= 2 && hout_data[h] === mq_data[q][(mq_head[q] - 2) % MODEL_DEPTH])
            fail($sformatf("host-out %0d: queue %0d entry %0d repeats the entry before it", h, q, mq_head[q] - 1));
          else if (ahead > 0)
            fail($sformatf("host-out %0d: queue %0d entry %0d is the entry %0d places behind it", h, q, mq_head[q] - 1,
                           ahead));
          else
            fail($sformatf("host-out %0d: queue %0d payload %h, expected %h", h, q, hout_data[h], data));
        end
        if (hout_user[h] !== user)
          fail($sformatf("host-out %0d: queue %0d entry %0d tuser %b, expected %b", h, q, mq_head[q] - 1, hout_user[h], user));
      end
      if (h == 0 && int'(hout_dest[h]) == user_trace_queue)
        user_trace.push_back(hout_user[h]);
      host_out_phase[h] = !host_out_phase[h];
      host_out_count[h]++;
      if (hout_user[h])
        host_out_user[h]++;
    end
    hout_ready[h] <= hout_ready_draw(h);
  endtask

  // Nothing is accepted or offered while the core is in reset
  task automatic reset_ports();
    for (int c = 0; c < 4; c++) begin
      if (rx_ready[c] !== 1'b0)
        fail($sformatf("channel %0d: rx_ready %b in reset", c, rx_ready[c]));
      if (tx_valid[c] !== 1'b0)
        fail($sformatf("channel %0d: tx_valid %b in reset", c, tx_valid[c]));
      if (cmd_valid[c] !== 1'b0)
        fail($sformatf("channel %0d: cmd_valid %b in reset", c, cmd_valid[c]));
    end
    for (int h = 0; h < 2; h++) begin
      if (hin_ready[h] !== 1'b0)
        fail($sformatf("host-in %0d: tready %b in reset", h, hin_ready[h]));
      if (hout_valid[h] !== 1'b0)
        fail($sformatf("host-out %0d: tvalid %b in reset", h, hout_valid[h]));
    end
  endtask

  // CYCLE ENGINE
  // No port output is taken as a transfer in a cycle that sees rst_n low. In the first such cycle the
  // core may still hold its start state, because a reset synchronizer that starts low clears the
  // logic behind it only at that clock edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      if (ports_checked)
        reset_ports();
      if (!in_reset)
        core_reset_seen();
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end
    if (playback_start) begin
      for (int c = 0; c < 4; c++)
        playback_on[c] = 1'b1;
      playback_start = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      device_in(c);
      device_out(c);
      scrub_command(c);
    end
    for (int h = 0; h < 2; h++) begin
      host_in(h);
      host_out(h);
    end
  end

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b0 && ports_checked && ring_out_frame !== 1'b0)
      fail("ring_out_frame high in ring reset");
