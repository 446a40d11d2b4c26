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

  assign in_ready  = ~skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // ---- Output entry ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      main_data  <= '0;
    end else if (~main_valid | out_ready) begin
      if (skid_valid) begin
        main_valid <= 1'b1;
        main_data  <= skid_data;
      end else begin
        main_valid <= in_valid;
        main_data  <= in_data;
      end
    end
  end

  // ---- Skid entry ------------------------------------------------------------
  // The skid entry fills only while the output entry is held, and it is
  // emptied into the output entry before a new input is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else if (~main_valid | out_ready) begin
      skid_valid <= 1'b0;
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
      skid_data  <= in_data;
    end
  end

endmodule
