// =============================================================================
// mbist_tb.sv : March C- run on the netlist, one fault or none
// =============================================================================
`timescale 1ns/1ps

module mbist_tb;

  localparam real ClockPeriod = 1.25;
  localparam int  ResetCycles = 4;
  localparam int  DoneTimeout = 4000;
  localparam int  SnapshotWait = 64;

  localparam logic [11:0] AddressStatus    = 12'h004;
  localparam logic [11:0] AddressMbistFail = 12'h05C;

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
  logic         lst_rsp_ready = 1'b1;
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
  logic         mbist_run = 1'b1;
  logic         mbist_done;
  logic         mbist_fail;
  logic [1:0]   scan_phase;

  nsu dut (.*);

  always #(ClockPeriod / 2) clk = ~clk;

  // ---- Expected result
  // +expect_macro names the macro whose fail bit must be set, in the bit
  // order of the MBIST_FAIL register. Without it every bit must be clear.
  string       fault_macro;
  int          fault_index;
  logic [10:0] expected_fail;
  int          errors;

  function automatic int macro_index(string name);
    string names [11];
    names = '{"u_pos0", "u_pos1", "u_pos2", "u_pos3", "u_link0", "u_link1", "u_head",
              "u_list0", "u_list1", "u_list2", "u_list3"};
    for (int i = 0; i < 11; i++) begin
      if (names[i] == name) return i;
    end
    return -1;
  endfunction

  task automatic fail(string text);
    $display("MBIST ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // ---- AHB read on the core clock
  // In mbist the fabric registers run on clk, so the transfer is driven from it.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(negedge clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("read of 0x%03h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    end
    value = ahb_hrdata;
  endtask

  // ---- Run
  int          cycles;
  bit          fail_seen;
  logic [31:0] status;
  logic [31:0] fail_register;

  initial begin
    errors        = 0;
    fault_index   = -1;
    expected_fail = '0;
    if ($value$plusargs("expect_macro=%s", fault_macro)) begin
      fault_index = macro_index(fault_macro);
      if (fault_index < 0) begin
        fail($sformatf("unknown macro %s", fault_macro));
      end else begin
        expected_fail[fault_index] = 1'b1;
      end
    end
    $display("MBIST expected MBIST_FAIL 0x%03h", expected_fail);

    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    fab_rst_n = 1'b1;

    // Wait for done, with the fail flag clear throughout a clean run
    cycles    = 0;
    fail_seen = 1'b0;
    while (mbist_done !== 1'b1 && cycles < DoneTimeout) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4 && mbist_done === 1'bx) begin
        fail("mbist_done is X");
      end
      if (expected_fail == '0 && mbist_fail !== 1'b0 && !fail_seen) begin
        fail($sformatf("mbist_fail is %b in cycle %0d", mbist_fail, cycles));
        fail_seen = 1'b1;
      end
    end
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done did not rise within %0d cycles", DoneTimeout));
    end
    $display("MBIST mbist_done rose %0d cycles after the reset release", cycles);

    if (mbist_fail !== (expected_fail != '0)) begin
      fail($sformatf("mbist_fail is %b at done", mbist_fail));
    end

    // Status snapshot, then the register reads
    repeat (SnapshotWait) @(negedge clk);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done fell after it rose");
    end
    ahb_read(AddressStatus, status);
    ahb_read(AddressMbistFail, fail_register);
    $display("MBIST STATUS 0x%08h MBIST_FAIL 0x%08h", status, fail_register);
    if (status[3] !== 1'b1) begin
      fail("STATUS.mbist_done is not set");
    end
    if (status[4] !== (expected_fail != '0)) begin
      fail($sformatf("STATUS.mbist_fail is %b", status[4]));
    end
    if (fail_register !== {21'd0, expected_fail}) begin
      fail($sformatf("MBIST_FAIL is 0x%08h, expected 0x%08h", fail_register, {21'd0, expected_fail}));
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
