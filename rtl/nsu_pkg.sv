// =============================================================================
// nsu_pkg.sv : shared widths, word layouts and helpers
// =============================================================================
package nsu_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int IdBits       = 9;
  localparam int Particles    = 512;
  localparam int PtrBits      = 10;
  localparam int CellBits     = 8;
  localparam int Cells        = 256;
  localparam int CoordBits    = 20;
  localparam int RefBits      = 11;
  localparam int FlitBits     = 72;
  localparam int ListSlots    = 27;
  localparam int ListBits     = 256;
  localparam int CountBits    = 5;
  localparam int GridX        = 8;
  localparam int GridY        = 8;
  localparam int GridZ        = 4;

  localparam logic [PtrBits-1:0] NullPtr = 10'h200;

  // ---------------------------------------------------------------------------
  // Flit: update, departure and arrival
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]           ptype;
    logic [CoordBits-1:0] z;
    logic [CoordBits-1:0] y;
    logic [CoordBits-1:0] x;
    logic [IdBits-1:0]    id;
  } flit_t;

  // ---------------------------------------------------------------------------
  // Position bank word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                 spare;
    logic [2:0]           ptype;
    logic [CoordBits-1:0] z;
    logic [CoordBits-1:0] y;
    logic [CoordBits-1:0] x;
  } pos_word_t;

  // ---------------------------------------------------------------------------
  // Link bank word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]           spare;
    logic [RefBits-1:0]   rz;
    logic [RefBits-1:0]   ry;
    logic [RefBits-1:0]   rx;
    logic [PtrBits-1:0]   prev;
    logic [PtrBits-1:0]   next;
    logic [CellBits-1:0]  cell_idx;
    logic                 present;
  } link_word_t;

  // ---------------------------------------------------------------------------
  // List word: count, overflow, 27 neighbour IDs, zero above the count
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]                        spare;
    logic [ListSlots-1:0][IdBits-1:0]  ids;
    logic                              overflow;
    logic [CountBits-1:0]              count;
  } list_word_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic ptr_is_null(input logic [PtrBits-1:0] ptr);
    return ptr[PtrBits-1];
  endfunction

  function automatic logic [PtrBits-1:0] ptr_of(input logic [IdBits-1:0] id);
    return {1'b0, id};
  endfunction

  // Bin centre of an 11-bit coarse reference
  function automatic logic [CoordBits-1:0] ref_centre(input logic [RefBits-1:0] coarse);
    return {coarse, 9'h100};
  endfunction

endpackage
