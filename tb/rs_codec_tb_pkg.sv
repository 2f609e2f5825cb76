`timescale 1ns/1ps
package rs_codec_tb_pkg;

  // BEAT RECORDS
  typedef struct packed {
    logic [319:0] data;
    logic [19:0]  erase;
    logic         scrub;
    logic [255:0] payload;         // expected decoder payload, lane 1 high
    logic [1:0]   corrected;
    logic [1:0]   uncorrectable;
    logic [31:0]  tag;             // vector index, or case number of a constructed beat
  } beat_t;

  typedef struct packed {
    logic [4:0]   queue;
    logic         flag;
    logic [127:0] data;
    logic         scrub;           // expected entries only: push of a scrub beat
    logic [31:0]  tag;
    logic [63:0]  cycle;
    logic [15:0]  burst;           // expected entries only: read bursts accepted before the transfer
    logic         ahead;           // expected entries only: playback beat taken after a read burst's acceptance
    logic         passed;          // expected entries only: a scrub push of its burst went ahead of it
  } push_t;

  typedef struct packed {
    logic         flag;
    logic [127:0] data;
    logic [31:0]  tag;
  } entry_t;

  // SHARED RANDOM SOURCE
  // Each model keeps its own state, so a change in one model does not move the draws of another.
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state = x;
    return x;
  endfunction

  function automatic logic [31:0] seed_state(int seed, int salt);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (salt * 32'hc2b2ae35);
    if (state == 0)
      state = 32'h1234567;
    return state;
  endfunction

  // GF(2^8), POLYNOMIAL 0x11D
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // ENCODER
  // g(x) = (x + 1)(x + a)(x + a^2)(x + a^3) = x^4 + 0x0f x^3 + 0x36 x^2 + 0x78 x + 0x40
  localparam logic [7:0] GENERATOR [4] = '{8'h40, 8'h78, 8'h36, 8'h0f};

  // Inputs change this long after a clock edge, so that flops on gated clocks never see them early
  localparam real DRIVE_NS = 0.5;

  // Credits of every write and read lane, equal to the entries of the top's ingress buffer
  localparam int LANE_CREDITS = 2;

  // Device d carries payload byte d for d < 16 and parity byte d - 16 above
  function automatic logic [159:0] encode_codeword(logic [127:0] payload);
    logic [7:0] remainder [4];
    logic [7:0] feedback;
    logic [159:0] symbols;
    remainder = '{8'd0, 8'd0, 8'd0, 8'd0};
    for (int k = 0; k < 16; k++) begin
      feedback = payload[8*k +: 8] ^ remainder[0];
      remainder[0] = remainder[1];
      remainder[1] = remainder[2];
      remainder[2] = remainder[3];
      remainder[3] = 8'd0;
      for (int i = 0; i < 4; i++)
        remainder[i] ^= gf_mul(feedback, GENERATOR[3-i]);
    end
    symbols = {32'd0, payload};
    for (int i = 0; i < 4; i++)
      symbols[8*(16+i) +: 8] = remainder[i];
    return symbols;
  endfunction

  function automatic logic [319:0] join_beat(logic [159:0] lane_a, logic [159:0] lane_b);
    logic [319:0] beat;
    for (int d = 0; d < 20; d++) begin
      beat[16*d +: 8]     = lane_a[8*d +: 8];
      beat[16*d + 8 +: 8] = lane_b[8*d +: 8];
    end
    return beat;
  endfunction

  function automatic logic [319:0] encode_beat(logic [255:0] payload);
    return join_beat(encode_codeword(payload[127:0]), encode_codeword(payload[255:128]));
  endfunction

  // Received payload of both lanes, as an uncorrectable codeword keeps it
  function automatic logic [255:0] raw_payload(logic [319:0] beat);
    logic [255:0] payload;
    for (int d = 0; d < 16; d++) begin
      payload[8*d +: 8]       = beat[16*d +: 8];
      payload[128 + 8*d +: 8] = beat[16*d + 8 +: 8];
    end
    return payload;
  endfunction

  function automatic int popcount20(logic [19:0] mask);
    int count;
    count = 0;
    for (int d = 0; d < 20; d++)
      count += int'(mask[d]);
    return count;
  endfunction

endpackage
