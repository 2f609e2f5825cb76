// Pipelined RS(20,16) errors-and-erasures decoder of device-in beats.
module codec_decoder #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         advance,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [319:0] in_data,
  input  logic [19:0]  in_erase,
  input  logic         in_scrub,
  input  logic [19:0]  failed_mask,
  output logic         out_valid,
  output logic         out_scrub,
  output logic [255:0] out_payload,
  output logic [1:0]   out_corrected,
  output logic [1:0]   out_uncorrectable
);

  import gf_pkg::*;

  // Cycles of advance from the cycle a beat is accepted to the cycle it is presented. The pipeline
  // has five register ranks, and at one lane codeword B trails codeword A by one more cycle.
  localparam int STAGES  = 5;
  localparam int LATENCY = (LANES == 2) ? STAGES : STAGES + 1;

  // CLOCK GATE
  logic gated_clk;

  // The gate is open in reset, so that every gated register is cleared by the first clock edge even
  // where simulation gives the reset no falling edge
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // STAGES 1 AND 2: PORT REGISTER, SYNDROMES, ERASURE LOCATOR
  logic [19:0]             erasure_mask;
  logic [LANES-1:0][127:0] item_payload;
  logic                    syndrome_valid;
  logic                    syndrome_lane;
  logic                    syndrome_scrub;
  gf_t  [LANES-1:0][3:0]   syndromes;
  gf_t  [4:1]              gamma;
  logic [2:0]              erasure_count;
  logic                    erasure_overflow;
  logic [19:0]             erased;

  codec_rx #(
    .LANES (LANES)
  ) u_rx (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_erase       (in_erase),
    .in_scrub       (in_scrub),
    .failed_mask    (failed_mask),
    .erasure_mask   (erasure_mask),
    .item_payload   (item_payload),
    .syndrome_valid (syndrome_valid),
    .syndrome_lane  (syndrome_lane),
    .syndrome_scrub (syndrome_scrub),
    .syndromes      (syndromes)
  );

  erasure_locator u_erasure_locator (
    .clk              (gated_clk),
    .erasure_mask     (erasure_mask),
    .gamma            (gamma),
    .erasure_count    (erasure_count),
    .erasure_overflow (erasure_overflow),
    .erased           (erased)
  );

  // PAYLOAD LINE
  logic [LANES-1:0][127:0] delayed_payload;

  payload_delay #(
    .LANES (LANES),
    .DEPTH (STAGES - 2)
  ) u_payload_delay (
    .clk         (gated_clk),
    .payload_in  (item_payload),
    .payload_out (delayed_payload)
  );

  // STAGES 3 TO 5: KEY EQUATION, CHIEN SEARCH, FORNEY
  logic [19:0] solver_erased;

  always_ff @(posedge gated_clk) begin
    solver_erased <= erased;
  end

  logic [LANES-1:0][127:0] corrected_payload;
  logic [LANES-1:0]        corrected;
  logic [LANES-1:0]        uncorrectable;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gf_t  [1:0] psi_odd;
    gf_t  [2:0] sigma;
    gf_t  [3:0] forney;
    logic [2:0] bm_length;
    logic [2:0] solver_erasure_count;
    logic       solver_erasure_overflow;
    logic       syndrome_nonzero;

    key_solver u_key_solver (
      .clk                  (gated_clk),
      .syndromes            (syndromes[l]),
      .gamma                (gamma),
      .erasure_count        (erasure_count),
      .erasure_overflow     (erasure_overflow),
      .psi_odd              (psi_odd),
      .sigma                (sigma),
      .forney               (forney),
      .bm_length            (bm_length),
      .erasure_count_out    (solver_erasure_count),
      .erasure_overflow_out (solver_erasure_overflow),
      .syndrome_nonzero     (syndrome_nonzero)
    );

    chien_forney u_chien_forney (
      .clk              (gated_clk),
      .psi_odd          (psi_odd),
      .sigma            (sigma),
      .forney           (forney),
      .bm_length        (bm_length),
      .erasure_count    (solver_erasure_count),
      .erasure_overflow (solver_erasure_overflow),
      .erased           (solver_erased),
      .syndrome_nonzero (syndrome_nonzero),
      .payload_in       (delayed_payload[l]),
      .payload_out      (corrected_payload[l]),
      .corrected        (corrected[l]),
      .uncorrectable    (uncorrectable[l])
    );
  end

  // CONTROL PIPELINE
  logic solver_valid;
  logic solver_lane;
  logic solver_scrub;
  logic chien_valid;
  logic chien_lane;
  logic chien_scrub;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_valid <= 1'b0;
      solver_lane  <= 1'b0;
      solver_scrub <= 1'b0;
      chien_valid  <= 1'b0;
      chien_lane   <= 1'b0;
      chien_scrub  <= 1'b0;
    end else begin
      solver_valid <= syndrome_valid;
      solver_lane  <= syndrome_lane;
      solver_scrub <= syndrome_scrub;
      chien_valid  <= solver_valid;
      chien_lane   <= solver_lane;
      chien_scrub  <= solver_scrub;
    end
  end

  // OUTPUT REGISTER
  generate
    if (LANES == 2) begin : g_output_full_rate
      always_ff @(posedge gated_clk) begin
        out_payload <= corrected_payload;
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid         <= 1'b0;
          out_scrub         <= 1'b0;
          out_corrected     <= 2'b00;
          out_uncorrectable <= 2'b00;
        end else begin
          out_valid         <= chien_valid;
          out_scrub         <= chien_valid & chien_scrub;
          out_corrected     <= {2{chien_valid}} & corrected;
          out_uncorrectable <= {2{chien_valid}} & uncorrectable;
        end
      end
    end else begin : g_output_half_rate
      // Codeword A is written to the low half a cycle ahead of codeword B, and the beat is
      // presented with B.
      logic write_lane_a;
      logic write_lane_b;

      assign write_lane_a = chien_valid & ~chien_lane;
      assign write_lane_b = chien_valid & chien_lane;

      always_ff @(posedge gated_clk) begin
        if (write_lane_a) begin
          out_payload[127:0] <= corrected_payload[0];
        end
        if (write_lane_b) begin
          out_payload[255:128] <= corrected_payload[0];
        end
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid         <= 1'b0;
          out_scrub         <= 1'b0;
          out_corrected     <= 2'b00;
          out_uncorrectable <= 2'b00;
        end else begin
          out_valid <= write_lane_b;
          out_scrub <= write_lane_b & chien_scrub;
          if (write_lane_a) begin
            out_corrected[0]     <= corrected[0];
            out_uncorrectable[0] <= uncorrectable[0];
          end
          if (write_lane_b) begin
            out_corrected[1]     <= corrected[0];
            out_uncorrectable[1] <= uncorrectable[0];
          end
        end
      end
    end
  endgenerate

endmodule
