// =============================================================================
// nsu_list_port.sv : list bank access, arbitration and south-edge port
// =============================================================================
module nsu_list_port
  import nsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        cfg_loaded,
  input  logic                        core_idle,
  output logic                        init_done,
  // south edge
  input  logic                        lst_req_valid,
  output logic                        lst_req_ready,
  input  logic [IdBits-1:0]           lst_req_id,
  output logic                        lst_rsp_valid,
  input  logic                        lst_rsp_ready,
  output logic [IdBits-1:0]           lst_rsp_id,
  output logic [ListBits-1:0]         lst_rsp_data,
  output logic                        lst_stable,
  // patcher
  input  logic                        patch_valid,
  input  logic                        patch_write,
  input  logic [IdBits-1:0]           patch_id,
  input  logic [ListBits-1:0]         patch_data,
  output logic                        patch_grant,
  input  logic                        writeback_valid,
  input  logic [IdBits-1:0]           writeback_id,
  input  logic [ListBits-1:0]         writeback_data,
  // list banks
  output logic [3:0]                  list_ce,
  output logic [3:0]                  list_we,
  output logic [3:0][7:0]             list_addr,
  output logic [3:0][127:0]           list_wdata,
  input  logic [3:0][127:0]           list_rdata
);

  // Responses in flight are limited to the four places of the two skid
  // buffers, because a word read from the banks cannot wait.
  localparam int ResponseSlots = 4;
  localparam int ResponseBits  = IdBits + ListBits;

  logic                           init_active;
  logic [7:0]                     init_address;
  logic                           port_open;
  logic                           request_reset;
  logic                           request_taken;

  logic                           request_valid;
  logic                           request_ready;
  logic [IdBits-1:0]              request_id;
  logic [2:0]                     outstanding;
  logic                           credit_ok;
  logic                           port_grant;

  logic [1:0]                     writeback_here;
  logic [1:0]                     patch_here;
  logic [1:0]                     port_here;
  logic [1:0]                     grant_patch;
  logic [1:0]                     grant_port;
  logic [1:0]                     port_first;

  logic [1:0]                     pair_ce;
  logic [1:0]                     pair_we;
  logic [1:0][7:0]                pair_addr;
  logic [ListBits-1:0]            write_data;
  logic [1:0][ListBits-1:0]       pair_rdata;

  logic                           port_a_valid;
  logic [IdBits-1:0]              port_a_id;
  logic                           port_b_valid;
  logic [IdBits-1:0]              port_b_id;

  logic                           near_ready;
  logic                           near_valid;
  logic                           edge_ready;
  logic [ResponseBits-1:0]        near_data;
  logic [ResponseBits-1:0]        response_data;
  logic                           response_valid;
  logic                           stable_q;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active;

  // ---------------------------------------------------------------------------
  // Request skid buffer
  // ---------------------------------------------------------------------------
  // The buffer is held in reset until the sweep is done and the configuration
  // is loaded, which keeps lst_req_ready low from its own register. The core
  // reset asserts without waiting for a clock edge, so it also masks the ready
  // register directly to avoid accepting a request that the reset then drops.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
    end else begin
      port_open <= init_done & cfg_loaded;
    end
  end

  assign request_reset = rst | ~port_open;
  assign lst_req_ready = request_taken & ~rst;

  nsu_skid_buffer #(
    .WIDTH (IdBits)
  ) u_request (
    .clk       (clk),
    .rst       (request_reset),
    .in_valid  (lst_req_valid),
    .in_ready  (request_taken),
    .in_data   (lst_req_id),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  (request_id)
  );

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------
  // Write-backs of the patcher's edits always win. Otherwise the patcher and
  // the port alternate on a pair whenever both want it in the same cycle.
  // Both pairs share one write-data register, so a write of the patcher waits
  // while a write-back holds it.
  // With every place taken, the pair is still granted while a response waits
  // at the edge, and the request leaves its buffer only if the consumer takes
  // that response in the same cycle. Otherwise the read is dropped at the next
  // stage and the request is granted again. This answers a full-rate stream
  // in every cycle and keeps lst_rsp_ready at the south edge.
  assign credit_ok = (outstanding < 3'(ResponseSlots)) | response_valid;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      writeback_here[p] = writeback_valid & (writeback_id[IdBits-1] == 1'(p));
      patch_here[p]     = patch_valid & (patch_id[IdBits-1] == 1'(p)) & ~(patch_write & writeback_valid);
      port_here[p]      = request_valid & (request_id[IdBits-1] == 1'(p)) & credit_ok;
      grant_patch[p]    = 1'b0;
      grant_port[p]     = 1'b0;
      if (~init_active && ~writeback_here[p]) begin
        if (patch_here[p] && port_here[p]) begin
          grant_port[p]  = port_first[p];
          grant_patch[p] = ~port_first[p];
        end else begin
          grant_port[p]  = port_here[p];
          grant_patch[p] = patch_here[p];
        end
      end
    end
  end

  assign patch_grant   = |grant_patch;
  assign port_grant    = |grant_port;
  assign request_ready = port_grant & ((outstanding < 3'(ResponseSlots)) | lst_rsp_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_first <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (grant_patch[p] && port_here[p]) begin
          port_first[p] <= 1'b1;
        end else if (grant_port[p] && patch_here[p]) begin
          port_first[p] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_ce   <= '0;
      pair_we   <= '0;
      pair_addr <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_ce[p] <= init_active | writeback_here[p] | grant_patch[p] | grant_port[p];
        pair_we[p] <= init_active | writeback_here[p] | (grant_patch[p] & patch_write);
        if (init_active) begin
          pair_addr[p] <= init_address;
        end else if (writeback_here[p]) begin
          pair_addr[p] <= writeback_id[7:0];
        end else if (grant_patch[p]) begin
          pair_addr[p] <= patch_id[7:0];
        end else if (grant_port[p]) begin
          pair_addr[p] <= request_id[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      write_data <= '0;
    end else if (writeback_valid) begin
      write_data <= writeback_data;
    end else if (patch_grant && patch_write) begin
      write_data <= patch_data;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      list_ce[2*p]      = pair_ce[p];
      list_ce[2*p+1]    = pair_ce[p];
      list_we[2*p]      = pair_we[p];
      list_we[2*p+1]    = pair_we[p];
      list_addr[2*p]    = pair_addr[p];
      list_addr[2*p+1]  = pair_addr[p];
      list_wdata[2*p]   = write_data[127:0];
      list_wdata[2*p+1] = write_data[255:128];
      pair_rdata[p]     = {list_rdata[2*p+1], list_rdata[2*p]};
    end
  end

  // ---------------------------------------------------------------------------
  // Response path
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      port_a_valid <= 1'b0;
      port_a_id    <= '0;
      port_b_valid <= 1'b0;
      port_b_id    <= '0;
    end else begin
      port_a_valid <= request_ready;
      port_b_valid <= port_a_valid;
      if (port_grant) begin
        port_a_id <= request_id;
      end
      if (port_a_valid) begin
        port_b_id <= port_a_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(request_ready) - 3'(response_valid & lst_rsp_ready);
    end
  end

  nsu_skid_buffer #(
    .WIDTH (ResponseBits)
  ) u_response_near (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (port_b_valid),
    .in_ready  (near_ready),
    .in_data   ({port_b_id, pair_rdata[port_b_id[IdBits-1]]}),
    .out_valid (near_valid),
    .out_ready (edge_ready),
    .out_data  (near_data)
  );

  nsu_skid_buffer #(
    .WIDTH (ResponseBits)
  ) u_response_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (near_valid),
    .in_ready  (edge_ready),
    .in_data   (near_data),
    .out_valid (response_valid),
    .out_ready (lst_rsp_ready),
    .out_data  (response_data)
  );

  assign lst_rsp_id   = response_data[ResponseBits-1:ListBits];
  assign lst_rsp_data = response_data[ListBits-1:0];

  always_ff @(posedge clk) begin
    if (~rst && port_b_valid) begin
      no_lost_response : assert (near_ready);
    end
  end

  // ---------------------------------------------------------------------------
  // Stable flag
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stable_q <= 1'b0;
    end else begin
      stable_q <= init_done & cfg_loaded & core_idle;
    end
  end

  // The core reset asserts before the next edge clears these registers, so
  // they are masked with it, as the link side's ports are.
  assign lst_rsp_valid = response_valid & ~rst;
  assign lst_stable    = stable_q & ~rst;

endmodule
