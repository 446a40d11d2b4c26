// =============================================================================
// nsu_tb.sv : self-checking top-level testbench of the unit
// =============================================================================
`timescale 1ns/1ps

module nsu_tb;
  import nsu_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] RegId          = 12'h000;
  localparam logic [11:0] RegStatus      = 12'h004;
  localparam logic [11:0] RegIrqStatus   = 12'h008;
  localparam logic [11:0] RegIrqEnable   = 12'h00C;
  localparam logic [11:0] RegCellShift   = 12'h010;
  localparam logic [11:0] RegLoX         = 12'h014;
  localparam logic [11:0] RegLoY         = 12'h018;
  localparam logic [11:0] RegLoZ         = 12'h01C;
  localparam logic [11:0] RegHiX         = 12'h020;
  localparam logic [11:0] RegHiY         = 12'h024;
  localparam logic [11:0] RegHiZ         = 12'h028;
  localparam logic [11:0] RegDriftLimit  = 12'h02C;
  localparam logic [11:0] RegListRadius  = 12'h030;
  localparam logic [11:0] RegCaps        = 12'h034;
  localparam logic [11:0] RegParticles   = 12'h040;
  localparam logic [11:0] RegOverflows   = 12'h044;
  localparam logic [11:0] RegCollisions  = 12'h048;
  localparam logic [11:0] RegBatches     = 12'h04C;
  localparam logic [11:0] RegCenters     = 12'h050;
  localparam logic [11:0] RegPairTests   = 12'h054;
  localparam logic [11:0] RegTestCycles  = 12'h058;
  localparam logic [11:0] RegMbistFail   = 12'h05C;

  localparam logic [31:0] IdValue        = 32'h4E53_5501;

  // ---------------------------------------------------------------------------
  // Standard geometry
  // ---------------------------------------------------------------------------
  // Lattice points lie 8192 LSB apart on bin centres, two per 16384-LSB cell
  // and axis, and the odd points sit 256 LSB below a cell boundary. The list
  // radius of 9900 LSB keeps face neighbours 1708 LSB inside and diagonal
  // neighbours 1685 LSB outside the threshold.
  localparam int unsigned LatticeBase    = 7936;
  localparam int unsigned LatticeStep    = 8192;
  localparam int          LatticePoints[3] = '{16, 16, 8};
  localparam int unsigned CellEdge       = 16384;
  localparam int unsigned StdRadius      = 9900;
  localparam logic [31:0] StdListRadius  = StdRadius * StdRadius;
  localparam logic [31:0] CleanDrift     = 600 * 600;
  localparam int unsigned DomainHi[3]    = '{131072, 131072, 65536};
  localparam int unsigned Outside        = 20'hFFFFF;

  localparam int          InitCycles     = 256;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real  core_period = 1.25;
  real  fab_period  = 2.0;
  int   seed        = 1;
  logic clk         = 1'b0;
  logic fab_clk     = 1'b0;
  logic ahb_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk = ~clk;
  end

  // The fabric clock starts at a phase taken from the seed, so that runs meet
  // the crossings at different alignments.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(real'(seed % 16) * fab_period / 16.0 + 0.1);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // The fabric registers run on the core clock in every test mode.
  assign ahb_clk = test_mode ? clk : fab_clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         rst_n;
  logic         fab_rst_n;
  logic         upd_valid;
  logic         upd_ready;
  logic [71:0]  upd_data;
  logic         dep_valid;
  logic [71:0]  dep_data;
  logic         dep_credit;
  logic         arr_valid;
  logic [71:0]  arr_data;
  logic         arr_credit;
  logic         lst_req_valid;
  logic         lst_req_ready;
  logic [8:0]   lst_req_id;
  logic         lst_rsp_valid;
  logic         lst_rsp_ready;
  logic [8:0]   lst_rsp_id;
  logic [255:0] lst_rsp_data;
  logic         lst_stable;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_run;
  logic         mbist_done;
  logic         mbist_fail;
  logic [1:0]   scan_phase;

  nsu dut (.*);

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  nsu_model model;
  string    test_name;
  int       failures;
  longint   cycle;
  longint   fab_cycle;
  event     core_tick;
  event     fab_tick;
  int       lanes;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
    if (failures >= 25) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ===========================================================================
  // Core side
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Reset state
  // ---------------------------------------------------------------------------
  bit          core_judged;
  bit          core_in_reset;
  int          core_reset_edges;
  longint      core_release;
  bit          checks_off;
  logic        router_rst_n;
  bit          router_in_reset;
  longint      router_release;

  // ---------------------------------------------------------------------------
  // Integrator
  // ---------------------------------------------------------------------------
  logic [71:0] upd_queue[$];
  longint      upd_accepted;
  longint      upd_last_accept;
  longint      upd_first_ready;
  bit          config_seen;

  // ---------------------------------------------------------------------------
  // List port
  // ---------------------------------------------------------------------------
  typedef struct {
    int     id;
    longint issued;
    bit     strict;
  } request_t;

  int           lst_queue[$];
  request_t     lst_outstanding[$];
  logic [255:0] list_words[Particles];
  bit           list_seen[Particles];
  bit           lst_strict;
  int           lst_stall_percent;
  bit           lst_isolated[Particles];
  bit           rsp_held;
  logic [8:0]   rsp_held_id;
  logic [255:0] rsp_held_data;
  int           lst_stable_run;
  longint       lst_responses;

  // ---------------------------------------------------------------------------
  // Router side of the two links
  // ---------------------------------------------------------------------------
  logic [71:0] arr_queue[$];
  bit          arr_enable;
  int          arr_credits;
  int          arr_granted;
  int          arr_sent;
  longint      dep_credit_due[$];
  int          dep_unit_credits;
  int          dep_received;
  int          dep_drain_min;
  int          dep_drain_max;

  // ---------------------------------------------------------------------------
  // List stability
  // ---------------------------------------------------------------------------
  bit          quiet;
  bit          drop_pending;
  longint      drop_event;
  longint      drop_due;

  function automatic void expect_drop(int window);
    if (drop_pending) return;
    drop_pending = 1;
    drop_event   = cycle;
    drop_due     = cycle + window;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset of the bench state that the core reset clears
  // ---------------------------------------------------------------------------
  function automatic void on_core_reset();
    model.reset_core();
    model.cfg = fabric_config();
    lst_outstanding.delete();
    rsp_held         = 0;
    dep_unit_credits = 0;
    arr_granted      = 0;
    arr_sent         = 0;
    drop_pending     = 0;
    quiet            = 0;
    config_seen      = 0;
    counters_valid   = 0;
    foreach (list_seen[id]) list_seen[id] = 0;
  endfunction

  function automatic void on_router_reset();
    arr_credits = 0;
    arr_queue.delete();
    dep_credit_due.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Core monitor
  // ---------------------------------------------------------------------------
  // An edge that coincides with the fall of a reset is not counted, since
  // the design may have seen the pin either way. A pin that starts low gives
  // no event at power-up, so the synchronizer asserts only on the first edge
  // and one more edge is waited for.
  realtime core_fall_time;
  realtime fab_fall_time;

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(negedge fab_rst_n) fab_fall_time = $realtime;

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset    = 1;
        core_reset_edges = (cycle == 1) ? -1 : 0;
        on_core_reset();
      end
      if ($realtime != core_fall_time) core_reset_edges++;
      if (core_reset_edges >= 2) core_judged = 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_release  = cycle;
    end

    if (!router_rst_n) begin
      if (!router_in_reset) on_router_reset();
      router_in_reset = 1;
    end else if (router_in_reset) begin
      router_in_reset = 0;
      router_release  = cycle;
      repeat (4) dep_credit_due.push_back(cycle + 8);
    end

    if (core_judged && !checks_off && !test_mode) begin
      if (core_in_reset) begin
        if (core_reset_edges >= 2) check_reset_outputs();
      end else begin
        check_core_cycle();
      end
    end
    if (core_judged && !checks_off) check_mbist_outputs();
    check_scan_phase();

    -> core_tick;
  end

  function automatic void check_reset_outputs();
    if (upd_ready)     fail("upd_ready is high in core reset");
    if (lst_req_ready) fail("lst_req_ready is high in core reset");
    if (arr_credit)    fail("arr_credit is high in core reset");
    if (dep_valid)     fail("dep_valid is high in core reset");
    if (lst_rsp_valid) fail("lst_rsp_valid is high in core reset");
    if (lst_stable)    fail("lst_stable is high in core reset");
  endfunction

  function automatic void check_core_cycle();
    longint since = cycle - core_release;
    flit_t  flit;
    bit     sure;
    string  message;
    update_kind_e kind;

    // Initialization sweep
    if (since < InitCycles) begin
      if (upd_ready)     fail($sformatf("upd_ready %0d cycles after reset release", since));
      if (lst_req_ready) fail($sformatf("lst_req_ready %0d cycles after reset release", since));
      if (lst_stable)    fail($sformatf("lst_stable %0d cycles after reset release", since));
      if (arr_credit)    fail($sformatf("arr_credit %0d cycles after reset release", since));
    end
    if (upd_ready && !config_seen) begin
      config_seen     = 1;
      upd_first_ready = cycle;
      model.cfg       = fabric_config();
    end

    // Departures
    if (dep_valid) begin
      if (dep_unit_credits <= 0) fail($sformatf("departure %s sent without a credit", flit_text(dep_data)));
      else dep_unit_credits--;
      dep_received++;
      if (!router_in_reset)
        dep_credit_due.push_back(cycle + 1 + $urandom_range(dep_drain_max, dep_drain_min));
      message = model.take_departure(dep_data);
      if (message != "") fail(message);
    end
    if (dep_credit) dep_unit_credits++;

    // Arrivals
    if (arr_valid) begin
      arr_credits--;
      arr_sent++;
      flit = flit_unpack(arr_queue.pop_front());
      void'(model.apply(flit, 1, sure));
      expect_drop(12);
      quiet = 0;
    end
    if (arr_credit) begin
      if (router_in_reset) fail("arr_credit pulse while the router is held in reset");
      else arr_credits++;
      arr_granted++;
    end
    if (arr_granted - arr_sent > 4)
      fail($sformatf("%0d arrival credits outstanding", arr_granted - arr_sent));

    // Updates
    if (upd_valid && upd_ready) begin
      flit = flit_unpack(upd_queue.pop_front());
      kind = model.apply(flit, 0, sure);
      if (kind == Inserted || kind == Moved || kind == Departed || sure) expect_drop(8);
      upd_accepted++;
      upd_last_accept = cycle;
      quiet = 0;
    end

    // List requests and responses
    if (lst_req_valid && lst_req_ready) begin
      request_t request;
      request.id     = int'(lst_req_id);
      request.issued = cycle;
      request.strict = lst_strict && lst_stall_percent == 0 && lst_outstanding.size() == 0 && lst_stable_run >= 8;
      lst_outstanding.push_back(request);
      void'(lst_queue.pop_front());
    end
    if (rsp_held) begin
      if (!lst_rsp_valid) fail("lst_rsp_valid fell before lst_rsp_ready");
      else if (lst_rsp_id != rsp_held_id || lst_rsp_data != rsp_held_data) fail("list response changed while stalled");
    end
    rsp_held      = lst_rsp_valid && !lst_rsp_ready;
    rsp_held_id   = lst_rsp_id;
    rsp_held_data = lst_rsp_data;
    if (lst_rsp_valid && lst_rsp_ready) begin
      if (lst_outstanding.size() == 0) begin
        fail($sformatf("list response %0d without a request", lst_rsp_id));
      end else begin
        request_t request = lst_outstanding.pop_front();
        longint   latency = cycle - request.issued;
        if (int'(lst_rsp_id) != request.id)
          fail($sformatf("list response for %0d, request was %0d", lst_rsp_id, request.id));
        message = model.format_error(request.id, lst_rsp_data);
        if (message != "") fail($sformatf("list %0d: %s", request.id, message));
        if (lst_isolated[request.id] && lst_rsp_data != 0)
          fail($sformatf("list %0d of a particle with no neighbour holds %0d entries", request.id, list_count(lst_rsp_data)));
        if (request.strict && lst_stable_run > latency + 8 && latency > 5)
          fail($sformatf("list read of %0d took %0d cycles with no contention", request.id, latency - 1));
        list_words[request.id] = lst_rsp_data;
        list_seen[request.id]  = 1;
        lst_responses++;
      end
    end

    // List stability
    if (quiet && !lst_stable) begin
      fail("lst_stable fell with no traffic");
      quiet = 0;
    end
    if (drop_pending) begin
      if (!lst_stable && cycle > drop_event) drop_pending = 0;
      else if (cycle >= drop_due) begin
        fail($sformatf("lst_stable stayed high %0d cycles after a change was accepted", drop_due - drop_event));
        drop_pending = 0;
      end
    end
    lst_stable_run = lst_stable ? lst_stable_run + 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Test and scan outputs
  // ---------------------------------------------------------------------------
  bit   mbist_expected;
  logic scan_en_last;
  logic [1:0] scan_phase_last;

  function automatic void check_mbist_outputs();
    if (mbist_fail) fail("mbist_fail is high");
    if (!mbist_expected && mbist_done && !(core_in_reset && core_reset_edges < 2)) fail("mbist_done is high outside MBIST");
  endfunction

  function automatic void check_scan_phase();
    if (cycle > 4) begin
      if (!scan_en_last && scan_phase != 0) fail($sformatf("scan_phase %0d with scan_en low", scan_phase));
      if (scan_en_last && scan_phase != scan_phase_last + 2'd1)
        fail($sformatf("scan_phase went from %0d to %0d", scan_phase_last, scan_phase));
    end
    scan_en_last    = scan_en;
    scan_phase_last = scan_phase;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side drivers
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    upd_valid = upd_queue.size() > 0;
    upd_data  = (upd_queue.size() > 0) ? upd_queue[0] : '0;

    lst_req_valid = lst_queue.size() > 0;
    lst_req_id    = (lst_queue.size() > 0) ? 9'(lst_queue[0]) : '0;
    lst_rsp_ready = $urandom_range(99, 0) >= lst_stall_percent;

    dep_credit = 0;
    if (!router_in_reset && dep_credit_due.size() > 0 && dep_credit_due[0] <= cycle + 1) begin
      dep_credit = 1;
      void'(dep_credit_due.pop_front());
    end

    arr_valid = !router_in_reset && arr_enable && arr_credits > 0 && arr_queue.size() > 0;
    arr_data  = (arr_queue.size() > 0) ? arr_queue[0] : '0;
  end

  // ===========================================================================
  // Fabric side
  // ===========================================================================
  bit          fab_judged;
  bit          fab_in_reset;
  int          fab_reset_edges;
  longint      fab_release;
  logic [31:0] fab_regs[1024];
  bit          fab_uncertain[1024];
  logic [31:0] fab_written[1024];
  bit          ahb_data_ours;
  bit          ahb_data_write;
  bit          ahb_data_error;
  bit          ahb_data_early;
  logic [11:0] ahb_data_addr;
  bit          ahb_error_second;
  int          config_writes;

  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : 1'b1;

  function automatic logic [31:0] reg_mask(logic [11:0] addr);
    case (addr)
      RegIrqEnable:                             return 32'h3;
      RegCellShift:                             return 32'h1F;
      RegLoX, RegLoY, RegLoZ, RegHiX, RegHiY, RegHiZ: return 32'hFFFFF;
      RegDriftLimit, RegListRadius:             return 32'hFFFF_FFFF;
      default:                                  return 32'h0;
    endcase
  endfunction

  function automatic void reset_fab_regs();
    foreach (fab_regs[index]) begin
      fab_regs[index]      = '0;
      fab_uncertain[index] = 0;
    end
    fab_regs[RegCellShift >> 2] = 14;
    fab_regs[RegHiX >> 2]       = 32'hFFFFF;
    fab_regs[RegHiY >> 2]       = 32'hFFFFF;
    fab_regs[RegHiZ >> 2]       = 32'hFFFFF;
  endfunction

  function automatic config_t fabric_config();
    config_t cfg;
    cfg.cell_shift  = fab_regs[RegCellShift >> 2];
    cfg.lo[0]       = fab_regs[RegLoX >> 2];
    cfg.lo[1]       = fab_regs[RegLoY >> 2];
    cfg.lo[2]       = fab_regs[RegLoZ >> 2];
    cfg.hi[0]       = fab_regs[RegHiX >> 2];
    cfg.hi[1]       = fab_regs[RegHiY >> 2];
    cfg.hi[2]       = fab_regs[RegHiZ >> 2];
    cfg.drift_limit = fab_regs[RegDriftLimit >> 2];
    cfg.list_radius = fab_regs[RegListRadius >> 2];
    return cfg;
  endfunction

  // Value a read must return, where the bench knows it
  function automatic bit known_read(logic [11:0] addr, output logic [31:0] value);
    value = '0;
    case (addr)
      RegId:                                   value = IdValue;
      RegStatus, RegIrqStatus, RegCaps:        return 0;
      RegParticles, RegOverflows, RegCollisions, RegBatches,
      RegCenters, RegPairTests, RegTestCycles, RegMbistFail: return 0;
      default: begin
        if (fab_uncertain[addr >> 2]) return 0;
        value = fab_regs[addr >> 2] & reg_mask(addr);
      end
    endcase
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB monitor
  // ---------------------------------------------------------------------------
  always @(posedge ahb_clk) begin
    fab_cycle++;

    if (!fab_rst_n) begin
      if (!fab_in_reset) begin
        fab_in_reset    = 1;
        fab_reset_edges = (fab_cycle == 1) ? -1 : 0;
        reset_fab_regs();
      end
      if ($realtime != fab_fall_time) fab_reset_edges++;
      if (fab_reset_edges >= 2) fab_judged = 1;
      if (fab_reset_edges >= 2 && !checks_off) begin
        if (!ahb_hreadyout) fail("HREADYOUT low in fabric reset");
        if (ahb_hresp)      fail("HRESP high in fabric reset");
        if (irq)            fail("irq high in fabric reset");
      end
      ahb_data_ours <= 0;
    end else begin
      if (fab_in_reset) begin
        fab_in_reset = 0;
        fab_release  = fab_cycle;
      end
      if (fab_judged && !checks_off) check_ahb_cycle();
      if (ahb_hready) begin
        if (ahb_data_ours && !ahb_data_error && ahb_data_write) apply_write(ahb_data_addr, ahb_hwdata);
        ahb_data_ours    <= ahb_hsel && ahb_htrans[1];
        ahb_data_write   <= ahb_hwrite;
        ahb_data_addr    <= ahb_haddr;
        ahb_data_error   <= ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
        ahb_data_early   <= fab_cycle - fab_release <= 2;
        ahb_error_second <= 0;
      end else if (ahb_data_ours && ahb_data_error) begin
        ahb_error_second <= 1;
      end
    end

    -> fab_tick;
  end

  // An address phase on one of the first three edges after the release may
  // meet the internal reset and is not taken, so its response is not judged.
  function automatic void check_ahb_cycle();
    bit          settled = (fab_cycle - fab_release) > 4;
    logic [31:0] expected;
    if (ahb_data_ours && ahb_data_error) begin
      if (!ahb_data_early && !ahb_error_second && (ahb_hreadyout || !ahb_hresp))
        fail($sformatf("ERROR response to 0x%03h must open with HREADYOUT low and HRESP high", ahb_data_addr));
      if (!ahb_data_early && ahb_error_second && (!ahb_hreadyout || !ahb_hresp))
        fail($sformatf("ERROR response to 0x%03h must close with HREADYOUT and HRESP high", ahb_data_addr));
    end else if (ahb_data_ours) begin
      if (settled && !ahb_hreadyout) fail($sformatf("wait state on a transfer to 0x%03h", ahb_data_addr));
      if (ahb_hreadyout && ahb_hresp) fail($sformatf("HRESP high on a legal transfer to 0x%03h", ahb_data_addr));
      if (ahb_hreadyout && !ahb_data_write && !ahb_data_early && known_read(ahb_data_addr, expected) &&
          ahb_hrdata != expected)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", ahb_data_addr, ahb_hrdata, expected));
    end else if (settled) begin
      if (!ahb_hreadyout) fail("HREADYOUT low with no transfer");
      if (ahb_hresp)      fail("HRESP high with no transfer");
    end
    if (irq_judged && irq !== irq_expected) fail($sformatf("irq is %0b, expected %0b", irq, irq_expected));
  endfunction

  // A write whose data phase ends within three edges of the fabric release
  // may meet the internal reset and is not known to be taken.
  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    if (reg_mask(addr) == 0) return;
    if (fab_cycle - fab_release <= 3) begin
      fab_uncertain[addr >> 2] = 1;
      fab_written[addr >> 2]   = data & reg_mask(addr);
      return;
    end
    fab_regs[addr >> 2]      = data & reg_mask(addr);
    fab_uncertain[addr >> 2] = 0;
    if (addr >= RegCellShift && addr <= RegListRadius) config_writes++;
  endfunction

  // Reads a register written in the release window and takes whichever of
  // the two values it holds.
  task automatic resolve_register(logic [11:0] addr, string label);
    logic [31:0] value;
    if (!fab_uncertain[addr >> 2]) return;
    reg_read(addr, value);
    if (value != fab_regs[addr >> 2] && value != fab_written[addr >> 2])
      fail($sformatf("%s: register 0x%03h reads 0x%08h, neither 0x%08h nor the write 0x%08h", label, addr, value,
                     fab_regs[addr >> 2], fab_written[addr >> 2]));
    fab_regs[addr >> 2]      = value;
    fab_uncertain[addr >> 2] = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt expectation, judged by the cases that set it
  // ---------------------------------------------------------------------------
  bit irq_judged;
  bit irq_expected;

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
  } ahb_xfer_t;

  function automatic ahb_xfer_t xfer(logic [11:0] addr, bit write = 0, logic [31:0] wdata = '0,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
    ahb_xfer_t item;
    item.sel   = sel;
    item.trans = trans;
    item.write = write;
    item.size  = size;
    item.addr  = addr;
    item.wdata = wdata;
    item.rdata = '0;
    item.error = 0;
    item.done  = 0;
    return item;
  endfunction

  task automatic ahb_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = '0;
  endtask

  // Issues the transfers back to back, each address phase overlapping the
  // data phase of the one before. A fabric reset abandons the rest.
  task automatic ahb_run(ref ahb_xfer_t items[$]);
    int address_index = 0;
    int data_index    = -1;
    while (address_index < items.size() || data_index >= 0) begin
      @(negedge ahb_clk);
      if (address_index < items.size()) begin
        ahb_hsel   = items[address_index].sel;
        ahb_haddr  = items[address_index].addr;
        ahb_htrans = items[address_index].trans;
        ahb_hwrite = items[address_index].write;
        ahb_hsize  = items[address_index].size;
      end else begin
        ahb_idle();
      end
      if (data_index >= 0) ahb_hwdata = items[data_index].wdata;
      @(posedge ahb_clk);
      if (!fab_rst_n) begin
        @(negedge ahb_clk);
        ahb_idle();
        return;
      end
      if (data_index >= 0 && ahb_hresp) items[data_index].error = 1;
      if (ahb_hready) begin
        if (data_index >= 0) begin
          items[data_index].rdata = ahb_hrdata;
          items[data_index].done  = 1;
        end
        data_index = -1;
        if (address_index < items.size()) begin
          if (items[address_index].sel && items[address_index].trans[1]) data_index = address_index;
          else items[address_index].done = 1;
          address_index++;
        end
      end
    end
    @(negedge ahb_clk);
    ahb_idle();
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_xfer_t items[$];
    items.push_back(xfer(addr, 1, data));
    ahb_run(items);
    if (items[0].done && items[0].error) fail($sformatf("write to 0x%03h got ERROR", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_xfer_t items[$];
    items.push_back(xfer(addr));
    ahb_run(items);
    if (items[0].done && items[0].error) fail($sformatf("read of 0x%03h got ERROR", addr));
    data = items[0].rdata;
  endtask

  // Waits until the core has loaded the configuration. A load needs at least
  // a round trip through two synchronizers, so STATUS read just after the
  // write still shows it pending.
  task automatic wait_config_loaded(int limit = 400);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(RegStatus, status);
      if (status[1] && !status[2]) return;
    end
    fail($sformatf("configuration not loaded, STATUS 0x%02h", status));
  endtask

  // The model takes the new values as soon as the write completes, because
  // the departures of the rehash can reach the router before the poll ends.
  task automatic write_config(logic [11:0] addr, logic [31:0] value);
    logic [31:0] status;
    quiet = 0;
    reg_write(addr, value);
    model.configure(fabric_config());
    reg_read(RegStatus, status);
    if (!status[2] && !core_in_reset) fail($sformatf("STATUS 0x%02h shows no pending configuration after a write", status));
    wait_config_loaded();
  endtask

  task automatic standard_config(logic [31:0] drift, logic [31:0] radius = StdListRadius, int cell_shift = 14);
    write_config(RegCellShift, cell_shift);
    write_config(RegLoX, 0);
    write_config(RegLoY, 0);
    write_config(RegLoZ, 0);
    write_config(RegHiX, DomainHi[0]);
    write_config(RegHiY, DomainHi[1]);
    write_config(RegHiZ, DomainHi[2]);
    write_config(RegDriftLimit, drift);
    write_config(RegListRadius, radius);
  endtask

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================
  typedef int unsigned coord_t[3];

  // ---------------------------------------------------------------------------
  // Cycles and waits
  // ---------------------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(fab_tick);
  endtask

  task automatic wait_core_ready(int limit = 1500);
    for (int waited = 0; waited < limit; waited++) begin
      @(core_tick);
      if (upd_ready && lst_req_ready) return;
    end
    fail("upd_ready and lst_req_ready did not rise after reset");
  endtask

  task automatic wait_sent(int limit = 20000);
    for (int waited = 0; waited < limit; waited++) begin
      if (upd_queue.size() == 0 && arr_queue.size() == 0) return;
      @(core_tick);
    end
    fail($sformatf("%0d updates and %0d arrivals still waiting", upd_queue.size(), arr_queue.size()));
    upd_queue.delete();
    arr_queue.delete();
  endtask

  // Waits until every accepted change has been worked into the lists, and
  // every departure has reached the router.
  task automatic settle(string label, int limit = 40000);
    int waited;
    wait_sent(limit);
    cycles(16);
    for (waited = 0; waited < limit && !(lst_stable && model.pending_departures() == 0 && lst_queue.size() == 0
                                         && lst_outstanding.size() == 0); waited++)
      @(core_tick);
    if (waited >= limit) begin
      fail($sformatf("%s: not settled after %0d cycles (lst_stable %0b, %0d departures due)", label, limit,
                     lst_stable, model.pending_departures()));
      model.forget_departures();
      return;
    end
    cycles(4);
    if (!lst_stable) fail($sformatf("%s: lst_stable fell again with no traffic", label));
    if (!router_in_reset && arr_granted - arr_sent != 4)
      fail($sformatf("%s: %0d arrival credits outstanding when idle, expected 4", label, arr_granted - arr_sent));
    quiet = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Updates and arrivals
  // ---------------------------------------------------------------------------
  function automatic flit_t make_flit(int id, int unsigned x, int unsigned y, int unsigned z, int ptype = -1);
    flit_t flit;
    flit.id       = id;
    flit.coord[0] = x;
    flit.coord[1] = y;
    flit.coord[2] = z;
    flit.ptype    = (ptype < 0) ? (id % 8) : ptype;
    return flit;
  endfunction

  task automatic send(int id, int unsigned x, int unsigned y, int unsigned z, int ptype = -1);
    upd_queue.push_back(flit_pack(make_flit(id, x, y, z, ptype)));
  endtask

  task automatic send_at(int id, int unsigned coord[3], int ptype = -1);
    send(id, coord[0], coord[1], coord[2], ptype);
  endtask

  task automatic arrive(int id, int unsigned x, int unsigned y, int unsigned z, int ptype = -1);
    arr_queue.push_back(flit_pack(make_flit(id, x, y, z, ptype)));
  endtask

  task automatic depart(int id);
    send(id, Outside, Outside, Outside);
  endtask

  // ---------------------------------------------------------------------------
  // Lattice
  // ---------------------------------------------------------------------------
  int unsigned home[Particles][3];
  int          home_index[Particles][3];

  function automatic int unsigned lattice(int index);
    return LatticeBase + LatticeStep * index;
  endfunction

  function automatic void set_home(int id, int kx, int ky, int kz);
    home_index[id] = '{kx, ky, kz};
    home[id][0]    = lattice(kx);
    home[id][1]    = lattice(ky);
    home[id][2]    = lattice(kz);
  endfunction

  // Places count particles on random lattice points, with IDs drawn at
  // random from first_id up.
  task automatic populate(int count, int first_id = 0);
    int ids[$];
    for (int id = first_id; id < Particles; id++) if (!model.present[id]) ids.push_back(id);
    ids.shuffle();
    for (int index = 0; index < count && index < ids.size(); index++) begin
      int id = ids[index];
      set_home(id, $urandom_range(LatticePoints[0] - 1, 0), $urandom_range(LatticePoints[1] - 1, 0),
               $urandom_range(LatticePoints[2] - 1, 0));
      send_at(id, home[id]);
    end
  endtask

  task automatic return_home();
    foreach (model.present[id])
      if (model.present[id] && model.position[id] != home[id]) send_at(id, home[id]);
  endtask

  // ---------------------------------------------------------------------------
  // List reads and judgement
  // ---------------------------------------------------------------------------
  task automatic read_lists(int ids[$], int limit = 8000);
    int waited;
    foreach (ids[index]) list_seen[ids[index]] = 0;
    foreach (ids[index]) lst_queue.push_back(ids[index]);
    for (waited = 0; waited < limit && (lst_queue.size() > 0 || lst_outstanding.size() > 0); waited++) @(core_tick);
    if (waited >= limit) begin
      fail($sformatf("%0d list reads not answered", lst_queue.size() + lst_outstanding.size()));
      lst_queue.delete();
    end
  endtask

  // A single read opens the check, so that its latency is judged alone.
  task automatic check_ids(string label, int ids[$]);
    bit read[Particles];
    lst_strict = 1;
    if (ids.size() > 0) read_lists('{ids[0]});
    read_lists(ids);
    lst_strict = 0;
    foreach (ids[index]) if (!list_seen[ids[index]]) return;
    if (!quiet) fail($sformatf("%s: lst_stable fell while the lists were read", label));
    foreach (read[id]) read[id] = 0;
    foreach (ids[index]) read[ids[index]] = 1;
    judge_lists(label, read);
  endtask

  task automatic check_lists(string label, bit all_ids = 1);
    int ids[$];
    foreach (model.present[id]) if (model.present[id] || all_ids) ids.push_back(id);
    check_ids(label, ids);
  endtask

  task automatic judge_lists(string label, bit read[Particles]);
    model.judge(list_words, read);
    foreach (model.errors[index]) begin
      if (index >= 8) begin
        fail($sformatf("%s: %0d more list errors", label, model.errors.size() - 8));
        break;
      end
      fail($sformatf("%s: %s", label, model.errors[index]));
    end
    note($sformatf("%s: %0d particles, %0d pairs listed by rule, %0d excluded, %0d undetermined, most neighbours %0d%s",
                   label, model.count_present(), model.pairs_must, model.pairs_must_not,
                   model.pairs_undetermined, model.most_neighbours,
                   (model.closest_gap < 0.0) ? "" : $sformatf(", references at least %0.0f LSB from the radius",
                                                              model.closest_gap)));
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  typedef struct {
    longint particles;
    longint overflows;
    longint collisions;
    longint batches;
    longint centers;
    longint pair_tests;
    longint test_cycles;
  } counters_t;

  counters_t counters_last;
  bit        counters_valid;
  int        departures_last;

  task automatic read_counters(output counters_t value);
    ahb_xfer_t   items[$];
    logic [11:0] addresses[7] = '{RegParticles, RegOverflows, RegCollisions, RegBatches, RegCenters, RegPairTests, RegTestCycles};
    foreach (addresses[index]) items.push_back(xfer(addresses[index]));
    ahb_run(items);
    value.particles   = items[0].rdata;
    value.overflows   = items[1].rdata;
    value.collisions  = items[2].rdata;
    value.batches     = items[3].rdata;
    value.centers     = items[4].rdata;
    value.pair_tests  = items[5].rdata;
    value.test_cycles = items[6].rdata;
  endtask

  // Reads the counters once the snapshot has caught up with a settled core
  // and holds them to the model.
  task automatic check_counters(string label, output counters_t value);
    counters_t last = counters_last;
    int        dirtied;
    int        departed;
    fab_cycles(64);
    read_counters(value);
    dirtied  = model.take_dirtied();
    departed = model.departures_made - departures_last;
    if (!counters_valid) begin
      last            = '{default: 0};
      departed        = model.departures_made;
    end
    if (value.particles != model.count_present())
      fail($sformatf("%s: PARTICLES %0d, expected %0d", label, value.particles, model.count_present()));
    if (value.collisions != model.collisions)
      fail($sformatf("%s: COLLISIONS %0d, expected %0d", label, value.collisions, model.collisions));
    if (!model.crowded && value.overflows != 0)
      fail($sformatf("%s: OVERFLOWS %0d with no list above 27 neighbours", label, value.overflows));
    if (value.centers - last.centers < dirtied)
      fail($sformatf("%s: CENTERS rose by %0d, but %0d particles were marked dirty", label,
                     value.centers - last.centers, dirtied));
    if (value.batches - last.batches < departed + (dirtied + 3) / 4)
      fail($sformatf("%s: BATCHES rose by %0d, below %0d departures and %0d dirty centres", label,
                     value.batches - last.batches, departed, dirtied));
    if (value.centers - last.centers > 4 * (value.batches - last.batches - departed))
      fail($sformatf("%s: CENTERS rose by %0d in %0d batches of which %0d departures", label,
                     value.centers - last.centers, value.batches - last.batches, departed));
    if (value.pair_tests > lanes * value.test_cycles)
      fail($sformatf("%s: PAIR_TESTS %0d above %0d lanes in %0d test cycles", label, value.pair_tests, lanes,
                     value.test_cycles));
    if (value.pair_tests > 0 && value.test_cycles == 0) fail($sformatf("%s: pair tests with no test cycles", label));
    counters_last   = value;
    counters_valid  = 1;
    departures_last = model.departures_made;
  endtask

  task automatic checkpoint(string label, bit all_ids = 1);
    counters_t value;
    settle(label);
    check_lists(label, all_ids);
    check_counters(label, value);
  endtask

  task automatic check_status(string label, logic [4:0] expected);
    logic [31:0] status;
    reg_read(RegStatus, status);
    if (status[4:0] != expected) fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", label, status[4:0], expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  int router_skew;

  // The router leaves reset (1 + router_skew) cycles after rst_n rises, that
  // is router_skew cycles from the second core edge, where the unit leaves it.
  task automatic core_reset(real length = 4.0);
    real rise = length * core_period;
    real router_rise = rise + real'(1 + router_skew) * core_period;
    rst_n        = 0;
    router_rst_n = 0;
    fork
      #(rise) rst_n = 1;
      #(router_rise) router_rst_n = 1;
    join
  endtask

  task automatic fab_reset(real length = 4.0);
    fab_rst_n = 0;
    #(length * fab_period);
    fab_rst_n = 1;
  endtask

  // Both resets overlap, the fabric one starting offset ns after the core
  // one, or before it for a negative offset.
  task automatic both_resets(real offset);
    fork
      begin
        if (offset < 0.0) #(-offset);
        core_reset();
      end
      begin
        if (offset > 0.0) #(offset);
        fab_reset();
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Run start and end
  // ---------------------------------------------------------------------------
  // Applies both resets at their minimum length to the random power-up state,
  // then checks every list, the register reset values and the status.
  task automatic power_up(bit check_all = 1);
    both_resets($urandom_range(6, 0) * 0.5);
    wait_core_ready();
    check_caps();
    if (check_all) begin
      settle("power-up");
      check_lists("power-up lists");
      check_register_resets("power-up");
      check_status("power-up", 5'b00011);
    end
  endtask

  task automatic check_caps();
    logic [31:0] caps;
    reg_read(RegCaps, caps);
    if (caps < 2 || caps > 4) fail($sformatf("CAPS reads %0d lanes", caps));
    else lanes = int'(caps);
  endtask

  // IRQ_STATUS is left out once the core has counted an event, because the
  // first snapshot after a fabric reset shows the counts as new.
  task automatic check_register_resets(string label);
    ahb_xfer_t   items[$];
    logic [11:0] addresses[13] = '{RegId, RegIrqStatus, RegIrqEnable, RegCellShift, RegLoX, RegLoY, RegLoZ,
                                   RegHiX, RegHiY, RegHiZ, RegDriftLimit, RegListRadius, RegMbistFail};
    logic [31:0] expected[13]  = '{IdValue, 0, 0, 14, 0, 0, 0, 32'hFFFFF, 32'hFFFFF, 32'hFFFFF, 0, 0, 0};
    bit          events = model.collisions != 0 || model.crowded;
    foreach (addresses[index]) items.push_back(xfer(addresses[index]));
    ahb_run(items);
    foreach (items[index])
      if (items[index].rdata != expected[index] && !(events && addresses[index] == RegIrqStatus))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value 0x%08h", label, addresses[index],
                       items[index].rdata, expected[index]));
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================
  `include "nsu_tb_cases.svh"
  `include "nsu_tb_h6.svh"

  // ===========================================================================
  // Run
  // ===========================================================================
  real watchdog_ns = 500000.0;

  initial begin
    model             = new();
    reset_fab_regs();
    rst_n             = 0;
    fab_rst_n         = 0;
    router_rst_n      = 0;
    router_in_reset   = 1;
    test_mode         = 0;
    scan_en           = 0;
    mbist_run         = 0;
    scan_in           = '0;
    upd_valid         = 0;
    upd_data          = '0;
    lst_req_valid     = 0;
    lst_req_id        = '0;
    lst_rsp_ready     = 1;
    dep_credit        = 0;
    arr_valid         = 0;
    arr_data          = '0;
    ahb_hwdata        = '0;
    ahb_idle();
    arr_enable        = 1;
    dep_drain_min     = 0;
    dep_drain_max     = 0;
    lst_stall_percent = 0;
    lanes             = 4;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #(1.3 * core_period);
    case (test_name)
      "workload": run_workload();
      "incell":   run_incell();
      "moves":    run_moves();
      "hazards":  run_hazards();
      "lists":    run_lists();
      "router":   run_router();
      "resets":   run_resets();
      "crossing": run_crossing();
      "ahb":      run_ahb();
      "mbist":    run_mbist();
      "shift_power": run_shift_power();
      "h6":       run_h6();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    real limit;
    #1;
    limit = watchdog_ns;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL watchdog expired at %0.0f ns in %s", $realtime, test_name);
    $finish;
  end

endmodule
