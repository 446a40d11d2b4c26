// =============================================================================
// nsu_core_link.sv : link side of the core, updates to walks
// =============================================================================
module nsu_core_link
  import nsu_pkg::*;
(
  input  logic                 clk_west,
  input  logic                 clk_centre,
  input  logic                 rst,
  // configuration
  input  logic [4:0]           cfg_cell_shift,
  input  logic [19:0]          cfg_lo_x,
  input  logic [19:0]          cfg_lo_y,
  input  logic [19:0]          cfg_lo_z,
  input  logic [19:0]          cfg_hi_x,
  input  logic [19:0]          cfg_hi_y,
  input  logic [19:0]          cfg_hi_z,
  input  logic [31:0]          cfg_drift_limit,
  input  logic                 cfg_loaded,
  input  logic                 cfg_changed,
  // integrator port
  input  logic                 upd_valid,
  output logic                 upd_ready,
  input  logic [71:0]          upd_data,
  // router links
  output logic                 dep_valid,
  output logic [71:0]          dep_data,
  input  logic                 dep_credit,
  input  logic                 arr_valid,
  input  logic [71:0]          arr_data,
  output logic                 arr_credit,
  // list side
  output logic                 bat_valid,
  input  logic                 bat_ready,
  output logic [2:0]           bat_count,
  output logic                 bat_depart,
  output logic [3:0][8:0]      bat_id,
  output logic [3:0][59:0]     bat_pos,
  output logic [1:0]           cand_valid,
  input  logic                 cand_ready,
  output logic [1:0][8:0]      cand_id,
  output logic [1:0][32:0]     cand_ref,
  output logic                 cand_end,
  input  logic                 mark_valid,
  output logic                 mark_ready,
  input  logic [8:0]           mark_id,
  output logic                 a_idle,
  // status
  output logic [9:0]           sts_particles,
  output logic [15:0]          sts_collisions,
  // memories
  output logic [3:0]           pos_ce,
  output logic [3:0]           pos_we,
  output logic [3:0][6:0]      pos_addr,
  output logic [3:0][63:0]     pos_wdata,
  input  logic [3:0][63:0]     pos_rdata,
  output logic [1:0]           link_ce,
  output logic [1:0]           link_we,
  output logic [1:0][7:0]      link_addr,
  output logic [1:0][63:0]     link_wdata,
  input  logic [1:0][63:0]     link_rdata,
  output logic                 head_ce,
  output logic                 head_we,
  output logic [7:0]           head_addr,
  output logic [31:0]          head_wdata,
  // The head word holds only the pointer, so bits 31:10 read as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          head_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // MBIST leg of the link address mux
  input  logic                 bist_sel,
  input  logic [7:0]           bist_link_addr
);

  localparam int Walkers = 4;
  localparam int Entries = 8;

  // ---- Port opening ----------------------------------------------------------
  // The integrator buffer is held in reset until the sweep is done and a
  // configuration is loaded, so upd_ready stays low until then.
  logic init_done;
  logic port_open;
  logic skid_rst;

  always_ff @(posedge clk_west) begin
    if (rst) begin
      port_open <= 1'b0;
    end else if (init_done & cfg_loaded) begin
      port_open <= 1'b1;
    end
  end

  assign skid_rst   = rst | ~port_open;
  assign mark_ready = 1'b1;

  // ---- Port masks during reset -----------------------------------------------
  // The core reset asserts asynchronously, before the next edge clears these
  // registers, so they are masked with it to keep every port quiet at once.
  logic upd_skid_ready;
  logic arr_credit_q;
  logic dep_valid_q;

  assign upd_ready  = upd_skid_ready & ~rst;
  assign arr_credit = arr_credit_q & ~rst;
  assign dep_valid  = dep_valid_q & ~rst;

  // ---- Integrator and router links -------------------------------------------
  logic                upd_buf_valid;
  logic                upd_buf_ready;
  logic [FlitBits-1:0] upd_buf_data;
  logic                arr_buf_valid;
  logic                arr_buf_ready;
  logic [FlitBits-1:0] arr_buf_data;
  logic                dep_push_valid;
  logic                dep_push_ready;
  logic [FlitBits-1:0] dep_push_flit;
  logic                tx_empty;

  nsu_skid_buffer #(
    .WIDTH     (FlitBits)
  ) u_upd_skid (
    .clk       (clk_west),
    .rst       (skid_rst),
    .in_valid  (upd_valid),
    .in_ready  (upd_skid_ready),
    .in_data   (upd_data),
    .out_valid (upd_buf_valid),
    .out_ready (upd_buf_ready),
    .out_data  (upd_buf_data)
  );

  nsu_router_rx u_router_rx (
    .clk        (clk_west),
    .rst        (rst),
    .port_open  (port_open),
    .arr_valid  (arr_valid),
    .arr_data   (arr_data),
    .arr_credit (arr_credit_q),
    .out_valid  (arr_buf_valid),
    .out_ready  (arr_buf_ready),
    .out_data   (arr_buf_data)
  );

  nsu_router_tx u_router_tx (
    .clk        (clk_west),
    .rst        (rst),
    .in_valid   (dep_push_valid),
    .in_ready   (dep_push_ready),
    .in_data    (dep_push_flit),
    .dep_valid  (dep_valid_q),
    .dep_data   (dep_data),
    .dep_credit (dep_credit),
    .empty      (tx_empty)
  );

  // ---- Front end -------------------------------------------------------------
  logic                       lookup_req;
  logic [IdBits-1:0]          lookup_id;
  logic [1:0]                 lookup_banks;
  logic                       lookup_gnt;
  logic [IdBits-1:0]          probe_id_a;
  logic                       probe_id_a_hit;
  logic [IdBits-1:0]          probe_id_b;
  logic                       probe_id_b_hit;
  logic [IdBits-1:0]          probe_id_c;
  logic                       probe_id_c_hit;
  logic [CellBits-1:0]        probe_cell_a;
  logic                       probe_cell_a_hit;
  logic [CellBits-1:0]        probe_cell_b;
  logic                       probe_cell_b_hit;
  logic [CellBits-1:0]        probe_cell_c;
  logic                       probe_cell_c_hit;
  logic                       table_empty;
  logic                       op_valid;
  logic                       op_ready;
  logic [IdBits-1:0]          op_id;
  logic                       op_has_old;
  logic                       op_has_new;
  logic [CellBits-1:0]        op_old;
  logic [CellBits-1:0]        op_new;
  logic [PtrBits-1:0]         op_prev;
  logic [PtrBits-1:0]         op_next;
  logic [3*RefBits-1:0]       op_ref;
  logic                       op_stale;
  logic                       dep_space;
  logic [3:0]                 centre_valid;
  logic [3:0][IdBits-1:0]     centre_id;
  logic [3:0][3*RefBits-1:0]  centre_ref;
  logic                       fe_mark_valid;
  logic [IdBits-1:0]          fe_mark_id;
  logic                       fe_clear_valid;
  logic [IdBits-1:0]          fe_clear_id;
  logic                       bc_pos_req;
  logic [IdBits-1:0]          bc_pos_id;
  logic                       bc_pos_gnt;
  logic                       batch_idle;
  logic                       rehash_busy;
  logic                       fe_idle;

  nsu_update_frontend u_frontend (
    .clk              (clk_west),
    .rst              (rst),
    .cfg_cell_shift   (cfg_cell_shift),
    .cfg_lo_x         (cfg_lo_x),
    .cfg_lo_y         (cfg_lo_y),
    .cfg_lo_z         (cfg_lo_z),
    .cfg_hi_x         (cfg_hi_x),
    .cfg_hi_y         (cfg_hi_y),
    .cfg_hi_z         (cfg_hi_z),
    .cfg_drift_limit  (cfg_drift_limit),
    .cfg_changed      (cfg_changed),
    .upd_valid        (upd_buf_valid),
    .upd_ready        (upd_buf_ready),
    .upd_data         (upd_buf_data),
    .arr_valid        (arr_buf_valid),
    .arr_ready        (arr_buf_ready),
    .arr_data         (arr_buf_data),
    .lookup_req       (lookup_req),
    .lookup_id        (lookup_id),
    .lookup_banks     (lookup_banks),
    .lookup_gnt       (lookup_gnt),
    .link_rdata       (link_rdata),
    .probe_id_a       (probe_id_a),
    .probe_id_a_hit   (probe_id_a_hit),
    .probe_id_b       (probe_id_b),
    .probe_id_b_hit   (probe_id_b_hit),
    .probe_id_c       (probe_id_c),
    .probe_id_c_hit   (probe_id_c_hit),
    .probe_cell_a     (probe_cell_a),
    .probe_cell_a_hit (probe_cell_a_hit),
    .probe_cell_b     (probe_cell_b),
    .probe_cell_b_hit (probe_cell_b_hit),
    .probe_cell_c     (probe_cell_c),
    .probe_cell_c_hit (probe_cell_c_hit),
    .table_empty      (table_empty),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_id            (op_id),
    .op_has_old       (op_has_old),
    .op_has_new       (op_has_new),
    .op_old           (op_old),
    .op_new           (op_new),
    .op_prev          (op_prev),
    .op_next          (op_next),
    .op_ref           (op_ref),
    .op_stale         (op_stale),
    .dep_space        (dep_space),
    .centre_valid     (centre_valid),
    .centre_id        (centre_id),
    .dep_valid        (dep_push_valid),
    .dep_ready        (dep_push_ready),
    .dep_flit         (dep_push_flit),
    .mark_valid       (fe_mark_valid),
    .mark_id          (fe_mark_id),
    .clear_valid      (fe_clear_valid),
    .clear_id         (fe_clear_id),
    .pos_ce           (pos_ce),
    .pos_we           (pos_we),
    .pos_addr         (pos_addr),
    .pos_wdata        (pos_wdata),
    .pos_rdata        (pos_rdata),
    .bc_pos_req       (bc_pos_req),
    .bc_pos_id        (bc_pos_id),
    .bc_pos_gnt       (bc_pos_gnt),
    .batch_idle       (batch_idle),
    .rehash_busy      (rehash_busy),
    .idle             (fe_idle),
    .sts_particles    (sts_particles),
    .sts_collisions   (sts_collisions)
  );

  // ---- Hazard table and list manager -----------------------------------------
  logic                       place_valid;
  logic [$clog2(Entries)-1:0] place_index;
  logic [Entries-1:0]         retire;
  logic [Entries-1:0]         entry_valid;
  logic [Entries-1:0]         entry_ready;
  logic [IdBits-1:0]          bc_probe_id;
  logic                       bc_probe_hit;
  logic                       hold_start;
  logic [CellBits-1:0]        hold_home;
  logic                       hold_release;
  logic                       hold_drained;
  logic [26:0]                walked;
  logic                       depq_valid;
  logic                       depq_ready;
  logic [IdBits-1:0]          depq_id;
  logic [1:0]                 mreq_valid;
  logic [1:0]                 mreq_we;
  logic [1:0][7:0]            mreq_addr;
  logic [1:0][63:0]           mreq_wdata;
  logic [1:0]                 mreq_gnt;
  logic [1:0]                 mresv_valid;
  logic [1:0]                 mresv_prev;
  logic [1:0][PtrBits-1:0]    mresv_value;
  logic [1:0][7:0]            mresv_addr;
  logic                       mhead_valid;
  logic                       mhead_we;
  logic [CellBits-1:0]        mhead_addr;
  logic [PtrBits-1:0]         mhead_wdata;
  logic                       mhead_gnt;
  logic                       mhead_resv_valid;
  logic [CellBits-1:0]        mhead_resv_addr;
  logic [PtrBits-1:0]         mhead_resv_wdata;

  nsu_hazard_table #(
    .Entries          (Entries)
  ) u_hazard_table (
    .clk              (clk_centre),
    .rst              (rst),
    .alloc_valid      (op_valid),
    .alloc_id         (op_id),
    .alloc_has_old    (op_has_old),
    .alloc_has_new    (op_has_new),
    .alloc_old        (op_old),
    .alloc_new        (op_new),
    .alloc_ready      (op_ready),
    .place_valid      (place_valid),
    .place_index      (place_index),
    .retire           (retire),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .empty            (table_empty),
    .probe_id_a       (probe_id_a),
    .probe_id_a_hit   (probe_id_a_hit),
    .probe_id_b       (probe_id_b),
    .probe_id_b_hit   (probe_id_b_hit),
    .probe_id_c       (probe_id_c),
    .probe_id_c_hit   (probe_id_c_hit),
    .centre_id        (bc_probe_id),
    .centre_id_hit    (bc_probe_hit),
    .probe_cell_a     (probe_cell_a),
    .probe_cell_a_hit (probe_cell_a_hit),
    .probe_cell_b     (probe_cell_b),
    .probe_cell_b_hit (probe_cell_b_hit),
    .probe_cell_c     (probe_cell_c),
    .probe_cell_c_hit (probe_cell_c_hit),
    .hold_start       (hold_start),
    .hold_home        (hold_home),
    .hold_release       (hold_release),
    .hold_drained     (hold_drained),
    .walked           (walked)
  );

  nsu_list_manager #(
    .Entries          (Entries)
  ) u_list_manager (
    .clk              (clk_centre),
    .rst              (rst),
    .alloc_valid      (op_valid),
    .place_valid      (place_valid),
    .place_index      (place_index),
    .alloc_id         (op_id),
    .alloc_has_old    (op_has_old),
    .alloc_has_new    (op_has_new),
    .alloc_old        (op_old),
    .alloc_new        (op_new),
    .alloc_prev       (op_prev),
    .alloc_next       (op_next),
    .alloc_ref        (op_ref),
    .alloc_stale      (op_stale),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .retire           (retire),
    .dep_space        (dep_space),
    .depq_valid       (depq_valid),
    .depq_ready       (depq_ready),
    .depq_id          (depq_id),
    .lreq_valid       (mreq_valid),
    .lreq_we          (mreq_we),
    .lreq_addr        (mreq_addr),
    .lreq_wdata       (mreq_wdata),
    .lreq_gnt         (mreq_gnt),
    .lresv_valid      (mresv_valid),
    .lresv_prev       (mresv_prev),
    .lresv_value      (mresv_value),
    .lresv_addr       (mresv_addr),
    .link_rdata       (link_rdata),
    .hreq_valid       (mhead_valid),
    .hreq_we          (mhead_we),
    .hreq_addr        (mhead_addr),
    .hreq_wdata       (mhead_wdata),
    .hreq_gnt         (mhead_gnt),
    .hresv_valid      (mhead_resv_valid),
    .hresv_addr       (mhead_resv_addr),
    .hresv_wdata      (mhead_resv_wdata),
    .head_rdata       (head_rdata[PtrBits-1:0])
  );

  // ---- Walkers ---------------------------------------------------------------
  logic [Walkers-1:0]                wk_assign;
  logic [1:0][PtrBits-1:0]           start_ptr;
  logic [Walkers-1:0]                wk_assign_bank;
  logic [Walkers-1:0]                wk_idle;
  logic [Walkers-1:0]                wk_link_req;
  logic [Walkers-1:0][PtrBits-1:0]   wk_link_ptr;
  logic [Walkers-1:0]                wk_link_gnt;
  logic [Walkers-1:0]                wk_chase_gnt;
  logic [1:0][$clog2(Walkers)-1:0]   start_walker;
  logic [1:0][2:0]                   start_match;
  logic [1:0][PtrBits-1:0]           fetched_next;

  assign fetched_next[0] = link_rdata[0][18:9];
  assign fetched_next[1] = link_rdata[1][18:9];

  for (genvar w = 0; w < Walkers; w++) begin : g_walker
    nsu_walker u_walker (
      .clk          (clk_centre),
      .rst          (rst),
      .assign_valid (wk_assign[w]),
      .assign_head  (start_ptr),
      .assign_bank  (wk_assign_bank[w]),
      .idle         (wk_idle[w]),
      .link_req     (wk_link_req[w]),
      .link_ptr     (wk_link_ptr[w]),
      .link_gnt     (wk_link_gnt[w]),
      .chase_gnt    (wk_chase_gnt[w]),
      .next_ptr     (fetched_next)
    );
  end

  // ---- Link arbiter ----------------------------------------------------------
  logic                       walk_room;
  logic                       ref_busy;
  logic                       ref_enable;
  logic [1:0]                 wk_read_valid;
  logic [1:0][IdBits-1:0]     wk_read_id;
  logic [1:0][3*RefBits-1:0]  wk_read_ref;
  logic                       bc_link_req;
  logic [IdBits-1:0]          bc_link_id;
  logic [1:0]                 bc_link_banks;
  logic                       bc_link_gnt;
  logic                       bc_head_req;
  logic [CellBits-1:0]        bc_head_cell;
  logic                       bc_head_gnt;
  logic                       walk_head_req;
  logic [CellBits-1:0]        walk_head_cell;
  logic                       walk_head_gnt;
  logic [1:0]                 walk_start_req;
  logic [1:0]                 walk_start_gnt;

  nsu_link_arbiter #(
    .Walkers          (Walkers)
  ) u_link_arbiter (
    .clk              (clk_centre),
    .rst              (rst),
    .init_done        (init_done),
    .bist_sel         (bist_sel),
    .bist_link_addr   (bist_link_addr),
    .fe_req           (lookup_req),
    .fe_id            (lookup_id),
    .fe_banks         (lookup_banks),
    .fe_gnt           (lookup_gnt),
    .mreq_valid       (mreq_valid),
    .mreq_we          (mreq_we),
    .mreq_addr        (mreq_addr),
    .mreq_wdata       (mreq_wdata),
    .mreq_gnt         (mreq_gnt),
    .mresv_valid      (mresv_valid),
    .mresv_prev       (mresv_prev),
    .mresv_value      (mresv_value),
    .mresv_addr       (mresv_addr),
    .mhead_valid      (mhead_valid),
    .mhead_we         (mhead_we),
    .mhead_addr       (mhead_addr),
    .mhead_wdata      (mhead_wdata),
    .mhead_gnt        (mhead_gnt),
    .mhead_resv_valid (mhead_resv_valid),
    .mhead_resv_addr  (mhead_resv_addr),
    .mhead_resv_wdata (mhead_resv_wdata),
    .walk_head_req    (walk_head_req),
    .walk_head_cell   (walk_head_cell),
    .walk_head_gnt    (walk_head_gnt),
    .wk_link_req      (wk_link_req),
    .wk_link_ptr      (wk_link_ptr),
    .wk_link_gnt      (wk_link_gnt),
    .wk_chase_gnt     (wk_chase_gnt),
    .walk_room        (walk_room),
    .start_req        (walk_start_req),
    .start_ptr        (start_ptr),
    .start_walker     (start_walker),
    .start_match      (start_match),
    .start_gnt        (walk_start_gnt),
    .ref_enable       (ref_enable),
    .centre_valid     (centre_valid),
    .centre_id        (centre_id),
    .centre_ref       (centre_ref),
    .wk_read_valid    (wk_read_valid),
    .wk_read_id       (wk_read_id),
    .wk_read_ref      (wk_read_ref),
    .ref_busy         (ref_busy),
    .bc_link_req      (bc_link_req),
    .bc_link_id       (bc_link_id),
    .bc_link_banks    (bc_link_banks),
    .bc_link_gnt      (bc_link_gnt),
    .bc_head_req      (bc_head_req),
    .bc_head_cell     (bc_head_cell),
    .bc_head_gnt      (bc_head_gnt),
    .link_ce          (link_ce),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_rdata       (link_rdata),
    .head_ce          (head_ce),
    .head_we          (head_we),
    .head_addr        (head_addr),
    .head_wdata       (head_wdata)
  );

  // ---- Walk control ----------------------------------------------------------
  logic                walk_start;
  logic [CellBits-1:0] walk_home;
  logic                walk_busy;
  logic                walk_done;

  nsu_walk_control #(
    .Walkers    (Walkers)
  ) u_walk_control (
    .clk        (clk_centre),
    .rst        (rst),
    .start      (walk_start),
    .home       (walk_home),
    .busy       (walk_busy),
    .done       (walk_done),
    .head_req   (walk_head_req),
    .head_cell  (walk_head_cell),
    .head_gnt   (walk_head_gnt),
    .head_rdata (head_rdata[PtrBits-1:0]),
    .wk_assign  (wk_assign),
    .wk_assign_bank (wk_assign_bank),
    .start_ptr  (start_ptr),
    .start_walker (start_walker),
    .start_match  (start_match),
    .centre_valid (centre_valid),
    .centre_id    (centre_id),
    .start_req  (walk_start_req),
    .start_gnt  (walk_start_gnt),
    .wk_idle    (wk_idle),
    .read_valid (wk_read_valid),
    .read_id    (wk_read_id),
    .read_ref   (wk_read_ref),
    .walk_room  (walk_room),
    .ref_busy   (ref_busy),
    .walked     (walked),
    .cand_enable (~bat_valid),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_id    (cand_id),
    .cand_ref   (cand_ref),
    .cand_end   (cand_end)
  );

  // ---- Dirty set and batch formation -----------------------------------------
  logic bc_idle;
  logic dirty_any;

  nsu_dirty_set u_dirty_set (
    .clk             (clk_west),
    .rst             (rst),
    .pause           (rehash_busy),
    .fe_mark_valid   (fe_mark_valid),
    .fe_mark_id      (fe_mark_id),
    .list_mark_valid (mark_valid),
    .list_mark_id    (mark_id),
    .fe_clear_valid  (fe_clear_valid),
    .fe_clear_id     (fe_clear_id),
    .link_req        (bc_link_req),
    .link_id         (bc_link_id),
    .link_banks      (bc_link_banks),
    .link_gnt        (bc_link_gnt),
    .link_rdata      (link_rdata),
    .head_req        (bc_head_req),
    .head_cell       (bc_head_cell),
    .head_gnt        (bc_head_gnt),
    .head_rdata      (head_rdata[PtrBits-1:0]),
    .pos_req         (bc_pos_req),
    .pos_id          (bc_pos_id),
    .pos_gnt         (bc_pos_gnt),
    .pos_rdata       (pos_rdata),
    .hold_start      (hold_start),
    .hold_home       (hold_home),
    .hold_release    (hold_release),
    .hold_drained    (hold_drained),
    .probe_id        (bc_probe_id),
    .probe_hit       (bc_probe_hit),
    .walk_start      (walk_start),
    .walk_home       (walk_home),
    .walk_done       (walk_done),
    .ref_enable      (ref_enable),
    .centre_valid    (centre_valid),
    .centre_id       (centre_id),
    .centre_ref      (centre_ref),
    .depq_valid      (depq_valid),
    .depq_ready      (depq_ready),
    .depq_id         (depq_id),
    .bat_valid       (bat_valid),
    .bat_ready       (bat_ready),
    .bat_count       (bat_count),
    .bat_depart      (bat_depart),
    .bat_id          (bat_id),
    .bat_pos         (bat_pos),
    .idle            (bc_idle),
    .dirty_any       (dirty_any)
  );

  assign batch_idle = bc_idle & ~walk_busy;

  // ---- Idle ------------------------------------------------------------------
  always_ff @(posedge clk_west) begin
    if (rst) begin
      a_idle <= 1'b0;
    end else begin
      a_idle <= port_open & cfg_loaded & fe_idle & ~upd_buf_valid & ~arr_buf_valid & tx_empty
              & table_empty & ~depq_valid & batch_idle & ~dirty_any;
    end
  end

endmodule
