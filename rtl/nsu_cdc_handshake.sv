// =============================================================================
// nsu_cdc_handshake.sv : data bundle crossing with capture and commit
// =============================================================================
module nsu_cdc_handshake #(
  parameter int               WIDTH       = 8,
  parameter bit               HOLD        = 1'b0,
  parameter bit               RESEND      = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_update,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_pending,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_loaded,
  output logic             dst_changed
);

  // Both sides step through the same Gray sequence, so every handshake wire
  // changes alone and each bit can be synchronized on its own. Release is the
  // all-zero code, so that a synchronizer just out of reset reads Release and
  // never a false Idle.
  localparam logic [1:0] Idle    = 2'b01;
  localparam logic [1:0] Request = 2'b11;
  localparam logic [1:0] Commit  = 2'b10;
  localparam logic [1:0] Release = 2'b00;

  logic [1:0]       src_phase;
  logic [1:0]       src_reply;
  logic             src_empty;
  logic             pending;
  logic             start;
  logic             abort;
  logic [WIDTH-1:0] send_data;

  logic [1:0]       dst_phase;
  logic [1:0]       dst_request;
  logic             dst_empty;
  logic             capture;
  logic             commit;
  logic [WIDTH-1:0] staging;

  // ===========================================================================
  // Source side
  // ===========================================================================

  // ---- Start and pending -------------------------------------------------------
  // An update in the start cycle lands before the destination captures, so it
  // counts as sent. With RESEND, the destination's empty flag starts a
  // transfer after a destination reset without a new update.
  assign start = (src_phase == Idle) & (src_reply == Idle) & (pending | src_empty);

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending | src_update) & ~start;
    end
  end

  assign src_pending = pending | src_empty | (src_phase == Request) | (src_phase == Commit);

  // ---- Data held for the transfer ----------------------------------------------
  if (HOLD) begin : g_hold
    logic [WIDTH-1:0] hold;

    always_ff @(posedge src_clk) begin
      if (src_rst) begin
        hold <= '0;
      end else if (start) begin
        hold <= src_data;
      end
    end

    assign send_data = hold;
    assign abort     = 1'b0;
  end else begin : g_live
    logic disturbed;

    // Without a hold register the data must stay still until the destination
    // has captured it. An update in between aborts the transfer, and the
    // pending flag sends it again.
    always_ff @(posedge src_clk) begin
      if (src_rst) begin
        disturbed <= 1'b0;
      end else if (start) begin
        disturbed <= 1'b0;
      end else if (src_phase == Request) begin
        disturbed <= disturbed | src_update;
      end
    end

    assign send_data = src_data;
    assign abort     = disturbed;
  end

  // ---- Source sequence ---------------------------------------------------------
  // The destination leaves its reset in Release. A reply of Release in
  // Request or Commit, or of Idle in Commit, therefore means a destination
  // reset, and the sequence closes without a load. The empty flag then starts
  // it again.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_phase <= Idle;
    end else begin
      case (src_phase)
        Idle: begin
          if (start) begin
            src_phase <= Request;
          end
        end
        Request: begin
          if (src_reply == Request) begin
            src_phase <= abort ? Idle : Commit;
          end else if (src_reply == Release) begin
            src_phase <= Idle;
          end
        end
        Commit: begin
          if (src_reply != Request) begin
            src_phase <= Release;
          end
        end
        default: begin
          if ((src_reply == Release) || (src_reply == Idle)) begin
            src_phase <= Idle;
          end
        end
      endcase
    end
  end

  nsu_sync #(.WIDTH(2)) u_reply_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (dst_phase),
    .q   (src_reply)
  );

  if (RESEND) begin : g_resend
    nsu_sync #(.WIDTH(1)) u_empty_sync (
      .clk (src_clk),
      .rst (src_rst),
      .d   (dst_empty),
      .q   (src_empty)
    );
  end else begin : g_no_resend
    assign src_empty = 1'b0;
  end

  // ===========================================================================
  // Destination side
  // ===========================================================================

  nsu_sync #(.WIDTH(2)) u_request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_phase),
    .q   (dst_request)
  );

  // ---- Destination sequence ----------------------------------------------------
  // The data is captured once, from Idle, and loaded only on Commit. A source
  // reset drops the request without a commit, so a capture that the reset may
  // have spoiled is never loaded. The reset state is Release, so that after its
  // own reset the destination captures only a request that starts afresh.
  assign capture = (dst_request == Request) & (dst_phase == Idle);
  assign commit  = (dst_request == Commit) & (dst_phase == Request);

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_phase <= Release;
    end else begin
      case (dst_request)
        Idle: begin
          dst_phase <= Idle;
        end
        Request: begin
          if (dst_phase == Idle) begin
            dst_phase <= Request;
          end
        end
        Commit: begin
          if (dst_phase == Request) begin
            dst_phase <= Commit;
          end
        end
        default: begin
          if (dst_phase == Commit) begin
            dst_phase <= Release;
          end
        end
      endcase
    end
  end

  // ---- Staging and shadow registers --------------------------------------------
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      staging <= '0;
    end else if (capture) begin
      staging <= send_data;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_data    <= RESET_VALUE;
      dst_empty   <= 1'b1;
      dst_changed <= 1'b0;
    end else begin
      if (commit) begin
        dst_data  <= staging;
        dst_empty <= 1'b0;
      end
      dst_changed <= commit;
    end
  end

  assign dst_loaded = ~dst_empty;

endmodule
