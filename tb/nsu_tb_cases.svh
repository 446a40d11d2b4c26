// =============================================================================
// nsu_tb_cases.svh : sustained runs and directed cases of the testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Choice of particles and positions
  // ---------------------------------------------------------------------------
  int recent_ids[$];

  function automatic int present_ids(output int ids[$]);
    ids.delete();
    foreach (model.present[id]) if (model.present[id]) ids.push_back(id);
    return ids.size();
  endfunction

  // Draws from the pool a particle that none of the last 16 draws took, so
  // that a stream never waits on an operation of its own particle.
  function automatic int draw_id(int pool[$]);
    int id = pool[0];
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bit recent = 0;
      id = pool[$urandom_range(pool.size() - 1, 0)];
      foreach (recent_ids[index]) if (recent_ids[index] == id) recent = 1;
      if (!recent) break;
    end
    recent_ids.push_back(id);
    if (recent_ids.size() > 16) void'(recent_ids.pop_front());
    return id;
  endfunction

  function automatic int signed jitter(int limit);
    return int'($urandom_range(2 * limit, 0)) - limit;
  endfunction

  function automatic coord_t at(int unsigned x, int unsigned y, int unsigned z);
    return '{x, y, z};
  endfunction

  function automatic coord_t shifted(coord_t base, int signed dx, int signed dy, int signed dz);
    return '{base[0] + dx, base[1] + dy, base[2] + dz};
  endfunction

  task automatic place(int id, coord_t position, int ptype = -1);
    home[id] = position;
    send_at(id, position, ptype);
  endtask

  task automatic fresh_core(string label);
    core_reset();
    wait_core_ready();
    counters_valid = 0;
    note($sformatf("%s: core reset, configuration reloaded", label));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained update streams
  // ---------------------------------------------------------------------------
  int signed move_offset[Particles][3];

  // Home of each lattice particle lies 256 LSB below a cell boundary on the
  // axes where its lattice index is odd, so a step of 512 crosses it.
  function automatic bit movable_axis(int id, int axis);
    return (home_index[id][axis] % 2 == 1) && home_index[id][axis] < LatticePoints[axis] - 1;
  endfunction

  function automatic flit_t incell_update(int id);
    coord_t position;
    if ($urandom_range(15, 0) == 0) begin
      int skip = $urandom_range(2, 0);
      for (int axis = 0; axis < 3; axis++)
        position[axis] = (axis == skip) ? home[id][axis] + jitter(150) : home[id][axis] - 500;
    end else begin
      for (int axis = 0; axis < 3; axis++) position[axis] = home[id][axis] + jitter(150);
    end
    return make_flit(id, position[0], position[1], position[2]);
  endfunction

  // A cell move flips one movable axis across its boundary. One move in 16
  // also steps another axis by -400, which fails the drift test.
  function automatic flit_t move_update(int id);
    int axes[$];
    int axis;
    coord_t position;
    for (int index = 0; index < 3; index++) if (movable_axis(id, index)) axes.push_back(index);
    axis = axes[$urandom_range(axes.size() - 1, 0)];
    move_offset[id][axis] = (move_offset[id][axis] == 512) ? 0 : 512;
    if ($urandom_range(15, 0) == 0) begin
      int other = (axis + 1 + $urandom_range(1, 0)) % 3;
      if (move_offset[id][other] != 512) move_offset[id][other] = (move_offset[id][other] == 0) ? -400 : 0;
    end
    for (int index = 0; index < 3; index++) position[index] = home[id][index] + move_offset[id][index];
    return make_flit(id, position[0], position[1], position[2]);
  endfunction

  // Keeps the integrator port busy with count updates and returns the
  // cycles per accepted update.
  task automatic stream(int pool[$], bit moves, int count, output real interval);
    longint opened;
    @(core_tick);
    opened = cycle;
    for (int index = 0; index < count; index++) begin
      flit_t        flit;
      update_kind_e expected = moves ? Moved : InCell;
      int           id;
      while (upd_queue.size() >= 3) @(core_tick);
      if (index == 0) opened = cycle;
      id   = draw_id(pool);
      flit = moves ? move_update(id) : incell_update(id);
      if (model.classify(flit) != expected) fail($sformatf("stream built a %s update for %s", model.classify(flit).name(),
                                                          flit_text(flit_pack(flit))));
      upd_queue.push_back(flit_pack(flit));
    end
    wait_sent();
    interval = real'(upd_last_accept - opened) / real'(count);
    note($sformatf("stream of %0d updates: taken from cycle %0d to %0d, %0d cycles without a take", count, opened + 1,
                   upd_last_accept, upd_last_accept - opened - count));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained rebuild workload
  // ---------------------------------------------------------------------------
  // With a drift limit of zero every update off a bin centre marks its
  // particle dirty, so the rebuild engine never runs out of centres.
  task automatic run_workload();
    counters_t opening;
    counters_t closing;
    longint    start;
    longint    finish;
    int        pool[$];
    real       pairs_per_lane;
    real       cycles_per_center;

    power_up();
    standard_config(0);
    populate(448);
    checkpoint("workload start");
    opening = counters_last;
    void'(present_ids(pool));

    start = cycle;
    for (int step = 0; cycle - start < 12000; step++) begin
      int     id = draw_id(pool);
      coord_t position;
      for (int axis = 0; axis < 3; axis++) position[axis] = home[id][axis] + jitter(150);
      if (position == home[id]) position[0] += 1;
      send_at(id, position);
      if (step % 4 == 0) lst_queue.push_back($urandom_range(Particles - 1, 0));
      cycles(2);
    end
    settle("workload end", 80000);
    finish = cycle;
    check_lists("workload end");
    check_counters("workload end", closing);

    pairs_per_lane    = real'(closing.pair_tests - opening.pair_tests) / real'(lanes * (closing.test_cycles - opening.test_cycles));
    cycles_per_center = real'(finish - start) / real'(closing.centers - opening.centers);
    note($sformatf("rebuild: %0d centres in %0d batches, %0d pair tests in %0d test cycles on %0d lanes, %0d cycles",
                   closing.centers - opening.centers, closing.batches - opening.batches, closing.pair_tests - opening.pair_tests,
                   closing.test_cycles - opening.test_cycles, lanes, finish - start));
    $display("FIGURE rebuild_pairs_per_lane_cycle %0.3f", pairs_per_lane);
    $display("FIGURE rebuild_cycles_per_center %0.2f", cycles_per_center);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained in-cell stream
  // ---------------------------------------------------------------------------
  task automatic run_incell();
    int  pool[$];
    real interval;
    power_up();
    standard_config(CleanDrift);
    populate(448);
    checkpoint("in-cell start");
    void'(present_ids(pool));
    stream(pool, 0, 3000, interval);
    $display("FIGURE incell_update_interval %0.4f", interval);
    if (interval > 1.0) fail($sformatf("in-cell updates taken every %0.3f cycles, goal 1.0", interval));
    return_home();
    checkpoint("in-cell end");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained cell-move stream
  // ---------------------------------------------------------------------------
  // Loading the drift limit again marks every particle dirty, so the stream
  // runs beside a rebuild of all of them and the walkers' head and link reads
  // meet the moves' accesses. The stream starts once the first centres are
  // counted, after the rehash of the load.
  task automatic run_moves();
    int        pool[$];
    int        movers[$];
    real       interval;
    counters_t opening;
    counters_t closing;
    power_up();
    standard_config(CleanDrift);
    populate(448);
    checkpoint("move start");
    void'(present_ids(pool));
    foreach (pool[index]) begin
      int id = pool[index];
      move_offset[id] = '{0, 0, 0};
      if (movable_axis(id, 0) || movable_axis(id, 1) || movable_axis(id, 2)) movers.push_back(id);
    end

    write_config(RegDriftLimit, CleanDrift);
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_counters(opening);
      if (opening.centers > counters_last.centers) break;
    end
    if (opening.centers == counters_last.centers) fail("no centre counted after the drift limit was loaded again");

    stream(movers, 1, 1500, interval);
    read_counters(closing);
    note($sformatf("beside the stream: %0d batches, %0d centres", closing.batches - opening.batches,
                   closing.centers - opening.centers));
    if (closing.batches == opening.batches) fail("no batch ran beside the move stream");
    $display("FIGURE move_update_interval %0.4f", interval);
    if (interval > 4.0) fail($sformatf("cell moves taken every %0.3f cycles, goal 4.0", interval));
    return_home();
    checkpoint("move end");
  endtask

  // ===========================================================================
  // Hazard cases
  // ===========================================================================
  // Every case places its particles off the lattice in an empty unit. Moves
  // of 512 LSB stay under the drift limit, so no mover is rebuilt by its own
  // move and the witnesses, dirtied afterwards, expose any particle that a
  // cell list has lost.
  task automatic toggle_dirty(int ids[$]);
    foreach (ids[index]) begin
      int id = ids[index];
      coord_t position = model.position[id];
      position[1] = (position[1] == home[id][1]) ? home[id][1] + 1024 : home[id][1];
      send_at(id, position);
    end
  endtask

  task automatic witness_check(string label, int witnesses[$], int ids[$]);
    settle(label);
    toggle_dirty(witnesses);
    settle(label);
    check_ids(label, ids);
  endtask

  task automatic fill_far(int count, int first_id);
    int ids[$];
    for (int index = 0; index < count; index++) begin
      int id = first_id + index;
      set_home(id, $urandom_range(LatticePoints[0] - 1, 0), $urandom_range(LatticePoints[1] - 1, 0), 7);
      send_at(id, home[id]);
    end
  endtask

  // Moves into and out of a neighbourhood in every cycle of its walk. Centre
  // A sits in home cell (3,3,1), J moves between the home cell and cell
  // (4,3,1) within A's radius, K across the edge of the neighbourhood.
  task automatic case_walk_moves();
    int     ids[$]  = '{10, 11, 12, 13, 14};
    coord_t j_home  = at(65280, 59648, 24832);
    coord_t j_out   = at(65792, 59648, 24832);
    coord_t k_near  = at(81664, 57600, 24832);
    coord_t k_far   = at(82176, 57600, 24832);
    fresh_core("walk moves");
    place(10, at(64256, 57600, 24832));
    place(11, j_out);
    place(12, k_near);
    place(13, at(60160, 55552, 24832));
    place(14, at(64256, 65792, 24832));
    for (int index = 0; index < 40; index++) begin
      set_home(100 + index, $urandom_range(15, 0), $urandom_range(15, 0), $urandom_range(7, 0));
      if (home_index[100 + index][2] == 2 || home_index[100 + index][2] == 3) continue;
      send_at(100 + index, home[100 + index]);
    end
    settle("walk moves setup");
    for (int offset = 0; offset < 40; offset++) begin
      for (int direction = 0; direction < 2; direction++) begin
        toggle_dirty('{10});
        wait_sent();
        cycles(offset);
        send_at(11, (model.position[11] == j_out) ? j_home : j_out);
        send_at(12, (model.position[12] == k_near) ? k_far : k_near);
        settle($sformatf("walk moves %0d", offset));
        check_ids($sformatf("walk moves offset %0d direction %0d", offset, direction), ids);
      end
    end
  endtask

  // The same race below the centre. A sits at the low faces of its home cell
  // (3,3,1), and J moves between cells (2,3,0) and (2,2,0), which lie one
  // cell lower in x and z and come first in the walk order.
  task automatic case_walk_moves_below();
    int     ids[$] = '{15, 16};
    coord_t j_high = at(48896, 49408, 16128);
    coord_t j_low  = at(48896, 48896, 16128);
    fresh_core("walk moves below");
    place(15, at(49408, 49408, 16640));
    place(16, j_high);
    for (int index = 0; index < 40; index++) begin
      set_home(100 + index, $urandom_range(15, 0), $urandom_range(15, 0), $urandom_range(7, 4));
      send_at(100 + index, home[100 + index]);
    end
    settle("walk moves below setup");
    for (int offset = 0; offset < 40; offset++) begin
      for (int direction = 0; direction < 2; direction++) begin
        toggle_dirty('{15});
        wait_sent();
        cycles(offset);
        send_at(16, (model.position[16] == j_high) ? j_low : j_high);
        settle($sformatf("walk moves below %0d", offset));
        check_ids($sformatf("walk moves below offset %0d direction %0d", offset, direction), ids);
      end
    end
  endtask

  // Back-to-back moves within one cell in both orders. Cell (2,3,1) holds
  // only q, and p moves into it while q moves out.
  task automatic case_cell_order();
    int     ids[$]      = '{20, 21, 22, 23};
    int     witnesses[$] = '{22, 23};
    coord_t p_out = at(32512, 57600, 24832);
    coord_t p_in  = at(33024, 57600, 24832);
    coord_t q_in  = at(48896, 57600, 24832);
    coord_t q_out = at(49408, 57600, 24832);
    fresh_core("cell order");
    place(22, at(33024, 61696, 24832));
    place(23, at(48896, 61696, 24832));
    place(20, p_out);
    place(21, q_in);
    settle("cell order setup");
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap < 4; gap++) begin
        int first  = order ? 21 : 20;
        int second = order ? 20 : 21;
        send_at(first, (first == 20) ? p_in : q_out);
        if (gap > 0) begin
          wait_sent();
          cycles(gap);
        end
        send_at(second, (second == 20) ? p_in : q_out);
        witness_check($sformatf("cell order %0d gap %0d", order, gap), witnesses, ids);
        send_at(second, (second == 20) ? p_out : q_in);
        send_at(first, (first == 20) ? p_out : q_in);
        witness_check($sformatf("cell order %0d gap %0d back", order, gap), witnesses, ids);
      end
    end
  endtask

  // Chains of eight back-to-back moves among three cells that meet at one
  // corner. Four movers sit within 3200 LSB of the corner.
  task automatic case_move_chains();
    int     ids[$]       = '{30, 31, 32, 33, 34, 35, 36, 37};
    int     witnesses[$] = '{34, 35, 36, 37};
    coord_t corner_cell[3];
    int     where[4];
    fresh_core("move chains");
    corner_cell[0] = at(32512, 32512, 0);
    corner_cell[1] = at(33024, 32512, 0);
    corner_cell[2] = at(32512, 33024, 0);
    place(34, at(28416, 28416, 24832));
    place(35, at(37120, 28416, 24832));
    place(36, at(28416, 37120, 24832));
    place(37, at(37120, 37120, 24832));
    for (int mover = 0; mover < 4; mover++) begin
      where[mover] = mover % 3;
      place(30 + mover, shifted(corner_cell[where[mover]], 0, 0, 24832 + 1024 * mover));
    end
    settle("move chains setup");
    for (int chain = 0; chain < 6; chain++) begin
      for (int step = 0; step < 8; step++) begin
        int mover = $urandom_range(3, 0);
        where[mover] = (where[mover] + 1 + $urandom_range(1, 0)) % 3;
        send_at(30 + mover, shifted(corner_cell[where[mover]], 0, 0, 24832 + 1024 * mover));
      end
      witness_check($sformatf("move chain %0d", chain), witnesses, ids);
    end
  endtask

  // A stale lookup behind a full hazard table. Cell C (5,5,2) holds P as
  // head, then X. Seven filler moves and P's move to D fill the table, and
  // X's move to E follows at once.
  task automatic case_stale_lookup();
    int     ids[$]       = '{40, 41, 42, 43, 44, 45, 50, 51, 52, 53, 54, 55, 56};
    int     witnesses[$] = '{43, 44, 45};
    coord_t p_c = at(98048, 90368, 41216);
    coord_t p_d = at(98560, 90368, 41216);
    coord_t x_c = at(96000, 98048, 41216);
    coord_t x_e = at(96000, 98560, 41216);
    bit     filler_out[7];
    fresh_core("stale lookup");
    place(43, at(100608, 86272, 41216));
    place(44, at(96000, 102656, 41216));
    place(45, at(92416, 94464, 41216));
    place(42, at(100608, 90368, 41216));
    place(41, x_c);
    place(40, p_c);
    for (int filler = 0; filler < 7; filler++) begin
      place(50 + filler, at(CellEdge * (filler + 1) - 256, 24832, 8448));
      filler_out[filler] = 0;
    end
    settle("stale lookup setup");
    for (int slot = 0; slot < 8; slot++) begin
      for (int filler = 0; filler < 7; filler++) begin
        if (filler == slot) send_at(40, p_d);
        filler_out[filler] = !filler_out[filler];
        send_at(50 + filler, shifted(home[50 + filler], filler_out[filler] ? 512 : 0, 0, 0));
      end
      if (slot == 7) send_at(40, p_d);
      send_at(41, x_e);
      witness_check($sformatf("stale lookup slot %0d", slot), witnesses, ids);
      send_at(41, x_c);
      wait_sent();
      cycles(20);
      send_at(40, p_c);
      witness_check($sformatf("stale lookup slot %0d back", slot), witnesses, ids);
    end
  endtask

  // A centre that changes cell before its walk. X is dirtied in cell (4,3,1)
  // and then moves into cell (5,3,1), next to Y in cell (6,3,1), which is
  // never touched.
  task automatic case_centre_moves();
    int     ids[$] = '{60, 61};
    coord_t x_old  = at(81664, 57600, 24832);
    coord_t x_new  = at(98048, 58624, 24832);
    fresh_core("centre moves");
    fill_far(30, 120);
    place(61, at(98560, 57600, 24832));
    place(60, x_old);
    settle("centre moves setup");
    for (int offset = 0; offset < 24; offset++) begin
      send_at(60, shifted(x_old, 0, 1024, 0));
      wait_sent();
      cycles(offset);
      send_at(60, x_new);
      settle($sformatf("centre moves %0d", offset));
      check_ids($sformatf("centre moves offset %0d", offset), ids);
      send_at(60, x_old);
      settle($sformatf("centre moves %0d back", offset));
    end
  endtask

  // A neighbour of a centre leaves the home cell (3,3,1) around batch start.
  // J is the centre's previous entry in the cell list in the first variant
  // and its next entry in the second, with B behind both.
  task automatic case_neighbour_leaves();
    int     ids[$]       = '{70, 71, 72, 73};
    int     witnesses[$] = '{73};
    coord_t a_home = at(57600, 57600, 24832);
    coord_t a_away = at(57600, 66304, 24832);
    coord_t j_in   = at(65280, 59648, 24832);
    coord_t j_out  = at(65792, 59648, 24832);
    for (int variant = 0; variant < 2; variant++) begin
      fresh_core($sformatf("neighbour leaves %0d", variant));
      fill_far(20, 140);
      place(73, at(69888, 57600, 24832));
      place(72, at(53504, 57600, 24832));
      if (variant == 0) begin
        place(70, a_home);
        wait_sent();
        place(71, j_in);
      end else begin
        place(71, j_in);
        wait_sent();
        place(70, a_home);
      end
      settle("neighbour leaves setup");
      for (int offset = 0; offset < 16; offset++) begin
        toggle_dirty('{70});
        wait_sent();
        cycles(offset);
        send_at(71, j_out);
        settle($sformatf("neighbour leaves %0d", offset));
        check_ids($sformatf("neighbour leaves variant %0d offset %0d", variant, offset), ids);
        send_at(71, j_in);
        if (variant == 1) begin
          wait_sent();
          send_at(70, a_away);
          wait_sent();
          send_at(70, a_home);
        end
        witness_check($sformatf("neighbour leaves variant %0d offset %0d back", variant, offset), witnesses, ids);
      end
    end
  endtask

  // Sixteen back-to-back moves between two cells fill the hazard table.
  task automatic case_full_table();
    int     ids[$];
    int     witnesses[$] = '{96, 97};
    int     stalls = 0;
    longint opened;
    fresh_core("full table");
    place(96, at(94464, 41216, 24832));
    place(97, at(102656, 37120, 24832));
    for (int index = 0; index < 16; index++) begin
      place(80 + index, at(98048, 33024 + 1024 * index, 24832));
      ids.push_back(80 + index);
    end
    ids.push_back(96);
    ids.push_back(97);
    settle("full table setup");
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 16; index++)
        send_at(80 + index, shifted(home[80 + index], (round % 2 == 0) ? 512 : 0, 0, 0));
      opened = cycle;
      while (upd_queue.size() > 0) begin
        @(core_tick);
        if (upd_valid && !upd_ready) stalls++;
      end
      witness_check($sformatf("full table round %0d", round), witnesses, ids);
    end
    note($sformatf("full table: the front end stalled in %0d cycles of four bursts", stalls));
  endtask

  // A departure from the cell below the home cell, sent around batch start
  // behind six independent moves in layer z = 3, outside the neighbourhood,
  // which keep the list manager busy. A sits at the low y and z faces of home
  // cell (3,3,1), and P leaves cell (3,2,0) from the head of its list, ahead
  // of B, which A lists.
  task automatic case_departure_below();
    int     ids[$] = '{170, 171, 172, 173, 174, 175, 176, 177, 178};
    coord_t p_home = at(57600, 37632, 16128);
    bit     mover_out[6];
    fresh_core("departure below");
    place(170, at(57600, 49920, 16640));
    place(171, at(57600, 45824, 16128));
    for (int mover = 0; mover < 6; mover++) begin
      place(173 + mover, at(16128, CellEdge * mover + 8448, 57600));
      mover_out[mover] = 0;
    end
    settle("departure below setup");
    for (int offset = 0; offset < 32; offset++) begin
      place(172, p_home);
      settle($sformatf("departure below %0d", offset));
      toggle_dirty('{170});
      wait_sent();
      cycles(offset);
      for (int mover = 0; mover < 6; mover++) begin
        mover_out[mover] = !mover_out[mover];
        send_at(173 + mover, shifted(home[173 + mover], mover_out[mover] ? 512 : 0, 0, 0));
      end
      depart(172);
      settle($sformatf("departure below %0d", offset));
      check_ids($sformatf("departure below offset %0d", offset), ids);
    end
  endtask

  // A batch takes every dirty particle of its home cell that has no
  // operation in the table, up to four. A configuration load marks the four
  // particles of cell (3,3,1) dirty together, so they form one batch, and
  // each insertion into four far cells forms one more. The insertions follow
  // a growing number of dropped updates, so that they reach the table at a
  // different point of the batch in each round.
  task automatic case_batch_beside_inserts();
    int        ids[$] = '{160, 161, 162, 163};
    coord_t    corner = at(53504, 53504, 20736);
    coord_t    far_cells[4];
    counters_t value;
    counters_t last;
    fresh_core("batch beside inserts");
    far_cells[0] = at(123136, 123136, 57600);
    far_cells[1] = at(8448, 123136, 57600);
    far_cells[2] = at(123136, 8448, 57600);
    far_cells[3] = at(8448, 8448, 57600);
    place(160, corner);
    place(161, shifted(corner, 4096, 0, 0));
    place(162, shifted(corner, 0, 4096, 0));
    place(163, shifted(corner, 0, 0, 4096));
    settle("batch beside inserts setup");
    check_counters("batch beside inserts setup", value);
    for (int delay = 0; delay < 12; delay++) begin
      string label = $sformatf("batch beside inserts delay %0d", delay);
      write_config(RegListRadius, StdListRadius);
      for (int index = 0; index < delay; index++) depart(500 + index);
      for (int index = 0; index < 4; index++) place(164 + index, far_cells[index]);
      settle(label);
      check_ids(label, '{160, 161, 162, 163, 164, 165, 166, 167});
      last = counters_last;
      check_counters(label, value);
      if (value.batches - last.batches != 5 || value.centers - last.centers != 8)
        fail($sformatf("%s: %0d batches rebuilt %0d centres, expected 5 batches of 8 centres", label,
                       value.batches - last.batches, value.centers - last.centers));
      for (int index = 0; index < 4; index++) depart(164 + index);
      settle(label);
      check_counters(label, value);
    end
  endtask

  task automatic run_hazards();
    power_up();
    standard_config(CleanDrift);
    case_cell_order();
    case_move_chains();
    case_stale_lookup();
    case_full_table();
    case_centre_moves();
    case_neighbour_leaves();
    case_walk_moves();
    case_walk_moves_below();
    case_departure_below();
    case_batch_beside_inserts();
    checkpoint("hazards end");
  endtask

  // ===========================================================================
  // List cases
  // ===========================================================================
  // Twenty-eight particles within 7100 LSB of each other give every list
  // exactly 27 neighbours. A 29th overflows them all, and its departure must
  // leave no list holding it.
  task automatic case_overflow();
    coord_t      centre = at(57600, 57600, 41216);
    int          ids[$];
    counters_t   value;
    logic [31:0] status;
    bit          any_overflow = 0;
    standard_config(0);
    reg_write(RegIrqEnable, 1);
    for (int index = 0; index < 27; index++)
      place(index, shifted(centre, 2048 * (index % 3) - 2048, 2048 * ((index / 3) % 3) - 2048, 2048 * (index / 9) - 2048));
    place(27, shifted(centre, 1024, 1024, 1024));
    for (int index = 0; index < 28; index++) ids.push_back(index);
    settle("overflow 28");
    check_ids("overflow 28", ids);
    foreach (ids[index])
      if (list_count(list_words[index]) != 27 || list_overflow(list_words[index]))
        fail($sformatf("overflow 28: list %0d holds %0d with overflow %0b, expected 27 and 0", index,
                       list_count(list_words[index]), list_overflow(list_words[index])));
    check_counters("overflow 28", value);
    if (irq) fail("overflow 28: irq high with no overflow");

    place(28, shifted(centre, -1024, 1024, -1024));
    ids.push_back(28);
    model.crowded = 1;
    settle("overflow 29");
    check_ids("overflow 29", ids);
    foreach (ids[index]) any_overflow |= list_overflow(list_words[index]);
    if (!any_overflow) fail("overflow 29: no list has overflow set");
    check_counters("overflow 29", value);
    if (value.overflows == 0) fail("overflow 29: OVERFLOWS is zero");
    reg_read(RegIrqStatus, status);
    if (!status[0]) fail($sformatf("overflow 29: IRQ_STATUS 0x%0h", status));
    if (!irq) fail("overflow 29: irq low with the overflow enabled");
    reg_write(RegIrqStatus, 1);
    fab_cycles(3);
    reg_read(RegIrqStatus, status);
    if (status[0]) fail("overflow 29: IRQ_STATUS bit 0 not cleared by a write of one");
    if (irq) fail("overflow 29: irq high after the clear");
    reg_write(RegIrqEnable, 0);

    // Rebuilds among full lists. Particle 0 keeps 27 entries and meets 28,
    // which is listed nowhere. Particles 1 and 28 then share one batch, and
    // particle 2 steps 9000 LSB in x and loses some of its neighbours.
    send_at(0, shifted(model.position[0], 0, 0, 1024));
    settle("overflow full centre");
    check_ids("overflow full centre", ids);
    send_at(1, shifted(model.position[1], 0, 0, 1024));
    send_at(28, shifted(model.position[28], 0, 0, 1024));
    settle("overflow full pair");
    check_ids("overflow full pair", ids);
    send_at(2, shifted(model.position[2], 9000, 0, 0));
    settle("overflow neighbours lost");
    check_ids("overflow neighbours lost", ids);
    check_counters("overflow neighbours lost", value);

    depart(28);
    settle("overflow departure");
    check_ids("overflow departure", ids);
    for (int index = 0; index < 28; index++) depart(index);
    checkpoint("overflow cleared");
  endtask

  // Saturation of the 16-bit differences, in the clamped last cell of x.
  task automatic case_saturation();
    coord_t jump;
    write_config(RegHiX, 32'hFFFFF);
    write_config(RegHiY, 32'hFFFFF);
    write_config(RegHiZ, 32'hFFFFF);
    write_config(RegDriftLimit, CleanDrift);
    place(200, at(200448, 57600, 41216));
    place(201, at(266496, 57600, 41216));
    place(202, at(204544, 57600, 41216));
    place(203, at(400640, 57600, 41216));
    place(204, at(404736, 57600, 41216));
    settle("saturation");
    check_ids("saturation", '{200, 201, 202, 203, 204});
    jump = at(466432, 57600, 41216);
    send_at(203, jump);
    settle("saturated drift");
    check_ids("saturated drift", '{200, 201, 202, 203, 204});
    for (int id = 200; id < 205; id++) depart(id);
    settle("saturation cleared");
  endtask

  // The pair test at a saturated axis. Below saturation every squared
  // distance between bin centres is a multiple of 2^18, so only a pair with a
  // saturated axis (65535^2 = 0xFFFE0001) reaches the low bits of
  // LIST_RADIUS. These radii are above the bound that software keeps to, so
  // that saturation never hides a pair, but the compare stays defined there.
  // The two bin centres differ only in x, by 65536 LSB, and share the clamped
  // last cell of x.
  task automatic case_saturated_radius();
    logic [31:0] radii[3]  = '{32'hFFFE0020, 32'hFFFE0000, 32'hFFFE0001};
    bit          listed[3] = '{1, 0, 1};
    foreach (radii[round]) begin
      string label = $sformatf("saturated pair, LIST_RADIUS 0x%08h", radii[round]);
      write_config(RegListRadius, radii[round]);
      if (round == 0) begin
        place(205, at(200448, 57600, 41216));
        place(206, at(265984, 57600, 41216));
      end
      settle(label);
      check_ids(label, '{205, 206});
      if (list_count(list_words[205]) != int'(listed[round]) || list_count(list_words[206]) != int'(listed[round])
          || (listed[round] && (list_entry(list_words[205], 0) != 206 || list_entry(list_words[206], 0) != 205)))
        fail($sformatf("%s: lists hold %0d and %0d entries, expected %0d each", label, list_count(list_words[205]),
                       list_count(list_words[206]), listed[round]));
    end
    depart(205);
    depart(206);
    settle("saturated pair cleared");
    write_config(RegListRadius, StdListRadius);
  endtask

  // A radius change while every list is clean.
  task automatic case_radius_change();
    standard_config(CleanDrift);
    populate(200, 256);
    checkpoint("radius 9900");
    write_config(RegListRadius, 13000 * 13000);
    checkpoint("radius 13000");
    write_config(RegListRadius, StdListRadius);
    checkpoint("radius 9900 again");
    foreach (model.present[id]) if (model.present[id]) depart(id);
    checkpoint("radius cleared");
  endtask

  // A cell size change hashes every particle again. Under a 8192-LSB cell
  // A and B lie in cells 1 and 3 along x and cannot meet, and under 16384
  // they lie in adjacent cells and must be listed.
  task automatic case_cell_size();
    int ids[$] = '{210, 211, 212, 213};
    standard_config(CleanDrift, 12500 * 12500, 13);
    place(210, at(15616, 57600, 41216));
    place(211, at(26368, 57600, 41216));
    place(212, at(15616, 61696, 41216));
    place(213, at(26368 + 77, 57600 + 33, 41216 + 5), 5);
    settle("cell shift 13");
    check_ids("cell shift 13", ids);
    write_config(RegCellShift, 14);
    settle("cell shift 14");
    check_ids("cell shift 14", ids);
    write_config(RegHiX, 20000);
    settle("bound 20000");
    check_ids("bound 20000", ids);
    write_config(RegLoX, 15872);
    checkpoint("bounds emptied");
  endtask

  // Domain bounds with mixed bit patterns, probed one LSB on each side of
  // both bounds. A pattern and its complement together give every bit of
  // LO and HI both values.
  task automatic case_bounds_exact();
    int unsigned lows[2]  = '{20'h0A5A5, 20'h05A5A};
    int unsigned highs[2] = '{20'hF5A5A, 20'hFA5A5};
    logic [11:0] lo_regs[3] = '{RegLoX, RegLoY, RegLoZ};
    logic [11:0] hi_regs[3] = '{RegHiX, RegHiY, RegHiZ};
    for (int axis = 0; axis < 3; axis++) begin
      write_config(lo_regs[axis], 0);
      write_config(hi_regs[axis], 20'hFFFFF);
    end
    for (int axis = 0; axis < 3; axis++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        int unsigned probes[4] = '{lows[pattern] - 1, lows[pattern], highs[pattern] - 1, highs[pattern]};
        write_config(lo_regs[axis], lows[pattern]);
        write_config(hi_regs[axis], highs[pattern]);
        foreach (probes[index]) begin
          coord_t position = at(57600, 57600, 41216);
          position[axis] = probes[index];
          send_at(230 + index, position);
        end
        checkpoint($sformatf("bounds axis %0d pattern %0d", axis, pattern));
        for (int id = 230; id < 234; id++) if (model.present[id]) depart(id);
        settle("bounds probes departed");
        write_config(lo_regs[axis], 0);
        write_config(hi_regs[axis], 20'hFFFFF);
      end
    end
  endtask

  // The pair test at its threshold. J is settled at a bin centre before I
  // arrives off the bin grid, so I's rebuild decides the pair on the squared
  // distance between I's bin centre and J's. The radius is set to it and to
  // one less.
  task automatic case_radius_exact();
    coord_t   centre = at(57600, 57600, 41216);
    int       steps[2][3] = '{'{6001, 3003, 1234}, '{2345, 6790, 4321}};
    for (int round = 0; round < 2; round++) begin
      for (int below = 0; below < 2; below++) begin
        coord_t          position = shifted(centre, steps[round][0], steps[round][1], steps[round][2]);
        longint unsigned distance = bin_distance(position, centre);
        bit              listed;
        write_config(RegListRadius, 32'(distance - below));
        place(220, centre);
        settle("radius threshold");
        place(221, position);
        settle("radius threshold");
        read_lists('{220, 221});
        listed = list_count(list_words[221]) == 1 && list_entry(list_words[221], 0) == 220;
        if (listed == below || list_count(list_words[220]) != (below ? 0 : 1))
          fail($sformatf("pair at squared distance %0d with LIST_RADIUS %0d: lists hold %0d and %0d entries",
                         distance, distance - below, list_count(list_words[220]), list_count(list_words[221])));
        depart(220);
        depart(221);
        settle("radius threshold cleared");
      end
    end
    write_config(RegListRadius, StdListRadius);
  endtask

  // The drift test at its threshold. A step whose squared drift equals the
  // limit leaves the particle clean, and one LSB of limit less marks it dirty.
  task automatic case_drift_exact();
    coord_t    centre = at(57600, 57600, 41216);
    int        steps[2][3] = '{'{713, 311, 129}, '{2047, 1025, 3}};
    counters_t value;
    counters_t moved;
    place(222, centre);
    for (int round = 0; round < 2; round++) begin
      for (int below = 0; below < 2; below++) begin
        coord_t          position = shifted(centre, steps[round][0], steps[round][1], steps[round][2]);
        longint unsigned drift    = squared_distance(position, centre);
        write_config(RegDriftLimit, 32'(drift - below));
        checkpoint("drift threshold");
        value = counters_last;
        send_at(222, position);
        checkpoint("drift threshold step");
        moved = counters_last;
        if (moved.centers - value.centers != below)
          fail($sformatf("step of squared drift %0d with DRIFT_LIMIT %0d rebuilt %0d centres", drift, drift - below,
                         moved.centers - value.centers));
        send_at(222, centre);
        settle("drift threshold back");
      end
    end
    depart(222);
    write_config(RegDriftLimit, CleanDrift);
    settle("drift threshold cleared");
  endtask

  // A rebuilt centre loses one of its two neighbours. L is listed before R,
  // so the step towards R removes an entry that is not the last one, and the
  // step towards L removes the last.
  task automatic case_lost_neighbour();
    coord_t centre = at(57600, 57600, 41216);
    int     ids[$] = '{240, 241, 242};
    int     steps[2] = '{6000, -6000};
    place(240, centre);
    settle("lost neighbour setup");
    place(241, shifted(centre, -7000, 0, 0));
    settle("lost neighbour setup");
    place(242, shifted(centre, 7000, 0, 0));
    settle("lost neighbour setup");
    check_ids("lost neighbour setup", ids);
    foreach (steps[round]) begin
      send_at(240, shifted(centre, steps[round], 0, 0));
      settle("lost neighbour step");
      check_ids($sformatf("lost neighbour step %0d", steps[round]), ids);
      send_at(240, centre);
      settle("lost neighbour back");
      check_ids($sformatf("lost neighbour step %0d back", steps[round]), ids);
    end
    foreach (ids[index]) depart(ids[index]);
    settle("lost neighbour cleared");
  endtask

  // The third centre of a batch loses an entry inside its list and keeps
  // five. C in cell (3,3,2) gains N0 to N5 one batch at a time, then X1 and
  // X0 enter the same cell out of everyone's radius. X0, X1 and C are
  // dirtied back to back, and C's step of -5000 in x leaves only N4, its
  // fifth entry, beyond the radius.
  task automatic case_third_centre();
    coord_t    centre = at(57600, 57600, 41216);
    int        ids[$] = '{244, 245, 246, 247, 248, 249, 250, 251, 252};
    int signed steps[6][3] = '{'{0, 6000, 0}, '{0, -6000, 0}, '{0, 0, 6000}, '{0, 0, -6000}, '{6000, 0, 0},
                               '{-2000, 0, 0}};
    place(244, centre);
    settle("third centre setup");
    foreach (steps[index]) begin
      place(245 + index, shifted(centre, steps[index][0], steps[index][1], steps[index][2]));
      settle("third centre setup");
    end
    place(252, at(49408, 65280, 33024));
    place(251, at(49408, 49408, 33024));
    settle("third centre setup");
    check_ids("third centre setup", ids);
    send_at(251, shifted(home[251], 0, 0, 1024));
    send_at(252, shifted(home[252], 0, 0, 1024));
    send_at(244, shifted(centre, -5000, 0, 0));
    settle("third centre step");
    check_ids("third centre step", ids);
    foreach (ids[index]) depart(ids[index]);
    settle("third centre cleared");
  endtask

  // Responses wait in the list port while the patcher rewrites lists of the
  // same bank pair. Sixty particles fill a block of 4 x 4 x 4 lattice points,
  // and the far particles have no neighbour at any time, so every response
  // for them must be an empty list, current or not.
  task automatic case_stalled_reads();
    int     pool[$];
    int     far_ids[$];
    longint start;
    longint responses;
    standard_config(0);
    for (int id = 0; id < 60; id++) begin
      set_home(id, id % 4, (id / 4) % 4, id / 16);
      send_at(id, home[id]);
      pool.push_back(id);
    end
    for (int index = 0; index < 16; index++) begin
      int id = 100 + index;
      set_home(id, 12 + 2 * (index % 2), 4 * ((index / 2) % 4), 4 * (index / 8));
      send_at(id, home[id]);
      far_ids.push_back(id);
      lst_isolated[id] = 1;
    end
    checkpoint("stalled reads start");

    lst_stall_percent = 75;
    start     = cycle;
    responses = lst_responses;
    while (cycle - start < 4000) begin
      int id = draw_id(pool);
      send_at(id, shifted(home[id], jitter(150) | 1, jitter(150), jitter(150)));
      if (lst_queue.size() < 8) lst_queue.push_back(far_ids[$urandom_range(far_ids.size() - 1, 0)]);
      cycles(2);
    end
    settle("stalled reads end");
    lst_stall_percent = 0;
    note($sformatf("stalled reads: %0d responses in %0d cycles", lst_responses - responses, cycle - start));
    checkpoint("stalled reads end");

    foreach (far_ids[index]) lst_isolated[far_ids[index]] = 0;
    foreach (model.present[id]) if (model.present[id]) depart(id);
    settle("stalled reads cleared");
  endtask

  task automatic run_lists();
    power_up();
    case_overflow();
    case_saturation();
    case_saturated_radius();
    case_cell_size();
    case_radius_change();
    case_bounds_exact();
    case_radius_exact();
    case_drift_exact();
    case_lost_neighbour();
    case_third_centre();
    case_stalled_reads();
    standard_config(CleanDrift);
    populate(200);
    lst_stall_percent = 50;
    checkpoint("lists with response stalls", 0);
    lst_stall_percent = 0;
  endtask

  // ===========================================================================
  // Router links
  // ===========================================================================
  // After each core reset with the router's release skewed, insertions and
  // arrivals run at full rate, then departures and arrivals to occupied IDs.
  // A router that holds back its freed credits must see exactly four flits.
  task automatic router_round(int skew);
    counters_t value;
    int        received;
    router_skew = skew;
    fresh_core($sformatf("router skew %0d", skew));
    for (int index = 0; index < 24; index++) begin
      set_home(index, $urandom_range(15, 0), $urandom_range(15, 0), $urandom_range(7, 0));
      send_at(index, home[index]);
      set_home(256 + index, $urandom_range(15, 0), $urandom_range(15, 0), $urandom_range(7, 0));
      arrive(256 + index, home[256 + index][0], home[256 + index][1], home[256 + index][2]);
    end
    checkpoint($sformatf("router skew %0d inserted", skew));

    for (int index = 0; index < 24; index++) begin
      depart(index);
      arrive(256 + index, home[256 + index][0] + 100, home[256 + index][1], home[256 + index][2], 6);
    end
    checkpoint($sformatf("router skew %0d departed", skew));

    dep_drain_min = 300;
    dep_drain_max = 300;
    received      = dep_received;
    for (int index = 0; index < 6; index++) place(index, at(7936 + 8192 * index, 7936, 7936));
    settle($sformatf("router skew %0d held credits", skew));
    for (int index = 0; index < 6; index++) depart(index);
    wait_sent();
    cycles(150);
    if (dep_received - received != 4)
      fail($sformatf("router skew %0d: %0d departures left with four credits held by the router", skew,
                     dep_received - received));
    dep_drain_min = 0;
    dep_drain_max = 0;
    checkpoint($sformatf("router skew %0d credits returned", skew));
  endtask

  task automatic run_router();
    power_up();
    standard_config(CleanDrift);
    for (int skew = -3; skew <= 3; skew++) router_round(skew);
    router_skew   = 0;
    dep_drain_min = 0;
    dep_drain_max = 12;
    populate(40, 0);
    checkpoint("slow router inserted");
    for (int id = 0; id < 40; id++) if (model.present[id]) depart(id);
    checkpoint("slow router departed");
    dep_drain_max = 0;
  endtask

  // ===========================================================================
  // Reset cases
  // ===========================================================================
  bit background_on;
  bit background_ahb;
  bit background_running;

  // Random traffic on every port. Updates use IDs 0 to 255 and arrivals 256
  // to 383, so that no ID meets on both ports. ID 511 is never used.
  task automatic background(int updates_every);
    background_running = 1;
    fork
      while (background_on) begin
        int id = $urandom_range(255, 0);
        int choice = $urandom_range(15, 0);
        if (!model.present[id] || choice < 3) begin
          set_home(id, $urandom_range(15, 0), $urandom_range(15, 0), $urandom_range(7, 0));
          send_at(id, home[id]);
        end else if (choice == 3) begin
          depart(id);
        end else begin
          send_at(id, shifted(home[id], jitter(150), jitter(150), jitter(150)));
        end
        cycles(updates_every);
      end
      while (background_on) begin
        int id = 256 + $urandom_range(127, 0);
        if (arr_queue.size() < 4) begin
          set_home(id, $urandom_range(15, 0), $urandom_range(15, 0), $urandom_range(7, 0));
          arrive(id, home[id][0], home[id][1], home[id][2]);
        end
        cycles(7);
      end
      while (background_on) begin
        if (lst_queue.size() < 4) lst_queue.push_back($urandom_range(383, 0));
        cycles(3);
      end
      while (background_on) begin
        if (background_ahb && fab_rst_n) begin
          ahb_xfer_t items[$];
          items.push_back(xfer(RegStatus));
          items.push_back(xfer(RegId));
          items.push_back(xfer(RegParticles));
          items.push_back(xfer(RegCaps));
          ahb_run(items);
        end
        fab_cycles(5);
      end
    join
    background_running = 0;
  endtask

  task automatic stop_background();
    background_on = 0;
    while (background_running) @(core_tick);
  endtask

  task automatic check_probe_empty(string label, int id);
    int waited;
    for (waited = 0; waited < 2000 && !list_seen[id]; waited++) @(core_tick);
    if (!list_seen[id]) fail($sformatf("%s: list request for %0d not answered", label, id));
    else if (list_words[id] != 0) fail($sformatf("%s: list %0d of an absent particle is not empty", label, id));
  endtask

  // Core reset alone in mid-traffic. The integrator keeps presenting its
  // update through the reset, and a list request for an unused ID waits at
  // the port from the first cycle after the reset.
  task automatic case_core_reset_traffic();
    background_on  = 1;
    background_ahb = 1;
    fork
      background(2);
    join_none
    cycles($urandom_range(600, 300));
    lst_queue.delete();
    lst_queue.push_back(511);
    list_seen[511] = 0;
    core_reset();
    if (upd_queue.size() == 0) send(5, 7936, 7936, 7936);
    wait_core_ready();
    check_probe_empty("core reset in traffic", 511);
    lst_queue.push_back(511);
    list_seen[511] = 0;
    check_probe_empty("core reset in traffic, after the sweep", 511);
    send(255, 131584, 57600, 41216);
    cycles($urandom_range(600, 300));
    stop_background();
    checkpoint("core reset in traffic");
    check_status("core reset in traffic", 5'b00011);
  endtask

  // Fabric reset alone in mid-traffic, with a write and a read in the first
  // fabric cycle after it. The core keeps its configuration.
  task automatic case_fabric_reset_traffic();
    ahb_xfer_t items[$];
    background_on  = 1;
    background_ahb = 1;
    fork
      background(2);
    join_none
    cycles($urandom_range(600, 300));
    background_ahb = 0;
    fab_reset();
    items.push_back(xfer(RegIrqEnable, 1, 2));
    items.push_back(xfer(RegId));
    ahb_run(items);
    resolve_register(RegIrqEnable, "fabric reset in traffic");
    reg_write(RegIrqEnable, 0);
    check_register_resets("fabric reset in traffic");
    cycles($urandom_range(400, 200));
    stop_background();
    checkpoint("fabric reset in traffic");
    standard_config(CleanDrift);
    checkpoint("configuration written again");
  endtask

  // Fabric reset alone while batches run under a radius just loaded.
  task automatic case_fabric_reset_batch();
    int pool[$];
    write_config(RegListRadius, 10800 * 10800);
    void'(present_ids(pool));
    foreach (pool[index]) toggle_dirty('{pool[index]});
    wait_sent();
    cycles(20);
    if (lst_stable) fail("fabric reset in batch: no batch running");
    fab_reset();
    checkpoint("fabric reset in batch");
    standard_config(CleanDrift);
    checkpoint("fabric reset in batch, configuration written again");
  endtask

  task automatic run_resets();
    power_up();
    standard_config(CleanDrift);
    populate(120);
    checkpoint("resets start");
    case_core_reset_traffic();
    case_fabric_reset_traffic();
    populate(60);
    checkpoint("resets refill");
    case_fabric_reset_batch();
  endtask

  // ===========================================================================
  // Resets against the crossings
  // ===========================================================================
  // Writes the whole standard configuration back to back and waits for the
  // load. The unit is empty, so the bundles in between have no effect.
  task automatic config_burst();
    ahb_xfer_t items[$];
    items.push_back(xfer(RegCellShift, 1, 14));
    items.push_back(xfer(RegLoX, 1, 0));
    items.push_back(xfer(RegLoY, 1, 0));
    items.push_back(xfer(RegLoZ, 1, 0));
    items.push_back(xfer(RegHiX, 1, DomainHi[0]));
    items.push_back(xfer(RegHiY, 1, DomainHi[1]));
    items.push_back(xfer(RegHiZ, 1, DomainHi[2]));
    items.push_back(xfer(RegDriftLimit, 1, CleanDrift));
    items.push_back(xfer(RegListRadius, 1, StdListRadius));
    quiet = 0;
    ahb_run(items);
    model.configure(fabric_config());
    fab_cycles(4);
    wait_config_loaded();
  endtask

  // A write of HI_X from 131072 to 120000 is cut by a reset offset core
  // cycles after its data phase. Probe B at x = 125184 is inside only under
  // the old bound, and the pair A-C is listed only under the programmed
  // radius. After a fabric reset alone the core may hold either bound, so B
  // is sent only after a core reset.
  task automatic crossing_round(int kind, int offset);
    string       names[3] = '{"core", "fabric", "both"};
    string       label = $sformatf("crossing %s offset %0d", names[kind], offset);
    counters_t   value;
    reg_write(RegHiX, 120000);
    cycles(offset);
    case (kind)
      0: core_reset();
      1: fab_reset();
      default: both_resets(real'($urandom_range(12, 0)) * 0.5 - 3.0);
    endcase
    if (kind != 1) begin
      wait_core_ready();
      counters_valid = 0;
    end else begin
      fab_cycles(8);
    end
    if (kind != 1) send(2, 125184, 57600, 41216);
    send(1, 110080, 57600, 41216);
    send(3, 110080, 61696, 41216);
    settle(label);
    check_ids(label, '{1, 2, 3});
    check_counters(label, value);
    for (int id = 1; id < 4; id++) if (model.present[id]) depart(id);
    settle(label);
    if (kind == 0) write_config(RegHiX, DomainHi[0]);
    else config_burst();
  endtask

  // Resets at their minimum length from a random state of traffic.
  task automatic random_reset_round(int round);
    int kind = $urandom_range(2, 0);
    background_on  = 1;
    background_ahb = 1;
    fork
      background(2);
    join_none
    cycles($urandom_range(300, 60));
    background_ahb = 0;
    case (kind)
      0: core_reset();
      1: fab_reset();
      default: both_resets(real'($urandom_range(12, 0)) * 0.5 - 3.0);
    endcase
    stop_background();
    if (kind != 1) wait_core_ready();
    if (kind != 1) counters_valid = 0;
    if (kind == 0) begin
      settle($sformatf("random reset %0d", round));
      check_lists($sformatf("random core reset %0d", round));
    end else begin
      check_register_resets($sformatf("random reset %0d", round));
      foreach (model.present[id]) if (model.present[id]) depart(id);
      settle($sformatf("random reset %0d", round));
      config_burst();
    end
    checkpoint($sformatf("random reset %0d", round));
  endtask

  task automatic run_crossing();
    power_up();
    config_burst();
    checkpoint("crossing start");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 20; offset++)
        crossing_round(kind, offset);
    for (int round = 0; round < 6; round++) random_reset_round(round);
  endtask

  // ===========================================================================
  // AHB cases
  // ===========================================================================
  // One pipelined sequence covers reads, read-only and unmapped writes,
  // IDLE, BUSY and unselected transfers, ERROR responses and a read right
  // after a write of the same register.
  task automatic ahb_protocol(string label);
    ahb_xfer_t items[$];
    bit        errors[$];
    items.push_back(xfer(RegId));                                   errors.push_back(0);
    items.push_back(xfer(RegCaps));                                 errors.push_back(0);
    items.push_back(xfer(12'h038));                                 errors.push_back(0);
    items.push_back(xfer(12'h060));                                 errors.push_back(0);
    items.push_back(xfer(12'hFFC));                                 errors.push_back(0);
    items.push_back(xfer(RegId, 1, 32'h1234_5678));                 errors.push_back(0);
    items.push_back(xfer(RegId));                                   errors.push_back(0);
    items.push_back(xfer(RegParticles, 1, 32'hFFFF_FFFF));          errors.push_back(0);
    items.push_back(xfer(12'h100, 1, 32'hFFFF_FFFF));               errors.push_back(0);
    items.push_back(xfer(12'h100));                                 errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 1, 3, 3'd2, 2'b00));         errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 1, 3, 3'd2, 2'b01));         errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 1, 3, 3'd2, 2'b10, 0));      errors.push_back(0);
    items.push_back(xfer(RegIrqEnable));                            errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 1, 32'hFFFF_FFFE));          errors.push_back(0);
    items.push_back(xfer(RegIrqEnable));                            errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 1, 0, 3'd0));                errors.push_back(1);
    items.push_back(xfer(RegIrqEnable));                            errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 1, 1, 3'd1));                errors.push_back(1);
    items.push_back(xfer(12'h00D));                                 errors.push_back(1);
    items.push_back(xfer(RegIrqEnable, 1, 0, 3'd2, 2'b11));         errors.push_back(0);
    items.push_back(xfer(RegIrqEnable, 0, 0, 3'd2, 2'b11));         errors.push_back(0);
    items.push_back(xfer(12'h0E2, 1, 5));                           errors.push_back(1);
    items.push_back(xfer(RegDriftLimit, 0, 0, 3'd3));               errors.push_back(1);
    items.push_back(xfer(RegId, 0, 0, 3'd2, 2'b11));                errors.push_back(0);
    ahb_run(items);
    foreach (items[index])
      if (items[index].done && items[index].error != errors[index])
        fail($sformatf("%s: transfer %0d to 0x%03h answered %s", label, index, items[index].addr,
                       items[index].error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_rebuild_traffic(output bit saw_unstable);
    logic [31:0] status;
    counters_t   value;
    saw_unstable = 0;
    for (int round = 0; round < 4; round++) begin
      ahb_protocol($sformatf("ahb during rebuild %0d", round));
      reg_read(RegStatus, status);
      if (!status[0]) saw_unstable = 1;
      if (!status[1]) fail("ahb during rebuild: STATUS shows the core not ready");
      read_counters(value);
    end
  endtask

  task automatic case_ahb_rebuild();
    int  pool[$];
    bit  saw_unstable;
    bit  writer_done;
    longint start;
    populate(300);
    checkpoint("ahb rebuild start");
    void'(present_ids(pool));
    writer_done = 0;
    start = cycle;
    fork
      begin
        while (cycle - start < 5000) begin
          int id = draw_id(pool);
          send_at(id, shifted(home[id], jitter(150) | 1, jitter(150), jitter(150)));
          cycles(3);
        end
        writer_done = 1;
      end
      begin
        ahb_rebuild_traffic(saw_unstable);
        write_config(RegListRadius, 10800 * 10800);
        while (!writer_done) ahb_protocol("ahb during rebuild");
      end
    join
    if (!saw_unstable) fail("ahb during rebuild: STATUS never showed lst_stable low");
    checkpoint("ahb rebuild end");
    write_config(RegListRadius, StdListRadius);
    checkpoint("ahb radius restored");
  endtask

  // The collision interrupt: set by an arrival to a present ID, masked by
  // IRQ_ENABLE and cleared by a write of one.
  task automatic case_interrupt();
    logic [31:0] status;
    int          id = -1;
    irq_judged = 0;
    foreach (model.present[index]) if (model.present[index] && id < 0) id = index;
    arrive(id, home[id][0], home[id][1] + 100, home[id][2]);
    checkpoint("collision");
    fab_cycles(8);
    reg_read(RegIrqStatus, status);
    if (status[1:0] != 2'b10) fail($sformatf("collision: IRQ_STATUS 0x%0h, expected 0x2", status));
    irq_expected = 0;
    irq_judged   = 1;
    fab_cycles(8);
    irq_judged   = 0;
    reg_write(RegIrqEnable, 2);
    fab_cycles(3);
    irq_expected = 1;
    irq_judged   = 1;
    fab_cycles(8);
    irq_judged   = 0;
    reg_write(RegIrqStatus, 1);
    fab_cycles(3);
    irq_judged   = 1;
    fab_cycles(8);
    irq_judged   = 0;
    reg_write(RegIrqStatus, 2);
    fab_cycles(3);
    irq_expected = 0;
    irq_judged   = 1;
    reg_read(RegIrqStatus, status);
    if (status[1:0] != 0) fail($sformatf("collision: IRQ_STATUS 0x%0h after the clear", status));
    fab_cycles(8);
    reg_write(RegIrqEnable, 0);
  endtask

  task automatic run_ahb();
    power_up();
    irq_expected = 0;
    irq_judged   = 1;
    ahb_protocol("ahb quiet");
    standard_config(0);
    case_ahb_rebuild();
    case_interrupt();
    irq_judged = 0;
  endtask

  // ===========================================================================
  // MBIST and test clocks
  // ===========================================================================
  // Releases both resets a quarter cycle after a core edge and counts the
  // edges until upd_ready rises.
  task automatic release_timed(output int delay);
    @(core_tick);
    #(core_period / 4.0);
    rst_n        = 1;
    fab_rst_n    = 1;
    router_rst_n = 1;
    for (delay = 0; delay < 2000 && !upd_ready; delay++) @(core_tick);
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] fails;
    int          waited;
    int          capture_delay;
    int          func_delay;

    rst_n        = 0;
    fab_rst_n    = 0;
    router_rst_n = 0;
    cycles(2);
    test_mode      = 1;
    mbist_run      = 1;
    mbist_expected = 1;
    cycles(4);
    fork
      rst_n = 1;
      fab_rst_n = 1;
    join
    for (waited = 0; waited < 20000 && !mbist_done; waited++) @(core_tick);
    if (!mbist_done) fail("mbist_done did not rise");
    note($sformatf("MBIST done after %0d cycles", waited));
    cycles(100);
    if (!mbist_done) fail("mbist_done fell before reset");
    reg_read(RegStatus, status);
    if (status[4:3] != 2'b01) fail($sformatf("STATUS 0x%02h in MBIST, expected done without fail", status[4:0]));
    reg_read(RegMbistFail, fails);
    if (fails != 0) fail($sformatf("MBIST_FAIL 0x%03h", fails));

    // Shift clock phase, with both resets held
    rst_n     = 0;
    fab_rst_n = 0;
    cycles(4);
    mbist_run  = 0;
    checks_off = 1;
    scan_en    = 1;
    cycles(13);
    scan_en    = 0;
    cycles(3);
    mbist_expected = 0;
    cycles(4);
    checks_off = 0;

    // Capture releases the core one or two edges sooner than func, because
    // the synchronizers are bypassed there.
    release_timed(capture_delay);
    if (!upd_ready) fail("upd_ready did not rise after a release in capture");
    rst_n        = 0;
    fab_rst_n    = 0;
    router_rst_n = 0;
    cycles(4);
    test_mode = 0;
    cycles(4);

    // Functional start from the MBIST patterns left in the macros
    release_timed(func_delay);
    note($sformatf("upd_ready rose %0d cycles after the release in capture and %0d in func", capture_delay, func_delay));
    if (capture_delay >= func_delay) fail("the reset synchronizers are not bypassed in capture");
    wait_core_ready();
    settle("after MBIST");
    check_lists("after MBIST");
    check_register_resets("after MBIST");
    config_burst();
    populate(40);
    checkpoint("after MBIST");
  endtask

  // ---------------------------------------------------------------------------
  // shift_power: the shift workload of power and IR sign-off. Both resets are
  // held for two cycles, test_mode rises, the resets are released, and scan
  // enable stays high for 2,000 core cycles of random scan data, so that each
  // group shifts on its own core edge and about half of the flops toggle on
  // each of their shift edges. The functional checks are off: this run gives
  // activity only, and the scan chains are judged by the netlist scan
  // simulation of the project's scripts.
  // ---------------------------------------------------------------------------
  task automatic run_shift_power();
    checks_off   = 1;
    rst_n        = 0;
    fab_rst_n    = 0;
    router_rst_n = 0;
    cycles(2);
    test_mode = 1;
    cycles(2);
    fork
      rst_n = 1;
      fab_rst_n = 1;
      router_rst_n = 1;
    join
    cycles(2);
    scan_en = 1;
    repeat (2000) begin
      scan_in = 16'($urandom);
      cycles(1);
    end
    scan_en = 0;
    cycles(4);
    note("shift_power: 2000 shift cycles of random scan data");
  endtask
