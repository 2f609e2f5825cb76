// Device-in port register and the four syndromes of each codeword.
module codec_rx
  import gf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                        clk,             // gated core clock
  input  logic                        rst_n,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [319:0]                in_data,
  input  logic [19:0]                 in_erase,
  input  logic                        in_scrub,
  input  logic [19:0]                 failed_mask,
  output logic [19:0]                 erasure_mask,    // port register, to the locator
  output logic [LANES-1:0][127:0]     item_payload,    // port register, to the payload line
  output logic                        syndrome_valid,
  output logic                        syndrome_lane,
  output logic                        syndrome_scrub,
  output gf_t  [LANES-1:0][3:0]       syndromes
);

  logic [319:0] beat_data;
  logic [19:0]  beat_erase;
  logic         beat_scrub;
  logic         item_valid;
  logic         item_lane;

  // PORT REGISTER
  generate
    if (LANES == 2) begin : g_full_rate
      logic beat_valid;

      always_ff @(posedge clk) begin
        beat_data  <= in_data;
        beat_erase <= in_erase | failed_mask;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          beat_valid <= 1'b0;
          beat_scrub <= 1'b0;
        end else begin
          beat_valid <= in_valid;
          beat_scrub <= in_scrub;
        end
      end

      assign in_ready   = 1'b1;
      assign item_valid = beat_valid;
      assign item_lane  = 1'b0;
    end else begin : g_half_rate
      // The beat stays in the port register for two cycles: codeword A is issued in the first,
      // codeword B in the second, when the next beat may already be taken. The register loads the
      // pins whenever it holds no codeword A, so its load enable is this register alone and
      // in_valid only marks the loaded beat.
      logic ready;
      logic lane_b_pending;
      logic accept;

      assign accept = in_valid & ready;

      always_ff @(posedge clk) begin
        if (ready) begin
          beat_data  <= in_data;
          beat_erase <= in_erase | failed_mask;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ready          <= 1'b1;
          lane_b_pending <= 1'b0;
          beat_scrub     <= 1'b0;
        end else begin
          ready          <= ~accept;
          lane_b_pending <= ~ready;
          if (ready) begin
            beat_scrub <= in_scrub;
          end
        end
      end

      assign in_ready   = ready;
      assign item_valid = ~ready | lane_b_pending;
      assign item_lane  = lane_b_pending;
    end
  endgenerate

  assign erasure_mask = beat_erase;

  // CODEWORD SYMBOLS
  gf_t [LANES-1:0][DEVICES-1:0] symbols;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < DEVICES; d++) begin
        if (LANES == 2) begin
          symbols[l][d] = beat_data[16*d + 8*l +: 8];
        end else begin
          symbols[l][d] = item_lane ? beat_data[16*d + 8 +: 8] : beat_data[16*d +: 8];
        end
      end
      for (int k = 0; k < PAYLOAD_BYTES; k++) begin
        item_payload[l][8*k +: 8] = symbols[l][k];
      end
    end
  end

  // SYNDROMES
  gf_t [LANES-1:0][3:0] syndrome_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < PARITY_BYTES; j++) begin
        syndrome_next[l][j] = '0;
        for (int d = 0; d < DEVICES; d++) begin
          syndrome_next[l][j] = syndrome_next[l][j] ^ gf_mul(symbols[l][d], gf_alpha_pow(j * locator_exponent(d)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    syndromes <= syndrome_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_lane  <= 1'b0;
      syndrome_scrub <= 1'b0;
    end else begin
      syndrome_valid <= item_valid;
      syndrome_lane  <= item_lane;
      syndrome_scrub <= beat_scrub;
    end
  end

endmodule
