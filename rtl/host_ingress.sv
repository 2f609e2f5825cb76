// Host-in stream port: AXI4-Stream beats become pushes of one bank requester.
module host_ingress #(
  parameter int CREDITS = 3       // entries of the stream's ingress buffer
) (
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

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;

  // The ingress buffer entry is the first register of every beat
  assign push_valid = tvalid && tready;
  assign push_queue = tdest;
  assign push_data  = tdata;

  // CREDITS
  assign credit_next = credit - CREDIT_BITS'(push_valid) + CREDIT_BITS'(push_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(CREDITS);
      tready <= 1'b0;
    end else begin
      credit <= credit_next;
      tready <= (credit_next != '0);
    end
  end

endmodule
