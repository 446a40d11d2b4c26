// =============================================================================
// fakeram7_256x32.v : behavioural model of the 256x32 macro
// =============================================================================
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];

  // A write also returns the old word, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
