// Pixel-domain side of the settings handshake, the settings bank and the status events.
module fcs_regs_pixel (
  clk,
  rst_n,
  scan_en,
  request,
  frozen,
  settings,
  commit_start,
  commit_done,
  events,
  bank,
  commit_armed,
  acknowledge,
  copying,
  reload,
  event_toggles
);

  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"                // the width only
  /* verilator lint_on UNUSEDPARAM */

  input                      clk;
  input                      rst_n;
  input                      scan_en;
  input                      request;        // hclk toggle
  input                      frozen;         // hclk level
  input  [SETTINGS_BITS-1:0] settings;       // hclk registers, frozen while armed
  input                      commit_start;   // bank loads at the end of this cycle
  input                      commit_done;
  input  [3:0]               events;         // {eol_mismatch, extra_line, early_sof, frame_done}
  output [SETTINGS_BITS-1:0] bank;
  output                     commit_armed;
  output                     acknowledge;    // toggle to hclk
  output                     copying;        // level to hclk
  output                     reload;         // level to hclk
  output [3:0]               event_toggles;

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
  // The frame control starts a copy only while it sees armed, one cycle
  // late. The start counts even where frozen has fallen meanwhile, because
  // the bank and the input side load on it all the same. No copy is armed
  // again until every stage group has switched to the bank.
  reg armed_q;
  reg switching_q;                  // bank loaded, not every group switched yet
  reg copying_q;
  reg acknowledge_q;
  reg reload_q;

  wire done = commit_done & (switching_q | commit_start);

  always @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      switching_q   <= 1'b0;
      copying_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      reload_q      <= 1'b1;
    end else begin
      armed_q       <= (request_sync ^ acknowledge_q) & frozen_sync & ~switching_q & ~commit_start;
      switching_q   <= (switching_q | commit_start) & ~done;
      copying_q     <= commit_start;
      acknowledge_q <= acknowledge_q ^ commit_start;
      reload_q      <= reload_q & ~commit_start;
    end
  end

  assign commit_armed = armed_q;
  assign acknowledge = acknowledge_q;
  assign copying = copying_q;
  assign reload = reload_q;

  // SETTINGS BANK
  // The bank loads at the edge that ends the start cycle, whether or not
  // the pipeline advances, so the fabric side never waits for a frame.
  wire                     bank_clk;
  reg  [SETTINGS_BITS-1:0] bank_q;

  fcs_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (commit_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always @(posedge bank_clk)
    bank_q <= {SETTINGS_BITS{rst_n}} & settings;

  assign bank = bank_q;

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
