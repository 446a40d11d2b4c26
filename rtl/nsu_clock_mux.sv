// =============================================================================
// nsu_clock_mux.sv : static two-input clock select
// =============================================================================
module nsu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no mux cell. An AND-OR cell keeps the clock on one named pin
  // (u_mux/Y) for the generated clock, and the select only changes while both
  // resets are held, so no glitch protection is needed.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
