// =============================================================================
// nsu_patch_fifo.sv : small register FIFO for the patcher queues
// =============================================================================
module nsu_patch_fifo #(
  parameter  int WIDTH      = 8,
  parameter  int DEPTH      = 4,
  localparam int CountBits  = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic [WIDTH-1:0]     head,
  output logic [CountBits-1:0] count
);

  // DEPTH must be a power of two, so the pointers wrap by themselves.
  localparam int PointerBits = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [PointerBits-1:0]      write_pointer;
  logic [PointerBits-1:0]      read_pointer;

  logic [WIDTH-1:0]            entry_data;
  logic [DEPTH-1:0]            entry_load;

  // Reset clears the entries through the shared write bus, so no entry needs
  // a reset gate of its own.
  always_comb begin
    entry_data = push_data & {WIDTH{~rst}};
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e] = rst | (push & (write_pointer == PointerBits'(e)));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_load[e]) begin
        store[e] <= entry_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + PointerBits'(push);
      read_pointer  <= read_pointer + PointerBits'(pop);
      count         <= count + CountBits'(push) - CountBits'(pop);
    end
  end

  assign head = store[read_pointer];

endmodule
