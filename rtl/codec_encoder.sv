// Parity of one systematic RS(20,16) codeword.
module codec_encoder
  import gf_pkg::*;
(
  input  logic [127:0] payload,            // byte k goes to device k
  output logic [31:0]  parity              // byte i goes to device 16 + i
);

  gf_t [PAYLOAD_BYTES-1:0] message;
  gf_t [PARITY_BYTES-1:0]  remainder;

  // remainder of m(x) x^4 by g(x); device d holds the coefficient of x^(19-d)
  always_comb begin
    for (int k = 0; k < PAYLOAD_BYTES; k++) begin
      message[k] = payload[8*k +: 8];
    end

    for (int i = 0; i < PARITY_BYTES; i++) begin
      remainder[i] = '0;
      for (int k = 0; k < PAYLOAD_BYTES; k++) begin
        remainder[i] = remainder[i] ^ gf_mul(message[k], PARITY_WEIGHT[k][PARITY_BYTES - 1 - i]);
      end
    end
  end

  assign parity = remainder;

endmodule
