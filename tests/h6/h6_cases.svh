// =============================================================================
// h6_cases.svh : directed cases of hazard rule H6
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
  int     h6_holds_beside_patch;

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

  function automatic void h6_result(string name, string figure);
    $display("H6 CASE %s %s %s", name, (failures == 0) ? "PASS" : "FAIL", figure);
  endfunction

  // ---------------------------------------------------------------------------
  // V1: departure racing the patch
  // ---------------------------------------------------------------------------
  // Center 40 sits in home cell (3,3,1) and candidate 41 in (4,3,1), with 40
  // more particles around them so that the walk runs in chunks. One of the
  // two departs at every third cycle after 40 is dirtied.
  task automatic h6_depart_race(bit center_departs);
    coord_t center_home    = at(64256, 57600, 24832);
    coord_t candidate_home = at(73156, 57600, 24832);
    int     ids[$]         = '{40, 41};
    string  name           = center_departs ? "depart-center" : "depart-candidate";

    fresh_core(name);
    for (int index = 0; index < 40; index++) begin
      int id = 100 + index;
      ids.push_back(id);
      set_home(id, 5 + index % 3, 5 + (index / 3) % 3, 1 + (index / 9) % 3);
      place(id, shifted(home[id], (index % 5) * 600, 0, 0));
    end
    settle({name, " setup"});

    for (int offset = 0; offset < 150; offset += 3) begin
      place(40, center_home);
      place(41, candidate_home);
      settle($sformatf("%s offset %0d placed", name, offset));
      send_at(40, shifted(center_home, 0, 1024, 0));
      wait_sent();
      cycles(offset);
      depart(center_departs ? 40 : 41);
      settle($sformatf("%s offset %0d", name, offset));
      check_ids($sformatf("%s offset %0d", name, offset), ids);
    end
    h6_result(name, $sformatf("offsets 0 to 147 in steps of 3, failures %0d", failures));
  endtask

  // ---------------------------------------------------------------------------
  // V2: departure after a failed drift test
  // ---------------------------------------------------------------------------
  // Each settle must see lst_stable within 4,000 cycles of the departure.
  task automatic h6_departed_dirty();
    coord_t mover_home = at(64256, 57600, 24832);

    fresh_core("departed-dirty");
    place(50, shifted(mover_home, 0, 4096, 0));
    settle("departed-dirty setup");

    for (int gap = 0; gap < 12; gap++) begin
      place(51, mover_home);
      settle($sformatf("departed-dirty gap %0d placed", gap));
      send_at(51, shifted(mover_home, 2000, 0, 0));
      wait_sent();
      cycles(gap);
      depart(51);
      settle($sformatf("departed-dirty gap %0d", gap), 4000);
      check_ids($sformatf("departed-dirty gap %0d", gap), '{50, 51});
    end
    h6_result("departed-dirty", $sformatf("gaps 0 to 11 cycles, failures %0d", failures));
  endtask

  // ---------------------------------------------------------------------------
  // V5: in-cell update around the center's position read
  // ---------------------------------------------------------------------------
  task automatic h6_incell_offsets();
    coord_t start = at(64256, 57600, 24832);
    coord_t moved = shifted(start, -2000, 0, 0);

    fresh_core("incell-offsets");
    place(20, start);
    place(21, shifted(start, 8900, 0, 0));
    settle("incell-offsets setup");

    for (int offset = 0; offset < 48; offset++) begin
      send_at(20, moved);
      wait_sent();
      cycles(offset);
      send_at(20, start);
      settle($sformatf("incell-offsets offset %0d", offset));
      check_ids($sformatf("incell-offsets offset %0d", offset), '{20, 21});
    end
    h6_result("incell-offsets", $sformatf("offsets 0 to 47 cycles, failures %0d", failures));
  endtask

  // ---------------------------------------------------------------------------
  // V5: update looked up before the center's reference write
  // ---------------------------------------------------------------------------
  // Center 20 fails its drift test, and an in-cell update back to its start
  // follows behind nine departures. With the departure link starved of
  // credits for 3,000 cycles the update is looked up during the batch and
  // dispatched after the hold ends, and pair 20-21 at 8,900 LSB must be
  // listed once lst_stable rises. The prompt variant keeps the credits
  // flowing, so the update is dispatched before the hold ends.
  task automatic h6_reference(bit stall);
    coord_t start = at(64256, 57600, 24832);
    coord_t moved = shifted(start, -2000, 0, 0);
    string  name  = stall ? "reference-held" : "reference-prompt";
    longint dispatch;
    longint lookup;
    longint hold_end;
    bit     straddles;

    fresh_core(name);
    place(20, start);
    place(21, shifted(start, 8900, 0, 0));
    for (int index = 0; index < 9; index++) place(30 + index, at(8192 + 1024 * index, 122880, 57600));
    settle({name, " setup"});
    check_ids({name, " setup"}, '{20, 21});

    h6_lookups.delete();
    h6_dispatches.delete();
    h6_releases.delete();
    h6_watch_id = 20;
    if (stall) begin
      dep_drain_min = 3000;
      dep_drain_max = 3000;
    end
    send_at(20, moved);
    for (int index = 0; index < 9; index++) depart(30 + index);
    send_at(20, start);
    settle(name);
    dep_drain_min = 0;
    dep_drain_max = 0;
    h6_watch_id   = -1;
    check_ids(name, '{20, 21});

    // Last dispatch of 20, its lookup and the first hold end after it
    dispatch = h6_dispatches.size() > 0 ? h6_dispatches[$] : -1;
    lookup   = -1;
    hold_end = -1;
    foreach (h6_lookups[index]) if (h6_lookups[index] < dispatch) lookup = h6_lookups[index];
    foreach (h6_releases[index]) if (hold_end < 0 && h6_releases[index] > lookup) hold_end = h6_releases[index];
    straddles = lookup >= 0 && hold_end > lookup && hold_end < dispatch;
    if (stall && !straddles) fail($sformatf("%s: the update did not straddle the hold end", name));
    h6_result(name, $sformatf("lookup at cycle %0d, hold end %0d, dispatch %0d, failures %0d", lookup, hold_end,
                              dispatch, failures));
  endtask

  // ---------------------------------------------------------------------------
  // V8: walk progress under a sustained update stream
  // ---------------------------------------------------------------------------
  // Centers 60 and 61 are dirtied and a stream of count updates follows at
  // once. Pool particles lie in z cell 3, outside the neighborhood of (3,3,1).
  // With only even IDs every lookup takes link bank 0, which also holds the
  // centers and the particles of their home cell. A walk must end while the
  // stream lasts.
  task automatic h6_stream(string name, bit moves, bit one_bank, int count);
    int     pool[$];
    int     step = one_bank ? 2 : 1;
    real    interval;
    longint opened;
    longint closed;
    longint grants;
    longint first_end;
    int     ended_during;
    int     ended_after;
    string  kind = "in-cell";

    if (moves) kind = "move";
    fresh_core(name);
    for (int index = 0; index < 120; index++) begin
      int id = 200 + step * index;
      set_home(id, 1 + 2 * (index % 7), 1 + 2 * ((index / 7) % 7), 7);
      send_at(id, home[id]);
      pool.push_back(id);
    end
    place(60, at(64256, 57600, 24832));
    place(61, at(64256, 57600, 57600));
    for (int index = 0; index < 12; index++)
      place(70 + step * index, at(49408 + 2048 * (index % 6), 41216 + 16384 * (index / 6), 24832));
    settle({name, " setup"});

    h6_walk_ends.delete();
    send_at(60, at(64256, 58624, 24832));
    wait_sent();
    cycles(30);
    send_at(61, at(64256, 57600, 40960));
    opened = cycle;
    grants = h6_walker_grants;
    stream(pool, moves, count, interval);
    closed = cycle;
    grants = h6_walker_grants - grants;
    settle(name);
    check_ids(name, '{60, 61});

    // Walk ends during and after the stream
    first_end    = -1;
    ended_during = 0;
    ended_after  = 0;
    foreach (h6_walk_ends[index]) begin
      if (h6_walk_ends[index] > opened && first_end < 0) first_end = h6_walk_ends[index] - opened;
      if (h6_walk_ends[index] > opened && h6_walk_ends[index] <= closed) ended_during++;
      if (h6_walk_ends[index] > closed) ended_after++;
    end
    if (ended_during + ended_after == 0) fail($sformatf("%s: no walk was pending", name));
    if (ended_during == 0) fail($sformatf("%s: no walk ended in the %0d cycles of the stream", name, closed - opened));
    h6_result(name, {$sformatf("%0d %s updates at %0.2f cycles each, %0d walker link grants, ", count, kind, interval,
                               grants),
                     $sformatf("%0d walks ended during and %0d after, first end %0d cycles after the stream opened, ",
                               ended_during, ended_after, first_end),
                     $sformatf("failures %0d", failures)});
  endtask

  // ---------------------------------------------------------------------------
  // V9: batches on H and H+(2,0,0)
  // ---------------------------------------------------------------------------
  // Center 80 sits in (3,3,1) and center 81 in (5,3,1), and candidates 82 and
  // 83 in (4,3,1) lie within the radius of both, so the two neighborhoods and
  // the two patches overlap. 81 is dirtied at every offset after 80.
  task automatic h6_overlap();
    coord_t first_home  = at(64256, 57600, 24832);
    coord_t second_home = at(82000, 57600, 24832);
    int     ids[$]      = '{80, 81, 82, 83};
    int     beside      = 0;

    fresh_core("overlap");
    place(82, at(73156, 57600, 24832));
    place(83, at(73128, 58600, 24832));
    settle("overlap setup");

    for (int offset = 0; offset < 48; offset++) begin
      int holds;
      place(80, first_home);
      place(81, second_home);
      settle($sformatf("overlap offset %0d placed", offset));
      holds = h6_holds_beside_patch;
      send_at(80, shifted(first_home, 0, 1024, 0));
      wait_sent();
      cycles(offset);
      send_at(81, shifted(second_home, 0, 1024, 0));
      settle($sformatf("overlap offset %0d", offset));
      check_ids($sformatf("overlap offset %0d", offset), ids);
      if (h6_holds_beside_patch > holds) beside++;
    end
    if (beside == 0) fail("overlap: no hold started beside a running patch");
    h6_result("overlap", $sformatf("offsets 0 to 47 cycles, a hold started beside a running patch at %0d, failures %0d",
                                   beside, failures));
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  task automatic run_h6();
    string name = "";
    void'($value$plusargs("h6=%s", name));
    power_up();
    standard_config(CleanDrift);
    case (name)
      "depart-candidate": h6_depart_race(0);
      "depart-center":    h6_depart_race(1);
      "departed-dirty":   h6_departed_dirty();
      "incell-offsets":   h6_incell_offsets();
      "reference-prompt": h6_reference(0);
      "reference-held":   h6_reference(1);
      "move-stream":      h6_stream("move-stream", 1, 0, 4000);
      "bank-stream":      h6_stream("bank-stream", 0, 1, 10000);
      "overlap":          h6_overlap();
      default:            fail($sformatf("unknown H6 case %s", name));
    endcase
  endtask
