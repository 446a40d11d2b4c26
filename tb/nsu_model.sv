// =============================================================================
// nsu_model.sv : reference model of particles, lists and counters
// =============================================================================
`timescale 1ns/1ps

package nsu_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int  Particles = 512;
  localparam int  ListSlots = 27;
  localparam int  Axes      = 3;
  localparam int  GridDim[Axes] = '{8, 8, 4};

  typedef enum int {Dropped, Inserted, InCell, Moved, Departed} update_kind_e;
  typedef enum int {Either, Must, MustNot} pair_class_e;

  // ---------------------------------------------------------------------------
  // Flits and list words
  // ---------------------------------------------------------------------------
  typedef struct {
    int unsigned id;
    int unsigned coord[Axes];
    int unsigned ptype;
  } flit_t;

  function automatic logic [71:0] flit_pack(flit_t flit);
    logic [71:0] data;
    data[8:0]   = flit.id[8:0];
    data[28:9]  = flit.coord[0][19:0];
    data[48:29] = flit.coord[1][19:0];
    data[68:49] = flit.coord[2][19:0];
    data[71:69] = flit.ptype[2:0];
    return data;
  endfunction

  function automatic flit_t flit_unpack(logic [71:0] data);
    flit_t flit;
    flit.id       = data[8:0];
    flit.coord[0] = data[28:9];
    flit.coord[1] = data[48:29];
    flit.coord[2] = data[68:49];
    flit.ptype    = data[71:69];
    return flit;
  endfunction

  function automatic string flit_text(logic [71:0] data);
    flit_t flit = flit_unpack(data);
    return $sformatf("id %0d (%0d, %0d, %0d) type %0d", flit.id, flit.coord[0], flit.coord[1], flit.coord[2], flit.ptype);
  endfunction

  function automatic int list_count(logic [255:0] word);
    return int'(word[4:0]);
  endfunction

  function automatic bit list_overflow(logic [255:0] word);
    return word[5];
  endfunction

  function automatic int list_entry(logic [255:0] word, int slot);
    return int'(word[6 + 9 * slot +: 9]);
  endfunction

  function automatic logic [255:0] list_word(int ids[$], bit overflow);
    logic [255:0] word = '0;
    word[4:0] = 5'(ids.size());
    word[5]   = overflow;
    foreach (ids[slot]) word[6 + 9 * slot +: 9] = 9'(ids[slot]);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic of the drift and pair tests
  // ---------------------------------------------------------------------------
  function automatic int unsigned bin_centre(int unsigned coord);
    return (coord & 32'hFFE00) | 32'h100;
  endfunction

  function automatic longint unsigned squared_distance(int unsigned p[Axes], int unsigned q[Axes]);
    longint unsigned sum = 0;
    for (int axis = 0; axis < Axes; axis++) begin
      longint unsigned diff = (p[axis] > q[axis]) ? longint'(p[axis] - q[axis]) : longint'(q[axis] - p[axis]);
      if (diff > 65535) diff = 65535;
      sum += diff * diff;
    end
    return sum;
  endfunction

  function automatic longint unsigned bin_distance(int unsigned p[Axes], int unsigned q[Axes]);
    int unsigned p_bin[Axes];
    int unsigned q_bin[Axes];
    for (int axis = 0; axis < Axes; axis++) begin
      p_bin[axis] = bin_centre(p[axis]);
      q_bin[axis] = bin_centre(q[axis]);
    end
    return squared_distance(p_bin, q_bin);
  endfunction

  function automatic real true_distance(int unsigned p[Axes], int unsigned q[Axes]);
    real sum = 0.0;
    for (int axis = 0; axis < Axes; axis++) begin
      real diff = real'(p[axis]) - real'(q[axis]);
      sum += diff * diff;
    end
    return $sqrt(sum);
  endfunction

  function automatic real larger(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real smaller(real a, real b);
    return (a < b) ? a : b;
  endfunction

  function automatic real absolute(real a);
    return (a < 0.0) ? -a : a;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration as the core uses it
  // ---------------------------------------------------------------------------
  typedef struct {
    int unsigned     cell_shift;
    int unsigned     lo[Axes];
    int unsigned     hi[Axes];
    longint unsigned drift_limit;
    longint unsigned list_radius;
  } config_t;

  function automatic config_t config_reset();
    config_t cfg;
    cfg.cell_shift  = 14;
    cfg.lo          = '{0, 0, 0};
    cfg.hi          = '{32'hFFFFF, 32'hFFFFF, 32'hFFFFF};
    cfg.drift_limit = 0;
    cfg.list_radius = 0;
    return cfg;
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================
  // Rebuilds run in an order that the model does not know. Each particle
  // therefore keeps the box of the positions it has held since it was last
  // surely marked dirty, because its coarse reference comes from that span.
  class nsu_model;

    config_t         cfg;

    bit              present[Particles];
    int unsigned     position[Particles][Axes];
    int unsigned     ptype[Particles];
    int unsigned     span_lo[Particles][Axes];
    int unsigned     span_hi[Particles][Axes];
    bit              dirtied[Particles];

    int unsigned     collisions;
    int unsigned     departures_made;
    bit              crowded;

    // Departures leave in the order the particles departed. Those of one
    // rehash share a group, within which the order is free.
    logic [71:0]     departures[$];
    int              departure_groups[$];
    int              group_count;

    // Results of the last judgement
    string           errors[$];
    int              pairs_must;
    int              pairs_must_not;
    int              pairs_undetermined;
    int              most_neighbours;
    real             closest_gap;

    real             ref_error[Particles];
    bit              listed[Particles][Particles];

    function new();
      cfg = config_reset();
      reset_core();
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------
    function void reset_core();
      foreach (present[id]) begin
        present[id] = 0;
        dirtied[id] = 0;
      end
      forget_departures();
      collisions      = 0;
      departures_made = 0;
      crowded         = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Grid
    // -------------------------------------------------------------------------
    function bit in_domain(int unsigned coord[Axes]);
      for (int axis = 0; axis < Axes; axis++)
        if (coord[axis] < cfg.lo[axis] || coord[axis] >= cfg.hi[axis]) return 0;
      return 1;
    endfunction

    function int axis_cell(int unsigned coord, int axis);
      int unsigned index = (cfg.cell_shift >= 20) ? 0 : ((coord - cfg.lo[axis]) >> cfg.cell_shift);
      return (index > GridDim[axis] - 1) ? GridDim[axis] - 1 : int'(index);
    endfunction

    function int cell_of(int unsigned coord[Axes]);
      return axis_cell(coord[2], 2) * 64 + axis_cell(coord[1], 1) * 8 + axis_cell(coord[0], 0);
    endfunction

    function int particle_cell(int id);
      return cell_of(position[id]);
    endfunction

    function int count_present();
      int count = 0;
      foreach (present[id]) count += present[id];
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Span of positions since the last sure dirty mark
    // -------------------------------------------------------------------------
    function void restart_span(int id);
      for (int axis = 0; axis < Axes; axis++) begin
        span_lo[id][axis] = position[id][axis];
        span_hi[id][axis] = position[id][axis];
      end
      dirtied[id] = 1;
    endfunction

    function void widen_span(int id);
      for (int axis = 0; axis < Axes; axis++) begin
        if (position[id][axis] < span_lo[id][axis]) span_lo[id][axis] = position[id][axis];
        if (position[id][axis] > span_hi[id][axis]) span_hi[id][axis] = position[id][axis];
      end
    endfunction

    // The update is dirty for every reference that the span allows.
    function bit surely_drifted(int id, int unsigned coord[Axes]);
      longint unsigned nearest = 0;
      for (int axis = 0; axis < Axes; axis++) begin
        int unsigned low  = bin_centre(span_lo[id][axis]);
        int unsigned high = bin_centre(span_hi[id][axis]);
        longint unsigned gap = 0;
        if (coord[axis] < low) gap = low - coord[axis];
        else if (coord[axis] > high) gap = coord[axis] - high;
        if (gap > 65535) gap = 65535;
        nearest += gap * gap;
      end
      return nearest > cfg.drift_limit;
    endfunction

    function bit surely_clean(int id, int unsigned coord[Axes]);
      longint unsigned farthest = 0;
      for (int axis = 0; axis < Axes; axis++) begin
        int unsigned low  = bin_centre(span_lo[id][axis]);
        int unsigned high = bin_centre(span_hi[id][axis]);
        longint unsigned gap;
        gap = (coord[axis] > low) ? coord[axis] - low : low - coord[axis];
        if (high > coord[axis] && high - coord[axis] > gap) gap = high - coord[axis];
        if (coord[axis] > high && coord[axis] - high > gap) gap = coord[axis] - high;
        if (gap > 65535) gap = 65535;
        farthest += gap * gap;
      end
      return farthest <= cfg.drift_limit;
    endfunction

    // -------------------------------------------------------------------------
    // Updates and arrivals
    // -------------------------------------------------------------------------
    function update_kind_e classify(flit_t flit);
      int id = int'(flit.id);
      if (!in_domain(flit.coord)) return present[id] ? Departed : Dropped;
      if (!present[id]) return Inserted;
      return (cell_of(flit.coord) == particle_cell(id)) ? InCell : Moved;
    endfunction

    function update_kind_e apply(flit_t flit, bit arrival, output bit sure_dirty);
      int id = int'(flit.id);
      update_kind_e kind = classify(flit);
      sure_dirty = 0;

      if (arrival && present[id] && collisions < 16'hFFFF) collisions++;

      case (kind)
        Dropped: ;
        Departed: begin
          present[id] = 0;
          expect_departure(flit_pack(flit), group_count++);
        end
        Inserted: begin
          present[id]  = 1;
          position[id] = flit.coord;
          ptype[id]    = flit.ptype;
          restart_span(id);
          sure_dirty = 1;
        end
        default: begin
          sure_dirty   = arrival || surely_drifted(id, flit.coord);
          position[id] = flit.coord;
          ptype[id]    = flit.ptype;
          if (sure_dirty) restart_span(id);
          else widen_span(id);
        end
      endcase
      return kind;
    endfunction

    // A loaded configuration marks every particle dirty after it has been
    // hashed again, and a particle now outside the domain departs with its
    // stored position.
    function void configure(config_t next);
      int group = group_count++;
      cfg = next;
      foreach (present[id]) begin
        if (!present[id]) continue;
        if (!in_domain(position[id])) begin
          flit_t flit;
          flit.id     = id;
          flit.coord  = position[id];
          flit.ptype  = ptype[id];
          present[id] = 0;
          expect_departure(flit_pack(flit), group);
        end else begin
          restart_span(id);
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Departures
    // -------------------------------------------------------------------------
    function void expect_departure(logic [71:0] data, int group);
      departures.push_back(data);
      departure_groups.push_back(group);
      departures_made++;
    endfunction

    function string take_departure(logic [71:0] data);
      if (departures.size() == 0)
        return $sformatf("departure %s was not expected", flit_text(data));
      foreach (departures[index]) begin
        if (departure_groups[index] != departure_groups[0]) break;
        if (departures[index] === data) begin
          departures.delete(index);
          departure_groups.delete(index);
          return "";
        end
      end
      return $sformatf("departure %s, expected %s", flit_text(data), flit_text(departures[0]));
    endfunction

    function int pending_departures();
      return departures.size();
    endfunction

    function void forget_departures();
      departures.delete();
      departure_groups.delete();
    endfunction

    // Lower bound on centres rebuilt since the last call
    function int take_dirtied();
      int count = 0;
      foreach (dirtied[id]) begin
        if (present[id] && dirtied[id]) count++;
        dirtied[id] = 0;
      end
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Pair classification
    // -------------------------------------------------------------------------
    function void prepare_errors();
      real delta = $sqrt(real'(cfg.drift_limit));
      foreach (present[id]) begin
        real ref_box = 0.0;
        real bin_now = 0.0;
        if (!present[id]) continue;
        for (int axis = 0; axis < Axes; axis++) begin
          real here = real'(position[id][axis]);
          real ref_gap = larger(absolute(real'(bin_centre(span_lo[id][axis])) - here),
                                absolute(real'(bin_centre(span_hi[id][axis])) - here));
          real bin_gap = real'(bin_centre(position[id][axis])) - here;
          ref_box += ref_gap * ref_gap;
          bin_now += bin_gap * bin_gap;
        end
        ref_error[id] = smaller($sqrt(ref_box), larger(delta, $sqrt(bin_now)));
      end
    endfunction

    // Both particles were in neighbouring cells whenever either was rebuilt.
    function bit walked_together(int first, int second);
      for (int axis = 0; axis < Axes; axis++) begin
        int first_low   = axis_cell(span_lo[first][axis], axis);
        int first_high  = axis_cell(span_hi[first][axis], axis);
        int second_low  = axis_cell(span_lo[second][axis], axis);
        int second_high = axis_cell(span_hi[second][axis], axis);
        if (first_high - second_low > 1 || second_high - first_low > 1) return 0;
      end
      return 1;
    endfunction

    // The walk reaches only neighbouring cells, so a pair that was two cells
    // apart at every position it held is never tested.
    function bit never_walked(int first, int second);
      for (int axis = 0; axis < Axes; axis++) begin
        int first_low   = axis_cell(span_lo[first][axis], axis);
        int first_high  = axis_cell(span_hi[first][axis], axis);
        int second_low  = axis_cell(span_lo[second][axis], axis);
        int second_high = axis_cell(span_hi[second][axis], axis);
        if (second_low - first_high >= 2 || first_low - second_high >= 2) return 1;
      end
      return 0;
    endfunction

    // Distance from the radius to the nearest or farthest pair of references
    // that the two spans allow, or zero where the radius lies between them
    function real reference_gap(int first, int second);
      real radius = $sqrt(real'(cfg.list_radius));
      real nearest = 0.0;
      real farthest = 0.0;
      for (int axis = 0; axis < Axes; axis++) begin
        real first_low   = real'(bin_centre(span_lo[first][axis]));
        real first_high  = real'(bin_centre(span_hi[first][axis]));
        real second_low  = real'(bin_centre(span_lo[second][axis]));
        real second_high = real'(bin_centre(span_hi[second][axis]));
        real near = larger(larger(second_low - first_high, first_low - second_high), 0.0);
        real far  = larger(absolute(first_high - second_low), absolute(second_high - first_low));
        nearest  += near * near;
        farthest += far * far;
      end
      if ($sqrt(farthest) < radius) return radius - $sqrt(farthest);
      if ($sqrt(nearest) > radius) return $sqrt(nearest) - radius;
      return 0.0;
    endfunction

    // The pair test compares the two stored references, so each side of a
    // pair is off its current position by at most its reference error.
    function pair_class_e pair_class(int first, int second);
      real radius = $sqrt(real'(cfg.list_radius));
      real margin = ref_error[first] + ref_error[second] + 2.0;
      real apart;
      if (never_walked(first, second)) return MustNot;
      for (int axis = 0; axis < Axes; axis++) begin
        int unsigned gap = (position[first][axis] > position[second][axis]) ?
                           position[first][axis] - position[second][axis] :
                           position[second][axis] - position[first][axis];
        if (real'(gap) - margin > radius) return MustNot;
      end
      apart = true_distance(position[first], position[second]);
      if (apart - margin > radius) return MustNot;
      if ((apart + margin) * (apart + margin) < real'(cfg.list_radius) && walked_together(first, second)) return Must;
      return Either;
    endfunction

    // -------------------------------------------------------------------------
    // List judgement
    // -------------------------------------------------------------------------
    // Rules that hold for every list word at any time
    function string format_error(int id, logic [255:0] word);
      int count = list_count(word);
      bit seen[Particles];
      if (word[255:249] != 0) return "bits 255:249 are set";
      if (count > ListSlots) return $sformatf("count %0d", count);
      for (int slot = count; slot < ListSlots; slot++)
        if (list_entry(word, slot) != 0) return $sformatf("slot %0d above count %0d is not zero", slot, count);
      for (int slot = 0; slot < count; slot++) begin
        int entry = list_entry(word, slot);
        if (entry == id) return "lists itself";
        if (seen[entry]) return $sformatf("lists %0d twice", entry);
        seen[entry] = 1;
      end
      return "";
    endfunction

    // Judges the lists of every particle. Pairs in the undetermined band are
    // counted and skipped. A pair left out for overflow leaves both lists
    // with overflow set, so lists stay symmetric.
    function void judge(logic [255:0] words[Particles], bit read[Particles]);
      int possible[Particles];
      errors.delete();
      pairs_must         = 0;
      pairs_must_not     = 0;
      pairs_undetermined = 0;
      most_neighbours    = 0;
      closest_gap        = -1.0;
      prepare_errors();

      foreach (present[id]) begin
        string fault;
        possible[id] = 0;
        if (!read[id]) continue;
        fault = format_error(id, words[id]);
        for (int other = 0; other < Particles; other++) listed[id][other] = 0;
        if (fault != "") begin
          errors.push_back($sformatf("list %0d: %s", id, fault));
          continue;
        end
        if (!present[id]) begin
          if (words[id] != 0) errors.push_back($sformatf("list %0d of an absent particle is not empty (count %0d, overflow %0d)",
                                                         id, list_count(words[id]), list_overflow(words[id])));
          continue;
        end
        for (int slot = 0; slot < list_count(words[id]); slot++) begin
          int entry = list_entry(words[id], slot);
          listed[id][entry] = 1;
          if (!present[entry]) errors.push_back($sformatf("list %0d holds absent particle %0d", id, entry));
        end
      end

      foreach (present[first]) begin
        if (!present[first] || !read[first]) continue;
        for (int second = first + 1; second < Particles; second++) begin
          pair_class_e verdict;
          bit in_first, in_second, excused;
          if (!present[second] || !read[second]) continue;
          verdict   = pair_class(first, second);
          in_first  = listed[first][second];
          in_second = listed[second][first];
          excused   = list_overflow(words[first]) && list_overflow(words[second]);
          if (verdict != MustNot) begin
            possible[first]++;
            possible[second]++;
          end
          if (!never_walked(first, second)) begin
            real gap = reference_gap(first, second);
            if (closest_gap < 0.0 || gap < closest_gap) closest_gap = gap;
          end
          case (verdict)
            Must:    pairs_must++;
            MustNot: pairs_must_not++;
            default: pairs_undetermined++;
          endcase
          if (in_first != in_second)
            errors.push_back($sformatf("pair %0d-%0d is listed only by %0d", first, second, in_first ? first : second));
          if (verdict == Must && !(in_first && in_second) && !excused)
            errors.push_back($sformatf("pair %0d-%0d at %0.0f LSB is missing (radius %0.0f, margin %0.0f)", first, second,
                                       true_distance(position[first], position[second]), $sqrt(real'(cfg.list_radius)),
                                       ref_error[first] + ref_error[second]));
          if (verdict == MustNot && (in_first || in_second))
            errors.push_back($sformatf("pair %0d-%0d at %0.0f LSB is listed beyond radius %0.0f", first, second,
                                       true_distance(position[first], position[second]), $sqrt(real'(cfg.list_radius))));
        end
      end

      foreach (present[id]) begin
        if (possible[id] > most_neighbours) most_neighbours = possible[id];
        if (possible[id] > ListSlots) crowded = 1;
      end
      if (!crowded)
        foreach (present[id])
          if (present[id] && read[id] && list_overflow(words[id]))
            errors.push_back($sformatf("list %0d has overflow set with at most %0d possible neighbours", id, possible[id]));
    endfunction

  endclass

endpackage
