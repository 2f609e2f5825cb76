`timescale 1ns/1ps

module reset_x_tb;

  localparam int WIDE = 1024;

  `include "reset_x_dut.svh"

  // CLOCKS AND RESET LENGTH
  localparam real CORE_PERIOD_NS = 6.667;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int CHECKED_CORE_CYCLES = 300;

  real ring_phase_ns = 13.3;

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CHECKS
  int findings = 0;
  int checks = 0;
  bit reported [string];

  function automatic int unknown_bits(logic [WIDE-1:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  function automatic void report(string moment, string name, string text);
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("ERROR %s: %s %s", moment, name, text);
    end
  endfunction

  function automatic int check_control(string moment, string name, logic [WIDE-1:0] value, int width);
    int count;
    count = unknown_bits(value, width);
    if (count == 0)
      return 0;
    report(moment, name, $sformatf("has %0d of %0d bits X or Z", count, width));
    return 1;
  endfunction

  // A data bus splits into one lane for each bit of its valid
  function automatic int check_data(string moment, string name, logic [WIDE-1:0] value, int width,
                                    logic [WIDE-1:0] valid, int lanes);
    int lane_width;
    int bad;
    lane_width = width / lanes;
    bad = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (valid[lane] === 1'b0)
        continue;
      if (unknown_bits(value >> (lane * lane_width), lane_width) != 0) begin
        report(moment, name, $sformatf("lane %0d is unknown while its valid is %b", lane, valid[lane]));
        bad = 1;
      end
    end
    return bad;
  endfunction

  function automatic void sample(string moment);
    checks++;
    if (check_ports(moment) != 0)
      findings++;
  endfunction

  // RUN
  initial begin
    // Both resets together at their minimum length, from the unknown start state
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    sample("at the end of reset");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      repeat (CHECKED_CORE_CYCLES) begin
        @(negedge clk);
        sample($sformatf("%0.1f ns after release", $realtime - RESET_NS));
      end
      repeat (int'(CHECKED_CORE_CYCLES * CORE_PERIOD_NS / RING_PERIOD_NS)) begin
        @(negedge ring_clk);
        sample($sformatf("%0.1f ns after release", $realtime - RESET_NS));
      end
    join

    $display("%0d control outputs and %0d data buses, sampled %0d times over %0d core cycles after release",
             CONTROL_OUTPUTS, DATA_OUTPUTS, checks, CHECKED_CORE_CYCLES);
    if (findings == 0) begin
      $display("RESET X PASS");
      $finish;
    end else begin
      $display("RESET X FAIL in %0d of %0d samples, %0d outputs", findings, checks, reported.num());
      $fatal(1);
    end
  end

endmodule
