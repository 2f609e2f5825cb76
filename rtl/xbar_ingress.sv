// Ingress buffer of one bank requester, with its oldest entry in a fixed head register.
module xbar_ingress #(
  parameter int ENTRIES    = 2,     // the head and ENTRIES - 1 stored behind it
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

  localparam int STORE       = ENTRIES - 1;
  localparam int STORED_BITS = $clog2(STORE + 1);

  logic [STORED_BITS-1:0]    stored;          // entries behind the head
  logic [1:0]                load_case;
  logic [1:0]                from_case;
  logic [1:0]                store_case;
  logic [1:0][STORED_BITS-1:0] stored_case;
  logic                      store_write;
  logic                      head_clk;
  logic [WIDTH-1:0]          store_head;      // oldest stored entry
  logic [WIDTH-1:0]          next_head;

  // The head is refilled from the store, or straight from the requester when the store is empty.
  // The pop comes late from the arbiters, so every update is formed for both of its values first.
  for (genvar t = 0; t < 2; t++) begin : g_case
    logic head_free;

    assign head_free      = !head_valid || (t == 1);
    assign from_case[t]   = head_free && (stored != '0);
    assign load_case[t]   = from_case[t] || (head_free && push);
    assign store_case[t]  = push && !(head_free && stored == '0);
    assign stored_case[t] = stored + STORED_BITS'(store_case[t]) - STORED_BITS'(from_case[t]);
  end

  assign head_load   = pop ? load_case[1] : load_case[0];
  assign store_write = pop ? store_case[1] : store_case[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored     <= '0;
    end else begin
      head_valid <= pop ? load_case[1] : (load_case[0] || head_valid);
      stored     <= pop ? stored_case[1] : stored_case[0];
    end
  end

  // HEAD
  assign next_head = (stored != '0) ? store_head : push_data;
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
  if (STORE == 1) begin : g_single
    logic             entry_clk;
    logic [WIDTH-1:0] stored_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
    end

    assign store_head = stored_data;
  end else begin : g_ring
    localparam int POINTER_BITS = $clog2(STORE);

    logic                       from_store;
    logic [POINTER_BITS-1:0]    read_pointer;
    logic [POINTER_BITS:0]      write_sum;
    logic [POINTER_BITS-1:0]    write_index;     // read_pointer + stored, modulo STORE
    logic [STORE-1:0][WIDTH-1:0] entry;

    assign from_store = pop ? from_case[1] : from_case[0];

    // The store is written behind its stored entries, so the write position comes from registers and
    // the late pop only gates the write
    assign write_sum   = (POINTER_BITS + 1)'(read_pointer) + (POINTER_BITS + 1)'(stored);
    assign write_index = (write_sum >= (POINTER_BITS + 1)'(STORE)) ? POINTER_BITS'(write_sum - (POINTER_BITS + 1)'(STORE))
                                                                  : POINTER_BITS'(write_sum);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
      end else if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
    end

    for (genvar i = 0; i < STORE; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored_data;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (store_write && write_index == POINTER_BITS'(i)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= push_data;
      end

      assign entry[i] = stored_data;
    end

    assign store_head = entry[read_pointer];
  end

endmodule
