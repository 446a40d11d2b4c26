// =============================================================================
// nsu_router_rx.sv : arrival link buffer and credit grants
// =============================================================================
module nsu_router_rx
  import nsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_open,
  input  logic                arr_valid,
  input  logic [FlitBits-1:0] arr_data,
  output logic                arr_credit,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [FlitBits-1:0] out_data
);

  localparam int Depth      = 4;
  localparam int StartDelay = 8;

  logic                           flit_valid;
  logic [FlitBits-1:0]            flit_data;
  logic [Depth-1:0][FlitBits-1:0] store;
  logic [1:0]                     write_ptr;
  logic [1:0]                     read_ptr;
  logic [2:0]                     fill;
  logic                           pop;
  logic [3:0]                     delay_count;
  logic                           started;
  logic [2:0]                     owed;
  logic                           grant;

  // ---- Input registers -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      flit_data  <= '0;
    end else begin
      flit_valid <= arr_valid;
      flit_data  <= arr_data;
    end
  end

  // ---- Four-flit buffer ------------------------------------------------------
  // A flit that arrives without a credit finds no room and is dropped, because
  // the link has no way to refuse it.
  assign out_valid = (fill != 3'd0);
  assign out_data  = store[read_ptr];
  assign pop       = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      store     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (flit_valid & (fill != 3'(Depth))) begin
        store[write_ptr] <= flit_data;
        write_ptr        <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill <= fill + 3'(flit_valid & (fill != 3'(Depth))) - 3'(pop);
    end
  end

  // ---- Credit grants ---------------------------------------------------------
  // The first grants wait 8 cycles after reset release, so that the router,
  // released up to 3 cycles later, is out of reset before a pulse arrives.
  assign grant = started & port_open & (owed != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_count <= '0;
      started     <= 1'b0;
      owed        <= 3'(Depth);
      arr_credit  <= 1'b0;
    end else begin
      if (~started) begin
        delay_count <= delay_count + 4'd1;
      end
      if (delay_count == 4'(StartDelay - 1)) begin
        started <= 1'b1;
      end
      owed       <= owed + 3'(pop) - 3'(grant);
      arr_credit <= grant;
    end
  end

endmodule
