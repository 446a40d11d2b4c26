// =============================================================================
// nsu_tb_h6.svh : directed cases of the hazard rules and lists
// =============================================================================

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int h6_opening_failures;

  function automatic void h6_result(string name, string figure);
    $display("H6 CASE %s %s %s", name, (failures == h6_opening_failures) ? "PASS" : "FAIL", figure);
  endfunction

  // ---------------------------------------------------------------------------
  // List watch
  // ---------------------------------------------------------------------------
  // Records the first list response of one particle that holds a given
  // neighbour, while a poller keeps asking for that list.
  int     h6_list_id      = -1;
  int     h6_list_partner = -1;
  longint h6_list_seen;
  bit     h6_polling;

  function automatic bit h6_lists(logic [255:0] word, int partner);
    for (int slot = 0; slot < list_count(word); slot++) if (list_entry(word, slot) == partner) return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (lst_rsp_valid && lst_rsp_ready && h6_list_seen < 0 && int'(lst_rsp_id) == h6_list_id
        && h6_lists(lst_rsp_data, h6_list_partner))
      h6_list_seen = cycle;
  end

  task automatic h6_poll(int id, int every);
    while (h6_polling) begin
      if (lst_queue.size() == 0 && lst_outstanding.size() == 0) lst_queue.push_back(id);
      cycles(every);
    end
  endtask

  task automatic h6_watch_list(int id, int partner);
    h6_list_id      = id;
    h6_list_partner = partner;
    h6_list_seen    = -1;
    h6_polling      = 1;
    fork
      h6_poll(id, 8);
    join_none
  endtask

  task automatic h6_stop_polling();
    h6_polling = 0;
    cycles(8);
    h6_list_id = -1;
  endtask

  // Particles within reach cells of a home cell on every axis whose link word
  // lies in the given link bank (bank 0 holds the even IDs), or in either
  // bank for a bank of -1
  function automatic int h6_near(int home_cell, int reach, int bank);
    int count = 0;
    foreach (model.present[id]) begin
      int where = model.particle_cell(id);
      bit near  = 1;
      for (int axis = 0; axis < 3; axis++) begin
        int shift = (axis == 0) ? 0 : (axis == 1) ? 3 : 6;
        int mask  = (axis == 2) ? 3 : 7;
        int delta = ((where >> shift) & mask) - ((home_cell >> shift) & mask);
        if (delta < -reach || delta > reach) near = 0;
      end
      if (model.present[id] && (bank < 0 || id % 2 == bank) && near) count++;
    end
    return count;
  endfunction

`ifdef NSU_H6_PROBES
  `include "h6_probes.svh"
`endif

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
    h6_result(name, $sformatf("offsets 0 to 147 in steps of 3, failures %0d", failures - h6_opening_failures));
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
    h6_result("departed-dirty", $sformatf("gaps 0 to 11 cycles, failures %0d", failures - h6_opening_failures));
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
    h6_result("incell-offsets", $sformatf("offsets 0 to 47 cycles, failures %0d", failures - h6_opening_failures));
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
    coord_t start  = at(64256, 57600, 24832);
    coord_t moved  = shifted(start, -2000, 0, 0);
    string  name   = stall ? "reference-held" : "reference-prompt";
    string  figure = "pair 20-21 checked after the settle";

    fresh_core(name);
    place(20, start);
    place(21, shifted(start, 8900, 0, 0));
    for (int index = 0; index < 9; index++) place(30 + index, at(8192 + 1024 * index, 122880, 57600));
    settle({name, " setup"});
    check_ids({name, " setup"}, '{20, 21});

`ifdef NSU_H6_PROBES
    h6_probe_reference_start(20);
`endif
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
    check_ids(name, '{20, 21});
`ifdef NSU_H6_PROBES
    figure = h6_probe_reference_end(name, stall);
`endif
    h6_result(name, $sformatf("%s, failures %0d", figure, failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // V8: walk progress under a sustained update stream
  // ---------------------------------------------------------------------------
  // Center 60 is dirtied, and a stream of updates of pool particles in z cell
  // 3, outside the neighborhood of (3,3,1), opens a given number of cycles
  // after its update is taken. A count of zero makes the stream run 200
  // updates past the bound below. Center 61 moves into (3,3,2) just
  // before the stream and waits on the hold of 60's batch. With only even IDs
  // every lookup takes link bank 0, which also holds 60, its new neighbor 64
  // and the particles around them. The batch of 60 is timed once without the
  // stream, from the take of 60's update to the first response of 60's list
  // that holds 64, and then once with the stream at each offset.
  localparam int H6BankWait = 33;
  localparam int H6HomeCell = 1 * 64 + 3 * 8 + 3;

  task automatic h6_stream_batch(string label, int pool[$], bit moves, int count, int offset, output longint taken,
                                 output longint listed, output longint opened, output longint closed,
                                 output real interval);
    h6_watch_list(60, 64);
    send_at(60, at(62256, 57600, 24832));
    wait_sent();
    taken = upd_last_accept;
    cycles(offset);
    send_at(61, at(64256, 57600, 40960));
    opened   = cycle;
    closed   = cycle;
    interval = 0.0;
    if (count > 0) begin
      stream(pool, moves, count, interval);
      closed = upd_last_accept;
    end else begin
      for (int waited = 0; waited < 4000 && h6_list_seen < 0; waited++) @(core_tick);
    end
    h6_stop_polling();
    listed = h6_list_seen;
    settle(label);
    check_ids(label, '{60, 61, 64});

    place(60, at(64256, 57600, 24832));
    place(61, at(64256, 57600, 57600));
    settle({label, " back"});
  endtask

  task automatic h6_stream(string name, bit moves, bit one_bank, int count, int offsets[$]);
    int     pool[$];
    int     step     = one_bank ? 2 : 1;
    int     ended    = 0;
    longint worst    = -1;
    real    slowest  = 0.0;
    longint taken;
    longint listed;
    longint opened;
    longint closed;
    longint quiet_time;
    longint bound;
    int     accesses;
    real    interval;
    string  kind     = moves ? "move" : "in-cell";
    string  figure;

    fresh_core(name);
    for (int index = 0; index < 120; index++) begin
      int id = 200 + step * index;
      set_home(id, 1 + 2 * (index % 7), 1 + 2 * ((index / 7) % 7), 7);
      send_at(id, home[id]);
      pool.push_back(id);
    end
    place(60, at(64256, 57600, 24832));
    place(61, at(64256, 57600, 57600));
    place(64, at(53356, 57600, 24832));
    for (int index = 0; index < 12; index++)
      place(70 + step * index, at(49408 + 2048 * (index % 6), 41216 + 16384 * (index / 6), 24832));
    settle({name, " setup"});
    check_ids({name, " setup"}, '{60, 61, 64});

    // Batch of 60 without the stream
    h6_stream_batch({name, " quiet"}, pool, moves, 0, 30, taken, listed, opened, closed, interval);
    quiet_time = (listed < 0) ? 4000 : listed - taken;
    if (listed < 0) fail($sformatf("%s: list of 60 never held 64 without the stream", name));

    // Every link access of the batch on bank 0 (the seed read, a collection
    // read per particle of the home cell, a walker read per particle of the
    // neighborhood and the reference write) waits at most H6BankWait cycles
    // for the lookups, so the list may show that much later than without them.
    accesses = 2 + h6_near(H6HomeCell, 0, 0) + h6_near(H6HomeCell, 1, 0);
    bound    = quiet_time + H6BankWait * accesses;
    if (count == 0) count = int'(bound) + 200;

    // Batch of 60 under the stream
`ifdef NSU_H6_PROBES
    h6_probe_stream_start();
