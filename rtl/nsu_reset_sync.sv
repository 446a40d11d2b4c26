// =============================================================================
// nsu_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================
module nsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic bypass,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // These two flops are the only ones with an asynchronous reset, so that the
  // domain enters reset without a running clock.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out = bypass ? ~rst_n_in : ~stage2;

endmodule
