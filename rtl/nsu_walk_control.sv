// =============================================================================
// nsu_walk_control.sv : reads neighbourhood heads, queues candidates
// =============================================================================
module nsu_walk_control
  import nsu_pkg::*;
#(
  parameter int Walkers = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               start,
  input  logic [CellBits-1:0]                home,
  output logic                               busy,
  output logic                               done,
  // head bank
  output logic                               head_req,
  output logic [CellBits-1:0]                head_cell,
  input  logic                               head_gnt,
  input  logic [PtrBits-1:0]                 head_rdata,
  // walkers
  output logic [Walkers-1:0]                 wk_assign,
  output logic [Walkers-1:0]                 wk_assign_bank,
  output logic [1:0]                         start_req,
  output logic [1:0][PtrBits-1:0]            start_ptr,
  output logic [1:0][$clog2(Walkers)-1:0]    start_walker,
  output logic [1:0][2:0]                    start_match,
  input  logic [3:0]                         centre_valid,
  input  logic [3:0][IdBits-1:0]             centre_id,
  input  logic [1:0]                         start_gnt,
  input  logic [Walkers-1:0]                 wk_idle,
  input  logic [1:0]                         read_valid,
  input  logic [1:0][IdBits-1:0]             read_id,
  input  logic [1:0][3*RefBits-1:0]          read_ref,
  output logic                               walk_room,
  input  logic                               ref_busy,
  output logic [26:0]                        walked,
  // candidates to the list side, held back until the descriptor is taken
  input  logic                               cand_enable,
  output logic [1:0]                         cand_valid,
  input  logic                               cand_ready,
  output logic [1:0][IdBits-1:0]             cand_id,
  output logic [1:0][3*RefBits-1:0]          cand_ref,
  output logic                               cand_end
);

  localparam int WalkerBits = $clog2(Walkers);
  localparam int HeadDepth  = 4;
  localparam int Depth      = 8;
  localparam int PtrWidth   = $clog2(Depth);
  localparam int EntryBits  = IdBits + 3 * RefBits;

  // ---- Cell enumeration ------------------------------------------------------
  // Each axis runs over home - 1 to home + 1, clipped at the grid edge, so
  // every head read is for a cell that exists.
  logic                  enumerating;
  logic [2:0]            home_x;
  logic [2:0]            home_y;
  logic [1:0]            home_z;
  logic [2:0]            cell_x;
  logic [2:0]            cell_y;
  logic [1:0]            cell_z;
  logic [2:0]            first_x;
  logic [2:0]            first_y;
  logic [2:0]            last_x;
  logic [2:0]            last_y;
  logic [1:0]            last_z;
  logic [1:0]            offset_x;
  logic [1:0]            offset_y;
  logic [1:0]            offset_z;
  logic [4:0]            cell_offset;

  assign first_x     = (home_x == 3'd0) ? 3'd0 : home_x - 3'd1;
  assign first_y     = (home_y == 3'd0) ? 3'd0 : home_y - 3'd1;
  assign last_x      = (home_x == 3'd7) ? 3'd7 : home_x + 3'd1;
  assign last_y      = (home_y == 3'd7) ? 3'd7 : home_y + 3'd1;
  assign last_z      = (home_z == 2'd3) ? 2'd3 : home_z + 2'd1;
  assign head_cell   = {cell_z, cell_y, cell_x};
  assign offset_x    = cell_x[1:0] - home_x[1:0] + 2'd1;
  assign offset_y    = cell_y[1:0] - home_y[1:0] + 2'd1;
  assign offset_z    = cell_z - home_z + 2'd1;
  assign cell_offset = 5'(offset_z) * 5'd9 + 5'(offset_y) * 5'd3 + 5'(offset_x);

  // ---- Head reads ------------------------------------------------------------
  // Non-empty heads wait in one queue per link bank, so that a list whose
  // first entry is on a busy bank does not hold back one on the free bank.
  logic                                      head_inflight;
  logic [4:0]                                head_offset;
  logic [1:0][HeadDepth-1:0][PtrBits-1:0]    head_queue;
  logic [1:0][HeadDepth-1:0][4:0]            offset_queue;
  logic [1:0][HeadDepth-1:0][2:0]            match_queue;
  logic [2:0]                                head_match;
  logic [1:0][1:0]                           head_write;
  logic [1:0][1:0]                           head_read;
  logic [1:0][2:0]                           head_fill;
  logic [1:0]                                head_push;
  logic [1:0]                                head_pop;
  logic                                      empty_cell;

  // A read is issued only with room in both queues for it and the one in flight
  assign head_req   = enumerating
                    & (head_fill[0] + 3'(head_inflight) < 3'(HeadDepth))
                    & (head_fill[1] + 3'(head_inflight) < 3'(HeadDepth));
  assign empty_cell = head_inflight & ptr_is_null(head_rdata);

  // The centres stay fixed through a walk, so each head is compared with them
  // once, as it enters its queue.
  always_comb begin
    head_match = '0;
    for (int c = 0; c < 4; c++) begin
      if (centre_valid[c] & (centre_id[c] == head_rdata[IdBits-1:0])) begin
        head_match = {1'b1, 2'(c)};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_push[b] = head_inflight & ~ptr_is_null(head_rdata) & (head_rdata[0] == b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enumerating   <= 1'b0;
      home_x        <= '0;
      home_y        <= '0;
      home_z        <= '0;
      cell_x        <= '0;
      cell_y        <= '0;
      cell_z        <= '0;
      head_inflight <= 1'b0;
      head_offset   <= '0;
    end else begin
      head_inflight <= head_req & head_gnt;
      head_offset   <= cell_offset;
      if (start) begin
        enumerating <= 1'b1;
        home_x      <= home[2:0];
        home_y      <= home[5:3];
        home_z      <= home[7:6];
        cell_x      <= (home[2:0] == 3'd0) ? 3'd0 : home[2:0] - 3'd1;
        cell_y      <= (home[5:3] == 3'd0) ? 3'd0 : home[5:3] - 3'd1;
        cell_z      <= (home[7:6] == 2'd0) ? 2'd0 : home[7:6] - 2'd1;
      end else if (head_req & head_gnt) begin
        if (cell_x != last_x) begin
          cell_x <= cell_x + 3'd1;
        end else begin
          cell_x <= first_x;
          if (cell_y != last_y) begin
            cell_y <= cell_y + 3'd1;
          end else begin
            cell_y <= first_y;
            if (cell_z != last_z) begin
              cell_z <= cell_z + 2'd1;
            end else begin
              enumerating <= 1'b0;
            end
          end
        end
      end
    end
  end

  logic [Walkers-1:0]           walker_owns;
  logic [Walkers-1:0][4:0]      walker_offset;
  logic [Walkers-1:0]           walker_finish;

  // ---- Head queues to walkers ------------------------------------------------
  // The front head of each queue asks for its first link read while a walker
  // is free for it, and the walker takes the list when the read is granted.
  logic                  first_free_valid;
  logic [WalkerBits-1:0] first_free;
  logic                  second_free_valid;
  logic [WalkerBits-1:0] second_free;

  always_comb begin
    first_free_valid  = 1'b0;
    first_free        = '0;
    second_free_valid = 1'b0;
    second_free       = '0;
    // A walker still holding a finished cell waits until the cell is marked
    for (int w = 0; w < Walkers; w++) begin
      if (wk_idle[w] & ~walker_owns[w] & first_free_valid & ~second_free_valid) begin
        second_free_valid = 1'b1;
        second_free       = WalkerBits'(w);
      end
      if (wk_idle[w] & ~walker_owns[w] & ~first_free_valid) begin
        first_free_valid = 1'b1;
        first_free       = WalkerBits'(w);
      end
    end

    start_req[0]    = (head_fill[0] != 3'd0) & first_free_valid;
    start_walker[0] = first_free;
    start_req[1]    = (head_fill[1] != 3'd0) & (start_req[0] ? second_free_valid : first_free_valid);
    start_walker[1] = start_req[0] ? second_free : first_free;

    for (int b = 0; b < 2; b++) begin
      start_ptr[b]   = head_queue[b][head_read[b]];
      start_match[b] = match_queue[b][head_read[b]];
    end
  end

  always_comb begin
    wk_assign      = '0;
    wk_assign_bank = '0;
    for (int b = 0; b < 2; b++) begin
      head_pop[b] = start_req[b] & start_gnt[b];
      if (head_pop[b]) begin
        wk_assign[start_walker[b]] = 1'b1;
      end
      if (start_req[b]) begin
        wk_assign_bank[start_walker[b]] = b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_queue   <= '0;
      offset_queue <= '0;
      match_queue  <= '0;
      head_write   <= '0;
      head_read    <= '0;
      head_fill    <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (head_push[b]) begin
          head_queue[b][head_write[b]]   <= head_rdata;
          offset_queue[b][head_write[b]] <= head_offset;
          match_queue[b][head_write[b]]  <= head_match;
          head_write[b]                  <= head_write[b] + 2'd1;
        end
        if (head_pop[b]) begin
          head_read[b] <= head_read[b] + 2'd1;
        end
        head_fill[b] <= head_fill[b] + 3'(head_push[b]) - 3'(head_pop[b]);
      end
    end
  end

  // ---- Walked cells ----------------------------------------------------------
  // A cell counts as walked when its head read finds it empty, or when its
  // walker has returned to idle and no reference write is still held.

  assign walker_finish = walker_owns & wk_idle & {Walkers{~ref_busy}};

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_owns   <= '0;
      walker_offset <= '0;
      walked        <= '0;
    end else begin
      walker_owns <= (walker_owns & ~walker_finish) | wk_assign;
      for (int w = 0; w < Walkers; w++) begin
        if (walker_finish[w]) begin
          walked[walker_offset[w]] <= 1'b1;
        end
      end
      // loaded on the request, so that the offset waits for no grant
      for (int b = 0; b < 2; b++) begin
        if (start_req[b]) begin
          walker_offset[start_walker[b]] <= offset_queue[b][head_read[b]];
        end
      end
      if (empty_cell) begin
        walked[head_offset] <= 1'b1;
      end
      if (done) begin
        walked <= '0;
      end
    end
  end

  // ---- Candidate queue -------------------------------------------------------
  logic [Depth-1:0][EntryBits-1:0] store;
  logic [PtrWidth-1:0]             write_ptr;
  logic [PtrWidth-1:0]             read_ptr;
  logic [PtrWidth:0]               fill;
  logic [1:0]                      push_count;
  logic [1:0]                      pop_count;
  logic [PtrWidth-1:0]             second_write;

  // Reads granted now push two cycles from now at most, so four free entries
  // cover every read in flight.
  logic [PtrWidth:0]               fill_next;

  assign fill_next = fill + (PtrWidth + 1)'(push_count) - (PtrWidth + 1)'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_room <= 1'b0;
    end else begin
      walk_room <= (fill_next <= (PtrWidth + 1)'(Depth - 4));
    end
  end
  assign push_count   = 2'(read_valid[0]) + 2'(read_valid[1]);
  assign second_write = read_valid[0] ? write_ptr + PtrWidth'(1) : write_ptr;

  always_comb begin
    cand_valid[0] = cand_enable & (fill != '0);
    cand_valid[1] = cand_enable & (fill > (PtrWidth + 1)'(1));
    {cand_id[0], cand_ref[0]} = store[read_ptr];
    {cand_id[1], cand_ref[1]} = store[read_ptr + PtrWidth'(1)];
    pop_count = cand_ready ? (2'(cand_valid[0]) + 2'(cand_valid[1])) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (read_valid[0]) begin
        store[write_ptr] <= {read_id[0], read_ref[0]};
      end
      if (read_valid[1]) begin
        store[second_write] <= {read_id[1], read_ref[1]};
      end
      write_ptr <= write_ptr + PtrWidth'(push_count);
      read_ptr  <= read_ptr + PtrWidth'(pop_count);
      fill      <= fill_next;
    end
  end

  // ---- End of walk -----------------------------------------------------------
  logic running;
  logic walk_over;

  assign busy     = running | walk_over;
  assign cand_end = cand_enable & walk_over;
  assign done     = cand_end & cand_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      walk_over <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (running & ~enumerating & ~head_inflight & (head_fill == '0)
                   & ~|walker_owns & (read_valid == 2'b00) & (fill == '0)) begin
        running   <= 1'b0;
        walk_over <= 1'b1;
      end
      if (done) begin
        walk_over <= 1'b0;
      end
    end
  end

endmodule
