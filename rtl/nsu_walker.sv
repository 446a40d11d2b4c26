// =============================================================================
// nsu_walker.sv : chases one cell list for the rebuild walk
// =============================================================================
module nsu_walker
  import nsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     assign_valid,
  input  logic [CellBits-1:0]      assign_cell,
  output logic                     idle,
  // head bank
  output logic                     head_req,
  output logic [CellBits-1:0]      head_cell,
  input  logic                     head_gnt,
  input  logic [PtrBits-1:0]       head_rdata,
  // link banks
  output logic                     link_req,
  output logic [PtrBits-1:0]       link_ptr,
  input  logic                     link_gnt,
  input  logic                     chase_gnt,
  input  logic [1:0][PtrBits-1:0]  next_ptr,
  output logic                     in_flight
);

  typedef enum logic [2:0] {
    Idle,
    HeadRequest,
    HeadData,
    LinkRequest,
    LinkData
  } state_t;

  state_t              state;
  logic [PtrBits-1:0]  fetched;

  assign idle      = (state == Idle);
  assign head_req  = (state == HeadRequest);
  assign link_req  = (state == LinkRequest);
  assign in_flight = (state == LinkData);
  assign fetched   = next_ptr[link_ptr[0]];

  // ---- List chase ------------------------------------------------------------
  // link_ptr holds the entry being read while in flight, and the entry waiting
  // for a bank otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= Idle;
      head_cell <= '0;
      link_ptr  <= NullPtr;
    end else begin
      case (state)
        Idle: begin
          if (assign_valid) begin
            state     <= HeadRequest;
            head_cell <= assign_cell;
          end
        end
        HeadRequest: begin
          if (head_gnt) begin
            state <= HeadData;
          end
        end
        HeadData: begin
          link_ptr <= head_rdata;
          state    <= ptr_is_null(head_rdata) ? Idle : LinkRequest;
        end
        LinkRequest: begin
          if (link_gnt) begin
            state <= LinkData;
          end
        end
        LinkData: begin
          link_ptr <= fetched;
          if (ptr_is_null(fetched)) begin
            state <= Idle;
          end else if (~chase_gnt) begin
            state <= LinkRequest;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

endmodule
