// =============================================================================
// nsu_walk_control.sv : hands neighbourhood cells to walkers, queues candidates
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
  // walkers
  output logic [Walkers-1:0]                 wk_assign,
  output logic [CellBits-1:0]                wk_cell,
  input  logic [Walkers-1:0]                 wk_idle,
  input  logic [1:0]                         read_valid,
  input  logic [1:0][IdBits-1:0]             read_id,
  input  logic [1:0][3*RefBits-1:0]          read_ref,
  output logic                               walk_room,
  output logic                               cell_walked_valid,
  output logic [4:0]                         cell_walked_offset,
  // candidates to the list side
  output logic [1:0]                         cand_valid,
  input  logic                               cand_ready,
  output logic [1:0][IdBits-1:0]             cand_id,
  output logic [1:0][3*RefBits-1:0]          cand_ref,
  output logic                               cand_end
);

  localparam int Depth     = 8;
  localparam int PtrWidth  = $clog2(Depth);
  localparam int EntryBits = IdBits + 3 * RefBits;

  // ---- Cell enumeration ------------------------------------------------------
  // Offsets run over -1..+1 on each axis, and cells beyond the grid edge are
  // skipped, one offset per cycle.
  logic                  enumerating;
  logic [1:0]            offset_x;
  logic [1:0]            offset_y;
  logic [1:0]            offset_z;
  logic [CellBits-1:0]   home_cell;
  logic [3:0]            cell_x;
  logic [3:0]            cell_y;
  logic [2:0]            cell_z;
  logic                  cell_inside;
  logic                  walker_free;
  logic [$clog2(Walkers)-1:0] free_walker;
  logic                  advance;
  logic                  last_offset;

  assign cell_x      = {1'b0, home_cell[2:0]} + {2'b0, offset_x} - 4'd1;
  assign cell_y      = {1'b0, home_cell[5:3]} + {2'b0, offset_y} - 4'd1;
  assign cell_z      = {1'b0, home_cell[7:6]} + {1'b0, offset_z} - 3'd1;
  assign cell_inside = ~cell_x[3] & ~cell_y[3] & ~cell_z[2];
  assign wk_cell     = {cell_z[1:0], cell_y[2:0], cell_x[2:0]};
  assign last_offset = (offset_x == 2'd2) & (offset_y == 2'd2) & (offset_z == 2'd2);

  always_comb begin
    walker_free = 1'b0;
    free_walker = '0;
    for (int w = Walkers - 1; w >= 0; w--) begin
      if (wk_idle[w]) begin
        walker_free = 1'b1;
        free_walker = ($clog2(Walkers))'(w);
      end
    end
    advance   = enumerating & (~cell_inside | walker_free);
    wk_assign = (enumerating & cell_inside & walker_free) ? (Walkers'(1) << free_walker) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enumerating <= 1'b0;
      offset_x    <= '0;
      offset_y    <= '0;
      offset_z    <= '0;
      home_cell   <= '0;
    end else if (start) begin
      enumerating <= 1'b1;
      offset_x    <= '0;
      offset_y    <= '0;
      offset_z    <= '0;
      home_cell   <= home;
    end else if (advance) begin
      if (last_offset) begin
        enumerating <= 1'b0;
      end
      if (offset_x != 2'd2) begin
        offset_x <= offset_x + 2'd1;
      end else begin
        offset_x <= '0;
        if (offset_y != 2'd2) begin
          offset_y <= offset_y + 2'd1;
        end else begin
          offset_y <= '0;
          offset_z <= offset_z + 2'd1;
        end
      end
    end
  end

  // ---- Finished cells --------------------------------------------------------
  // A walker that returns to idle has read its whole list, including the
  // reference write of a centre in the cycle before.
  logic [Walkers-1:0]         walker_owns;
  logic [Walkers-1:0][4:0]    walker_offset;
  logic                       finish_found;
  logic [$clog2(Walkers)-1:0] finish_walker;

  always_comb begin
    finish_found  = 1'b0;
    finish_walker = '0;
    for (int w = Walkers - 1; w >= 0; w--) begin
      if (walker_owns[w] & wk_idle[w]) begin
        finish_found  = 1'b1;
        finish_walker = ($clog2(Walkers))'(w);
      end
    end
    cell_walked_valid  = finish_found;
    cell_walked_offset = walker_offset[finish_walker];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_owns   <= '0;
      walker_offset <= '0;
    end else begin
      if (finish_found) begin
        walker_owns[finish_walker] <= 1'b0;
      end
      for (int w = 0; w < Walkers; w++) begin
        if (wk_assign[w]) begin
          walker_owns[w]   <= 1'b1;
          walker_offset[w] <= 5'(offset_z) * 5'd9 + 5'(offset_y) * 5'd3 + 5'(offset_x);
        end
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
  assign walk_room    = (fill <= (PtrWidth + 1)'(Depth - 4));
  assign push_count   = 2'(read_valid[0]) + 2'(read_valid[1]);
  assign second_write = read_valid[0] ? write_ptr + PtrWidth'(1) : write_ptr;

  always_comb begin
    cand_valid[0] = (fill != '0);
    cand_valid[1] = (fill > (PtrWidth + 1)'(1));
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
      fill      <= fill + (PtrWidth + 1)'(push_count) - (PtrWidth + 1)'(pop_count);
    end
  end

  // ---- End of walk -----------------------------------------------------------
  logic running;

  assign busy = running | cand_end;
  assign done = cand_end & cand_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      cand_end <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (running & ~enumerating & (&wk_idle) & ~|walker_owns & (read_valid == 2'b00) & (fill == '0)) begin
        running  <= 1'b0;
        cand_end <= 1'b1;
      end
      if (done) begin
        cand_end <= 1'b0;
      end
    end
  end

endmodule
