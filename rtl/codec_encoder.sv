// Systematic RS(20,16) encoder of the two codewords of a device-out beat.
module codec_encoder
  import gf_pkg::*;
(
  input  logic [255:0] payload,            // lane 0 in [127:0], lane 1 in [255:128]
  output logic [319:0] data
);

  gf_t [1:0][PAYLOAD_BYTES-1:0] message;
  gf_t [1:0][PARITY_BYTES-1:0]  parity;    // parity[l][i] goes to device 16 + i

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < PAYLOAD_BYTES; k++) begin
        message[l][k] = payload[128*l + 8*k +: 8];
      end

      // remainder of m(x) x^4 by g(x); device d holds the coefficient of x^(19-d)
      for (int i = 0; i < PARITY_BYTES; i++) begin
        parity[l][i] = '0;
        for (int k = 0; k < PAYLOAD_BYTES; k++) begin
          parity[l][i] = parity[l][i] ^ gf_mul(message[l][k], PARITY_WEIGHT[k][PARITY_BYTES - 1 - i]);
        end
      end
    end

    for (int d = 0; d < DEVICES; d++) begin
      for (int l = 0; l < 2; l++) begin
        if (d < PAYLOAD_BYTES) begin
          data[16*d + 8*l +: 8] = message[l][d];
        end else begin
          data[16*d + 8*l +: 8] = parity[l][d - PAYLOAD_BYTES];
        end
      end
    end
  end

endmodule
