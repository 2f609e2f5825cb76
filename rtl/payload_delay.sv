// Payload line that carries each codeword's payload past the decoder stages.
module payload_delay #(
  parameter int LANES = 1,
  parameter int DEPTH = 3
) (
  input  logic                    clk,             // gated core clock
  input  logic [LANES-1:0][127:0] payload_in,
  output logic [LANES-1:0][127:0] payload_out
);

  logic [DEPTH-1:0][LANES-1:0][127:0] line;

  always_ff @(posedge clk) begin
    line[0] <= payload_in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign payload_out = line[DEPTH-1];

endmodule
