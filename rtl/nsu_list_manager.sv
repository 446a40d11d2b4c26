// =============================================================================
// nsu_list_manager.sv : delete and insert on the per-cell lists
// =============================================================================
module nsu_list_manager
  import nsu_pkg::*;
#(
  parameter int Entries = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  // new operation, staged here and placed with the table's entry one cycle later
  input  logic                         alloc_valid,
  input  logic                         place_valid,
  input  logic [$clog2(Entries)-1:0]   place_index,
  input  logic [IdBits-1:0]            alloc_id,
  input  logic                         alloc_has_old,
  input  logic                         alloc_has_new,
  input  logic [CellBits-1:0]          alloc_old,
  input  logic [CellBits-1:0]          alloc_new,
  input  logic [PtrBits-1:0]           alloc_prev,
  input  logic [PtrBits-1:0]           alloc_next,
  input  logic [3*RefBits-1:0]         alloc_ref,
  input  logic                         alloc_stale,
  input  logic [Entries-1:0]           entry_valid,
  input  logic [Entries-1:0]           entry_ready,
  output logic [Entries-1:0]           retire,
  // departure descriptors
  output logic                         dep_space,
  output logic                         depq_valid,
  input  logic                         depq_ready,
  output logic [IdBits-1:0]            depq_id,
  // link banks
  output logic [1:0]                   lreq_valid,
  output logic [1:0]                   lreq_we,
  output logic [1:0][7:0]              lreq_addr,
  output logic [1:0][63:0]             lreq_wdata,
  input  logic [1:0]                   lreq_gnt,
  output logic [1:0]                   lresv_valid,
  output logic [1:0]                   lresv_prev,
  output logic [1:0][PtrBits-1:0]      lresv_value,
  output logic [1:0][7:0]              lresv_addr,
  input  logic [1:0][63:0]             link_rdata,
  // head bank
  output logic                         hreq_valid,
  output logic                         hreq_we,
  output logic [CellBits-1:0]          hreq_addr,
  output logic [PtrBits-1:0]           hreq_wdata,
  input  logic                         hreq_gnt,
  output logic                         hresv_valid,
  output logic [CellBits-1:0]          hresv_addr,
  output logic [PtrBits-1:0]           hresv_wdata,
  input  logic [PtrBits-1:0]           head_rdata
);

  localparam int IndexBits = $clog2(Entries);
  localparam int DepDepth  = 8;

  // Link steps in issue priority within one entry
  localparam int StepReread = 0;   // read the particle's own entry again
  localparam int StepPrev   = 1;   // old prev: next := old next
  localparam int StepNext   = 2;   // old next: prev := old prev
  localparam int StepHead   = 3;   // new cell's former head: prev := particle
  localparam int StepOwn    = 4;   // particle's own entry
  localparam int LinkSteps  = 5;

  // Head steps
  localparam int StepOldHead = 0;  // old cell's head := old next
  localparam int StepNewHead = 1;  // read new cell's head, then write the particle

  typedef logic [LinkSteps-1:0] link_steps_t;

  // ---- Entry payload ---------------------------------------------------------
  logic [Entries-1:0][IdBits-1:0]    id;
  logic [Entries-1:0]                has_old;
  logic [Entries-1:0]                has_new;
  logic [Entries-1:0][CellBits-1:0]  old_cell;
  logic [Entries-1:0][CellBits-1:0]  new_cell;
  logic [Entries-1:0][PtrBits-1:0]   prev_ptr;
  logic [Entries-1:0][PtrBits-1:0]   next_ptr;
  logic [Entries-1:0][PtrBits-1:0]   head_ptr;
  logic [Entries-1:0][3*RefBits-1:0] ref_pos;

  // Pending and issued steps
  link_steps_t [Entries-1:0]         link_pending;
  link_steps_t [Entries-1:0]         link_issued;
  logic [Entries-1:0][1:0]           head_pending;
  logic [Entries-1:0][1:0]           head_issued;

  // Link requests, reservations and captures per bank
  logic [1:0][IndexBits-1:0]         lreq_entry;
  logic [1:0][2:0]                   lreq_step;
  logic [1:0][IndexBits-1:0]         lresv_entry;
  logic [1:0][2:0]                   lresv_step;
  logic [1:0]                        capture_valid;
  logic [1:0][IndexBits-1:0]         capture_entry;

  // Head request and reservation
  logic [IndexBits-1:0]              hreq_entry;
  logic                              hreq_step;
  logic [IndexBits-1:0]              hresv_entry;

  // ---- Own word --------------------------------------------------------------
  function automatic logic [63:0] own_word(input logic                  present,
                                           input logic [CellBits-1:0]   cell_index,
                                           input logic [PtrBits-1:0]    next_link,
                                           input logic [3*RefBits-1:0]  coarse);
    link_word_t word;
    word          = '0;
    word.present  = present;
    word.cell_idx = cell_index;
    word.next     = next_link;
    word.prev     = NullPtr;
    {word.rz, word.ry, word.rx} = coarse;
    return present ? word : '0;
  endfunction

  // ---- Step selection --------------------------------------------------------
  link_steps_t [1:0][Entries-1:0] link_candidate;
  logic [1:0]                     link_pick_valid;
  logic [1:0][IndexBits-1:0]      link_pick_entry;
  logic [1:0][2:0]                link_pick_step;
  logic [1:0][7:0]                link_pick_addr;
  logic [1:0][Entries-1:0][2:0]   entry_step;
  logic [1:0][Entries-1:0][7:0]   entry_addr;
  logic [1:0]                     link_load;
  logic [1:0][Entries-1:0]        head_candidate;
  logic                           head_pick_valid;
  logic [IndexBits-1:0]           head_pick_entry;
  logic                           head_pick_step;
  logic                           head_load;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < Entries; i++) begin
        link_candidate[b][i] = '0;
        link_candidate[b][i][StepReread] = link_pending[i][StepReread] & (id[i][0] == b[0]);
        link_candidate[b][i][StepPrev]   = link_pending[i][StepPrev]   & (prev_ptr[i][0] == b[0]);
        link_candidate[b][i][StepNext]   = link_pending[i][StepNext]   & (next_ptr[i][0] == b[0]);
        link_candidate[b][i][StepHead]   = link_pending[i][StepHead]   & (head_ptr[i][0] == b[0]);
        link_candidate[b][i][StepOwn]    = link_pending[i][StepOwn]    & (id[i][0] == b[0])
                                         & ~link_pending[i][StepReread]
                                         & ~head_pending[i][StepNewHead];
        link_candidate[b][i] = link_candidate[b][i] & ~link_issued[i];
      end
    end
  end

  // Each entry's step and address are chosen in parallel with the choice of
  // the entry, which alone looks at whether the entry is ready.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < Entries; i++) begin
        entry_step[b][i] = '0;
        for (int k = LinkSteps - 1; k >= 0; k--) begin
          if (link_candidate[b][i][k]) begin
            entry_step[b][i] = 3'(k);
          end
        end
        case (entry_step[b][i])
          3'(StepPrev): entry_addr[b][i] = prev_ptr[i][8:1];
          3'(StepNext): entry_addr[b][i] = next_ptr[i][8:1];
          3'(StepHead): entry_addr[b][i] = head_ptr[i][8:1];
          default:      entry_addr[b][i] = id[i][8:1];
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      link_pick_valid[b] = 1'b0;
      link_pick_entry[b] = '0;
      for (int i = Entries - 1; i >= 0; i--) begin
        if (entry_ready[i] & (|link_candidate[b][i])) begin
          link_pick_valid[b] = 1'b1;
          link_pick_entry[b] = IndexBits'(i);
        end
      end
      link_pick_step[b] = entry_step[b][link_pick_entry[b]];
      link_pick_addr[b] = entry_addr[b][link_pick_entry[b]];
      link_load[b]      = ~lreq_valid[b] | lreq_gnt[b];
    end
  end

  always_comb begin
    head_pick_valid = 1'b0;
    head_pick_entry = '0;
    head_pick_step  = 1'b0;
    for (int i = 0; i < Entries; i++) begin
      head_candidate[0][i] = head_pending[i][StepOldHead] & ~head_issued[i][StepOldHead] & entry_ready[i];
      head_candidate[1][i] = head_pending[i][StepNewHead] & ~head_issued[i][StepNewHead] & entry_ready[i];
    end
    for (int i = Entries - 1; i >= 0; i--) begin
      if (head_candidate[0][i] | head_candidate[1][i]) begin
        head_pick_valid = 1'b1;
        head_pick_entry = IndexBits'(i);
        head_pick_step  = head_candidate[1][i];
      end
    end
    head_load = ~hreq_valid | hreq_gnt;
  end

  // ---- Request registers -----------------------------------------------------
  // The own word is built from the entry while the request is presented, so
  // it needs no register of its own.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lreq_wdata[b] = own_word(has_new[lreq_entry[b]],
                               new_cell[lreq_entry[b]],
                               head_ptr[lreq_entry[b]],
                               ref_pos[lreq_entry[b]]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lreq_valid  <= '0;
      lreq_we     <= '0;
      lreq_addr   <= '0;
      lreq_entry  <= '0;
      lreq_step   <= '0;
      hreq_valid  <= 1'b0;
      hreq_we     <= 1'b0;
      hreq_addr   <= '0;
      hreq_wdata  <= '0;
      hreq_entry  <= '0;
      hreq_step   <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (link_load[b]) begin
          lreq_valid[b] <= link_pick_valid[b];
          lreq_entry[b] <= link_pick_entry[b];
          lreq_step[b]  <= link_pick_step[b];
          lreq_we[b]    <= (link_pick_step[b] == 3'(StepOwn));
          lreq_addr[b]  <= link_pick_addr[b];
        end
      end
      if (head_load) begin
        hreq_valid <= head_pick_valid;
        hreq_entry <= head_pick_entry;
        hreq_step  <= head_pick_step;
        hreq_we    <= ~head_pick_step;
        hreq_addr  <= head_pick_step ? new_cell[head_pick_entry] : old_cell[head_pick_entry];
        hreq_wdata <= next_ptr[head_pick_entry];
      end
    end
  end

  // ---- Reservations and captures ---------------------------------------------
  // A granted read-modify-write reserves its bank for the next cycle, when the
  // arbiter writes the word just read back with one pointer replaced.
  always_ff @(posedge clk) begin
    if (rst) begin
      lresv_valid   <= '0;
      lresv_prev    <= '0;
      lresv_value   <= '0;
      lresv_addr    <= '0;
      lresv_entry   <= '0;
      lresv_step    <= '0;
      capture_valid <= '0;
      capture_entry <= '0;
      hresv_valid   <= 1'b0;
      hresv_addr    <= '0;
      hresv_wdata   <= '0;
      hresv_entry   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        lresv_valid[b]   <= lreq_valid[b] & lreq_gnt[b] & ~lreq_we[b] & (lreq_step[b] != 3'(StepReread));
        lresv_entry[b]   <= lreq_entry[b];
        lresv_step[b]    <= lreq_step[b];
        lresv_addr[b]    <= lreq_addr[b];
        lresv_prev[b]    <= (lreq_step[b] != 3'(StepPrev));
        case (lreq_step[b])
          3'(StepPrev): lresv_value[b] <= next_ptr[lreq_entry[b]];
          3'(StepNext): lresv_value[b] <= prev_ptr[lreq_entry[b]];
          default:      lresv_value[b] <= ptr_of(id[lreq_entry[b]]);
        endcase
        capture_valid[b] <= lreq_valid[b] & lreq_gnt[b] & (lreq_step[b] == 3'(StepReread));
        capture_entry[b] <= lreq_entry[b];
      end
      hresv_valid <= hreq_valid & hreq_gnt & hreq_step;
      hresv_entry <= hreq_entry;
      hresv_addr  <= hreq_addr;
      hresv_wdata <= ptr_of(id[hreq_entry]);
    end
  end

  // ---- Entry state -----------------------------------------------------------
  logic [Entries-1:0] alloc_onehot;
  logic [Entries-1:0] done;
  logic [Entries-1:0] departing;
  logic [Entries-1:0] dep_retire;

  assign alloc_onehot = place_valid ? (Entries'(1) << place_index) : '0;

  logic [IdBits-1:0]          stage_id;
  logic                       stage_has_old;
  logic                       stage_has_new;
  logic [CellBits-1:0]        stage_old;
  logic [CellBits-1:0]        stage_new;
  logic [PtrBits-1:0]         stage_prev;
  logic [PtrBits-1:0]         stage_next;
  logic [3*RefBits-1:0]       stage_ref;
  logic                       stage_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_id      <= '0;
      stage_has_old <= 1'b0;
      stage_has_new <= 1'b0;
      stage_old     <= '0;
      stage_new     <= '0;
      stage_prev    <= '0;
      stage_next    <= '0;
      stage_ref     <= '0;
      stage_stale   <= 1'b0;
    end else if (alloc_valid) begin
      stage_id      <= alloc_id;
      stage_has_old <= alloc_has_old;
      stage_has_new <= alloc_has_new;
      stage_old     <= alloc_old;
      stage_new     <= alloc_new;
      stage_prev    <= alloc_prev;
      stage_next    <= alloc_next;
      stage_ref     <= alloc_ref;
      stage_stale   <= alloc_stale;
    end
  end

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      done[i]      = entry_valid[i] & ~|link_pending[i] & ~|head_pending[i];
      departing[i] = has_old[i] & ~has_new[i];
    end
  end

  // One departure leaves per cycle, so the descriptor queue takes one push
  always_comb begin
    dep_retire = '0;
    for (int i = Entries - 1; i >= 0; i--) begin
      if (done[i] & departing[i]) begin
        dep_retire = Entries'(1) << i;
      end
    end
  end

  assign retire = (done & ~departing) | dep_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      id           <= '0;
      has_old      <= '0;
      has_new      <= '0;
      old_cell     <= '0;
      new_cell     <= '0;
      prev_ptr     <= '0;
      next_ptr     <= '0;
      head_ptr     <= '0;
      ref_pos      <= '0;
      link_pending <= '0;
      link_issued  <= '0;
      head_pending <= '0;
      head_issued  <= '0;
    end else begin
      // issue
      for (int b = 0; b < 2; b++) begin
        if (link_load[b] & link_pick_valid[b]) begin
          link_issued[link_pick_entry[b]][link_pick_step[b]] <= 1'b1;
        end
      end
      if (head_load & head_pick_valid) begin
        head_issued[head_pick_entry][head_pick_step] <= 1'b1;
      end

      // own-word and old-head writes complete on their grant
      for (int b = 0; b < 2; b++) begin
        if (lreq_valid[b] & lreq_gnt[b] & lreq_we[b]) begin
          link_pending[lreq_entry[b]][StepOwn] <= 1'b0;
          link_issued[lreq_entry[b]][StepOwn]  <= 1'b0;
        end
      end
      if (hreq_valid & hreq_gnt & ~hreq_step) begin
        head_pending[hreq_entry][StepOldHead] <= 1'b0;
        head_issued[hreq_entry][StepOldHead]  <= 1'b0;
      end

      // read-modify-writes complete on their reserved write
      for (int b = 0; b < 2; b++) begin
        if (lresv_valid[b]) begin
          link_pending[lresv_entry[b]][lresv_step[b]] <= 1'b0;
          link_issued[lresv_entry[b]][lresv_step[b]]  <= 1'b0;
        end
      end

      // fresh pointers after a second read of the particle's entry
      for (int b = 0; b < 2; b++) begin
        if (capture_valid[b]) begin
          prev_ptr[capture_entry[b]] <= link_rdata[b][28:19];
          next_ptr[capture_entry[b]] <= link_rdata[b][18:9];
          if (has_new[capture_entry[b]]) begin
            ref_pos[capture_entry[b]] <= link_rdata[b][61:29];
          end
          link_pending[capture_entry[b]][StepReread] <= 1'b0;
          link_issued[capture_entry[b]][StepReread]  <= 1'b0;
          link_pending[capture_entry[b]][StepPrev]   <= ~ptr_is_null(link_rdata[b][28:19]);
          link_pending[capture_entry[b]][StepNext]   <= ~ptr_is_null(link_rdata[b][18:9]);
          head_pending[capture_entry[b]][StepOldHead] <= ptr_is_null(link_rdata[b][28:19]);
        end
      end

      // former head of the new cell
      if (hresv_valid) begin
        head_ptr[hresv_entry]                  <= head_rdata;
        head_pending[hresv_entry][StepNewHead] <= 1'b0;
        head_issued[hresv_entry][StepNewHead]  <= 1'b0;
        link_pending[hresv_entry][StepHead]    <= ~ptr_is_null(head_rdata);
      end

      // allocation
      for (int i = 0; i < Entries; i++) begin
        if (alloc_onehot[i]) begin
          id[i]       <= stage_id;
          has_old[i]  <= stage_has_old;
          has_new[i]  <= stage_has_new;
          old_cell[i] <= stage_old;
          new_cell[i] <= stage_new;
          prev_ptr[i] <= stage_prev;
          next_ptr[i] <= stage_next;
          head_ptr[i] <= NullPtr;
          ref_pos[i]  <= stage_ref;
          link_issued[i]  <= '0;
          head_issued[i]  <= '0;
          link_pending[i][StepReread] <= stage_has_old & stage_stale;
          link_pending[i][StepPrev]   <= stage_has_old & ~stage_stale & ~ptr_is_null(stage_prev);
          link_pending[i][StepNext]   <= stage_has_old & ~stage_stale & ~ptr_is_null(stage_next);
          link_pending[i][StepHead]   <= 1'b0;
          link_pending[i][StepOwn]    <= 1'b1;
          head_pending[i][StepOldHead] <= stage_has_old & ~stage_stale & ptr_is_null(stage_prev);
          head_pending[i][StepNewHead] <= stage_has_new;
        end
      end
    end
  end

  // ---- Departure descriptors -------------------------------------------------
  // A departure reserves its queue slot when it is placed, so that a finished
  // departure never waits to retire.
  logic [DepDepth-1:0][IdBits-1:0] dep_store;
  logic [2:0]                      dep_write_ptr;
  logic [2:0]                      dep_read_ptr;
  logic [3:0]                      dep_fill;
  logic [3:0]                      dep_used;
  logic                            dep_push;
  logic                            dep_pop;
  logic                            dep_reserve;
  logic [IdBits-1:0]               dep_push_id;

  always_comb begin
    dep_push_id = '0;
    for (int i = 0; i < Entries; i++) begin
      if (dep_retire[i]) begin
        dep_push_id = id[i];
      end
    end
  end

  assign dep_push   = |dep_retire;
  assign dep_pop    = depq_valid & depq_ready;
  assign dep_reserve = alloc_valid & alloc_has_old & ~alloc_has_new;
  assign depq_valid = (dep_fill != 4'd0);
  assign depq_id    = dep_store[dep_read_ptr];
  assign dep_space  = (dep_used != 4'(DepDepth));

  always_ff @(posedge clk) begin
    if (rst) begin
      dep_store     <= '0;
      dep_write_ptr <= '0;
      dep_read_ptr  <= '0;
      dep_fill      <= '0;
      dep_used      <= '0;
    end else begin
      if (dep_push) begin
        dep_store[dep_write_ptr] <= dep_push_id;
        dep_write_ptr            <= dep_write_ptr + 3'd1;
      end
      if (dep_pop) begin
        dep_read_ptr <= dep_read_ptr + 3'd1;
      end
      dep_fill <= dep_fill + 4'(dep_push) - 4'(dep_pop);
      dep_used <= dep_used + 4'(dep_reserve) - 4'(dep_pop);
    end
  end

endmodule
