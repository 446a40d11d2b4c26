// =============================================================================
// nsu_pair_scheduler.sv : assigns centre and candidate pairs to the lanes
// =============================================================================
module nsu_pair_scheduler
  import nsu_pkg::*;
#(
  parameter  int LANES     = 4,
  parameter  int HitDepth  = 8,
  localparam int TagBits   = 14,
  localparam int EntryBits = IdBits + 3 * RefBits
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        start,
  input  logic                                        enable,
  input  logic [2:0]                                  centre_count,
  input  logic                                        depart,
  input  logic [3:0][IdBits-1:0]                      centre_id,
  input  logic [3:0][2:0][CoordBits-1:0]              centre_position,
  input  logic                                        walk_done,
  input  logic [6:0]                                  fill_pointer,
  output logic [6:0]                                  consume_pointer,
  output logic [5:0]                                  read_base,
  output logic [LANES-1:0][1:0]                       read_offset,
  input  logic [LANES-1:0][EntryBits-1:0]             read_entry,
  output logic [LANES-1:0]                            lane_valid,
  output logic [LANES-1:0][TagBits-1:0]               lane_tag,
  output logic [LANES-1:0][2:0][CoordBits-1:0]        lane_position,
  output logic [LANES-1:0][2:0][RefBits-1:0]          lane_reference,
  input  logic                                        group_retire,
  input  logic                                        group_pop,
  output logic                                        issue_done,
  output logic                                        drained,
  output logic [2:0]                                  pairs_issued,
  output logic                                        test_cycle
);

  localparam int                          CreditBits = $clog2(HitDepth + 1);
  localparam logic [CoordBits-RefBits-1:0] BinCentre  = (CoordBits-RefBits)'(1 << (CoordBits - RefBits - 1));

  // Pairs of centres in an order where the first P pairs cover the first
  // centres of the batch: 0-1, then 0-2 and 1-2, then the three with 3.
  localparam logic [5:0][1:0] PairFirst  = {2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
  localparam logic [5:0][1:0] PairSecond = {2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1};

  logic [6:0]                  candidate_index;
  logic [1:0]                  centre_index;
  logic [2:0]                  pair_index;
  logic [2:0]                  pair_total;
  logic [2:0]                  pair_lanes;
  logic [6:0]                  available;
  logic                        remaining;
  logic [LANES-1:0]            lane_is_pair;
  logic [LANES-1:0][1:0]       lane_centre;
  logic [LANES-1:0][1:0]       lane_partner;
  logic [LANES-1:0][1:0]       lane_step;
  logic [LANES-1:0]            lane_ready;
  logic                        all_ready;
  logic                        credit_ok;
  logic                        issue;
  logic [2:0]                  advance;
  logic [4:0]                  advance_split;
  logic [CreditBits-1:0]       in_flight;

  logic [LANES-1:0]            issued_valid;
  logic [LANES-1:0]            issued_pair;
  logic [LANES-1:0][1:0]       issued_centre;
  logic [LANES-1:0][1:0]       issued_partner;
  logic [LANES-1:0][1:0]       issued_step;
  logic [5:0]                  issued_base;

  // Quotient and remainder of a small offset by the number of centres
  function automatic logic [4:0] split_offset(input logic [2:0] offset, input logic [2:0] count);
    logic [2:0] quotient;
    logic [1:0] remainder;
    case (count)
      3'd1: begin
        quotient  = offset;
        remainder = 2'd0;
      end
      3'd2: begin
        quotient  = {1'b0, offset[2:1]};
        remainder = {1'b0, offset[0]};
      end
      3'd3: begin
        if (offset >= 3'd6) begin
          quotient  = 3'd2;
          remainder = 2'(offset - 3'd6);
        end else if (offset >= 3'd3) begin
          quotient  = 3'd1;
          remainder = 2'(offset - 3'd3);
        end else begin
          quotient  = 3'd0;
          remainder = offset[1:0];
        end
      end
      default: begin
        quotient  = {2'b0, offset[2]};
        remainder = offset[1:0];
      end
    endcase
    return {quotient, remainder};
  endfunction

  // ---------------------------------------------------------------------------
  // Lane assignment
  // ---------------------------------------------------------------------------
  // The pairs of a batch are numbered as one sequence, the pairs of centres
  // first and then every candidate against every centre, so that a cycle can
  // take the tail of one part and the head of the next.
  always_comb begin
    case (centre_count)
      3'd2:    pair_total = 3'd1;
      3'd3:    pair_total = 3'd3;
      3'd4:    pair_total = 3'd6;
      default: pair_total = 3'd0;
    endcase
    if (depart) begin
      pair_total = 3'd0;
    end
  end

  assign available = fill_pointer - candidate_index;
  assign remaining = (pair_index < pair_total) | (available != 7'd0);

  always_comb begin
    if (pair_total - pair_index > 3'(LANES)) begin
      pair_lanes = 3'(LANES);
    end else begin
      pair_lanes = pair_total - pair_index;
    end
  end

  always_comb begin
    logic [2:0] pair;
    logic [1:0] first;
    logic [1:0] second;
    logic [2:0] offset;
    logic [4:0] split;
    for (int l = 0; l < LANES; l++) begin
      pair             = pair_index + 3'(l);
      first            = PairFirst[pair];
      second           = PairSecond[pair];
      offset           = {1'b0, centre_index} + 3'(l) - pair_lanes;
      split            = split_offset(offset, centre_count);
      lane_is_pair[l]  = 3'(l) < pair_lanes;
      lane_centre[l]   = split[1:0];
      lane_partner[l]  = 2'd0;
      lane_step[l]     = split[3:2];
      lane_ready[l]    = {4'd0, split[4:2]} < available;
      if (lane_is_pair[l]) begin
        lane_step[l]  = 2'd0;
        lane_ready[l] = 1'b1;
        if (centre_id[first] < centre_id[second]) begin
          lane_centre[l]  = first;
          lane_partner[l] = second;
        end else begin
          lane_centre[l]  = second;
          lane_partner[l] = first;
        end
      end
    end
  end

  assign all_ready = &lane_ready;
  assign credit_ok = in_flight < CreditBits'(HitDepth);

  // A cycle with free lanes is issued only when the walk has ended and it
  // holds the last pairs of the batch.
  assign issue = enable & credit_ok & remaining & (all_ready | walk_done);

  assign advance       = {1'b0, centre_index} + 3'(LANES) - pair_lanes;
  assign advance_split = split_offset(advance, centre_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_index <= '0;
      centre_index    <= '0;
      pair_index      <= '0;
    end else if (start) begin
      centre_index <= '0;
      pair_index   <= '0;
    end else if (issue && all_ready) begin
      candidate_index <= candidate_index + {4'd0, advance_split[4:2]};
      centre_index    <= advance_split[1:0];
      pair_index      <= pair_index + pair_lanes;
    end else if (issue) begin
      candidate_index <= fill_pointer;
      centre_index    <= '0;
      pair_index      <= pair_total;
    end
  end

  assign consume_pointer = candidate_index;

  // ---------------------------------------------------------------------------
  // Issue register and buffer read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= issue ? lane_ready : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_pair    <= '0;
      issued_centre  <= '0;
      issued_partner <= '0;
      issued_step    <= '0;
      issued_base    <= '0;
    end else if (issue) begin
      issued_pair    <= lane_is_pair;
      issued_centre  <= lane_centre;
      issued_partner <= lane_partner;
      issued_step    <= lane_step;
      issued_base    <= candidate_index[5:0];
    end
  end

  assign read_base   = issued_base;
  assign read_offset = issued_step;

  // ---------------------------------------------------------------------------
  // Lane operands
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = issued_valid[l];

      // Both operands are bin centres, so a pair gets the same result in the
      // batch of either particle. Otherwise two overflowed lists can undo each
      // other's batches for ever.
      for (int a = 0; a < 3; a++) begin
        lane_position[l][a] = {centre_position[issued_centre[l]][a][CoordBits-1:CoordBits-RefBits], BinCentre};
      end

      if (issued_pair[l]) begin
        for (int a = 0; a < 3; a++) begin
          lane_reference[l][a] = centre_position[issued_partner[l]][a][CoordBits-1:CoordBits-RefBits];
        end
        lane_tag[l] = {1'b1, issued_centre[l], issued_partner[l], centre_id[issued_partner[l]]};
      end else begin
        lane_reference[l] = read_entry[l][EntryBits-1:IdBits];
        lane_tag[l]       = {1'b0, issued_centre[l], issued_partner[l], read_entry[l][IdBits-1:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hit credits
  // ---------------------------------------------------------------------------
  // Every issued cycle holds one hit-queue entry until it leaves the lanes
  // without a hit or the patcher takes it from the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + CreditBits'(issue) - CreditBits'(group_retire) - CreditBits'(group_pop);
    end
  end

  assign drained    = (in_flight == '0);
  assign issue_done = enable & walk_done & ~remaining & ~|issued_valid;

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  // Counted from the issue register, one cycle after the issue
  always_comb begin
    pairs_issued = '0;
    for (int l = 0; l < LANES; l++) begin
      pairs_issued = pairs_issued + {2'd0, issued_valid[l]};
    end
  end

  assign test_cycle = |issued_valid;

endmodule
