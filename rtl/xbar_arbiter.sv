// Round-robin arbiter that gives priority to the requesters after the last grant.
module xbar_arbiter #(
  parameter int N = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0]        after_last;    // requesters above the last grant, a thermometer code
  logic [N-1:0][N-1:0] beaten_by;     // beaten_by[i][j]: a request of j wins over one of i
  logic [N-1:0]        above_grant;

  // PRIORITY MATRIX
  // It depends only on the pointer, so it settles while the requests are formed, and each grant is
  // one AND of its request with a NOR of the requests that beat it.
  for (genvar i = 0; i < N; i++) begin : g_grant
    localparam logic [N-1:0] BELOW = (N'(1) << i) - N'(1);

    for (genvar j = 0; j < N; j++) begin : g_rival
      if (j < i) begin : g_lower
        assign beaten_by[i][j] = after_last[j] || !after_last[i];
      end else if (j > i) begin : g_higher
        assign beaten_by[i][j] = after_last[j] && !after_last[i];
      end else begin : g_self
        assign beaten_by[i][j] = 1'b0;
      end
    end

    assign grant[i]       = request[i] && ((request & beaten_by[i]) == '0);
    assign above_grant[i] = ((grant & BELOW) != '0);
  end

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (request != '0) begin
      after_last <= above_grant;
    end
  end

endmodule
