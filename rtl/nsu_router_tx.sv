// =============================================================================
// nsu_router_tx.sv : departure link queue and credit counter
// =============================================================================
module nsu_router_tx
  import nsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [FlitBits-1:0] in_data,
  output logic                dep_valid,
  output logic [FlitBits-1:0] dep_data,
  input  logic                dep_credit,
  output logic                empty
);

  localparam int Depth = 4;

  logic [Depth-1:0][FlitBits-1:0] store;
  logic [1:0]                     write_ptr;
  logic [1:0]                     read_ptr;
  logic [2:0]                     fill;
  logic                           credit_pulse;
  logic [2:0]                     credits;
  logic                           push;
  logic                           send;

  logic [2:0]                     fill_next;

  assign push      = in_valid & in_ready;
  assign fill_next = fill + 3'(push) - 3'(send);
  assign send     = (fill != 3'd0) & (credits != 3'd0);
  assign empty    = (fill == 3'd0) & ~dep_valid;

  // ---- Queue -----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      store     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (push) begin
        store[write_ptr] <= in_data;
        write_ptr        <= write_ptr + 2'd1;
      end
      if (send) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill <= fill_next;
    end
  end

  // Ready is registered from the next fill, so the front end's dispatch
  // decision starts from a flip-flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (fill_next != 3'(Depth));
    end
  end

  // ---- Credits ---------------------------------------------------------------
  // The count starts at zero after reset and the router grants at most its
  // own buffer depth, so three bits cannot overflow.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
      credits      <= '0;
    end else begin
      credit_pulse <= dep_credit;
      credits      <= credits + 3'(credit_pulse) - 3'(send);
    end
  end

  // ---- Output registers ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dep_valid <= 1'b0;
      dep_data  <= '0;
    end else begin
      dep_valid <= send;
      if (send) begin
        dep_data <= store[read_ptr];
      end
    end
  end

endmodule
