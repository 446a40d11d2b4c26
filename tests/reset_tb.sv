// =============================================================================
// reset_tb.sv : four-state check of the control outputs after reset
// =============================================================================
`timescale 1ns/1ps

module reset_tb;

  localparam real CorePeriod   = 1.25;
  localparam real FabricPeriod = 2.0;
  localparam real FabricOffset = 0.3;
  localparam int  WindowCycles = 1200;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [71:0]  upd_data = {8'h3C, 64'h0123_4567_89AB_CDEF};
  logic         dep_valid;
  logic [71:0]  dep_data;
  logic         dep_credit = 1'b0;
  logic         arr_valid = 1'b0;
  logic [71:0]  arr_data = {8'hA5, 64'hFEDC_BA98_7654_3210};
  logic         arr_credit;
  logic         lst_req_valid = 1'b0;
  logic         lst_req_ready;
  logic [8:0]   lst_req_id = 9'h05A;
  logic         lst_rsp_valid;
  logic         lst_rsp_ready = 1'b1;
  logic [8:0]   lst_rsp_id;
  logic [255:0] lst_rsp_data;
  logic         lst_stable;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'h010;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = 32'h0000_000E;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_in = 16'h0000;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         mbist_run = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [1:0]   scan_phase;

  nsu dut (.*);

  // ---- Clocks
  always #(CorePeriod / 2) clk = ~clk;

  initial begin
    #(FabricOffset);
    forever #(FabricPeriod / 2) fab_clk = ~fab_clk;
  end

  // ---- Reset pins
  // The low time is the specification's minimum in cycles of the pin's own
  // clock, rounded up to the next falling edge. A length of zero leaves the
  // pin high from the start.
  int reset_cycles;

  initial begin
    reset_cycles = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n     = reset_cycles == 0;
    fab_rst_n = reset_cycles == 0;
  end

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // ---- Output checks
  // Checking starts after the second edge of each domain, which clears every
  // register, and goes on in every later cycle.
  int  core_edges;
  int  fabric_edges;
  int  errors;
  int  reported;
  bit  checking;

  task automatic report_x(string name, string value, string domain);
    if (reported < 40) begin
      $display("RESET ERROR at %0.3f ns: %s is %s (%s edge %0d)", $realtime, name, value, domain,
               domain == "core" ? core_edges : fabric_edges);
    end
    reported++;
    errors++;
  endtask

  always @(posedge clk) core_edges++;
  always @(posedge fab_clk) fabric_edges++;

  always @(negedge clk) begin
    if (checking && core_edges >= 2) begin
      if ($isunknown(upd_ready))     report_x("upd_ready", $sformatf("%b", upd_ready), "core");
      if ($isunknown(dep_valid))     report_x("dep_valid", $sformatf("%b", dep_valid), "core");
      if ($isunknown(arr_credit))    report_x("arr_credit", $sformatf("%b", arr_credit), "core");
      if ($isunknown(lst_req_ready)) report_x("lst_req_ready", $sformatf("%b", lst_req_ready), "core");
      if ($isunknown(lst_rsp_valid)) report_x("lst_rsp_valid", $sformatf("%b", lst_rsp_valid), "core");
      if ($isunknown(lst_stable))    report_x("lst_stable", $sformatf("%b", lst_stable), "core");
      if ($isunknown(mbist_done))    report_x("mbist_done", $sformatf("%b", mbist_done), "core");
      if ($isunknown(mbist_fail))    report_x("mbist_fail", $sformatf("%b", mbist_fail), "core");
      if ($isunknown(scan_phase))    report_x("scan_phase", $sformatf("%b", scan_phase), "core");
    end
  end

  always @(negedge fab_clk) begin
    if (checking && fabric_edges >= 2) begin
      if ($isunknown(ahb_hreadyout)) report_x("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "fabric");
      if ($isunknown(ahb_hresp))     report_x("ahb_hresp", $sformatf("%b", ahb_hresp), "fabric");
      if ($isunknown(irq))           report_x("irq", $sformatf("%b", irq), "fabric");
    end
  end

  // ---- Release figures
  int release_edge;
  int ready_edge;

  task automatic window(string name);
    release_edge = core_edges;
    ready_edge   = -1;
    repeat (WindowCycles) begin
      @(negedge clk);
      if (ready_edge < 0 && upd_ready === 1'b1 && lst_req_ready === 1'b1) begin
        ready_edge = core_edges;
      end
    end
    if (ready_edge < 0) begin
      $display("RESET figure %s: upd_ready and lst_req_ready still low %0d core edges after the release",
               name, WindowCycles);
    end else begin
      $display("RESET figure %s: upd_ready and lst_req_ready high %0d core edges after the release",
               name, ready_edge - release_edge);
    end
  endtask

  // ---- Sequence
  // Both pins from power-up, then each pin alone in mid-run.
  initial begin
    errors   = 0;
    reported = 0;
    checking = 1'b1;

    #0;
    if (reset_cycles > 0) begin
      fork
        begin
          while ($realtime < reset_cycles * CorePeriod) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          while ($realtime < reset_cycles * FabricPeriod) @(negedge fab_clk);
          fab_rst_n = 1'b1;
        end
      join
    end
    window("both");

    core_reset();
    window("core alone");

    fabric_reset();
    window("fabric alone");

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
