// Pixel-domain side of the settings handshake and the status events.
module fcs_regs_pixel (
  input        clk,
  input        rst_n,
  input        request,              // hclk toggle
  input        frozen,               // hclk level
  input        commit_start,
  input        commit_done,
  input  [3:0] events,               // {eol_mismatch, extra_line, early_sof, frame_done}
  output       commit_armed,
  output       acknowledge,          // toggle to hclk
  output       copying,              // level to hclk
  output       reload,               // level to hclk
  output [3:0] event_toggles
);

  // SYNCHRONIZERS
  wire request_sync;
  wire frozen_sync;

  fcs_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  fcs_sync #(.WIDTH(1)) u_sync_frozen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frozen),
    .q     (frozen_sync)
  );

  // COPY HANDSHAKE
  // A copy is armed while the request differs from the acknowledge and the
  // fabric side confirms that the settings are frozen. The reset value of
  // the acknowledge is a constant and reload asks for a copy, so the fabric
  // side answers with a request toggle whatever state it was left in.
  reg armed_q;
  reg copying_q;
  reg acknowledge_q;
  reg reload_q;

  wire start = commit_start & armed_q;
  wire done = commit_done & (copying_q | start);

  always @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      copying_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      reload_q      <= 1'b1;
    end else begin
      armed_q       <= (request_sync ^ acknowledge_q) & frozen_sync & ~copying_q & ~start;
      copying_q     <= (copying_q | start) & ~done;
      acknowledge_q <= acknowledge_q ^ done;
      reload_q      <= reload_q & ~start;
    end
  end

  assign commit_armed = armed_q;
  assign acknowledge = acknowledge_q;
  assign copying = copying_q;
  assign reload = reload_q;

  // EVENT TOGGLES
  // Toggles flip only in every fourth cycle, so each value lasts longer
  // than an hclk period at both clock ratios. Events in between wait.
  reg [1:0] slot_q;
  reg [3:0] event_pending_q;
  reg [3:0] event_toggle_q;

  wire [3:0] event_waiting = event_pending_q | events;
  wire [3:0] event_send = event_waiting & {4{slot_q == 2'd0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_q          <= 2'd0;
      event_pending_q <= 4'd0;
      event_toggle_q  <= 4'd0;
    end else begin
      slot_q          <= slot_q + 2'd1;
      event_pending_q <= event_waiting & ~event_send;
      event_toggle_q  <= event_toggle_q ^ event_send;
    end
  end

  assign event_toggles = event_toggle_q;

endmodule
