// =============================================================================
// nsu_update_frontend.sv : hash, lookup, drift test and dispatch of updates
// =============================================================================
module nsu_update_frontend
  import nsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  // configuration
  input  logic [4:0]                   cfg_cell_shift,
  input  logic [CoordBits-1:0]         cfg_lo_x,
  input  logic [CoordBits-1:0]         cfg_lo_y,
  input  logic [CoordBits-1:0]         cfg_lo_z,
  input  logic [CoordBits-1:0]         cfg_hi_x,
  input  logic [CoordBits-1:0]         cfg_hi_y,
  input  logic [CoordBits-1:0]         cfg_hi_z,
  input  logic [31:0]                  cfg_drift_limit,
  input  logic                         cfg_changed,
  // updates and arrivals
  input  logic                         upd_valid,
  output logic                         upd_ready,
  input  logic [FlitBits-1:0]          upd_data,
  input  logic                         arr_valid,
  output logic                         arr_ready,
  input  logic [FlitBits-1:0]          arr_data,
  // link lookup
  output logic                         lookup_req,
  output logic [IdBits-1:0]            lookup_id,
  output logic [1:0]                   lookup_banks,
  input  logic                         lookup_gnt,
  input  logic [1:0][63:0]             link_rdata,
  // hazard table
  output logic [IdBits-1:0]            probe_id_a,
  input  logic                         probe_id_a_hit,
  output logic [IdBits-1:0]            probe_id_b,
  input  logic                         probe_id_b_hit,
  output logic [IdBits-1:0]            probe_id_c,
  input  logic                         probe_id_c_hit,
  output logic [CellBits-1:0]          probe_cell_a,
  input  logic                         probe_cell_a_hit,
  output logic [CellBits-1:0]          probe_cell_b,
  input  logic                         probe_cell_b_hit,
  output logic [CellBits-1:0]          probe_cell_c,
  input  logic                         probe_cell_c_hit,
  input  logic                         table_empty,
  output logic                         op_valid,
  input  logic                         op_ready,
  output logic [IdBits-1:0]            op_id,
  output logic                         op_has_old,
  output logic                         op_has_new,
  output logic [CellBits-1:0]          op_old,
  output logic [CellBits-1:0]          op_new,
  output logic [PtrBits-1:0]           op_prev,
  output logic [PtrBits-1:0]           op_next,
  output logic [3*RefBits-1:0]         op_ref,
  output logic                         op_stale,
  input  logic                         dep_space,
  // centres of the batch under way
  input  logic [3:0]                   centre_valid,
  input  logic [3:0][IdBits-1:0]       centre_id,
  // departure flits
  output logic                         dep_valid,
  input  logic                         dep_ready,
  output logic [FlitBits-1:0]          dep_flit,
  // dirty set
  output logic                         mark_valid,
  output logic [IdBits-1:0]            mark_id,
  output logic                         clear_valid,
  output logic [IdBits-1:0]            clear_id,
  // position banks
  output logic [3:0]                   pos_ce,
  output logic [3:0]                   pos_we,
  output logic [3:0][6:0]              pos_addr,
  output logic [3:0][63:0]             pos_wdata,
  input  logic [3:0][63:0]             pos_rdata,
  input  logic                         bc_pos_req,
  input  logic [IdBits-1:0]            bc_pos_id,
  output logic                         bc_pos_gnt,
  // rehash after a configuration change
  input  logic                         batch_idle,
  output logic                         rehash_busy,
  output logic                         idle,
  // status
  output logic [9:0]                   sts_particles,
  output logic [15:0]                  sts_collisions
);

  typedef enum logic [1:0] {
    SourceUpdate,
    SourceArrival,
    SourceRehash
  } source_t;

  typedef enum logic [1:0] {
    RehashIdle,
    RehashDrain,
    RehashSweep,
    RehashFinish
  } rehash_t;

  // ---- Stage registers -------------------------------------------------------
  logic                      f1_valid;
  source_t                   f1_source;
  flit_t                     f1_flit;

  logic                      f2_valid;
  source_t                   f2_source;
  flit_t                     f2_flit;
  logic                      f2_inside;
  logic [CoordBits-1:0]      f2_dx;
  logic [CoordBits-1:0]      f2_dy;
  logic [CoordBits-1:0]      f2_dz;

  // F3 holds two entries, the head (f3) and a spare (f3s), so that a lookup
  // may be issued whenever the spare is empty.
  logic                      f3_valid;
  source_t                   f3_source;
  flit_t                     f3_flit;
  logic                      f3_inside;
  logic [CellBits-1:0]       f3_cell;
  logic                      f3_captured;
  logic [61:0]               f3_word;
  logic                      f3_stale;
  logic                      f3_same;
  logic                      f3_centre;

  logic                      f3s_valid;
  source_t                   f3s_source;
  flit_t                     f3s_flit;
  logic                      f3s_inside;
  logic [CellBits-1:0]       f3s_cell;
  logic                      f3s_captured;
  logic [61:0]               f3s_word;
  logic                      f3s_stale;
  logic                      f3s_same;
  logic                      f3s_centre;

  logic                      f4_valid;
  source_t                   f4_source;
  flit_t                     f4_flit;
  logic                      f4_inside;
  logic [CellBits-1:0]       f4_cell;
  logic                      f4_present;
  logic [CellBits-1:0]       f4_old;
  logic [PtrBits-1:0]        f4_prev;
  logic [PtrBits-1:0]        f4_next;
  logic [3*RefBits-1:0]      f4_ref;
  logic                      f4_stale;
  logic                      f4_same;
  logic                      f4_centre;
  logic                      centre_hit;
  logic                      f4_busy;
  logic                      relook_data;
  logic                      f4_departs;
  logic                      f4_inserts;
  logic                      f4_moves;
  logic                      f4_stays;

  // ---- Stage handshakes ------------------------------------------------------
  logic f1_free;
  logic f1_fire;
  logic f2_free;
  logic f2_fire;
  logic f3_free;
  logic f3_fire;
  logic f4_free;
  logic f4_fire;
  logic f4_ok;
  logic position_hold;
  logic needs_op;
  logic relook_req;

  assign f4_free = ~f4_valid | f4_fire;
  assign f3_fire = f3_valid & f4_free;
  assign f3_free = ~f3s_valid;
  assign f2_fire = f2_valid & f3_free & ~relook_req & lookup_gnt;
  assign f2_free = ~f2_valid | f2_fire;
  assign f1_fire = f1_valid & f2_free;
  assign f1_free = ~f1_valid | f1_fire;
  assign f4_fire = f4_valid & f4_ok;

  // ---- Rehash sweep ----------------------------------------------------------
  // After a configuration change, new inputs stop, the pipeline and the table
  // drain, and every particle's stored position is passed through the
  // pipeline again as a rehash update.
  rehash_t                   rehash_state;
  logic [IdBits-1:0]         rehash_count;
  logic                      rehash_last;
  logic                      rehash_read;
  logic                      rehash_inflight;
  logic [IdBits-1:0]         rehash_inflight_id;
  logic                      rehash_valid;
  flit_t                     rehash_flit;
  logic                      pipe_empty;
  logic                      drift_empty;

  assign rehash_busy = (rehash_state != RehashIdle);
  assign pipe_empty  = ~f1_valid & ~f2_valid & ~f3_valid & ~f3s_valid & ~f4_valid & ~rehash_valid & ~rehash_inflight;
  assign rehash_read = (rehash_state == RehashSweep) & ~rehash_last & ~rehash_inflight & ~rehash_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rehash_state       <= RehashIdle;
      rehash_count       <= '0;
      rehash_last        <= 1'b0;
      rehash_inflight    <= 1'b0;
      rehash_inflight_id <= '0;
      rehash_valid       <= 1'b0;
      rehash_flit        <= '0;
    end else begin
      rehash_inflight    <= rehash_read;
      rehash_inflight_id <= rehash_count;
      if (rehash_read) begin
        rehash_count <= rehash_count + IdBits'(1);
        rehash_last  <= (rehash_count == IdBits'(Particles - 1));
      end
      if (rehash_inflight) begin
        rehash_valid <= 1'b1;
        rehash_flit  <= {pos_rdata[rehash_inflight_id[1:0]][62:0], rehash_inflight_id};
      end else if (rehash_valid & f1_free) begin
        rehash_valid <= 1'b0;
      end

      if (cfg_changed) begin
        rehash_state <= RehashDrain;
        rehash_count <= '0;
        rehash_last  <= 1'b0;
      end else begin
        case (rehash_state)
          RehashDrain: begin
            if (pipe_empty & table_empty & batch_idle) begin
              rehash_state <= RehashSweep;
            end
          end
          RehashSweep: begin
            if (rehash_last & ~rehash_inflight & ~rehash_valid) begin
              rehash_state <= RehashFinish;
            end
          end
          RehashFinish: begin
            if (pipe_empty & drift_empty & table_empty) begin
              rehash_state <= RehashIdle;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---- Input selection -------------------------------------------------------
  logic prefer_arrival;
  logic take_update;
  logic take_arrival;

  always_comb begin
    take_update  = 1'b0;
    take_arrival = 1'b0;
    if (f1_free & ~rehash_valid & ~rehash_busy) begin
      if (arr_valid & (prefer_arrival | ~upd_valid)) begin
        take_arrival = 1'b1;
      end else begin
        take_update = 1'b1;
      end
    end
  end

  assign upd_ready = take_update;
  assign arr_ready = take_arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_arrival <= 1'b0;
      f1_valid       <= 1'b0;
      f1_source      <= SourceUpdate;
      f1_flit        <= '0;
    end else begin
      if (upd_valid & arr_valid & (take_update | take_arrival)) begin
        prefer_arrival <= take_update;
      end
      if (f1_free) begin
        f1_valid <= rehash_valid | (take_update & upd_valid) | take_arrival;
        if (rehash_valid) begin
          f1_source <= SourceRehash;
          f1_flit   <= rehash_flit;
        end else if (take_arrival) begin
          f1_source <= SourceArrival;
          f1_flit   <= arr_data;
        end else begin
          f1_source <= SourceUpdate;
          f1_flit   <= upd_data;
        end
      end
    end
  end

  // ---- F1: domain test and offset --------------------------------------------
  logic f1_inside;

  assign f1_inside = (f1_flit.x >= cfg_lo_x) & (f1_flit.x < cfg_hi_x)
                   & (f1_flit.y >= cfg_lo_y) & (f1_flit.y < cfg_hi_y)
                   & (f1_flit.z >= cfg_lo_z) & (f1_flit.z < cfg_hi_z);

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid  <= 1'b0;
      f2_source <= SourceUpdate;
      f2_flit   <= '0;
      f2_inside <= 1'b0;
      f2_dx     <= '0;
      f2_dy     <= '0;
      f2_dz     <= '0;
    end else if (f2_free) begin
      f2_valid  <= f1_valid;
      f2_source <= f1_source;
      f2_flit   <= f1_flit;
      f2_inside <= f1_inside;
      f2_dx     <= f1_flit.x - cfg_lo_x;
      f2_dy     <= f1_flit.y - cfg_lo_y;
      f2_dz     <= f1_flit.z - cfg_lo_z;
    end
  end

  // ---- F2: cell index and lookup ---------------------------------------------
  // The lookup goes ahead even when the same particle is further on in the
  // pipeline. F3 and F4 note any operation on the particle after the read, and
  // F4 then reads the entry again (see the same-particle rule at F4).
  logic [CoordBits-1:0] shifted_x;
  logic [CoordBits-1:0] shifted_y;
  logic [CoordBits-1:0] shifted_z;
  logic [2:0]           cell_x;
  logic [2:0]           cell_y;
  logic [1:0]           cell_z;

  assign shifted_x = f2_dx >> cfg_cell_shift;
  assign shifted_y = f2_dy >> cfg_cell_shift;
  assign shifted_z = f2_dz >> cfg_cell_shift;
  assign cell_x    = (|shifted_x[CoordBits-1:3]) ? 3'd7 : shifted_x[2:0];
  assign cell_y    = (|shifted_y[CoordBits-1:3]) ? 3'd7 : shifted_y[2:0];
  assign cell_z    = (|shifted_z[CoordBits-1:2]) ? 2'd3 : shifted_z[1:0];

  assign lookup_req = relook_req | (f2_valid & f3_free);
  assign lookup_id  = relook_req ? f4_flit.id : f2_flit.id;

  // Banks that a lookup may want in this cycle, straight from flip-flops. It
  // covers every real request, so walkers kept off these banks never delay one.
  assign lookup_banks[0] = (f2_valid & ~f2_flit.id[0]) | (f4_valid & f4_same & ~f4_flit.id[0]);
  assign lookup_banks[1] = (f2_valid &  f2_flit.id[0]) | (f4_valid & f4_same &  f4_flit.id[0]);

  // ---- F3: entries waiting for F4 --------------------------------------------
  // Each entry reads its link word from the bank in the cycle after its lookup
  // and keeps it from then on. Only the newest entry can still be waiting.
  logic [61:0] f3_entry;
  logic [61:0] f3s_entry;
  logic [CellBits-1:0] new_cell;
  logic        into_spare;

  assign new_cell     = {cell_z, cell_y, cell_x};
  assign f3_entry     = f3_captured  ? f3_word  : link_rdata[f3_flit.id[0]][61:0];
  assign f3s_entry    = f3s_captured ? f3s_word : link_rdata[f3s_flit.id[0]][61:0];
  assign probe_cell_a = f3_entry[8:1];
  assign probe_cell_c = f3s_entry[8:1];
  assign into_spare   = f3_valid & ~f3_fire | f3s_valid;
  assign probe_id_a   = f3_flit.id;
  assign probe_id_c   = f3s_flit.id;

  // An entry that meets a centre of the batch under way may hold the reference
  // from before the centre's reference write. It carries a flag to dispatch,
  // where the flag forces the drift mark.
  function automatic logic is_centre(input logic [IdBits-1:0] entry,
                                     input logic [3:0] valid,
                                     input logic [3:0][IdBits-1:0] ids);
    logic hit;
    hit = 1'b0;
    for (int c = 0; c < 4; c++) begin
      hit = hit | (valid[c] & (ids[c] == entry));
    end
    return hit;
  endfunction

  logic centre_a;
  logic centre_c;

  assign centre_a = is_centre(f3_flit.id, centre_valid, centre_id);
  assign centre_c = is_centre(f3s_flit.id, centre_valid, centre_id);

  // An operation on the same particle dispatched just ahead counts as live
  logic same_ahead_a;
  logic same_ahead_c;

  assign same_ahead_a = f4_fire & needs_op & (f4_flit.id == f3_flit.id);
  assign same_ahead_c = f4_fire & needs_op & (f4_flit.id == f3s_flit.id);

  always_ff @(posedge clk) begin
    if (rst) begin
      f3_valid     <= 1'b0;
      f3_source    <= SourceUpdate;
      f3_flit      <= '0;
      f3_inside    <= 1'b0;
      f3_cell      <= '0;
      f3_captured  <= 1'b0;
      f3_word      <= '0;
      f3_stale     <= 1'b0;
      f3_same      <= 1'b0;
      f3_centre    <= 1'b0;
      f3s_valid    <= 1'b0;
      f3s_source   <= SourceUpdate;
      f3s_flit     <= '0;
      f3s_inside   <= 1'b0;
      f3s_cell     <= '0;
      f3s_captured <= 1'b0;
      f3s_word     <= '0;
      f3s_stale    <= 1'b0;
      f3s_same     <= 1'b0;
      f3s_centre   <= 1'b0;
    end else begin
      // head entry
      if (~f3_valid | f3_fire) begin
        if (f3s_valid) begin
          f3_valid    <= 1'b1;
          f3_source   <= f3s_source;
          f3_flit     <= f3s_flit;
          f3_inside   <= f3s_inside;
          f3_cell     <= f3s_cell;
          f3_captured <= 1'b1;
          f3_word     <= f3s_entry;
          f3_stale    <= f3s_stale | probe_cell_c_hit;
          f3_same     <= f3s_same | probe_id_c_hit | same_ahead_c;
          f3_centre   <= f3s_centre | centre_c;
        end else begin
          f3_valid    <= f2_fire;
          f3_source   <= f2_source;
          f3_flit     <= f2_flit;
          f3_inside   <= f2_inside;
          f3_cell     <= new_cell;
          f3_captured <= 1'b0;
          f3_stale    <= 1'b0;
          f3_same     <= 1'b0;
          f3_centre   <= 1'b0;
        end
      end else begin
        f3_captured <= 1'b1;
        f3_word     <= f3_entry;
        f3_stale    <= f3_stale | probe_cell_a_hit;
        f3_same     <= f3_same | probe_id_a_hit | same_ahead_a;
        f3_centre   <= f3_centre | centre_a;
      end

      // spare entry
      if (f2_fire & into_spare) begin
        f3s_valid    <= 1'b1;
        f3s_source   <= f2_source;
        f3s_flit     <= f2_flit;
        f3s_inside   <= f2_inside;
        f3s_cell     <= new_cell;
        f3s_captured <= 1'b0;
        f3s_stale    <= 1'b0;
        f3s_same     <= 1'b0;
        f3s_centre   <= 1'b0;
      end else if (f3s_valid & (~f3_valid | f3_fire)) begin
        f3s_valid    <= 1'b0;
      end else begin
        f3s_captured <= 1'b1;
        f3s_word     <= f3s_entry;
        f3s_stale    <= f3s_stale | probe_cell_c_hit;
        f3s_same     <= f3s_same | probe_id_c_hit | same_ahead_c;
        f3s_centre   <= f3s_centre | centre_c;
      end
    end
  end

  // ---- F3: link entry and classification -------------------------------------
  // The lookup's pointers are stale if any operation touching the particle's
  // cell, or the held neighbourhood, was live at any cycle after the read.
  // The update is classified on its way into F4, so that the dispatch
  // decision starts from flip-flops.
  //
  // Same-particle rule: an entry whose particle had an operation live in any
  // cycle after its lookup waits in F4 until the table holds none, then reads
  // its link entry again and is classified again. An in-cell update ahead
  // leaves the entry alone, so streams of in-cell updates never wait.
  logic [61:0] relook_word;

  assign relook_word  = link_rdata[f4_flit.id[0]][61:0];
  assign probe_id_b   = f4_flit.id;
  assign relook_req   = f4_valid & f4_same & ~f4_busy & ~relook_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      f4_valid  <= 1'b0;
      f4_source <= SourceUpdate;
      f4_flit   <= '0;
      f4_inside <= 1'b0;
      f4_cell    <= '0;
      f4_present <= 1'b0;
      f4_old     <= '0;
      f4_prev    <= '0;
      f4_next    <= '0;
      f4_ref     <= '0;
      f4_stale   <= 1'b0;
      f4_departs <= 1'b0;
      f4_inserts <= 1'b0;
      f4_moves   <= 1'b0;
      f4_stays   <= 1'b0;
      f4_same    <= 1'b0;
      f4_centre  <= 1'b0;
    end else if (f4_free) begin
      f4_valid  <= f3_fire;
      f4_source <= f3_source;
      f4_flit   <= f3_flit;
      f4_inside <= f3_inside;
      f4_cell    <= f3_cell;
      f4_present <= f3_entry[0];
      f4_old     <= f3_entry[8:1];
      f4_next    <= f3_entry[18:9];
      f4_prev    <= f3_entry[28:19];
      f4_ref     <= f3_entry[61:29];
      f4_stale   <= f3_stale | probe_cell_a_hit;
      f4_departs <= f3_entry[0] & ~f3_inside;
      f4_inserts <= ~f3_entry[0] & f3_inside & (f3_source != SourceRehash);
      f4_moves   <= f3_entry[0] & f3_inside & (f3_cell != f3_entry[8:1]);
      f4_stays   <= f3_entry[0] & f3_inside & (f3_cell == f3_entry[8:1]);
      f4_same    <= f3_same | probe_id_a_hit | same_ahead_a;
      f4_centre  <= f3_centre | centre_a;
    end else if (relook_data) begin
      f4_present <= relook_word[0];
      f4_old     <= relook_word[8:1];
      f4_next    <= relook_word[18:9];
      f4_prev    <= relook_word[28:19];
      f4_ref     <= relook_word[61:29];
      f4_stale   <= probe_cell_b_hit;
      f4_departs <= relook_word[0] & ~f4_inside;
      f4_inserts <= ~relook_word[0] & f4_inside & (f4_source != SourceRehash);
      f4_moves   <= relook_word[0] & f4_inside & (f4_cell != relook_word[8:1]);
      f4_stays   <= relook_word[0] & f4_inside & (f4_cell == relook_word[8:1]);
      f4_same    <= 1'b0;
      f4_centre  <= f4_centre | centre_hit;
    end else begin
      f4_stale   <= f4_stale | probe_cell_b_hit;
      f4_same    <= f4_same | probe_id_b_hit;
      f4_centre  <= f4_centre | centre_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f4_busy     <= 1'b0;
      relook_data <= 1'b0;
    end else begin
      f4_busy     <= f4_free ? (probe_id_a_hit | same_ahead_a) : probe_id_b_hit;
      relook_data <= relook_req & lookup_gnt;
    end
  end

  // ---- F4: classification and dispatch ---------------------------------------
  logic is_rehash;
  logic is_arrival;
  logic present;
  logic departs;
  logic inserts;
  logic moves;
  logic stays;
  logic writes_pos;

  assign probe_cell_b = relook_data ? relook_word[8:1] : f4_old;
  assign is_rehash    = (f4_source == SourceRehash);
  assign is_arrival   = (f4_source == SourceArrival);
  assign present      = f4_present;
  assign departs      = f4_departs;
  assign inserts      = f4_inserts;
  assign moves        = f4_moves;
  assign stays        = f4_stays;
  assign needs_op     = departs | inserts | moves;
  assign writes_pos   = (inserts | moves | stays) & ~is_rehash;
  assign f4_ok        = ~f4_same & ~relook_data & ~position_hold
                      & (~needs_op | (op_ready & (~departs | (dep_ready & dep_space))));

  always_comb begin
    centre_hit = 1'b0;
    for (int c = 0; c < 4; c++) begin
      centre_hit = centre_hit | (centre_valid[c] & (centre_id[c] == f4_flit.id));
    end
  end

  assign op_valid    = f4_fire & needs_op;
  assign op_id       = f4_flit.id;
  assign op_has_old  = present;
  assign op_has_new  = f4_inside;
  assign op_old      = f4_old;
  assign op_new      = f4_cell;
  assign op_prev     = f4_prev;
  assign op_next     = f4_next;
  assign op_ref      = inserts ? {f4_flit.z[19:9], f4_flit.y[19:9], f4_flit.x[19:9]}
                               : f4_ref;
  assign op_stale    = f4_stale | probe_cell_b_hit;

  assign dep_valid   = f4_fire & departs;
  assign dep_flit    = f4_flit;
  assign clear_valid = f4_fire & departs;
  assign clear_id    = f4_flit.id;

  // ---- Position banks --------------------------------------------------------
  // Position writes come first, the rehash sweep next, batch reads last.
  logic [3:0] pos_write;
  logic [3:0] pos_rehash;
  logic [3:0] pos_batch;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pos_write[b]  = f4_fire & writes_pos & (f4_flit.id[1:0] == 2'(b));
      pos_rehash[b] = rehash_read & (rehash_count[1:0] == 2'(b));
      pos_batch[b]  = bc_pos_req & (bc_pos_id[1:0] == 2'(b)) & ~pos_write[b] & ~pos_rehash[b];
      pos_ce[b]     = pos_write[b] | pos_rehash[b] | pos_batch[b];
      pos_we[b]     = pos_write[b];
      pos_wdata[b]  = {1'b0, f4_flit[FlitBits-1:IdBits]};
      if (pos_write[b]) begin
        pos_addr[b] = f4_flit.id[8:2];
      end else if (pos_rehash[b]) begin
        pos_addr[b] = rehash_count[8:2];
      end else begin
        pos_addr[b] = bc_pos_id[8:2];
      end
    end
  end

  assign bc_pos_gnt = |pos_batch;

  // ---- Position yield --------------------------------------------------------
  // Updates whose IDs share id[1:0] write one bank in every cycle and would
  // keep the batch's position read off it. After PositionYieldAfter refused
  // cycles, F4 holds an update that would write that bank for one cycle, so
  // the read takes it. The hold is built from flip-flops only, because f4_ok
  // leads to the F1 enables through f2_fire.
  localparam int PositionYieldAfter = 32;
  localparam int PositionBits       = $clog2(PositionYieldAfter);

  logic [3:0]              position_yield;
  logic [PositionBits-1:0] position_count;

  assign position_hold = writes_pos & position_yield[f4_flit.id[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      position_count <= '0;
      position_yield <= '0;
    end else if (~bc_pos_req | bc_pos_gnt) begin
      position_count <= '0;
      position_yield <= '0;
    end else begin
      position_count <= position_count + PositionBits'(1);
      if (position_count == PositionBits'(PositionYieldAfter - 1)) begin
        position_yield[bc_pos_id[1:0]] <= 1'b1;
      end
    end
  end

  // ---- Drift test ------------------------------------------------------------
  // One step per stage so that every stage fits the cycle: p - R, |p - R|
  // saturated to 16 bits, byte products, squares, two partial sums and the
  // compare. Valid, force and ID travel alongside in shift registers.
  localparam int DriftStages = 6;

  logic [DriftStages-1:0]              drift_valid;
  logic [DriftStages-1:0]              drift_force;
  logic [DriftStages-1:0][IdBits-1:0]  drift_id;
  logic [2:0][CoordBits:0]             delta;
  logic [2:0][15:0]                    distance;
  logic [2:0][15:0]                    product_high;
  logic [2:0][15:0]                    product_cross;
  logic [2:0][15:0]                    product_low;
  logic [2:0][31:0]                    square;
  logic [32:0]                         sum_xy;
  logic [31:0]                         square_z;
  logic [33:0]                         sum;

  function automatic logic [15:0] saturated_magnitude(input logic [CoordBits:0] difference);
    logic [CoordBits-1:0] magnitude;
    magnitude = difference[CoordBits] ? CoordBits'(-difference) : difference[CoordBits-1:0];
    return (|magnitude[CoordBits-1:16]) ? 16'hFFFF : magnitude[15:0];
  endfunction

  assign drift_empty = ~|drift_valid & ~mark_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      drift_valid   <= '0;
      drift_force   <= '0;
      drift_id      <= '0;
      delta         <= '0;
      distance      <= '0;
      product_high  <= '0;
      product_cross <= '0;
      product_low   <= '0;
      square        <= '0;
      sum_xy        <= '0;
      square_z      <= '0;
      sum           <= '0;
      mark_valid    <= 1'b0;
      mark_id       <= '0;
    end else begin
      drift_valid <= {drift_valid[DriftStages-2:0], f4_fire & (inserts | moves | stays)};
      drift_force <= {drift_force[DriftStages-2:0], inserts | is_arrival | is_rehash | centre_hit | f4_centre};
      drift_id    <= {drift_id[DriftStages-2:0], f4_flit.id};

      delta[0] <= {1'b0, f4_flit.x} - {1'b0, ref_centre(f4_ref[10:0])};
      delta[1] <= {1'b0, f4_flit.y} - {1'b0, ref_centre(f4_ref[21:11])};
      delta[2] <= {1'b0, f4_flit.z} - {1'b0, ref_centre(f4_ref[32:22])};

      for (int a = 0; a < 3; a++) begin
        distance[a]      <= saturated_magnitude(delta[a]);
        product_high[a]  <= distance[a][15:8] * distance[a][15:8];
        product_cross[a] <= distance[a][15:8] * distance[a][7:0];
        product_low[a]   <= distance[a][7:0]  * distance[a][7:0];
        square[a]        <= {product_high[a], 16'b0} + {7'b0, product_cross[a], 9'b0} + {16'b0, product_low[a]};
      end

      sum_xy   <= {1'b0, square[0]} + {1'b0, square[1]};
      square_z <= square[2];
      sum      <= {1'b0, sum_xy} + {2'b0, square_z};

      mark_valid <= drift_valid[DriftStages-1]
                  & (drift_force[DriftStages-1] | (sum > {2'b0, cfg_drift_limit}));
      mark_id    <= drift_id[DriftStages-1];
    end
  end

  // ---- Counters --------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_particles  <= '0;
      sts_collisions <= '0;
    end else if (f4_fire) begin
      sts_particles <= sts_particles + 10'(inserts) - 10'(departs);
      if (is_arrival & present & (sts_collisions != 16'hFFFF)) begin
        sts_collisions <= sts_collisions + 16'd1;
      end
    end
  end

  assign idle = pipe_empty & drift_empty & ~rehash_busy;

endmodule
