// =============================================================================
// nsu_ahb_regs.sv : AHB-Lite slave and fabric register file
// =============================================================================
module nsu_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  // configuration
  output logic [4:0]  cell_shift,
  output logic [19:0] lo_x,
  output logic [19:0] lo_y,
  output logic [19:0] lo_z,
  output logic [19:0] hi_x,
  output logic [19:0] hi_y,
  output logic [19:0] hi_z,
  output logic [31:0] drift_limit,
  output logic [31:0] list_radius,
  output logic        cfg_update,
  input  logic        cfg_pending,
  // status snapshot
  input  logic        snap_lst_stable,
  input  logic        snap_core_ready,
  input  logic        snap_mbist_done,
  input  logic [10:0] snap_mbist_fail,
  input  logic [9:0]  snap_particles,
  input  logic [15:0] snap_overflows,
  input  logic [15:0] snap_collisions,
  input  logic [31:0] snap_batches,
  input  logic [31:0] snap_centers,
  input  logic [31:0] snap_pair_tests,
  input  logic [31:0] snap_test_cycles,
  input  logic        snap_loaded,
  input  logic        snap_changed
);

  // ---- Register map ------------------------------------------------------------
  localparam logic [4:0] RegId         = 5'd0;
  localparam logic [4:0] RegStatus     = 5'd1;
  localparam logic [4:0] RegIrqStatus  = 5'd2;
  localparam logic [4:0] RegIrqEnable  = 5'd3;
  localparam logic [4:0] RegCellShift  = 5'd4;
  localparam logic [4:0] RegLoX        = 5'd5;
  localparam logic [4:0] RegLoY        = 5'd6;
  localparam logic [4:0] RegLoZ        = 5'd7;
  localparam logic [4:0] RegHiX        = 5'd8;
  localparam logic [4:0] RegHiY        = 5'd9;
  localparam logic [4:0] RegHiZ        = 5'd10;
  localparam logic [4:0] RegDrift      = 5'd11;
  localparam logic [4:0] RegRadius     = 5'd12;
  localparam logic [4:0] RegCaps       = 5'd13;
  localparam logic [4:0] RegParticles  = 5'd16;
  localparam logic [4:0] RegOverflows  = 5'd17;
  localparam logic [4:0] RegCollisions = 5'd18;
  localparam logic [4:0] RegBatches    = 5'd19;
  localparam logic [4:0] RegCenters    = 5'd20;
  localparam logic [4:0] RegPairTests  = 5'd21;
  localparam logic [4:0] RegTestCycles = 5'd22;
  localparam logic [4:0] RegMbistFail  = 5'd23;

  localparam logic [31:0] IdValue         = 32'h4E53_5501;
  localparam logic [4:0]  CellShiftReset  = 5'd14;
  localparam logic [19:0] HiReset         = 20'hFFFFF;

  logic        transfer;
  logic        unused_htrans_seq;
  logic        bad_access;
  logic        mapped;
  logic [4:0]  index;
  logic        writable;

  logic        write_pending;
  logic [4:0]  write_index;
  logic [31:0] read_value;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  irq_event;
  logic [15:0] overflows_seen;
  logic [15:0] collisions_seen;
  logic        snap_valid;

  logic [4:0]  cell_shift_next;
  logic [19:0] lo_x_next;
  logic [19:0] lo_y_next;
  logic [19:0] lo_z_next;
  logic [19:0] hi_x_next;
  logic [19:0] hi_y_next;
  logic [19:0] hi_z_next;
  logic [31:0] drift_limit_next;
  logic [31:0] list_radius_next;

  // ---- Address phase -----------------------------------------------------------
  // NONSEQ and SEQ are served alike
  assign transfer          = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign unused_htrans_seq = ahb_htrans[0];
  assign bad_access        = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign mapped            = (ahb_haddr[11:7] == 5'd0);
  assign index             = ahb_haddr[6:2];
  assign writable          = mapped & (index >= RegIrqStatus) & (index <= RegRadius);

  // ---- Response ----------------------------------------------------------------
  // An ERROR takes two cycles, the first with hreadyout low.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (transfer & bad_access) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // ---- Write data phase --------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_index   <= 5'd0;
    end else begin
      write_pending <= transfer & ~bad_access & ahb_hwrite & writable;
      write_index   <= index;
    end
  end

  assign cfg_update = write_pending & (write_index >= RegCellShift) & (write_index <= RegRadius);

  // ---- Next register values ----------------------------------------------------
  // Reads take these, so that a read right behind a write returns the new value.
  always_comb begin
    cell_shift_next  = cell_shift;
    lo_x_next        = lo_x;
    lo_y_next        = lo_y;
    lo_z_next        = lo_z;
    hi_x_next        = hi_x;
    hi_y_next        = hi_y;
    hi_z_next        = hi_z;
    drift_limit_next = drift_limit;
    list_radius_next = list_radius;
    irq_enable_next  = irq_enable;
    irq_status_next  = irq_status | irq_event;

    if (write_pending) begin
      case (write_index)
        RegIrqStatus: irq_status_next  = (irq_status & ~ahb_hwdata[1:0]) | irq_event;
        RegIrqEnable: irq_enable_next  = ahb_hwdata[1:0];
        RegCellShift: cell_shift_next  = ahb_hwdata[4:0];
        RegLoX:       lo_x_next        = ahb_hwdata[19:0];
        RegLoY:       lo_y_next        = ahb_hwdata[19:0];
        RegLoZ:       lo_z_next        = ahb_hwdata[19:0];
        RegHiX:       hi_x_next        = ahb_hwdata[19:0];
        RegHiY:       hi_y_next        = ahb_hwdata[19:0];
        RegHiZ:       hi_z_next        = ahb_hwdata[19:0];
        RegDrift:     drift_limit_next = ahb_hwdata;
        RegRadius:    list_radius_next = ahb_hwdata;
        default:      ;
      endcase
    end
  end

  // ---- Configuration and interrupt registers -----------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_shift  <= CellShiftReset;
      lo_x        <= '0;
      lo_y        <= '0;
      lo_z        <= '0;
      hi_x        <= HiReset;
      hi_y        <= HiReset;
      hi_z        <= HiReset;
      drift_limit <= '0;
      list_radius <= '0;
      irq_status  <= '0;
      irq_enable  <= '0;
      irq         <= 1'b0;
    end else begin
      cell_shift  <= cell_shift_next;
      lo_x        <= lo_x_next;
      lo_y        <= lo_y_next;
      lo_z        <= lo_z_next;
      hi_x        <= hi_x_next;
      hi_y        <= hi_y_next;
      hi_z        <= hi_z_next;
      drift_limit <= drift_limit_next;
      list_radius <= list_radius_next;
      irq_status  <= irq_status_next;
      irq_enable  <= irq_enable_next;
      irq         <= |(irq_status & irq_enable);
    end
  end

  // ---- Counter events ----------------------------------------------------------
  // Only a rise counts, because a core reset returns the counters to zero. The
  // first snapshot after a fabric reset only sets the reference values.
  assign irq_event[0] = snap_changed & snap_valid & (snap_overflows > overflows_seen);
  assign irq_event[1] = snap_changed & snap_valid & (snap_collisions > collisions_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      overflows_seen  <= '0;
      collisions_seen <= '0;
      snap_valid      <= 1'b0;
    end else begin
      if (snap_changed) begin
        overflows_seen  <= snap_overflows;
        collisions_seen <= snap_collisions;
      end
      snap_valid <= snap_loaded;
    end
  end

  // ---- Read data ---------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (index)
        RegId:         read_value = IdValue;
        RegStatus:     read_value = {27'd0, |snap_mbist_fail, snap_mbist_done, cfg_pending | cfg_update,
                                     snap_core_ready, snap_lst_stable};
        RegIrqStatus:  read_value = {30'd0, irq_status_next};
        RegIrqEnable:  read_value = {30'd0, irq_enable_next};
        RegCellShift:  read_value = {27'd0, cell_shift_next};
        RegLoX:        read_value = {12'd0, lo_x_next};
        RegLoY:        read_value = {12'd0, lo_y_next};
        RegLoZ:        read_value = {12'd0, lo_z_next};
        RegHiX:        read_value = {12'd0, hi_x_next};
        RegHiY:        read_value = {12'd0, hi_y_next};
        RegHiZ:        read_value = {12'd0, hi_z_next};
        RegDrift:      read_value = drift_limit_next;
        RegRadius:     read_value = list_radius_next;
        RegCaps:       read_value = 32'(LANES);
        RegParticles:  read_value = {22'd0, snap_particles};
        RegOverflows:  read_value = {16'd0, snap_overflows};
        RegCollisions: read_value = {16'd0, snap_collisions};
        RegBatches:    read_value = snap_batches;
        RegCenters:    read_value = snap_centers;
        RegPairTests:  read_value = snap_pair_tests;
        RegTestCycles: read_value = snap_test_cycles;
        RegMbistFail:  read_value = {21'd0, snap_mbist_fail};
        default:       read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if (transfer & ~bad_access & ~ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
