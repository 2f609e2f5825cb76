// Forney syndromes, Berlekamp-Massey key equation and errata locator of one codeword.
module key_solver
  import gf_pkg::*;
(
  input  logic        clk,                 // gated core clock
  input  gf_t  [3:0]  syndromes,
  input  gf_t  [4:1]  gamma,
  input  logic [2:0]  erasure_count,
  input  logic        erasure_overflow,
  output gf_t  [1:0]  psi_odd,             // Psi_1 and Psi_3 of Psi = sigma * Gamma, scaled
  output gf_t  [2:0]  sigma,               // error locator, scaled
  output gf_t  [3:0]  forney,              // Forney syndromes T = S * Gamma mod x^4
  output logic [2:0]  bm_length,           // Berlekamp-Massey length L
  output logic [2:0]  erasure_count_out,
  output logic        erasure_overflow_out,
  output logic        syndrome_nonzero
);

  gf_t [3:0] forney_next;
  gf_t [3:0] window;                       // T_f to T_3, zero above
  logic [3:0] window_zero;
  gf_t        product_02;
  gf_t        product_03;
  gf_t        product_12;
  gf_t        product_13;
  gf_t        discrepancy_2;
  gf_t        discrepancy_3;
  logic       discrepancy_2_zero;
  logic       discrepancy_3_zero;
  logic [2:0] length_next;
  logic       use_gamma;
  logic       use_two_errors;
  gf_t [1:0]  psi_odd_next;
  gf_t [2:0]  sigma_next;

  // FORNEY SYNDROMES
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forney_next[k] = syndromes[k];
      for (int i = 1; i <= k; i++) begin
        forney_next[k] = forney_next[k] ^ gf_mul(gamma[i], syndromes[k-i]);
      end
    end
  end

  // UNERASED WINDOW
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window[k] = '0;
      for (int f = 0; f + k < 4; f++) begin
        if (erasure_count == 3'(f)) begin
          window[k] = forney_next[f + k];
        end
      end
      window_zero[k] = (window[k] == '0);
    end
  end

  // BERLEKAMP-MASSEY, UNROLLED
  // The inversionless recursion over the 4 - f window values is written out case by case. With
  // t = window, every locator that can pass the check f + 2L <= 4 is one of
  //   L = 0: 1
  //   L = 1: t0 + t1 x                                       (f <= 2)
  //   L = 2: d2 + d3 x + (t2^2 + t1 t3) x^2                    (f = 0)
  // with d2 = t0 t2 + t1^2 and d3 = t0 t3 + t1 t2, each up to the scale the recursion leaves.
  // L itself follows the recursion exactly, for every f.
  assign product_02 = gf_mul(window[0], window[2]);
  assign product_03 = gf_mul(window[0], window[3]);
  assign product_12 = gf_mul(window[1], window[2]);
  assign product_13 = gf_mul(window[1], window[3]);

  assign discrepancy_2      = product_02 ^ gf_square(window[1]);
  assign discrepancy_3      = product_03 ^ product_12;
  assign discrepancy_2_zero = (discrepancy_2 == '0);
  assign discrepancy_3_zero = (discrepancy_3 == '0);

  always_comb begin
    case (erasure_count)
      3'd0: begin
        if (!discrepancy_2_zero) begin
          length_next = 3'd2;
        end else if (!window_zero[0]) begin
          length_next = discrepancy_3_zero ? 3'd1 : 3'd3;
        end else if (!window_zero[2]) begin
          length_next = 3'd3;
        end else begin
          length_next = window_zero[3] ? 3'd0 : 3'd4;
        end
      end
      3'd1: begin
        if (!discrepancy_2_zero) begin
          length_next = 3'd2;
        end else if (!window_zero[0]) begin
          length_next = 3'd1;
        end else begin
          length_next = window_zero[2] ? 3'd0 : 3'd3;
        end
      end
      3'd2: begin
        if (!window_zero[0]) begin
          length_next = 3'd1;
        end else begin
          length_next = window_zero[1] ? 3'd0 : 3'd2;
        end
      end
      3'd3: begin
        length_next = window_zero[0] ? 3'd0 : 3'd1;
      end
      default: begin
        length_next = 3'd0;
      end
    endcase
  end

  // ERROR LOCATOR AND ODD PART OF THE ERRATA LOCATOR
  // The selection below agrees with L wherever f + 2L <= 4, and the rest is flagged later. Only
  // Psi_1 and Psi_3 are kept, for the Forney denominators.
  assign use_gamma      = &window_zero;
  assign use_two_errors = (erasure_count == 3'd0) & ~discrepancy_2_zero;

  always_comb begin
    if (use_gamma) begin
      sigma_next   = {8'h00, 8'h00, 8'h01};
      psi_odd_next = {gamma[3], gamma[1]};
    end else if (use_two_errors) begin
      sigma_next   = {gf_square(window[2]) ^ product_13, discrepancy_3, discrepancy_2};
      psi_odd_next = {8'h00, discrepancy_3};
    end else begin
      sigma_next   = {8'h00, window[1], window[0]};
      psi_odd_next = {gf_mul(window[1], gamma[2]), gf_mul(window[0], gamma[1]) ^ window[1]};
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    psi_odd              <= psi_odd_next;
    sigma                <= sigma_next;
    forney               <= forney_next;
    bm_length            <= length_next;
    erasure_count_out    <= erasure_count;
    erasure_overflow_out <= erasure_overflow;
    syndrome_nonzero     <= |syndromes;
  end

endmodule
