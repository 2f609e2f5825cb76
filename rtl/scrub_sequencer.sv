// Scrub sequencer with the burst timer, scrub commands, rewrite mask and queue drain.
module scrub_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        scrub_enable,
  input  logic [7:0]  scrub_rate,
  input  logic [4:0]  scrub_beats,      // 1 to 16
  input  logic [23:0] scrub_start,
  input  logic [23:0] scrub_end,

  // DEVICE IN AND DECODED BEATS
  input  logic        rx_valid,
  input  logic        rx_ready,
  input  logic        beat_in,
  output logic        rx_hold,
  input  logic        beat_out,
  input  logic        beat_scrub,
  input  logic [1:0]  beat_corrected,
  input  logic [1:0]  beat_uncorrectable,

  // WRITE LANES
  input  logic [1:0]  write_idle,
  input  logic [1:0]  scrub_credit,

  // RECORD PATH
  output logic        record_stop,
  input  logic        record_drained,
  output logic        playback_hold,

  // READ LANES
  input  logic [1:0]  can_pop,
  input  logic [1:0]  read_idle,
  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_empty,
  input  logic [1:0]  head_scrub,
  output logic [1:0]  scrub_pop,
  output logic [1:0]  scrub_take,

  // DEVICE OUT
  input  logic        tx_free,
  input  logic        tx_busy,
  output logic        rewrite_load,

  // SCRUB COMMANDS
  output logic        ch_cmd_valid,
  input  logic        ch_cmd_ready,
  output logic        ch_cmd_write,
  output logic        ch_cmd_last,
  output logic [23:0] ch_cmd_addr,
  output logic [4:0]  ch_cmd_beats,

  // EVENTS AND STATE
  output logic        burst_closed,
  output logic        empty_event,
  output logic [2:0]  state_bits
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_FLUSH,
    S_STOP,
    S_READ,
    S_POP,
    S_CLOSE,
    S_DRAIN,
    S_FINISH
  } scrub_state_t;

  scrub_state_t state;

  logic [13:0] timer;
  logic        expire;
  logic        due;
  logic        start;

  logic [23:0] scrub_addr;
  logic [23:0] burst_addr;
  logic [4:0]  burst_beats;
  logic [24:0] next_addr;
  logic        finish;
  logic        burst_open;

  logic [3:0]  in_flight;        // beats taken and not yet decoded
  logic        flushed;
  logic [1:0][4:0] landed;      // scrub pushes of the burst with their credit back
  logic        all_landed;

  logic [15:0] mask;
  logic [15:0] later_mask;
  logic        beat_masked;
  logic [4:0]  decoded;
  logic [4:0]  popped;
  logic [4:0]  processed;
  logic        last_sent;
  logic        counting;
  logic        collect;

  logic        scrub_pair;
  logic        pair_empty;
  logic        pair_rewrite;
  logic        pair_drop;
  logic        pop_burst;
  logic [1:0]  drain_empty;
  logic [1:0]  drain_head;
  logic        drain_fresh;
  logic        close_pending;
  logic        drained;

  logic        cmd_load;
  logic        cmd_write_next;
  logic        cmd_last_next;
  logic [23:0] cmd_addr_next;
  logic [4:0]  cmd_beats_next;
  logic        cmd_ready_sample;
  logic        cmd_shown;
  logic        cmd_full;
  logic        cmd_accepted;
  logic        cmd_free;
  logic        withdraw;
  logic        retry;
  logic        burst_accepted;

  // INTERVAL TIMER
  assign expire = (timer == 14'd0);
  assign start  = (state == S_IDLE) && scrub_enable && due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 14'd0;
      due   <= 1'b0;
    end else if (!scrub_enable) begin
      timer <= {scrub_rate, 6'h3f};
      due   <= 1'b0;
    end else begin
      timer <= expire ? {scrub_rate, 6'h3f} : timer - 14'd1;
      due   <= (due && !start) || expire;
    end
  end

  // COMMAND PORT
  // Ready is only seen a cycle late through its port register, so a command is shown for one
  // cycle and shown again only when that cycle was not accepted
  assign cmd_accepted = cmd_shown && cmd_ready_sample;
  assign cmd_free     = !cmd_full || cmd_accepted;

  // A playback beat taken while the read burst waits is ahead of it, and record must land it, so the
  // command is withdrawn and the flush runs again before the same command is offered once more, with
  // the scrub enable set or cleared, since the sequencer may be waiting for it
  assign withdraw = (state == S_READ) && beat_in && !cmd_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready_sample <= 1'b0;
      cmd_shown        <= 1'b0;
      cmd_full         <= 1'b0;
      ch_cmd_valid     <= 1'b0;
      ch_cmd_write     <= 1'b0;
      ch_cmd_last      <= 1'b0;
      ch_cmd_addr      <= 24'd0;
      ch_cmd_beats     <= 5'd0;
    end else begin
      cmd_ready_sample <= ch_cmd_ready;
      cmd_shown        <= ch_cmd_valid;
      cmd_full         <= cmd_load || (cmd_full && !cmd_accepted && !withdraw);
      ch_cmd_valid     <= cmd_load || (cmd_full && cmd_shown && !cmd_ready_sample && !withdraw);
      if (cmd_load) begin
        ch_cmd_write <= cmd_write_next;
        ch_cmd_last  <= cmd_last_next;
        ch_cmd_addr  <= cmd_addr_next;
        ch_cmd_beats <= cmd_beats_next;
      end
    end
  end

  assign burst_closed = cmd_accepted && ch_cmd_last;

  // DEVICE-IN FLUSH
  // Before record stops every beat already taken must reach its queue, because a playback push to a
  // full main queue would otherwise hold the burst's beats behind it. While the read burst waits,
  // device-in opens only in the cycles between two offers, so no beat is taken in the cycle of an
  // acceptance.
  assign rx_hold = ((state == S_FLUSH) && !retry) || (state == S_STOP)
                || ((state == S_READ) && !ch_cmd_valid && !cmd_accepted);

  // After a withdrawal the flush waits for a cycle without an offered beat, so that a sequencer which
  // hands over its beats before it takes a command keeps its playback rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry <= 1'b0;
    end else begin
      retry <= withdraw || (retry && rx_valid);
    end
  end

  // Once every push of the burst has its credit back, no scrub push can wait behind a held playback
  // payload, so the write lanes hold playback only until then
  assign playback_hold = record_stop && !(all_landed && burst_accepted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(beat_in) - 4'(beat_out);
    end
  end

  assign flushed = (in_flight == 4'd0) && !rx_ready && (&write_idle) && !retry;

  // LANDED PUSHES
  assign all_landed = (decoded == burst_beats) && (landed[0] == burst_beats) && (landed[1] == burst_beats);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed <= '0;
    end else if (state == S_STOP) begin
      landed <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (scrub_credit[l] && landed[l] != burst_beats) begin
          landed[l] <= landed[l] + 5'd1;
        end
      end
    end
  end

  // PAIR HANDLING
  // A pair is popped once both of its pushes are in their queues, so a scrub queue may be smaller
  // than the burst and an empty response always means a lost entry
  assign beat_masked  = mask[processed[3:0]];
  assign later_mask   = (mask >> processed[3:0]) >> 1;
  assign scrub_pair   = (&head_valid) && (&head_scrub);
  assign pair_empty   = scrub_pair && (|head_empty);
  assign pair_rewrite = scrub_pair && !(|head_empty) && beat_masked && tx_free && cmd_free;
  assign pair_drop    = scrub_pair && !(|head_empty) && !beat_masked;

  assign pop_burst  = (state == S_POP) && (popped != burst_beats) && (&can_pop)
                   && (landed[0] != popped) && (landed[1] != popped);
  assign drain_head = head_valid & head_scrub;

  always_comb begin
    scrub_pop    = 2'b00;
    scrub_take   = 2'b00;
    rewrite_load = 1'b0;
    empty_event  = 1'b0;
    case (state)
      S_POP: begin
        scrub_pop    = {2{pop_burst}};
        scrub_take   = {2{pair_empty || pair_rewrite || pair_drop}};
        rewrite_load = pair_rewrite;
        empty_event  = pair_empty;
      end
      // Empty responses count only for pops issued after every push of the burst has landed
      S_DRAIN: begin
        scrub_pop  = drain_fresh ? (can_pop & ~drain_empty & ~(drain_head & head_empty))
                                 : (can_pop & {2{!all_landed}});
        scrub_take = drain_head;
      end
      default: begin
      end
    endcase
  end

  assign drained = drain_fresh && (&drain_empty) && (&read_idle) && !close_pending;

  // COMMANDS
  always_comb begin
    cmd_load       = 1'b0;
    cmd_write_next = 1'b1;
    cmd_last_next  = 1'b0;
    cmd_addr_next  = burst_addr;
    cmd_beats_next = 5'd0;
    case (state)
      S_STOP: begin
        cmd_load       = record_drained && cmd_free;
        cmd_write_next = 1'b0;
        cmd_beats_next = burst_beats;
      end
      // Last goes on a rewrite only when no later beat of the burst can still need one
      S_POP: begin
        cmd_load       = pair_rewrite;
        cmd_last_next  = (decoded == burst_beats) && (later_mask == 16'd0);
        cmd_addr_next  = burst_addr + {19'd0, processed};
        cmd_beats_next = 5'd1;
      end
      S_CLOSE: begin
        cmd_load      = cmd_free;
        cmd_last_next = 1'b1;
      end
      S_DRAIN: begin
        cmd_load      = close_pending && cmd_free;
        cmd_last_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // REWRITE MASK
  assign counting       = (state == S_POP) || (state == S_DRAIN);
  assign burst_accepted = counting || (state == S_CLOSE) || (state == S_FINISH);
  assign collect  = counting && beat_out && beat_scrub && (decoded != burst_beats);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask    <= 16'd0;
      decoded <= 5'd0;
    end else if (state == S_STOP) begin
      mask    <= 16'd0;
      decoded <= 5'd0;
    end else if (collect) begin
      mask[decoded[3:0]] <= (|beat_corrected) && !(|beat_uncorrectable);
      decoded            <= decoded + 5'd1;
    end
  end

  // BURST STATE
  assign next_addr = {1'b0, burst_addr} + {20'd0, burst_beats};
  assign finish    = (state == S_FINISH) && !cmd_full && !tx_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      record_stop   <= 1'b0;
      burst_open    <= 1'b0;
      scrub_addr    <= 24'd0;
      burst_addr    <= 24'd0;
      burst_beats   <= 5'd1;
      popped        <= 5'd0;
      processed     <= 5'd0;
      last_sent     <= 1'b0;
      drain_empty   <= 2'b00;
      drain_fresh   <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (cmd_load && !cmd_write_next) begin
        burst_open <= 1'b1;
      end else if (burst_closed || withdraw) begin
        burst_open <= 1'b0;
      end

      case (state)
        // An address outside the window restarts the walk at its start
        S_IDLE: begin
          if (start) begin
            burst_beats <= scrub_beats;
            if (scrub_addr < scrub_start || scrub_addr >= scrub_end) begin
              burst_addr <= scrub_start;
            end else begin
              burst_addr <= scrub_addr;
            end
            state <= S_FLUSH;
          end
        end

        S_FLUSH: begin
          if (flushed) begin
            record_stop <= 1'b1;
            state       <= S_STOP;
          end
        end

        S_STOP: begin
          if (cmd_load) begin
            popped      <= 5'd0;
            processed   <= 5'd0;
            last_sent   <= 1'b0;
            drain_empty <= 2'b00;
            drain_fresh <= 1'b0;
            state       <= S_READ;
          end
        end

        S_READ: begin
          if (cmd_accepted) begin
            state <= S_POP;
          end else if (withdraw) begin
            record_stop <= 1'b0;
            state       <= S_FLUSH;
          end
        end

        S_POP: begin
          if (pop_burst) begin
            popped <= popped + 5'd1;
          end
          if (pair_rewrite || pair_drop) begin
            processed <= processed + 5'd1;
          end
          if (pair_rewrite && cmd_last_next) begin
            last_sent <= 1'b1;
          end
          if (pair_empty) begin
            close_pending <= !last_sent;
            state         <= S_DRAIN;
          end else if (processed == burst_beats) begin
            state <= last_sent ? S_FINISH : S_CLOSE;
          end
        end

        S_CLOSE: begin
          if (cmd_load) begin
            state <= S_FINISH;
          end
        end

        S_DRAIN: begin
          if (cmd_load) begin
            close_pending <= 1'b0;
          end
          if (!drain_fresh) begin
            drain_fresh <= all_landed && (&read_idle);
          end else begin
            drain_empty <= drain_empty | (drain_head & head_empty);
          end
          if (drained) begin
            state <= S_FINISH;
          end
        end

        default: begin
          if (finish) begin
            record_stop <= 1'b0;
            if (next_addr >= {1'b0, scrub_end}) begin
              scrub_addr <= scrub_start;
            end else begin
              scrub_addr <= next_addr[23:0];
            end
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign state_bits = {state == S_DRAIN, record_stop, burst_open};

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((state == S_READ) && beat_in && ch_cmd_valid));
    end
  end

endmodule
