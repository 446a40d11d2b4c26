// =============================================================================
// nsu_mbist.sv : March C- sequencer for all eleven macros
// =============================================================================
module nsu_mbist (
  input  logic              clk,
  input  logic              rst,
  input  logic              mbist_run,
  // macro inputs
  output logic              bist_ce,
  output logic              bist_pos_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_value,
  // macro outputs
  input  logic [3:0][63:0]  pos_rdata,
  input  logic [1:0][63:0]  link_rdata,
  input  logic [31:0]       head_rdata,
  input  logic [3:0][127:0] list_rdata,
  // results
  output logic [10:0]       fail_bits,
  output logic              mbist_done,
  output logic              mbist_fail
);

  // Read data is compared in slices of this many bits next to each macro, so
  // that only one bit per slice travels to the fail registers.
  localparam int Slice      = 16;
  localparam int PosSlices  = 64 / Slice;
  localparam int LinkSlices = 64 / Slice;
  localparam int HeadSlices = 32 / Slice;
  localparam int ListSlices = 128 / Slice;

  logic       started;
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  logic       paired;
  logic       down;
  logic       op_read;
  logic       read_expect;
  logic       write_value;
  logic       last_address;
  logic       last_op;

  logic       check_1;
  logic       pos_check_1;
  logic       expect_1;
  logic       last_1;
  logic       last_2;

  logic [3:0][PosSlices-1:0]  pos_mismatch_next;
  logic [1:0][LinkSlices-1:0] link_mismatch_next;
  logic [HeadSlices-1:0]      head_mismatch_next;
  logic [3:0][ListSlices-1:0] list_mismatch_next;
  logic [3:0][PosSlices-1:0]  pos_mismatch;
  logic [1:0][LinkSlices-1:0] link_mismatch;
  logic [HeadSlices-1:0]      head_mismatch;
  logic [3:0][ListSlices-1:0] list_mismatch;
  logic [10:0]                fail_next;

  // ---- March element decode ----------------------------------------------------
  // M0 w0, M1 r0 w1, M2 r1 w0, M3 r0 w1 down, M4 r1 w0 down, M5 r0
  assign paired       = (element != 3'd0) & (element != 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign op_read      = (element == 3'd5) | (paired & ~second);
  assign read_expect  = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign last_address = down ? (address == 8'h00) : (address == 8'hFF);
  assign last_op      = (element == 3'd5) & last_address;

  // ---- Sequencer ---------------------------------------------------------------
  // Runs once per core reset, starting on the first cycle with mbist_run high.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'h00;
      second  <= 1'b0;
    end else if (!running) begin
      if (mbist_run & ~started) begin
        started <= 1'b1;
        running <= 1'b1;
      end
    end else if (paired & ~second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end else if (last_op) begin
        running <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
      end
    end
  end

  // ---- Macro inputs ------------------------------------------------------------
  assign bist_ce     = running;
  assign bist_pos_ce = running & ~address[7];
  assign bist_we     = ~op_read;
  assign bist_addr   = address;
  assign bist_value  = op_read ? read_expect : write_value;

  // ---- Read pipeline -----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      check_1     <= 1'b0;
      pos_check_1 <= 1'b0;
      expect_1    <= 1'b0;
      last_1      <= 1'b0;
      last_2      <= 1'b0;
    end else begin
      check_1     <= running & op_read;
      pos_check_1 <= running & op_read & ~address[7];
      expect_1    <= read_expect;
      last_1      <= running & last_op;
      last_2      <= last_1;
    end
  end

  // ---- Slice compare -----------------------------------------------------------
  // Every data bit of a read is expected to equal expect_1.
  for (genvar m = 0; m < 4; m++) begin : g_pos_slice
    for (genvar k = 0; k < PosSlices; k++) begin : g_slice
      assign pos_mismatch_next[m][k] = pos_check_1 & (expect_1 ? ~&pos_rdata[m][k*Slice +: Slice]
                                                                :  |pos_rdata[m][k*Slice +: Slice]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_link_slice
    for (genvar k = 0; k < LinkSlices; k++) begin : g_slice
      assign link_mismatch_next[m][k] = check_1 & (expect_1 ? ~&link_rdata[m][k*Slice +: Slice]
                                                             :  |link_rdata[m][k*Slice +: Slice]);
    end
  end

  for (genvar k = 0; k < HeadSlices; k++) begin : g_head_slice
    assign head_mismatch_next[k] = check_1 & (expect_1 ? ~&head_rdata[k*Slice +: Slice]
                                                        :  |head_rdata[k*Slice +: Slice]);
  end

  for (genvar m = 0; m < 4; m++) begin : g_list_slice
    for (genvar k = 0; k < ListSlices; k++) begin : g_slice
      assign list_mismatch_next[m][k] = check_1 & (expect_1 ? ~&list_rdata[m][k*Slice +: Slice]
                                                             :  |list_rdata[m][k*Slice +: Slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_mismatch  <= '0;
      link_mismatch <= '0;
      head_mismatch <= '0;
      list_mismatch <= '0;
    end else begin
      pos_mismatch  <= pos_mismatch_next;
      link_mismatch <= link_mismatch_next;
      head_mismatch <= head_mismatch_next;
      list_mismatch <= list_mismatch_next;
    end
  end

  // ---- Fail bits ---------------------------------------------------------------
  // P0..P3, L0, L1, H, Q0..Q3
  for (genvar m = 0; m < 4; m++) begin : g_pos_fail
    assign fail_next[m] = fail_bits[m] | (|pos_mismatch[m]);
  end
  for (genvar m = 0; m < 2; m++) begin : g_link_fail
    assign fail_next[4 + m] = fail_bits[4 + m] | (|link_mismatch[m]);
  end
  assign fail_next[6] = fail_bits[6] | (|head_mismatch);
  for (genvar m = 0; m < 4; m++) begin : g_list_fail
    assign fail_next[7 + m] = fail_bits[7 + m] | (|list_mismatch[m]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_bits  <= '0;
      mbist_fail <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      fail_bits  <= fail_next;
      mbist_fail <= |fail_next;
      mbist_done <= mbist_done | last_2;
    end
  end

endmodule
