// =============================================================================
// nsu_skid_buffer.sv : two-entry skid buffer for valid/ready ports
// =============================================================================
module nsu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             drain;
  logic             skid_valid_next;

  assign accept    = in_valid & ready_q;
  assign drain     = ~main_valid | out_ready;
  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // ---- Output entry ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      main_data  <= '0;
    end else if (drain) begin
      if (skid_valid) begin
        main_valid <= 1'b1;
        main_data  <= skid_data;
      end else begin
        main_valid <= accept;
        main_data  <= in_data;
      end
    end
  end

  // ---- Skid entry ------------------------------------------------------------
  assign skid_valid_next = ~drain & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (~drain & ~skid_valid & accept) begin
        skid_data <= in_data;
      end
    end
  end

  // ---- Ready -----------------------------------------------------------------
  // Held low through reset, so the port takes nothing until the cycle after.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

endmodule
