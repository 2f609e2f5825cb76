config rs_codec_tb_lanes2;
  design rs_codec_tb;
  instance rs_codec_tb.dut use #(.LANES(2));
endconfig