`endif
    foreach (offsets[index]) begin
      string label = $sformatf("%s offset %0d", name, offsets[index]);
      h6_stream_batch(label, pool, moves, count, offsets[index], taken, listed, opened, closed, interval);
      if (interval > slowest) slowest = interval;
      if (listed < 0 || listed > closed) begin
        fail($sformatf("%s: no walk ended in the %0d cycles of the stream (list of 60 without 64)", label,
                       closed - opened));
        continue;
      end
      ended++;
      if (listed - taken > worst) worst = listed - taken;
      if (one_bank && listed - taken > bound)
        fail($sformatf("%s: list of 60 held 64 after %0d cycles, bound %0d", label, listed - taken, bound));
    end

    // The lookup yields a bank for one cycle after 32 grants at the most, so
    // 32 updates take at least 33 cycles; two more cycles cover the ends of
    // the stream.
    if (one_bank && slowest > (33.0 * count / 32.0 + 2.0) / count)
      fail($sformatf("%s: %0.4f cycles per update, above 33/32", name, slowest));

    figure = $sformatf("%0d %s updates at up to %0.3f cycles each, list of 60 after %0d cycles quiet, ", count, kind,
                       slowest, quiet_time);
    figure = {figure, $sformatf("walk ended in the stream at %0d of %0d offsets, worst %0d cycles", ended,
                                offsets.size(), worst)};
    if (one_bank) figure = {figure, $sformatf(" (bound %0d, %0d accesses on bank 0)", bound, accesses)};
`ifdef NSU_H6_PROBES
    figure = {figure, h6_probe_stream_end()};
