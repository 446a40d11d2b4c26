// =============================================================================
// nsu_candidate_buffer.sv : candidate store with one read port per lane
// =============================================================================
module nsu_candidate_buffer
  import nsu_pkg::*;
#(
  parameter  int LANES     = 4,
  localparam int EntryBits = IdBits + 3 * RefBits
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [1:0]                        write_valid,
  input  logic [1:0][EntryBits-1:0]         write_entry,
  output logic [6:0]                        fill_pointer,
  input  logic [5:0]                        read_base,
  input  logic [LANES-1:0][1:0]             read_offset,
  output logic [LANES-1:0][EntryBits-1:0]   read_entry
);

  // Entry e sits in bank e[1:0], row e[5:2]. Rows 0 to 7 form the first
  // 32-entry buffer and rows 8 to 15 the second, and the walk fills them in
  // turn. Any four consecutive entries lie in different banks, and the lanes
  // never read further apart than that in one cycle.
  localparam int Banks     = 4;
  localparam int Rows      = 16;

  logic [Banks-1:0][Rows-1:0][EntryBits-1:0] store;
  logic [5:0]                                next_slot;
  logic [Banks-1:0]                          bank_write;
  logic [Banks-1:0][3:0]                     bank_row;
  logic [Banks-1:0][EntryBits-1:0]           bank_entry;
  logic [Banks-1:0][EntryBits-1:0]           bank_data;
  logic [Banks-1:0][Rows-1:0]                row_load;
  logic [Banks-1:0][3:0]                     read_row;
  logic [Banks-1:0][EntryBits-1:0]           window;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign next_slot = fill_pointer[5:0] + 6'd1;

  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      bank_write[b] = 1'b0;
      bank_row[b]   = fill_pointer[5:2];
      bank_entry[b] = write_entry[0];
      if (write_valid[0] && fill_pointer[1:0] == 2'(b)) begin
        bank_write[b] = 1'b1;
      end else if (write_valid[1] && next_slot[1:0] == 2'(b)) begin
        bank_write[b] = 1'b1;
        bank_row[b]   = next_slot[5:2];
        bank_entry[b] = write_entry[1];
      end
    end
  end

  // Reset clears the entries through the shared bank bus, so no entry needs
  // a reset gate of its own.
  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      bank_data[b] = bank_entry[b] & {EntryBits{~rst}};
      for (int r = 0; r < Rows; r++) begin
        row_load[b][r] = rst | (bank_write[b] & (bank_row[b] == 4'(r)));
      end
    end
  end

  for (genvar b = 0; b < Banks; b++) begin : g_bank
    for (genvar r = 0; r < Rows; r++) begin : g_row
      always_ff @(posedge clk) begin
        if (row_load[b][r]) begin
          store[b][r] <= bank_data[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= '0;
    end else begin
      fill_pointer <= fill_pointer + {6'd0, write_valid[0]} + {6'd0, write_valid[1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read window and lane ports
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      read_row[b] = read_base[5:2] + {3'd0, 2'(b) < read_base[1:0]};
      window[b]   = '0;
      for (int r = 0; r < Rows; r++) begin
        window[b] = window[b] | (store[b][r] & {EntryBits{read_row[b] == 4'(r)}});
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_entry[l] = window[read_base[1:0] + read_offset[l]];
    end
  end

endmodule
