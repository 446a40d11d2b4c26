// =============================================================================
// nsu_hazard_table.sv : in-flight list operations and the held neighbourhood
// =============================================================================
module nsu_hazard_table
  import nsu_pkg::*;
#(
  parameter int Entries = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  // allocation and retirement
  input  logic                       alloc_valid,
  input  logic [IdBits-1:0]          alloc_id,
  input  logic                       alloc_has_old,
  input  logic                       alloc_has_new,
  input  logic [CellBits-1:0]        alloc_old,
  input  logic [CellBits-1:0]        alloc_new,
  output logic                       alloc_ready,
  output logic                       place_valid,
  output logic [$clog2(Entries)-1:0] place_index,
  input  logic [Entries-1:0]         retire,
  output logic [Entries-1:0]         entry_valid,
  output logic [Entries-1:0]         entry_ready,
  output logic                       empty,
  // probes
  input  logic [IdBits-1:0]          probe_id_a,
  output logic                       probe_id_a_hit,
  input  logic [IdBits-1:0]          probe_id_b,
  output logic                       probe_id_b_hit,
  input  logic [IdBits-1:0]          probe_id_c,
  output logic                       probe_id_c_hit,
  input  logic [IdBits-1:0]          centre_id,
  output logic                       centre_id_hit,
  input  logic [CellBits-1:0]        probe_cell_a,
  output logic                       probe_cell_a_hit,
  input  logic [CellBits-1:0]        probe_cell_b,
  output logic                       probe_cell_b_hit,
  input  logic [CellBits-1:0]        probe_cell_c,
  output logic                       probe_cell_c_hit,
  // neighbourhood of the batch under walk
  input  logic                       hold_start,
  input  logic [CellBits-1:0]        hold_home,
  input  logic                       hold_release,
  output logic                       hold_drained,
  input  logic [26:0]                walked
);

  localparam int IndexBits = $clog2(Entries);

  // ---- Cell helpers ----------------------------------------------------------
  function automatic logic axis_near(input logic [2:0] a, input logic [2:0] b);
    return (a == b) | ({1'b0, a} == {1'b0, b} + 4'd1) | ({1'b0, b} == {1'b0, a} + 4'd1);
  endfunction

  // Cell c lies in the 27-cell neighbourhood of home h (no wrap at the grid edge)
  function automatic logic cell_near(input logic [CellBits-1:0] c, input logic [CellBits-1:0] h);
    return axis_near(c[2:0], h[2:0]) & axis_near(c[5:3], h[5:3]) & axis_near({1'b0, c[7:6]}, {1'b0, h[7:6]});
  endfunction

  // Position of a neighbourhood cell in walk order, 9 dz + 3 dy + dx with
  // offsets from 0 to 2. Only the low two bits of each axis are needed once
  // the cell is known to lie in the neighbourhood.
  function automatic logic [4:0] cell_offset(input logic [5:0] c_low, input logic [5:0] h_low);
    logic [1:0] dx;
    logic [1:0] dy;
    logic [1:0] dz;
    dx = c_low[1:0] - h_low[1:0] + 2'd1;
    dy = c_low[3:2] - h_low[3:2] + 2'd1;
    dz = c_low[5:4] - h_low[5:4] + 2'd1;
    return 5'(dz) * 5'd9 + 5'(dy) * 5'd3 + 5'(dx);
  endfunction

  // ---- Entry state -----------------------------------------------------------
  logic [Entries-1:0]                     valid;
  logic [Entries-1:0][IdBits-1:0]         id;
  logic [Entries-1:0]                     has_old;
  logic [Entries-1:0]                     has_new;
  logic [Entries-1:0][CellBits-1:0]       old_cell;
  logic [Entries-1:0][CellBits-1:0]       new_cell;
  logic [Entries-1:0][Entries-1:0]        wait_on;
  logic [Entries-1:0]                     wait_batch;

  logic                                   held;
  logic [CellBits-1:0]                    home;
  logic [Entries-1:0]                     drain;
  logic [Entries-1:0]                     walk_passed;

  logic [Entries-1:0]                     live;
  logic [Entries-1:0]                     alloc_conflict;
  logic [Entries-1:0]                     alloc_onehot;
  logic                                   free_one;
  logic                                   free_two;

  logic                                   stage_valid;
  logic [IdBits-1:0]                      stage_id;
  logic                                   stage_has_old;
  logic                                   stage_has_new;
  logic [CellBits-1:0]                    stage_old;
  logic [CellBits-1:0]                    stage_new;
  logic                                   alloc_near_home;
  logic                                   alloc_near_start;
  logic [Entries-1:0]                     near_start;

  assign live        = valid & ~retire;
  assign entry_valid = valid;
  assign empty       = ~|valid & ~stage_valid;

  // ---- Staging ---------------------------------------------------------------
  // A new operation waits one cycle in the staging register and is placed in
  // a free entry in the next cycle, so that the dispatch decision and the
  // placement both start from flip-flops. The staged operation takes part in
  // every probe. alloc_ready promises an entry for the operation being staged.
  always_comb begin
    place_index = '0;
    for (int i = Entries - 1; i >= 0; i--) begin
      if (~valid[i]) begin
        place_index = IndexBits'(i);
      end
    end
  end

  // alloc_ready is registered from the next state: free entries after this
  // cycle's retirements and placement, less one for the next staged operation.
  logic [Entries-1:0] valid_next;

  always_comb begin
    valid_next = (valid & ~retire) | alloc_onehot;
    free_one   = 1'b0;
    free_two   = 1'b0;
    for (int i = 0; i < Entries; i++) begin
      if (~valid_next[i]) begin
        free_two = free_one;
        free_one = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= alloc_valid ? free_two : free_one;
    end
  end
  assign place_valid  = stage_valid;
  assign alloc_onehot = stage_valid ? (Entries'(1) << place_index) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid   <= 1'b0;
      stage_id      <= '0;
      stage_has_old <= 1'b0;
      stage_has_new <= 1'b0;
      stage_old     <= '0;
      stage_new     <= '0;
    end else begin
      stage_valid   <= alloc_valid;
      stage_id      <= alloc_id;
      stage_has_old <= alloc_has_old;
      stage_has_new <= alloc_has_new;
      stage_old     <= alloc_old;
      stage_new     <= alloc_new;
    end
  end

  // ---- Ordering against older entries ----------------------------------------
  // An entry waits for every older live entry that shares its old or new cell,
  // so that operations on one cell complete in arrival order.
  always_comb begin
    for (int j = 0; j < Entries; j++) begin
      alloc_conflict[j] = live[j]
                        & ((stage_has_old & has_old[j] & (old_cell[j] == stage_old))
                         | (stage_has_old & has_new[j] & (new_cell[j] == stage_old))
                         | (stage_has_new & has_old[j] & (old_cell[j] == stage_new))
                         | (stage_has_new & has_new[j] & (new_cell[j] == stage_new)));
    end
  end

  assign alloc_near_home  = (stage_has_old & cell_near(stage_old, home))
                          | (stage_has_new & cell_near(stage_new, home));
  assign alloc_near_start = (stage_has_old & cell_near(stage_old, hold_home))
                          | (stage_has_new & cell_near(stage_new, hold_home));

  always_comb begin
    for (int j = 0; j < Entries; j++) begin
      near_start[j] = (has_old[j] & cell_near(old_cell[j], hold_home))
                    | (has_new[j] & cell_near(new_cell[j], hold_home));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      id         <= '0;
      has_old    <= '0;
      has_new    <= '0;
      old_cell   <= '0;
      new_cell   <= '0;
      wait_on    <= '0;
      wait_batch <= '0;
    end else begin
      for (int i = 0; i < Entries; i++) begin
        wait_on[i] <= wait_on[i] & ~retire;
        if (retire[i]) begin
          valid[i] <= 1'b0;
        end
        if (hold_release | walk_passed[i]) begin
          wait_batch[i] <= 1'b0;
        end
        if (alloc_onehot[i]) begin
          valid[i]      <= 1'b1;
          id[i]         <= stage_id;
          has_old[i]    <= stage_has_old;
          has_new[i]    <= stage_has_new;
          old_cell[i]   <= stage_old;
          new_cell[i]   <= stage_new;
          wait_on[i]    <= alloc_conflict;
          wait_batch[i] <= held & ~hold_release & alloc_near_home;
        end
      end
    end
  end

  // Ready is registered from the next state of the entry, so it has the same
  // timing as a combinational ready but starts the manager's choice from a
  // flip-flop.
  logic [Entries-1:0] ready_next;

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      if (alloc_onehot[i]) begin
        ready_next[i] = ~(held & ~hold_release & alloc_near_home) & ~|alloc_conflict;
      end else begin
        ready_next[i] = valid[i] & ~retire[i]
                      & (~wait_batch[i] | hold_release | walk_passed[i])
                      & ~|(wait_on[i] & ~retire);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ready <= '0;
    end else begin
      entry_ready <= ready_next;
    end
  end

  // ---- Walked cells ----------------------------------------------------------
  // A waiting entry may go once every one of its cells inside the
  // neighbourhood has been walked, one cycle after the walk passed them. A particle that then moves between walked
  // cells, or out of the neighbourhood, has been seen exactly once.
  logic [Entries-1:0]      walk_passed_now;
  logic [Entries-1:0][4:0] old_offset;
  logic [Entries-1:0][4:0] new_offset;
  logic [5:0]              home_next_low;

  // The offsets are registered from the next home and the next cells. Right
  // after a hold starts nothing is walked yet, so the near test alone decides.
  assign home_next_low = hold_start ? {hold_home[7:6], hold_home[4:3], hold_home[1:0]}
                                    : {home[7:6], home[4:3], home[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_passed <= '0;
      old_offset  <= '0;
      new_offset  <= '0;
    end else begin
      walk_passed <= walk_passed_now & ~alloc_onehot;
      for (int i = 0; i < Entries; i++) begin
        if (alloc_onehot[i]) begin
          old_offset[i] <= cell_offset({stage_old[7:6], stage_old[4:3], stage_old[1:0]}, home_next_low);
          new_offset[i] <= cell_offset({stage_new[7:6], stage_new[4:3], stage_new[1:0]}, home_next_low);
        end else begin
          old_offset[i] <= cell_offset({old_cell[i][7:6], old_cell[i][4:3], old_cell[i][1:0]}, home_next_low);
          new_offset[i] <= cell_offset({new_cell[i][7:6], new_cell[i][4:3], new_cell[i][1:0]}, home_next_low);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      walk_passed_now[i] = (~has_old[i] | ~cell_near(old_cell[i], home) | walked[old_offset[i]])
                         & (~has_new[i] | ~cell_near(new_cell[i], home) | walked[new_offset[i]]);
    end
  end

  // ---- Held neighbourhood ----------------------------------------------------
  // The batch drains only the entries that are older than it. An entry placed
  // in the same cycle as the hold starts counts as older.
  always_ff @(posedge clk) begin
    if (rst) begin
      held   <= 1'b0;
      home   <= '0;
      drain  <= '0;
    end else begin
      drain <= drain & ~retire;
      if (hold_start) begin
        held   <= 1'b1;
        home   <= hold_home;
        drain  <= (live & near_start) | (alloc_near_start ? alloc_onehot : '0);
      end else if (hold_release) begin
        held   <= 1'b0;
        drain  <= '0;
      end
    end
  end

  assign hold_drained = held & ~|drain;

  // ---- Probes ----------------------------------------------------------------
  always_comb begin
    probe_id_a_hit   = stage_valid & (stage_id == probe_id_a);
    probe_id_b_hit   = stage_valid & (stage_id == probe_id_b);
    probe_id_c_hit   = stage_valid & (stage_id == probe_id_c);
    centre_id_hit    = stage_valid & (stage_id == centre_id);
    probe_cell_a_hit = (held & cell_near(probe_cell_a, home))
                     | (stage_valid & stage_has_old & (stage_old == probe_cell_a))
                     | (stage_valid & stage_has_new & (stage_new == probe_cell_a));
    probe_cell_b_hit = (held & cell_near(probe_cell_b, home))
                     | (stage_valid & stage_has_old & (stage_old == probe_cell_b))
                     | (stage_valid & stage_has_new & (stage_new == probe_cell_b));
    probe_cell_c_hit = (held & cell_near(probe_cell_c, home))
                     | (stage_valid & stage_has_old & (stage_old == probe_cell_c))
                     | (stage_valid & stage_has_new & (stage_new == probe_cell_c));
    for (int i = 0; i < Entries; i++) begin
      probe_id_a_hit   = probe_id_a_hit   | (valid[i] & (id[i] == probe_id_a));
      probe_id_b_hit   = probe_id_b_hit   | (valid[i] & (id[i] == probe_id_b));
      probe_id_c_hit   = probe_id_c_hit   | (valid[i] & (id[i] == probe_id_c));
      centre_id_hit    = centre_id_hit    | (valid[i] & (id[i] == centre_id));
      probe_cell_a_hit = probe_cell_a_hit
                       | (valid[i] & has_old[i] & (old_cell[i] == probe_cell_a))
                       | (valid[i] & has_new[i] & (new_cell[i] == probe_cell_a));
      probe_cell_b_hit = probe_cell_b_hit
                       | (valid[i] & has_old[i] & (old_cell[i] == probe_cell_b))
                       | (valid[i] & has_new[i] & (new_cell[i] == probe_cell_b));
      probe_cell_c_hit = probe_cell_c_hit
                       | (valid[i] & has_old[i] & (old_cell[i] == probe_cell_c))
                       | (valid[i] & has_new[i] & (new_cell[i] == probe_cell_c));
    end
  end

endmodule
