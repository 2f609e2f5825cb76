  // CODE
  localparam int MAX_DECODE = 8192;
  localparam int MAX_ENCODE = 2048;

  logic [319:0] dec_beat    [MAX_DECODE];
  logic [19:0]  dec_erase   [MAX_DECODE];
  logic [255:0] dec_payload [MAX_DECODE];
  logic [1:0]   dec_corr    [MAX_DECODE];
  logic [1:0]   dec_unc     [MAX_DECODE];
  int           dec_count;

  logic [255:0] enc_payload [MAX_ENCODE];
  logic [319:0] enc_beat    [MAX_ENCODE];
  int           enc_count;

  // vector pools by class
  int pool_good [MAX_DECODE];   // no uncorrectable codeword
  int pool_fixed [MAX_DECODE];  // corrected in some lane, none uncorrectable
  int pool_five [MAX_DECODE];   // five erasures, both lanes flagged
  int pool_bad [MAX_DECODE];    // other uncorrectable beats
  int good_count;
  int fixed_count;
  int five_count;
  int bad_count;

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // Parity of one codeword, device 16 in the low byte
  function automatic logic [31:0] parity_of(logic [127:0] payload);
    logic [7:0] generator [4];
    logic [7:0] remainder [4];
    logic [7:0] feedback;
    generator[0] = 8'h40;
    generator[1] = 8'h78;
    generator[2] = 8'h36;
    generator[3] = 8'h0f;
    for (int i = 0; i < 4; i++)
      remainder[i] = 8'h00;
    for (int k = 0; k < 16; k++) begin
      feedback = payload[8*k +: 8] ^ remainder[0];
      remainder[0] = remainder[1] ^ gf_mul(feedback, generator[3]);
      remainder[1] = remainder[2] ^ gf_mul(feedback, generator[2]);
      remainder[2] = remainder[3] ^ gf_mul(feedback, generator[1]);
      remainder[3] = gf_mul(feedback, generator[0]);
    end
    return {remainder[3], remainder[2], remainder[1], remainder[0]};
  endfunction

  function automatic logic [319:0] encode_beat(logic [255:0] payload);
    logic [319:0] beat;
    logic [31:0]  parity_a;
    logic [31:0]  parity_b;
    parity_a = parity_of(payload[127:0]);
    parity_b = parity_of(payload[255:128]);
    for (int d = 0; d < 16; d++) begin
      beat[16*d +: 8]     = payload[8*d +: 8];
      beat[16*d + 8 +: 8] = payload[128 + 8*d +: 8];
    end
    for (int p = 0; p < 4; p++) begin
      beat[16*(16+p) +: 8]     = parity_a[8*p +: 8];
      beat[16*(16+p) + 8 +: 8] = parity_b[8*p +: 8];
    end
    return beat;
  endfunction

  function automatic int ones(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // VECTOR FILES
  task automatic load_decode_vectors(input string path);
    int           file;
    int           fields;
    string        line;
    logic [319:0] beat;
    logic [19:0]  erase;
    logic [255:0] payload;
    logic [1:0]   corrected;
    logic [1:0]   flagged;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open decode vectors %s", path));
      return;
    end
    while (!$feof(file) && dec_count < MAX_DECODE) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h %h %h %h", beat, erase, payload, corrected, flagged);
      if (fields != 5) begin
        fail($sformatf("unparsed decode vector line %0d: %s", dec_count, line));
        break;
      end
      dec_beat[dec_count] = beat;
      dec_erase[dec_count] = erase;
      dec_payload[dec_count] = payload;
      dec_corr[dec_count] = corrected;
      dec_unc[dec_count] = flagged;
      dec_count++;
    end
    $fclose(file);
  endtask

  task automatic load_encode_vectors(input string path);
    int           file;
    int           fields;
    string        line;
    logic [255:0] payload;
    logic [319:0] beat;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open encode vectors %s", path));
      return;
    end
    while (!$feof(file) && enc_count < MAX_ENCODE) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h", payload, beat);
      if (fields != 2) begin
        fail($sformatf("unparsed encode vector line %0d: %s", enc_count, line));
        break;
      end
      enc_payload[enc_count] = payload;
      enc_beat[enc_count] = beat;
      enc_count++;
    end
    $fclose(file);
  endtask

  // Sort the decode vectors into pools and hold the bench encoder to the encode vectors
  task automatic prepare_vectors();
    int mismatches;
    good_count = 0;
    fixed_count = 0;
    five_count = 0;
    bad_count = 0;
    for (int v = 0; v < dec_count; v++) begin
      if (dec_unc[v] == 2'b00) begin
        pool_good[good_count++] = v;
        if (dec_corr[v] != 2'b00)
          pool_fixed[fixed_count++] = v;
      end else if (dec_unc[v] == 2'b11 && ones({12'd0, dec_erase[v]}) == 5) begin
        pool_five[five_count++] = v;
      end else begin
        pool_bad[bad_count++] = v;
      end
    end
    mismatches = 0;
    for (int v = 0; v < enc_count; v++)
      if (encode_beat(enc_payload[v]) != enc_beat[v])
        mismatches++;
    if (mismatches != 0)
      fail($sformatf("bench encoder differs from %0d encode vectors", mismatches));
    if (good_count < 400 || fixed_count < 100 || five_count < 16 || bad_count < 8 || enc_count < 256)
      fail($sformatf("too few vectors: %0d good, %0d corrected, %0d f=5, %0d other flagged, %0d encode",
                     good_count, fixed_count, five_count, bad_count, enc_count));
    $display("vectors: %0d decode (%0d good, %0d corrected, %0d f=5, %0d other flagged), %0d encode",
             dec_count, good_count, fixed_count, five_count, bad_count, enc_count);
  endtask

  function automatic int pick_good();
    return pool_good[$urandom_range(good_count - 1)];
  endfunction

  // A beat whose codewords need no correction
  function automatic int pick_clean();
    int v;
    for (int tries = 0; tries < 1000; tries++) begin
      v = pick_good();
      if (dec_corr[v] == 2'b00)
        return v;
    end
    fail("no clean decode vector found");
    return pick_good();
  endfunction

  function automatic int pick_fixed();
    return pool_fixed[$urandom_range(fixed_count - 1)];
  endfunction

  function automatic int pick_five();
    return pool_five[$urandom_range(five_count - 1)];
  endfunction

  function automatic int pick_bad();
    return pool_bad[$urandom_range(bad_count - 1)];
  endfunction
