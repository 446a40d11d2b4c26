// =============================================================================
// h6_probes.svh : internal monitors and traced cases of rule H6
// =============================================================================

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  int     h6_watch_id = -1;
  longint h6_lookups[$];
  longint h6_dispatches[$];
  longint h6_releases[$];
  longint h6_walk_ends[$];
  longint h6_walker_grants;
  longint h6_grants_opened;
  int     h6_holds_beside_patch;
  int     h6_holds_opened;
  int     h6_beside;

  always @(posedge clk) begin
    if (h6_watch_id >= 0) begin
      if (dut.u_core_link.u_frontend.lookup_gnt && dut.u_core_link.u_frontend.lookup_id == h6_watch_id[8:0])
        h6_lookups.push_back(cycle);
      if (dut.u_core_link.u_frontend.f4_fire && dut.u_core_link.u_frontend.f4_flit.id == h6_watch_id[8:0])
        h6_dispatches.push_back(cycle);
      if (dut.u_core_link.u_dirty_set.hold_release) h6_releases.push_back(cycle);
    end
    if (dut.u_core_link.walk_done) h6_walk_ends.push_back(cycle);
    h6_walker_grants += $countones(dut.u_core_link.wk_link_gnt) + $countones(dut.u_core_link.walk_start_gnt);
    if (dut.u_core_link.u_dirty_set.hold_start && !dut.u_core_list.u_patcher.idle) h6_holds_beside_patch++;
  end

  // ---------------------------------------------------------------------------
  // Reference cases
  // ---------------------------------------------------------------------------
  function automatic void h6_probe_reference_start(int id);
    h6_lookups.delete();
    h6_dispatches.delete();
    h6_releases.delete();
    h6_watch_id = id;
  endfunction

  // Last dispatch of the watched particle, its lookup and the first hold end
  // after that lookup
  function automatic string h6_probe_reference_end(string name, bit stall);
    longint dispatch = h6_dispatches.size() > 0 ? h6_dispatches[$] : -1;
    longint lookup   = -1;
    longint hold_end = -1;
    bit     straddles;
    h6_watch_id = -1;
    foreach (h6_lookups[index]) if (h6_lookups[index] < dispatch) lookup = h6_lookups[index];
    foreach (h6_releases[index]) if (hold_end < 0 && h6_releases[index] > lookup) hold_end = h6_releases[index];
    straddles = lookup >= 0 && hold_end > lookup && hold_end < dispatch;
    if (stall && !straddles) fail($sformatf("%s: the update did not straddle the hold end", name));
    return $sformatf("lookup at cycle %0d, hold end %0d, dispatch %0d", lookup, hold_end, dispatch);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream cases
  // ---------------------------------------------------------------------------
  function automatic void h6_probe_stream_start();
    h6_grants_opened = h6_walker_grants;
  endfunction

  function automatic string h6_probe_stream_end();
    return $sformatf(", %0d walker link grants in the streamed runs", h6_walker_grants - h6_grants_opened);
  endfunction

  // ---------------------------------------------------------------------------
  // Overlap case
  // ---------------------------------------------------------------------------
  function automatic void h6_probe_overlap_start();
    h6_beside = 0;
  endfunction

  function automatic void h6_probe_overlap_mark();
    h6_holds_opened = h6_holds_beside_patch;
  endfunction

  function automatic void h6_probe_overlap_count();
    if (h6_holds_beside_patch > h6_holds_opened) h6_beside++;
  endfunction

  function automatic string h6_probe_overlap_end();
    if (h6_beside == 0) fail("overlap: no hold started beside a running patch");
    return $sformatf(", a hold started beside a running patch at %0d", h6_beside);
  endfunction

  // ---------------------------------------------------------------------------
  // Operation traces
  // ---------------------------------------------------------------------------
  // These monitors sample at the falling edge, where every register of the
  // core is settled, and record the cycle of each event of a traced particle.
  `define H6_LINK    dut.u_core_link
  `define H6_TABLE   dut.u_core_link.u_hazard_table
  `define H6_MANAGER dut.u_core_link.u_list_manager
  `define H6_DIRTY   dut.u_core_link.u_dirty_set

  typedef struct {
    longint entered;
    longint lookup;
    longint dispatched;
    longint placed;
    longint released;
    longint started;
    longint retired;
    longint collected;
    bit     held;
    bit     drained;
    bit     walking;
    int     lost;
    int     head_lost;
  } h6_trace_t;

  h6_trace_t h6_trace[Particles];
  bit        h6_traced[Particles];
  int        h6_watch_home = -1;
  int        h6_holds;
  longint    h6_hold_cycle;
  int        h6_walks;
  longint    h6_walk_open;
  longint    h6_walk_close;
  longint    h6_walked_at[27];
  int        h6_walk_seen[Particles];
  int        h6_reference_id = -1;
  int        h6_reference_writes;
  longint    h6_reference_written;
  int        h6_reference_lost;

  function automatic void h6_trace_start(int ids[$]);
    foreach (h6_traced[id]) h6_traced[id] = 0;
    foreach (ids[index]) begin
      h6_trace_t blank;
      blank.entered    = -1;
      blank.lookup     = -1;
      blank.dispatched = -1;
      blank.placed     = -1;
      blank.released   = -1;
      blank.started    = -1;
      blank.retired    = -1;
      blank.collected  = -1;
      blank.held       = 0;
      blank.drained    = 0;
      blank.walking    = 0;
      blank.lost       = 0;
      blank.head_lost  = 0;
      h6_trace[ids[index]]  = blank;
      h6_traced[ids[index]] = 1;
    end
    foreach (h6_walk_seen[id]) h6_walk_seen[id] = 0;
  endfunction

  // Watches the next batch of a home cell
  function automatic void h6_watch(int home_cell);
    h6_watch_home = home_cell;
    h6_hold_cycle = -1;
    h6_walk_open  = -1;
    h6_walk_close = -1;
  endfunction

  function automatic void h6_note_start(int id);
    if (h6_traced[id] && h6_trace[id].started < 0) h6_trace[id].started = cycle;
  endfunction

  always @(negedge clk) begin
    // Batch of the watched home cell
    if (`H6_DIRTY.hold_start && int'(`H6_DIRTY.hold_home) == h6_watch_home) begin
      h6_holds++;
      if (h6_hold_cycle < 0) h6_hold_cycle = cycle;
    end
    if (`H6_DIRTY.walk_start && int'(`H6_DIRTY.walk_home) == h6_watch_home) begin
      h6_walks++;
      h6_walk_open  = cycle;
      h6_walk_close = -1;
      foreach (h6_walked_at[offset]) h6_walked_at[offset] = -1;
    end
    if (h6_walk_open >= 0 && h6_walk_close < 0) begin
      for (int bank = 0; bank < 2; bank++)
        if (`H6_LINK.wk_read_valid[bank]) h6_walk_seen[`H6_LINK.wk_read_id[bank]]++;
      foreach (h6_walked_at[offset])
        if (`H6_LINK.walked[offset] && h6_walked_at[offset] < 0) h6_walked_at[offset] = cycle;
      if (`H6_LINK.walk_done) h6_walk_close = cycle;
    end

    // Front end
    if (`H6_LINK.u_frontend.f1_valid && h6_traced[`H6_LINK.u_frontend.f1_flit.id]
        && h6_trace[`H6_LINK.u_frontend.f1_flit.id].entered < 0)
      h6_trace[`H6_LINK.u_frontend.f1_flit.id].entered = cycle;
    if (`H6_LINK.lookup_gnt && h6_traced[`H6_LINK.lookup_id] && h6_trace[`H6_LINK.lookup_id].lookup < 0)
      h6_trace[`H6_LINK.lookup_id].lookup = cycle;
    if (`H6_LINK.op_valid && h6_traced[`H6_LINK.op_id] && h6_trace[`H6_LINK.op_id].dispatched < 0)
      h6_trace[`H6_LINK.op_id].dispatched = cycle;
    if (`H6_DIRTY.take_q && h6_traced[`H6_DIRTY.take_id] && h6_trace[`H6_DIRTY.take_id].collected < 0)
      h6_trace[`H6_DIRTY.take_id].collected = cycle;

    // Hazard table
    for (int entry = 0; entry < 8; entry++) begin
      int staged;
      int owner;
      staged = int'(`H6_TABLE.stage_id);
      owner  = int'(`H6_TABLE.id[entry]);
      if (`H6_TABLE.alloc_onehot[entry] && h6_traced[staged]) begin
        h6_trace[staged].placed  = cycle;
        h6_trace[staged].walking = h6_walk_open >= 0 && h6_walk_close < 0;
      end
      if (`H6_TABLE.valid[entry] && h6_traced[owner]) begin
        if (h6_trace[owner].placed == cycle - 1) h6_trace[owner].held = `H6_TABLE.wait_batch[entry];
        if (h6_hold_cycle >= 0 && cycle == h6_hold_cycle + 1 && `H6_TABLE.drain[entry]) h6_trace[owner].drained = 1;
        if (`H6_TABLE.wait_batch[entry] && (`H6_TABLE.hold_release || `H6_TABLE.walk_passed[entry])
            && h6_trace[owner].released < 0)
          h6_trace[owner].released = cycle;
        if (`H6_TABLE.retire[entry] && h6_trace[owner].retired < 0) h6_trace[owner].retired = cycle;
      end
    end

    // First link or head access of the manager
    for (int bank = 0; bank < 2; bank++)
      if (`H6_MANAGER.lreq_valid[bank] && `H6_MANAGER.lreq_gnt[bank])
        h6_note_start(int'(`H6_MANAGER.id[`H6_MANAGER.lreq_entry[bank]]));
    if (`H6_MANAGER.hreq_valid && `H6_MANAGER.hreq_gnt) h6_note_start(int'(`H6_MANAGER.id[`H6_MANAGER.hreq_entry]));

    // Cycles in which a request of a traced operation finds its bank taken
    // by a reference write, a batch read or a walk head read
    if (`H6_LINK.lookup_req && !`H6_LINK.lookup_gnt && h6_traced[`H6_LINK.lookup_id]
        && `H6_LINK.u_link_arbiter.ref_now[`H6_LINK.lookup_id[0]])
      h6_trace[`H6_LINK.lookup_id].lost++;
    for (int entry = 0; entry < 8; entry++) begin
      int owner;
      bit refused;
      bit head;
      owner   = int'(`H6_MANAGER.id[entry]);
      refused = 0;
      head    = 0;
      for (int bank = 0; bank < 2; bank++)
        if (`H6_MANAGER.lreq_valid[bank] && `H6_MANAGER.lreq_entry[bank] == entry && !`H6_MANAGER.lreq_gnt[bank]
            && (`H6_LINK.u_link_arbiter.ref_now[bank] || `H6_LINK.u_link_arbiter.hold_write[bank]
                || `H6_LINK.u_link_arbiter.bc_wants[bank]))
          refused = 1;
      if (`H6_MANAGER.hreq_valid && `H6_MANAGER.hreq_entry == entry && !`H6_MANAGER.hreq_gnt
          && (`H6_LINK.u_link_arbiter.walk_head_gnt || `H6_LINK.u_link_arbiter.bc_head_gnt))
        head = 1;
      if ((refused || head) && `H6_TABLE.valid[entry] && h6_traced[owner]) h6_trace[owner].lost++;
      if (head && `H6_TABLE.valid[entry] && h6_traced[owner]) h6_trace[owner].head_lost++;
    end

    // Writes of one particle's link word. Only a centre reference write may
    // change the reference of a present particle.
    if (h6_reference_id >= 0) begin
      int          bank;
      logic [63:0] stored;
      logic [63:0] written;
      bank = h6_reference_id % 2;
      if (`H6_LINK.link_ce[bank] && `H6_LINK.link_we[bank] && `H6_LINK.link_addr[bank] == h6_reference_id[8:1]) begin
        stored  = h6_link_word(h6_reference_id);
        written = `H6_LINK.link_wdata[bank];
        if (`H6_LINK.u_link_arbiter.ref_now[bank] || `H6_LINK.u_link_arbiter.hold_write[bank]) begin
          h6_reference_writes++;
          if (h6_reference_written < 0) h6_reference_written = cycle;
        end else if (stored[0] && written[0] && stored[61:29] != written[61:29]) begin
          h6_reference_lost++;
          fail($sformatf("write of %0d's link word at cycle %0d changed its reference from 0x%09h to 0x%09h",
                         h6_reference_id, cycle, stored[61:29], written[61:29]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory readers
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] h6_link_word(int id);
    return id[0] ? dut.u_link1.u_macro.mem[id[8:1]] : dut.u_link0.u_macro.mem[id[8:1]];
  endfunction

  function automatic logic [63:0] h6_position_word(int id);
    case (id[1:0])
      2'd0:    return dut.u_pos0.u_macro.mem[id[8:2]];
      2'd1:    return dut.u_pos1.u_macro.mem[id[8:2]];
      2'd2:    return dut.u_pos2.u_macro.mem[id[8:2]];
      default: return dut.u_pos3.u_macro.mem[id[8:2]];
    endcase
  endfunction

  function automatic logic [32:0] h6_coarse(coord_t position);
    return {position[2][19:9], position[1][19:9], position[0][19:9]};
  endfunction

  // Every cell list in the head and link banks must hold exactly the present
  // particles of its cell, with matching back pointers and cell fields.
  function automatic int h6_check_cells(string label);
    int listed[Particles];
    int errors = 0;
    foreach (listed[id]) listed[id] = -1;
    for (int cell_index = 0; cell_index < 256; cell_index++) begin
      logic [9:0] pointer  = dut.u_head.u_macro.mem[cell_index][9:0];
      logic [9:0] previous = 10'h200;
      int         steps    = 0;
      while (!pointer[9] && steps < Particles) begin
        int          id   = int'(pointer[8:0]);
        logic [63:0] word = h6_link_word(id);
        if (listed[id] >= 0 || !word[0] || int'(word[8:1]) != cell_index || word[28:19] != previous) begin
          if (errors < 4)
            fail($sformatf("%s: cell %0d lists %0d badly (listed in %0d, present %0b, cell %0d, prev 0x%03h)", label,
                           cell_index, id, listed[id], word[0], word[8:1], word[28:19]));
          errors++;
          break;
        end
        listed[id] = cell_index;
        previous   = pointer;
        pointer    = word[18:9];
        steps++;
      end
    end
    foreach (listed[id]) begin
      int expected = model.present[id] ? model.particle_cell(id) : -1;
      if (listed[id] != expected) begin
        if (errors < 4) fail($sformatf("%s: particle %0d is in cell list %0d, expected %0d", label, id, listed[id], expected));
        errors++;
      end
    end
    return errors;
  endfunction

  task automatic h6_wait_hold(string label, int count, int limit = 4000);
    for (int waited = 0; waited < limit && h6_holds == count; waited++) @(core_tick);
    if (h6_holds == count) fail($sformatf("%s: no hold of cell %0d", label, h6_watch_home));
  endtask

  task automatic h6_wait_walk(string label, int count, int limit = 4000);
    for (int waited = 0; waited < limit && h6_walks == count; waited++) @(core_tick);
    if (h6_walks == count) fail($sformatf("%s: no walk of cell %0d", label, h6_watch_home));
  endtask

  // ---------------------------------------------------------------------------
  // V3: held move and held insertion into one cell
  // ---------------------------------------------------------------------------
  // Centre 90 sits in home cell H (3,3,1). Mover 91 steps from (3,5,1), outside
  // the neighbourhood, into B (3,4,1), and 92 is inserted into B within the
  // radius of 91. Both are sent after the hold, 92 from 12 cycles before to 12
  // after 91, while 24 particles in layer z = 0 keep the walk from reaching B
  // early. Both wait under the hold, and the later one must start only after
  // the earlier one has retired.
  task automatic h6_same_cell();
    coord_t centre_home = at(57600, 57600, 24832);
    coord_t mover_out   = at(57600, 82176, 24832);
    coord_t mover_in    = at(57600, 81664, 24832);
    coord_t inserted    = at(60600, 78664, 24832);
    int     ids[$]      = '{90, 91, 92};
    int     together    = 0;
    int     cell_errors = 0;

    fresh_core("same-cell-release");
    for (int index = 0; index < 24; index++) begin
      int id = 100 + index;
      set_home(id, 4 + index % 6, 4 + index / 6, 0);
      send_at(id, home[id]);
      ids.push_back(id);
    end
    place(90, centre_home);
    place(91, mover_out);
    settle("same-cell-release setup");

    // Offsets 0 to 12 run first, then -1 to -12
    for (int step = 0; step < 25; step++) begin
      int        offset = (step <= 12) ? step : 12 - step;
      string     label  = $sformatf("same-cell-release offset %0d", offset);
      int        holds  = h6_holds;
      int        first;
      int        second;
      h6_trace_t early;
      h6_trace_t late;

      h6_watch(1 * 64 + 3 * 8 + 3);
      h6_trace_start('{91, 92});
      toggle_dirty('{90});
      h6_wait_hold(label, holds);
      cycles(2);
      if (offset >= 0) begin
        send_at(91, mover_in);
        cycles(offset);
        send_at(92, inserted);
      end else begin
        send_at(92, inserted);
        cycles(-offset);
        send_at(91, mover_in);
      end
      settle(label);
      check_ids(label, ids);
      cell_errors += h6_check_cells(label);

      // Release and order on cell B
      first  = (h6_trace[91].placed <= h6_trace[92].placed) ? 91 : 92;
      second = (first == 91) ? 92 : 91;
      early  = h6_trace[first];
      late   = h6_trace[second];
      note($sformatf("%s: hold %0d, %0d placed %0d released %0d retired %0d, %0d placed %0d released %0d started %0d",
                     label, h6_hold_cycle, first, early.placed, early.released, early.retired, second, late.placed,
                     late.released, late.started));
      if (early.held && late.held && early.released >= 0 && early.released == late.released) together++;
      if (late.started <= early.retired)
        fail($sformatf("%s: %0d started at cycle %0d, before %0d retired at %0d", label, second, late.started, first,
                       early.retired));

      send_at(91, mover_out);
      depart(92);
      settle({label, " back"});
    end
    if (together == 0) fail("same-cell-release: the move and the insertion were never released in one cycle");
    h6_result("same-cell-release", $sformatf("offsets -12 to 12 cycles, released in one cycle at %0d, cell list errors %0d, failures %0d",
                                             together, cell_errors, failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // V4: centre moves during its own batch
  // ---------------------------------------------------------------------------
  // Centre 93 sits 256 LSB below the x boundary of its home cell H (3,3,1)
  // and is dirtied by an in-cell step of 1024 in y, which also moves its new
  // reference. Its move into A (4,3,1) is offered 0 to 10 cycles after the
  // hold starts. No write other than the walker's may change its reference.
  task automatic h6_centre_move();
    coord_t centre_home = at(65280, 57600, 24832);
    coord_t dirtied     = at(65280, 58624, 24832);
    coord_t moved       = at(65792, 58624, 24832);
    int     ids[$]      = '{93, 94, 95};
    int     centred     = 0;
    int     raced       = 0;

    fresh_core("center-move");
    place(94, at(60000, 57600, 24832));
    place(95, at(70000, 57600, 24832));
    place(93, centre_home);
    settle("center-move setup");

    h6_reference_id   = 93;
    h6_reference_lost = 0;
    for (int arrival = 0; arrival <= 10; arrival++) begin
      string       label = $sformatf("center-move arrival %0d", arrival);
      int          holds = h6_holds;
      logic [63:0] link;
      logic [63:0] position;
      h6_trace_t   trace;

      h6_watch(1 * 64 + 3 * 8 + 3);
      h6_reference_written = -1;
      send_at(93, dirtied);
      h6_wait_hold(label, holds);
      h6_trace_start('{93});
      cycles(arrival);
      send_at(93, moved);
      settle(label);
      check_ids(label, ids);

      // Link and position words of the centre
      trace    = h6_trace[93];
      link     = h6_link_word(93);
      position = h6_position_word(93);
      if (!link[0] || int'(link[8:1]) != model.particle_cell(93))
        fail($sformatf("%s: link word of 93 shows present %0b in cell %0d", label, link[0], link[8:1]));
      if (link[61:29] != h6_coarse(model.position[93]))
        fail($sformatf("%s: reference of 93 is 0x%09h, expected 0x%09h", label, link[61:29],
                       h6_coarse(model.position[93])));
      if (position[59:0] != {model.position[93][2][19:0], model.position[93][1][19:0], model.position[93][0][19:0]})
        fail($sformatf("%s: position word of 93 is 0x%015h", label, position[59:0]));
      if (trace.collected >= 0 && trace.collected < trace.lookup) centred++;
      if (trace.collected >= 0 && trace.collected < trace.lookup && trace.lookup < h6_reference_written) raced++;
      note($sformatf("%s: hold %0d, collected %0d, lookup %0d, dispatch %0d, reference written %0d, move retired %0d",
                     label, h6_hold_cycle, trace.collected, trace.lookup, trace.dispatched, h6_reference_written,
                     trace.retired));

      send_at(93, centre_home);
      settle({label, " back"});
    end
    h6_reference_id = -1;
    if (raced == 0) fail("center-move: no move was looked up between the collection and the reference write");
    h6_result("center-move", {$sformatf("arrivals 0 to 10 cycles after the hold, centre collected before the lookup at %0d, ",
                                        centred),
                              $sformatf("lookup before the reference write at %0d, references lost %0d, failures %0d", raced,
                                        h6_reference_lost, failures - h6_opening_failures)});
  endtask

  // ---------------------------------------------------------------------------
  // V6: move across the home cell around the hold
  // ---------------------------------------------------------------------------
  // Centre 96 sits in H (3,3,1) and 97 moves from (2,3,1) to (4,3,1), within
  // the radius of 96 on both sides. The move is dispatched from 4 cycles
  // before to 4 after the hold starts. The send delay is found from the
  // offset that the previous send gave, since the pipeline is fixed.
  task automatic h6_hold_boundary();
    coord_t centre_home = at(57600, 57600, 24832);
    coord_t left        = at(49000, 57600, 24832);
    coord_t right       = at(66200, 57600, 24832);
    int     ids[$]      = '{96, 97, 98};
    int     base        = 14;
    int     reached     = 0;
    int     straddled   = 0;
    int     cell_errors = 0;

    fresh_core("hold-boundary");
    place(98, at(57600, 49600, 24832));
    place(96, centre_home);
    place(97, left);
    settle("hold-boundary setup");

    for (int target = -4; target <= 4; target++) begin
      string     label  = $sformatf("hold-boundary offset %0d", target);
      longint    offset = 0;
      h6_trace_t trace;

      for (int attempt = 0; attempt < 3; attempt++) begin
        int holds = h6_holds;
        int delay = base + target;
        h6_watch(1 * 64 + 3 * 8 + 3);
        h6_trace_start('{97});
        toggle_dirty('{96});
        cycles(delay);
        send_at(97, right);
        settle(label);
        trace  = h6_trace[97];
        offset = trace.dispatched - h6_hold_cycle;
        if (h6_holds == holds) fail($sformatf("%s: no hold of the home cell", label));
        check_ids(label, ids);
        cell_errors += h6_check_cells(label);
        note($sformatf("%s: delay %0d, lookup %0d, hold %0d, dispatch %0d, placed %0d, drained %0b, held %0b, started %0d, seen %0d",
                       label, delay, trace.lookup - h6_hold_cycle, h6_hold_cycle, offset,
                       trace.placed - h6_hold_cycle, trace.drained, trace.held, trace.started - h6_hold_cycle,
                       h6_walk_seen[97]));

        // Rules H4 and H6 on the move
        if (h6_walk_seen[97] != 1) fail($sformatf("%s: the walk saw 97 %0d times", label, h6_walk_seen[97]));
        if (trace.placed <= h6_hold_cycle && !trace.drained)
          fail($sformatf("%s: move placed %0d cycles before the hold and not drained", label, h6_hold_cycle - trace.placed));
        if (trace.placed > h6_hold_cycle && !trace.held)
          fail($sformatf("%s: move placed %0d cycles after the hold and not held", label, trace.placed - h6_hold_cycle));
        if (trace.held && (h6_walked_at[12] < 0 || h6_walked_at[14] < 0 || trace.started <= h6_walked_at[12]
                           || trace.started <= h6_walked_at[14]))
          fail($sformatf("%s: held move started at %0d, cells walked at %0d and %0d", label, trace.started,
                         h6_walked_at[12], h6_walked_at[14]));

        send_at(97, left);
        settle({label, " back"});
        base = delay - int'(offset);
        if (offset == target) break;
      end
      if (offset == target) reached++;
      if (offset == target && trace.lookup < h6_hold_cycle && trace.dispatched > h6_hold_cycle) straddled++;
    end
    if (reached != 9) fail($sformatf("hold-boundary: only %0d of 9 offsets reached", reached));
    h6_result("hold-boundary", {$sformatf("offsets -4 to 4 cycles from the hold, %0d reached, ", reached),
                                $sformatf("looked up before and dispatched after the hold at %0d, ", straddled),
                                $sformatf("cell list errors %0d, failures %0d", cell_errors, failures - h6_opening_failures)});
  endtask

  // ---------------------------------------------------------------------------
  // V7: operations on the far grid edges during a walk at (0,0,0)
  // ---------------------------------------------------------------------------
  // Centres 10 to 13 sit in home cell (0,0,0) among 48 particles of its
  // eight-cell neighbourhood. Movers 20, 21 and 22 step across a boundary from
  // (7,0,0), (0,7,0) and (0,0,3) on the far x, y and z edges, whose indices
  // 7, 56 and 192 a linear compare would take for H+(-1,1,0), H+(0,-1,1) and
  // H+(0,0,-1). 23 is inserted into and departs from the far corner (7,7,3),
  // index 255 or H-1. An insertion's link word still reads cell 0, the home.
  function automatic void h6_edge_op(int op, output int id, output coord_t target);
    int unsigned step = (op % 2 == 0) ? 512 : 0;
    case (op)
      0, 1:    target = at(122880, 16128 + step, 8192);
      2, 3:    target = at(16128 + step, 122880, 8192);
      4, 5:    target = at(16128 + step, 8192, 57344);
      6:       target = at(122880, 122880, 57344);
      default: target = at(Outside, Outside, Outside);
    endcase
    id = (op < 6) ? 20 + op / 2 : 23;
  endfunction

  // Runs one operation, with no walk for a negative offset and otherwise that
  // many cycles after the walk of (0,0,0) starts. The latency runs from the
  // front end's first stage to the retirement of the table entry.
  task automatic h6_edge_run(int op, int offset, output longint latency, output int lost, output int head_lost);
    int        centres[$] = '{10, 11, 12, 13};
    int        id;
    int        walks      = h6_walks;
    coord_t    target;
    h6_trace_t trace;
    string     label;

    h6_edge_op(op, id, target);
    label = $sformatf("grid-edge operation %0d offset %0d", op, offset);
    h6_watch(0);
    h6_trace_start('{id});
    if (offset >= 0) begin
      toggle_dirty(centres);
      h6_wait_walk(label, walks);
      cycles(offset);
    end
    send_at(id, target);
    settle(label);
    trace   = h6_trace[id];
    latency = trace.retired - trace.entered;
    lost      = trace.lost;
    head_lost = trace.head_lost;
    if (trace.entered < 0 || trace.retired < 0) fail($sformatf("%s: operation not traced", label));
    if (trace.held || trace.drained) fail($sformatf("%s: operation of %0d waited on the hold of (0,0,0)", label, id));
    if (offset >= 0 && !trace.walking)
      fail($sformatf("%s: placed at %0d, outside the walk from %0d to %0d", label, trace.placed, h6_walk_open,
                     h6_walk_close));
    note($sformatf("%s: id %0d, latency %0d, %0d cycles lost to the batch (%0d on the head bank), walk from %0d to %0d, placed %0d",
                   label, id, latency, lost, head_lost, h6_walk_open, h6_walk_close, trace.placed));
  endtask

  task automatic h6_grid_edge();
    int     ids[$]     = '{10, 11, 12, 13};
    int     offsets[$] = '{0, 4, 8, 12, 16};
    longint unloaded[8];
    longint latency;
    int     lost;
    int     head_lost;
    int     head_total = 0;
    int     lost_total = 0;
    longint worst      = 0;
    longint fastest;
    longint slowest;
    int     slower     = 0;

    fresh_core("grid-edge");
    place(10, at(12000, 12000, 12000));
    place(11, at(7936, 7936, 7936));
    place(12, at(16128, 7936, 7936));
    place(13, at(7936, 7936, 16128));
    for (int index = 0; index < 48; index++) begin
      int id = 100 + index;
      set_home(id, index % 4, 1 + (index / 4) % 3, index / 12);
      send_at(id, home[id]);
      ids.push_back(id);
    end
    for (int op = 0; op < 6; op += 2) begin
      int     id;
      coord_t target;
      h6_edge_op(op + 1, id, target);
      place(id, target);
      ids.push_back(id);
    end
    ids.push_back(23);
    settle("grid-edge setup");

    // Each pair of operations leaves the grid as it found it
    for (int op = 0; op < 8; op++) begin
      h6_edge_run(op, -1, unloaded[op], lost, head_lost);
      if (op % 2 == 1) begin
        foreach (offsets[index]) begin
          for (int step = op - 1; step <= op; step++) begin
            h6_edge_run(step, offsets[index], latency, lost, head_lost);
            lost_total += lost;
            head_total += head_lost;
            if (latency > unloaded[step]) slower++;
            if (latency - unloaded[step] > worst) worst = latency - unloaded[step];
            if (latency - unloaded[step] > lost)
              fail($sformatf("grid-edge operation %0d offset %0d: %0d cycles over its unloaded latency, %0d lost to the batch",
                             step, offsets[index], latency - unloaded[step], lost));
          end
        end
      end
    end
    fastest = unloaded[0];
    slowest = unloaded[0];
    foreach (unloaded[op]) begin
      if (unloaded[op] < fastest) fastest = unloaded[op];
      if (unloaded[op] > slowest) slowest = unloaded[op];
    end
    check_ids("grid-edge", ids);
    if (h6_check_cells("grid-edge") != 0) fail("grid-edge: cell lists wrong");
    h6_result("grid-edge", {$sformatf("8 operations unloaded at %0d to %0d cycles, 40 runs in the walk, ", fastest, slowest),
                            $sformatf("%0d slower, worst by %0d cycles, ", slower, worst),
                            $sformatf("%0d bank cycles lost to the batch, %0d of them to walk head reads, ", lost_total,
                                      head_total),
                            $sformatf("failures %0d", failures - h6_opening_failures)});
  endtask

  // ---------------------------------------------------------------------------
  // Seed read in the last cycle of a walk
  // ---------------------------------------------------------------------------
  // Records the first link read of a watched seed granted in a walk_done
  // cycle, the seed's bank output in the next cycle, where the read data is
  // due, and in the cycle after, when an access in between may have replaced
  // it.
  int          h6_seed_id = -1;
  longint      h6_seed_grant;
  bit          h6_seed_held;
  logic [63:0] h6_seed_word;
  logic [63:0] h6_seed_late;

  always @(negedge clk) begin
    if (h6_seed_id >= 0) begin
      if (h6_seed_grant >= 0 && cycle == h6_seed_grant + 1) h6_seed_word = `H6_LINK.link_rdata[h6_seed_id[0]];
      if (h6_seed_grant >= 0 && cycle == h6_seed_grant + 2) h6_seed_late = `H6_LINK.link_rdata[h6_seed_id[0]];
      if (h6_seed_grant < 0 && `H6_DIRTY.link_req && `H6_DIRTY.link_gnt && `H6_DIRTY.walk_done
          && int'(`H6_DIRTY.seed) == h6_seed_id) begin
        h6_seed_grant = cycle;
        h6_seed_held  = `H6_DIRTY.probe_hit;
      end
    end
  end

  function automatic void h6_probe_seed_start(int id);
    h6_seed_id    = id;
    h6_seed_grant = -1;
    h6_seed_held  = 0;
    h6_seed_word  = '0;
    h6_seed_late  = '0;
  endfunction

  function automatic string h6_probe_seed_end(string name);
    bit differs = h6_seed_late != h6_seed_word;
    int id      = h6_seed_id;
    h6_seed_id = -1;
    if (h6_seed_grant < 0) begin
      fail($sformatf("%s: no link read of seed %0d was granted in a walk_done cycle", name, id));
      return "seed read not granted with walk_done, ";
    end
    if (!h6_seed_held || !differs)
      fail($sformatf("%s: seed read granted with walk_done, insertion in the table %0b, late word differs %0b", name,
                     h6_seed_held, differs));
    return {$sformatf("seed read granted with walk_done at cycle %0d, insertion in the table %0b, ", h6_seed_grant,
                      h6_seed_held),
            $sformatf("word present %0b, late word present %0b, differs %0b, ", h6_seed_word[0], h6_seed_late[0],
                      differs)};
  endfunction
