// =============================================================================
// nsu_patcher.sv : rebuilds centre lists and patches their neighbours
// =============================================================================
module nsu_patcher
  import nsu_pkg::*;
#(
  parameter  int LANES     = 4,
  parameter  int HitDepth  = 8,
  localparam int TagBits   = 14,
  localparam int WordBits  = CountBits + 1 + ListSlots * IdBits
) (
  input  logic                              clk,
  input  logic                              rst,
  // batch control
  input  logic                              start,
  input  logic [2:0]                        start_count,
  input  logic [3:0][IdBits-1:0]            start_id,
  output logic                              idle,
  output logic                              testing,
  output logic                              done,
  input  logic                              issue_done,
  input  logic                              hits_drained,
  // hit groups from the lanes
  input  logic                              group_push,
  input  logic [LANES-1:0]                  group_hit,
  input  logic [LANES-1:0][TagBits-1:0]     group_tag,
  output logic                              group_pop,
  // list banks
  output logic                              request_valid,
  output logic                              request_write,
  output logic [IdBits-1:0]                 request_id,
  output logic [ListBits-1:0]               request_data,
  input  logic                              request_grant,
  output logic                              writeback_valid,
  output logic [IdBits-1:0]                 writeback_id,
  output logic [ListBits-1:0]               writeback_data,
  input  logic [1:0][WordBits-1:0]          pair_data,
  // dirty marks
  output logic                              mark_valid,
  input  logic                              mark_ready,
  output logic [IdBits-1:0]                 mark_id,
  output logic                              marks_quiet,
  // status
  output logic [1:0]                        overflow_events
);

  localparam int MarkDepth  = 8;
  localparam int MarkBits   = $clog2(MarkDepth + 1);
  localparam int GroupBits  = LANES * (1 + TagBits);
  localparam int HitBits    = $clog2(HitDepth + 1);
  localparam int Full       = ListSlots;

  typedef enum logic [2:0] {
    Idle,
    Load,
    Test,
    Close,
    Flush
  } state_t;

  typedef enum logic [2:0] {
    OpLoad,
    OpWrite,
    OpAdd,
    OpFlag,
    OpRemove
  } op_kind_t;

  typedef struct packed {
    op_kind_t          kind;
    logic [IdBits-1:0] target;
    logic [1:0]        centre;
  } op_t;

  typedef logic [ListSlots-1:0][IdBits-1:0] slots_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  state_t                          state;
  logic [2:0]                      centre_count;
  logic [3:0][IdBits-1:0]          centre_id;
  logic [2:0]                      load_index;
  logic [1:0]                      close_index;
  logic                            issue_seen;

  // Centre lists, edited in place from their old contents
  slots_t [3:0]                    list_id;
  logic [3:0][CountBits-1:0]       list_count;
  logic [3:0]                      list_overflow;
  logic [3:0][ListSlots-1:0]       keep;
  logic [3:0][CountBits-1:0]       reserve;
  logic [3:0]                      removed;

  logic [3:0][ListSlots-1:0]       slot_load;
  logic [3:0][ListSlots-1:0][IdBits-1:0] slot_data;
  logic [3:0]                      load_now;
  logic [3:0][CountBits-1:0]       list_count_next;
  logic [3:0]                      list_overflow_next;
  logic [3:0][ListSlots-1:0]       keep_next;
  logic [3:0][CountBits-1:0]       reserve_next;
  logic [3:0]                      removed_next;

  logic [3:0]                      append_now;
  logic [3:0][IdBits-1:0]          append_value;
  logic [3:0][ListSlots-1:0]       keep_set;
  logic [3:0]                      overflow_set;
  logic [3:0]                      reserve_increment;
  logic [3:0]                      reserve_decrement;
  logic                            swap_now;

  // One view of a centre list serves the hit compare, the close and the
  // centre's write, which never need it in the same cycle
  logic [1:0]                      view_centre;
  slots_t                          view_slots;
  logic [CountBits-1:0]            view_count;
  logic [ListSlots-1:0]            view_keep;
  logic                            head_is_write;
  logic                            write_pending;
  logic [1:0]                      write_centre;

  // ---------------------------------------------------------------------------
  // Hit queue and current hit
  // ---------------------------------------------------------------------------
  logic [GroupBits-1:0]            group_in;
  logic [GroupBits-1:0]            group_head;
  logic [HitBits-1:0]              group_count;
  logic [LANES-1:0]                head_hit;
  logic [LANES-1:0][TagBits-1:0]   head_tag;
  logic [LANES-1:0]                head_done;
  logic                            head_second;
  logic [LANES-1:0]                pending;
  logic [LANES-1:0]                pick;
  logic [TagBits-1:0]              pick_tag;
  logic                            pick_pair;
  logic [1:0]                      pick_centre;
  logic [1:0]                      pick_partner;
  logic [IdBits-1:0]               pick_id;
  logic                            pick_first_pass;
  logic                            pick_last;
  logic                            take;

  logic                            hit_valid;
  logic                            hit_pair;
  logic                            hit_second;
  logic [1:0]                      hit_centre;
  logic [1:0]                      hit_partner;
  logic [IdBits-1:0]               hit_target;
  logic [ListSlots-1:0]            hit_match;
  logic                            hit_advance;

  logic                            class_valid;
  logic                            class_pair;
  logic                            class_second;
  logic [1:0]                      class_centre;
  logic [1:0]                      class_partner;
  logic [IdBits-1:0]               class_target;
  logic [ListSlots-1:0]            class_match;
  logic                            class_stall;
  logic [3:0]                      room_unknown;
  logic                            room_wait;
  logic                            class_fire;
  logic                            classify_event;

  // ---------------------------------------------------------------------------
  // Operation queue and bank pipeline
  // ---------------------------------------------------------------------------
  logic                            op_push;
  op_t                             op_in;
  op_t                             op_head;
  logic [1:0]                      op_count;
  logic                            op_space;
  logic                            op_hazard;

  logic                            a_valid;
  op_t                             a_op;
  logic                            b_valid;
  op_t                             b_op;
  logic                            c_valid;
  op_t                             c_op;
  logic [WordBits-1:0]             c_word;
  logic [ListSlots-1:0]            c_found;
  logic [ListSlots-1:0]            c_last;
  logic [ListSlots-1:0]            c_tail;
  logic [WordBits-1:0]             read_word;
  logic [CountBits-1:0]            read_count;
  slots_t                          read_slots;
  logic [IdBits-1:0]               read_self;
  logic [ListSlots-1:0]            read_found;
  logic [ListSlots-1:0]            read_last;
  logic [ListSlots-1:0]            read_tail;
  logic                            d_valid;
  op_t                             d_op;
  logic                            d_accepted;
  logic                            d_mark;
  logic                            pipe_empty;

  // ---------------------------------------------------------------------------
  // Edit datapath
  // ---------------------------------------------------------------------------
  logic [CountBits-1:0]            edit_count;
  logic                            edit_overflow;
  slots_t                          edit_slots;
  logic [IdBits-1:0]               edit_self;
  logic                            edit_present;
  logic [CountBits-1:0]            edit_last;
  logic [IdBits-1:0]               edit_last_id;
  logic                            edit_room;
  slots_t                          edit_new_slots;
  logic [CountBits-1:0]            edit_new_count;
  logic                            edit_new_overflow;
  logic                            edit_accepted;
  logic                            edit_mark;

  // ---------------------------------------------------------------------------
  // Close and marks
  // ---------------------------------------------------------------------------
  logic [ListSlots-1:0]            find_lost;
  logic [ListSlots-1:0]            find_first;
  logic [IdBits-1:0]               find_lost_id;
  logic [CountBits-1:0]            find_last;
  logic [IdBits-1:0]               find_last_id;
  logic                            find_last_keep;
  logic                            find_now;
  logic                            close_ready;
  logic                            close_found;
  logic [ListSlots-1:0]            close_first;
  logic [IdBits-1:0]               close_lost_id;
  logic                            close_lost_centre;
  logic [CountBits-1:0]            close_last;
  logic [IdBits-1:0]               close_last_id;
  logic                            close_last_keep;
  logic                            close_self_mark;
  logic                            close_finish;

  logic                            mark_push;
  logic [IdBits-1:0]               mark_push_id;
  logic [MarkBits-1:0]             mark_count;
  logic [MarkBits-1:0]             mark_reserved;
  logic                            mark_credit;
  logic                            mark_from_result;
  logic                            mark_reserve_add;
  logic                            mark_reserve_drop;
  logic                            mark_pop;
  logic [1:0]                      mark_quiet_count;

  // ---------------------------------------------------------------------------
  // Batch sequence
  // ---------------------------------------------------------------------------
  assign pipe_empty = (op_count == 2'd0) & ~a_valid & ~b_valid & ~c_valid & ~d_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= Idle;
      centre_count <= '0;
      centre_id    <= '0;
      load_index   <= '0;
      close_index  <= '0;
      issue_seen   <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state        <= Load;
            centre_count <= start_count;
            centre_id    <= start_id;
            load_index   <= '0;
            close_index  <= '0;
            issue_seen   <= 1'b0;
          end
        end
        Load: begin
          if (load_index < centre_count && op_space) begin
            load_index <= load_index + 3'd1;
          end
          if (load_index == centre_count && pipe_empty) begin
            state <= Test;
          end
        end
        Test: begin
          if (issue_done) begin
            issue_seen <= 1'b1;
          end
          if ((issue_seen | issue_done) && hits_drained && ~hit_valid && ~class_valid && pipe_empty) begin
            state <= Close;
          end
        end
        Close: begin
          if (close_finish) begin
            close_index <= close_index + 2'd1;
            if ({1'b0, close_index} + 3'd1 == centre_count) begin
              state <= Flush;
            end
          end
        end
        default: begin
          if (pipe_empty) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  assign idle    = (state == Idle);
  assign testing = (state == Test);
  assign done    = (state == Flush) & pipe_empty;

  // ---------------------------------------------------------------------------
  // Hit queue
  // ---------------------------------------------------------------------------
  // Each entry holds the hits of one issued cycle. The scheduler's credits
  // keep the queue from overflowing.
  assign group_in = {group_hit, group_tag};

  nsu_patch_fifo #(
    .WIDTH (GroupBits),
    .DEPTH (HitDepth)
  ) u_hit_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (group_push),
    .push_data (group_in),
    .pop       (group_pop),
    .head      (group_head),
    .count     (group_count)
  );

  assign head_hit = group_head[GroupBits-1:LANES*TagBits];
  assign head_tag = group_head[LANES*TagBits-1:0];
  assign pending  = (group_count != '0) ? (head_hit & ~head_done) : '0;
  assign pick     = pending & (~pending + LANES'(1));

  always_comb begin
    pick_tag = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        pick_tag = head_tag[l];
      end
    end
  end

  assign pick_pair       = pick_tag[13];
  assign pick_centre     = pick_tag[12:11];
  assign pick_partner    = pick_tag[10:9];
  assign pick_id         = pick_tag[8:0];
  assign pick_first_pass = pick_pair & ~head_second;
  assign pick_last       = ((pending & ~pick) == '0) & ~pick_first_pass;
  assign take            = (state == Test) & (|pending) & (~hit_valid | hit_advance);
  assign group_pop       = take & pick_last;

  // A hit between two centres is classified twice, once against each list.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_done   <= '0;
      head_second <= 1'b0;
    end else if (take) begin
      head_second <= pick_first_pass;
      if (pick_last) begin
        head_done <= '0;
      end else if (~pick_first_pass) begin
        head_done <= head_done | pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid   <= 1'b0;
      hit_pair    <= 1'b0;
      hit_second  <= 1'b0;
      hit_centre  <= '0;
      hit_partner <= '0;
      hit_target  <= '0;
    end else if (take) begin
      hit_valid  <= 1'b1;
      hit_pair   <= pick_pair;
      hit_second <= pick_pair & head_second;
      if (pick_pair & head_second) begin
        hit_centre  <= pick_partner;
        hit_partner <= pick_centre;
        hit_target  <= centre_id[pick_centre];
      end else begin
        hit_centre  <= pick_centre;
        hit_partner <= pick_partner;
        hit_target  <= pick_id;
      end
    end else if (hit_advance) begin
      hit_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Hit classification
  // ---------------------------------------------------------------------------
  // A hit already in the centre's old list is kept where it is. A new one
  // takes a place only while the list, counting every old entry that may
  // still be lost, holds fewer than 27.
  assign head_is_write = (op_count != 2'd0) & (op_head.kind == OpWrite);

  // A centre's write stays in the view from its push until its grant, and the
  // close waits for it, so the view select comes from registers only.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_centre  <= '0;
    end else if (op_push && op_in.kind == OpWrite) begin
      write_pending <= 1'b1;
      write_centre  <= op_in.centre;
    end else if (request_grant && head_is_write) begin
      write_pending <= 1'b0;
    end
  end

  always_comb begin
    if (state == Test) begin
      view_centre = hit_centre;
    end else if (write_pending) begin
      view_centre = write_centre;
    end else begin
      view_centre = close_index;
    end
  end

  assign view_slots = list_id[view_centre];
  assign view_count = list_count[view_centre];
  assign view_keep  = keep[view_centre];

  always_comb begin
    for (int s = 0; s < ListSlots; s++) begin
      hit_match[s] = (CountBits'(s) < view_count) & (view_slots[s] == hit_target);
    end
  end

  // The compare is registered, and the hit acts on the lists one cycle later.
  // Old entries do not move during the test, so a held match stays valid.
  // A list whose last places are held by additions still in flight waits for
  // their results before it leaves a new hit out, since a neighbour that
  // refuses one gives its place back.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_unknown[k] = (reserve[k] >= CountBits'(Full)) & (reserve[k] != list_count[k]);
    end
  end

  assign room_wait   = ~|class_match & ~(class_pair & class_second)
                     & (room_unknown[class_centre] | (class_pair & room_unknown[class_partner]));
  assign class_stall = (op_count == 2'd2) | (d_valid & (d_op.kind == OpAdd)) | room_wait;
  assign class_fire  = class_valid & ~class_stall & (state == Test);
  assign hit_advance = hit_valid & (~class_valid | class_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid   <= 1'b0;
      class_pair    <= 1'b0;
      class_second  <= 1'b0;
      class_centre  <= '0;
      class_partner <= '0;
      class_target  <= '0;
      class_match   <= '0;
    end else if (hit_advance) begin
      class_valid   <= 1'b1;
      class_pair    <= hit_pair;
      class_second  <= hit_second;
      class_centre  <= hit_centre;
      class_partner <= hit_partner;
      class_target  <= hit_target;
      class_match   <= hit_match;
    end else if (class_fire) begin
      class_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // List register updates
  // ---------------------------------------------------------------------------
  always_comb begin
    append_now        = '0;
    append_value      = '0;
    keep_set          = '0;
    overflow_set      = '0;
    reserve_increment = '0;
    reserve_decrement = '0;
    classify_event    = 1'b0;
    op_push           = 1'b0;
    op_in             = '{kind: OpLoad, target: '0, centre: '0};
    mark_push         = 1'b0;
    mark_push_id      = d_op.target;
    mark_reserve_add  = 1'b0;
    swap_now          = 1'b0;
    close_finish      = 1'b0;

    // old lists
    if (state == Load && load_index < centre_count && op_space) begin
      op_push = 1'b1;
      op_in   = '{kind: OpLoad, target: centre_id[load_index[1:0]], centre: load_index[1:0]};
    end

    // hits
    if (class_fire) begin
      if (|class_match) begin
        keep_set[class_centre] = class_match;
      end else if (~class_pair) begin
        op_push = 1'b1;
        if (reserve[class_centre] < CountBits'(Full)) begin
          op_in                         = '{kind: OpAdd, target: class_target, centre: class_centre};
          reserve_increment[class_centre] = 1'b1;
        end else begin
          op_in                    = '{kind: OpFlag, target: class_target, centre: class_centre};
          overflow_set[class_centre] = 1'b1;
          classify_event           = 1'b1;
        end
      end else if (~class_second) begin
        if (reserve[class_centre] < CountBits'(Full) && reserve[class_partner] < CountBits'(Full)) begin
          append_now[class_centre]         = 1'b1;
          append_value[class_centre]       = class_target;
          append_now[class_partner]        = 1'b1;
          append_value[class_partner]      = centre_id[class_centre];
          reserve_increment[class_centre]  = 1'b1;
          reserve_increment[class_partner] = 1'b1;
        end else begin
          overflow_set[class_centre]  = 1'b1;
          overflow_set[class_partner] = 1'b1;
          classify_event            = 1'b1;
        end
      end
    end

    // results of neighbour edits
    if (d_valid && d_op.kind == OpAdd) begin
      if (d_accepted) begin
        append_now[d_op.centre]   = 1'b1;
        append_value[d_op.centre] = d_op.target;
      end else begin
        overflow_set[d_op.centre]      = 1'b1;
        reserve_decrement[d_op.centre] = 1'b1;
      end
    end
    if (mark_from_result) begin
      mark_push = 1'b1;
    end

    // lost neighbours, then the centre's own write
    if (state == Close && close_ready) begin
      if (close_found) begin
        if (close_lost_centre) begin
          swap_now = 1'b1;
        end else if (op_space && mark_credit) begin
          swap_now         = 1'b1;
          op_push          = 1'b1;
          op_in            = '{kind: OpRemove, target: close_lost_id, centre: close_index};
          mark_reserve_add = 1'b1;
        end
      end else if (op_space && (~close_self_mark || (mark_credit && ~mark_from_result))) begin
        close_finish = 1'b1;
        op_push      = 1'b1;
        op_in        = '{kind: OpWrite, target: centre_id[close_index], centre: close_index};
        if (close_self_mark) begin
          mark_push        = 1'b1;
          mark_push_id     = centre_id[close_index];
          mark_reserve_add = 1'b1;
        end
      end
    end
  end

  // Each slot loads from one of three sources, and reset loads it with zero
  // through the same path.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      load_now[k] = ~rst & c_valid & (c_op.kind == OpLoad) & (c_op.centre == 2'(k));
      for (int s = 0; s < ListSlots; s++) begin
        logic appending;
        logic moving;
        logic clearing;
        appending       = ~rst & append_now[k] & (CountBits'(s) == list_count[k]);
        moving          = ~rst & swap_now & (close_index == 2'(k)) & close_first[s] & (CountBits'(s) != close_last);
        clearing        = swap_now & (close_index == 2'(k)) & (CountBits'(s) == close_last);
        slot_load[k][s] = rst | load_now[k] | appending | moving | clearing;
        slot_data[k][s] = (edit_slots[s] & {IdBits{load_now[k]}}) |
                          (append_value[k] & {IdBits{appending}}) |
                          (close_last_id & {IdBits{moving}});
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_centre
    for (genvar s = 0; s < ListSlots; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (slot_load[k][s]) begin
          list_id[k][s] <= slot_data[k][s];
        end
      end
    end
  end

  always_comb begin
    list_count_next    = list_count;
    list_overflow_next = list_overflow;
    keep_next          = keep;
    reserve_next       = reserve;
    removed_next       = removed;

    for (int k = 0; k < 4; k++) begin
      keep_next[k] = keep[k] | keep_set[k];
      if (overflow_set[k]) begin
        list_overflow_next[k] = 1'b1;
      end
      reserve_next[k] = reserve[k] + CountBits'(reserve_increment[k]) - CountBits'(reserve_decrement[k]);

      if (append_now[k]) begin
        for (int s = 0; s < ListSlots; s++) begin
          if (CountBits'(s) == list_count[k]) begin
            keep_next[k][s] = 1'b1;
          end
        end
        list_count_next[k] = list_count[k] + CountBits'(1);
      end

      if (swap_now && close_index == 2'(k)) begin
        for (int s = 0; s < ListSlots; s++) begin
          if (CountBits'(s) == close_last) begin
            keep_next[k][s] = 1'b0;
          end else if (close_first[s]) begin
            keep_next[k][s] = close_last_keep;
          end
        end
        list_count_next[k] = close_last;
        removed_next[k]    = 1'b1;
      end

      if (load_now[k]) begin
        list_count_next[k]    = edit_count;
        list_overflow_next[k] = 1'b0;
        keep_next[k]          = '0;
        reserve_next[k]       = edit_count;
        removed_next[k]       = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count    <= '0;
      list_overflow <= '0;
      keep          <= '0;
      reserve       <= '0;
      removed       <= '0;
    end else begin
      list_count    <= list_count_next;
      list_overflow <= list_overflow_next;
      keep          <= keep_next;
      reserve       <= reserve_next;
      removed       <= removed_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation queue
  // ---------------------------------------------------------------------------
  nsu_patch_fifo #(
    .WIDTH ($bits(op_t)),
    .DEPTH (2)
  ) u_op_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (op_push),
    .push_data (op_in),
    .pop       (request_grant),
    .head      (op_head),
    .count     (op_count)
  );

  assign op_space = (op_count != 2'd2);

  // A list that is still between its read and its write-back is not read
  // again, so two edits of one list never overlap.
  assign op_hazard = (a_valid & (a_op.target == op_head.target)) |
                     (b_valid & (b_op.target == op_head.target)) |
                     (c_valid & (c_op.target == op_head.target));

  assign request_valid = (op_count != 2'd0) & ~op_hazard;
  assign request_write = (op_head.kind == OpWrite);
  assign request_id    = op_head.target;
  assign request_data  = {{(ListBits - WordBits){1'b0}}, view_slots, list_overflow[view_centre], view_count};

  // ---------------------------------------------------------------------------
  // Bank pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= request_grant;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_op       <= '{kind: OpLoad, target: '0, centre: '0};
      b_op       <= '{kind: OpLoad, target: '0, centre: '0};
      c_op       <= '{kind: OpLoad, target: '0, centre: '0};
      d_op       <= '{kind: OpLoad, target: '0, centre: '0};
      c_word     <= '0;
      c_found    <= '0;
      c_last     <= '0;
      c_tail     <= '0;
      d_accepted <= 1'b0;
      d_mark     <= 1'b0;
    end else begin
      if (request_grant) begin
        a_op <= op_head;
      end
      if (a_valid) begin
        b_op <= a_op;
      end
      if (b_valid) begin
        c_op <= b_op;
      end
      if (b_valid && b_op.kind != OpWrite) begin
        c_word  <= read_word;
        c_found <= read_found;
        c_last  <= read_last;
        c_tail  <= read_tail;
      end
      if (c_valid) begin
        d_op       <= c_op;
        d_accepted <= edit_accepted;
        d_mark     <= edit_mark;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour list edit
  // ---------------------------------------------------------------------------
  // The search for the centre and the slot decodes are done on the word as it
  // leaves the banks, so that the write-back cycle holds only the slot muxes.
  assign read_word  = pair_data[b_op.target[IdBits-1]];
  assign read_count = read_word[CountBits-1:0];
  assign read_slots = read_word[WordBits-1:CountBits+1];
  assign read_self  = centre_id[b_op.centre];

  always_comb begin
    for (int s = 0; s < ListSlots; s++) begin
      read_found[s] = (CountBits'(s) < read_count) & (read_slots[s] == read_self);
      read_last[s]  = (CountBits'(s) + CountBits'(1) == read_count);
      read_tail[s]  = (CountBits'(s) == read_count);
    end
  end

  assign edit_count    = c_word[CountBits-1:0];
  assign edit_overflow = c_word[CountBits];
  assign edit_slots    = c_word[WordBits-1:CountBits+1];
  assign edit_self     = centre_id[c_op.centre];
  assign edit_last     = edit_count - CountBits'(1);
  assign edit_room     = edit_count < CountBits'(Full);
  assign edit_present  = |c_found;

  always_comb begin
    edit_last_id = '0;
    for (int s = 0; s < ListSlots; s++) begin
      edit_last_id = edit_last_id | (edit_slots[s] & {IdBits{c_last[s]}});
    end
  end

  always_comb begin
    edit_new_slots    = edit_slots;
    edit_new_count    = edit_count;
    edit_new_overflow = edit_overflow;
    case (c_op.kind)
      OpAdd: begin
        if (~edit_present && edit_room) begin
          for (int s = 0; s < ListSlots; s++) begin
            if (c_tail[s]) begin
              edit_new_slots[s] = edit_self;
            end
          end
          edit_new_count = edit_count + CountBits'(1);
        end else if (~edit_present) begin
          edit_new_overflow = 1'b1;
        end
      end
      OpFlag: begin
        edit_new_overflow = 1'b1;
      end
      OpRemove: begin
        if (edit_present) begin
          for (int s = 0; s < ListSlots; s++) begin
            if (c_last[s]) begin
              edit_new_slots[s] = '0;
            end else if (c_found[s]) begin
              edit_new_slots[s] = edit_last_id;
            end
          end
          edit_new_count = edit_last;
        end
      end
      default: begin
      end
    endcase
  end

  assign edit_accepted = edit_present | edit_room;
  assign edit_mark     = (c_op.kind == OpRemove) & edit_present & edit_overflow;

  assign writeback_valid = c_valid & (c_op.kind == OpAdd || c_op.kind == OpFlag || c_op.kind == OpRemove);
  assign writeback_id    = c_op.target;
  assign writeback_data  = {{(ListBits - WordBits){1'b0}}, edit_new_slots, edit_new_overflow, edit_new_count};

  // ---------------------------------------------------------------------------
  // Lost neighbours
  // ---------------------------------------------------------------------------
  // The search for the next lost slot is registered, and the swap and the
  // removal follow in the next cycle, because the search alone is most of a
  // cycle and the swap fans out to every slot of the list.
  assign find_last = view_count - CountBits'(1);

  always_comb begin
    for (int s = 0; s < ListSlots; s++) begin
      find_lost[s] = (CountBits'(s) < view_count) & ~view_keep[s];
    end
  end

  assign find_first = find_lost & (~find_lost + ListSlots'(1));

  always_comb begin
    find_lost_id   = '0;
    find_last_id   = '0;
    find_last_keep = 1'b0;
    for (int s = 0; s < ListSlots; s++) begin
      if (find_first[s]) begin
        find_lost_id = view_slots[s];
      end
      if (CountBits'(s) == find_last) begin
        find_last_id   = view_slots[s];
        find_last_keep = view_keep[s];
      end
    end
  end

  // A lost neighbour that is itself a centre of the batch drops the pair
  // from its own list, so it needs no edit and no mark.
  always_comb begin
    close_lost_centre = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (3'(m) < centre_count && centre_id[m] == close_lost_id) begin
        close_lost_centre = 1'b1;
      end
    end
  end

  assign find_now = (state == Close) & ~close_ready & ~write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_ready       <= 1'b0;
      close_found       <= 1'b0;
      close_first       <= '0;
      close_lost_id     <= '0;
      close_last        <= '0;
      close_last_id     <= '0;
      close_last_keep   <= 1'b0;
    end else if (find_now) begin
      close_ready       <= 1'b1;
      close_found       <= |find_lost;
      close_first       <= find_first;
      close_lost_id     <= find_lost_id;
      close_last        <= find_last;
      close_last_id     <= find_last_id;
      close_last_keep   <= find_last_keep;
    end else if (swap_now || close_finish) begin
      close_ready <= 1'b0;
    end
  end

  // An overflowed centre that lost a neighbour is rebuilt again, so the
  // pairs that it left out are tested once more.
  assign close_self_mark = list_overflow[close_index] & removed[close_index];

  // ---------------------------------------------------------------------------
  // Dirty marks
  // ---------------------------------------------------------------------------
  assign mark_from_result  = d_valid & (d_op.kind == OpRemove) & d_mark;
  assign mark_reserve_drop = d_valid & (d_op.kind == OpRemove) & ~d_mark;
  assign mark_pop          = mark_valid & mark_ready;
  assign mark_credit       = mark_reserved < MarkBits'(MarkDepth);

  nsu_patch_fifo #(
    .WIDTH (IdBits),
    .DEPTH (MarkDepth)
  ) u_mark_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (mark_push),
    .push_data (mark_push_id),
    .pop       (mark_pop),
    .head      (mark_id),
    .count     (mark_count)
  );

  assign mark_valid = (mark_count != '0);

  // Every removal holds a place in the mark queue from its issue until its
  // result shows whether the neighbour must be marked.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_reserved <= '0;
    end else begin
      mark_reserved <= mark_reserved + MarkBits'(mark_reserve_add) - MarkBits'(mark_reserve_drop) - MarkBits'(mark_pop);
    end
  end

  // The link side sees a mark one cycle late in its idle flag, so quiet is
  // held off for two cycles after each mark leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_quiet_count <= '0;
    end else if (mark_pop) begin
      mark_quiet_count <= 2'd2;
    end else if (mark_quiet_count != 2'd0) begin
      mark_quiet_count <= mark_quiet_count - 2'd1;
    end
  end

  assign marks_quiet = (mark_count == '0) & (mark_quiet_count == 2'd0);

  assign overflow_events = {1'b0, classify_event} + {1'b0, d_valid & (d_op.kind == OpAdd) & ~d_accepted};

endmodule
