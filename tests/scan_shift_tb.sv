// =============================================================================
// scan_shift_tb.sv : staggered shift through every chain of the netlist
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real ClockPeriod = 1.25;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b1;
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

  // Every chain is loaded once and unloaded once, one bit per frame.
  localparam int Shifts = 2 * MaxFlops + 4;
  localparam int CheckedFrames = 8;

  nsu dut (.*);

  always #(ClockPeriod / 2) clk = ~clk;

  // ---- Pattern and expected values
  // A flop returns QN, so the bit that entered j + 1 flops earlier is seen
  // inverted when j is even. Lockup latches do not invert.
  bit pattern [16][Shifts];
  int shifts [16];
  int compared [16];
  int mismatches [16];
  int unknown [16];
  int cell_errors;
  int errors;

  function automatic logic held_value(int port, int position, int count);
    return pattern[port][count - 1 - position] ^ ((position & 1) == 0);
  endfunction

  task automatic check_flop(int port, int position, logic value, int count);
    if (value !== held_value(port, position, count)) begin
      if (cell_errors < 20) begin
        $display("SCAN ERROR chain %0d flop %0d holds %b, expected %b", port, position, value,
                 held_value(port, position, count));
      end
      cell_errors++;
    end
  endtask

  task automatic check_lockup(int port, int position, logic value, int count);
    logic expected;
    expected = position < 0 ? scan_in[port] : held_value(port, position, count);
    if (value !== expected) begin
      if (cell_errors < 20) begin
        $display("SCAN ERROR chain %0d lockup after flop %0d holds %b, expected %b", port, position,
                 value, expected);
      end
      cell_errors++;
    end
  endtask

  `include "scan_cells.svh"

  function automatic bit unloaded();
    for (int port = 0; port < 16; port++) begin
      if (shifts[port] < Shifts || compared[port] < Shifts - ChainFlops[port] + 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---- Shift
  int   seed;
  int   phase_expected;
  int   frames_checked;
  int   last_checked;
  int   length;
  logic expected;

  initial begin
    chain_table();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < Shifts; k++) begin
        pattern[port][k] = $random(seed);
      end
      shifts[port]     = 0;
      compared[port]   = 0;
      mismatches[port] = 0;
      unknown[port]    = 0;
    end
    errors        = 0;
    cell_errors   = 0;
    frames_checked = 0;
    last_checked   = -1;

    // One edge with scan_en low clears the phase counter. The reset pins stay
    // high, so that this capture edge leaves the flops unknown.
    @(negedge clk);
    scan_en        = 1'b1;
    phase_expected = 0;

    // The coming edge shifts the group that scan_phase names, so each group's
    // scan_out is compared and its next scan_in bit driven here.
    for (int edge_count = 0; !unloaded(); edge_count++) begin
      if (edge_count > 4 * Shifts + 16) begin
        $display("SCAN ERROR the chains did not unload within %0d edges", edge_count);
        errors++;
        break;
      end
      if ($isunknown(scan_phase) || scan_phase != phase_expected) begin
        $display("SCAN ERROR scan_phase is %b, expected %0d", scan_phase, phase_expected);
        errors++;
        break;
      end

      // Eight frames are checked, because two flops swapped in the chain file
      // hold equal bits in one frame half of the time.
      if (scan_phase == 0 && shifts[0] >= MaxFlops && shifts[0] < MaxFlops + CheckedFrames &&
          shifts[0] != last_checked) begin
        check_cells(shifts[0]);
        frames_checked++;
        last_checked = shifts[0];
        $display("SCAN cells checked after %0d shifts: %0d errors", shifts[0], cell_errors);
      end

      for (int port = 0; port < 16; port++) begin
        if (ChainGroup[port] != scan_phase) continue;
        length = ChainFlops[port];
        if (shifts[port] >= length && compared[port] < Shifts - length + 1) begin
          expected = pattern[port][shifts[port] - length] ^ length[0];
          compared[port]++;
          if (scan_out[port] !== expected) begin
            if (mismatches[port] < 4) begin
              $display("SCAN ERROR chain %0d shift %0d: scan_out %b, expected %b", port, shifts[port],
                       scan_out[port], expected);
            end
            mismatches[port]++;
          end
        end else if (shifts[port] < length && $isunknown(scan_out[port])) begin
          unknown[port]++;
        end
        if (shifts[port] < Shifts) begin
          scan_in[port] = pattern[port][shifts[port]];
          shifts[port]++;
        end
      end

      phase_expected = (phase_expected + 1) % 4;
      @(negedge clk);
    end

    // ---- Result
    for (int port = 0; port < 16; port++) begin
      $display("SCAN chain %2d group %0d: %4d flops, %4d bits compared, %0d mismatches, %0d unknown while flushing",
               port, ChainGroup[port], ChainFlops[port], compared[port], mismatches[port], unknown[port]);
      errors += mismatches[port];
      if (compared[port] != Shifts - ChainFlops[port] + 1) begin
        $display("SCAN ERROR chain %0d compared %0d bits", port, compared[port]);
        errors++;
      end
    end
    if (frames_checked != CheckedFrames) begin
      $display("SCAN ERROR the cells were checked in %0d frames, expected %0d", frames_checked,
               CheckedFrames);
      errors++;
    end
    errors += cell_errors;

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
