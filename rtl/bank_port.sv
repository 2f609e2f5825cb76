// Two write lanes, two read lanes and the decoder stall of one channel.
module bank_port #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // DECODED BEATS
  input  logic         beat_valid,
  input  logic         beat_scrub,
  input  logic [255:0] beat_payload,
  input  logic [1:0]   beat_uncorrectable,
  input  logic         playback_hold,
  output logic         advance,
  output logic         advance_next,
  output logic [1:0]   write_idle,
  output logic [1:0]   scrub_credit,

  // QUEUE SELECTION
  input  logic [1:0][4:0] main_queue,
  input  logic [1:0][4:0] scrub_queue,

  // POPS AND RETURN BUFFERS
  input  logic [1:0]   pop,
  input  logic [1:0]   pop_scrub,
  output logic [1:0]   can_pop,
  output logic [1:0]   read_idle,
  output logic [1:0]   head_valid,
  output logic [1:0]   head_empty,
  output logic [1:0]   head_scrub,
  output logic [255:0] head_data,
  input  logic [1:0]   head_take,

  // BANK PORT
  output logic [1:0]   bank_wr_valid,
  output logic [9:0]   bank_wr_queue,
  output logic [255:0] bank_wr_data,
  output logic [1:0]   bank_wr_flag,
  input  logic [1:0]   bank_wr_credit,
  output logic [1:0]   bank_rd_valid,
  output logic [9:0]   bank_rd_queue,
  input  logic [1:0]   bank_rd_credit,
  input  logic [1:0]   bank_rsp_valid,
  input  logic [1:0]   bank_rsp_empty,
  input  logic [255:0] bank_rsp_data
);

  // The credits match the two-entry ingress buffers of the top at either LANES, so two decode lanes
  // push at most every other cycle
  localparam int PUSH_CREDITS   = 2;
  localparam int POP_CREDITS    = 2;
  localparam int RETURN_ENTRIES = 5;

  logic       arrive;
  logic [1:0] room_next;

  assign arrive = beat_valid && advance;

  // DECODER STALL
  // Every lane keeps a free entry for the beat that leaves the decoder in the stall cycle
  assign advance_next = &room_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    write_lane #(
      .SKID    (LANES),
      .CREDITS (PUSH_CREDITS)
    ) u_write (
      .clk            (clk),
      .rst_n          (rst_n),
      .arrive         (arrive),
      .arrive_payload (beat_payload[128*l +: 128]),
      .arrive_flag    (beat_uncorrectable[l]),
      .arrive_scrub   (beat_scrub),
      .main_queue     (main_queue[l]),
      .scrub_queue    (scrub_queue[l]),
      .playback_hold  (playback_hold),
      .room_next      (room_next[l]),
      .idle           (write_idle[l]),
      .scrub_credit   (scrub_credit[l]),
      .bank_wr_valid  (bank_wr_valid[l]),
      .bank_wr_queue  (bank_wr_queue[5*l +: 5]),
      .bank_wr_data   (bank_wr_data[128*l +: 128]),
      .bank_wr_flag   (bank_wr_flag[l]),
      .bank_wr_credit (bank_wr_credit[l])
    );

    read_lane #(
      .ENTRIES (RETURN_ENTRIES),
      .CREDITS (POP_CREDITS)
    ) u_read (
      .clk            (clk),
      .rst_n          (rst_n),
      .pop            (pop[l]),
      .pop_queue      (pop_scrub[l] ? scrub_queue[l] : main_queue[l]),
      .pop_scrub      (pop_scrub[l]),
      .can_pop        (can_pop[l]),
      .idle           (read_idle[l]),
      .head_valid     (head_valid[l]),
      .head_empty     (head_empty[l]),
      .head_scrub     (head_scrub[l]),
      .head_data      (head_data[128*l +: 128]),
      .head_take      (head_take[l]),
      .bank_rd_valid  (bank_rd_valid[l]),
      .bank_rd_queue  (bank_rd_queue[5*l +: 5]),
      .bank_rd_credit (bank_rd_credit[l]),
      .bank_rsp_valid (bank_rsp_valid[l]),
      .bank_rsp_empty (bank_rsp_empty[l]),
      .bank_rsp_data  (bank_rsp_data[128*l +: 128])
    );
  end

endmodule
