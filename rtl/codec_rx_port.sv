// Registered device-in ready, with a held-beat register at one lane.
module codec_rx_port #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ch_rx_valid,
  output logic         ch_rx_ready,
  input  logic [319:0] ch_rx_data,
  input  logic [19:0]  ch_rx_erase,
  input  logic         ch_rx_scrub,

  input  logic         advance,
  input  logic         advance_next,
  input  logic         decoder_ready,
  output logic         beat_valid,
  output logic [319:0] beat_data,
  output logic [19:0]  beat_erase,
  output logic         beat_scrub
);

  if (LANES == 2) begin : g_full_rate
    // The decoder's own port register takes the beat. Ready is a copy of advance, so a beat is
    // transferred exactly when the frozen pipeline would take it.
    assign beat_valid = ch_rx_valid;
    assign beat_data  = ch_rx_data;
    assign beat_erase = ch_rx_erase;
    assign beat_scrub = ch_rx_scrub;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_rx_ready <= 1'b0;
      end else begin
        ch_rx_ready <= advance_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && ch_rx_ready) begin
        assert (decoder_ready);
      end
    end
  end else begin : g_half_rate
    logic valid_sample;
    logic ready_sample;
    logic held;
    logic take;
    logic held_next;

    // PORT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_sample <= 1'b0;
        ready_sample <= 1'b0;
      end else begin
        valid_sample <= ch_rx_valid;
        ready_sample <= ch_rx_ready;
      end
    end

    // The beat registers load only while ready is high, so a held beat is never overwritten
    always_ff @(posedge clk) begin
      if (ch_rx_ready) begin
        beat_data  <= ch_rx_data;
        beat_erase <= ch_rx_erase;
        beat_scrub <= ch_rx_scrub;
      end
    end

    // HELD BEAT
    assign beat_valid = (valid_sample && ready_sample) || held;
    assign take       = beat_valid && decoder_ready && advance;
    assign held_next  = beat_valid && !take;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else begin
        held <= held_next;
      end
    end

    // READY
    // Ready is raised only after a cycle low, because the port is sampled before the beat it
    // carries is known, and the decoder takes a beat every other cycle anyway.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_rx_ready <= 1'b0;
      end else begin
        ch_rx_ready <= advance_next && !held_next && !ch_rx_ready;
      end
    end
  end

endmodule
