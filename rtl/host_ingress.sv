// Host-in stream port: AXI4-Stream beats become pushes of one bank requester.
module host_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-STREAM IN
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic [4:0]   tdest,

  // BANK REQUESTER
  output logic         push_valid,
  output logic [4:0]   push_queue,
  output logic [127:0] push_data,
  input  logic         push_credit
);

  logic [2:0] credit;
  logic [2:0] credit_next;

  // The ingress buffer entry is the first register of every beat
  assign push_valid = tvalid && tready;
  assign push_queue = tdest;
  assign push_data  = tdata;

  // CREDITS FOR THE FOUR INGRESS ENTRIES
  assign credit_next = credit - 3'(push_valid) + 3'(push_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd4;
      tready <= 1'b0;
    end else begin
      credit <= credit_next;
      tready <= (credit_next != 3'd0);
    end
  end

endmodule