`endif
    h6_result(name, $sformatf("%s, failures %0d", figure, failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // H14: one-resource streams beside a held walk
  // ---------------------------------------------------------------------------
  // The move streams run in sixteen pairs of cells, (6,y,z) and (7,y,z) with
  // z at 2 or 3, far from the held corner cell (0,0,0). Each particle flips
  // across x = 114688 and back, 512 LSB from its bin center, so no move fails
  // the drift test and no other batch competes with the watched one.
  localparam int          H6Pairs         = 16;
  localparam int          H6PairSize      = 10;
  localparam int unsigned H6LowX          = 114432;
  localparam int unsigned H6HighX         = 114944;
  localparam int          H6CornerCell    = 0;
  localparam int          H6ManagerWait   = 34;
  localparam int          H6FrontPlaces   = 3;
  localparam int          H6PollPeriod    = 8;

  // Link order of each cell, head first, as the bench's inserts and moves
  // leave it
  int     h6_order[256][$];
  int     h6_pair_next;
  longint h6_bank_load[2];
  longint h6_moves_sent;
  int     h6_incell_pool[$];

  function automatic int h6_pair_cell(int pair, bit high);
    return (2 + pair / 8) * 64 + (pair % 8) * 8 + 6 + int'(high);
  endfunction

  // Link accesses of a move by bank
  function automatic void h6_move_load(int from, int slot, int into, ref longint load[2]);
    load[h6_order[from][slot] % 2]     += 2;
    load[h6_order[from][slot - 1] % 2] += 2;
    load[h6_order[from][slot + 1] % 2] += 2;
    load[h6_order[into][0] % 2]        += 2;
  endfunction

  // Moves a particle that is neither head nor tail of its cell into the
  // other, non-empty cell of the next pair, so that the move makes all eight
  // link accesses, and of those takes the one that keeps the banks most even
  function automatic bit h6_pick_move(output int mover, output int unsigned x);
    for (int tried = 0; tried < H6Pairs; tried++) begin
      int pair      = (h6_pair_next + tried) % H6Pairs;
      int best_cost = -1;
      int best_high = 0;
      int best_slot = 0;
      for (int high = 0; high < 2; high++) begin
        int from = h6_pair_cell(pair, high[0]);
        int into = h6_pair_cell(pair, !high[0]);
        if (h6_order[from].size() < 3 || h6_order[into].size() == 0) continue;
        for (int slot = 1; slot < h6_order[from].size() - 1; slot++) begin
          longint load[2] = h6_bank_load;
          longint cost;
          h6_move_load(from, slot, into, load);
          cost = (load[0] > load[1]) ? load[0] - load[1] : load[1] - load[0];
          if (best_cost < 0 || cost < best_cost || (cost == best_cost && $urandom_range(1, 0) == 1)) begin
            best_cost = int'(cost);
            best_high = high;
            best_slot = slot;
          end
        end
      end
      if (best_cost >= 0) begin
        int from = h6_pair_cell(pair, best_high[0]);
        int into = h6_pair_cell(pair, !best_high[0]);
        h6_move_load(from, best_slot, into, h6_bank_load);
        mover = h6_order[from][best_slot];
        h6_order[from].delete(best_slot);
        h6_order[into].push_front(mover);
        x             = best_high ? H6LowX : H6HighX;
        h6_pair_next  = (pair + 1) % H6Pairs;
        h6_moves_sent++;
        return 1;
      end
    end
    return 0;
  endfunction

  // Offers updates back to back for a number of cycles, so upd_ready alone
  // sets the rate, and returns the count taken and the cycles per update.
  // In-cell updates stay within 150 LSB of home on each axis. A flit given
  // with a lead of zero or more joins the stream that many cycles after it
  // opens, and the cycle of its take is kept in h6_inserted_taken.
  longint h6_inserted_due;
  longint h6_inserted_taken;

  always @(core_tick) begin
    if (h6_inserted_due > 0 && upd_accepted == h6_inserted_due) begin
      h6_inserted_taken = upd_last_accept;
      h6_inserted_due   = 0;
    end
  end

  task automatic h6_offer(bit moves, int duration, int lead, logic [71:0] inserted, output int count,
                          output real interval);
    longint opened;
    longint accepted = upd_accepted;
    h6_inserted_due   = 0;
    h6_inserted_taken = -1;
    @(core_tick);
    opened = cycle;
    while (cycle - opened < duration) begin
      flit_t        flit;
      update_kind_e expected = moves ? Moved : InCell;
      int           id;
      int unsigned  x;
      if (upd_queue.size() >= 3) begin
        @(core_tick);
        continue;
      end
      if (lead >= 0 && cycle - opened >= lead) begin
        h6_inserted_due = upd_accepted + upd_queue.size() + 1;
        upd_queue.push_back(inserted);
        lead = -1;
        continue;
      end
      if (moves) begin
        if (!h6_pick_move(id, x)) begin
          fail("move stream found no particle in the middle of a cell");
          break;
        end
        flit = make_flit(id, x, home[id][1], home[id][2]);
      end else begin
        id   = draw_id(h6_incell_pool);
        flit = make_flit(id, home[id][0] + jitter(150), home[id][1] + jitter(150), home[id][2] + jitter(150));
      end
      if (model.classify(flit) != expected)
        fail($sformatf("stream built a %s update for %s", model.classify(flit).name(), flit_text(flit_pack(flit))));
      upd_queue.push_back(flit_pack(flit));
    end
    wait_sent();
    count    = int'(upd_accepted - accepted);
    interval = (count > 0) ? real'(upd_last_accept - opened) / real'(count) : 0.0;
    note($sformatf("stream of %0d updates: taken from cycle %0d to %0d, %0d cycles without a take", count, opened + 1,
                   upd_last_accept, upd_last_accept - opened - count));
  endtask

  // Dirties a center so that its list gains the partner and records the
  // first response of the center's list that holds the partner, during the
  // stream or after it. The stream opens offset cycles after the center's
  // update is taken, or for a negative offset that many cycles before the
  // update joins it. A duration of zero times the batch without a stream.
  task automatic h6_timed_batch(string label, int center, int partner, coord_t moved, int ids[$], bit moves,
                                int offset, int duration, output longint taken, output longint listed,
                                output longint closed, output int count, output real interval);
    coord_t      start  = home[center];
    logic [71:0] update = flit_pack(make_flit(center, moved[0], moved[1], moved[2]));
    count    = 0;
    interval = 0.0;
    h6_watch_list(center, partner);
    if (offset < 0) begin
      h6_offer(moves, duration - offset, -offset, update, count, interval);
      taken  = h6_inserted_taken;
      closed = upd_last_accept;
    end else begin
      upd_queue.push_back(update);
      wait_sent();
      taken = upd_last_accept;
      cycles(offset);
      if (duration > 0) h6_offer(moves, duration, -1, update, count, interval);
      closed = upd_last_accept;
    end
    for (int waited = 0; waited < 4000 && h6_list_seen < 0; waited++) @(core_tick);
    h6_stop_polling();
    listed = h6_list_seen;
    settle(label);
    check_ids(label, ids);

    place(center, start);
    settle({label, " back"});
  endtask

  // Times the batch alone, derives the bound from it, and runs the batch
  // under the stream at each offset. The walk must end, and the list show
  // the partner, before the stream ends and within the bound.
  task automatic h6_streamed_batches(string name, int center, int partner, coord_t moved, int ids[$], bit moves,
                                     int accesses, int wait_each, int extra, int offsets[$], output string figure,
                                     output real slowest, output int slowest_count, output int taken_total);
    longint taken;
    longint listed;
    longint closed;
    longint quiet_time;
    longint bound;
    int     count;
    int     duration;
    int     ended   = 0;
    longint worst   = -1;
    real    interval;
    string  times   = "";
    int     late    = 0;
    longint overrun = 0;

    h6_timed_batch({name, " quiet"}, center, partner, moved, ids, moves, 30, 0, taken, listed, closed, count,
                   interval);
    quiet_time = (listed < 0) ? 4000 : listed - taken;
    if (listed < 0) fail($sformatf("%s: list of %0d never held %0d without the stream", name, center, partner));
    bound    = quiet_time + wait_each * accesses + extra + H6PollPeriod;
    duration = int'(bound) + 200;

    slowest       = 0.0;
    slowest_count = 0;
    taken_total   = 0;
`ifdef NSU_H6_PROBES
    h6_probe_stream_start();
