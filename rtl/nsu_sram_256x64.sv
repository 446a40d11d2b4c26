// =============================================================================
// nsu_sram_256x64.sv : link bank with its MBIST input mux
// =============================================================================
module nsu_sram_256x64 #(
  parameter bit BIST_ADDR_MUX = 1'b1
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic [7:0] macro_addr;

  // The link banks take the MBIST address from the link arbiter, whose
  // AND-OR mux already holds it, so the pointer loop gains no gate level.
  if (BIST_ADDR_MUX) begin : g_addr_mux
    assign macro_addr = bist_sel ? bist_addr : addr;
  end else begin : g_addr_direct
    assign macro_addr = addr;
    logic [7:0] unused_bist_addr;
    assign unused_bist_addr = bist_addr;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_ce    : ce),
    .we_in   (bist_sel ? bist_we    : we),
    .addr_in (macro_addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
