// =============================================================================
// nsu_router_rx_pair.sv : original and mutated arrival buffer side by side
// =============================================================================
// Stands in for nsu_router_rx. The original drives the outputs, and the
// mutated copy sees the same inputs and must give the same outputs in every
// cycle after the first reset.
module nsu_router_rx
  import nsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_open,
  input  logic                arr_valid,
  input  logic [FlitBits-1:0] arr_data,
  output logic                arr_credit,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [FlitBits-1:0] out_data
);

  logic                mutant_credit;
  logic                mutant_valid;
  logic [FlitBits-1:0] mutant_data;
  logic                reset_seen = 1'b0;

  nsu_router_rx_gold u_gold (
    .clk        (clk),
    .rst        (rst),
    .port_open  (port_open),
    .arr_valid  (arr_valid),
    .arr_data   (arr_data),
    .arr_credit (arr_credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  nsu_router_rx_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .port_open  (port_open),
    .arr_valid  (arr_valid),
    .arr_data   (arr_data),
    .arr_credit (mutant_credit),
    .out_valid  (mutant_valid),
    .out_ready  (out_ready),
    .out_data   (mutant_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // ---- Outputs agree ---------------------------------------------------------
  always_comb begin
    if (reset_seen) begin
      assert (mutant_credit == arr_credit);
      assert (mutant_valid == out_valid);
      assert (mutant_data == out_data);
    end
  end

endmodule
