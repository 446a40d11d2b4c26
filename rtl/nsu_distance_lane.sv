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

  localparam int Stages = 5;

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
  logic [5:0][33:0]               square_rows;
  logic [5:0][33:0]               square_rows_q;
  logic [1:0][33:0]               total_rows;
  logic [33:0]                    total;
  logic [33:0]                    total_q;
  logic                           hit_q;

  // Carry-save reduction of partial-product rows to two rows. Every row is
  // kept at 34 bits and carries out of the top are dropped, which is exact
  // because the sum of three squares stays below 2^34.
  function automatic logic [1:0][33:0] reduce_rows(input logic [15:0][33:0] rows, input int count);
    logic [15:0][33:0] level;
    logic [33:0]       sum;
    logic [33:0]       carry;
    int                next;
    level = rows;
    for (int step = 0; step < 6; step++) begin
      next = 0;
      for (int g = 0; g < 5; g++) begin
        if (3 * g + 2 < count) begin
          sum             = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          carry           = (level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2]);
          level[next]     = sum;
          level[next + 1] = carry << 1;
          next            = next + 2;
        end
      end
      for (int r = 0; r < 16; r++) begin
        if (r >= 3 * (count / 3) && r < count) begin
          level[next] = level[r];
          next        = next + 1;
        end
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // Partial products of a 16-bit square: bit i times the bits above it,
  // counted twice, plus bit i on the diagonal
  function automatic logic [15:0][33:0] square_terms(input logic [15:0] value);
    logic [15:0][33:0] rows;
    for (int i = 0; i < 16; i++) begin
      rows[i] = '0;
      if (value[i]) begin
        rows[i] = ((34'(value) >> (i + 1)) << (2 * i + 2)) | (34'(1) << (2 * i));
      end
    end
    return rows;
  endfunction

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
  // Stage 3: squares in carry-save form
  // ---------------------------------------------------------------------------
  // Each square is left as two rows here and the rows are added in stage 4,
  // because a complete 16-bit square and the sum do not fit one cycle.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [1:0][33:0] pair;
      pair                 = reduce_rows(square_terms(distance[a]), 16);
      square_rows[2*a]     = pair[0];
      square_rows[2*a + 1] = pair[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_rows_q <= '0;
    end else if (stage_valid[1]) begin
      square_rows_q <= square_rows;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sum of squares
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [15:0][33:0] rows;
    rows = '0;
    for (int r = 0; r < 6; r++) begin
      rows[r] = square_rows_q[r];
    end
    total_rows = reduce_rows(rows, 6);
  end

  assign total = total_rows[0] + total_rows[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      total_q <= '0;
    end else if (stage_valid[2]) begin
      total_q <= total;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= 1'b0;
    end else if (stage_valid[3]) begin
      hit_q <= (total_q <= {2'd0, radius});
    end
  end

  assign out_valid = stage_valid[Stages-1];
  assign out_tag   = stage_tag[Stages-1];
  assign out_hit   = hit_q;

endmodule
