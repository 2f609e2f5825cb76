// Half crossbar: ingress buffers, near pads, cross-link sender and response registers of one half.
module xbar_half #(
  parameter int HALF            = 0,
  parameter int CHANNEL_ENTRIES = 2,    // ingress buffer of a partition lane, one request every two cycles
  parameter int HOST_ENTRIES    = 3,    // ingress buffer of a host stream, one request a cycle
  parameter int CHANNEL_FLIGHT  = 2,    // far requests in flight, one every two cycles
  parameter int HOST_FLIGHT     = 4     // far requests in flight, one a cycle
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // PUSH REQUESTERS (write lanes of the two partitions, host-in)
  input  logic [4:0]         push_valid,
  input  logic [4:0][4:0]    push_queue,
  input  logic [4:0]         push_flag,
  input  logic [4:0][127:0]  push_data,
  output logic [4:0]         push_credit,
  output logic               host_drop,

  // POP REQUESTERS (read lanes of the two partitions, host-out)
  input  logic [4:0]         pop_valid,
  input  logic [4:0][4:0]    pop_queue,
  output logic [4:0]         pop_credit,
  output logic [4:0]         rsp_valid,
  output logic [4:0]         rsp_empty,
  output logic [4:0]         rsp_flag,
  output logic [4:0][127:0]  rsp_data,

  input  logic [19:0][4:0]   producer,
  input  logic [19:0][4:0]   consumer,

  // LOCAL BANKS
  output logic [4:0][10:0]   bank_valid,
  output logic [10:0]        src_write,
  output logic [10:0]        src_odd,
  output logic [10:0][3:0]   src_owner,       // consumer of queue 1 or 0, producer of queue 1 or 0
  output logic [10:0]        src_flag,
  output logic [10:0][4:0]   src_requester,
  output logic [10:0][127:0] src_data,
  input  logic [4:0][10:0]   bank_grant,
  input  logic [4:0]         bank_rsp_valid,
  input  logic [4:0]         bank_rsp_empty,
  input  logic [4:0]         bank_rsp_flag,
  input  logic [4:0][4:0]    bank_rsp_requester,
  input  logic [4:0][127:0]  bank_rsp_data,

  // CROSS LINK, REQUESTS TO THE OTHER HALF
  output logic               send_valid,
  output logic               send_write,
  output logic [4:0]         send_bank,
  output logic               send_odd,
  output logic [3:0]         send_owner,
  output logic [4:0]         send_requester,
  output logic               send_flag,
  output logic [127:0]       send_data,
  input  logic               send_ready,
  input  logic               notice_valid,
  input  logic [4:0]         notice_requester,
  input  logic [9:0][3:0]    far_free,

  // CROSS LINK, REQUESTS FROM THE OTHER HALF
  input  logic               link_valid,
  input  logic               link_write,
  input  logic [4:0]         link_bank,
  input  logic               link_odd,
  input  logic [3:0]         link_owner,
  input  logic [4:0]         link_requester,
  input  logic               link_flag,
  input  logic [127:0]       link_data,
  output logic               link_grant,

  // CROSS LINK, RESPONSES
  output logic               cross_rsp_valid,
  output logic               cross_rsp_empty,
  output logic               cross_rsp_flag,
  output logic [4:0]         cross_rsp_requester,
  output logic [127:0]       cross_rsp_data,
  input  logic               far_rsp_valid,
  input  logic               far_rsp_empty,
  input  logic               far_rsp_flag,
  input  logic [4:0]         far_rsp_requester,
  input  logic [127:0]       far_rsp_data
);

  localparam logic THIS_HALF = 1'(HALF);

  function automatic logic [4:0] push_id(input int i);
    return (i < 4) ? 5'(4 * HALF + i) : 5'(16 + HALF);
  endfunction

  function automatic logic [4:0] pop_id(input int i);
    return (i < 4) ? 5'(8 + 4 * HALF + i) : 5'(18 + HALF);
  endfunction

  // Route of a queue: above 19, near (valid and in this half), one-hot local bank
  function automatic logic [6:0] route_of(input logic [4:1] queue);
    logic invalid;
    invalid = (queue[4:2] > 3'd4);
    return {invalid, !invalid && queue[1] == THIS_HALF, invalid ? 5'd1 : 5'(5'd1 << queue[4:2])};
  endfunction

  // The owner registers are compared with the requester ahead of time, so a request that arrives
  // late in the cycle (host-in) only selects one bit
  function automatic logic [19:0] owned_by(input logic [19:0][4:0] owners, input logic [4:0] requester);
    logic [19:0] result;
    for (int q = 0; q < 20; q++) begin
      result[q] = (owners[q] == requester);
    end
    return result;
  endfunction

  function automatic logic owner_of(input logic [19:0] owned, input logic [4:0] queue);
    return (queue < 5'd20) ? owned[queue] : 1'b0;
  endfunction

  function automatic logic [3:0] far_room(input logic [9:0][3:0] space, input logic [4:0] bank, input logic odd);
    logic [3:0] result;
    result = 4'd0;
    for (int k = 0; k < 5; k++) begin
      if (bank[k]) begin
        result = result | space[2 * k + int'(odd)];
      end
    end
    return result;
  endfunction


  logic [10:0]       source_grant;
  logic [9:0]        send_candidate;
  logic [9:0]        send_grant;

  // PUSH SIDE
  logic [4:0]        push_head_valid;
  logic [4:0][4:0]   push_head_queue;
  logic [4:0]        push_head_flag;
  logic [4:0][127:0] push_head_data;
  logic [4:0]        push_invalid;
  logic [4:0]        push_near;
  logic [4:0][4:0]   push_bank;       // one-hot local bank
  logic [4:0][1:0]   push_owner;      // the requester is the producer, by queue bit
  logic [4:0]        push_taken;
  logic [4:0][4:0]   push_request;    // the head requests local bank k

  // POP SIDE
  logic [4:0]        pop_head_valid;
  logic [4:0][4:0]   pop_head_queue;
  logic [4:0]        pop_invalid;
  logic [4:0]        pop_near;
  logic [4:0][4:0]   pop_bank;
  logic [4:0]        pop_owner;       // the requester is the queue's consumer
  logic [4:0]        pop_exit_near;
  logic [4:0]        pop_taken;

  // NEAR PADS
  logic [4:0]        pad_valid;
  logic [4:0][1:0]   pad_owner;
  logic [4:0][4:0]   pad_bank;

  always_comb begin
    source_grant = '0;
    for (int k = 0; k < 5; k++) begin
      source_grant = source_grant | bank_grant[k];
    end
  end

  assign link_grant = source_grant[10];

  // PUSH REQUESTERS
  for (genvar i = 0; i < 5; i++) begin : g_push
    localparam int ENTRIES      = (i < 4) ? CHANNEL_ENTRIES : HOST_ENTRIES;
    localparam int FLIGHT       = (i < 4) ? CHANNEL_FLIGHT : HOST_FLIGHT;
    localparam int PENDING_BITS = $clog2(FLIGHT + 1);

    logic                    owner;
    logic [6:0]              route;
    logic                    head_load;
    logic [6:0]              next_look;       // queue bit, near bit and one-hot bank of the next head
    logic [PENDING_BITS-1:0] pending;         // far pushes not yet seen in far_free
    logic [PENDING_BITS-1:0] pending_next;
    logic [FLIGHT-1:0]       head_room;       // far queue of the head has more than v free entries
    logic [3:0]              room_next;
    logic                    room_ok;
    logic [4:0]              request_next;

    // The route and the producer match are decoded on entry, so the head feeds the banks from registers.
    // The queue bit, the near bit and the bank are adjacent, so they can be looked at ahead of the
    // head's load.
    assign owner = owner_of(owned_by(producer, push_id(i)), push_queue[i]);
    assign route = route_of(push_queue[i][4:1]);

    xbar_ingress #(
      .ENTRIES    (ENTRIES),
      .WIDTH      (143),
      .LOOK_LOW   (128),
      .LOOK_WIDTH (7)
    ) u_ingress (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (push_valid[i]),
      .push_data  ({owner && push_queue[i][0], owner && !push_queue[i][0], route[6], push_flag[i], push_queue[i],
                    route[5:0], push_data[i]}),
      .head_valid (push_head_valid[i]),
      .head_data  ({push_owner[i], push_invalid[i], push_head_flag[i], push_head_queue[i], push_near[i], push_bank[i],
                    push_head_data[i]}),
      .head_load  (head_load),
      .next_look  (next_look),
      .pop        (push_taken[i])
    );

    // SEND CHECK
    // A producer's far push leaves only when the far queue has room for it and the pushes in flight.
    // Queues of the other half are numbered by their local bank and queue bit, and their space comes
    // compared with every possible count in flight. The space passes two registers after the bank:
    // far_free in the link and head_room here, which already picks the queue of the head that the
    // ingress buffer holds in the next cycle. The check itself then starts from registers.
    assign room_next = head_load ? far_room(far_free, next_look[4:0], next_look[6])
                                 : far_room(far_free, push_bank[i], push_head_queue[i][0]);

    always_comb begin
      room_ok = 1'b0;
      for (int v = 0; v < FLIGHT; v++) begin
        room_ok = room_ok || (pending == PENDING_BITS'(v) && head_room[v]);
      end
    end

    // The request of the head to its local bank is registered the same way, so the bank arbiters
    // start from flops
    assign request_next = head_load ? (next_look[4:0] & {5{next_look[5]}})
                                    : (push_bank[i] & {5{push_head_valid[i] && push_near[i] && !push_taken[i]}});

    assign pending_next = pending + PENDING_BITS'(send_grant[i])
                        - PENDING_BITS'(notice_valid && notice_requester == push_id(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending         <= '0;
        push_credit[i]  <= 1'b0;
        head_room       <= '0;
        push_request[i] <= 5'd0;
      end else begin
        pending         <= pending_next;
        push_credit[i]  <= push_taken[i];
        head_room       <= room_next[FLIGHT-1:0];
        push_request[i] <= request_next;
      end
    end

    assign send_candidate[i] = push_head_valid[i] && !push_invalid[i] && !push_near[i] && send_ready
                             && (pending != PENDING_BITS'(FLIGHT)) && ((push_owner[i] == 2'b00) || room_ok);

    // A near push leaves when its bank takes it
    assign push_taken[i] = source_grant[i] || send_grant[i] || (push_head_valid[i] && push_invalid[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_drop <= 1'b0;
    end else begin
      host_drop <= push_head_valid[4] && push_invalid[4];
    end
  end

  // POP REQUESTERS
  for (genvar p = 0; p < 5; p++) begin : g_pop
    localparam int ENTRIES      = (p < 4) ? CHANNEL_ENTRIES : HOST_ENTRIES;
    localparam int FLIGHT       = (p < 4) ? CHANNEL_FLIGHT : HOST_FLIGHT;
    localparam int PENDING_BITS = $clog2(FLIGHT + 1);

    logic [PENDING_BITS-1:0] pending;         // far pops not yet granted
    logic [PENDING_BITS-1:0] pending_next;
    logic                    pad_ready;       // registered: the pad can take a pop
    logic                    pad_held;        // the pad or its second entry holds a pop

    xbar_ingress #(
      .ENTRIES (ENTRIES),
      .WIDTH   (13)
    ) u_ingress (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (pop_valid[p]),
      .push_data  ({owner_of(owned_by(consumer, pop_id(p)), pop_queue[p]), route_of(pop_queue[p][4:1]), pop_queue[p]}),
      .head_valid (pop_head_valid[p]),
      .head_data  ({pop_owner[p], pop_invalid[p], pop_near[p], pop_bank[p], pop_head_queue[p]}),
      .head_load  (),
      .next_look  (),
      .pop        (pop_taken[p])
    );

    // Grants of one requester stay in issue order: near and far pops never overlap.
    // A pop of a queue above 19 has no owner and goes to local bank 0, which answers it as empty.
    assign pop_exit_near[p]      = pop_head_valid[p] && (pop_near[p] || pop_invalid[p])
                                 && (pending == '0) && pad_ready;
    assign send_candidate[5 + p] = pop_head_valid[p] && !pop_near[p] && !pop_invalid[p]
                                 && !pad_held && (pending != PENDING_BITS'(FLIGHT)) && send_ready;
    assign pop_taken[p] = pop_exit_near[p] || send_grant[5 + p];

    assign pending_next = pending + PENDING_BITS'(send_grant[5 + p])
                        - PENDING_BITS'(notice_valid && notice_requester == pop_id(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending        <= '0;
        pop_credit[p]  <= 1'b0;
      end else begin
        pending        <= pending_next;
        pop_credit[p]  <= pop_taken[p];
      end
    end

    // NEAR PAD
    // The bank grant comes late, so both of its outcomes are formed first and the grant selects.
    logic       granted;
    logic [1:0] owner_to;

    assign granted  = source_grant[5 + p];
    assign owner_to = {pop_owner[p] && pop_head_queue[p][0], pop_owner[p] && !pop_head_queue[p][0]};

    // A lane can pop in two cycles in a row, so the pad has a second entry behind its registered ready
    logic       spare_valid;
    logic [1:0] spare_owner;
    logic [4:0] spare_bank;
    logic [1:0] head_case;
    logic [1:0] spare_case;

    assign head_case[1]  = spare_valid || pop_exit_near[p];
    assign spare_case[1] = spare_valid && pop_exit_near[p];
    assign head_case[0]  = pad_valid[p] || head_case[1];
    assign spare_case[0] = pad_valid[p] ? head_case[1] : spare_case[1];
    assign pad_held      = pad_valid[p] || spare_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pad_valid[p] <= 1'b0;
        spare_valid  <= 1'b0;
        pad_ready    <= 1'b0;
      end else begin
        pad_valid[p] <= granted ? head_case[1] : head_case[0];
        spare_valid  <= granted ? spare_case[1] : spare_case[0];
        pad_ready    <= granted ? !(head_case[1] && spare_case[1]) : !(head_case[0] && spare_case[0]);
      end
    end

    always_ff @(posedge clk) begin
      if (granted || !pad_valid[p]) begin
        pad_owner[p] <= spare_valid ? spare_owner : owner_to;
        pad_bank[p]  <= spare_valid ? spare_bank : pop_bank[p];
      end
      // A pop leaves for the pad only while the spare is empty, and the spare keeps it only when the
      // head is taken, so the spare can load on every exit
      if (pop_exit_near[p]) begin
        spare_owner <= owner_to;
        spare_bank  <= pop_bank[p];
      end
    end
  end

  // CROSS-LINK SENDER
  xbar_arbiter #(
    .N (10)
  ) u_send_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (send_candidate),
    .grant   (send_grant)
  );

  always_comb begin
    send_bank      = 5'd0;
    send_odd       = 1'b0;
    send_owner     = 4'd0;
    send_requester = 5'd0;
    send_flag      = 1'b0;
    send_data      = 128'd0;
    for (int i = 0; i < 5; i++) begin
      if (send_grant[i]) begin
        send_bank      = send_bank | push_bank[i];
        send_odd       = send_odd | push_head_queue[i][0];
        send_owner     = send_owner | {2'b00, push_owner[i]};
        send_requester = send_requester | push_id(i);
      end
      // Only a push of the producer is written, so the wide data select leaves send_grant lightly loaded
      if (send_grant[i] && push_owner[i] != 2'b00) begin
        send_flag = send_flag | push_head_flag[i];
        send_data = send_data | push_head_data[i];
      end
      if (send_grant[5 + i]) begin
        send_bank      = send_bank | pop_bank[i];
        send_odd       = send_odd | pop_head_queue[i][0];
        send_owner     = send_owner | {pop_owner[i] && pop_head_queue[i][0], pop_owner[i] && !pop_head_queue[i][0], 2'b00};
        send_requester = send_requester | pop_id(i);
      end
    end
  end

  // The arbiter grants whenever it has a candidate, so the valid does not wait for the grant
  assign send_valid = (send_candidate != '0);
  assign send_write = (send_grant[4:0] != '0);

  // BANK SOURCES: PUSH HEADS 0-4, POP PADS 5-9, CROSS LINK 10
  for (genvar k = 0; k < 5; k++) begin : g_bank
    for (genvar i = 0; i < 5; i++) begin : g_source
      assign bank_valid[k][i]     = push_request[i][k];
      assign bank_valid[k][5 + i] = pad_valid[i] && pad_bank[i][k];
    end
    assign bank_valid[k][10] = link_valid && link_bank[k];
  end

  for (genvar i = 0; i < 5; i++) begin : g_source
    assign src_write[i]         = 1'b1;
    assign src_odd[i]           = push_head_queue[i][0];
    assign src_owner[i]         = {2'b00, push_owner[i]};
    assign src_flag[i]          = push_head_flag[i];
    assign src_requester[i]     = push_id(i);
    assign src_data[i]          = push_head_data[i];
    assign src_write[5 + i]     = 1'b0;
    assign src_odd[5 + i]       = 1'b0;
    assign src_owner[5 + i]     = {pad_owner[i], 2'b00};
    assign src_flag[5 + i]      = 1'b0;
    assign src_requester[5 + i] = pop_id(i);
    assign src_data[5 + i]      = 128'd0;
  end

  assign src_write[10]     = link_write;
  assign src_odd[10]       = link_odd;
  assign src_owner[10]     = link_owner;
  assign src_flag[10]      = link_flag;
  assign src_requester[10] = link_requester;
  assign src_data[10]      = link_data;

  // RESPONSES FOR THE OTHER HALF
  logic [4:0] rsp_far_half;

  // Requester half: bit 0 for host streams, bit 2 for partition lanes
  for (genvar k = 0; k < 5; k++) begin : g_far
    assign rsp_far_half[k] = (bank_rsp_requester[k][4] ? bank_rsp_requester[k][0] : bank_rsp_requester[k][2]) != THIS_HALF;
  end

  always_comb begin
    cross_rsp_valid     = 1'b0;
    cross_rsp_empty     = 1'b0;
    cross_rsp_flag      = 1'b0;
    cross_rsp_requester = 5'd0;
    cross_rsp_data      = 128'd0;
    for (int k = 0; k < 5; k++) begin
      if (bank_rsp_valid[k] && rsp_far_half[k]) begin
        cross_rsp_valid     = 1'b1;
        cross_rsp_empty     = cross_rsp_empty | bank_rsp_empty[k];
        cross_rsp_flag      = cross_rsp_flag | bank_rsp_flag[k];
        cross_rsp_requester = cross_rsp_requester | bank_rsp_requester[k];
        cross_rsp_data      = cross_rsp_data | bank_rsp_data[k];
      end
    end
  end

  // RESPONSE REGISTERS
  // Near and far responses are captured at the same edge, so every read has the same latency.
  for (genvar p = 0; p < 5; p++) begin : g_response
    logic [5:0]   hit;
    logic         hit_empty;
    logic         hit_flag;
    logic [127:0] hit_data;

    for (genvar k = 0; k < 5; k++) begin : g_hit
      assign hit[k] = bank_rsp_valid[k] && (bank_rsp_requester[k] == pop_id(p));
    end
    assign hit[5] = far_rsp_valid && (far_rsp_requester == pop_id(p));

    always_comb begin
      hit_empty = hit[5] && far_rsp_empty;
      hit_flag  = hit[5] && far_rsp_flag;
      hit_data  = hit[5] ? far_rsp_data : 128'd0;
      for (int k = 0; k < 5; k++) begin
        if (hit[k]) begin
          hit_empty = hit_empty | bank_rsp_empty[k];
          hit_flag  = hit_flag | bank_rsp_flag[k];
          hit_data  = hit_data | bank_rsp_data[k];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rsp_valid[p] <= 1'b0;
        rsp_empty[p] <= 1'b0;
        rsp_flag[p]  <= 1'b0;
      end else begin
        rsp_valid[p] <= (hit != 6'd0);
        rsp_empty[p] <= hit_empty;
        rsp_flag[p]  <= hit_flag;
      end
    end

    always_ff @(posedge clk) begin
      rsp_data[p] <= hit_data;
    end
  end

endmodule
