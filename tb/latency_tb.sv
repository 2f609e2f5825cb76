`timescale 1ns/1ps

module latency_tb;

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

  // BANK PORT WATCH
  // Pops of each read lane are matched to responses in issue order at the partition's ports.
  localparam int LIMIT = 7;

  longint issue_cycle [4][2][64];
  int     issue_bank [4][2][64];
  int     issue_head [4][2];
  int     issue_tail [4][2];
  int     worst [4][10];
  int     measured [4][10];
  bit     watching;

  logic [3:0][1:0] rd_valid;
  logic [3:0][9:0] rd_queue;
  logic [3:0][1:0] rsp_valid;

  assign rd_valid[0] = dut.u_codec0.bank_rd_valid;
  assign rd_valid[1] = dut.u_codec1.bank_rd_valid;
  assign rd_valid[2] = dut.u_codec2.bank_rd_valid;
  assign rd_valid[3] = dut.u_codec3.bank_rd_valid;
  assign rd_queue[0] = dut.u_codec0.bank_rd_queue;
  assign rd_queue[1] = dut.u_codec1.bank_rd_queue;
  assign rd_queue[2] = dut.u_codec2.bank_rd_queue;
  assign rd_queue[3] = dut.u_codec3.bank_rd_queue;
  assign rsp_valid[0] = dut.u_codec0.bank_rsp_valid;
  assign rsp_valid[1] = dut.u_codec1.bank_rsp_valid;
  assign rsp_valid[2] = dut.u_codec2.bank_rsp_valid;
  assign rsp_valid[3] = dut.u_codec3.bank_rsp_valid;

  always @(posedge clk) begin
    int latency;
    int bank;
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 2; l++) begin
        if (rsp_valid[c][l] === 1'b1) begin
          if (issue_head[c][l] == issue_tail[c][l]) begin
            fail($sformatf("partition %0d lane %0d: response without a pop", c, l));
          end else begin
            latency = int'(cycle - issue_cycle[c][l][issue_head[c][l] % 64]) + 1;
            bank = issue_bank[c][l][issue_head[c][l] % 64];
            issue_head[c][l]++;
            if (watching) begin
              measured[c][bank]++;
              if (latency > worst[c][bank])
                worst[c][bank] = latency;
            end
          end
        end
        if (rd_valid[c][l] === 1'b1) begin
          issue_cycle[c][l][issue_tail[c][l] % 64] = cycle;
          issue_bank[c][l][issue_tail[c][l] % 64] = int'(rd_queue[c][5*l +: 5]) / 2;
          issue_tail[c][l]++;
        end
      end
  end

  // ONE PARTITION AND BANK
  // Lane 0 pops queue 2b; lane 1 pops a queue in another bank of its own half, so neither
  // the banks nor the cross link see two requests in one cycle.
  task automatic measure(int c, int b);
    int near;
    int q0;
    int q1;
    int pairs;
    near = (c < 2) ? 0 : 1;
    if (near == b)
      near = near + 2;
    q0 = 2 * b;
    q1 = 2 * near + 1;
    pairs = 6;

    top_write('h30 + q0, 8 + 2 * c);
    top_write('h30 + q1, 8 + 2 * c + 1);
    codec_write(c, 'h0c, q0);
    codec_write(c, 'h0d, q1);
    for (int k = 0; k < pairs; k++) begin
      add_host_in(0, q0, random_payload());
      add_host_in(0, q1, random_payload());
    end
    wait_host_in(400, "latency");
    wait_cycles(40);

    record_beats[c] = 0;
    watching = 1'b1;
    codec_write(c, 'h00, 2);
    for (int t = 0; t < 400 && record_beats[c] < pairs; t++)
      @(posedge clk);
    if (record_beats[c] != pairs)
      fail($sformatf("latency: partition %0d sent %0d of %0d record beats from bank %0d", c, record_beats[c], pairs, b));
    codec_write(c, 'h00, 0);
    wait_cycles(40);
    watching = 1'b0;
    if (measured[c][b] < pairs)
      fail($sformatf("latency: partition %0d measured %0d pops of bank %0d", c, measured[c][b], b));
  endtask

  // RUN
  int  seed = 1;
  int  lanes = 1;
  bit  pass;
  int  total;
  string row;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    ring_phase_ns = 0.5 + real'($urandom_range(3900)) / 100.0;
  end

  initial begin
    #(20000000.0);
    $display("LATENCY FAIL watchdog at %0t", $realtime);
    $fatal(1);
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    bench_init();
    watching = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        issue_head[c][l] = 0;
        issue_tail[c][l] = 0;
      end
      for (int b = 0; b < 10; b++) begin
        worst[c][b] = 0;
        measured[c][b] = 0;
      end
    end
    #0.5;
    power_on_reset();

    // host-in 0 fills every queue, host-out stays off
    top_write('h54, 0);
    for (int q = 0; q < QUEUES; q++)
      top_write('h10 + q, 16);
    rate_tx = 100;
    rate_host_in = 100;

    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 10; b++)
        measure(c, b);

    // worst case in core clock edges, request launch to response capture
    total = 0;
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 10; b++)
        total += measured[c][b];
    $display("worst-case bank read latency in clk edges (%0d pops measured)", total);
    $display("partition    b0  b1  b2  b3  b4  b5  b6  b7  b8  b9");
    pass = (errors == 0);
    for (int c = 0; c < 4; c++) begin
      row = $sformatf("u_codec%0d  ", c);
      for (int b = 0; b < 10; b++) begin
        row = {row, $sformatf("%4d", worst[c][b])};
        if (worst[c][b] > LIMIT || measured[c][b] == 0)
          pass = 1'b0;
      end
      $display("%s", row);
    end
    if (pass) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL");
      $fatal(1);
    end
  end

endmodule
