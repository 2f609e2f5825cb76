// Four-entry ingress buffer of one bank requester, with its oldest entry in a fixed head register.
module xbar_ingress #(
  parameter int WIDTH = 134
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0]            write_pointer;   // 0 to 2
  logic [1:0]            read_pointer;
  logic [1:0]            stored;          // entries behind the head
  logic [3:0][WIDTH-1:0] entry;          // index 3 is never selected

  logic                  head_free;
  logic                  head_load;
  logic                  from_store;
  logic                  store_write;
  logic                  head_clk;

  // The head is refilled from the store, or straight from the requester when the store is empty
  assign head_free   = !head_valid || pop;
  assign from_store  = head_free && (stored != 2'd0);
  assign head_load   = from_store || (head_free && push);
  assign store_write = push && !(head_free && stored == 2'd0);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      stored        <= 2'd0;
    end else begin
      head_valid <= head_load || !head_free;
      if (store_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored + 2'(store_write) - 2'(from_store);
    end
  end

  // HEAD
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  // The select does not wait for the pop, only the clock enable does
  always_ff @(posedge head_clk) begin
    head_data <= (stored != 2'd0) ? entry[read_pointer] : push_data;
  end

  // STORE
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write && write_pointer == 2'(i)),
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
