// =============================================================================
// stagger_tb.sv : scan flops clocked on each core edge, shift and capture
// =============================================================================
`timescale 1ns/1ps

module stagger_tb;

  localparam real ClockPeriod  = 1.25;
  localparam real ShareLimit   = 27.0;
  localparam int  ShiftEdges   = 64;
  localparam int  CaptureEdges = 16;
  localparam int  UnloadEdges  = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [71:0]  upd_data = '0;
  logic         dep_valid;
  logic [71:0]  dep_data;
  logic         dep_credit = 1'b0;
  logic         arr_valid = 1'b0;
  logic [71:0]  arr_data = '0;
  logic         arr_credit;
  logic         lst_req_valid = 1'b0;
  logic         lst_req_ready;
  logic [8:0]   lst_req_id = '0;
  logic         lst_rsp_valid;
  logic         lst_rsp_ready = 1'b0;
  logic [8:0]   lst_rsp_id;
  logic [255:0] lst_rsp_data;
  logic         lst_stable;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic         mbist_run = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [1:0]   scan_phase;

  `include "scan_chains.svh"

  nsu dut (.*);

  always #(ClockPeriod / 2) clk = ~clk;

  // ---- Edge counters
  // Every scan flop clock pin, the clock pin of every functional clock gate
  // in front of scan flops, and the four group gate outputs. A rise to X or
  // from X is counted apart from a clean edge.
  int flop_edges [4];
  int direct_edges [4];
  int unknown_edges [4];
  int gate_edges [4];
  int group_clock_edges [4];
  int unknown_clocks;

  function automatic void count_flop(int group, int direct, logic value);
    if (value !== 1'b1) begin
      unknown_edges[group]++;
    end else begin
      flop_edges[group]++;
      if (direct) direct_edges[group]++;
    end
  endfunction

  function automatic void count_gate(int group, logic value);
    if (value === 1'b1) gate_edges[group]++;
    else unknown_clocks++;
  endfunction

  function automatic void count_group_clock(int group, logic value);
    if (value === 1'b1) group_clock_edges[group]++;
    else unknown_clocks++;
  endfunction

  `include "scan_clocks.svh"

  function automatic void clear_counts();
    for (int group = 0; group < 4; group++) begin
      flop_edges[group]        = 0;
      direct_edges[group]      = 0;
      unknown_edges[group]     = 0;
      gate_edges[group]        = 0;
      group_clock_edges[group] = 0;
    end
    unknown_clocks = 0;
  endfunction

  // ---- Checks per edge
  int  errors;
  int  edges_checked;
  int  peak_flops;
  real peak_share;

  task automatic fail(string text);
    if (errors < 30) $display("STAGGER ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  function automatic int total_flops();
    return flop_edges[0] + flop_edges[1] + flop_edges[2] + flop_edges[3];
  endfunction

  // Counts from the edge after a sample taken while clk is low, with phase
  // the scan_phase seen before that edge.
  int counts [4];

  task automatic next_edge();
    clear_counts();
    @(negedge clk);
    for (int group = 0; group < 4; group++) counts[group] = flop_edges[group];
  endtask

  task automatic shift_edges(int count, string name);
    int   phase;
    int   expected;
    real  share;
    for (int k = 0; k < count; k++) begin
      if ($isunknown(scan_phase)) begin
        fail("scan_phase is unknown");
        return;
      end
      phase = scan_phase;
      if (phase != k % 4) fail($sformatf("%s edge %0d: scan_phase %0d", name, k, phase));
      next_edge();
      for (int group = 0; group < 4; group++) begin
        expected = group == phase ? GroupFlops[group] : 0;
        if (counts[group] != expected) begin
          fail($sformatf("%s edge %0d (phase %0d): group %0d clocked %0d flops, expected %0d", name, k,
                         phase, group, counts[group], expected));
        end
        if (group_clock_edges[group] != (group == phase)) begin
          fail($sformatf("%s edge %0d (phase %0d): group %0d gate gave %0d edges", name, k, phase,
                         group, group_clock_edges[group]));
        end
      end
      for (int group = 0; group < 4; group++) begin
        if (unknown_edges[group] != 0) begin
          fail($sformatf("%s edge %0d: %0d flops of group %0d saw an unknown clock", name, k,
                         unknown_edges[group], group));
        end
      end
      if (unknown_clocks != 0) fail($sformatf("%s edge %0d: %0d clock gates rose to or from X", name, k,
                                              unknown_clocks));
      share = 100.0 * total_flops() / ScanFlops;
      if (total_flops() > peak_flops) begin
        peak_flops = total_flops();
        peak_share = share;
      end
      if (share > ShareLimit) begin
        fail($sformatf("%s edge %0d clocked %0d of %0d scan flops (%.2f%%)", name, k, total_flops(),
                       ScanFlops, share));
      end
      if (k < 8) begin
        $display("STAGGER %s edge %0d phase %0d: %0d %0d %0d %0d flops clocked (%.2f%% of %0d)", name, k,
                 phase, counts[0], counts[1], counts[2], counts[3], share, ScanFlops);
      end
      edges_checked++;
    end
  endtask

  task automatic capture_edges(int count);
    for (int k = 0; k < count; k++) begin
      next_edge();
      for (int group = 0; group < 4; group++) begin
        if (group_clock_edges[group] != 1) begin
          fail($sformatf("capture edge %0d: group %0d gate gave %0d edges", k, group,
                         group_clock_edges[group]));
        end
        if (direct_edges[group] != GroupDirect[group]) begin
          fail($sformatf("capture edge %0d: group %0d clocked %0d of its %0d directly gated flops", k,
                         group, direct_edges[group], GroupDirect[group]));
        end
        if (gate_edges[group] != GroupGates[group]) begin
          fail($sformatf("capture edge %0d: group %0d reached %0d of its %0d functional clock gates", k,
                         group, gate_edges[group], GroupGates[group]));
        end
      end
      if (unknown_clocks != 0) fail($sformatf("capture edge %0d: %0d clock gates rose to or from X", k,
                                              unknown_clocks));
      if (k < 4) begin
        $display("STAGGER capture edge %0d: %0d %0d %0d %0d flops clocked, of them behind functional gates %0d %0d %0d %0d, unknown clock %0d %0d %0d %0d",
                 k, counts[0], counts[1], counts[2], counts[3], counts[0] - direct_edges[0],
                 counts[1] - direct_edges[1], counts[2] - direct_edges[2], counts[3] - direct_edges[3],
                 unknown_edges[0], unknown_edges[1], unknown_edges[2], unknown_edges[3]);
      end
      edges_checked++;
    end
  endtask

  // ---- Sequence
  // Shift from an unknown state, capture, then shift again, where the phase
  // counter must restart at 0.
  initial begin
    chain_table();
    errors        = 0;
    edges_checked = 0;
    peak_flops    = 0;
    peak_share    = 0.0;
    for (int group = 0; group < 4; group++) begin
      $display("STAGGER group %0d: %0d scan flops (%.2f%%), %0d behind the group gate alone, %0d functional gates",
               group, GroupFlops[group], 100.0 * GroupFlops[group] / ScanFlops, GroupDirect[group],
               GroupGates[group]);
    end

    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    shift_edges(ShiftEdges, "shift");

    scan_en = 1'b0;
    capture_edges(CaptureEdges);

    scan_en = 1'b1;
    shift_edges(UnloadEdges, "unload");

    $display("STAGGER figure peak: %0d of %0d scan flops on one shift edge (%.2f%%, limit %.0f%%)",
             peak_flops, ScanFlops, peak_share, ShareLimit);
    if (errors == 0 && edges_checked == ShiftEdges + CaptureEdges + UnloadEdges) begin
      $display("STAGGER PASS");
    end else begin
      $display("STAGGER FAIL (%0d errors, %0d edges checked)", errors, edges_checked);
    end
    $finish;
  end

endmodule