`endif
    foreach (offsets[index]) begin
      string label = $sformatf("%s offset %0d", name, offsets[index]);
      h6_timed_batch(label, center, partner, moved, ids, moves, offsets[index], duration, taken, listed, closed,
                     count, interval);
      taken_total += count;
      if (interval > slowest) begin
        slowest       = interval;
        slowest_count = count;
      end
      times = {times, (index > 0) ? "/" : "", (listed < 0) ? "none" : $sformatf("%0d", listed - taken)};
      if (listed < 0 || listed > closed) begin
        fail($sformatf("%s: no walk ended in the stream, which closed %0d cycles after the update of %0d (list %s)",
                       label, closed - taken, center,
                       (listed < 0) ? "never" : $sformatf("after %0d cycles", listed - taken)));
        if (listed >= 0) late++;
        if (listed - closed > overrun) overrun = listed - closed;
        continue;
      end
      ended++;
      if (listed - taken > worst) worst = listed - taken;
      if (listed - taken > bound)
        fail($sformatf("%s: list of %0d held %0d after %0d cycles, bound %0d", label, center, partner,
                       listed - taken, bound));
    end

    figure = $sformatf("list of %0d after %0d cycles quiet and %s cycles at offsets ", center, quiet_time, times);
    foreach (offsets[index]) figure = {figure, (index > 0) ? "/" : "", $sformatf("%0d", offsets[index])};
    figure = {figure, $sformatf(" (bound %0d, %0d accesses), walk ended in the stream at %0d of %0d", bound, accesses,
                                ended, offsets.size())};
    if (late > 0) figure = {figure, $sformatf(", after it at %0d, at most %0d cycles after its last take", late, overrun)};
`ifdef NSU_H6_PROBES
    figure = {figure, h6_probe_stream_end()};
`endif
  endtask

  // Moves that make all eight link accesses beside the batch of center 60,
  // which moves 2,000 LSB towards its partner in corner cell (0,0,0). The
  // dense form spreads IDs so that both banks carry about four accesses of
  // each move, and the bank form uses even IDs only, batch included.
  // Rule H14 bounds a walker's wait against the lookup alone. Each link
  // access of the batch is charged the 34 cycles of its other-traffic column,
  // which a manager stream must also leave to the walk.
  task automatic h6_manager_stream(string name, bit one_bank, int offsets[$]);
    int     step    = one_bank ? 2 : 1;
    int     partner = one_bank ? 64 : 65;
    int     ids[$];
    int     accesses;
    int     taken_total;
    int     slowest_count;
    real    slowest;
    string  figure;
    coord_t start   = at(12544, 8448, 8448);

    fresh_core(name);
    foreach (h6_order[index]) h6_order[index].delete();
    h6_pair_next = 0;

    // Stream particles, five in each cell of a pair
    for (int pair = 0; pair < H6Pairs; pair++) begin
      for (int slot = 0; slot < H6PairSize; slot++) begin
        int id   = 100 + step * (pair * H6PairSize + slot);
        bit high = slot >= H6PairSize / 2;
        place(id, at(high ? H6HighX : H6LowX, 16384 * (pair % 8) + 6400 + 512 * slot, 16384 * (2 + pair / 8) + 8448));
        h6_order[h6_pair_cell(pair, high)].push_front(id);
      end
    end

    // Batch of 60 and the particles of its neighborhood
    ids = '{60, partner};
    place(60, start);
    place(partner, at(1644, 8448, 8448));
    for (int index = 0; index < 12; index++) begin
      int id = 70 + step * index;
      place(id, at(16384 * (index % 2) + 4352 + 4096 * (index / 8), 16384 * ((index / 2) % 2) + 12544,
                   16384 * ((index / 4) % 2) + 4352));
      ids.push_back(id);
    end
    settle({name, " setup"});
    check_ids({name, " setup"}, ids);

    // Seed read, a collection read per particle of the home cell, a walker
    // read per particle of the neighborhood and the reference write
    accesses = 2 + h6_near(H6CornerCell, 0, -1) + h6_near(H6CornerCell, 1, -1);
    h6_bank_load  = '{0, 0};
    h6_moves_sent = 0;
    h6_streamed_batches(name, 60, partner, shifted(start, -2000, 0, 0), ids, 1, accesses, H6ManagerWait, 0, offsets,
                        figure, slowest, slowest_count, taken_total);

    figure = {$sformatf("%0d moves at up to %0.3f cycles each, link accesses per move %0.2f on L0 and %0.2f on L1, ",
                        taken_total, slowest, real'(h6_bank_load[0]) / real'(h6_moves_sent),
                        real'(h6_bank_load[1]) / real'(h6_moves_sent)), figure};
    h6_result(name, $sformatf("%s, failures %0d", figure, failures - h6_opening_failures));
  endtask

  // In-cell updates of IDs 0, 8, 12 and on (id[1:0] = 0, 4 left out), so
  // every lookup takes L0 and every position write P0, beside the batch of
  // center 4, which is alone in home cell (3,3,1) with odd IDs around it.
  // Each of the batch's four accesses to L0 waits at most 33 cycles (rule
  // H14, in-cell stream). The center's position read on P0 is charged one
  // more such wait and the three front-end places between a lookup and its
  // position write (rule H8).
  task automatic h6_position_stream(string name, int offsets[$]);
    int     ids[$]  = '{4, 65};
    int     accesses;
    int     taken_total;
    int     slowest_count;
    real    slowest;
    string  figure;
    coord_t start   = at(53504, 57600, 24832);

    fresh_core(name);
    h6_incell_pool.delete();
    for (int id = 0; id < Particles; id += 4) begin
      int index = h6_incell_pool.size();
      if (id == 4) continue;
      set_home(id, index % 16, index / 16, 7);
      send_at(id, home[id]);
      h6_incell_pool.push_back(id);
    end
    place(4, start);
    place(65, at(42752, 57600, 24832));
    for (int index = 0; index < 12; index++) begin
      int id = 71 + 2 * index;
      place(id, at(49408 + 2048 * (index % 6), (index < 6) ? 41216 : 74496, 24832));
      ids.push_back(id);
    end
    settle({name, " setup"});
    check_ids({name, " setup"}, ids);

    accesses = 2 + h6_near(H6HomeCell, 0, 0) + h6_near(H6HomeCell, 1, 0);
    h6_streamed_batches(name, 4, 65, shifted(start, -2000, 0, 0), ids, 0, accesses + 1, H6BankWait, H6FrontPlaces,
                        offsets, figure, slowest, slowest_count, taken_total);

    // The lookup yields a bank for one cycle after 32 grants at the most,
    // with two cycles for the ends of the stream.
    if (slowest_count > 0 && slowest > (33.0 * slowest_count / 32.0 + 2.0) / slowest_count)
      fail($sformatf("%s: %0.4f cycles per update, above 33/32", name, slowest));
    figure = {$sformatf("%0d in-cell updates at up to %0.4f cycles each, ", taken_total, slowest), figure};
    h6_result(name, $sformatf("%s, failures %0d", figure, failures - h6_opening_failures));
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
    string  figure      = "";

    fresh_core("overlap");
    place(82, at(73156, 57600, 24832));
    place(83, at(73128, 58600, 24832));
    settle("overlap setup");

`ifdef NSU_H6_PROBES
    h6_probe_overlap_start();
