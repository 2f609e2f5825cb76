// Record pops, pair assembly, encoder and the device-out port register.
module codec_tx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_enable,
  input  logic         record_stop,
  output logic         record_drained,   // no record pair popped, waiting or in the port

  // READ LANES
  input  logic [1:0]   can_pop,
  input  logic [1:0]   read_idle,
  input  logic [1:0]   head_valid,
  input  logic [1:0]   head_empty,
  input  logic [1:0]   head_scrub,
  input  logic [255:0] head_data,
  output logic [1:0]   record_pop,
  output logic [1:0]   record_take,
  input  logic [1:0]   head_take,        // record or scrub take

  // SCRUB REWRITE
  input  logic         rewrite_load,
  output logic         tx_free,
  output logic         tx_busy,
  output logic         tx_accepted_scrub,

  // DEVICE OUT
  output logic         ch_tx_valid,
  input  logic         ch_tx_ready,
  output logic [319:0] ch_tx_data,
  output logic         ch_tx_scrub
);

  logic [1:0]   record_head;
  logic [1:0]   record_payload;
  logic [1:0]   waiting;
  logic         pair;
  logic         pair_pop;
  logic         load;

  logic         lane_a_encoded;   // parity_a belongs to the payload at the head of lane 0
  logic [31:0]  parity_a;
  logic [127:0] encoder_payload;
  logic [31:0]  encoder_parity;
  logic [319:0] encoded;

  logic         tx_accepted;
  logic         ready_sample;
  logic         shown;
  logic         full;

  // PAIR ASSEMBLY
  assign record_head    = head_valid & ~head_scrub;
  assign record_payload = record_head & ~head_empty;
  assign pair           = &record_payload;

  // A payload whose partner came back empty waits at its head until the other lane delivers one
  assign waiting[0] = record_payload[0] && !record_payload[1];
  assign waiting[1] = record_payload[1] && !record_payload[0];

  assign record_take[0] = (record_head[0] && head_empty[0]) || (pair && tx_free);
  assign record_take[1] = (record_head[1] && head_empty[1]) || (pair && tx_free);

  // RECORD POPS
  // The lane that owes a payload pops alone once it has nothing in flight, even while record is
  // stopped, because the pair must be complete before any scrub pop.
  assign pair_pop = record_enable && !record_stop && !(|waiting) && (&can_pop);

  assign record_pop[0] = pair_pop || (waiting[1] && read_idle[0] && can_pop[0]);
  assign record_pop[1] = pair_pop || (waiting[0] && read_idle[1] && can_pop[1]);

  assign record_drained = (&read_idle) && !full;

  // ENCODER
  // One encoder takes lane 0 in the first cycle of its head and keeps that parity, then lane 1 in the
  // cycle of the load. The port is busy in the cycle after every load, so this costs no rate.
  assign encoder_payload = lane_a_encoded ? head_data[255:128] : head_data[127:0];

  codec_encoder u_encoder (
    .payload (encoder_payload),
    .parity  (encoder_parity)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_a_encoded <= 1'b0;
    end else begin
      lane_a_encoded <= head_valid[0] && !head_take[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_a_encoded) begin
      parity_a <= encoder_parity;
    end
  end

  // Device d carries codeword A in its low byte and codeword B in its high byte
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      encoded[16*d +: 16] = {head_data[128 + 8*d +: 8], head_data[8*d +: 8]};
    end
    for (int i = 0; i < 4; i++) begin
      encoded[256 + 16*i +: 16] = {encoder_parity[8*i +: 8], parity_a[8*i +: 8]};
    end
  end

  // DEVICE OUT PORT
  // Ready is only seen a cycle late through its port register, so a beat is shown for one cycle
  // and shown again only when that cycle was not accepted. This avoids a duplicate transfer.
  assign tx_accepted       = shown && ready_sample;
  assign tx_accepted_scrub = tx_accepted && ch_tx_scrub;
  assign tx_free           = (!full || tx_accepted) && lane_a_encoded;
  assign tx_busy           = full;
  assign load              = tx_free && (rewrite_load || pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
      shown        <= 1'b0;
      full         <= 1'b0;
      ch_tx_valid  <= 1'b0;
      ch_tx_scrub  <= 1'b0;
    end else begin
      ready_sample <= ch_tx_ready;
      shown        <= ch_tx_valid;
      full         <= load || (full && !tx_accepted);
      ch_tx_valid  <= load || (full && shown && !ready_sample);
      if (load) begin
        ch_tx_scrub <= rewrite_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ch_tx_data <= encoded;
    end
  end

endmodule
