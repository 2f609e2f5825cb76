// Erasure locator Gamma(x) of a beat, shared by both codewords.
module erasure_locator
  import gf_pkg::*;
(
  input  logic        clk,                 // gated core clock
  input  logic [19:0] erasure_mask,
  output gf_t  [4:1]  gamma,               // Gamma_1 to Gamma_4, Gamma_0 = 1
  output logic [2:0]  erasure_count,       // 0 to 4, valid without overflow
  output logic        erasure_overflow,    // more than four erasures
  output logic [19:0] erased               // erasure set, aligned with gamma
);

  selection_t      selection;
  gf_t       [3:0] slot_locator;
  gf_t             pair_a_sum;
  gf_t             pair_a_product;
  gf_t             pair_b_sum;
  gf_t             pair_b_product;
  gf_t       [4:1] gamma_next;
  logic      [2:0] count_next;

  // ERASED POSITIONS
  assign selection = select_four(erasure_mask);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_locator[s] = '0;
      for (int d = 0; d < DEVICES; d++) begin
        slot_locator[s] = slot_locator[s] | (locator(d) & {8{selection.slot[s][d]}});
      end
    end
  end

  // PRODUCT OF FOUR LINEAR FACTORS
  // Empty slots hold zero, so their factor is 1.
  assign pair_a_sum     = slot_locator[0] ^ slot_locator[2];
  assign pair_a_product = gf_mul(slot_locator[0], slot_locator[2]);
  assign pair_b_sum     = slot_locator[1] ^ slot_locator[3];
  assign pair_b_product = gf_mul(slot_locator[1], slot_locator[3]);

  assign gamma_next[1] = pair_a_sum ^ pair_b_sum;
  assign gamma_next[2] = pair_a_product ^ pair_b_product ^ gf_mul(pair_a_sum, pair_b_sum);
  assign gamma_next[3] = gf_mul(pair_a_sum, pair_b_product) ^ gf_mul(pair_a_product, pair_b_sum);
  assign gamma_next[4] = gf_mul(pair_a_product, pair_b_product);

  // ERASURE COUNT
  always_comb begin
    count_next = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (selection.at_least[k]) begin
        count_next = 3'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    gamma            <= gamma_next;
    erasure_count    <= count_next;
    erasure_overflow <= selection.at_least[4];
    erased           <= erasure_mask;
  end

endmodule
