// =============================================================================
// nsu_core_list.sv : list side of the core, from batches to the list port
// =============================================================================
module nsu_core_list
  import nsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk_centre,
  input  logic                  clk_south,
  input  logic                  rst,
  input  logic [31:0]           cfg_list_radius,
  input  logic                  cfg_loaded,
  // from the link side
  input  logic                  bat_valid,
  output logic                  bat_ready,
  input  logic [2:0]            bat_count,
  input  logic                  bat_depart,
  input  logic [3:0][8:0]       bat_id,
  input  logic [3:0][59:0]      bat_pos,
  input  logic [1:0]            cand_valid,
  output logic                  cand_ready,
  input  logic [1:0][8:0]       cand_id,
  input  logic [1:0][32:0]      cand_ref,
  input  logic                  cand_end,
  output logic                  mark_valid,
  input  logic                  mark_ready,
  output logic [8:0]            mark_id,
  output logic                  b_idle,
  input  logic                  a_idle,
  // list port
  input  logic                  lst_req_valid,
  output logic                  lst_req_ready,
  input  logic [8:0]            lst_req_id,
  output logic                  lst_rsp_valid,
  input  logic                  lst_rsp_ready,
  output logic [8:0]            lst_rsp_id,
  output logic [255:0]          lst_rsp_data,
  output logic                  lst_stable,
  // status
  output logic [15:0]           sts_overflows,
  output logic [31:0]           sts_batches,
  output logic [31:0]           sts_centers,
  output logic [31:0]           sts_pair_tests,
  output logic [31:0]           sts_test_cycles,
  // list banks
  output logic [3:0]            list_ce,
  output logic [3:0]            list_we,
  output logic [3:0][7:0]       list_addr,
  output logic [3:0][127:0]     list_wdata,
  input  logic [3:0][127:0]     list_rdata
);

  localparam int HitDepth  = 8;
  localparam int TagBits   = 14;
  localparam int EntryBits = IdBits + 3 * RefBits;
  localparam int WordBits  = CountBits + 1 + ListSlots * IdBits;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                                   init_done;

  logic                                   batch_valid;
  logic                                   batch_started;
  logic [2:0]                             batch_count;
  logic                                   batch_depart;
  logic [3:0][IdBits-1:0]                 batch_id;
  logic [3:0][2:0][CoordBits-1:0]         batch_position;
  logic                                   walk_done;
  logic                                   batch_accept;

  logic [1:0]                             incoming_valid;
  logic [1:0][IdBits-1:0]                 incoming_id;
  logic [1:0][3*RefBits-1:0]              incoming_ref;
  logic                                   incoming_end;
  logic [1:0]                             incoming_keep;
  logic [1:0]                             write_valid;
  logic [1:0][EntryBits-1:0]              write_entry;
  logic [6:0]                             fill_pointer;
  logic [6:0]                             consume_pointer;
  logic [6:0]                             occupancy_next;
  logic [1:0]                             arriving;
  logic                                   walk_open_next;

  logic                                   patcher_start;
  logic                                   patcher_idle;
  logic                                   patcher_testing;
  logic                                   patcher_done;
  logic                                   schedule_enable;
  logic                                   issue_done;
  logic                                   hits_drained;
  logic [5:0]                             read_base;
  logic [LANES-1:0][1:0]                  read_offset;
  logic [LANES-1:0][EntryBits-1:0]        read_entry;
  logic [LANES-1:0]                       lane_valid;
  logic [LANES-1:0][TagBits-1:0]          lane_tag;
  logic [LANES-1:0][2:0][CoordBits-1:0]   lane_position;
  logic [LANES-1:0][2:0][RefBits-1:0]     lane_reference;
  logic [LANES-1:0]                       result_valid;
  logic [LANES-1:0][TagBits-1:0]          result_tag;
  logic [LANES-1:0]                       result_hit;
  logic [LANES-1:0]                       group_hit;
  logic                                   group_push;
  logic                                   group_retire;
  logic                                   group_pop;
  logic [2:0]                             pairs_issued;
  logic                                   test_cycle;

  logic                                   patch_valid;
  logic                                   patch_write;
  logic [IdBits-1:0]                      patch_id;
  logic [ListBits-1:0]                    patch_data;
  logic                                   patch_grant;
  logic                                   writeback_valid;
  logic [IdBits-1:0]                      writeback_id;
  logic [ListBits-1:0]                    writeback_data;
  logic [1:0][WordBits-1:0]               pair_data;
  logic                                   marks_quiet;
  logic [1:0]                             overflow_events;

  logic [2:0]                             active_count;
  logic                                   active_depart;
  logic                                   idle_now;
  logic                                   core_idle;
  logic [16:0]                            overflow_sum;

  // ---------------------------------------------------------------------------
  // Batch descriptor
  // ---------------------------------------------------------------------------
  // The descriptor is held from its acceptance until the lanes have taken its
  // last pair. The next one can then arrive and its walk can fill the buffer
  // while the patcher finishes.
  assign bat_ready    = ~batch_valid & init_done;
  assign batch_accept = bat_valid & bat_ready;

  always_ff @(posedge clk_centre) begin
    if (rst) begin
      batch_valid    <= 1'b0;
      batch_started  <= 1'b0;
      batch_count    <= '0;
      batch_depart   <= 1'b0;
      batch_id       <= '0;
      batch_position <= '0;
      walk_done      <= 1'b0;
    end else begin
      if (batch_accept) begin
        batch_valid    <= 1'b1;
        batch_started  <= 1'b0;
        batch_count    <= bat_count;
        batch_depart   <= bat_depart;
        batch_id       <= bat_id;
        batch_position <= bat_pos;
        walk_done      <= bat_depart;
      end else if (issue_done) begin
        batch_valid <= 1'b0;
      end else begin
        if (patcher_start) begin
          batch_started <= 1'b1;
        end
        if (incoming_end) begin
          walk_done <= 1'b1;
        end
      end
    end
  end

  assign patcher_start   = batch_valid & ~batch_started & patcher_idle;
  assign schedule_enable = batch_valid & batch_started & patcher_testing;

  // ---------------------------------------------------------------------------
  // Candidate intake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_centre) begin
    if (rst) begin
      incoming_valid <= '0;
      incoming_end   <= 1'b0;
    end else begin
      incoming_valid <= cand_ready ? cand_valid : 2'b00;
      incoming_end   <= cand_ready & cand_end;
    end
  end

  always_ff @(posedge clk_centre) begin
    if (rst) begin
      incoming_id  <= '0;
      incoming_ref <= '0;
    end else if (cand_ready) begin
      incoming_id  <= cand_id;
      incoming_ref <= cand_ref;
    end
  end

  // A centre of the batch reaches the walk like any particle of the home
  // cell. It is dropped here, because its pairs with the other centres are
  // tested from the descriptor.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      incoming_keep[x] = incoming_valid[x];
      for (int m = 0; m < 4; m++) begin
        if (3'(m) < batch_count && batch_id[m] == incoming_id[x]) begin
          incoming_keep[x] = 1'b0;
        end
      end
    end
  end

  assign write_valid    = {&incoming_keep, |incoming_keep};
  assign write_entry[0] = incoming_keep[0] ? {incoming_ref[0], incoming_id[0]} : {incoming_ref[1], incoming_id[1]};
  assign write_entry[1] = {incoming_ref[1], incoming_id[1]};

  // cand_ready is a register, so it leaves room for the pair already in the
  // intake register and for two more.
  assign occupancy_next = fill_pointer + {6'd0, write_valid[0]} + {6'd0, write_valid[1]} - consume_pointer;
  assign arriving       = cand_ready ? ({1'b0, cand_valid[0]} + {1'b0, cand_valid[1]}) : 2'd0;
  assign walk_open_next = (batch_accept & ~bat_depart) |
                          (batch_valid & ~batch_depart & ~walk_done & ~incoming_end & ~(cand_ready & cand_end));

  always_ff @(posedge clk_centre) begin
    if (rst) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= walk_open_next & ({1'b0, occupancy_next} + {6'd0, arriving} + 8'd2 <= 8'd64);
    end
  end

  nsu_candidate_buffer #(
    .LANES (LANES)
  ) u_candidates (
    .clk          (clk_centre),
    .rst          (rst),
    .write_valid  (write_valid),
    .write_entry  (write_entry),
    .fill_pointer (fill_pointer),
    .read_base    (read_base),
    .read_offset  (read_offset),
    .read_entry   (read_entry)
  );

  // ---------------------------------------------------------------------------
  // Pair scheduling and lanes
  // ---------------------------------------------------------------------------
  nsu_pair_scheduler #(
    .LANES    (LANES),
    .HitDepth (HitDepth)
  ) u_scheduler (
    .clk             (clk_centre),
    .rst             (rst),
    .start           (patcher_start),
    .enable          (schedule_enable),
    .centre_count    (batch_count),
    .depart          (batch_depart),
    .centre_id       (batch_id),
    .centre_position (batch_position),
    .walk_done       (walk_done),
    .fill_pointer    (fill_pointer),
    .consume_pointer (consume_pointer),
    .read_base       (read_base),
    .read_offset     (read_offset),
    .read_entry      (read_entry),
    .lane_valid      (lane_valid),
    .lane_tag        (lane_tag),
    .lane_position   (lane_position),
    .lane_reference  (lane_reference),
    .group_retire    (group_retire),
    .group_pop       (group_pop),
    .issue_done      (issue_done),
    .drained         (hits_drained),
    .pairs_issued    (pairs_issued),
    .test_cycle      (test_cycle)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    nsu_distance_lane #(
      .TagBits (TagBits)
    ) u_lane (
      .clk          (clk_centre),
      .rst          (rst),
      .radius       (cfg_list_radius),
      .in_valid     (lane_valid[l]),
      .in_tag       (lane_tag[l]),
      .in_position  (lane_position[l]),
      .in_reference (lane_reference[l]),
      .out_valid    (result_valid[l]),
      .out_tag      (result_tag[l]),
      .out_hit      (result_hit[l])
    );
  end

  assign group_hit    = result_valid & result_hit;
  assign group_push   = |group_hit;
  assign group_retire = |result_valid & ~group_push;

  // ---------------------------------------------------------------------------
  // Patcher and list port
  // ---------------------------------------------------------------------------
  nsu_patcher #(
    .LANES    (LANES),
    .HitDepth (HitDepth)
  ) u_patcher (
    .clk             (clk_south),
    .rst             (rst),
    .start           (patcher_start),
    .start_count     (batch_count),
    .start_id        (batch_id),
    .idle            (patcher_idle),
    .testing         (patcher_testing),
    .done            (patcher_done),
    .issue_done      (issue_done),
    .hits_drained    (hits_drained),
    .group_push      (group_push),
    .group_hit       (group_hit),
    .group_tag       (result_tag),
    .group_pop       (group_pop),
    .request_valid   (patch_valid),
    .request_write   (patch_write),
    .request_id      (patch_id),
    .request_data    (patch_data),
    .request_grant   (patch_grant),
    .writeback_valid (writeback_valid),
    .writeback_id    (writeback_id),
    .writeback_data  (writeback_data),
    .pair_data       (pair_data),
    .mark_valid      (mark_valid),
    .mark_ready      (mark_ready),
    .mark_id         (mark_id),
    .marks_quiet     (marks_quiet),
    .overflow_events (overflow_events)
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_data[p] = {list_rdata[2*p+1][WordBits-129:0], list_rdata[2*p]};
    end
  end

  nsu_list_port u_list_port (
    .clk             (clk_south),
    .rst             (rst),
    .cfg_loaded      (cfg_loaded),
    .core_idle       (core_idle),
    .init_done       (init_done),
    .lst_req_valid   (lst_req_valid),
    .lst_req_ready   (lst_req_ready),
    .lst_req_id      (lst_req_id),
    .lst_rsp_valid   (lst_rsp_valid),
    .lst_rsp_ready   (lst_rsp_ready),
    .lst_rsp_id      (lst_rsp_id),
    .lst_rsp_data    (lst_rsp_data),
    .lst_stable      (lst_stable),
    .patch_valid     (patch_valid),
    .patch_write     (patch_write),
    .patch_id        (patch_id),
    .patch_data      (patch_data),
    .patch_grant     (patch_grant),
    .writeback_valid (writeback_valid),
    .writeback_id    (writeback_id),
    .writeback_data  (writeback_data),
    .list_ce         (list_ce),
    .list_we         (list_we),
    .list_addr       (list_addr),
    .list_wdata      (list_wdata),
    .list_rdata      (list_rdata)
  );

  // ---------------------------------------------------------------------------
  // Idle flags
  // ---------------------------------------------------------------------------
  assign idle_now  = init_done & ~batch_valid & patcher_idle & marks_quiet;
  assign core_idle = a_idle & idle_now;

  always_ff @(posedge clk_south) begin
    if (rst) begin
      b_idle <= 1'b0;
    end else begin
      b_idle <= idle_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Performance counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_south) begin
    if (rst) begin
      active_count  <= '0;
      active_depart <= 1'b0;
    end else if (patcher_start) begin
      active_count  <= batch_count;
      active_depart <= batch_depart;
    end
  end

  assign overflow_sum = {1'b0, sts_overflows} + {15'd0, overflow_events};

  always_ff @(posedge clk_south) begin
    if (rst) begin
      sts_overflows   <= '0;
      sts_batches     <= '0;
      sts_centers     <= '0;
      sts_pair_tests  <= '0;
      sts_test_cycles <= '0;
    end else begin
      sts_overflows   <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      sts_pair_tests  <= sts_pair_tests + {29'd0, pairs_issued};
      sts_test_cycles <= sts_test_cycles + {31'd0, test_cycle};
      if (patcher_done) begin
        sts_batches <= sts_batches + 32'd1;
        if (~active_depart) begin
          sts_centers <= sts_centers + {29'd0, active_count};
        end
      end
    end
  end

endmodule
