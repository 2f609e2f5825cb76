// Registered device-in ready of the decoder's port register.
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
  input  logic         hold,
  input  logic         decoder_ready,
  output logic         beat_valid,
  output logic [319:0] beat_data,
  output logic [19:0]  beat_erase,
  output logic         beat_scrub
);

  if (LANES == 2) begin : g_full_rate
    // The decoder's own port register takes the beat in every cycle of advance, and ready implies
    // advance, so only a transferred beat is marked valid.
    assign beat_valid = ch_rx_valid && ch_rx_ready;
    assign beat_data  = ch_rx_data;
    assign beat_erase = ch_rx_erase;
    assign beat_scrub = ch_rx_scrub;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_rx_ready <= 1'b0;
      end else begin
        ch_rx_ready <= advance_next && !hold;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && ch_rx_ready) begin
        assert (decoder_ready);
      end
    end
  end else begin : g_half_rate
    // The decoder's port register takes the beat straight from the pins. Ready implies advance and
    // a port register that holds no codeword A, so a transfer always lands in the register.
    assign beat_valid = ch_rx_valid && ch_rx_ready;
    assign beat_data  = ch_rx_data;
    assign beat_erase = ch_rx_erase;
    assign beat_scrub = ch_rx_scrub;

    // READY
    // Ready is low for the cycle after it was high, because that cycle may issue codeword A of a
    // beat just taken, and it stays low while a codeword A waits out a stall.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_rx_ready <= 1'b0;
      end else begin
        ch_rx_ready <= advance_next && !ch_rx_ready && (decoder_ready || advance) && !hold;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && ch_rx_ready) begin
        assert (advance && decoder_ready);
      end
    end
  end

endmodule
