// =============================================================================
// nsu_dirty_set.sv : dirty particles and batch formation by home cell
// =============================================================================
module nsu_dirty_set
  import nsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          pause,
  // marks and clears
  input  logic                          fe_mark_valid,
  input  logic [IdBits-1:0]             fe_mark_id,
  input  logic                          list_mark_valid,
  input  logic [IdBits-1:0]             list_mark_id,
  input  logic                          fe_clear_valid,
  input  logic [IdBits-1:0]             fe_clear_id,
  // link, head and position reads
  output logic                          link_req,
  output logic [IdBits-1:0]             link_id,
  output logic [1:0]                    link_banks,
  input  logic                          link_gnt,
  input  logic [1:0][63:0]              link_rdata,
  output logic                          head_req,
  output logic [CellBits-1:0]           head_cell,
  input  logic                          head_gnt,
  input  logic [PtrBits-1:0]            head_rdata,
  output logic                          pos_req,
  output logic [IdBits-1:0]             pos_id,
  input  logic                          pos_gnt,
  input  logic [3:0][63:0]              pos_rdata,
  // hazard table
  output logic                          hold_start,
  output logic [CellBits-1:0]           hold_home,
  output logic                          hold_release,
  input  logic                          hold_drained,
  output logic [IdBits-1:0]             probe_id,
  input  logic                          probe_hit,
  // walk
  output logic                          walk_start,
  output logic [CellBits-1:0]           walk_home,
  input  logic                          walk_done,
  output logic                          ref_enable,
  output logic [3:0]                    centre_valid,
  output logic [3:0][IdBits-1:0]        centre_id,
  output logic [3:0][3*RefBits-1:0]     centre_ref,
  // departures finished by the manager
  input  logic                          depq_valid,
  output logic                          depq_ready,
  input  logic [IdBits-1:0]             depq_id,
  // batch descriptors
  output logic                          bat_valid,
  input  logic                          bat_ready,
  output logic [2:0]                    bat_count,
  output logic                          bat_depart,
  output logic [3:0][IdBits-1:0]        bat_id,
  output logic [3:0][59:0]              bat_pos,
  output logic                          idle,
  output logic                          dirty_any
);

  localparam int Groups    = Particles / 32;
  localparam int GroupBits = $clog2(Groups);

  typedef enum logic [3:0] {
    Idle,
    Hold,
    HeadRead,
    HeadData,
    LinkRead,
    LinkData,
    PosWait,
    Describe,
    Walk,
    Release
  } state_t;

  typedef enum logic [2:0] {
    SeedPick,
    SeedWord,
    SeedBit,
    SeedRead,
    SeedData,
    SeedReady
  } seed_state_t;

  // ---- Find first set at or after a start index ------------------------------
  function automatic logic [5:0] first_from32(input logic [31:0] bits, input logic [4:0] from);
    logic [31:0] upper;
    logic [5:0]  result;
    upper  = bits & (32'hFFFF_FFFF << from);
    result = 6'h20;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        result = 6'(i);
      end
    end
    for (int i = 31; i >= 0; i--) begin
      if (upper[i]) begin
        result = 6'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] first_from16(input logic [15:0] bits, input logic [3:0] from);
    logic [15:0] upper;
    logic [4:0]  result;
    upper  = bits & (16'hFFFF << from);
    result = 5'h10;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        result = 5'(i);
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (upper[i]) begin
        result = 5'(i);
      end
    end
    return result;
  endfunction

  // ---- State -----------------------------------------------------------------
  state_t                 state;
  seed_state_t            seed_state;
  logic [Particles-1:0]   dirty;
  logic [Groups-1:0]      group_any;
  logic [IdBits-1:0]      rotate;
  logic [GroupBits-1:0]   group;
  logic [31:0]            group_word;
  logic [4:0]             group_from;
  logic [IdBits-1:0]      seed;
  logic [CellBits-1:0]    seed_home;
  logic [CellBits-1:0]    home;
  logic [IdBits-1:0]      walk_id;
  logic [2:0]             found;
  logic [2:0]             pos_next;
  logic                   pos_capture;
  logic [1:0]             pos_slot;
  logic [1:0]             pos_bank;

  logic                   seed_run;
  logic                   seed_data;
  logic                   seed_present;
  logic [CellBits-1:0]    seed_cell;
  logic [PtrBits-1:0]     walk_next;
  logic [4:0]             group_pick;
  logic [5:0]             bit_pick;
  logic [31:0]            group_bits;
  logic                   take;
  logic                   collecting;
  logic                   bc_clear_valid;
  logic [IdBits-1:0]      bc_clear_id;
  logic                   clear_valid_q;
  logic [IdBits-1:0]      clear_id_q;
  logic [31:0]            walk_group;
  logic                   take_q;
  logic [IdBits-1:0]      take_id;
  logic [1:0]             take_slot;
  logic [2:0]             written;
  logic                   load_departure;
  logic                   load_batch;

  assign seed_present = link_rdata[seed[0]][0];
  assign seed_cell    = link_rdata[seed[0]][8:1];
  assign walk_next    = link_rdata[walk_id[0]][18:9];
  assign group_bits   = dirty[group * 32 +: 32];
  assign group_pick   = first_from16(group_any, rotate[8:5]);
  assign bit_pick     = first_from32(group_word, group_from);
  assign take         = walk_group[walk_id[4:0]] & ~probe_hit & (found != 3'd4);
  assign collecting   = (state == LinkRead) | (state == LinkData) | (state == PosWait);
  assign dirty_any    = |dirty;
  assign hold_home    = seed_home;
  assign walk_home    = home;
  assign ref_enable   = (state == Walk);
  assign idle         = (state == Idle) & ~bat_valid;

  // The next seed is found while the current batch walks, because its pick
  // and read need no hold. Its cell is only a hint: the centres are taken from
  // the home cell after the hold. The seed's link word is taken in the cycle
  // after its grant even when the walk ends in the grant cycle, because in
  // Release the bank is free to other units and the macro output can change.
  assign seed_run = (state == Idle) | (state == Walk);
  assign seed_data = seed_state == SeedData;

  // ---- Memory and table requests ---------------------------------------------
  always_comb begin
    link_req       = (state == LinkRead) | (seed_run & (seed_state == SeedRead));
    link_id        = (state == LinkRead) ? walk_id : seed;
    link_banks[0]  = ((state == LinkRead) & ~walk_id[0]) | ((seed_state == SeedRead) & ~seed[0]);
    link_banks[1]  = ((state == LinkRead) &  walk_id[0]) | ((seed_state == SeedRead) &  seed[0]);
    head_req       = (state == HeadRead);
    head_cell      = home;
    pos_req        = collecting & (pos_next != written);
    pos_id         = centre_id[pos_next[1:0]];
    probe_id       = (state == LinkData) ? walk_id : seed;
    hold_start     = (state == Idle) & ~pause & (seed_state == SeedReady);
    hold_release   = (state == Release);
    walk_start     = load_batch;
    bc_clear_valid = (seed_data & ~seed_present & ~probe_hit)
                   | (pos_req & pos_gnt);
    bc_clear_id    = collecting ? pos_id : seed;
  end

  // ---- Seed -------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_state <= SeedPick;
      rotate     <= '0;
      group      <= '0;
      group_word <= '0;
      group_from <= '0;
      seed       <= '0;
      seed_home  <= '0;
    end else if (hold_start) begin
      seed_state <= SeedPick;
    end else if (seed_run | seed_data) begin
      case (seed_state)
        SeedPick: begin
          group <= group_pick[GroupBits-1:0];
          if (~group_pick[4]) begin
            seed_state <= SeedWord;
          end
        end
        SeedWord: begin
          group_word <= group_bits;
          group_from <= (group == rotate[8:5]) ? rotate[4:0] : 5'd0;
          seed_state <= SeedBit;
        end
        SeedBit: begin
          seed       <= {group, bit_pick[4:0]};
          seed_state <= bit_pick[5] ? SeedPick : SeedRead;
        end
        SeedRead: begin
          rotate <= seed + IdBits'(1);
          if (link_gnt) begin
            seed_state <= SeedData;
          end
        end
        SeedData: begin
          seed_home  <= seed_cell;
          seed_state <= seed_present ? SeedReady : SeedPick;
        end
        default: begin
        end
      endcase
    end
  end

  // ---- Batch formation -------------------------------------------------------
  // Centres are collected by walking the home cell after the neighbourhood is
  // held and older operations have drained, so every centre is known to be in
  // the home cell. A particle with an operation still in the table is left
  // dirty for a later batch. Each centre's position is read as soon as it is
  // found.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= Idle;
      home         <= '0;
      walk_id      <= '0;
      found        <= '0;
      pos_next     <= '0;
      centre_valid <= '0;
      centre_id    <= '0;
      walk_group   <= '0;
      take_q       <= 1'b0;
      take_id      <= '0;
      take_slot    <= '0;
      written      <= '0;
    end else begin
      if (pos_req & pos_gnt) begin
        pos_next <= pos_next + 3'd1;
      end

      // a centre is written one cycle after it is found
      take_q    <= (state == LinkData) & take;
      take_id   <= walk_id;
      take_slot <= found[1:0];
      if (take_q) begin
        centre_valid[take_slot] <= 1'b1;
        centre_id[take_slot]    <= take_id;
        written                 <= written + 3'd1;
      end
      case (state)
        Idle: begin
          if (hold_start) begin
            home  <= seed_home;
            state <= Hold;
          end
        end
        Hold: begin
          if (hold_drained) begin
            state <= HeadRead;
          end
        end
        HeadRead: begin
          if (head_gnt) begin
            state <= HeadData;
          end
        end
        HeadData: begin
          walk_id <= head_rdata[IdBits-1:0];
          state   <= ptr_is_null(head_rdata) ? Release : LinkRead;
        end
        LinkRead: begin
          walk_group <= dirty[walk_id[8:5] * 32 +: 32];
          if (link_gnt) begin
            state <= LinkData;
          end
        end
        LinkData: begin
          if (take) begin
            found <= found + 3'd1;
          end
          walk_id <= walk_next[IdBits-1:0];
          if (ptr_is_null(walk_next) | (take & (found == 3'd3))) begin
            state <= ((found == 3'd0) & ~take) ? Release : PosWait;
          end else begin
            state <= LinkRead;
          end
        end
        PosWait: begin
          if ((written == found) & (pos_next == found) & ~pos_capture) begin
            state <= Describe;
          end
        end
        Describe: begin
          if (load_batch) begin
            state <= Walk;
          end
        end
        Walk: begin
          if (walk_done) begin
            state <= Release;
          end
        end
        Release: begin
          centre_valid <= '0;
          found        <= '0;
          written      <= '0;
          pos_next     <= '0;
          state        <= Idle;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // ---- Centre positions ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_capture <= 1'b0;
      pos_slot    <= '0;
      pos_bank    <= '0;
      centre_ref  <= '0;
    end else begin
      pos_capture <= pos_req & pos_gnt;
      pos_slot    <= pos_next[1:0];
      pos_bank    <= pos_id[1:0];
      if (pos_capture) begin
        centre_ref[pos_slot] <= {pos_rdata[pos_bank][59:49],
                                 pos_rdata[pos_bank][39:29],
                                 pos_rdata[pos_bank][19:9]};
      end
    end
  end

  // ---- Descriptor register ---------------------------------------------------
  // A departure finished before the batch is described goes out first, and
  // none goes out between a batch descriptor and the end of its walk.
  assign load_departure = depq_valid & ~bat_valid & (state != Walk);
  assign load_batch     = (state == Describe) & ~bat_valid & ~depq_valid;
  assign depq_ready     = load_departure;

  always_ff @(posedge clk) begin
    if (rst) begin
      bat_valid  <= 1'b0;
      bat_count  <= '0;
      bat_depart <= 1'b0;
      bat_id     <= '0;
      bat_pos    <= '0;
    end else begin
      if (bat_valid & bat_ready) begin
        bat_valid <= 1'b0;
      end
      if (load_departure) begin
        bat_valid  <= 1'b1;
        bat_count  <= 3'd1;
        bat_depart <= 1'b1;
        bat_id     <= {27'b0, depq_id};
      end else if (load_batch) begin
        bat_valid  <= 1'b1;
        bat_count  <= found;
        bat_depart <= 1'b0;
        bat_id     <= centre_id;
      end
      if (pos_capture) begin
        bat_pos[pos_slot] <= pos_rdata[pos_bank][59:0];
      end
    end
  end

  // ---- Dirty vector ----------------------------------------------------------
  // A mark wins over a clear of the same particle in the same cycle. The batch
  // clears take effect one cycle after they are decided. A mark that they
  // overwrite is for a position written before the centre's position was read.
  logic [Particles-1:0] set_mask;
  logic [Particles-1:0] clear_mask;
  logic [Particles-1:0] dirty_next;

  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    if (fe_mark_valid) begin
      set_mask[fe_mark_id] = 1'b1;
    end
    if (list_mark_valid) begin
      set_mask[list_mark_id] = 1'b1;
    end
    if (fe_clear_valid) begin
      clear_mask[fe_clear_id] = 1'b1;
    end
    if (clear_valid_q) begin
      clear_mask[clear_id_q] = 1'b1;
    end
    dirty_next = (dirty & ~clear_mask) | set_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty         <= '0;
      group_any     <= '0;
      clear_valid_q <= 1'b0;
      clear_id_q    <= '0;
    end else begin
      clear_valid_q <= bc_clear_valid;
      clear_id_q    <= bc_clear_id;
      dirty <= dirty_next;
      for (int g = 0; g < Groups; g++) begin
        group_any[g] <= |dirty[g * 32 +: 32];
      end
    end
  end

endmodule
