// One direction of the cross link: request buffer at the receiving half, grant notices and queue space back.
module xbar_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // SENDING HALF
  input  logic             send_valid,
  input  logic             send_write,
  input  logic [4:0]       send_bank,       // one-hot local bank in the receiving half
  input  logic             send_odd,
  input  logic [3:0]       send_owner,      // consumer of queue 1 or 0, producer of queue 1 or 0
  input  logic [4:0]       send_requester,
  input  logic             send_flag,
  input  logic [127:0]     send_data,
  output logic             send_ready,
  output logic             notice_valid,
  output logic [4:0]       notice_requester,
  output logic [9:0][3:0]  far_free,        // far queue q has more than v free entries, registered here

  // RECEIVING HALF
  output logic             head_valid,
  output logic             head_write,
  output logic [4:0]       head_bank,
  output logic             head_odd,
  output logic [3:0]       head_owner,
  output logic [4:0]       head_requester,
  output logic             head_flag,
  output logic [127:0]     head_data,
  input  logic             head_grant,
  input  logic [9:0][3:0]  free_above
);

  localparam int WIDTH = 145;

  logic [WIDTH-1:0] send_record;
  logic [WIDTH-1:0] head_record;
  logic [WIDTH-1:0] skid_record;
  logic             skid_valid;
  logic             head_load;
  logic             head_next;
  logic             skid_next;
  logic             head_clk;
  logic             skid_clk;

  logic             notice_near_valid;
  logic [4:0]       notice_near_requester;

  assign send_record = {send_write, send_bank, send_odd, send_owner, send_requester, send_flag, send_data};
  assign {head_write, head_bank, head_odd, head_owner, head_requester, head_flag, head_data} = head_record;

  // HEAD AND SKID ENTRY
  // The sender sees only a registered ready, so a second entry takes the request in flight.
  assign head_load = !head_valid || head_grant;
  assign head_next = head_load ? (skid_valid || send_valid) : 1'b1;
  assign skid_next = head_load ? (skid_valid && send_valid) : (skid_valid || send_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      send_ready <= 1'b0;
    end else begin
      head_valid <= head_next;
      skid_valid <= skid_next;
      send_ready <= !(head_next && skid_next);
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load && (skid_valid || send_valid)),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (send_valid && !(head_load && !skid_valid)),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= skid_valid ? skid_record : send_record;
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= send_record;
  end

  // GRANT NOTICES, ONE REGISTER ON EACH SIDE OF THE CENTRE
  // The free space has its register here only. The sending half selects it into a register for
  // each push requester, which is the second register of that path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_near_valid <= 1'b0;
      notice_valid      <= 1'b0;
      far_free          <= '0;
    end else begin
      notice_near_valid <= head_grant;
      notice_valid      <= notice_near_valid;
      far_free          <= free_above;
    end
  end

  always_ff @(posedge clk) begin
    notice_near_requester <= head_requester;
    notice_requester      <= notice_near_requester;
  end

endmodule
