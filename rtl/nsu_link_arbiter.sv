// =============================================================================
// nsu_link_arbiter.sv : grants the link and head banks
// =============================================================================
module nsu_link_arbiter
  import nsu_pkg::*;
#(
  parameter int Walkers    = 4,
  parameter int WalkerBits = $clog2(Walkers)
) (
  input  logic                                clk,
  input  logic                                rst,
  output logic                                init_done,
  // MBIST leg of the link address mux
  input  logic                                bist_sel,
  input  logic [7:0]                          bist_link_addr,
  // front-end lookup
  input  logic                                fe_req,
  input  logic [IdBits-1:0]                   fe_id,
  input  logic [1:0]                          fe_banks,
  output logic                                fe_gnt,
  // list manager
  input  logic [1:0]                          mreq_valid,
  input  logic [1:0]                          mreq_we,
  input  logic [1:0][7:0]                     mreq_addr,
  input  logic [1:0][63:0]                    mreq_wdata,
  output logic [1:0]                          mreq_gnt,
  input  logic [1:0]                          mresv_valid,
  input  logic [1:0]                          mresv_prev,
  input  logic [1:0][PtrBits-1:0]             mresv_value,
  input  logic [1:0][7:0]                     mresv_addr,
  input  logic                                mhead_valid,
  input  logic                                mhead_we,
  input  logic [CellBits-1:0]                 mhead_addr,
  input  logic [PtrBits-1:0]                  mhead_wdata,
  output logic                                mhead_gnt,
  input  logic                                mhead_resv_valid,
  input  logic [CellBits-1:0]                 mhead_resv_addr,
  input  logic [PtrBits-1:0]                  mhead_resv_wdata,
  // walk head reads
  input  logic                                walk_head_req,
  input  logic [CellBits-1:0]                 walk_head_cell,
  output logic                                walk_head_gnt,
  // walkers
  input  logic [Walkers-1:0]                  wk_link_req,
  input  logic [Walkers-1:0][PtrBits-1:0]     wk_link_ptr,
  output logic [Walkers-1:0]                  wk_link_gnt,
  output logic [Walkers-1:0]                  wk_chase_gnt,
  input  logic                                walk_room,
  input  logic [1:0]                          start_req,
  input  logic [1:0][PtrBits-1:0]             start_ptr,
  input  logic [1:0][WalkerBits-1:0]          start_walker,
  input  logic [1:0][2:0]                     start_match,
  output logic [1:0]                          start_gnt,
  // centre reference writes
  input  logic                                ref_enable,
  input  logic [3:0]                          centre_valid,
  input  logic [3:0][IdBits-1:0]              centre_id,
  input  logic [3:0][3*RefBits-1:0]           centre_ref,
  // walker reads returning this cycle
  output logic [1:0]                          wk_read_valid,
  output logic [1:0][IdBits-1:0]              wk_read_id,
  output logic [1:0][3*RefBits-1:0]           wk_read_ref,
  output logic                                ref_busy,
  // batch control
  input  logic                                bc_link_req,
  input  logic [IdBits-1:0]                   bc_link_id,
  input  logic [1:0]                          bc_link_banks,
  output logic                                bc_link_gnt,
  input  logic                                bc_head_req,
  input  logic [CellBits-1:0]                 bc_head_cell,
  output logic                                bc_head_gnt,
  // memories
  output logic [1:0]                          link_ce,
  output logic [1:0]                          link_we,
  output logic [1:0][7:0]                     link_addr,
  output logic [1:0][63:0]                    link_wdata,
  input  logic [1:0][63:0]                    link_rdata,
  output logic                                head_ce,
  output logic                                head_we,
  output logic [CellBits-1:0]                 head_addr,
  output logic [31:0]                         head_wdata
);

  // ---- Initialization sweep --------------------------------------------------
  logic       init_active;
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active;

  // ---- Reads in flight -------------------------------------------------------
  // Each bank's read data belongs to at most one walker. The owner, the entry
  // read and whether it is a centre are registered with the grant.
  logic [1:0]                     owner_valid;
  logic [1:0][WalkerBits-1:0]     owner;
  logic [1:0][IdBits-1:0]         read_id;
  logic [1:0]                     read_centre;
  logic [1:0][1:0]                read_slot;

  // ---- Centre reference writes -----------------------------------------------
  // A centre read by a walker is written back in the next cycle with its new
  // coarse reference, reusing the word on the bank's read data.
  logic [1:0]                     ref_write;
  logic [1:0][3*RefBits-1:0]      ref_value;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ref_write[k]     = owner_valid[k] & read_centre[k] & ref_enable;
      ref_value[k]     = centre_ref[read_slot[k]];
      wk_read_valid[k] = owner_valid[k];
      wk_read_id[k]    = read_id[k];
      wk_read_ref[k]   = ref_write[k] ? ref_value[k] : link_rdata[k][61:29];
    end
  end

  // ---- Registered-side selection per bank ------------------------------------
  // Everything in this section comes from flip-flops or static inputs, so it
  // settles early and stays off the pointer loop.
  logic [1:0]       fe_wants;
  logic [1:0]       bc_wants;
  logic [1:0]       reserved;
  logic [1:0]       ref_now;
  logic [1:0]       ref_defer;
  logic [1:0]       hold_write;
  logic [1:0]       hold_valid;
  logic [1:0][7:0]  hold_addr;
  logic [1:0][63:0] hold_word;
  logic [1:0]       high_use;
  logic [1:0]       high_early;
  logic [1:0]       high_sel;
  logic [1:0][7:0]  high_addr;
  logic [1:0]       high_we;
  logic [1:0][63:0] high_wdata;
  logic [1:0]       chase_allowed;
  logic [1:0]       low_walker_valid;
  logic [1:0][WalkerBits-1:0] low_walker;
  logic [1:0]       low_use;
  logic [1:0][7:0]  low_addr;
  logic [1:0]       low_start;
  logic [1:0]       lookup_yield;
  logic [1:0]       walker_turn;

  // While the lookup yields a bank or the walkers have their turn on it, a
  // reference write that meets the lookup goes straight to the bank instead
  // of the hold.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fe_wants[b] = fe_req & (fe_id[0] == b[0]) & ~lookup_yield[b] & ~walker_turn[b];
      bc_wants[b] = bc_link_req & (bc_link_id[0] == b[0]) & ~walker_turn[b];
      ref_defer[b]  = ref_write[b] & fe_wants[b] & ~hold_valid[b];
      ref_now[b]    = ref_write[b] & ~ref_defer[b];
      hold_write[b] = hold_valid[b] & ~ref_write[b] & ~mresv_valid[b] & ~fe_wants[b]
                    & ~bist_sel & ~init_active;
      reserved[b]   = mresv_valid[b] | ref_now[b];
      // A reference write, a full hold or the lookup each take the bank in this
      // cycle, so their flags stand in for the finer decisions above.
      high_use[b]   = init_active | mresv_valid[b] | ref_write[b] | fe_wants[b] | hold_valid[b]
                    | bc_wants[b] | (mreq_valid[b] & ~walker_turn[b]);
      high_sel[b] = ~bist_sel & high_use[b];

      // The same users with the lookup taken from its possible banks, which
      // come from flip-flops, so that walkers learn early whether they may go
      high_early[b] = init_active | mresv_valid[b] | ref_write[b] | hold_valid[b]
                    | (((fe_banks[b] & ~lookup_yield[b]) | bc_link_banks[b] | mreq_valid[b]) & ~walker_turn[b]);

      if (init_active) begin
        high_addr[b]  = init_addr;
        high_we[b]    = 1'b1;
        high_wdata[b] = '0;
      end else if (ref_now[b]) begin
        high_addr[b]  = read_id[b][8:1];
        high_we[b]    = 1'b1;
        high_wdata[b] = {link_rdata[b][63:62], ref_value[b], link_rdata[b][28:0]};
      end else if (mresv_valid[b]) begin
        high_addr[b]  = mresv_addr[b];
        high_we[b]    = 1'b1;
        high_wdata[b] = mresv_prev[b]
                      ? {link_rdata[b][63:29], mresv_value[b], link_rdata[b][18:0]}
                      : {link_rdata[b][63:19], mresv_value[b], link_rdata[b][8:0]};
      end else if (fe_wants[b]) begin
        high_addr[b]  = fe_id[8:1];
        high_we[b]    = 1'b0;
        high_wdata[b] = mreq_wdata[b];
      end else if (hold_write[b]) begin
        high_addr[b]  = hold_addr[b];
        high_we[b]    = 1'b1;
        high_wdata[b] = hold_word[b];
      end else if (bc_wants[b]) begin
        high_addr[b]  = bc_link_id[8:1];
        high_we[b]    = 1'b0;
        high_wdata[b] = mreq_wdata[b];
      end else begin
        high_addr[b]  = mreq_addr[b];
        high_we[b]    = mreq_we[b];
        high_wdata[b] = mreq_wdata[b];
      end

      chase_allowed[b] = owner_valid[b] & walk_room & ~bist_sel & ~init_active;

      low_walker_valid[b] = 1'b0;
      low_walker[b]       = '0;
      for (int w = Walkers - 1; w >= 0; w--) begin
        if (wk_link_req[w] & (wk_link_ptr[w][0] == b[0]) & walk_room) begin
          low_walker_valid[b] = 1'b1;
          low_walker[b]       = WalkerBits'(w);
        end
      end
      low_start[b] = start_req[b] & walk_room;
      low_use[b]   = ~bist_sel & ~init_active & (low_walker_valid[b] | low_start[b]);
      low_addr[b]  = low_walker_valid[b] ? wk_link_ptr[low_walker[b]][8:1] : start_ptr[b][8:1];
    end
  end

  assign fe_gnt = fe_req & ~bist_sel & ~init_active & ~reserved[fe_id[0]] & ~lookup_yield[fe_id[0]]
                & ~walker_turn[fe_id[0]];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mreq_gnt[b] = mreq_valid[b] & ~bist_sel & ~init_active & ~reserved[b] & ~fe_wants[b]
                  & ~hold_write[b] & ~bc_wants[b] & ~walker_turn[b];
    end
  end

  assign bc_link_gnt = bc_link_req & ~bist_sel & ~init_active & ~reserved[bc_link_id[0]]
                     & ~fe_wants[bc_link_id[0]] & ~hold_write[bc_link_id[0]] & ~walker_turn[bc_link_id[0]];

  // ---- Deferred reference writes ---------------------------------------------
  // A reference write that meets a front-end lookup on its bank waits in a
  // one-word hold, so that in-cell updates keep their bank every cycle. No
  // cell counts as walked while a hold is full, so no operation can reach the
  // centre's word before the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
      hold_addr  <= '0;
      hold_word  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ref_defer[b]) begin
          hold_valid[b] <= 1'b1;
          hold_addr[b]  <= read_id[b][8:1];
          hold_word[b]  <= {link_rdata[b][63:62], ref_value[b], link_rdata[b][28:0]};
        end else if (hold_write[b]) begin
          hold_valid[b] <= 1'b0;
        end
      end
    end
  end

  assign ref_busy = |hold_valid;

  // ---- Pointer loop ----------------------------------------------------------
  // A walker's next pointer goes from a bank's read data to a bank's address in
  // the same cycle. The registered requesters and the MBIST address meet in
  // one AND-OR mux off the loop, and nsu_link_select adds the two fetched
  // pointers as two more legs, selected by their bank bits and null flags.
  logic            chase_first;
  logic [1:0]      fetched_bank;
  logic [1:0]      fetched_null;
  logic [1:0][7:0] fetched_addr;
  logic [1:0][1:0] chase_open;
  logic [1:0][1:0] chase_sel;
  logic [1:0]      chase_take;
  logic [1:0]      low_open;
  logic [1:0]      low_sel;
  logic [1:0]      settled_use;
  logic [1:0][7:0] settled_addr;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fetched_bank[k] = link_rdata[k][9];
      fetched_null[k] = link_rdata[k][18];
      fetched_addr[k] = link_rdata[k][17:10];
    end
    for (int b = 0; b < 2; b++) begin
      chase_open[b][0] = chase_allowed[0] & ~high_early[b];
      chase_open[b][1] = chase_allowed[1] & ~high_early[b];
      low_open[b]      = low_use[b] & ~high_use[b];
      settled_use[b]   = high_sel[b] | low_open[b];
      settled_addr[b]  = ({8{bist_sel}}    & bist_link_addr)
                       | ({8{high_sel[b]}} & high_addr[b])
                       | ({8{low_open[b]}} & low_addr[b]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_select
    nsu_link_select #(
      .Bank         (b[0])
    ) u_select (
      .fetched_bank (fetched_bank),
      .fetched_null (fetched_null),
      .fetched_addr (fetched_addr),
      .chase_open   (chase_open[b]),
      .chase_first  (chase_first),
      .settled_use  (settled_use[b]),
      .settled_addr (settled_addr[b]),
      .link_addr    (link_addr[b]),
      .link_ce      (link_ce[b]),
      .chase_sel    (chase_sel[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      chase_take[b] = chase_sel[b][0] | chase_sel[b][1];
      low_sel[b]    = low_open[b] & ~chase_take[b];
      link_we[b]    = high_sel[b] & high_we[b];
      link_wdata[b] = high_wdata[b];
    end
  end

  // ---- Owner registers -------------------------------------------------------
  logic [1:0]                 next_owner_valid;
  logic [1:0][WalkerBits-1:0] next_owner;
  logic [1:0][IdBits-1:0]     next_read_id;
  logic [1:0]                 next_centre;
  logic [1:0][1:0]            next_slot;

  // Each entry that can be read next is compared with the centres in
  // parallel with the grant, which then selects one of the results.
  function automatic logic [2:0] centre_match(input logic [IdBits-1:0] entry,
                                              input logic [3:0] valid,
                                              input logic [3:0][IdBits-1:0] ids);
    logic [2:0] result;
    result = '0;
    for (int c = 0; c < 4; c++) begin
      if (valid[c] & (ids[c] == entry)) begin
        result = {1'b1, 2'(c)};
      end
    end
    return result;
  endfunction

  logic [1:0][2:0] fetched_match;
  logic [1:0][2:0] low_match;
  logic [1:0][2:0] next_match;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fetched_match[k] = centre_match(link_rdata[k][17:9], centre_valid, centre_id);
    end
    for (int b = 0; b < 2; b++) begin
      low_match[b]   = centre_match(wk_link_ptr[low_walker[b]][IdBits-1:0], centre_valid, centre_id);
    end
  end

  // The four ways a bank can be read by a walker exclude each other, so the
  // registers take an AND-OR of them rather than a priority chain.
  logic [1:0] take_low;
  logic [1:0] take_start;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      take_low[b]         = low_sel[b] & low_walker_valid[b];
      take_start[b]       = start_gnt[b];
      next_owner_valid[b] = chase_take[b] | take_low[b] | take_start[b];
      next_owner[b]       = ({WalkerBits{chase_sel[b][0]}} & owner[0])
                          | ({WalkerBits{chase_sel[b][1]}} & owner[1])
                          | ({WalkerBits{take_low[b]}}     & low_walker[b])
                          | ({WalkerBits{take_start[b]}}   & start_walker[b]);
      next_read_id[b]     = ({IdBits{chase_sel[b][0]}} & link_rdata[0][17:9])
                          | ({IdBits{chase_sel[b][1]}} & link_rdata[1][17:9])
                          | ({IdBits{take_low[b]}}     & wk_link_ptr[low_walker[b]][IdBits-1:0])
                          | ({IdBits{take_start[b]}}   & start_ptr[b][IdBits-1:0]);
      next_match[b]       = ({3{chase_sel[b][0]}} & fetched_match[0])
                          | ({3{chase_sel[b][1]}} & fetched_match[1])
                          | ({3{take_low[b]}}     & low_match[b])
                          | ({3{take_start[b]}}   & start_match[b]);
      next_centre[b]      = next_match[b][2];
      next_slot[b]        = next_match[b][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_valid <= '0;
      owner       <= '0;
      read_id     <= '0;
      read_centre <= '0;
      read_slot   <= '0;
    end else begin
      owner_valid <= next_owner_valid;
      owner       <= next_owner;
      read_id     <= next_read_id;
      read_centre <= next_centre;
      read_slot   <= next_slot;
    end
  end

  // Source 0 wins a tie on even cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      chase_first <= 1'b1;
    end else begin
      chase_first <= ~chase_first;
    end
  end

  // ---- Walker grants ---------------------------------------------------------
  // A walker already on a list goes before the start of a new list.
  assign start_gnt = low_sel & ~low_walker_valid & low_start;

  always_comb begin
    for (int w = 0; w < Walkers; w++) begin
      wk_link_gnt[w]  = 1'b0;
      wk_chase_gnt[w] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (low_sel[b] & low_walker_valid[b] & (low_walker[b] == WalkerBits'(w))) begin
          wk_link_gnt[w] = 1'b1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (owner_valid[k] & (owner[k] == WalkerBits'(w)) & (chase_sel[0][k] | chase_sel[1][k])) begin
          wk_chase_gnt[w] = 1'b1;
        end
      end
    end
  end

  // ---- Lookup yield ----------------------------------------------------------
  // A stream of lookups on one bank would keep every requester below the
  // lookup off it. After YieldAfter lookup grants in a row while one of them
  // waits, the lookup is refused the bank until one of them is granted it.
  // The flag is a flip-flop and enters only the terms above that are off the
  // pointer loop.
  localparam int YieldAfter = 32;
  localparam int YieldBits  = $clog2(YieldAfter);

  logic [1:0]                lower_waits;
  logic [1:0]                lower_granted;
  logic [1:0]                lookup_took;
  logic [1:0][YieldBits-1:0] yield_count;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lower_waits[b]   = hold_valid[b] | bc_wants[b] | mreq_valid[b] | low_use[b];
      lower_granted[b] = hold_write[b] | (bc_link_gnt & (bc_link_id[0] == b[0])) | mreq_gnt[b]
                       | take_low[b] | take_start[b] | chase_take[b];
      lookup_took[b]   = fe_gnt & (fe_id[0] == b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      yield_count  <= '0;
      lookup_yield <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (lower_granted[b] | ~lower_waits[b]) begin
          yield_count[b]  <= '0;
          lookup_yield[b] <= 1'b0;
        end else if (lookup_took[b]) begin
          yield_count[b] <= yield_count[b] + YieldBits'(1);
          if (yield_count[b] == YieldBits'(YieldAfter - 1)) begin
            lookup_yield[b] <= 1'b1;
          end
        end
      end
    end
  end

  // ---- Walker turn -----------------------------------------------------------
  // Manager accesses mixed with lookups can hold a bank in every cycle, and
  // each manager grant clears the yield count above. After WalkerTurnAfter
  // cycles in which the walkers wait for a bank and read nothing from it, the
  // lookup, the batch formation read and the manager are refused that bank
  // until a walker reads it. Like the yield flag, the turn enters only the
  // terms off the pointer loop.
  localparam int WalkerTurnAfter = 32;
  localparam int TurnBits        = $clog2(WalkerTurnAfter);

  logic [1:0]               walker_granted;
  logic [1:0][TurnBits-1:0] turn_count;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      walker_granted[b] = take_low[b] | take_start[b] | chase_take[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_count  <= '0;
      walker_turn <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (walker_granted[b] | ~low_use[b]) begin
          turn_count[b]  <= '0;
          walker_turn[b] <= 1'b0;
        end else begin
          turn_count[b] <= turn_count[b] + TurnBits'(1);
          if (turn_count[b] == TurnBits'(WalkerTurnAfter - 1)) begin
            walker_turn[b] <= 1'b1;
          end
        end
      end
    end
  end

  // ---- Head bank -------------------------------------------------------------
  // Order: sweep, the manager's reserved write, batch control, walk, manager
  logic head_free;

  always_comb begin
    head_free     = ~bist_sel & ~init_active & ~mhead_resv_valid;
    bc_head_gnt   = head_free & bc_head_req;
    walk_head_gnt = head_free & ~bc_head_req & walk_head_req;
    mhead_gnt     = head_free & ~bc_head_req & ~walk_head_req & mhead_valid;

    head_wdata = '0;
    if (init_active) begin
      head_ce               = 1'b1;
      head_we               = 1'b1;
      head_addr             = init_addr;
      head_wdata[PtrBits-1:0] = NullPtr;
    end else if (mhead_resv_valid) begin
      head_ce               = 1'b1;
      head_we               = 1'b1;
      head_addr             = mhead_resv_addr;
      head_wdata[PtrBits-1:0] = mhead_resv_wdata;
    end else if (bc_head_req) begin
      head_ce               = 1'b1;
      head_we               = 1'b0;
      head_addr             = bc_head_cell;
    end else if (walk_head_req) begin
      head_ce               = 1'b1;
      head_we               = 1'b0;
      head_addr             = walk_head_cell;
    end else begin
      head_ce               = mhead_valid;
      head_we               = mhead_we;
      head_addr             = mhead_addr;
      head_wdata[PtrBits-1:0] = mhead_wdata;
    end
    if (bist_sel) begin
      head_ce = 1'b0;
      head_we = 1'b0;
    end
  end

endmodule