`endif
    for (int offset = 0; offset < 48; offset++) begin
      place(80, first_home);
      place(81, second_home);
      settle($sformatf("overlap offset %0d placed", offset));
`ifdef NSU_H6_PROBES
      h6_probe_overlap_mark();
`endif
      send_at(80, shifted(first_home, 0, 1024, 0));
      wait_sent();
      cycles(offset);
      send_at(81, shifted(second_home, 0, 1024, 0));
      settle($sformatf("overlap offset %0d", offset));
      check_ids($sformatf("overlap offset %0d", offset), ids);
`ifdef NSU_H6_PROBES
      h6_probe_overlap_count();
`endif
    end
`ifdef NSU_H6_PROBES
    figure = h6_probe_overlap_end();
`endif
    h6_result("overlap", $sformatf("offsets 0 to 47 cycles%s, failures %0d", figure, failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  // Registers that already hold their value are not written, to save a
  // rehash each.
  task automatic h6_write_config(logic [31:0] values[9]);
    logic [11:0] addresses[9] = '{RegCellShift, RegLoX, RegLoY, RegLoZ, RegHiX, RegHiY, RegHiZ, RegDriftLimit,
                                  RegListRadius};
    foreach (addresses[index])
      if (fab_regs[addresses[index] >> 2] != values[index]) write_config(addresses[index], values[index]);
  endtask

  // Reset values with a given list radius
  task automatic h6_reset_config(logic [31:0] radius);
    h6_write_config('{14, 0, 0, 0, 32'hFFFFF, 32'hFFFFF, 32'hFFFFF, 0, radius});
  endtask

  // A case that changes the configuration puts back the one of run_h6 in an
  // empty unit, because the cases after it in one run expect it.
  task automatic h6_restore_config(string label);
    fresh_core(label);
    h6_write_config('{14, 0, 0, 0, DomainHi[0], DomainHi[1], DomainHi[2], CleanDrift, StdListRadius});
  endtask

  // ---------------------------------------------------------------------------
  // List port at full rate
  // ---------------------------------------------------------------------------
  // Requests and responses taken while a stream is watched. The edges are
  // counted in this block alone, so that both sides share one count.
  localparam int RateRequests = 200;
  localparam int RateLatency  = 5;

  bit           rate_watch;
  longint       rate_edge;
  longint       rate_request_edge[$];
  int           rate_request_id[$];
  longint       rate_response_edge[$];
  int           rate_response_id[$];
  logic [255:0] rate_response_word[$];
  int           rate_refused;
  int           rate_unstable;

  always @(posedge clk) begin
    rate_edge++;
    if (rate_watch) begin
      if (lst_req_valid && lst_req_ready) begin
        rate_request_edge.push_back(rate_edge);
        rate_request_id.push_back(int'(lst_req_id));
      end
      if (lst_req_valid && !lst_req_ready) rate_refused++;
      if (lst_rsp_valid && lst_rsp_ready) begin
        rate_response_edge.push_back(rate_edge);
        rate_response_id.push_back(int'(lst_rsp_id));
        rate_response_word.push_back(lst_rsp_data);
      end
      if (!lst_stable) rate_unstable++;
    end
  end

  // Twenty-four particles on a 4 x 3 x 2 block of bin centres 4096 LSB
  // apart, IDs alternating between the two list bank pairs. A radius of
  // 5000 LSB lists the face neighbours only. With the unit stable, requests
  // for these and five absent IDs are offered in every cycle with
  // lst_rsp_ready held high. A request taken on edge n must be answered on
  // edge n + 5, with its own ID and the word read before the stream.
  task automatic h6_list_rate();
    string        name      = "list-rate";
    int           ids[$];
    int           pool[$];
    logic [255:0] expected[Particles];
    int           absent[5] = '{0, 255, 256, 300, 511};
    int           late      = 0;
    int           wrong     = 0;
    int           shown     = 0;
    int           gaps      = 0;
    longint       slowest   = 0;
    longint       span      = 0;
    longint       opened;

    fresh_core(name);
    h6_reset_config(5000 * 5000);
    for (int index = 0; index < 24; index++) begin
      int id = (index % 2 == 0) ? 20 + index : 270 + index;
      place(id, at(57600 + 4096 * (index % 4), 57600 + 4096 * ((index / 4) % 3), 41216 + 4096 * (index / 12)), 0);
      ids.push_back(id);
    end
    settle({name, " setup"});
    foreach (absent[index]) ids.push_back(absent[index]);
    check_ids({name, " setup"}, ids);
    foreach (ids[index]) expected[ids[index]] = list_words[ids[index]];

    // Stream
    for (int index = 0; index < RateRequests; index++) pool.push_back(ids[$urandom_range(ids.size() - 1, 0)]);
    rate_request_edge.delete();
    rate_request_id.delete();
    rate_response_edge.delete();
    rate_response_id.delete();
    rate_response_word.delete();
    rate_refused  = 0;
    rate_unstable = 0;
    cycles(8);
    rate_watch = 1;
    opened     = rate_edge;
    foreach (pool[index]) lst_queue.push_back(pool[index]);
    for (int waited = 0; waited < 4000 && (lst_queue.size() > 0 || lst_outstanding.size() > 0); waited++)
      @(core_tick);
    cycles(8);
    rate_watch = 0;

    // Judgement
    if (rate_unstable > 0)
      fail($sformatf("%s: lst_stable was low in %0d cycles of the stream, so a patch may have held the banks", name,
                     rate_unstable));
    if (rate_request_edge.size() != RateRequests || rate_response_edge.size() != RateRequests)
      fail($sformatf("%s: %0d of %0d requests taken and %0d responses", name, rate_request_edge.size(), RateRequests,
                     rate_response_edge.size()));
    for (int index = 1; index < rate_request_edge.size(); index++)
      if (rate_request_edge[index] != rate_request_edge[index - 1] + 1) gaps++;
    if (rate_refused > 0)
      fail($sformatf("%s: lst_req_ready refused a waiting request in %0d cycles, %0d gaps between takes", name,
                     rate_refused, gaps));
    for (int index = 0; index < rate_request_edge.size() && index < rate_response_edge.size(); index++) begin
      longint latency = rate_response_edge[index] - rate_request_edge[index];
      int     id      = rate_request_id[index];
      if (latency > slowest) slowest = latency;
      if (latency != RateLatency) begin
        late++;
        if (shown++ < 4)
          fail($sformatf("%s: request %0d (ID %0d) taken on edge %0d was answered on edge %0d, after edge n + %0d",
                         name, index, id, rate_request_edge[index] - opened, rate_response_edge[index] - opened,
                         latency - 1));
      end
      if (rate_response_id[index] != id || rate_response_word[index] != expected[id]) begin
        wrong++;
        if (shown++ < 4)
          fail($sformatf("%s: response %0d is for ID %0d with %0d entries, request was %0d with %0d", name, index,
                         rate_response_id[index], list_count(rate_response_word[index]), id, list_count(expected[id])));
      end
    end
    if (late > 0)
      fail($sformatf("%s: %0d of %0d responses not answered on edge n + %0d", name, late, rate_response_edge.size(),
                     RateLatency));
    if (wrong > 0) fail($sformatf("%s: %0d responses with the wrong ID or word", name, wrong));
    settle({name, " end"});
    if (rate_request_edge.size() > 0) span = rate_request_edge[$] - rate_request_edge[0] + 1;
    h6_restore_config({name, " end"});
    h6_result(name, $sformatf("%0d requests taken over %0d edges, responses on edge n + %0d at the latest, %0d late, failures %0d",
                              rate_request_edge.size(), span, slowest, late, failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // Overflowed lists at a stable point
  // ---------------------------------------------------------------------------
  // Sends nothing and waits for lst_stable after the last update taken, for
  // at most bound cycles. Returns the cycles taken, or -1 with the counter
  // rises of the wait reported.
  task automatic h6_settle_within(string label, int bound, ref counters_t at_start, output longint took);
    counters_t at_bound;
    longint    taken;
    wait_sent();
    taken = upd_last_accept;
    cycles(16);
    while (!lst_stable && cycle - taken < bound) @(core_tick);
    if (lst_stable) begin
      took = cycle - taken;
      settle(label);
      read_counters(at_start);
      return;
    end
    took = -1;
    read_counters(at_bound);
    fail($sformatf("%s: lst_stable still low %0d cycles after the last update was taken (BATCHES +%0d, CENTERS +%0d, OVERFLOWS +%0d)",
                   label, bound, at_bound.batches - at_start.batches, at_bound.centers - at_start.centers,
                   at_bound.overflows - at_start.overflows));
    model.forget_departures();
  endtask

  // With DRIFT_LIMIT at zero every particle is rebuilt after each update off
  // its reference's bin centre, so at a stable point each stored reference is
  // the bin centre of the particle's position, and the pair test of every
  // pair is known exactly. A pair that passes it may be left out of both
  // lists only where one of them holds 27 entries, and then both have
  // overflow set. Returns the number of pairs left out.
  task automatic h6_stable_lists(string label, output int left_out);
    int    ids[$];
    string errors[$];
    left_out = 0;
    void'(present_ids(ids));
    check_ids(label, ids);
    if (model.cfg.drift_limit != 0) fail($sformatf("%s: the exact pair check needs DRIFT_LIMIT at zero", label));
    foreach (ids[first]) begin
      for (int second = first + 1; second < ids.size(); second++) begin
        int              one      = ids[first];
        int              other    = ids[second];
        longint unsigned distance = bin_distance(model.position[one], model.position[other]);
        bit              passes   = distance <= model.cfg.list_radius;
        bit              in_one   = h6_lists(list_words[one], other);
        bit              in_other = h6_lists(list_words[other], one);
        int              size     = list_count(list_words[one]);
        int              size_other = list_count(list_words[other]);
        if (in_one != in_other) begin
          errors.push_back($sformatf("pair %0d-%0d is listed only by %0d", one, other, in_one ? one : other));
        end else if (in_one && !passes) begin
          errors.push_back($sformatf("pair %0d-%0d is listed at squared bin distance %0d above LIST_RADIUS", one,
                                     other, distance));
        end else if (!in_one && passes) begin
          left_out++;
          if (size < ListSlots && size_other < ListSlots)
            errors.push_back($sformatf("pair %0d-%0d at squared bin distance %0d is in neither list, which hold %0d and %0d entries",
                                       one, other, distance, size, size_other));
          else if (!list_overflow(list_words[one]) || !list_overflow(list_words[other]))
            errors.push_back($sformatf("pair %0d-%0d is left out with overflow %0b and %0b", one, other,
                                       list_overflow(list_words[one]), list_overflow(list_words[other])));
        end
      end
    end
    foreach (errors[index]) begin
      if (index >= 8) begin
        fail($sformatf("%s: %0d more pair errors", label, errors.size() - 8));
        break;
      end
      fail($sformatf("%s: %s", label, errors[index]));
    end
  endtask

  // Thirty-four particles within 3,000 LSB of each other in cell (3,3,1)
  // overflow every list. Six updates follow, each waited for. The last
  // brings 201 to 2,813 and 2,832 LSB from 92 and 107, whose shared bin
  // centre lies 3,114 LSB from 201's, so the pairs are tested close to the
  // radius from both sides. A batch of this neighbourhood takes about 170
  // cycles, so the bound of 20,000 cycles leaves room for over 100 batches,
  // three rebuilds of every particle one at a time.
  localparam int SettleBound = 20000;

  task automatic h6_overflow_settle();
    string       name     = "overflow-settle";
    int unsigned inserts[34][4] = '{
      '{190, 60182, 60674, 30369}, '{ 38, 60808, 60951, 30562}, '{381, 60116, 60798, 30874},
      '{140, 60426, 60562, 30258}, '{275, 60140, 60160, 30297}, '{193, 60730, 60511, 30165},
      '{ 92, 60338, 60662, 30861}, '{ 57, 60873, 60995, 30209}, '{339, 60395, 60385, 30165},
      '{435, 60339, 60549, 30333}, '{ 50, 60561, 60592, 30027}, '{188, 60875, 60616, 30435},
      '{184, 60547, 60262, 30103}, '{298, 60032, 60321, 30474}, '{242, 60497, 60636, 30585},
      '{171, 60118, 60002, 30053}, '{245, 60375, 60919, 30727}, '{280, 60079, 60797, 30435},
      '{114, 60912, 60410, 30118}, '{443, 60457, 60072, 30337}, '{102, 60157, 60491, 30561},
      '{369, 60276, 60662, 30872}, '{270, 60506, 60109, 30515}, '{319, 60626, 60570, 30312},
      '{ 29, 60865, 60946, 30531}, '{107, 60333, 60514, 30970}, '{250, 60602, 60686, 30125},
      '{299, 60805, 60210, 30033}, '{382, 60415, 60183, 30882}, '{365, 60335, 60676, 30234},
      '{243, 60705, 60656, 30286}, '{413, 60820, 60059, 30118}, '{201, 60586, 60963, 30679},
      '{332, 60251, 60231, 30550}};
    int unsigned updates[6][4] = '{
      '{ 29,  101217, 118436, 61992}, '{140, 60498, 60810, 30856}, '{190, 60567, 60712, 30201},
      '{299,   63511,  65149, 32306}, '{339, 1048575, 33526, 41722}, '{201, 63131, 60582, 30539}};
    counters_t   at_start;
    longint      took;
    int          left_out = -1;
    string       waits    = "";

    fresh_core(name);
    h6_reset_config(9000000);
    model.crowded = 1;
    read_counters(at_start);
    foreach (inserts[index]) place(inserts[index][0], at(inserts[index][1], inserts[index][2], inserts[index][3]), 0);
    h6_settle_within({name, " inserted"}, SettleBound, at_start, took);
    waits = $sformatf("%0d", took);
    for (int index = 0; index < 6 && took >= 0; index++) begin
      place(updates[index][0], at(updates[index][1], updates[index][2], updates[index][3]), 0);
      h6_settle_within($sformatf("%s update of %0d", name, updates[index][0]), SettleBound, at_start, took);
      waits = {waits, $sformatf("/%0d", took)};
    end
    if (took >= 0) h6_stable_lists(name, left_out);
    h6_restore_config({name, " end"});
    h6_result(name, $sformatf("lst_stable after %s cycles (bound %0d), %0d pairs left out at the stable point, failures %0d",
                              waits, SettleBound, left_out, failures - h6_opening_failures));
  endtask

  // Thirty-six particles on bin centres within 4,000 LSB of each other, and
  // then 71 steps to 2,941 LSB from 177. Both lists keep room for the pair,
  // so at the stable point 71 and 177 must list each other.
  task automatic h6_overflow_room();
    string       name     = "overflow-room";
    int unsigned inserts[36][4] = '{
      '{177, 60160, 60160, 30464}, '{ 69, 60672, 61184, 29952}, '{ 93, 60672, 60160, 30464},
      '{208, 60672, 60160, 29952}, '{ 55, 60672, 60672, 30976}, '{302, 61184, 60160, 30464},
      '{341, 60160, 60160, 29952}, '{328, 60160, 60160, 30976}, '{398, 60672, 60672, 30464},
      '{310, 60672, 60672, 30464}, '{ 71, 60672, 60672, 30464}, '{193, 60672, 60672, 30976},
      '{219, 60160, 60672, 29952}, '{335, 60672, 60672, 30976}, '{301, 60672, 60160, 30976},
      '{ 97, 60160, 60672, 30464}, '{  2, 60672, 60672, 30976}, '{419, 60160, 60672, 30976},
      '{126, 60160, 60672, 29952}, '{401, 60672, 60672, 30464}, '{112, 60160, 60672, 30464},
      '{209, 60160, 61184, 30976}, '{ 12, 61184, 60672, 30464}, '{484, 60672, 60672, 30464},
      '{446, 60672, 60672, 30976}, '{242, 60672, 60160, 30976}, '{332, 60160, 60160, 30464},
      '{476, 60160, 60672, 30464}, '{372, 60672, 60160, 30464}, '{431, 60672, 60160, 30976},
      '{282, 60160, 61184, 29952}, '{338, 60160, 60672, 30464}, '{ 30, 60672, 60160, 30976},
      '{258, 60672, 60160, 30976}, '{447, 60160, 61184, 30464}, '{148, 60160, 60160, 30464}};
    counters_t   at_start;
    longint      took;
    int          left_out = -1;
    string       figure   = "";

    fresh_core(name);
    h6_reset_config(16000000);
    model.crowded = 1;
    read_counters(at_start);
    foreach (inserts[index]) place(inserts[index][0], at(inserts[index][1], inserts[index][2], inserts[index][3]), 0);
    h6_settle_within({name, " inserted"}, SettleBound, at_start, took);
    if (took >= 0) begin
      place(71, at(60672, 58112, 28416), 0);
      h6_settle_within({name, " update of 71"}, SettleBound, at_start, took);
    end
    if (took >= 0) begin
      h6_stable_lists(name, left_out);
      if (!h6_lists(list_words[71], 177) || !h6_lists(list_words[177], 71))
        fail($sformatf("%s: 71 (%0d entries, overflow %0b) and 177 (%0d entries, overflow %0b) do not list each other",
                       name, list_count(list_words[71]), list_overflow(list_words[71]), list_count(list_words[177]),
                       list_overflow(list_words[177])));
      figure = $sformatf("lists of 71 and 177 hold %0d and %0d entries, ", list_count(list_words[71]),
                         list_count(list_words[177]));
    end
    h6_restore_config({name, " end"});
    h6_result(name, $sformatf("%s%0d pairs left out at the stable point, failures %0d", figure, left_out,
                              failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // Seed read granted in the last cycle of a walk
  // ---------------------------------------------------------------------------
  // Center 20 in (3,3,1) walks 16 lattice particles and 231, alone in (3,4,2),
  // whose list ends the walk five cycles after the last head read. Seed 100 in
  // (6,3,1) and then 300 are inserted during the walk, both with their link
  // word in L0, and their head reads wait for the walk's. 100 is prefetched as
  // seed while its insertion is in the table, and with these gaps its second
  // link read is granted in the cycle of walk_done, one cycle after its own
  // word is written, while 300's own-word write takes L0 in the next cycle.
  // 100 must still be rebuilt, so that it and 101, 5,632 LSB away, list each
  // other at the stable point.
  localparam int H6SeedGap = 42;
  localparam int H6BankGap = 5;

  task automatic h6_seed_release();
    string     name     = "seed-release";
    coord_t    centre   = at(57600, 57600, 24832);
    counters_t at_start;
    longint    took;
    int        left_out = -1;
    string     figure   = "";

    fresh_core(name);
    h6_reset_config(64000000);
    read_counters(at_start);
    place(20, centre);
    place(101, at(110336, 57600, 24832));
    place(231, at(49408, 65792, 33024));
    for (int index = 0; index < 16; index++) begin
      set_home(200 + index, 4 + index % 6, 4 + index / 6, 1 + 2 * (index % 2));
      send_at(200 + index, home[200 + index]);
    end
    h6_settle_within({name, " setup"}, SettleBound, at_start, took);

    // Batch of 20 and the two insertions
`ifdef NSU_H6_PROBES
    h6_probe_seed_start(100);
