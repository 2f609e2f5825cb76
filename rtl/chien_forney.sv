// Chien search, decision and Forney correction of one codeword.
module chien_forney
  import gf_pkg::*;
(
  input  logic         clk,                // gated core clock
  input  gf_t  [1:0]   psi_odd,            // Psi_1 and Psi_3
  input  gf_t  [2:0]   sigma,
  input  gf_t  [3:0]   forney,
  input  logic [2:0]   bm_length,
  input  logic [2:0]   erasure_count,
  input  logic         erasure_overflow,
  input  logic [19:0]  erased,
  input  logic         syndrome_nonzero,
  input  logic [127:0] payload_in,         // aligned with the stage register of this unit
  output logic [127:0] payload_out,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [3:0]               errata_count;
  gf_t  [3:0]               omega;
  gf_t  [DEVICES-1:0]       sigma_value;
  logic [DEVICES-1:0]       error_root;
  gf_t  [PAYLOAD_BYTES-1:0] omega_value;
  gf_t  [PAYLOAD_BYTES-1:0] odd_value;
  selection_t               error_selection;
  selection_t               payload_selection;
  logic                     count_matches;
  logic                     length_fails;
  logic                     uncorrectable_next;

  // ERRATA EVALUATOR
  // Omega = S * Psi mod x^4 = T * sigma mod x^4. The recursion leaves Omega_k = 0 for k >= f + L, and
  // sigma_2 is nonzero only with L = 2 and f = 0, so the terms that this drops are masked instead of
  // being multiplied out.
  assign errata_count = {1'b0, erasure_count} + {1'b0, bm_length};

  always_comb begin
    omega[0] = gf_mul(forney[0], sigma[0]);
    omega[1] = gf_mul(forney[1], sigma[0]) ^ gf_mul(forney[0], sigma[1]);
    omega[2] = (gf_mul(forney[2], sigma[0]) ^ gf_mul(forney[1], sigma[1])) & {8{errata_count > 4'd2}};
    omega[3] = forney[3] & {8{errata_count > 4'd3}};
  end

  // CHIEN SEARCH
  // The roots of Psi = sigma * Gamma are the erased devices and the roots of sigma, so sigma alone
  // is searched, and the device count rule becomes: exactly L roots of sigma outside the erasure set.
  always_comb begin
    for (int p = 0; p < DEVICES; p++) begin
      sigma_value[p] = sigma[0] ^ gf_mul(sigma[1], chien_point(p, 1)) ^ gf_mul(sigma[2], chien_point(p, 2));
      error_root[p]  = (sigma_value[p] == '0) & ~erased[p];
    end
  end

  // FORNEY TERMS AT PAYLOAD POSITIONS
  // With Y = X^-1, X * Omega(Y) / Psi'(Y) = Omega(Y) / (Psi_1 Y + Psi_3 Y^3).
  always_comb begin
    for (int p = 0; p < PAYLOAD_BYTES; p++) begin
      omega_value[p] = omega[0];
      for (int k = 1; k < 4; k++) begin
        omega_value[p] = omega_value[p] ^ gf_mul(omega[k], chien_point(p, k));
      end
      odd_value[p] = gf_mul(psi_odd[0], chien_point(p, 1)) ^ gf_mul(psi_odd[1], chien_point(p, 3));
    end
  end

  // DECISION
  assign error_selection = select_four(error_root);
  assign length_fails    = erasure_overflow | (({1'b0, erasure_count} + {bm_length, 1'b0}) > 4'd4);

  always_comb begin
    case (bm_length)
      3'd0:    count_matches = ~error_selection.at_least[0];
      3'd1:    count_matches = error_selection.at_least[0] & ~error_selection.at_least[1];
      3'd2:    count_matches = error_selection.at_least[1] & ~error_selection.at_least[2];
      default: count_matches = 1'b0;
    endcase
  end

  assign uncorrectable_next = length_fails | ~count_matches;

  // PAYLOAD ERRATA TO SLOTS
  gf_t  [3:0]      slot_omega_next;
  gf_t  [3:0]      slot_odd_next;
  logic [3:0][3:0] slot_index_next;
  logic [3:0]      slot_valid_next;

  assign payload_selection = select_four({{(DEVICES - PAYLOAD_BYTES){1'b0}},
                                          erased[PAYLOAD_BYTES-1:0] | error_root[PAYLOAD_BYTES-1:0]});

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_omega_next[s] = '0;
      slot_odd_next[s]   = '0;
      slot_index_next[s] = '0;
      for (int p = 0; p < PAYLOAD_BYTES; p++) begin
        slot_omega_next[s] = slot_omega_next[s] | (omega_value[p] & {8{payload_selection.slot[s][p]}});
        slot_odd_next[s]   = slot_odd_next[s] | (odd_value[p] & {8{payload_selection.slot[s][p]}});
        slot_index_next[s] = slot_index_next[s] | (4'(p) & {4{payload_selection.slot[s][p]}});
      end
      slot_valid_next[s] = payload_selection.at_least[s] & ~uncorrectable_next;
    end
  end

  // STAGE REGISTER
  gf_t  [3:0]      slot_omega;
  gf_t  [3:0]      slot_odd;
  logic [3:0][3:0] slot_index;
  logic [3:0]      slot_valid;

  always_ff @(posedge clk) begin
    slot_omega    <= slot_omega_next;
    slot_odd      <= slot_odd_next;
    slot_index    <= slot_index_next;
    slot_valid    <= slot_valid_next;
    uncorrectable <= uncorrectable_next;
    corrected     <= ~uncorrectable_next & syndrome_nonzero;
  end

  // MAGNITUDES AND CORRECTION
  gf_t [3:0]               magnitude;
  gf_t [PAYLOAD_BYTES-1:0] correction;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      magnitude[s] = gf_mul(slot_omega[s], gf_inv(slot_odd[s]));
    end
    for (int p = 0; p < PAYLOAD_BYTES; p++) begin
      correction[p] = '0;
      for (int s = 0; s < 4; s++) begin
        if (slot_valid[s] && slot_index[s] == 4'(p)) begin
          correction[p] = correction[p] | magnitude[s];
        end
      end
      payload_out[8*p +: 8] = payload_in[8*p +: 8] ^ correction[p];
    end
  end

endmodule
