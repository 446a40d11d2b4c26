// =============================================================================
// nsu_sram_256x128.sv : list bank half with its MBIST input mux
// =============================================================================
module nsu_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_ce    : ce),
    .we_in   (bist_sel ? bist_we    : we),
    .addr_in (bist_sel ? bist_addr  : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
