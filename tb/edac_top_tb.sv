`timescale 1ns/1ps

module edac_top_tb;

  `include "edac_top_dut.svh"

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  `include "edac_top_code.svh"
  `include "edac_top_model.svh"
  `include "edac_top_ring.svh"
  `include "edac_top_ports.svh"
  `include "edac_top_tests.svh"
  `include "edac_top_resets.svh"

  // RUN
  string  test_name = "workload";
  int     seed = 1;
  int     lanes = 1;
  longint watchdog_ns = 4000000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    ring_phase_ns = 0.5 + real'($urandom_range(3900)) / 100.0;
  end

  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $realtime);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    bench_init();
    #0.5;
    load_decode_vectors("tests/cases/rs_decode.hex");
    load_encode_vectors("tests/cases/rs_encode.hex");
    prepare_vectors();
    power_on_reset();
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, period_ns, ring_period_ns);
    if (errors == 0) begin
      case (test_name)
        "workload":    test_workload();
        "playback": begin
          test_playback();
          test_small_scrub_queue();
          test_scrub_empty();
          test_command_wait(300, "command wait");
          test_command_wait(600, "unbroken handover", 1'b1);
          test_withdrawn_after_clear(0, 600, "withdrawn after clear");
          test_withdrawn_after_clear(2, 600, "withdrawn after clear");
        end
        "record": begin
          test_record();
          test_record_own_playback(600, 1'b1, 50, 1, 1'b0, "own record");
        end
        "record_cross": begin
          test_record(1'b1);
          test_record_own_playback(200, 1'b0, 5, 3, 1'b1, "own record slow, withdrawn beat");
          test_record_own_playback(600, 1'b0, 5, 3, 1'b0, "own record slow");
        end
        "own_record": begin
          test_record_own_playback(600, 1'b1, 50, 1, 1'b0, "own record");
          test_record_own_playback(600, 1'b0, 5, 3, 1'b0, "own record slow");
        end
        "command_wait": test_command_wait(300, "command wait");
        "handover": begin
          test_command_wait(300, "command wait");
          test_command_wait(600, "unbroken handover", 1'b1);
        end
        "withdrawn_clear": begin
          test_withdrawn_after_clear(0, 600, "withdrawn after clear");
          test_withdrawn_after_clear(2, 600, "withdrawn after clear");
        end
        "link_share":  test_link_share();
        "host_rate":   test_host_rate();
        "overflow": begin
          test_overflow();
          test_flag_free_slot();
        end
        "queues":      test_queues();
        "ring":        test_ring();
        "reset_core":  test_reset_core();
        "reset_ring":  test_reset_ring();
        "reset_cross": test_reset_cross();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
    end
    repeat (4) @(posedge clk);
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
