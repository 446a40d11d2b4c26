// =============================================================================
// nsu_test_clocks.sv : shift phase counter, group gates, fabric clock mux
// =============================================================================
module nsu_test_clocks (
  input  logic       clk,
  input  logic       fab_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] gclk,
  output logic       fab_clk_int,
  output logic [1:0] scan_phase
);

  logic [1:0] phase;
  logic [3:0] group_enable;

  // ---- Phase counter -----------------------------------------------------------
  // Non-scan and without reset, because it must keep counting while the chains
  // shift. Clearing it while scan_en is low gives it a known start.
  always_ff @(posedge clk) begin
    if (!scan_en) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign scan_phase = phase;

  // ---- Group clock gates -------------------------------------------------------
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_enable[g] = (test_mode & scan_en) ? (phase == 2'(g)) : 1'b1;
  end

  nsu_clock_gate u_gate0 (.clk(clk), .enable(group_enable[0]), .test_enable(1'b0), .gclk(gclk[0]));
  nsu_clock_gate u_gate1 (.clk(clk), .enable(group_enable[1]), .test_enable(1'b0), .gclk(gclk[1]));
  nsu_clock_gate u_gate2 (.clk(clk), .enable(group_enable[2]), .test_enable(1'b0), .gclk(gclk[2]));
  nsu_clock_gate u_gate3 (.clk(clk), .enable(group_enable[3]), .test_enable(1'b0), .gclk(gclk[3]));

  // ---- Fabric clock ------------------------------------------------------------
  nsu_clock_mux u_fab_mux (
    .clk0    (fab_clk),
    .clk1    (gclk[0]),
    .select  (test_mode),
    .clk_out (fab_clk_int)
  );

endmodule
