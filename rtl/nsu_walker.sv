// =============================================================================
// nsu_walker.sv : chases one cell list for the rebuild walk
// =============================================================================
module nsu_walker
  import nsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     assign_valid,
  input  logic [1:0][PtrBits-1:0]  assign_head,
  input  logic                     assign_bank,
  output logic                     idle,
  output logic                     link_req,
  output logic [PtrBits-1:0]       link_ptr,
  input  logic                     link_gnt,
  input  logic                     chase_gnt,
  input  logic [1:0][PtrBits-1:0]  next_ptr
);

  typedef enum logic [1:0] {
    Idle,
    LinkRequest,
    LinkData
  } state_t;

  state_t              state;
  logic [PtrBits-1:0]  fetched;

  assign idle      = (state == Idle);
  assign link_req  = (state == LinkRequest);
  assign fetched   = next_ptr[link_ptr[0]];

  // ---- List chase ------------------------------------------------------------
  // A walker is assigned a list together with the grant of its first read.
  // An idle walker loads the head offered to it in every cycle, so that only
  // its state waits for the grant.
  // link_ptr holds the entry being read while in flight, and the entry waiting
  // for a bank otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= Idle;
      link_ptr <= NullPtr;
    end else begin
      case (state)
        Idle: begin
          link_ptr <= assign_bank ? assign_head[1] : assign_head[0];
          if (assign_valid) begin
            state <= LinkData;
          end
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
