`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_dut.svh"

  // SHIFT CLOCKS
  // Both clocks run at 25 MHz. The ring clock lags by a quarter period, so a chain that passed
  // from a clk flop to a ring_clk flop would lose one bit there and be seen one flop short.
  localparam real PERIOD_NS = 40.0;
  localparam real RING_LAG_NS = 10.0;
  localparam int PATTERN_BITS = 160;
  localparam int SHOWN_ERRORS = 5;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_LAG_NS);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // PATTERNS
  // 128 bits of a 16-bit LFSR, seeded apart for each chain, then a run of twelve ones, a run
  // of twelve zeros and eight alternating bits
  bit pattern [CHAINS][PATTERN_BITS];

  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hace1 ^ 16'(k * 16'h1f3b);
      for (int i = 0; i < 128; i++) begin
        pattern[k][i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int i = 128; i < 140; i++)
        pattern[k][i] = 1'b1;
      for (int i = 140; i < 152; i++)
        pattern[k][i] = 1'b0;
      for (int i = 152; i < PATTERN_BITS; i++)
        pattern[k][i] = i[0];
    end
  endfunction

  // CHECKS
  int errors [CHAINS];
  int checked [CHAINS];

  // After the e-th rising edge, bit e - L of the pattern must sit at the end of a chain of L flops
  function automatic void check_edge(bit ring, int edge_number);
    int bit_index;
    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_ON_RING[k] != ring)
        continue;
      bit_index = edge_number - CHAIN_LENGTH[k];
      if (bit_index < 0 || bit_index >= PATTERN_BITS)
        continue;
      checked[k]++;
      if (scan_out[k] !== pattern[k][bit_index]) begin
        errors[k]++;
        if (errors[k] <= SHOWN_ERRORS)
          $display("ERROR chain %0d: after %0d shifts scan_out is %b, pattern bit %0d is %b",
                   k, edge_number, scan_out[k], bit_index, pattern[k][bit_index]);
      end
    end
  endfunction

  task automatic shift_domain(bit ring);
    int edges;
    edges = 0;
    for (int k = 0; k < CHAINS; k++)
      if (CHAIN_ON_RING[k] == ring && CHAIN_LENGTH[k] + PATTERN_BITS - 1 > edges)
        edges = CHAIN_LENGTH[k] + PATTERN_BITS - 1;

    for (int edge_number = 1; edge_number <= edges + 1; edge_number++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      check_edge(ring, edge_number - 1);
      for (int k = 0; k < CHAINS; k++)
        if (CHAIN_ON_RING[k] == ring)
          scan_in[k] = (edge_number - 1 < PATTERN_BITS) ? pattern[k][edge_number - 1] : 1'b0;
    end
  endtask

  // RUN
  initial begin
    #(2.0 * PERIOD_NS * (CHAIN_LENGTH.max()[0] + PATTERN_BITS + 20));
    $display("SCAN FLUSH FAIL watchdog at %0t", $realtime);
    $fatal(1);
  end

  initial begin
    bit pass;
    make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      checked[k] = 0;
    end

    // Shift mode, with both resets pulsed and then released, because test_mode passes the
    // reset ports straight to the flops
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2)
      @(negedge clk);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    pass = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d on %s: %0d flops, %0d of %0d pattern bits checked, %0d errors", k,
               CHAIN_ON_RING[k] ? "ring_clk" : "clk", CHAIN_LENGTH[k], checked[k], PATTERN_BITS, errors[k]);
      if (errors[k] != 0 || checked[k] != PATTERN_BITS)
        pass = 1'b0;
    end
    if (pass) begin
      $display("SCAN FLUSH PASS");
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL");
      $fatal(1);
    end
  end

endmodule
