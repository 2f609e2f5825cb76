`timescale 1ns/1ps
module rs_codec_tb;
  import rs_codec_tb_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] FAILED0     = 8'h01;
  localparam logic [7:0] FAILED1     = 8'h02;
  localparam logic [7:0] FAILED2     = 8'h03;
  localparam logic [7:0] SCRUB_RATE  = 8'h04;
  localparam logic [7:0] SCRUB_BEATS = 8'h05;
  localparam logic [7:0] SCRUB_START = 8'h06;
  localparam logic [7:0] SCRUB_END   = 8'h09;
  localparam logic [7:0] MAIN_Q0     = 8'h0c;
  localparam logic [7:0] MAIN_Q1     = 8'h0d;
  localparam logic [7:0] SCRUB_Q0    = 8'h0e;
  localparam logic [7:0] SCRUB_Q1    = 8'h0f;
  localparam logic [7:0] CORRECTED   = 8'h10;
  localparam logic [7:0] UNCORR      = 8'h11;
  localparam logic [7:0] BURSTS      = 8'h12;
  localparam logic [7:0] REWRITES    = 8'h13;
  localparam logic [7:0] EMPTY       = 8'h14;
  localparam logic [7:0] STATE       = 8'h15;

  localparam real RESET_NS = 200.0;
  localparam int HOST_IN_REQUESTER = 16;
  localparam int WINDOW = 'h40;                  // scrub window, eight bursts of four beats
  localparam int WINDOW_BEATS = 32;

  // CLOCKS AND RESETS
  real period_ns;
  real ring_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [1:0] chan_id;

  initial begin
    period_ns = 6.667;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 40.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         ch_rx_valid;
  logic         ch_rx_ready;
  logic [319:0] ch_rx_data;
  logic [19:0]  ch_rx_erase;
  logic         ch_rx_scrub;
  logic         ch_tx_valid;
  logic         ch_tx_ready;
  logic [319:0] ch_tx_data;
  logic         ch_tx_scrub;
  logic         ch_cmd_valid;
  logic         ch_cmd_ready;
  logic         ch_cmd_write;
  logic         ch_cmd_last;
  logic [23:0]  ch_cmd_addr;
  logic [4:0]   ch_cmd_beats;
  logic [1:0]   bank_wr_valid;
  logic [9:0]   bank_wr_queue;
  logic [255:0] bank_wr_data;
  logic [1:0]   bank_wr_flag;
  logic [1:0]   bank_wr_credit;
  logic [1:0]   bank_rd_valid;
  logic [9:0]   bank_rd_queue;
  logic [1:0]   bank_rd_credit;
  logic [1:0]   bank_rsp_valid;
  logic [1:0]   bank_rsp_empty;
  logic [255:0] bank_rsp_data;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [8:0]   scan_out;

  rs_codec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_id        (chan_id),
    .ch_rx_valid    (ch_rx_valid),
    .ch_rx_ready    (ch_rx_ready),
    .ch_rx_data     (ch_rx_data),
    .ch_rx_erase    (ch_rx_erase),
    .ch_rx_scrub    (ch_rx_scrub),
    .ch_tx_valid    (ch_tx_valid),
    .ch_tx_ready    (ch_tx_ready),
    .ch_tx_data     (ch_tx_data),
    .ch_tx_scrub    (ch_tx_scrub),
    .ch_cmd_valid   (ch_cmd_valid),
    .ch_cmd_ready   (ch_cmd_ready),
    .ch_cmd_write   (ch_cmd_write),
    .ch_cmd_last    (ch_cmd_last),
    .ch_cmd_addr    (ch_cmd_addr),
    .ch_cmd_beats   (ch_cmd_beats),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_queue  (bank_wr_queue),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_flag   (bank_wr_flag),
    .bank_wr_credit (bank_wr_credit),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_queue  (bank_rd_queue),
    .bank_rd_credit (bank_rd_credit),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_empty (bank_rsp_empty),
    .bank_rsp_data  (bank_rsp_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // MODELS OF THE TOP AND THE MEMORY SEQUENCER
  rs_codec_bank_model bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_queue  (bank_wr_queue),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_flag   (bank_wr_flag),
    .bank_wr_credit (bank_wr_credit),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_queue  (bank_rd_queue),
    .bank_rd_credit (bank_rd_credit),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_empty (bank_rsp_empty),
    .bank_rsp_data  (bank_rsp_data)
  );

  rs_codec_sequencer_model seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .ch_rx_valid  (ch_rx_valid),
    .ch_rx_ready  (ch_rx_ready),
    .ch_rx_data   (ch_rx_data),
    .ch_rx_erase  (ch_rx_erase),
    .ch_rx_scrub  (ch_rx_scrub),
    .ch_tx_valid  (ch_tx_valid),
    .ch_tx_ready  (ch_tx_ready),
    .ch_tx_data   (ch_tx_data),
    .ch_tx_scrub  (ch_tx_scrub),
    .ch_cmd_valid (ch_cmd_valid),
    .ch_cmd_ready (ch_cmd_ready),
    .ch_cmd_write (ch_cmd_write),
    .ch_cmd_last  (ch_cmd_last),
    .ch_cmd_addr  (ch_cmd_addr),
    .ch_cmd_beats (ch_cmd_beats)
  );

  rs_codec_ring_model ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // BENCH STATE
  string test;
  int seed;
  int lanes;
  int errors;
  int pushes_checked;
  logic [31:0] random_state;
  longint cycle;
  int edges_since_release;
  int handshake_errors;
  int handshake_done;
  bit waiting_ready;
  int first_cycle_accepts;

  logic [319:0] decode_beat [$];
  logic [19:0]  decode_erase [$];
  logic [255:0] decode_payload [$];
  logic [1:0]   decode_corrected [$];
  logic [1:0]   decode_uncorrectable [$];
  int           decode_class [$];
  string        class_name [$];
  logic [255:0] encode_payload [$];
  logic [319:0] encode_result [$];

  function automatic void error(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int draw(int range);
    return int'(next_random(random_state) % 32'(range));
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // VECTORS
  function automatic void load_vectors();
    int fd;
    string line;
    logic [319:0] beat;
    logic [19:0] erase;
    logic [255:0] payload;
    logic [1:0] corrected;
    logic [1:0] uncorrectable;
    int current_class;
    string pending;
    current_class = -1;
    pending = "";
    fd = $fopen("tests/cases/rs_decode.hex", "r");
    if (fd == 0) begin
      error("cannot open tests/cases/rs_decode.hex");
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        pending = line.substr(3, line.len() - 2);
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h", beat, erase, payload, corrected, uncorrectable) == 5) begin
        if (pending != "") begin
          class_name.push_back(pending);
          current_class = class_name.size() - 1;
          pending = "";
        end
        decode_beat.push_back(beat);
        decode_erase.push_back(erase);
        decode_payload.push_back(payload);
        decode_corrected.push_back(corrected);
        decode_uncorrectable.push_back(uncorrectable);
        decode_class.push_back(current_class);
      end
    end
    $fclose(fd);

    fd = $fopen("tests/cases/rs_encode.hex", "r");
    if (fd == 0) begin
      error("cannot open tests/cases/rs_encode.hex");
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h", payload, beat) == 2) begin
        encode_payload.push_back(payload);
        encode_result.push_back(beat);
      end
    end
    $fclose(fd);
    $display("vectors: %0d decode in %0d classes, %0d encode", decode_beat.size(), class_name.size(),
             encode_payload.size());
    if (decode_beat.size() < 1000 || encode_payload.size() < 100)
      error("vector files are short");

    // The bench's own encoder predicts rewrites, so it must agree with the model first
    foreach (encode_payload[i])
      if (encode_beat(encode_payload[i]) !== encode_result[i])
        error($sformatf("bench encoder differs from encode vector %0d", i));
  endfunction

  function automatic beat_t vector_beat(int index);
    beat_t beat;
    beat.data = decode_beat[index];
    beat.erase = decode_erase[index];
    beat.scrub = 1'b0;
    beat.payload = decode_payload[index];
    beat.corrected = decode_corrected[index];
    beat.uncorrectable = decode_uncorrectable[index];
    beat.tag = 32'(index);
    return beat;
  endfunction

  function automatic string describe(logic [31:0] tag);
    int index;
    int number;
    if (tag[31:16] == 16'hffff)
      return $sformatf("zero beat at 0x%0h", tag[15:0]);
    if (tag[31:28] == 4'h8)
      return $sformatf("constructed beat %0d", tag[27:0]);
    index = int'(tag);
    if (index >= decode_class.size())
      return $sformatf("vector %0d", index);
    number = decode_class[index];
    if (number < 0)
      return $sformatf("vector %0d", index);
    return $sformatf("vector %0d (%s)", index, class_name[number]);
  endfunction

  // CONSTRUCTED BEATS
  // Beats from encode vectors with erasures and errors. Inside the radius the outcome is certain, and
  // beyond four erasures every codeword is flagged and keeps its received payload.
  int constructed;

  function automatic beat_t construct(int index, int erasures, int errors_a, int errors_b);
    beat_t beat;
    logic [19:0] used;
    logic [15:0] value;
    int device;
    int lane;
    beat = '0;
    beat.data = encode_result[index % encode_result.size()];
    beat.payload = encode_payload[index % encode_payload.size()];
    beat.tag = 32'h8000_0000 | 32'(constructed++);
    used = '0;
    for (int k = 0; k < erasures + errors_a + errors_b; k++) begin
      device = draw(20);
      while (used[device])
        device = (device + 1) % 20;
      used[device] = 1'b1;
      if (k < erasures) begin
        // A failed device returns anything, its own symbol included
        value = 16'(draw(65536));
        beat.erase[device] = 1'b1;
        if (value[7:0] != beat.data[16*device +: 8])
          beat.corrected[0] = 1'b1;
        if (value[15:8] != beat.data[16*device + 8 +: 8])
          beat.corrected[1] = 1'b1;
        beat.data[16*device +: 16] = value;
      end else begin
        lane = k < erasures + errors_a ? 0 : 1;
        beat.data[16*device + 8*lane +: 8] ^= 8'(1 + draw(255));
        beat.corrected[lane] = 1'b1;
      end
    end
    if (erasures > 4) begin
      beat.corrected = 2'b00;
      beat.uncorrectable = 2'b11;
      beat.payload = raw_payload(beat.data);
    end
    return beat;
  endfunction

  // PUSH CHECKER
  // Main-queue and scrub-queue pushes are each checked in transfer order. A scrub push may pass one
  // playback push only, the beat taken after its own burst's read command was accepted, and that held
  // payload must then wait until every scrub push of the burst on both lanes has its credit back.
  int pushes_seen [2];             // pushes launched on each lane since the last reset
  int last_scrub_push [int][int];  // per lane and burst, push number of its latest scrub push
  int held_passes;                 // scrub pushes that went ahead of a held playback payload
  int held_releases;

  initial begin
    pushes_seen = '{0, 0};
    held_passes = 0;
    held_releases = 0;
  end

  always @(negedge rst_n) begin
    pushes_seen = '{0, 0};
    last_scrub_push.delete();
  end

  // The expected entry that a push answers: the first of its stream, told apart by queue, else by payload
  function automatic int match_push(int lane, push_t got);
    int main;
    int scrub;
    main = -1;
    scrub = -1;
    foreach (seq.expect_push[lane][i]) begin
      if (main < 0 && !seq.expect_push[lane][i].scrub)
        main = i;
      if (scrub < 0 && seq.expect_push[lane][i].scrub)
        scrub = i;
    end
    if (main < 0 || scrub < 0)
      return main < 0 ? scrub : main;
    if (got.queue != seq.expect_push[lane][main].queue && got.queue == seq.expect_push[lane][scrub].queue)
      return scrub;
    if (got.queue == seq.expect_push[lane][main].queue && got.queue != seq.expect_push[lane][scrub].queue)
      return main;
    if (got.data != seq.expect_push[lane][main].data && got.data == seq.expect_push[lane][scrub].data)
      return scrub;
    return main < scrub ? main : scrub;
  endfunction

  function automatic void check_order(int lane, int pick, push_t want, push_t got, int number);
    int passed;
    int last;
    passed = 0;
    for (int i = 0; i < pick; i++) begin
      if (want.scrub && !seq.expect_push[lane][i].scrub) begin
        passed++;
        if (!seq.expect_push[lane][i].ahead || seq.expect_push[lane][i].burst != want.burst)
          error($sformatf("lane %0d scrub push of %s went ahead of %s, which is not the playback beat taken at its burst's acceptance",
                          lane, describe(want.tag), describe(seq.expect_push[lane][i].tag)));
        seq.expect_push[lane][i].passed = 1'b1;
      end
      if (!want.scrub && seq.expect_push[lane][i].scrub)
        error($sformatf("lane %0d playback push of %s went ahead of the scrub beat %s", lane, describe(want.tag),
                        describe(seq.expect_push[lane][i].tag)));
    end
    if (passed > 1)
      error($sformatf("lane %0d scrub push of %s went ahead of %0d playback pushes", lane, describe(want.tag), passed));
    if (passed > 0)
      held_passes++;
    if (want.scrub)
      last_scrub_push[lane][int'(want.burst)] = number;

    // A held payload goes once every scrub push of its burst has its credit back
    if (!want.scrub && want.passed) begin
      held_releases++;
      for (int l = 0; l < 2; l++) begin
        foreach (seq.expect_push[l][i])
          if (seq.expect_push[l][i].scrub && seq.expect_push[l][i].burst == want.burst) begin
            error($sformatf("lane %0d held payload of %s pushed before the scrub push of %s on lane %0d", lane,
                            describe(want.tag), describe(seq.expect_push[l][i].tag), l));
            break;
          end
        if (!last_scrub_push[l].exists(int'(want.burst)))
          continue;
        last = last_scrub_push[l][int'(want.burst)];
        if (bank.credit_log[l].size() <= last || bank.credit_log[l][last] + 2 > longint'(got.cycle))
          error($sformatf("lane %0d held payload of %s pushed in cycle %0d, before lane %0d's last scrub push of its burst had its credit back",
                          lane, describe(want.tag), got.cycle, l));
      end
    end
  endfunction

  function automatic void check_pushes();
    push_t got;
    push_t want;
    int lane;
    int pick;
    forever begin
      // pushes of both lanes in launch order, so that a release is judged against both lanes' pushes
      lane = -1;
      for (int l = 0; l < 2; l++)
        if (bank.write_log[l].size() != 0 && (lane < 0 || bank.write_log[l][0].cycle < bank.write_log[lane][0].cycle))
          lane = l;
      if (lane < 0)
        break;
      got = bank.write_log[lane].pop_front();
      pushes_seen[lane]++;
      if (seq.expect_push[lane].size() == 0) begin
        error($sformatf("lane %0d push to queue %0d with no decoded beat left", lane, got.queue));
        continue;
      end
      pick = match_push(lane, got);
      want = seq.expect_push[lane][pick];
      check_order(lane, pick, want, got, pushes_seen[lane] - 1);
      seq.expect_push[lane].delete(pick);
      pushes_checked++;
      if (want.scrub)
        seq.scrub_pushed(lane, longint'(got.cycle));
      if (got.queue != want.queue)
        error($sformatf("lane %0d push of %s to queue %0d, expected %0d", lane, describe(want.tag), got.queue,
                        want.queue));
      if (got.data != want.data)
        error($sformatf("lane %0d payload of %s: got %h expected %h", lane, describe(want.tag), got.data,
                        want.data));
      if (!want.scrub && got.flag != want.flag)
        error($sformatf("lane %0d flag of %s: got %b expected %b", lane, describe(want.tag), got.flag,
                        want.flag));
    end
  endfunction

  always @(negedge clk)
    if (rst_n)
      check_pushes();

  // RESETS
  // Every assertion lands between clock edges, at a random fraction of the period
  task automatic core_reset(real length_ns);
    #(period_ns * (0.1 + 0.8 * real'(draw(1000)) / 1000.0));
    check_pushes();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    #(ring_period_ns * (0.1 + 0.8 * real'(draw(1000)) / 1000.0));
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(real length_ns);
    #(period_ns * (0.1 + 0.8 * real'(draw(1000)) / 1000.0));
    check_pushes();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // First ring cycle in which a packet may start after ring_rst_n rises
  task automatic ring_ready();
    repeat (2) @(posedge ring_clk);
  endtask

  // REGISTER ACCESS
  logic [7:0] ring_answer [4];
  bit ring_lost;
  logic [7:0] ring_status;
  logic [7:0] ring_data;

  task automatic ring_call(int call, int op, int hop, logic [7:0] addr, logic [7:0] data, bit allow_error = 0);
    ring_wait(ring.submit(call, op, hop, addr, data, allow_error));
  endtask

  task automatic ring_wait(int ticket);
    while (ring.completed < ticket)
      @(posedge ring_clk);
    {ring_answer[0], ring_answer[1], ring_answer[2], ring_answer[3]} = ring.results[ticket].answer;
    ring_lost = ring.results[ticket].lost;
    ring_status = ring.results[ticket].status;
    ring_data = ring.results[ticket].data;
    ring.results.delete(ticket);
  endtask

  task automatic ring_packet(int op, int hop, logic [7:0] addr, logic [7:0] data);
    ring_call(0, op, hop, addr, data);
  endtask

  task automatic ring_poll(bit allow_error = 0);
    ring_call(3, 0, 0, 8'h00, 8'h00, allow_error);
  endtask

  task automatic write_register(logic [7:0] addr, int value);
    ring_call(1, 2, 0, addr, 8'(value));
    case (addr)
      MAIN_Q0:     seq.main_queue[0] = value & 31;
      MAIN_Q1:     seq.main_queue[1] = value & 31;
      SCRUB_Q0:    seq.scrub_queue[0] = value & 31;
      SCRUB_Q1:    seq.scrub_queue[1] = value & 31;
      SCRUB_BEATS: seq.scrub_beats = (value & 31) == 0 ? 1 : (value & 31) > 16 ? 16 : value & 31;
      default: ;
    endcase
  endtask

  task automatic read_register(logic [7:0] addr, output logic [7:0] value);
    ring_call(2, 1, 0, addr, 8'h00);
    value = ring_data;
  endtask

  task automatic expect_register(logic [7:0] addr, int expected, string what);
    logic [7:0] value;
    read_register(addr, value);
    if (value != 8'(expected))
      error($sformatf("%s: register 0x%02x reads 0x%02x, expected 0x%02x", what, addr, value, expected));
  endtask

  task automatic write_address(logic [7:0] addr, int value);
    for (int i = 0; i < 3; i++)
      write_register(addr + 8'(i), (value >> (8 * i)) & 255);
  endtask

  task automatic set_failed(logic [19:0] mask);
    write_register(FAILED0, int'(mask[7:0]));
    write_register(FAILED1, int'(mask[15:8]));
    write_register(FAILED2, int'(mask[19:16]));
  endtask

  task automatic set_scrub(int rate, int beats, int start, int stop);
    write_register(SCRUB_RATE, rate);
    write_register(SCRUB_BEATS, beats);
    write_address(SCRUB_START, start);
    write_address(SCRUB_END, stop);
    seq.scrub_start = start;
    seq.scrub_end = stop;
  endtask

  task automatic clear_counters();
    for (logic [7:0] a = CORRECTED; a <= EMPTY; a++)
      write_register(a, 0);
  endtask

  // Mirrors of the register defaults after rst_n
  task automatic default_mirrors();
    int main_queue [4][2];
    int scrub_queue [4][2];
    main_queue  = '{'{0, 4}, '{8, 12}, '{2, 6}, '{10, 14}};
    scrub_queue = '{'{1, 5}, '{9, 13}, '{3, 7}, '{11, 15}};
    seq.main_queue[0] = main_queue[chan_id][0];
    seq.main_queue[1] = main_queue[chan_id][1];
    seq.scrub_queue[0] = scrub_queue[chan_id][0];
    seq.scrub_queue[1] = scrub_queue[chan_id][1];
    seq.scrub_beats = 16;
    seq.scrub_start = 0;
    seq.scrub_end = 'h100;
    seq.failed_mask = '0;
  endtask

  function automatic int default_scrub_queue(int lane);
    int scrub_queue [4][2];
    scrub_queue = '{'{1, 5}, '{9, 13}, '{3, 7}, '{11, 15}};
    return scrub_queue[chan_id][lane];
  endfunction

  // Main queues of both lanes take host-in pushes and feed the read lanes
  function automatic void record_queues();
    for (int l = 0; l < 2; l++) begin
      bank.producer[seq.main_queue[l]] = HOST_IN_REQUESTER + int'(chan_id >= 2);
      bank.consumer[seq.main_queue[l]] = 8 + 2 * int'(chan_id) + l;
    end
  endfunction

  function automatic void host_pair(logic [255:0] payload, logic [319:0] beat, int tag);
    beat_t expected;
    expected = '0;
    expected.data = beat;
    expected.payload = payload;
    expected.tag = 32'(tag);
    bank.host_push(seq.main_queue[0], payload[127:0], 32'(tag));
    bank.host_push(seq.main_queue[1], payload[255:128], 32'(tag));
    seq.record_expect.push_back(expected);
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Until every queued beat has been accepted and pushed
  task automatic wait_decoded(int limit, string what);
    int waited;
    waited = 0;
    while ((seq.playback.size() != 0 || seq.scrub_stream.size() != 0 || seq.current_valid
            || seq.expect_push[0].size() != 0 || seq.expect_push[1].size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    if (waited >= limit)
      error($sformatf("%s: %0d beats waiting and %0d/%0d pushes missing after %0d cycles", what,
                      seq.playback.size(), seq.expect_push[0].size(), seq.expect_push[1].size(), limit));
  endtask

  task automatic wait_records(int limit, string what);
    int waited;
    waited = 0;
    while (seq.record_expect.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("%s: %0d record beats missing after %0d cycles", what, seq.record_expect.size(), limit));
  endtask

  task automatic wait_closes(int count, int limit, string what);
    int target;
    int waited;
    target = seq.closes + count;
    waited = 0;
    while (seq.closes < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("%s: %0d of %0d scrub bursts closed after %0d cycles", what, count - (target - seq.closes),
                      count, limit));
  endtask

  // Until no burst is open and the last rewrite beat has left
  task automatic wait_burst_idle(int limit, string what);
    int waited;
    waited = 0;
    while ((seq.burst_open || seq.burst_quiet || seq.operations.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("%s: scrub burst at 0x%06x still open after %0d cycles", what, seq.burst_addr, limit));
  endtask

  // Until a read burst has been accepted after the given count of reads
  task automatic wait_reads(int count, int limit, string what);
    int target;
    int waited;
    target = count + 1;
    waited = 0;
    while (seq.reads < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("%s: no read burst after %0d cycles", what, limit));
  endtask

  // Until every beat of the scrub window has been read the given number of times
  task automatic wait_window_reads(int times, int limit, string what);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      repeat (16) @(posedge clk);
      waited += 16;
      done = 1;
      for (int a = WINDOW; a < WINDOW + WINDOW_BEATS; a++)
        if (!seq.read_count.exists(a) || seq.read_count[a] < times)
          done = 0;
    end
    if (!done)
      error($sformatf("%s: window not read %0d times after %0d cycles", what, times, limit));
  endtask

  task automatic stop_scrub(string what);
    write_register(CTRL, 0);
    wait_burst_idle(4000, what);
    wait_cycles(100);
    wait_burst_idle(4000, what);
  endtask

  // SCRUB WINDOW CONTENTS
  // Beat i of the window: 0-3 clean; 4-7 one error in codeword B (DR1); 8-11 one uncorrectable and one
  // corrected beat (DR7); 12-15 uncorrectable; 16-19 erasures and errors in both codewords; 20-31 vectors
  function automatic beat_t window_beat(int i, int vector_base);
    int erasures;
    int errors_a;
    int errors_b;
    if (i >= 20)
      return vector_beat((vector_base + 7 * i) % decode_beat.size());
    erasures = 0;
    errors_a = 0;
    errors_b = 0;
    if (i == 5)
      errors_b = 1;
    if (i == 8)
      erasures = 5;
    if (i == 10)
      errors_a = 2;
    if (i >= 12 && i < 16)
      erasures = i - 7;
    if (i >= 16) begin
      erasures = 2;
      errors_a = 1;
      errors_b = 1;
    end
    return construct(vector_base + i, erasures, errors_a, errors_b);
  endfunction

  // Window contents are built once, because the simulator copies a function into every place that calls it
  localparam int VARIANTS = 8;
  beat_t window_pool [VARIANTS][WINDOW_BEATS];
  beat_t corrupt_pool [VARIANTS][WINDOW_BEATS];

  function automatic void build_pools();
    for (int v = 0; v < VARIANTS; v++)
      for (int i = 0; i < WINDOW_BEATS; i++) begin
        window_pool[v][i] = window_beat(i, 200 + 150 * v);
        corrupt_pool[v][i] = construct(100 + 40 * v + i, 1, i % 2, 1 - i % 2);
      end
  endfunction

  function automatic void fill_window(int variant);
    seq.memory.delete();
    for (int i = 0; i < WINDOW_BEATS; i++)
      seq.memory[WINDOW + i] = window_pool[variant % VARIANTS][i];
  endfunction

  // One correctable error and one erasure at every step-th beat of a range
  function automatic void corrupt(int first, int count, int step);
    for (int a = first; a < first + count; a += step)
      if (a >= WINDOW && a < WINDOW + WINDOW_BEATS)
        seq.memory[a] = corrupt_pool[(a + step) % VARIANTS][a - WINDOW];
  endfunction

  // ====================================================================================
  // WORKLOAD
  // Beats per 100 cycles from the intervals between the first and the last beat of a burst
  function automatic int interval_rate(int count, longint first, longint last);
    if (count < 2 || last <= first)
      return 0;
    return int'(longint'(count - 1) * 100 / (last - first));
  endfunction

  // Playback with rx valid held high and queues deep enough never to fill, then record from full main
  // queues with tx_ready held high
  task automatic run_workload();
    int beats;
    int pairs;
    int expected_corrected;
    int expected_uncorrectable;
    int playback_rate;
    int record_rate;
    int rate;
    int window;
    beats = 480;
    pairs = 224;
    for (int q = 0; q < 20; q++)
      bank.capacity[q] = 1 << 20;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    for (int i = 0; i < beats; i++) begin
      seq.playback.push_back(vector_beat((i * 4) % decode_beat.size()));
      expected_corrected += popcount20({18'd0, decode_corrected[(i * 4) % decode_beat.size()]});
      expected_uncorrectable += popcount20({18'd0, decode_uncorrectable[(i * 4) % decode_beat.size()]});
    end
    seq.accept_count = 0;
    seq.measure = 1;
    wait_decoded(4 * beats, "workload");
    seq.measure = 0;

    window = int'(seq.accept_last - seq.accept_first) + 1;
    playback_rate = interval_rate(seq.accept_count, seq.accept_first, seq.accept_last);
    $display("workload: %0d playback beats accepted in %0d cycles, %0d per 100 cycles", seq.accept_count, window,
             playback_rate);
    if (seq.accept_count != beats)
      error($sformatf("workload accepted %0d of %0d beats", seq.accept_count, beats));

    expect_register(CORRECTED, expected_corrected > 255 ? 255 : expected_corrected, "CORRECTED saturates");
    expect_register(UNCORR, expected_uncorrectable > 255 ? 255 : expected_uncorrectable, "UNCORR saturates");
    write_register(CORRECTED, 8'h5a);
    expect_register(CORRECTED, 0, "CORRECTED cleared by a write");
    expect_register(UNCORR, expected_uncorrectable > 255 ? 255 : expected_uncorrectable, "UNCORR kept");

    // Record burst: every pair is queued before the record enable
    record_queues();
    for (int l = 0; l < 2; l++)
      bank.store[seq.main_queue[l]].delete();
    for (int i = 0; i < pairs; i++) begin
      bank.preload(seq.main_queue[0], encode_payload[i][127:0], 32'(i));
      bank.preload(seq.main_queue[1], encode_payload[i][255:128], 32'(i));
      seq.record_expect.push_back('{data: encode_result[i], erase: '0, scrub: 1'b0, payload: encode_payload[i],
                                    corrected: '0, uncorrectable: '0, tag: 32'(i)});
    end
    seq.tx_drop_pct = 0;
    seq.execute_pct = 100;
    seq.tx_count = 0;
    seq.tx_measure = 1;
    write_register(CTRL, 2);
    wait_records(8 * pairs, "workload record");
    seq.tx_measure = 0;
    write_register(CTRL, 0);
    record_rate = interval_rate(seq.tx_count, seq.tx_first, seq.tx_last);
    $display("workload: %0d record beats sent in %0d cycles, %0d per 100 cycles", seq.tx_count,
             int'(seq.tx_last - seq.tx_first) + 1, record_rate);
    if (seq.tx_count != pairs)
      error($sformatf("workload sent %0d of %0d record beats", seq.tx_count, pairs));

    rate = playback_rate < record_rate ? playback_rate : record_rate;
    $display("FIGURE channel_beat_rate_pct %0d", rate);
    $display("FIGURE cycles %0d", window);
    if (rate < 50 * lanes)
      error($sformatf("beat rate %0d per 100 cycles at %0d lanes, %0d expected", rate, lanes, 50 * lanes));
  endtask

  // ====================================================================================
  // DECODE SWEEP
  task automatic send_chunk(int first, int count, string what);
    beat_t beat;
    int corrected;
    int uncorrectable;
    corrected = 0;
    uncorrectable = 0;
    for (int i = first; i < first + count && i < decode_beat.size(); i++) begin
      beat = vector_beat(i);
      corrected += popcount20({18'd0, beat.corrected});
      uncorrectable += popcount20({18'd0, beat.uncorrectable});
      seq.playback.push_back(beat);
    end
    wait_decoded(40 * count + 2000, what);
    expect_register(CORRECTED, corrected, $sformatf("%s, corrected codewords", what));
    expect_register(UNCORR, uncorrectable, $sformatf("%s, uncorrectable codewords", what));
    write_register(CORRECTED, 0);
    write_register(UNCORR, 0);
  endtask

  // Beats whose erasure set holds one device, with that device in the failed-device mask
  task automatic send_failed(int device);
    beat_t beat;
    int corrected;
    int uncorrectable;
    int count;
    set_failed(20'(1) << device);
    seq.failed_mask = '0;
    corrected = 0;
    uncorrectable = 0;
    count = 0;
    foreach (decode_beat[i]) begin
      if (!decode_erase[i][device] || count >= 60)
        continue;
      beat = vector_beat(i);
      // Half of the beats also flag the failed device per beat, which must change nothing
      if (count % 2 == 0)
        beat.erase[device] = 1'b0;
      corrected += popcount20({18'd0, beat.corrected});
      uncorrectable += popcount20({18'd0, beat.uncorrectable});
      seq.playback.push_back(beat);
      count++;
    end
    wait_decoded(40 * count + 2000, $sformatf("failed device %0d", device));
    expect_register(CORRECTED, corrected, $sformatf("failed device %0d, corrected codewords", device));
    expect_register(UNCORR, uncorrectable, $sformatf("failed device %0d, uncorrectable codewords", device));
    write_register(CORRECTED, 0);
    write_register(UNCORR, 0);
    set_failed('0);
  endtask

  task automatic run_decode();
    int chunk;
    bank.stall_pct = 15;
    bank.credit_delay_max = 3;
    bank.drain_pct = 80;
    for (int l = 0; l < 2; l++) begin
      bank.capacity[seq.main_queue[l]] = 48;
      bank.drain[seq.main_queue[l]] = 1;
    end
    seq.gap_pct = 20;
    chunk = 100;
    for (int first = 0; first < decode_beat.size(); first += chunk) begin
      if (first == 1000) begin
        // Bursts of back-pressure: the main queues fill and rx_ready must fall
        bank.drain_pct = 30;
        seq.gap_pct = 0;
      end
      if (first == 1500) begin
        bank.drain_pct = 90;
        seq.gap_pct = 40;
      end
      send_chunk(first, chunk, $sformatf("vectors %0d to %0d", first, first + chunk - 1));
    end
    send_failed(5);
    send_failed(11);
    send_failed(18);
    $display("decode: %0d pushes checked, write ingress peak %0d and %0d, rx_ready low under valid in %0d cycles",
             pushes_checked, bank.max_ingress[0], bank.max_ingress[1], seq.stall_cycles);
    if (seq.stall_cycles == 0)
      error("decode sweep never back-pressured device-in");
  endtask

  // ====================================================================================
  // RECORD
  task automatic run_record();
    int sent;
    int total;
    record_queues();
    bank.stall_pct = 15;
    bank.credit_delay_max = 2;
    bank.response_delay_max = 3;
    seq.buffer_depth = 4;
    seq.execute_pct = 60;
    seq.tx_drop_pct = 25;
    seq.tx_run_max = 16;
    write_register(CTRL, 2);
    total = encode_payload.size();
    sent = 0;
    while (sent < total) begin
      // Lane 0 sometimes leads by a long time, so lane 1 pops come back empty
      if (draw(8) == 0) begin
        bank.host_push(seq.main_queue[0], encode_payload[sent][127:0], 32'(sent));
        wait_cycles(20 + draw(60));
        bank.host_push(seq.main_queue[1], encode_payload[sent][255:128], 32'(sent));
        seq.record_expect.push_back('{data: encode_result[sent], erase: '0, scrub: 1'b0,
                                      payload: encode_payload[sent], corrected: '0, uncorrectable: '0,
                                      tag: 32'(sent)});
      end else
        host_pair(encode_payload[sent], encode_result[sent], sent);
      sent++;
      if (draw(4) == 0)
        wait_cycles(draw(40));
    end
    wait_records(40 * total, "record");
    wait_cycles(50);
    if (seq.record_beats != total)
      error($sformatf("record sent %0d beats for %0d pairs", seq.record_beats, total));
    $display("record: %0d beats, %0d and %0d empty responses, tx_ready low on %0d%% of cycles",
             seq.record_beats, bank.empty_responses[0], bank.empty_responses[1], seq.tx_drop_pct);
    if (bank.empty_responses[0] + bank.empty_responses[1] == 0)
      error("record run produced no empty response");
    expect_register(EMPTY, 0, "record pops do not count as scrub empties");
    write_register(CTRL, 0);

    // Pop credits returned late, so the credits bound the pops
    wait_cycles(100);
    bank.stall_pct = 0;
    bank.credit_delay_max = 0;
    bank.response_delay_max = 0;
    bank.read_credit_delay = 12;
    seq.execute_pct = 100;
    seq.tx_drop_pct = 0;
    for (int i = 0; i < 64; i++)
      host_pair(encode_payload[i], encode_result[i], total + i);
    wait_cycles(200);
    late_pops = 0;
    timed_pulses = 0;
    credit_timing = 1;
    write_register(CTRL, 2);
    wait_records(4000, "record bound by pop credits");
    credit_timing = 0;
    write_register(CTRL, 0);
    bank.read_credit_delay = 0;
    $display("record: %0d credit pulses to lanes without a stored credit, %0d pops later than the next cycle",
             timed_pulses, late_pops);
    if (timed_pulses < 20)
      error($sformatf("only %0d credit pulses reached a lane without a stored credit", timed_pulses));
    if (late_pops != 0)
      error($sformatf("%0d pops waited longer than one cycle after their captured credit", late_pops));
  endtask

  // POP CREDIT TIMING
  // A read lane that has spent its credits counts a captured credit at once, so with pops waiting its
  // next pop is launched in the cycle after the pulse.
  bit credit_timing;
  int pops_owed [2];
  longint pop_due [2];
  int late_pops;
  int timed_pulses;

  initial begin
    credit_timing = 0;
    pops_owed = '{0, 0};
    pop_due = '{-1, -1};
  end

  always @(posedge clk)
    if (!rst_n) begin
      pops_owed = '{0, 0};
      pop_due = '{-1, -1};
    end else
      for (int l = 0; l < 2; l++) begin
        if (pop_due[l] == cycle && !bank_rd_valid[l])
          late_pops++;
        if (pop_due[l] <= cycle)
          pop_due[l] = -1;
        if (bank_rd_credit[l]) begin
          if (credit_timing && pops_owed[l] == LANE_CREDITS && bank.store[seq.main_queue[0]].size() > 2
              && bank.store[seq.main_queue[1]].size() > 2) begin
            pop_due[l] = cycle + 2;
            timed_pulses++;
          end
          pops_owed[l]--;
        end
        if (bank_rd_valid[l])
          pops_owed[l]++;
      end

  // ====================================================================================
  // SCRUB
  task automatic configure_scrub(int enable_bits);
    set_scrub(0, 4, WINDOW, WINDOW + WINDOW_BEATS);
    write_register(CTRL, enable_bits);
  endtask

  function automatic bit main_push_waiting();
    foreach (bank.ingress[0][k])
      if (int'(bank.ingress[0][k].queue) == seq.main_queue[0])
        return 1;
    return 0;
  endfunction

  task automatic run_scrub();
    int previous;
    int rewrites;
    int held;
    int interrupted;
    int scrub_pops;
    int full_waits;
    int reads;
    fill_window(0);
    seq.buffer_depth = 3;
    seq.execute_pct = 70;
    seq.tx_drop_pct = 20;
    seq.tx_run_max = 12;
    seq.cmd_drop_pct = 20;
    seq.gap_pct = 10;
    bank.stall_pct = 10;
    bank.credit_delay_max = 2;
    bank.response_delay_max = 2;
    for (int l = 0; l < 2; l++)
      bank.drain[seq.main_queue[l]] = 1;
    bank.drain_pct = 60;
    configure_scrub(1);

    // Two passes over the window with playback beside it, from a sequencer that takes back a playback
    // beat offered when it accepts a read burst
    seq.withdraw_at_read = 1;
    for (int i = 0; i < 120; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    seq.read_count.delete();
    wait_window_reads(2, 60000, "scrub passes");
    wait_burst_idle(4000, "scrub passes");
    wait_decoded(4000, "scrub playback");
    rewrites = seq.rewrites;
    stop_scrub("scrub passes");
    seq.withdraw_at_read = 0;
    expect_register(BURSTS, seq.closes, "BURSTS");
    expect_register(REWRITES, seq.rewrites, "REWRITES");
    expect_register(EMPTY, 0, "EMPTY");
    foreach (seq.memory[a])
      if (seq.memory[a].corrected != 2'b00 && seq.memory[a].uncorrectable == 2'b00)
        error($sformatf("beat 0x%06x still holds an error after two passes", a));
    $display("scrub: %0d bursts, %0d zero-beat closes, %0d rewrites", seq.closes, seq.zero_closes, seq.rewrites);
    clear_counters();

    // DR6: a playback push waits behind a full playback queue when the scrub interval ends. The read
    // burst must wait until that push has its credit back, so that no scrub push can queue behind it.
    fill_window(1);
    corrupt(WINDOW, WINDOW_BEATS, 1);
    seq.gap_pct = 0;
    bank.drain[seq.main_queue[0]] = 0;
    bank.fill(seq.main_queue[0], bank.capacity[seq.main_queue[0]] - bank.store[seq.main_queue[0]].size());
    for (int i = 0; i < 3; i++)
      seq.playback.push_back(vector_beat(i));
    for (int i = 0; i < 400 && !main_push_waiting(); i++)
      @(posedge clk);
    previous = seq.reads;
    scrub_pops = bank.read_requests[seq.scrub_queue[0]] + bank.read_requests[seq.scrub_queue[1]];
    write_register(CTRL, 1);
    held = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (main_push_waiting())
        held++;
    end
    $display("scrub: DR6 playback push waited %0d cycles behind the full playback queue", held);
    if (held < 400)
      error($sformatf("DR6 case held a playback push behind the full playback queue for %0d of 400 cycles", held));
    if (seq.reads != previous)
      error("read burst sent while a playback push waits behind a full playback queue");
    if (bank.read_requests[seq.scrub_queue[0]] + bank.read_requests[seq.scrub_queue[1]] != scrub_pops)
      error("scrub queues popped while a playback push waits behind a full playback queue");
    bank.drain[seq.main_queue[0]] = 1;
    wait_closes(1, 4000, "DR6 burst");
    stop_scrub("DR6");
    if (seq.rewrites == rewrites)
      error("DR6 burst rewrote nothing");
    expect_register(EMPTY, 0, "DR6 burst ends without an empty response");
    wait_decoded(4000, "DR6 playback");
    interrupted = 0;

    // DR5: a reset between the read burst and its rewrites
    for (int k = 0; k < 3; k++) begin
      fill_window(2 + k);
      corrupt(WINDOW, WINDOW_BEATS, 1);
      previous = seq.reads;
      configure_scrub(1);
      wait_reads(previous, 4000, "DR5 read");
      wait_cycles(draw(20 + 25 * k));
      if (seq.burst_open || seq.burst_quiet)
        interrupted++;
      core_reset(RESET_NS);
      default_mirrors();
      wait_cycles(5);
      expect_register(CTRL, 0, "CTRL after rst_n");
      configure_scrub(1);
      wait_closes(3, 8000, $sformatf("bursts after reset %0d", k));
      stop_scrub("DR5");
    end
    $display("scrub: %0d of 3 resets landed inside an open burst", interrupted);
    if (interrupted == 0)
      error("no reset landed inside an open scrub burst");

    // Bursts of the default length. Lane 0's scrub queue holds two entries, so its pushes wait for the
    // pops of the same burst, and lane 1's pushes wait six more cycles for their bank, so the two lanes'
    // credits come back at different times.
    fill_window(3);
    corrupt(WINDOW, WINDOW_BEATS, 3);
    rewrites = seq.rewrites;
    previous = seq.closes;
    full_waits = bank.full_waits[seq.scrub_queue[0]];
    bank.capacity[seq.scrub_queue[0]] = 2;
    bank.push_delay[1] = 6;
    set_scrub(0, 16, WINDOW, WINDOW + WINDOW_BEATS);
    write_register(CTRL, 1);
    wait_closes(2, 12000, "16-beat bursts");
    stop_scrub("16-beat bursts");
    bank.capacity[seq.scrub_queue[0]] = 128;
    bank.push_delay[1] = 0;
    full_waits = bank.full_waits[seq.scrub_queue[0]] - full_waits;
    $display("scrub: %0d bursts of 16 beats, %0d rewrites, lane 0 scrub pushes held by a full queue for %0d cycles",
             seq.closes - previous, seq.rewrites - rewrites, full_waits);
    if (seq.rewrites == rewrites)
      error("16-beat bursts rewrote nothing");
    if (full_waits == 0)
      error("16-beat bursts never filled the lane 0 scrub queue of two entries");
    expect_register(EMPTY, 0, "16-beat bursts through a small scrub queue");

    // Only the first beat of each burst is masked, and the memory sequencer holds the last beat back and
    // refuses commands until long after it. The rewrite goes out without last, and the zero-beat close
    // waits for the command port.
    seq.memory.delete();
    corrupt(WINDOW, WINDOW_BEATS, 4);
    seq.tail_delay = 60;
    rewrites = seq.rewrites;
    previous = seq.zero_closes;
    set_scrub(0, 4, WINDOW, WINDOW + WINDOW_BEATS);
    write_register(CTRL, 1);
    for (int k = 0; k < 2; k++) begin
      reads = seq.reads;
      wait_reads(reads, 4000, "bursts with a late last beat");
      seq.cmd_drop_pct = 100;
      for (int i = 0; i < 400 && (seq.tail_waiting || seq.scrub_owed != 0); i++)
        @(posedge clk);
      wait_cycles(50);
      seq.cmd_drop_pct = 20;
      wait_closes(1, 2000, "bursts with a late last beat");
    end
    stop_scrub("bursts with a late last beat");
    seq.tail_delay = 0;
    $display("scrub: %0d rewrites and %0d zero-beat closes in bursts with a late last beat", seq.rewrites - rewrites,
             seq.zero_closes - previous);
    if (seq.rewrites - rewrites < 2 || seq.zero_closes - previous < 2)
      error("bursts with a late last beat did not each end with a rewrite and a zero-beat close");
  endtask

  // ====================================================================================
  // SECOND-REVIEW CASES
  task automatic run_review();
    int previous;
    int total;
    int scrub_pops;
    int waited;
    int empties;
    int reads;
    logic [7:0] value;

    // Record beats must not sit in the sequencer's buffer while a burst waits for its rewrite
    fill_window(5);
    corrupt(WINDOW, WINDOW_BEATS, 3);
    record_queues();
    seq.buffer_depth = 2;
    seq.park_records = 1;
    seq.execute_pct = 50;
    seq.tx_drop_pct = 10;
    bank.stall_pct = 10;
    bank.credit_delay_max = 2;
    bank.response_delay_max = 2;
    // At SCRUB_RATE 0 a burst at one lane takes about as long as the interval, so record would wait for
    // the whole run
    set_scrub(1, 4, WINDOW, WINDOW + WINDOW_BEATS);
    write_register(CTRL, 3);
    total = 200;
    for (int i = 0; i < total; i++) begin
      host_pair(encode_payload[i % encode_payload.size()], encode_result[i % encode_result.size()], i);
      if (draw(3) == 0)
        wait_cycles(draw(30));
    end
    wait_records(60 * total, "record beside scrub");
    wait_closes(4, 20000, "scrub beside record");
    $display("review: %0d record beats beside %0d bursts and %0d rewrites", seq.record_beats, seq.closes,
             seq.rewrites);

    // Half a record pair: lane 1 is empty until long after a scrub interval
    wait_burst_idle(4000, "half pair");
    wait_closes(1, 8000, "half pair");
    wait_burst_idle(4000, "half pair");
    corrupt(WINDOW, WINDOW_BEATS, 2);
    reads = seq.reads;
    bank.host_push(seq.main_queue[0], encode_payload[7][127:0], 32'd7);
    seq.record_expect.push_back('{data: encode_result[7], erase: '0, scrub: 1'b0, payload: encode_payload[7],
                                  corrected: '0, uncorrectable: '0, tag: 32'd7});
    wait_cycles(20);
    waited = 0;
    while (bank.store[seq.main_queue[0]].size() != 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    empties = bank.empty_responses[1];
    scrub_pops = bank.read_requests[seq.scrub_queue[0]] + bank.read_requests[seq.scrub_queue[1]];
    wait_cycles(3 * 64 + 100);
    $display("review: half pair waited with %0d empty responses on lane 1, %0d read bursts meanwhile",
             bank.empty_responses[1] - empties, seq.reads - reads);
    if (waited >= 4000 || bank.empty_responses[1] == empties)
      error("half record pair not formed");
    if (bank.read_requests[seq.scrub_queue[0]] + bank.read_requests[seq.scrub_queue[1]] != scrub_pops)
      error("scrub pop issued while a record pair is half popped");
    bank.host_push(seq.main_queue[1], encode_payload[7][255:128], 32'd7);
    wait_records(2000, "half pair completed");
    for (int i = 0; i < 8; i++)
      host_pair(encode_payload[20 + i], encode_result[20 + i], 20 + i);
    wait_records(4000, "pairs after the half pair");
    wait_closes(3, 12000, "bursts after the half pair");
    stop_scrub("half pair");
    write_register(CTRL, 0);
    wait_cycles(100);

    // Empty response in lane 1 during the pops, then the right queue again. The last beat of each burst
    // comes late, so the drain starts before its push.
    bank.set_defaults(int'(chan_id));
    seq.park_records = 0;
    clear_counters();
    fill_window(6);
    corrupt(WINDOW, WINDOW_BEATS, 1);
    write_register(SCRUB_Q1, 16);
    seq.allow_abort = 1;
    bank.entries_lost = 1;
    seq.tail_delay = 100;
    previous = seq.zero_closes;
    configure_scrub(1);
    wait_closes(2, 8000, "bursts with a wrong scrub queue");
    stop_scrub("wrong scrub queue");
    if (seq.zero_closes < previous + 2)
      error("bursts with an empty response did not end with a zero-beat close");
    read_register(EMPTY, value);
    $display("review: EMPTY reads %0d after the bursts with a wrong scrub queue", value);
    if (value < 8'd2)
      error($sformatf("EMPTY reads %0d after two bursts ended by an empty response", value));
    if (bank.store[seq.scrub_queue[0]].size() != 0)
      error($sformatf("lane 0 scrub queue holds %0d entries after the drain", bank.store[seq.scrub_queue[0]].size()));
    write_register(SCRUB_Q1, default_scrub_queue(1));
    seq.allow_abort = 0;
    bank.entries_lost = 0;
    seq.tail_delay = 0;
    previous = seq.rewrites;
    write_register(CTRL, 1);
    wait_closes(4, 12000, "bursts after the scrub queue is set right");
    stop_scrub("scrub queue set right");
    if (seq.rewrites == previous)
      error("no rewrite after the scrub queue was set right");
  endtask

  // ====================================================================================
  // RING
  task automatic check_defaults(string what, bit counters = 1);
    int main_queue [4][2];
    int scrub_queue [4][2];
    int expected [22];
    logic [7:0] value;
    main_queue  = '{'{0, 4}, '{8, 12}, '{2, 6}, '{10, 14}};
    scrub_queue = '{'{1, 5}, '{9, 13}, '{3, 7}, '{11, 15}};
    expected = '{0, 0, 0, 0, 'h0f, 16, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    expected[int'(MAIN_Q0)] = main_queue[chan_id][0];
    expected[int'(MAIN_Q1)] = main_queue[chan_id][1];
    expected[int'(SCRUB_Q0)] = scrub_queue[chan_id][0];
    expected[int'(SCRUB_Q1)] = scrub_queue[chan_id][1];
    for (int a = 0; a < (counters ? 22 : 16); a++) begin
      read_register(8'(a), value);
      if (value != 8'(expected[a]))
        error($sformatf("%s: register 0x%02x reads 0x%02x after reset, expected 0x%02x", what, a, value,
                        expected[a]));
    end
  endtask

  task automatic run_ring();
    logic [7:0] value;
    int widths [16];
    logic [7:0] unlisted [5];
    logic [7:0] second;
    int polls;
    int reads;
    int refused;
    int applied;
    int interval;
    widths = '{2, 8, 8, 4, 8, 5, 8, 8, 8, 8, 8, 8, 5, 5, 5, 5};

    check_defaults("defaults of channel 0");

    // Defaults of every channel strap
    for (int c = 1; c < 4; c++) begin
      chan_id = 2'(c);
      core_reset(RESET_NS);
      wait_cycles(5);
      check_defaults($sformatf("defaults of channel %0d", c));
    end
    chan_id = 2'd0;
    core_reset(RESET_NS);
    wait_cycles(5);

    // Every writable register, two patterns
    for (int pass = 0; pass < 2; pass++)
      for (int a = 0; a < 16; a++) begin
        int pattern;
        pattern = pass == 0 ? 'h55 ^ a : 'haa ^ (a << 1);
        pattern = pattern & ((1 << widths[a]) - 1);
        if (a == int'(CTRL))
          pattern = 0;
        write_register(8'(a), pattern);
        if (a == int'(SCRUB_BEATS))
          expect_register(8'(a), pattern == 0 ? 1 : pattern > 16 ? 16 : pattern, "SCRUB_BEATS write");
        else
          expect_register(8'(a), pattern, $sformatf("write of register 0x%02x", a));
      end
    foreach (widths[a])
      if (a != int'(SCRUB_BEATS) && a != int'(CTRL)) begin
        write_register(8'(a), 255);
        expect_register(8'(a), (1 << widths[a]) - 1, $sformatf("width of register 0x%02x", a));
      end
    write_register(SCRUB_BEATS, 0);
    expect_register(SCRUB_BEATS, 1, "SCRUB_BEATS of 0");
    write_register(SCRUB_BEATS, 17);
    expect_register(SCRUB_BEATS, 16, "SCRUB_BEATS of 17");
    write_register(SCRUB_BEATS, 16);
    expect_register(SCRUB_BEATS, 16, "SCRUB_BEATS of 16");

    // Read-only and unlisted addresses
    write_register(STATE, 255);
    expect_register(STATE, 0, "STATE ignores writes");
    unlisted = '{8'h16, 8'h1f, 8'h40, 8'h80, 8'hff};
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 8'h3c);
      expect_register(unlisted[i], 0, "unlisted address");
    end
    core_reset(RESET_NS);
    default_mirrors();
    wait_cycles(5);
    write_register(CTRL, 3);
    expect_register(CTRL, 3, "CTRL width");
    write_register(CTRL, 0);
    wait_burst_idle(4000, "CTRL width");

    // Packets for other nodes pass unchanged and have no effect
    for (int hop = 1; hop < 16; hop++)
      ring_packet(2, hop, CTRL, 8'h03);
    expect_register(CTRL, 0, "writes addressed to other nodes");
    ring_packet(3, 0, CTRL, 8'h03);
    expect_register(CTRL, 0, "op 3 is status only");
    ring_packet(0, 0, CTRL, 8'h03);
    expect_register(CTRL, 0, "op 0 is status only");
    ring.long_frame(3);

    // A read returns its data in the next packet
    write_register(SCRUB_RATE, 'h21);
    ring_packet(1, 0, SCRUB_RATE, 8'h00);
    ring_poll();
    if (ring_data != 8'h21 || ring_status != 8'h01)
      error($sformatf("posted read returned %02x with status %02x", ring_data, ring_status));

    // Length of an access, in status packets of six ring cycles each
    ring_packet(2, 0, FAILED2, 8'h05);
    polls = 0;
    ring_status = 8'h00;
    while (!ring_status[0] && polls < 20) begin
      ring_packet(0, 0, 8'h00, 8'h00);
      ring_status = ring_answer[3];
      polls++;
    end
    $display("ring: a write showed DONE in status packet %0d after it", polls);
    write_register(FAILED2, 0);

    // Commands while an access is pending are refused and change nothing
    refused = 0;
    applied = 0;
    for (int k = 0; k < 8; k++) begin
      // The second packet follows the first after the minimum gap of one ring cycle
      ring_wait(ring.submit(4, 2, 0, FAILED0, 8'(k), 0, FAILED1, 8'(k + 16)));
      second = ring_answer[3];
      if (second[2])
        refused++;
      else
        applied++;
      ring_poll();
      if (second[2] && ring_data != 8'(k))
        error($sformatf("refused write of a pair changed the data of the pending write to %02x", ring_data));
      read_register(FAILED1, value);
      if (second[2] ? value == 8'(k + 16) : value != 8'(k + 16))
        error($sformatf("second write of a pair: status %02x, FAILED1 reads %02x", second, value));
      write_register(FAILED1, 0);
      expect_register(FAILED0, k, "first write of a pair");
    end
    $display("ring: %0d of 8 back-to-back commands refused, %0d applied", refused, applied);

    // Counters from a short playback
    set_failed('0);
    clear_counters();
    bank.drain_pct = 100;
    bank.drain[seq.main_queue[0]] = 1;
    bank.drain[seq.main_queue[1]] = 1;
    send_chunk(100, 150, "counter batch");

    // STATE while a read burst waits for its beats
    fill_window(7);
    seq.hold_reads = 1;
    reads = seq.reads;
    configure_scrub(1);
    wait_reads(reads, 4000, "STATE read burst");
    read_register(STATE, value);
    if (!value[0])
      error($sformatf("STATE reads %02x while a read burst is open", value));
    seq.hold_reads = 0;
    wait_closes(2, 6000, "state burst");
    stop_scrub("state");

    // Burst spacing at SCRUB_RATE 1 without other traffic
    seq.memory.delete();
    write_register(SCRUB_RATE, 1);
    write_register(CTRL, 1);
    wait_closes(4, 6000, "scrub rate");
    interval = int'(seq.read_interval);
    stop_scrub("scrub rate");
    $display("ring: read bursts %0d cycles apart at SCRUB_RATE 1", interval);
    if (interval < 128 - 2 || interval > 128 + 2)
      error($sformatf("read bursts %0d cycles apart at SCRUB_RATE 1, expected 128", interval));

    // CTRL.scrub set and cleared by two writes a fixed number of ring cycles apart
    write_register(SCRUB_RATE, 0);
    write_register(SCRUB_BEATS, 1);
    scrub_window_trial(21);
    scrub_window_trial(32);
    scrub_window_trial(64);
    if (boundary_trials == 0)
      error("no scrub window trial ended on a request");
  endtask

  // Both writes take the same path into the core, so they take effect exactly as many core cycles apart
  // as the node sampled their bytes 2. Requests fall 64k cycles after the set at SCRUB_RATE 0, and one
  // that falls in the cycle of the clear must start no burst.
  longint spaced_cycle [$];
  int boundary_trials;

  initial
    boundary_trials = 0;

  always @(ring.spaced_taken)
    spaced_cycle.push_back(cycle);

  task automatic scrub_window_trial(int gap);
    int reads;
    int expected;
    longint span;
    reads = seq.reads;
    spaced_cycle.delete();
    ring_wait(ring.submit(5, 2, 0, CTRL, 8'h01, 0, 8'h00, 8'h00, gap));
    if (ring_lost || ring_answer[3][2])
      error($sformatf("clear of CTRL.scrub %0d ring cycles after its set lost or refused", gap));
    ring_poll();
    wait_burst_idle(4000, "scrub window");
    wait_cycles(100);
    wait_burst_idle(4000, "scrub window");
    if (spaced_cycle.size() != 2) begin
      error("scrub window trial did not see both writes taken");
      return;
    end
    span = spaced_cycle[1] - spaced_cycle[0];
    expected = int'((span - 1) / 64);
    if (span % 64 == 0)
      boundary_trials++;
    $display("ring: CTRL.scrub set for %0d core cycles, %0d read bursts", span, seq.reads - reads);
    if (seq.reads - reads != expected)
      error($sformatf("CTRL.scrub set for %0d cycles at SCRUB_RATE 0 gave %0d read bursts, expected %0d", span,
                      seq.reads - reads, expected));
  endtask

  // ====================================================================================
  // RESETS
  // Playback, scrub and ring traffic from a random start
  task automatic random_traffic(int cycles);
    for (int i = 0; i < cycles / 2; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    wait_cycles(cycles);
  endtask

  task automatic start_traffic();
    fill_window(draw(VARIANTS));
    corrupt(WINDOW, WINDOW_BEATS, 2);
    seq.gap_pct = draw(50);
    bank.drain_pct = 50 + draw(50);
    bank.stall_pct = draw(20);
    bank.drain[seq.main_queue[0]] = 1;
    bank.drain[seq.main_queue[1]] = 1;
    configure_scrub(1);
  endtask

  // The access must end with ERROR or complete, once, and never hang
  task automatic handshake_core_reset(int offset);
    logic [7:0] status;
    int ticket;
    ticket = ring.submit(0, 2, 0, SCRUB_RATE, 8'(8'h40 + offset), 0);
    @(ring.byte2_sent);
    @(posedge ring_clk);
    repeat (offset) @(posedge clk);
    core_reset(RESET_NS);
    ring_wait(ticket);
    wait_cycles(6);
    ring_poll(1);
    status = ring_status;
    if (!status[0] && !status[1])
      error($sformatf("reset %0d cycles into the handshake: access neither done nor failed", offset));
    if (status[1])
      handshake_errors++;
    else
      handshake_done++;
    expect_register(SCRUB_RATE, 'h0f, $sformatf("reset %0d cycles into the handshake", offset));
    write_register(SCRUB_RATE, 'h33);
    expect_register(SCRUB_RATE, 'h33, $sformatf("access after a reset %0d cycles into the handshake", offset));
    default_mirrors();
  endtask

  task automatic handshake_ring_reset(int offset);
    logic [7:0] value;
    int ticket;
    write_register(FAILED0, 8'h11);
    ticket = ring.submit(0, 2, 0, FAILED0, 8'(8'h80 + offset), 0);
    @(ring.byte2_sent);
    @(posedge ring_clk);
    #(real'(offset) * ring_period_ns / 4.0);
    ring_reset(RESET_NS);
    ring_wait(ticket);
    ring_ready();
    read_register(FAILED0, value);
    if (value != 8'h11 && value != 8'(8'h80 + offset))
      error($sformatf("ring reset %0d quarter cycles into the handshake: FAILED0 reads %02x", offset, value));
    write_register(FAILED0, 8'h22);
    expect_register(FAILED0, 'h22, $sformatf("access after a ring reset %0d quarter cycles into the handshake",
                                            offset));
    write_register(FAILED0, 0);
  endtask

  task automatic run_resets();
    logic [7:0] value;

    for (int round = 0; round < 3; round++) begin
      // rst_n alone in mid-traffic, with a packet to the node during it
      start_traffic();
      random_traffic(200 + draw(1500));
      for (int i = 0; i < 20; i++)
        seq.playback.push_back(vector_beat(draw(decode_beat.size())));
      fork
        core_reset(RESET_NS);
        begin
          #(period_ns * 2);
          if (round % 2 == 0) begin
            ring_packet(1, 0, CTRL, 8'h00);
            ring_poll(1);
            if (!ring_status[1])
              error($sformatf("access while rst_n is low ended with status %02x", ring_status));
          end else begin
            ring_packet(2, 3, CTRL, 8'h5c);
            if (ring_lost)
              error("packet for another node lost while rst_n is low");
          end
        end
      join
      default_mirrors();
      check_defaults($sformatf("registers after rst_n, round %0d", round), 0);
      wait_decoded(6000, "playback after rst_n");

      // ring_rst_n alone in mid-traffic: the core keeps running with its registers
      start_traffic();
      write_register(SCRUB_RATE, 2);
      random_traffic(100 + draw(800));
      fork
        ring_reset(RESET_NS);
        ring_packet(2, 0, SCRUB_RATE, 8'h07);
      join
      ring_ready();
      read_register(SCRUB_RATE, value);
      if (value != 8'h02 && value != 8'h07)
        error($sformatf("SCRUB_RATE reads %02x after ring_rst_n", value));
      expect_register(CTRL, 1, "CTRL kept through ring_rst_n");
      expect_register(SCRUB_END, (WINDOW + WINDOW_BEATS) & 255, "SCRUB_END kept through ring_rst_n");
      wait_closes(2, 8000, "scrub through ring_rst_n");
      wait_decoded(6000, "playback through ring_rst_n");

      // Both resets together at the minimum length
      random_traffic(100 + draw(600));
      both_resets(RESET_NS);
      default_mirrors();
      ring_ready();
      check_defaults($sformatf("registers after both resets, round %0d", round), 0);
      wait_decoded(6000, "playback after both resets");
    end

    if (first_cycle_accepts < 3)
      error($sformatf("a beat waiting through rst_n went in the first ready cycle %0d times of 3",
                      first_cycle_accepts));

    // Record beat in the first cycle after rst_n
    record_queues();
    write_register(CTRL, 2);
    for (int i = 0; i < 6; i++)
      host_pair(encode_payload[i], encode_result[i], i);
    wait_records(2000, "record before reset");
    core_reset(RESET_NS);
    default_mirrors();
    record_queues();
    wait_cycles(4);
    write_register(CTRL, 2);
    for (int i = 0; i < 6; i++)
      host_pair(encode_payload[10 + i], encode_result[10 + i], 10 + i);
    wait_records(2000, "record after reset");
    core_reset(RESET_NS);
    bank.set_defaults(int'(chan_id));
    default_mirrors();

    // rst_n in every core cycle of a ring-to-core handshake
    handshake_errors = 0;
    handshake_done = 0;
    for (int offset = 0; offset < 64; offset++)
      handshake_core_reset(offset);
    $display("resets: rst_n across a write handshake: %0d ended with ERROR, %0d completed", handshake_errors,
             handshake_done);
    if (handshake_errors == 0 || handshake_done == 0)
      error("the rst_n sweep did not reach both outcomes of the handshake");

    // ring_rst_n at every quarter ring cycle of a handshake
    for (int offset = 0; offset < 28; offset++)
      handshake_ring_reset(offset);
  endtask

  // ====================================================================================
  // DEVICE-OUT STALLS
  // The main queues loop back: the write lanes push the playback payloads and the read lanes pop them for
  // record, while scrub runs and tx_ready falls for runs of up to 40 cycles. Every payload must leave
  // device-out once and in order, so no return-buffer entry is lost or overwritten. The main queues never
  // fill, because a scrub push behind a full main queue would wait for the record pops that the burst
  // has stopped.
  task automatic run_stalls();
    int beats;
    int bursts;
    fill_window(4);
    corrupt(WINDOW, WINDOW_BEATS, 2);
    for (int l = 0; l < 2; l++) begin
      bank.consumer[seq.main_queue[l]] = 8 + 2 * int'(chan_id) + l;
      bank.capacity[seq.main_queue[l]] = 1 << 20;
    end
    seq.loopback = 1;
    seq.tx_drop_pct = 45;
    seq.tx_run_max = 40;
    seq.buffer_depth = 4;
    seq.execute_pct = 80;
    seq.cmd_drop_pct = 20;
    seq.gap_pct = 10;
    bank.stall_pct = 10;
    bank.credit_delay_max = 2;
    bank.response_delay_max = 3;
    for (int l = 0; l < 2; l++)
      bank.loopback[seq.main_queue[l]] = 1;
    set_scrub(1, 4, WINDOW, WINDOW + WINDOW_BEATS);
    write_register(CTRL, 3);

    beats = 500;
    for (int i = 0; i < beats; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    wait_decoded(40 * beats, "stalls playback");
    wait_records(40 * beats, "stalls record");
    bursts = seq.closes;
    stop_scrub("stalls");
    $display("stalls: %0d device-in beats, %0d record beats, %0d bursts, %0d rewrites, tx_ready low for up to %0d cycles",
             seq.accepted.size(), seq.record_beats, bursts, seq.rewrites, seq.ready_low_longest);
    $display("stalls: %0d and %0d empty record responses", bank.empty_responses[0], bank.empty_responses[1]);
    if (seq.record_beats != beats)
      error($sformatf("stalls: %0d record beats for %0d playback beats", seq.record_beats, beats));
    if (seq.record_faults != 0)
      error($sformatf("stalls: %0d record beats lost, repeated or out of order", seq.record_faults));
    if (bursts < 4)
      error($sformatf("stalls: only %0d scrub bursts beside record", bursts));
    if (seq.ready_low_longest < 20)
      error($sformatf("stalls: tx_ready low for at most %0d cycles, too short to fill a return buffer",
                      seq.ready_low_longest));
  endtask

  // ====================================================================================
  // DEVICE-IN THROUGH THE SCRUB FLUSH
  // Playback beats are offered back to back, each held until it is taken, into drained main queues while
  // four-beat bursts run at SCRUB_RATE 0. Every push must carry a transferred beat, in order, and the
  // bursts must close.
  task automatic run_flush();
    int beats;
    int taken;
    int idle;
    int closes_before;
    logic [7:0] state;

    beats = 600;
    seq.memory.delete();
    corrupt(WINDOW, WINDOW_BEATS, 3);
    for (int l = 0; l < 2; l++)
      bank.drain[seq.main_queue[l]] = 1;
    bank.drain_pct = 100;
    set_scrub(0, 4, 'h40, 'h80);
    closes_before = seq.closes;
    for (int i = 0; i < beats; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    write_register(CTRL, 1);

    idle = 0;
    while ((seq.playback.size() != 0 || seq.current_valid) && idle < 2000) begin
      taken = seq.accepted.size();
      @(posedge clk);
      idle = (seq.accepted.size() == taken) ? idle + 1 : 0;
    end
    if (seq.playback.size() != 0 || seq.current_valid) begin
      read_register(STATE, state);
      $display("flush: device-in stalled at %0d lanes: %0d beats taken, %0d playback beats left, none taken in the last %0d cycles; %0d pushes checked, %0d reads, %0d closes, STATE %02h",
               lanes, seq.accepted.size(), seq.playback.size() + int'(seq.current_valid && !seq.current.scrub), idle,
               pushes_checked, seq.reads, seq.closes - closes_before, state);
      error("flush: device-in stalled");
      seq.playback.delete();
      return;
    end

    wait_closes(2, 2000, "flush");
    stop_scrub("flush");
    wait_decoded(2000, "flush");
    check_pushes();
    $display("flush: %0d lanes, %0d beats taken, %0d pushes checked, %0d reads, %0d closes, %0d rewrites", lanes,
             seq.accepted.size(), pushes_checked, seq.reads, seq.closes - closes_before, seq.rewrites);
    if (pushes_checked != 2 * seq.accepted.size())
      error($sformatf("flush: %0d pushes for %0d transferred beats", pushes_checked, seq.accepted.size()));
    if (seq.closes - closes_before < 2)
      error($sformatf("flush: %0d scrub bursts closed", seq.closes - closes_before));
    expect_register(BURSTS, seq.closes - closes_before, "flush BURSTS");
    expect_register(EMPTY, 0, "flush EMPTY");
  endtask

  // ====================================================================================
  // HANDOVER-FIRST SEQUENCER
  // A read command offered in cycle t and refused, followed by a playback beat taken in t+1, is a
  // withdrawal. The command must not be offered in t+2, and until the sequencer offers no beat for a
  // cycle the partition keeps taking beats at its normal rate. Every read offered after a refusal must
  // carry the refused command's address and length.
  int withdrawals;
  bit refused_pending;
  int refused_addr;
  int refused_beats;
  int read_offers;
  int retry_stalls;
  int offer_transfers;
  bit refused_read;
  bit withdrawn;
  bit retry_window;
  bit stalled_before;

  initial begin
    withdrawals = 0;
    read_offers = 0;
    retry_stalls = 0;
    offer_transfers = 0;
    refused_read = 0;
    withdrawn = 0;
    retry_window = 0;
    stalled_before = 0;
    refused_pending = 0;
  end

  always @(posedge clk)
    if (!rst_n) begin
      refused_read = 0;
      withdrawn = 0;
      retry_window = 0;
      stalled_before = 0;
      refused_pending = 0;
    end else begin
      if (withdrawn && ch_cmd_valid && !ch_cmd_write)
        error("read command offered in the cycle after its withdrawal");
      withdrawn = 0;
      if (retry_window) begin
        if (!ch_rx_valid)
          retry_window = 0;
        else if (!ch_rx_ready && stalled_before)
          retry_stalls++;
      end
      stalled_before = ch_rx_valid && !ch_rx_ready;
      if (ch_rx_valid && ch_rx_ready && ch_cmd_valid && !ch_cmd_write)
        offer_transfers++;
      if (refused_read && ch_rx_valid && ch_rx_ready && !ch_rx_scrub) begin
        withdrawals++;
        withdrawn = 1;
        retry_window = 1;
        stalled_before = 0;
      end
      if (ch_cmd_valid && !ch_cmd_write) begin
        read_offers++;
        if (refused_pending && (int'(ch_cmd_addr) != refused_addr || int'(ch_cmd_beats) != refused_beats))
          error($sformatf("read command offered at 0x%06x of %0d beats after the one at 0x%06x of %0d beats was refused",
                          ch_cmd_addr, ch_cmd_beats, refused_addr, refused_beats));
        refused_pending = !ch_cmd_ready;
        refused_addr = int'(ch_cmd_addr);
        refused_beats = int'(ch_cmd_beats);
      end
      refused_read = ch_cmd_valid && !ch_cmd_write && !ch_cmd_ready;
    end

  // Every phase starts from rst_n with the models at their defaults
  task automatic fresh_phase();
    core_reset(RESET_NS);
    bank.set_defaults(int'(chan_id));
    bank.drain_pct = 0;
    bank.stall_pct = 0;
    bank.credit_delay_max = 0;
    bank.response_delay_max = 0;
    seq.gap_pct = 0;
    seq.buffer_depth = 8;
    seq.execute_pct = 100;
    seq.tx_drop_pct = 0;
    seq.tx_run_max = 0;
    seq.cmd_drop_pct = 0;
    seq.loopback = 0;
    seq.withdraw_at_read = 0;
    seq.command_when_idle = 0;
    seq.pause_for_command = 0;
    seq.memory.delete();
    default_mirrors();
    wait_cycles(4);
  endtask

  task automatic wait_taken(int limit, string what);
    int taken;
    int idle;
    logic [7:0] state;
    idle = 0;
    while ((seq.playback.size() != 0 || seq.current_valid) && idle < limit) begin
      taken = seq.accepted.size();
      @(posedge clk);
      idle = (seq.accepted.size() == taken) ? idle + 1 : 0;
    end
    if (idle >= limit) begin
      read_register(STATE, state);
      error($sformatf("%s: device-in stalled with %0d playback beats left, %0d reads, %0d closes, STATE %02h", what,
                      seq.playback.size(), seq.reads, seq.closes, state));
      seq.playback.delete();
    end
  endtask

  // The sequencer hands over its playback beat before it takes a command and sends playback right after
  // a burst's beats. Every burst must close and every beat be taken, with the main queues drained.
  task automatic run_handover();
    int beats;
    int closes_before;
    int withdrawals_before;
    int rate;

    fresh_phase();
    beats = 400;
    corrupt(WINDOW, WINDOW_BEATS, 3);
    for (int l = 0; l < 2; l++)
      bank.drain[seq.main_queue[l]] = 1;
    bank.drain_pct = 100;
    seq.command_when_idle = 1;
    seq.pause_for_command = 1;
    set_scrub(0, 4, WINDOW, WINDOW + WINDOW_BEATS);
    closes_before = seq.closes;
    withdrawals_before = withdrawals;
    for (int i = 0; i < beats; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    write_register(CTRL, 1);
    wait_taken(2000, "handover");
    wait_closes(2, 2000, "handover");
    stop_scrub("handover");
    wait_decoded(2000, "handover");
    $display("handover: %0d device-in beats, %0d reads, %0d closes, %0d withdrawals, %0d held payloads released",
             seq.accepted.size(), seq.reads, seq.closes - closes_before, withdrawals - withdrawals_before,
             held_releases);
    if (seq.closes - closes_before < 4)
      error($sformatf("handover: %0d scrub bursts closed", seq.closes - closes_before));
    if (seq.burst_open)
      error("handover: a scrub burst is still open");
    if (withdrawals == withdrawals_before)
      error("handover: no read command was withdrawn");
    expect_register(BURSTS, seq.closes - closes_before, "handover BURSTS");

    // Unbroken playback: the next beat is offered in the cycle after each transfer, so a withdrawn
    // burst waits until the playback pauses, and the playback keeps its rate. The main queues are deep
    // and not drained, because host-out pops in their banks would delay pushes and so the rate.
    fresh_phase();
    beats = 600;
    corrupt(WINDOW, WINDOW_BEATS, 3);
    for (int l = 0; l < 2; l++)
      bank.capacity[seq.main_queue[l]] = 1 << 20;
    seq.command_when_idle = 1;
    set_scrub(0, 4, WINDOW, WINDOW + WINDOW_BEATS);
    closes_before = seq.closes;
    withdrawals_before = withdrawals;
    retry_stalls = 0;
    offer_transfers = 0;
    for (int i = 0; i < beats; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    seq.accept_count = 0;
    seq.measure = 1;
    write_register(CTRL, 1);
    wait_taken(2000, "unbroken handover");
    seq.measure = 0;
    rate = interval_rate(seq.accept_count, seq.accept_first, seq.accept_last);
    $display("unbroken handover: %0d beats at %0d per 100 cycles, %0d withdrawals, %0d bursts closed during playback",
             seq.accept_count, rate, withdrawals - withdrawals_before, seq.closes - closes_before);
    if (withdrawals == withdrawals_before)
      error("unbroken handover: no read command was withdrawn");
    if (retry_stalls != 0)
      error($sformatf("unbroken handover: device-in stalled %0d times after a withdrawal, with beats still offered",
                      retry_stalls));
    if (rate < 48)
      error($sformatf("unbroken handover: playback at %0d beats per 100 cycles, expected 50", rate));
    if (offer_transfers != 0)
      error($sformatf("unbroken handover: %0d beats taken in the cycle of a read command offer", offer_transfers));
    closes_before = seq.closes;
    wait_closes(2, 2000, "unbroken handover after playback");
    wait_decoded(2000, "unbroken handover");

    run_withdrawn_clear();
  endtask

  // A read command withdrawn after the scrub enable is cleared is still owed to the sequencer, which
  // from then on starts no playback beat while a command is offered or refused and not yet accepted.
  // The same command must come back, be accepted and close, and then no request may follow.
  task automatic run_withdrawn_clear();
    int withdrawals_before;
    int reads_before;
    int offers_before;
    int closes_before;
    int withdrawn_addr;
    int withdrawn_beats;
    int offers_after;
    int reads_after;
    int taken;
    int waited;
    logic [7:0] state;

    fresh_phase();
    for (int l = 0; l < 2; l++)
      bank.capacity[seq.main_queue[l]] = 1 << 20;
    seq.command_when_idle = 1;
    set_scrub(0, 4, WINDOW, WINDOW + WINDOW_BEATS);
    for (int i = 0; i < 1500; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    withdrawals_before = withdrawals;
    write_register(CTRL, 1);
    for (waited = 0; waited < 2000 && withdrawals == withdrawals_before; waited++)
      @(posedge clk);
    if (withdrawals == withdrawals_before) begin
      error("withdrawn after clear: no read command was withdrawn");
      return;
    end

    // With scrub cleared, one cycle without a beat lets the flush run, and the read command offered
    // after it meets the next playback beat and is withdrawn
    write_register(CTRL, 0);
    withdrawals_before = withdrawals;
    reads_before = seq.reads;
    closes_before = seq.closes;
    seq.gap_pct = 100;
    taken = seq.accepted.size();
    while (seq.accepted.size() == taken)
      @(posedge clk);
    seq.gap_pct = 0;
    for (waited = 0; waited < 1000 && withdrawals == withdrawals_before; waited++)
      @(posedge clk);
    if (withdrawals == withdrawals_before || seq.reads != reads_before) begin
      error($sformatf("withdrawn after clear: %0d withdrawals and %0d read bursts after the gap",
                      withdrawals - withdrawals_before, seq.reads - reads_before));
      return;
    end
    withdrawn_addr = refused_addr;
    withdrawn_beats = refused_beats;
    offers_before = read_offers;

    // the sequencer now waits for the withdrawn command
    seq.pause_for_command = 1;
    wait_taken(2000, "withdrawn after clear");
    wait_decoded(2000, "withdrawn after clear");
    if (seq.reads != reads_before)
      wait_closes(closes_before + 1 - seq.closes, 2000, "withdrawn after clear");
    wait_burst_idle(2000, "withdrawn after clear");
    offers_after = read_offers - offers_before;
    reads_after = seq.reads - reads_before;
    wait_cycles(300);
    read_register(STATE, state);
    $display("withdrawn after clear: read command at 0x%06x of %0d beats withdrawn, then %0d read offers, %0d read bursts, %0d closes and %0d withdrawals, STATE %02h",
             withdrawn_addr, withdrawn_beats, offers_after, reads_after, seq.closes - closes_before,
             withdrawals - withdrawals_before, state);
    if (reads_after != 1)
      error($sformatf("withdrawn after clear: the read command withdrawn with the scrub enable clear was accepted %0d times, expected once",
                      reads_after));
    if (seq.closes - closes_before != 1)
      error($sformatf("withdrawn after clear: %0d scrub bursts closed after the withdrawal, expected 1",
                      seq.closes - closes_before));
    if (state != 8'h00)
      error($sformatf("withdrawn after clear: STATE reads %02h after the burst closed with scrub cleared", state));
    if (read_offers != offers_before + offers_after || seq.reads != reads_before + reads_after)
      error($sformatf("withdrawn after clear: %0d read offers and %0d read bursts after the burst closed with scrub cleared",
                      read_offers - offers_before - offers_after, seq.reads - reads_before - reads_after));
  endtask

  // A channel that records its own playback into main queues of 8 entries, with the read burst accepted
  // while a playback beat is offered. That beat is held while the burst's scrub pushes pass it.
  task automatic run_own_record();
    int beats;
    int closes_before;
    int passes_before;
    int releases_before;

    fresh_phase();
    beats = 600;
    fill_window(4);
    corrupt(WINDOW, WINDOW_BEATS, 2);
    for (int l = 0; l < 2; l++) begin
      bank.consumer[seq.main_queue[l]] = 8 + 2 * int'(chan_id) + l;
      bank.capacity[seq.main_queue[l]] = 8;
      bank.loopback[seq.main_queue[l]] = 1;
    end
    seq.loopback = 1;
    seq.tx_drop_pct = 50;
    set_scrub(1, 8, WINDOW, WINDOW + WINDOW_BEATS);
    write_register(CTRL, 3);
    closes_before = seq.closes;
    passes_before = held_passes;
    releases_before = held_releases;
    for (int i = 0; i < beats; i++)
      seq.playback.push_back(vector_beat(draw(decode_beat.size())));
    wait_taken(2000, "own record");
    wait_records(4000, "own record");
    wait_closes(2, 4000, "own record");
    stop_scrub("own record");
    $display("own record: %0d record beats, %0d bursts closed, %0d scrub pushes ahead of a held payload, %0d released",
             seq.record_beats, seq.closes - closes_before, held_passes - passes_before, held_releases - releases_before);
    if (seq.record_faults != 0)
      error($sformatf("own record: %0d record beats lost, repeated or out of order", seq.record_faults));
    if (seq.closes - closes_before < 4)
      error($sformatf("own record: %0d scrub bursts closed", seq.closes - closes_before));
    if (held_passes == passes_before)
      error("own record: no scrub push went ahead of a held playback payload");
  endtask

  // ====================================================================================
  // MAIN
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    chan_id = 2'd0;
    cycle = 0;
    errors = 0;
    pushes_checked = 0;
    constructed = 0;
    test = "workload";
    seed = 1;
    lanes = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    random_state = seed_state(seed, 5);
    bank.random_state = seed_state(seed, 11);
    seq.random_state = seed_state(seed, 23);
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    load_vectors();
    build_pools();

    // Power-on reset of both domains
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 10.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    default_mirrors();
    ring_ready();
    wait_cycles(4);

    case (test)
      "workload": run_workload();
      "decode":   run_decode();
      "record":   run_record();
      "scrub": begin
        run_scrub();
        run_handover();
      end
      "review":   run_review();
      "ring":     run_ring();
      "resets":   run_resets();
      "stalls": begin
        run_stalls();
        run_own_record();
      end
      "flush":    run_flush();
      "handover": run_handover();
      "own_record": run_own_record();
      default:    error($sformatf("unknown test %s", test));
    endcase
    finish();
  end

  task automatic finish();
    int total;
    wait_cycles(20);
    check_pushes();
    if (seq.expect_push[0].size() != 0 || seq.expect_push[1].size() != 0)
      error($sformatf("%0d and %0d decoded beats never pushed", seq.expect_push[0].size(), seq.expect_push[1].size()));
    if (seq.record_expect.size() != 0)
      error($sformatf("%0d record beats never sent", seq.record_expect.size()));
    if (seq.passed_over.size() != 0)
      error($sformatf("%0d record beats lost, overtaken by later beats", seq.passed_over.size()));
    total = errors + bank.errors + seq.errors + ring.errors;
    $display("%s: %0d pushes checked, %0d beats accepted, %0d record beats, %0d bursts, %0d rewrites, %0d ring packets, worst response %0d/%0d cycles, %0d cycles",
             test, pushes_checked, seq.accepted.size(), seq.record_beats, seq.closes, seq.rewrites, ring.packets,
             bank.worst_response[0], bank.worst_response[1], cycle);
    $display("%s: %0d scrub pushes ahead of a held playback payload, %0d held payloads released", test, held_passes,
             held_releases);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // NOTHING LEAVES RESET EARLY
  // The logic leaves reset two clock cycles after rst_n rises, so no port may be active before that
  initial begin
    edges_since_release = 1000;
    waiting_ready = 0;
    first_cycle_accepts = 0;
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
    waiting_ready = 1;
  end

  always @(posedge clk)
    if (rst_n) begin
      if (edges_since_release < 1000)
        edges_since_release++;
      if (edges_since_release <= 2
          && (ch_rx_ready || ch_tx_valid || ch_cmd_valid || bank_wr_valid != 2'b00 || bank_rd_valid != 2'b00))
        error($sformatf("port active %0d clock edges after rst_n rose", edges_since_release));
      // A beat held valid through the reset must go in the first cycle that rx_ready is high
      if (waiting_ready && ch_rx_ready) begin
        waiting_ready = 0;
        if (ch_rx_valid)
          first_cycle_accepts++;
      end
    end

  // PROTOCOL ASSERTIONS
  command_fields: assert property (@(posedge clk) disable iff (!rst_n)
    ch_cmd_valid |-> ch_cmd_beats <= 5'd16 && (ch_cmd_write || (!ch_cmd_last && ch_cmd_beats != 5'd0)))
    else error("command with illegal fields");

  zero_beat_close: assert property (@(posedge clk) disable iff (!rst_n)
    ch_cmd_valid && ch_cmd_write && ch_cmd_beats == 5'd0 |-> ch_cmd_last)
    else error("zero-beat write without last");

  known_controls: assert property (@(posedge clk) disable iff (!rst_n || edges_since_release <= 2)
    !$isunknown({ch_rx_ready, ch_tx_valid, ch_cmd_valid, bank_wr_valid, bank_rd_valid}))
    else error("control output unknown after reset");

  known_ring: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$isunknown(ring_out_frame))
    else error("ring_out_frame unknown");

  // PORT TRACE
  // +trace_from and +trace_to print the ports in a window of core cycles, for failure reports
  longint trace_from;
  longint trace_to;

  initial begin
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(negedge clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rst %b rx %b%b%b tx %b%b%b cmd %b%b w%b l%b a%06x b%0d wr %b q%0d,%0d f%b cr %b rd %b q%0d,%0d cr %b rsp %b e%b",
               cycle, rst_n, ch_rx_valid, ch_rx_ready, ch_rx_scrub, ch_tx_valid, ch_tx_ready, ch_tx_scrub,
               ch_cmd_valid, ch_cmd_ready, ch_cmd_write, ch_cmd_last, ch_cmd_addr, ch_cmd_beats,
               bank_wr_valid, bank_wr_queue[4:0], bank_wr_queue[9:5], bank_wr_flag, bank_wr_credit,
               bank_rd_valid, bank_rd_queue[4:0], bank_rd_queue[9:5], bank_rd_credit, bank_rsp_valid,
               bank_rsp_empty);

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    error($sformatf("watchdog: test still running after %0.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
