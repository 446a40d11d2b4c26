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

  always_ff @(posedge clk) begin
    if (rst) begin
      store <= '0;
    end else if (push) begin
      store[write_pointer] <= push_data;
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
