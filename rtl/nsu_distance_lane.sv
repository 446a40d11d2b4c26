// =============================================================================
// nsu_distance_lane.sv : pipelined squared-distance test of one pair
// =============================================================================
module nsu_distance_lane
  import nsu_pkg::*;
#(
  parameter int TagBits = 14
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [31:0]                     radius,
  input  logic                            in_valid,
  input  logic [TagBits-1:0]              in_tag,
  input  logic [2:0][CoordBits-1:0]       in_position,
  input  logic [2:0][RefBits-1:0]         in_reference,
  output logic                            out_valid,
  output logic [TagBits-1:0]              out_tag,
  output logic                            out_hit
);

  localparam int Stages = 6;

  logic [Stages-1:0]              stage_valid;
  logic [Stages-1:0][TagBits-1:0] stage_tag;

  logic [2:0][CoordBits-1:0]      operand_position;
  logic [2:0][RefBits-1:0]        operand_reference;
  logic [2:0][CoordBits-1:0]      bin_centre;
  logic [2:0][CoordBits:0]        forward;
  logic [2:0][CoordBits-1:0]      backward;
  logic [2:0][CoordBits-1:0]      magnitude;
  logic [2:0][15:0]               clipped;
  logic [2:0][15:0]               distance;
  logic [2:0][15:0]               high_square;
  logic [2:0][15:0]               low_square;
  logic [2:0][15:0]               cross_product;
  logic [2:0][15:0]               high_square_q;
  logic [2:0][15:0]               low_square_q;
  logic [2:0][15:0]               cross_product_q;
  logic [2:0][31:0]               square;
  logic [2:0][31:0]               square_q;
  logic [33:0]                    total;
  logic [33:0]                    total_q;
  logic                           hit_q;

  // ---------------------------------------------------------------------------
  // Valid and tag pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[Stages-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_tag[0] <= '0;
    end else if (in_valid) begin
      stage_tag[0] <= in_tag;
    end
  end

  for (genvar s = 1; s < Stages; s++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_tag[s] <= '0;
      end else if (stage_valid[s-1]) begin
        stage_tag[s] <= stage_tag[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: operands
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_position  <= '0;
      operand_reference <= '0;
    end else if (in_valid) begin
      operand_position  <= in_position;
      operand_reference <= in_reference;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: saturated absolute difference
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      bin_centre[a] = ref_centre(operand_reference[a]);
      forward[a]    = {1'b0, operand_position[a]} - {1'b0, bin_centre[a]};
      backward[a]   = bin_centre[a] - operand_position[a];
      magnitude[a]  = forward[a][CoordBits] ? backward[a] : forward[a][CoordBits-1:0];
      clipped[a]    = (magnitude[a][CoordBits-1:16] != '0) ? 16'hFFFF : magnitude[a][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distance <= '0;
    end else if (stage_valid[0]) begin
      distance <= clipped;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: byte products
  // ---------------------------------------------------------------------------
  // The 16-bit square is split into byte products here and summed in stage 4,
  // because a full 16 x 16 square does not fit one cycle at the slow corner.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      high_square[a]   = {8'd0, distance[a][15:8]} * {8'd0, distance[a][15:8]};
      low_square[a]    = {8'd0, distance[a][7:0]} * {8'd0, distance[a][7:0]};
      cross_product[a] = {8'd0, distance[a][15:8]} * {8'd0, distance[a][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_square_q   <= '0;
      low_square_q    <= '0;
      cross_product_q <= '0;
    end else if (stage_valid[1]) begin
      high_square_q   <= high_square;
      low_square_q    <= low_square;
      cross_product_q <= cross_product;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: squares
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      square[a] = {high_square_q[a], low_square_q[a]} + {7'd0, cross_product_q[a], 9'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_q <= '0;
    end else if (stage_valid[2]) begin
      square_q <= square;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: sum
  // ---------------------------------------------------------------------------
  assign total = {2'd0, square_q[0]} + {2'd0, square_q[1]} + {2'd0, square_q[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      total_q <= '0;
    end else if (stage_valid[3]) begin
      total_q <= total;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= 1'b0;
    end else if (stage_valid[4]) begin
      hit_q <= (total_q <= {2'd0, radius});
    end
  end

  assign out_valid = stage_valid[Stages-1];
  assign out_tag   = stage_tag[Stages-1];
  assign out_hit   = hit_q;

endmodule
