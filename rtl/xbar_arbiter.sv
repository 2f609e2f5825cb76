// Round-robin arbiter that gives priority to the requesters after the last grant.
module xbar_arbiter #(
  parameter int N = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;    // requesters above the last grant
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_request;
  logic [N-1:0] above_grant;

  assign masked = request & after_last;

  // LOWEST REQUEST ABOVE THE POINTER, ELSE LOWEST REQUEST
  // Every bit has its own reduction of the bits below it, so the depth is logarithmic.
  for (genvar i = 0; i < N; i++) begin : g_first
    localparam logic [N-1:0] BELOW = (N'(1) << i) - N'(1);

    assign first_masked[i]  = masked[i] && ((masked & BELOW) == '0);
    assign first_request[i] = request[i] && ((request & BELOW) == '0);
    assign above_grant[i]   = ((grant & BELOW) != '0);
  end

  assign grant = (masked != '0) ? first_masked : first_request;

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= above_grant;
    end
  end

endmodule
