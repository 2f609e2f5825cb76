  // CONFIGURATION MODEL
  localparam int QUEUES = 20;
  localparam int NONE = 31;
  localparam int MODEL_DEPTH = 1024;

  int producer [QUEUES];
  int consumer [QUEUES];
  int split_entry [10];
  int hout_qa [2];
  int hout_qb [2];
  logic [1:0] hout_en;
  int hin_drops;

  int main_q [4][2];
  int scrub_q [4][2];
  logic [1:0] codec_ctrl [4];
  int scrub_beats [4];
  int scrub_start [4];
  int scrub_end [4];

  function automatic int main_default(int c, int l);
    int table_q [8] = '{0, 4, 8, 12, 2, 6, 10, 14};
    return table_q[2*c + l];
  endfunction

  function automatic int queue_capacity(int q);
    return (q % 2 == 0) ? split_entry[q/2] : 256 - split_entry[q/2];
  endfunction

  task automatic config_defaults();
    for (int q = 0; q < QUEUES; q++) begin
      producer[q] = NONE;
      consumer[q] = NONE;
    end
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        main_q[c][l] = main_default(c, l);
        scrub_q[c][l] = main_default(c, l) + 1;
        producer[main_q[c][l]] = 2*c + l;
        consumer[main_q[c][l]] = (c < 2) ? 18 : 19;
        producer[scrub_q[c][l]] = 2*c + l;
        consumer[scrub_q[c][l]] = 8 + 2*c + l;
      end
      codec_ctrl[c] = 2'b00;
      scrub_beats[c] = 16;
      scrub_start[c] = 0;
      scrub_end[c] = 'h100;
    end
    for (int b = 0; b < 10; b++)
      split_entry[b] = 128;
    hout_qa[0] = 0;
    hout_qb[0] = 4;
    hout_qa[1] = 2;
    hout_qb[1] = 6;
    hout_en = 2'b11;
    hin_drops = 0;
  endtask

  // Follow a completed ring write in the model
  task automatic config_written(int node, int address, int data);
    if (node == 0) begin
      if (address < 'h0a)
        split_entry[address] = data;
      else if (address >= 'h10 && address < 'h24)
        producer[address - 'h10] = data & 31;
      else if (address >= 'h30 && address < 'h44)
        consumer[address - 'h30] = data & 31;
      else if (address == 'h50)
        hout_qa[0] = data & 31;
      else if (address == 'h51)
        hout_qb[0] = data & 31;
      else if (address == 'h52)
        hout_qa[1] = data & 31;
      else if (address == 'h53)
        hout_qb[1] = data & 31;
      else if (address == 'h54)
        hout_en = data[1:0];
      else if (address >= 'h60 && address < 'h74)
        mq_sticky[address - 'h60] = 1'b0;
      else if (address >= 'h80 && address < 'h94)
        mq_drops[address - 'h80] = 0;
      else if (address == 'hc0)
        hin_drops = 0;
    end else begin
      int c;
      c = node - 1;
      case (address)
        'h00: codec_ctrl[c] = data[1:0];
        'h05: scrub_beats[c] = (data == 0) ? 1 : (data > 16) ? 16 : data;
        'h06: scrub_start[c] = (scrub_start[c] & 'hffff00) | data;
        'h07: scrub_start[c] = (scrub_start[c] & 'hff00ff) | (data << 8);
        'h08: scrub_start[c] = (scrub_start[c] & 'h00ffff) | (data << 16);
        'h09: scrub_end[c] = (scrub_end[c] & 'hffff00) | data;
        'h0a: scrub_end[c] = (scrub_end[c] & 'hff00ff) | (data << 8);
        'h0b: scrub_end[c] = (scrub_end[c] & 'h00ffff) | (data << 16);
        'h0c: main_q[c][0] = data & 31;
        'h0d: main_q[c][1] = data & 31;
        'h0e: scrub_q[c][0] = data & 31;
        'h0f: scrub_q[c][1] = data & 31;
        'h10: codec_corrected[c] = 0;
        'h11: codec_uncorr[c] = 0;
        default: ;
      endcase
    end
  endtask

  // QUEUE MODEL
  // Entries are named by their push sequence number, which stands in for the bank index.
  logic [127:0] mq_data [QUEUES][MODEL_DEPTH];
  logic         mq_flag [QUEUES][MODEL_DEPTH];
  int           mq_head [QUEUES];
  int           mq_tail [QUEUES];
  int           mq_slot [QUEUES][4];
  int           mq_overflow [QUEUES];
  logic         mq_sticky [QUEUES];
  int           mq_drops [QUEUES];
  int           mq_pushes [QUEUES];
  int           mq_pops [QUEUES];

  task automatic queues_clear();
    for (int q = 0; q < QUEUES; q++) begin
      mq_head[q] = 0;
      mq_tail[q] = 0;
      for (int s = 0; s < 4; s++)
        mq_slot[q][s] = -1;
      mq_overflow[q] = -1;
      mq_sticky[q] = 1'b0;
      mq_drops[q] = 0;
    end
  endtask

  function automatic int queue_level(int q);
    return mq_tail[q] - mq_head[q];
  endfunction

  function automatic int flag_slots_used(int q);
    int used;
    used = 0;
    for (int s = 0; s < 4; s++)
      if (mq_slot[q][s] >= 0)
        used++;
    return used;
  endfunction

  task automatic model_push(int q, int requester, logic [127:0] data, logic flagged);
    int seq;
    int free;
    if (q >= QUEUES) begin
      hin_drops = (hin_drops < 255) ? hin_drops + 1 : 255;
      return;
    end
    if (producer[q] != requester) begin
      mq_drops[q] = (mq_drops[q] < 255) ? mq_drops[q] + 1 : 255;
      return;
    end
    if (queue_level(q) >= MODEL_DEPTH) begin
      fail($sformatf("model queue %0d overrun", q));
      return;
    end
    seq = mq_tail[q]++;
    mq_data[q][seq % MODEL_DEPTH] = data;
    mq_flag[q][seq % MODEL_DEPTH] = flagged;
    mq_pushes[q]++;
    if (flagged) begin
      free = -1;
      for (int s = 3; s >= 0; s--)
        if (mq_slot[q][s] < 0)
          free = s;
      // A free slot is taken even while the overflow state is active, which then ends at its own entry
      if (free >= 0) begin
        mq_slot[q][free] = seq;
      end else begin
        mq_overflow[q] = seq;
        mq_sticky[q] = 1'b1;
      end
    end
  endtask

  // Returns 0 when the pop gets an empty response
  function automatic bit model_pop(int q, int requester, output logic [127:0] data, output logic user);
    int seq;
    data = '0;
    user = 1'b0;
    if (q >= QUEUES || consumer[q] != requester || queue_level(q) == 0)
      return 1'b0;
    seq = mq_head[q]++;
    mq_pops[q]++;
    data = mq_data[q][seq % MODEL_DEPTH];
    user = (mq_overflow[q] >= 0);
    for (int s = 0; s < 4; s++)
      if (mq_slot[q][s] == seq) begin
        user = 1'b1;
        mq_slot[q][s] = -1;
      end
    if (mq_overflow[q] == seq)
      mq_overflow[q] = -1;
    return 1'b1;
  endfunction
