// =============================================================================
// nsu.sv : neighbour-search unit top level
// =============================================================================
module nsu #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  // integrator
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [71:0]  upd_data,
  // departures
  output logic         dep_valid,
  output logic [71:0]  dep_data,
  input  logic         dep_credit,
  // arrivals
  input  logic         arr_valid,
  input  logic [71:0]  arr_data,
  output logic         arr_credit,
  // list port
  input  logic         lst_req_valid,
  output logic         lst_req_ready,
  input  logic [8:0]   lst_req_id,
  output logic         lst_rsp_valid,
  input  logic         lst_rsp_ready,
  output logic [8:0]   lst_rsp_id,
  output logic [255:0] lst_rsp_data,
  output logic         lst_stable,
  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  // scan and test
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [1:0]   scan_phase
);

  // ---- Configuration bundle ----------------------------------------------------
  localparam int CfgBits = 5 + 6 * 20 + 2 * 32;

  localparam logic [CfgBits-1:0] CfgReset = {32'd0, 32'd0, {3{20'hFFFFF}}, {3{20'd0}}, 5'd14};

  // ---- Status bundle -----------------------------------------------------------
  localparam int StsBits = 4 * 32 + 2 * 16 + 10 + 11 + 3;

  logic [3:0]          gclk;
  logic                fab_clk_int;
  logic                rst;
  logic                fab_rst;
  logic                sync_bypass;

  logic [4:0]          cfg_cell_shift;
  logic [19:0]         cfg_lo_x;
  logic [19:0]         cfg_lo_y;
  logic [19:0]         cfg_lo_z;
  logic [19:0]         cfg_hi_x;
  logic [19:0]         cfg_hi_y;
  logic [19:0]         cfg_hi_z;
  logic [31:0]         cfg_drift_limit;
  logic [31:0]         cfg_list_radius;
  logic                cfg_loaded;
  logic                cfg_changed;

  logic [4:0]          reg_cell_shift;
  logic [19:0]         reg_lo_x;
  logic [19:0]         reg_lo_y;
  logic [19:0]         reg_lo_z;
  logic [19:0]         reg_hi_x;
  logic [19:0]         reg_hi_y;
  logic [19:0]         reg_hi_z;
  logic [31:0]         reg_drift_limit;
  logic [31:0]         reg_list_radius;
  logic                reg_update;
  logic                reg_pending;

  logic                bat_valid;
  logic                bat_ready;
  logic [2:0]          bat_count;
  logic                bat_depart;
  logic [3:0][8:0]     bat_id;
  logic [3:0][59:0]    bat_pos;
  logic [1:0]          cand_valid;
  logic                cand_ready;
  logic [1:0][8:0]     cand_id;
  logic [1:0][32:0]    cand_ref;
  logic                cand_end;
  logic                mark_valid;
  logic                mark_ready;
  logic [8:0]          mark_id;
  logic                a_idle;
  logic                b_idle;
  logic                core_ready;

  logic [9:0]          sts_particles;
  logic [15:0]         sts_collisions;
  logic [15:0]         sts_overflows;
  logic [31:0]         sts_batches;
  logic [31:0]         sts_centers;
  logic [31:0]         sts_pair_tests;
  logic [31:0]         sts_test_cycles;

  logic                snap_lst_stable;
  logic                snap_core_ready;
  logic                snap_mbist_done;
  logic [10:0]         snap_mbist_fail;
  logic [9:0]          snap_particles;
  logic [15:0]         snap_overflows;
  logic [15:0]         snap_collisions;
  logic [31:0]         snap_batches;
  logic [31:0]         snap_centers;
  logic [31:0]         snap_pair_tests;
  logic [31:0]         snap_test_cycles;
  logic                snap_loaded;
  logic                snap_changed;
  logic                unused_snap_pending;

  logic [3:0]          pos_ce;
  logic [3:0]          pos_we;
  logic [3:0][6:0]     pos_addr;
  logic [3:0][63:0]    pos_wdata;
  logic [3:0][63:0]    pos_rdata;
  logic [1:0]          link_ce;
  logic [1:0]          link_we;
  logic [1:0][7:0]     link_addr;
  logic [1:0][63:0]    link_wdata;
  logic [1:0][63:0]    link_rdata;
  logic                head_ce;
  logic                head_we;
  logic [7:0]          head_addr;
  logic [31:0]         head_wdata;
  logic [31:0]         head_rdata;
  logic [3:0]          list_ce;
  logic [3:0]          list_we;
  logic [3:0][7:0]     list_addr;
  logic [3:0][127:0]   list_wdata;
  logic [3:0][127:0]   list_rdata;

  logic                bist_ce;
  logic                bist_pos_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_value;
  logic [10:0]         mbist_fail_bits;

  // Scan ports are connected by scan insertion.
  logic [15:0]         unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  nsu_test_clocks u_test_clocks (
    .clk         (clk),
    .fab_clk     (fab_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .gclk        (gclk),
    .fab_clk_int (fab_clk_int),
    .scan_phase  (scan_phase)
  );

  // MBIST keeps the synchronizers, so that the sequencer leaves reset on one edge.
  assign sync_bypass = test_mode & ~mbist_run;

  nsu_reset_sync u_rst_sync_core (
    .clk      (gclk[0]),
    .rst_n_in (rst_n),
    .bypass   (sync_bypass),
    .rst_out  (rst)
  );

  nsu_reset_sync u_rst_sync_fab (
    .clk      (fab_clk_int),
    .rst_n_in (fab_rst_n),
    .bypass   (sync_bypass),
    .rst_out  (fab_rst)
  );

  // ===========================================================================
  // Fabric registers and crossings
  // ===========================================================================

  nsu_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .clk              (fab_clk_int),
    .rst              (fab_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .cell_shift       (reg_cell_shift),
    .lo_x             (reg_lo_x),
    .lo_y             (reg_lo_y),
    .lo_z             (reg_lo_z),
    .hi_x             (reg_hi_x),
    .hi_y             (reg_hi_y),
    .hi_z             (reg_hi_z),
    .drift_limit      (reg_drift_limit),
    .list_radius      (reg_list_radius),
    .cfg_update       (reg_update),
    .cfg_pending      (reg_pending),
    .snap_lst_stable  (snap_lst_stable),
    .snap_core_ready  (snap_core_ready),
    .snap_mbist_done  (snap_mbist_done),
    .snap_mbist_fail  (snap_mbist_fail),
    .snap_particles   (snap_particles),
    .snap_overflows   (snap_overflows),
    .snap_collisions  (snap_collisions),
    .snap_batches     (snap_batches),
    .snap_centers     (snap_centers),
    .snap_pair_tests  (snap_pair_tests),
    .snap_test_cycles (snap_test_cycles),
    .snap_loaded      (snap_loaded),
    .snap_changed     (snap_changed)
  );

  nsu_cdc_handshake #(
    .WIDTH       (CfgBits),
    .HOLD        (1'b0),
    .RESEND      (1'b1),
    .RESET_VALUE (CfgReset)
  ) u_cdc_cfg (
    .src_clk     (fab_clk_int),
    .src_rst     (fab_rst),
    .src_update  (reg_update),
    .src_data    ({reg_list_radius, reg_drift_limit, reg_hi_z, reg_hi_y, reg_hi_x,
                   reg_lo_z, reg_lo_y, reg_lo_x, reg_cell_shift}),
    .src_pending (reg_pending),
    .dst_clk     (gclk[0]),
    .dst_rst     (rst),
    .dst_data    ({cfg_list_radius, cfg_drift_limit, cfg_hi_z, cfg_hi_y, cfg_hi_x,
                   cfg_lo_z, cfg_lo_y, cfg_lo_x, cfg_cell_shift}),
    .dst_loaded  (cfg_loaded),
    .dst_changed (cfg_changed)
  );

  // ---- Core ready --------------------------------------------------------------
  // Both sides report idle only once their sweeps are done and the
  // configuration is loaded, which after a reset happens before any traffic.
  always_ff @(posedge gclk[0]) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (a_idle & b_idle) begin
      core_ready <= 1'b1;
    end
  end

  nsu_cdc_handshake #(
    .WIDTH       (StsBits),
    .HOLD        (1'b1),
    .RESEND      (1'b0),
    .RESET_VALUE ('0)
  ) u_cdc_status (
    .src_clk     (gclk[0]),
    .src_rst     (rst),
    .src_update  (1'b1),
    .src_data    ({sts_test_cycles, sts_pair_tests, sts_centers, sts_batches,
                   sts_collisions, sts_overflows, sts_particles,
                   mbist_fail_bits, mbist_done, core_ready, lst_stable}),
    .src_pending (unused_snap_pending),
    .dst_clk     (fab_clk_int),
    .dst_rst     (fab_rst),
    .dst_data    ({snap_test_cycles, snap_pair_tests, snap_centers, snap_batches,
                   snap_collisions, snap_overflows, snap_particles,
                   snap_mbist_fail, snap_mbist_done, snap_core_ready, snap_lst_stable}),
    .dst_loaded  (snap_loaded),
    .dst_changed (snap_changed)
  );

  // ===========================================================================
  // Core
  // ===========================================================================

  nsu_core_link u_core_link (
    .clk_west        (gclk[1]),
    .clk_centre      (gclk[2]),
    .rst             (rst),
    .cfg_cell_shift  (cfg_cell_shift),
    .cfg_lo_x        (cfg_lo_x),
    .cfg_lo_y        (cfg_lo_y),
    .cfg_lo_z        (cfg_lo_z),
    .cfg_hi_x        (cfg_hi_x),
    .cfg_hi_y        (cfg_hi_y),
    .cfg_hi_z        (cfg_hi_z),
    .cfg_drift_limit (cfg_drift_limit),
    .cfg_loaded      (cfg_loaded),
    .cfg_changed     (cfg_changed),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_data        (upd_data),
    .dep_valid       (dep_valid),
    .dep_data        (dep_data),
    .dep_credit      (dep_credit),
    .arr_valid       (arr_valid),
    .arr_data        (arr_data),
    .arr_credit      (arr_credit),
    .bat_valid       (bat_valid),
    .bat_ready       (bat_ready),
    .bat_count       (bat_count),
    .bat_depart      (bat_depart),
    .bat_id          (bat_id),
    .bat_pos         (bat_pos),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_id         (cand_id),
    .cand_ref        (cand_ref),
    .cand_end        (cand_end),
    .mark_valid      (mark_valid),
    .mark_ready      (mark_ready),
    .mark_id         (mark_id),
    .a_idle          (a_idle),
    .sts_particles   (sts_particles),
    .sts_collisions  (sts_collisions),
    .pos_ce          (pos_ce),
    .pos_we          (pos_we),
    .pos_addr        (pos_addr),
    .pos_wdata       (pos_wdata),
    .pos_rdata       (pos_rdata),
    .link_ce         (link_ce),
    .link_we         (link_we),
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_rdata      (link_rdata),
    .head_ce         (head_ce),
    .head_we         (head_we),
    .head_addr       (head_addr),
    .head_wdata      (head_wdata),
    .head_rdata      (head_rdata),
    .bist_sel        (mbist_run),
    .bist_link_addr  (bist_addr)
  );

  nsu_core_list #(
    .LANES (LANES)
  ) u_core_list (
    .clk_centre      (gclk[2]),
    .clk_south       (gclk[3]),
    .rst             (rst),
    .cfg_list_radius (cfg_list_radius),
    .cfg_loaded      (cfg_loaded),
    .bat_valid       (bat_valid),
    .bat_ready       (bat_ready),
    .bat_count       (bat_count),
    .bat_depart      (bat_depart),
    .bat_id          (bat_id),
    .bat_pos         (bat_pos),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_id         (cand_id),
    .cand_ref        (cand_ref),
    .cand_end        (cand_end),
    .mark_valid      (mark_valid),
    .mark_ready      (mark_ready),
    .mark_id         (mark_id),
    .b_idle          (b_idle),
    .a_idle          (a_idle),
    .lst_req_valid   (lst_req_valid),
    .lst_req_ready   (lst_req_ready),
    .lst_req_id      (lst_req_id),
    .lst_rsp_valid   (lst_rsp_valid),
    .lst_rsp_ready   (lst_rsp_ready),
    .lst_rsp_id      (lst_rsp_id),
    .lst_rsp_data    (lst_rsp_data),
    .lst_stable      (lst_stable),
    .sts_overflows   (sts_overflows),
    .sts_batches     (sts_batches),
    .sts_centers     (sts_centers),
    .sts_pair_tests  (sts_pair_tests),
    .sts_test_cycles (sts_test_cycles),
    .list_ce         (list_ce),
    .list_we         (list_we),
    .list_addr       (list_addr),
    .list_wdata      (list_wdata),
    .list_rdata      (list_rdata)
  );

  // ===========================================================================
  // MBIST
  // ===========================================================================

  nsu_mbist u_mbist (
    .clk         (gclk[0]),
    .rst         (rst),
    .mbist_run   (mbist_run),
    .bist_ce     (bist_ce),
    .bist_pos_ce (bist_pos_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .pos_rdata   (pos_rdata),
    .link_rdata  (link_rdata),
    .head_rdata  (head_rdata),
    .list_rdata  (list_rdata),
    .fail_bits   (mbist_fail_bits),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  // ---- Position banks (group 1) ----------------------------------------------
  nsu_sram_128x64 u_pos0 (
    .clk        (gclk[1]),
    .ce         (pos_ce[0]),
    .we         (pos_we[0]),
    .addr       (pos_addr[0]),
    .wdata      (pos_wdata[0]),
    .rdata      (pos_rdata[0]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_pos_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata ({64{bist_value}})
  );

  nsu_sram_128x64 u_pos1 (
    .clk        (gclk[1]),
    .ce         (pos_ce[1]),
    .we         (pos_we[1]),
    .addr       (pos_addr[1]),
    .wdata      (pos_wdata[1]),
    .rdata      (pos_rdata[1]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_pos_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata ({64{bist_value}})
  );

  nsu_sram_128x64 u_pos2 (
    .clk        (gclk[1]),
    .ce         (pos_ce[2]),
    .we         (pos_we[2]),
    .addr       (pos_addr[2]),
    .wdata      (pos_wdata[2]),
    .rdata      (pos_rdata[2]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_pos_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata ({64{bist_value}})
  );

  nsu_sram_128x64 u_pos3 (
    .clk        (gclk[1]),
    .ce         (pos_ce[3]),
    .we         (pos_we[3]),
    .addr       (pos_addr[3]),
    .wdata      (pos_wdata[3]),
    .rdata      (pos_rdata[3]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_pos_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata ({64{bist_value}})
  );

  // ---- Link and head banks (group 2) ------------------------------------------
  // The link banks take the MBIST address through the link arbiter.
  nsu_sram_256x64 #(
    .BIST_ADDR_MUX (1'b0)
  ) u_link0 (
    .clk        (gclk[2]),
    .ce         (link_ce[0]),
    .we         (link_we[0]),
    .addr       (link_addr[0]),
    .wdata      (link_wdata[0]),
    .rdata      (link_rdata[0]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_value}})
  );

  nsu_sram_256x64 #(
    .BIST_ADDR_MUX (1'b0)
  ) u_link1 (
    .clk        (gclk[2]),
    .ce         (link_ce[1]),
    .we         (link_we[1]),
    .addr       (link_addr[1]),
    .wdata      (link_wdata[1]),
    .rdata      (link_rdata[1]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_value}})
  );

  nsu_sram_256x32 u_head (
    .clk        (gclk[2]),
    .ce         (head_ce),
    .we         (head_we),
    .addr       (head_addr),
    .wdata      (head_wdata),
    .rdata      (head_rdata),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_value}})
  );

  // ---- List banks (group 3) ---------------------------------------------------
  nsu_sram_256x128 u_list0 (
    .clk        (gclk[3]),
    .ce         (list_ce[0]),
    .we         (list_we[0]),
    .addr       (list_addr[0]),
    .wdata      (list_wdata[0]),
    .rdata      (list_rdata[0]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_value}})
  );

  nsu_sram_256x128 u_list1 (
    .clk        (gclk[3]),
    .ce         (list_ce[1]),
    .we         (list_we[1]),
    .addr       (list_addr[1]),
    .wdata      (list_wdata[1]),
    .rdata      (list_rdata[1]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_value}})
  );

  nsu_sram_256x128 u_list2 (
    .clk        (gclk[3]),
    .ce         (list_ce[2]),
    .we         (list_we[2]),
    .addr       (list_addr[2]),
    .wdata      (list_wdata[2]),
    .rdata      (list_rdata[2]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_value}})
  );

  nsu_sram_256x128 u_list3 (
    .clk        (gclk[3]),
    .ce         (list_ce[3]),
    .we         (list_we[3]),
    .addr       (list_addr[3]),
    .wdata      (list_wdata[3]),
    .rdata      (list_rdata[3]),
    .bist_sel   (mbist_run),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_value}})
  );

endmodule