`endif
    if (took >= 0) begin
      send_at(20, shifted(centre, 0, 1024, 0));
      wait_sent();
      cycles(H6SeedGap);
      place(100, at(104704, 57600, 24832));
      cycles(H6BankGap);
      place(300, at(123136, 123136, 57600));
      h6_settle_within(name, SettleBound, at_start, took);
    end
`ifdef NSU_H6_PROBES
    figure = h6_probe_seed_end(name);
`endif

    if (took >= 0) begin
      h6_stable_lists(name, left_out);
      if (!h6_lists(list_words[100], 101) || !h6_lists(list_words[101], 100))
        fail($sformatf("%s: 100 (%0d entries) and 101 (%0d entries) do not list each other", name,
                       list_count(list_words[100]), list_count(list_words[101])));
      figure = {figure, $sformatf("lists of 100 and 101 hold %0d and %0d entries, ", list_count(list_words[100]),
                                  list_count(list_words[101]))};
    end
    h6_restore_config({name, " end"});
    h6_result(name, $sformatf("%s%0d pairs left out at the stable point, failures %0d", figure, left_out,
                              failures - h6_opening_failures));
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  // +h6= takes one case or several separated by commas, each from a fresh
  // core reset.
  task automatic run_h6_case(string name);
    h6_opening_failures = failures;
    case (name)
      "depart-candidate":  h6_depart_race(0);
      "depart-center":     h6_depart_race(1);
      "departed-dirty":    h6_departed_dirty();
      "incell-offsets":    h6_incell_offsets();
      "reference-prompt":  h6_reference(0);
      "reference-held":    h6_reference(1);
      "move-stream":       h6_stream("move-stream", 1, 0, 1500, '{30});
      "bank-stream":       h6_stream("bank-stream", 0, 1, 0, '{0, 20, 40, 60});
      "overlap":           h6_overlap();
      "move-stream-dense": h6_manager_stream("move-stream-dense", 0, '{-100, 0, 10, 20});
      "move-stream-bank":  h6_manager_stream("move-stream-bank", 1, '{-100, 0, 10, 20});
      "position-stream":   h6_position_stream("position-stream", '{-100, 0, 20, 40, 60});
      "list-rate":         h6_list_rate();
      "overflow-settle":   h6_overflow_settle();
      "overflow-room":     h6_overflow_room();
      "seed-release":      h6_seed_release();
`ifdef NSU_H6_PROBES
      "same-cell-release": h6_same_cell();
      "center-move":       h6_centre_move();
      "hold-boundary":     h6_hold_boundary();
      "grid-edge":         h6_grid_edge();
`endif
      default:             fail($sformatf("unknown H6 case %s", name));
    endcase
  endtask

  task automatic run_h6();
    string names = "";
    string name  = "";
    void'($value$plusargs("h6=%s", names));
    if (names == "") fail("no H6 case named");
    power_up();
    standard_config(CleanDrift);
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        run_h6_case(name);
        name = "";
      end else begin
        name = {name, names.substr(index, index)};
      end
    end
  endtask
