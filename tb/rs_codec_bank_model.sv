`timescale 1ns/1ps
module rs_codec_bank_model
  import rs_codec_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_wr_valid,
  input  logic [9:0]   bank_wr_queue,
  input  logic [255:0] bank_wr_data,
  input  logic [1:0]   bank_wr_flag,
  output logic [1:0]   bank_wr_credit,
  input  logic [1:0]   bank_rd_valid,
  input  logic [9:0]   bank_rd_queue,
  output logic [1:0]   bank_rd_credit,
  output logic [1:0]   bank_rsp_valid,
  output logic [1:0]   bank_rsp_empty,
  output logic [255:0] bank_rsp_data
);

  localparam int WRITE0   = 0;
  localparam int WRITE1   = 1;
  localparam int READ0    = 2;
  localparam int READ1    = 3;
  localparam int HOST_IN  = 4;
  localparam int HOST_OUT = 5;
  localparam int PORTS    = 6;

  // CONFIGURATION
  int channel;
  int capacity [20];
  int producer [20];
  int consumer [20];
  bit drain [20];
  bit loopback [20];               // the partition's own record pops may pass its pushes
  bit entries_lost;                // the test loses scrub entries, so pops may find their queue empty
  int drain_pct;                   // host-out pop requests per 100 cycles
  int stall_pct;                   // cycles in which a bank serves another partition
  int credit_delay_max;            // extra cycles before a credit pulse
  int read_credit_delay;           // fixed extra cycles before a pop credit pulse
  int response_delay_max;          // extra cycles on the response path
  int push_delay [2];              // extra cycles before a bank may take a push of write lane l
  logic [31:0] random_state;

  // STATE
  longint cycle;
  entry_t store [int][$];
  push_t ingress [int][$];
  push_t response [int][$];        // due cycle in the cycle field, empty in the flag field
  longint credit_due [int][$];
  int round_robin [10];
  int host_out_next;

  // OBSERVATION
  push_t write_log [int][$];       // pushes as launched, for the checker
  longint credit_log [int][$];     // cycle of each push credit, in push order
  entry_t drained [int][$];
  int drops [20];
  int full_waits [20];             // cycles in which a producer's push waits for room in the queue
  int pushes [20];
  int pops [20];
  int empty_responses [2];
  int data_responses [2];
  int read_requests [20];
  int errors;
  int max_ingress [4];
  int worst_response [2];
  longint request_cycle [int][$];
  bit held_known;                  // the fields below were sampled in the previous cycle out of reset
  logic [9:0]   held_wr_queue;
  logic [255:0] held_wr_data;
  logic [1:0]   held_wr_flag;
  logic [9:0]   held_rd_queue;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t bank: %s", $realtime, text);
  endfunction

  function automatic int draw(int range);
    return int'(next_random(random_state) % 32'(range));
  endfunction

  function automatic int requester(int port);
    case (port)
      WRITE0, WRITE1: return 2 * channel + port;
      READ0, READ1:   return 8 + 2 * channel + port - READ0;
      HOST_IN:        return 16 + int'(channel >= 2);
      default:        return 18 + int'(channel >= 2);
    endcase
  endfunction

  // DEFAULT CONFIGURATION OF THE TOP
  function automatic void set_defaults(int channel_number);
    int main_queue [4][2];
    int scrub_queue [4][2];
    main_queue  = '{'{0, 4}, '{8, 12}, '{2, 6}, '{10, 14}};
    scrub_queue = '{'{1, 5}, '{9, 13}, '{3, 7}, '{11, 15}};
    for (int q = 0; q < 20; q++) begin
      producer[q] = 31;
      consumer[q] = 31;
      capacity[q] = 128;
      drain[q] = 0;
      loopback[q] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        producer[main_queue[c][l]]  = 2 * c + l;
        consumer[main_queue[c][l]]  = 18 + int'(c >= 2);
        producer[scrub_queue[c][l]] = 2 * c + l;
        consumer[scrub_queue[c][l]] = 8 + 2 * c + l;
      end
    end
    channel = channel_number;
    entries_lost = 0;
  endfunction

  initial begin
    bank_wr_credit = '0;
    bank_rd_credit = '0;
    bank_rsp_valid = '0;
    bank_rsp_empty = '0;
    bank_rsp_data = '0;
    for (int q = 0; q < 20; q++) begin
      store[q] = {};
      drained[q] = {};
    end
    for (int p = 0; p < PORTS; p++)
      ingress[p] = {};
    for (int i = 0; i < 4; i++)
      credit_due[i] = {};
    for (int l = 0; l < 2; l++) begin
      response[l] = {};
      write_log[l] = {};
      credit_log[l] = {};
      request_cycle[l] = {};
    end
    set_defaults(0);
    drain_pct = 0;
    stall_pct = 0;
    credit_delay_max = 0;
    read_credit_delay = 0;
    response_delay_max = 0;
    push_delay = '{0, 0};
    random_state = seed_state(1, 11);
    cycle = 0;
    host_out_next = 0;
    errors = 0;
    for (int q = 0; q < 20; q++) begin
      drops[q] = 0;
      full_waits[q] = 0;
      pushes[q] = 0;
      pops[q] = 0;
      read_requests[q] = 0;
    end
    for (int b = 0; b < 10; b++)
      round_robin[b] = 0;
    for (int i = 0; i < 4; i++)
      max_ingress[i] = 0;
    for (int l = 0; l < 2; l++) begin
      empty_responses[l] = 0;
      data_responses[l] = 0;
      worst_response[l] = 0;
    end
  end

  // HOST STREAM ACCESS
  function automatic void host_push(int queue, logic [127:0] data, logic [31:0] tag);
    push_t request;
    request = '{queue: 5'(queue), flag: 1'b0, data: data, scrub: 1'b0, tag: tag, cycle: 64'(cycle),
                burst: '0, ahead: 1'b0, passed: 1'b0};
    ingress[HOST_IN].push_back(request);
  endfunction

  // Entries that were queued before the run, as host-in would leave them
  function automatic void preload(int queue, logic [127:0] data, logic [31:0] tag);
    store[queue].push_back('{flag: 1'b0, data: data, tag: tag});
  endfunction

  function automatic void fill(int queue, int count);
    for (int i = 0; i < count; i++)
      store[queue].push_back('{flag: 1'b0, data: 128'(32'hf111_0000 + i), tag: 32'hffff_ffff});
  endfunction

  function automatic bit idle();
    for (int p = 0; p < PORTS; p++)
      if (ingress[p].size() != 0)
        return 0;
    return response[0].size() == 0 && response[1].size() == 0;
  endfunction

  function automatic void clear();
    for (int p = 0; p < PORTS; p++)
      ingress[p].delete();
    for (int l = 0; l < 2; l++) begin
      response[l].delete();
      request_cycle[l].delete();
    end
    for (int i = 0; i < 4; i++)
      credit_due[i].delete();
    for (int l = 0; l < 2; l++)
      credit_log[l].delete();
    for (int q = 0; q < 20; q++)
      store[q].delete();
    held_known = 0;
  endfunction

  function automatic void return_credit(int port);
    longint due;
    due = cycle + longint'(credit_delay_max > 0 ? draw(credit_delay_max + 1) : 0);
    if (port == READ0 || port == READ1)
      due += longint'(read_credit_delay);
    credit_due[port].push_back(due);
  endfunction

  // ONE ACCESS OF A BANK
  function automatic void serve(int port);
    push_t request;
    push_t answer;
    entry_t entry;
    int q;
    request = ingress[port].pop_front();
    q = int'(request.queue);
    if (port == WRITE0 || port == WRITE1 || port == HOST_IN) begin
      if (producer[q] != requester(port))
        drops[q]++;
      else begin
        store[q].push_back('{flag: request.flag, data: request.data, tag: request.tag});
        pushes[q]++;
      end
      if (port != HOST_IN)
        return_credit(port);
    end else begin
      answer = '{queue: request.queue, flag: 1'b1, data: '0, scrub: 1'b0, tag: '0, cycle: 64'(cycle + 4),
                 burst: '0, ahead: 1'b0, passed: 1'b0};
      if (consumer[q] == requester(port) && store[q].size() != 0) begin
        entry = store[q].pop_front();
        pops[q]++;
        answer.flag = 1'b0;
        answer.data = entry.data;
        answer.tag = entry.tag;
      end
      if (port == HOST_OUT) begin
        if (!answer.flag)
          drained[q].push_back(entry);
      end else begin
        if (response_delay_max > 0)
          answer.cycle += 64'(draw(response_delay_max + 1));
        if (response[port - READ0].size() != 0 && answer.cycle <= response[port - READ0][$].cycle)
          answer.cycle = response[port - READ0][$].cycle + 1;
        response[port - READ0].push_back(answer);
        return_credit(port);
      end
    end
  endfunction

  function automatic bit eligible(int port, longint now);
    int q;
    if (ingress[port].size() == 0 || ingress[port][0].cycle >= 64'(now))
      return 0;
    if ((port == WRITE0 || port == WRITE1) && ingress[port][0].cycle + 64'(push_delay[port]) >= 64'(now))
      return 0;
    q = int'(ingress[port][0].queue);
    if ((port == WRITE0 || port == WRITE1 || port == HOST_IN)
        && producer[q] == requester(port) && store[q].size() >= capacity[q])
      return 0;
    return 1;
  endfunction

  // Every bank arbitrates round robin among the ingress heads that name it
  function automatic void arbitrate();
    int port;
    bit served;
    int q;
    for (int l = 0; l < 2; l++)
      if (ingress[WRITE0 + l].size() != 0) begin
        q = int'(ingress[WRITE0 + l][0].queue);
        if (q < 20 && producer[q] == requester(WRITE0 + l) && store[q].size() >= capacity[q])
          full_waits[q]++;
      end
    for (int b = 0; b < 10; b++) begin
      served = stall_pct > 0 && draw(100) < stall_pct;
      for (int i = 0; i < PORTS; i++) begin
        port = (round_robin[b] + i) % PORTS;
        if (!served && eligible(port, cycle) && int'(ingress[port][0].queue) / 2 == b) begin
          serve(port);
          round_robin[b] = (port + 1) % PORTS;
          served = 1;
        end
      end
    end
  endfunction

  // PORT SAMPLING
  // The request fields of a lane change only with a request, so an idle lane must show the fields of
  // the cycle before
  function automatic void check_held();
    for (int l = 0; l < 2; l++) begin
      if (held_known && !bank_wr_valid[l]
          && (bank_wr_queue[5*l +: 5] !== held_wr_queue[5*l +: 5] || bank_wr_data[128*l +: 128] !== held_wr_data[128*l +: 128]
              || bank_wr_flag[l] !== held_wr_flag[l]))
        error($sformatf("write lane %0d changed its push fields without bank_wr_valid", l));
      if (held_known && !bank_rd_valid[l] && bank_rd_queue[5*l +: 5] !== held_rd_queue[5*l +: 5])
        error($sformatf("read lane %0d changed bank_rd_queue without bank_rd_valid", l));
    end
    held_wr_queue = bank_wr_queue;
    held_wr_data = bank_wr_data;
    held_wr_flag = bank_wr_flag;
    held_rd_queue = bank_rd_queue;
    held_known = 1;
  endfunction

  // A lane pops a queue that it feeds itself only once the push of the entry has landed, so the entries
  // already in the queue outnumber the pops of that lane still waiting for it
  function automatic void check_landed(int lane, int queue);
    int ahead;
    if (entries_lost || loopback[queue] || producer[queue] != requester(WRITE0 + lane)
        || consumer[queue] != requester(READ0 + lane))
      return;
    ahead = 0;
    foreach (ingress[READ0 + lane][i])
      if (int'(ingress[READ0 + lane][i].queue) == queue)
        ahead++;
    if (store[queue].size() <= ahead)
      error($sformatf("read lane %0d pops queue %0d before the push of its entry has landed (%0d queued, %0d pops ahead, %0d pushes waiting)",
                      lane, queue, store[queue].size(), ahead, waiting_pushes(lane, queue)));
  endfunction

  function automatic int waiting_pushes(int lane, int queue);
    int count;
    count = 0;
    foreach (ingress[WRITE0 + lane][i])
      if (int'(ingress[WRITE0 + lane][i].queue) == queue)
        count++;
    return count;
  endfunction

  function automatic void sample();
    push_t request;
    check_held();
    for (int l = 0; l < 2; l++) begin
      if (bank_wr_valid[l]) begin
        request = '{queue: bank_wr_queue[5*l +: 5], flag: bank_wr_flag[l], data: bank_wr_data[128*l +: 128],
                    scrub: 1'b0, tag: '0, cycle: 64'(cycle), burst: '0, ahead: 1'b0, passed: 1'b0};
        ingress[WRITE0 + l].push_back(request);
        write_log[l].push_back(request);
        if (ingress[WRITE0 + l].size() > max_ingress[l])
          max_ingress[l] = ingress[WRITE0 + l].size();
        if (ingress[WRITE0 + l].size() > LANE_CREDITS)
          error($sformatf("write lane %0d pushes without a credit (%0d in the ingress buffer)", l,
                          ingress[WRITE0 + l].size()));
        if (bank_wr_queue[5*l +: 5] > 5'd19)
          error($sformatf("write lane %0d pushes to queue %0d", l, bank_wr_queue[5*l +: 5]));
      end
      if (bank_rd_valid[l]) begin
        request = '{queue: bank_rd_queue[5*l +: 5], flag: 1'b0, data: '0, scrub: 1'b0, tag: '0, cycle: 64'(cycle),
                    burst: '0, ahead: 1'b0, passed: 1'b0};
        if (bank_rd_queue[5*l +: 5] > 5'd19)
          error($sformatf("read lane %0d pops queue %0d", l, bank_rd_queue[5*l +: 5]));
        else begin
          read_requests[int'(request.queue)]++;
          check_landed(l, int'(request.queue));
        end
        ingress[READ0 + l].push_back(request);
        request_cycle[l].push_back(cycle);
        if (ingress[READ0 + l].size() > max_ingress[2 + l])
          max_ingress[2 + l] = ingress[READ0 + l].size();
        if (ingress[READ0 + l].size() > LANE_CREDITS)
          error($sformatf("read lane %0d pops without a credit (%0d in the ingress buffer)", l,
                          ingress[READ0 + l].size()));
      end
    end
  endfunction

  // Host-out pops the queues that are set to drain, in turn
  function automatic void host_out_requests();
    push_t request;
    int q;
    if (ingress[HOST_OUT].size() != 0 || drain_pct == 0 || draw(100) >= drain_pct)
      return;
    for (int i = 0; i < 20; i++) begin
      q = (host_out_next + i) % 20;
      if (drain[q]) begin
        request = '{queue: 5'(q), flag: 1'b0, data: '0, scrub: 1'b0, tag: '0, cycle: 64'(cycle),
                    burst: '0, ahead: 1'b0, passed: 1'b0};
        ingress[HOST_OUT].push_back(request);
        host_out_next = q + 1;
        return;
      end
    end
  endfunction

  // CYCLE
  always @(posedge clk or negedge rst_n) begin
    logic [1:0] wr_credit;
    logic [1:0] rd_credit;
    logic [1:0] rsp_valid;
    logic [1:0] rsp_empty;
    logic [255:0] rsp_data;
    wr_credit = '0;
    rd_credit = '0;
    rsp_valid = '0;
    rsp_empty = '0;
    rsp_data = {8{32'hdead_beef}};
    if (!rst_n)
      clear();
    else begin
      cycle++;
      arbitrate();
      sample();
      host_out_requests();

      for (int l = 0; l < 2; l++) begin
        if (credit_due[WRITE0 + l].size() != 0 && credit_due[WRITE0 + l][0] <= cycle) begin
          void'(credit_due[WRITE0 + l].pop_front());
          wr_credit[l] = 1'b1;
          credit_log[l].push_back(cycle);
        end
        if (credit_due[READ0 + l].size() != 0 && credit_due[READ0 + l][0] <= cycle) begin
          void'(credit_due[READ0 + l].pop_front());
          rd_credit[l] = 1'b1;
        end
        if (response[l].size() != 0 && response[l][0].cycle <= 64'(cycle)) begin
          rsp_valid[l] = 1'b1;
          rsp_empty[l] = response[l][0].flag;
          if (!response[l][0].flag)
            rsp_data[128*l +: 128] = response[l][0].data;
          if (response[l][0].flag)
            empty_responses[l]++;
          else
            data_responses[l]++;
          if (request_cycle[l].size() != 0
              && int'(cycle - request_cycle[l][0]) + 1 > worst_response[l])
            worst_response[l] = int'(cycle - request_cycle[l][0]) + 1;
          void'(request_cycle[l].pop_front());
          void'(response[l].pop_front());
        end
      end
    end
    bank_wr_credit <= #(DRIVE_NS) wr_credit;
    bank_rd_credit <= #(DRIVE_NS) rd_credit;
    bank_rsp_valid <= #(DRIVE_NS) rsp_valid;
    bank_rsp_empty <= #(DRIVE_NS) rsp_empty;
    bank_rsp_data  <= #(DRIVE_NS) rsp_data;
  end

  // NO TRANSFER IN RESET
  always @(posedge clk)
    if (!rst_n && (bank_wr_valid != 2'b00 || bank_rd_valid != 2'b00))
      error("bank request while rst_n is low");

endmodule
