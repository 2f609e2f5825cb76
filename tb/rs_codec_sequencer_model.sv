`timescale 1ns/1ps
module rs_codec_sequencer_model
  import rs_codec_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         ch_rx_valid,
  input  logic         ch_rx_ready,
  output logic [319:0] ch_rx_data,
  output logic [19:0]  ch_rx_erase,
  output logic         ch_rx_scrub,
  input  logic         ch_tx_valid,
  output logic         ch_tx_ready,
  input  logic [319:0] ch_tx_data,
  input  logic         ch_tx_scrub,
  input  logic         ch_cmd_valid,
  output logic         ch_cmd_ready,
  input  logic         ch_cmd_write,
  input  logic         ch_cmd_last,
  input  logic [23:0]  ch_cmd_addr,
  input  logic [4:0]   ch_cmd_beats
);

  localparam int OP_RECORD = 0;
  localparam int OP_READ   = 1;
  localparam int OP_WRITE  = 2;

  typedef struct packed {
    logic [1:0]   kind;
    logic [23:0]  addr;
    logic [4:0]   beats;
    logic         last;
    logic [319:0] data;
  } operation_t;

  // CONFIGURATION
  int gap_pct;                     // idle cycles on device-in while a beat waits
  int buffer_depth;                // write buffer of device-out, in beats
  int execute_pct;                 // operations executed per 100 cycles
  int tx_drop_pct;
  int tx_run_max;                  // with drops, ready keeps each level for 1 to this many cycles
  int cmd_drop_pct;
  bit hold_reads;                  // keep accepted read bursts from executing
  int tail_delay;                  // cycles that the last beat of a read burst is held back
  bit park_records;                // a record write that meets an open burst waits for its close
  bit allow_abort;                 // a burst may close early after an empty response
  bit loopback;                    // record pops the playback payloads of the main queues
  bit withdraw_at_read;            // a playback beat offered when a read burst is accepted is taken back
  bit command_when_idle;           // cmd_ready only in cycles without a playback beat on offer
  bit pause_for_command;           // no new playback beat while a command is offered, or refused and not yet accepted
  int main_queue [2];
  int scrub_queue [2];
  int scrub_start;
  int scrub_end;
  int scrub_beats;
  bit check_address;
  logic [19:0] failed_mask;
  logic [31:0] random_state;

  // MEMORY
  beat_t memory [int];             // stored beats of the scrub window; others read as zero
  bit rewritten [int];
  int read_count [int];

  // DEVICE-IN STATE
  beat_t playback [$];
  beat_t scrub_stream [$];
  beat_t current;
  bit current_valid;
  int scrub_owed;                  // beats of accepted read bursts not yet taken by the partition
  beat_t tail_beat;
  bit tail_waiting;
  longint tail_release;
  longint scrub_taken_cycle;       // cycle in which the last owed beat was taken
  beat_t accepted [$];             // every accepted beat, for the tests
  push_t expect_push [int][$];
  longint cycle;
  longint accept_first;
  longint accept_last;
  int accept_count;
  int stall_cycles;                // rx valid high and ready low
  bit measure;

  // DEVICE-OUT STATE
  beat_t record_expect [$];
  beat_t passed_over [$];          // expected record beats that a later beat overtook
  operation_t operations [$];
  logic [319:0] rewrite_data [$];
  int occupancy;
  int parked;
  int record_beats;
  int record_written;
  int scrub_beats_out;
  logic [319:0] last_record;
  int record_faults;
  bit tx_measure;
  int tx_count;
  longint tx_first;
  longint tx_last;
  int tx_run_left;
  bit tx_run_low;
  int ready_low;                   // cycles that ch_tx_ready has been low
  int ready_low_longest;

  // BURST STATE
  bit burst_open;                  // from the read command to the close, as the partition sends them
  bit burst_quiet;                 // from the read command to the last rewrite beat or close
  int burst_addr;
  int burst_length;
  int burst_rewrites;
  int burst_last_addr;
  bit burst_closing;
  longint command_first;           // cycle in which the command now offered was first seen valid
  int burst_pushes [2];            // scrub pushes of the open burst, as the bank saw them launched
  longint burst_pushed_cycle;      // cycle in which the bank saw the latest of them
  int burst_scrub_beats;
  bit burst_mask [int];
  bit burst_done [int];
  int next_addr;
  bit address_known;
  bit window_open;                 // sequencer side: exclusion window
  int reads;
  int closes;
  int zero_closes;
  int rewrites;
  longint last_read_cycle;
  longint read_interval;
  int errors;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t sequencer: %s", $realtime, text);
  endfunction

  function automatic int draw(int range);
    return int'(next_random(random_state) % 32'(range));
  endfunction

  initial begin
    gap_pct = 0;
    buffer_depth = 8;
    execute_pct = 100;
    tx_drop_pct = 0;
    tx_run_max = 0;
    cmd_drop_pct = 0;
    hold_reads = 0;
    tail_delay = 0;
    park_records = 0;
    allow_abort = 0;
    loopback = 0;
    withdraw_at_read = 0;
    command_when_idle = 0;
    pause_for_command = 0;
    main_queue = '{0, 4};
    scrub_queue = '{1, 5};
    scrub_start = 0;
    scrub_end = 'h100;
    scrub_beats = 16;
    check_address = 1;
    failed_mask = '0;
    random_state = seed_state(1, 23);
    errors = 0;
    cycle = 0;
    expect_push[0] = {};
    expect_push[1] = {};
    measure = 0;
    accept_count = 0;
    stall_cycles = 0;
    accept_first = 0;
    accept_last = 0;
    record_beats = 0;
    record_written = 0;
    record_faults = 0;
    tx_measure = 0;
    tx_count = 0;
    tx_first = 0;
    tx_last = 0;
    tx_run_left = 0;
    tx_run_low = 0;
    ready_low = 0;
    ready_low_longest = 0;
    scrub_beats_out = 0;
    reads = 0;
    closes = 0;
    zero_closes = 0;
    rewrites = 0;
    last_read_cycle = 0;
    read_interval = 0;
    reset_state();
    ch_rx_valid = 1'b0;
    ch_rx_data = '0;
    ch_rx_erase = '0;
    ch_rx_scrub = 1'b0;
    ch_tx_ready = 1'b0;
    ch_cmd_ready = 1'b0;
  end

  // The partition restarts its scrub walk and the sequencer ends every open burst
  function automatic void reset_state();
    operation_t kept [$];
    scrub_stream.delete();
    tail_waiting = 0;
    scrub_owed = 0;
    scrub_taken_cycle = -1;
    command_first = -1;
    if (current_valid && current.scrub)
      current_valid = 0;
    foreach (operations[i])
      if (operations[i].kind == 2'(OP_RECORD))
        kept.push_back(operations[i]);
    operations = kept;
    occupancy = kept.size();
    parked = 0;
    rewrite_data.delete();
    expect_push[0].delete();
    expect_push[1].delete();
    record_expect.delete();
    passed_over.delete();
    burst_open = 0;
    burst_quiet = 0;
    burst_closing = 0;
    window_open = 0;
    address_known = 0;
    burst_mask.delete();
    burst_done.delete();
  endfunction

  // MEMORY CONTENTS
  function automatic beat_t stored(int addr);
    beat_t beat;
    if (memory.exists(addr))
      return memory[addr];
    beat = '0;
    beat.tag = 32'hffff_0000 | 32'(addr);
    return beat;
  endfunction

  function automatic bit needs_rewrite(beat_t beat);
    return beat.corrected != 2'b00 && beat.uncorrectable == 2'b00;
  endfunction

  // DEVICE-IN
  function automatic void expect_beat(beat_t beat);
    push_t entry;
    beat_t expected;
    for (int l = 0; l < 2; l++) begin
      entry = '{queue: 5'(beat.scrub ? scrub_queue[l] : main_queue[l]), flag: beat.uncorrectable[l],
                data: beat.payload[128*l +: 128], scrub: beat.scrub, tag: beat.tag, cycle: 64'(cycle),
                burst: 16'(reads), ahead: !beat.scrub && scrub_owed > 0, passed: 1'b0};
      expect_push[l].push_back(entry);
    end
    if (loopback && !beat.scrub) begin
      expected = beat;
      expected.data = encode_beat(beat.payload);
      record_expect.push_back(expected);
    end
  endfunction

  // After a read burst command no playback beat goes out until every beat of that burst has been taken
  function automatic void load_next();
    current_valid = 0;
    if (gap_pct > 0 && draw(100) < gap_pct)
      return;
    if (scrub_stream.size() != 0) begin
      current = scrub_stream.pop_front();
      current_valid = 1;
    end else if (tail_waiting) begin
      if (cycle >= tail_release) begin
        current = tail_beat;
        current_valid = 1;
        tail_waiting = 0;
      end
    end else if (playback.size() != 0 && scrub_owed == 0
                 && !(pause_for_command && (command_first >= 0 || ch_cmd_valid))) begin
      current = playback.pop_front();
      current_valid = 1;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
      ch_rx_valid <= #(DRIVE_NS) current_valid;
      ch_rx_scrub <= #(DRIVE_NS) current_valid ? current.scrub : 1'b0;
    end else begin
      cycle++;
      rx_cycle();
      tx_cycle();
      command_cycle();
      ch_rx_valid <= #(DRIVE_NS) current_valid;
      ch_rx_data  <= #(DRIVE_NS) current_valid ? current.data : '0;
      ch_rx_erase <= #(DRIVE_NS) current_valid ? current.erase & ~failed_mask : '0;
      ch_rx_scrub <= #(DRIVE_NS) current_valid ? current.scrub : 1'b0;
      execute();
      ch_tx_ready <= #(DRIVE_NS) occupancy < buffer_depth && !tx_dropped();
      ch_cmd_ready <= #(DRIVE_NS) !(cmd_drop_pct > 0 && draw(100) < cmd_drop_pct)
                                  && !(command_when_idle && current_valid && !current.scrub);
    end
  end

  // Device-in keeps driving during reset, so that a beat waits for the first ready after it
  function automatic void rx_cycle();
    if (ch_rx_valid && !ch_rx_ready)
      stall_cycles++;
    if (ch_rx_valid && ch_rx_ready) begin
      accepted.push_back(current);
      expect_beat(current);
      if (current.scrub && scrub_owed > 0) begin
        scrub_owed--;
        if (scrub_owed == 0)
          scrub_taken_cycle = cycle;
      end
      if (measure) begin
        if (accept_count == 0)
          accept_first = cycle;
        accept_last = cycle;
        accept_count++;
      end
      current_valid = 0;
    end
    if (!current_valid)
      load_next();
  endfunction

  // DEVICE-OUT
  function automatic bit tx_dropped();
    if (tx_drop_pct == 0)
      return 0;
    if (tx_run_max == 0)
      return draw(100) < tx_drop_pct;
    if (tx_run_left == 0) begin
      tx_run_low = draw(100) < tx_drop_pct;
      tx_run_left = 1 + draw(tx_run_max);
    end
    tx_run_left--;
    return tx_run_low;
  endfunction

  // Every record payload pair leaves once and in order. A beat that is not the next one expected is named
  // as a repeat of the last beat, as a beat passed over earlier, as a beat sent ahead of others (which are
  // then passed over, and lost unless they follow), or as a corrupted beat.
  function automatic void check_record(logic [319:0] data);
    beat_t expected;
    int ahead;
    int late;
    if (record_expect.size() != 0 && data === record_expect[0].data) begin
      void'(record_expect.pop_front());
      return;
    end
    record_faults++;
    late = -1;
    foreach (passed_over[i])
      if (late < 0 && passed_over[i].data === data)
        late = i;
    ahead = -1;
    foreach (record_expect[i])
      if (ahead < 0 && record_expect[i].data === data)
        ahead = i;
    if (record_beats > 1 && data === last_record)
      error($sformatf("record beat sent twice (beat %0d)", record_beats));
    else if (late >= 0) begin
      error($sformatf("record beat %0d sent after later beats", passed_over[late].tag));
      passed_over.delete(late);
    end else if (ahead > 0) begin
      error($sformatf("record beat %0d sent ahead of %0d earlier beats", record_expect[ahead].tag, ahead));
      for (int i = 0; i < ahead; i++)
        passed_over.push_back(record_expect.pop_front());
      void'(record_expect.pop_front());
    end else if (record_expect.size() == 0)
      error("record beat without a record payload pair");
    else begin
      expected = record_expect.pop_front();
      error($sformatf("record beat %0d differs: got %h expected %h", expected.tag, data, expected.data));
    end
  endfunction

  function automatic void tx_cycle();
    operation_t operation;
    ready_low = ch_tx_ready ? 0 : ready_low + 1;
    if (ready_low > ready_low_longest)
      ready_low_longest = ready_low;
    if (!(ch_tx_valid && ch_tx_ready))
      return;
    occupancy++;
    if (ch_tx_scrub) begin
      scrub_beats_out++;
      burst_scrub_beats++;
      rewrite_data.push_back(ch_tx_data);
      if (!burst_open && !burst_closing)
        error("scrub beat on device-out outside a scrub burst");
      if (burst_closing && burst_scrub_beats > burst_rewrites)
        error("more scrub beats on device-out than rewrite commands");
      if (burst_closing && burst_scrub_beats >= burst_rewrites)
        burst_quiet = 0;
      return;
    end
    record_beats++;
    if (burst_quiet)
      error($sformatf("record beat on device-out inside the scrub burst at 0x%06x", burst_addr));
    check_record(ch_tx_data);
    last_record = ch_tx_data;
    if (tx_measure) begin
      if (tx_count == 0)
        tx_first = cycle;
      tx_last = cycle;
      tx_count++;
    end
    operation = '{kind: 2'(OP_RECORD), addr: '0, beats: 5'd1, last: 1'b0, data: ch_tx_data};
    operations.push_back(operation);
  endfunction

  // SCRUB COMMANDS AS THE PARTITION SENDS THEM
  function automatic int final_rewrite();
    int highest;
    highest = -1;
    foreach (burst_mask[a])
      if (burst_mask[a] && a > highest)
        highest = a;
    return highest;
  endfunction

  // The bench reports every scrub push that the bank saw, with its cycle
  function automatic void scrub_pushed(int lane, longint at);
    burst_pushes[lane]++;
    if (at > burst_pushed_cycle)
      burst_pushed_cycle = at;
  endfunction

  function automatic void command_cycle();
    operation_t operation;
    int addr;
    longint offered;
    if (ch_cmd_valid && command_first < 0) begin
      command_first = cycle;
      if (!ch_cmd_write && (scrub_owed != 0 || tail_waiting))
        error($sformatf("read burst at 0x%06x offered with %0d beats of the burst before it still to be taken",
                        ch_cmd_addr, scrub_owed));
    end
    if (!(ch_cmd_valid && ch_cmd_ready))
      return;
    offered = command_first;
    command_first = -1;
    addr = int'(ch_cmd_addr);
    operation = '{kind: 2'(ch_cmd_write ? OP_WRITE : OP_READ), addr: ch_cmd_addr, beats: ch_cmd_beats,
                  last: ch_cmd_last, data: '0};
    operations.push_back(operation);

    if (!ch_cmd_write) begin
      reads++;
      if (reads > 1)
        read_interval = cycle - last_read_cycle;
      last_read_cycle = cycle;
      if (burst_open)
        error($sformatf("read burst at 0x%06x before the burst at 0x%06x closed", addr, burst_addr));
      if (ch_cmd_last)
        error("read burst with last set");
      if (int'(ch_cmd_beats) != scrub_beats)
        error($sformatf("read burst of %0d beats, SCRUB_BEATS gives %0d", ch_cmd_beats, scrub_beats));
      if (check_address && address_known && addr != next_addr)
        error($sformatf("read burst at 0x%06x, expected 0x%06x", addr, next_addr));
      next_addr = addr + int'(ch_cmd_beats);
      if (next_addr >= scrub_end)
        next_addr = scrub_start;
      address_known = 1;
      burst_open = 1;
      burst_quiet = 1;
      burst_closing = 0;
      burst_addr = addr;
      burst_length = int'(ch_cmd_beats);
      burst_rewrites = 0;
      burst_scrub_beats = 0;
      burst_last_addr = addr - 1;
      burst_done.delete();
      burst_mask.delete();
      burst_pushes = '{0, 0};
      burst_pushed_cycle = -1;
      // a playback beat still offered stays offered until it is taken, unless it is withdrawn
      scrub_owed += int'(ch_cmd_beats);
      if (withdraw_at_read && current_valid && !current.scrub) begin
        playback.push_front(current);
        current_valid = 0;
      end
      return;
    end

    if (!burst_open) begin
      error($sformatf("write command at 0x%06x outside a scrub burst", addr));
      return;
    end
    if (ch_cmd_beats == 5'd1) begin
      burst_rewrites++;
      rewrites++;
      if (addr < burst_addr || addr >= burst_addr + burst_length)
        error($sformatf("rewrite at 0x%06x outside the burst at 0x%06x", addr, burst_addr));
      else if (addr <= burst_last_addr)
        error($sformatf("rewrite at 0x%06x out of order", addr));
      else if (!burst_mask[addr])
        error($sformatf("rewrite at 0x%06x of a beat that is clean or uncorrectable", addr));
      burst_last_addr = addr;
      burst_done[addr] = 1;
      // last on a rewrite needs every beat of the burst decoded, so all of them taken before it was offered
      if (ch_cmd_last && (scrub_owed != 0 || scrub_taken_cycle >= offered))
        error($sformatf("rewrite at 0x%06x offered with last in cycle %0d, before every beat of the burst was taken",
                        addr, offered));
      // A pushed beat has left the decoder, so a final rewrite loaded after every push of the burst carries last
      if (!ch_cmd_last && !allow_abort && addr == final_rewrite() && burst_pushes[0] >= burst_length
          && burst_pushes[1] >= burst_length && offered > burst_pushed_cycle)
        error($sformatf("final rewrite at 0x%06x offered in cycle %0d without last, after the last push of the burst in cycle %0d",
                        addr, offered, burst_pushed_cycle));
    end else if (ch_cmd_beats == 5'd0) begin
      if (!ch_cmd_last)
        error("zero-beat write without last");
      if (addr != burst_addr)
        error($sformatf("zero-beat close at 0x%06x, burst starts at 0x%06x", addr, burst_addr));
      zero_closes++;
    end else
      error($sformatf("write command of %0d beats", ch_cmd_beats));

    if (ch_cmd_last) begin
      closes++;
      if (!allow_abort)
        foreach (burst_mask[a])
          if (burst_mask[a] && !burst_done.exists(a))
            error($sformatf("burst at 0x%06x closed without the rewrite of 0x%06x", burst_addr, a));
      burst_open = 0;
      burst_closing = 1;
      if (burst_scrub_beats >= burst_rewrites)
        burst_quiet = 0;
    end
  endfunction

  // IN-ORDER EXECUTION OF THE SEQUENCER
  function automatic void close_window();
    window_open = 0;
    occupancy -= parked;
    record_written += parked;
    parked = 0;
  endfunction

  function automatic void execute();
    operation_t head;
    beat_t beat;
    beat_t expected;
    logic [319:0] data;
    logic [319:0] clean;
    if (operations.size() == 0 || (execute_pct < 100 && draw(100) >= execute_pct))
      return;
    head = operations[0];
    case (int'(head.kind))
      OP_RECORD: begin
        void'(operations.pop_front());
        if (window_open && park_records)
          parked++;
        else begin
          occupancy--;
          record_written++;
        end
      end
      OP_READ: begin
        if (hold_reads)
          return;
        void'(operations.pop_front());
        window_open = 1;
        burst_mask.delete();
        for (int a = int'(head.addr); a < int'(head.addr) + int'(head.beats); a++) begin
          burst_mask[a] = needs_rewrite(stored(a));
          read_count[a] = read_count.exists(a) ? read_count[a] + 1 : 1;
          beat = stored(a);
          beat.scrub = 1'b1;
          if (tail_delay > 0 && head.beats > 1 && a == int'(head.addr) + int'(head.beats) - 1) begin
            tail_beat = beat;
            tail_waiting = 1;
            tail_release = cycle + longint'(tail_delay);
          end else
            scrub_stream.push_back(beat);
        end
      end
      default: begin
        if (head.beats == 5'd1) begin
          if (rewrite_data.size() == 0)
            return;
          data = rewrite_data.pop_front();
          occupancy--;
          expected = stored(int'(head.addr));
          clean = encode_beat(expected.payload);
          if (data !== clean)
            error($sformatf("rewrite of 0x%06x differs: got %h expected %h", head.addr, data, clean));
          expected.data = data;
          expected.corrected = 2'b00;
          expected.uncorrectable = 2'b00;
          memory[int'(head.addr)] = expected;
          rewritten[int'(head.addr)] = 1;
        end
        void'(operations.pop_front());
        if (head.last)
          close_window();
      end
    endcase
  endfunction

  // NO TRANSFER IN RESET
  always @(posedge clk)
    if (!rst_n && (ch_rx_ready || ch_tx_valid || ch_cmd_valid))
      error($sformatf("device port active while rst_n is low (rx_ready %b tx_valid %b cmd_valid %b)",
                      ch_rx_ready, ch_tx_valid, ch_cmd_valid));

endmodule
