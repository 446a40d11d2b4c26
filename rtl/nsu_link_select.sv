// =============================================================================
// nsu_link_select.sv : last stage of the link address select
// =============================================================================
// Kept as its own level in synthesis, so that the select stays a few gates
// deep after the read data instead of being merged into the arbiter.
(* keep_hierarchy *)
module nsu_link_select #(
  parameter bit Bank = 1'b0
) (
  input  logic [1:0]      fetched_bank,
  input  logic [1:0]      fetched_null,
  input  logic [1:0][7:0] fetched_addr,
  input  logic [1:0]      chase_open,
  input  logic            chase_first,
  input  logic            settled_use,
  input  logic [7:0]      settled_addr,
  output logic [7:0]      link_addr,
  output logic            link_ce,
  output logic [1:0]      chase_sel
);

  logic [1:0] chase_req;
  logic       chase_none;

  // ---- Fetched pointers ------------------------------------------------------
  // Everything but the fetched bank bit and null flag is registered.
  assign chase_req[0] = chase_open[0] & ~fetched_null[0] & (fetched_bank[0] == Bank);
  assign chase_req[1] = chase_open[1] & ~fetched_null[1] & (fetched_bank[1] == Bank);
  assign chase_sel[0] = chase_req[0] & ~(chase_req[1] & ~chase_first);
  assign chase_sel[1] = chase_req[1] & ~(chase_req[0] & chase_first);
  assign chase_none   = ~chase_req[0] & ~chase_req[1];

  // ---- Address ---------------------------------------------------------------
  assign link_addr = ({8{chase_sel[0]}} & fetched_addr[0])
                   | ({8{chase_sel[1]}} & fetched_addr[1])
                   | ({8{chase_none}}   & settled_addr);
  assign link_ce   = ~chase_none | settled_use;

endmodule
