// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta  <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta  <= 1'b1;
      stage <= meta;
    end
  end

  // Scan controls the reset directly so that the synchronizer flops can be shifted
  assign rst_sync_n = test_mode ? rst_n : stage;

endmodule
