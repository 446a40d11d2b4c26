// =============================================================================
// nsu_sram_256x32.sv : head bank with its MBIST input mux
// =============================================================================
module nsu_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_ce    : ce),
    .we_in   (bist_sel ? bist_we    : we),
    .addr_in (bist_sel ? bist_addr  : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
