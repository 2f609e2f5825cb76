// Four-entry ingress buffer of one bank requester, with its oldest entry in a fixed head register.
module xbar_ingress #(
  parameter int WIDTH      = 134,
  parameter int LOOK_LOW   = 0,     // field of the next head shown ahead of its load
  parameter int LOOK_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_load,      // the head loads next_look at this edge
  output logic [LOOK_WIDTH-1:0] next_look,
  input  logic             pop
);

  logic [1:0]            read_pointer;    // 0 to 2
  logic [2:0]            write_sum;
  logic [1:0]            write_index;     // read_pointer + stored, modulo 3
  logic [1:0]            stored;          // entries behind the head
  logic [3:0][WIDTH-1:0] entry;          // index 3 is never selected

  logic [1:0]            load_case;
  logic [1:0]            from_case;
  logic [1:0]            store_case;
  logic [1:0][1:0]       stored_case;
  logic                  from_store;
  logic                  store_write;
  logic                  head_clk;
  logic [WIDTH-1:0]      next_head;

  // The head is refilled from the store, or straight from the requester when the store is empty.
  // The pop comes late from the arbiters, so every update is formed for both of its values first.
  for (genvar t = 0; t < 2; t++) begin : g_case
    logic head_free;

    assign head_free      = !head_valid || (t == 1);
    assign from_case[t]   = head_free && (stored != 2'd0);
    assign load_case[t]   = from_case[t] || (head_free && push);
    assign store_case[t]  = push && !(head_free && stored == 2'd0);
    assign stored_case[t] = stored + 2'(store_case[t]) - 2'(from_case[t]);
  end

  assign from_store  = pop ? from_case[1] : from_case[0];
  assign head_load   = pop ? load_case[1] : load_case[0];
  assign store_write = pop ? store_case[1] : store_case[0];

  // POINTERS
  // The store is written behind its stored entries, so the write position comes from registers and
  // the late pop only gates the write
  assign write_sum   = 3'(read_pointer) + 3'(stored);
  assign write_index = (write_sum >= 3'd3) ? 2'(write_sum - 3'd3) : write_sum[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      read_pointer <= 2'd0;
      stored       <= 2'd0;
    end else begin
      head_valid <= pop ? load_case[1] : (load_case[0] || head_valid);
      if (from_store) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= pop ? stored_case[1] : stored_case[0];
    end
  end

  // HEAD
  assign next_head = (stored != 2'd0) ? entry[read_pointer] : push_data;
  assign next_look = next_head[LOOK_LOW +: LOOK_WIDTH];

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  // The select does not wait for the pop, only the clock enable does
  always_ff @(posedge head_clk) begin
    head_data <= next_head;
  end

  // STORE
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write && write_index == 2'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
    end

    assign entry[i] = stored_data;
  end

  assign entry[3] = push_data;

endmodule
