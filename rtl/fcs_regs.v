// AHB-Lite register block, settings handshake and status of fcs.
module fcs_regs #(
  parameter NUM_DIRECTIONS = 4
) (
  hclk,
  hresetn,
  hsel,
  haddr,
  htrans,
  hwrite,
  hsize,
  hwdata,
  hready,
  hrdata,
  hreadyout,
  hresp,
  irq,
  pix_clk,
  pix_rst_n,
  scan_en,
  settings,
  settings_bank,
  commit_armed,
  commit_start,
  commit_done,
  event_frame_done,
  event_early_sof,
  event_extra_line,
  event_eol_mismatch,
  busy
);

  `include "fcs_settings.vh"

  input                      hclk;
  input                      hresetn;
  input                      hsel;
  input  [7:0]               haddr;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]               htrans;         // IDLE and BUSY alike get OKAY
  input                      hwrite;
  input  [2:0]               hsize;
  input  [31:0]              hwdata;         // fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input                      hready;
  output [31:0]              hrdata;
  output                     hreadyout;
  output                     hresp;
  output                     irq;
  input                      pix_clk;
  input                      pix_rst_n;      // already synchronized
  input                      scan_en;
  output [SETTINGS_BITS-1:0] settings;       // hclk registers
  output [SETTINGS_BITS-1:0] settings_bank;  // pixel-domain copy
  output                     commit_armed;
  input                      commit_start;
  input                      commit_done;
  input                      event_frame_done;
  input                      event_early_sof;
  input                      event_extra_line;
  input                      event_eol_mismatch;
  input                      busy;

  // WORD ADDRESSES
  localparam [5:0] WORD_ID           = 6'h00;
  localparam [5:0] WORD_CTRL         = 6'h01;
  localparam [5:0] WORD_COMMIT       = 6'h02;
  localparam [5:0] WORD_STATUS       = 6'h03;
  localparam [5:0] WORD_IRQ_ENABLE   = 6'h04;
  localparam [5:0] WORD_IRQ_STATUS   = 6'h05;
  localparam [5:0] WORD_STRIPE_WIDTH = 6'h08;
  localparam [5:0] WORD_FRAME_HEIGHT = 6'h09;
  localparam [5:0] WORD_OVERRIDE     = 6'h0A;
  localparam [5:0] WORD_CHROMA_GAIN  = 6'h0C;
  localparam [5:0] WORD_SELECT_RATIO = 6'h0D;
  localparam [5:0] WORD_DISP_FLOOR   = 6'h0E;
  localparam [5:0] WORD_VAR_FLOOR    = 6'h0F;
  localparam [5:0] WORD_DIR_GAIN     = 6'h10;   // 8 words
  localparam [5:0] WORD_CURVE        = 6'h20;   // 16 words

  localparam [31:0] IDENTITY = {16'h0FC5, 8'h11, 8'd0} | NUM_DIRECTIONS;

  // CROSSINGS FROM THE PIXEL DOMAIN
  // These synchronizers keep running through a fabric reset, so the
  // restart below reads the pixel side's present state.
  wire       acknowledge;
  wire       copying;
  wire       reload;
  wire [3:0] event_toggles;
  wire       acknowledge_sync;
  wire       copying_sync;
  wire       reload_sync;
  wire       busy_sync;
  wire [3:0] event_sync;

  fcs_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  fcs_sync #(.WIDTH(1)) u_sync_copying (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (copying),
    .q     (copying_sync)
  );

  fcs_sync #(.WIDTH(1)) u_sync_reload (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reload),
    .q     (reload_sync)
  );

  fcs_sync #(.WIDTH(1)) u_sync_busy (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (busy),
    .q     (busy_sync)
  );

  fcs_sync #(.WIDTH(4)) u_sync_events (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (event_toggles),
    .q     (event_sync)
  );

  // PIXEL SIDE
  reg request_q;
  reg frozen_q;

  fcs_regs_pixel u_pixel (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n),
    .scan_en       (scan_en),
    .request       (request_q),
    .frozen        (frozen_q),
    .settings      (settings),
    .commit_start  (commit_start),
    .commit_done   (commit_done),
    .events        ({event_eol_mismatch, event_extra_line, event_early_sof, event_frame_done}),
    .bank          (settings_bank),
    .commit_armed  (commit_armed),
    .acknowledge   (acknowledge),
    .copying       (copying),
    .reload        (reload),
    .event_toggles (event_toggles)
  );

  // AHB ADDRESS PHASE
  reg        write_q;                // accepted write in its data phase
  reg        write_setting_q;        // the same, to a setting or COMMIT
  reg        error_first_q;
  reg        error_second_q;
  reg        hreadyout_q;
  reg        hresp_q;
  reg  [5:0] addr_q;
  reg        hold_q;
  reg        pending_last_q;
  reg        copying_last_q;
  reg        commit_open_q;          // COMMIT taken, its copy not seen yet

  wire [5:0] word = haddr[7:2];
  wire       transfer = hsel & hready & htrans[1];

  wire word_dir_gain = (word[5:3] == 3'b010);
  wire word_curve = (word[5:4] == 2'b10);
  wire word_setting = (word == WORD_CTRL)
                    | (word == WORD_STRIPE_WIDTH)
                    | (word == WORD_FRAME_HEIGHT)
                    | (word == WORD_OVERRIDE)
                    | (word[5:2] == 4'b0011)
                    | word_dir_gain
                    | word_curve;
  wire word_mapped = word_setting
                   | (word == WORD_ID)
                   | (word == WORD_COMMIT)
                   | (word == WORD_STATUS)
                   | (word == WORD_IRQ_ENABLE)
                   | (word == WORD_IRQ_STATUS);
  wire word_frozen = word_setting | (word == WORD_COMMIT);

  wire pending = request_q ^ acknowledge_sync;

  // A pixel reset clears the acknowledge, which can end pending before the
  // reload has crossed on its own synchronizer. A COMMIT therefore stays
  // open until pending has been low for two cycles without a reload, so the
  // copy that follows the reset still counts as its own.
  wire committing = pending | commit_open_q;

  // The settings and the request stay as they are after a fabric reset
  // until the pixel side shows no copy in progress for two cycles. By then
  // the acknowledge, launched with the rise of copying, has arrived too.
  wire restart = hold_q & hresetn & ~copying_sync & ~copying_last_q;
  wire write_landing = write_q & hresetn;
  wire commit_landing = write_landing & (addr_q == WORD_COMMIT) & hwdata[0];

  // Answer to the pixel side's reload after two cycles without pending, so
  // a reload level still falling after a copy is not answered twice
  wire answer = reload_sync & ~pending & ~pending_last_q;

  // A setting write whose address phase meets the data phase of a COMMIT
  // is refused as well. One that meets the restart after a fabric reset is
  // taken, since its data phase comes after the reset values are loaded.
  wire refused = hwrite & word_frozen & (((committing | hold_q) & ~restart) | commit_landing);
  wire error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~word_mapped | refused;

  always @(posedge hclk) begin
    if (!hresetn) begin
      write_q         <= 1'b0;
      write_setting_q <= 1'b0;
      error_first_q   <= 1'b0;
      error_second_q  <= 1'b0;
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
    end else begin
      write_q         <= transfer & hwrite & ~error;
      write_setting_q <= transfer & hwrite & ~error & word_frozen;
      error_first_q   <= transfer & error;
      error_second_q  <= error_first_q;
      hreadyout_q     <= ~(transfer & error);
      hresp_q         <= (transfer & error) | error_first_q;
    end
  end

  always @(posedge hclk) begin
    if (transfer) begin
      addr_q <= word;
    end
  end

  // Two-cycle ERROR response from registers, so that no bus input reaches
  // hreadyout or hresp through logic. Both reset to OKAY.
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // FABRIC RESET HOLD
  always @(posedge hclk) begin
    if (!hresetn) begin
      hold_q <= 1'b1;
    end else if (restart) begin
      hold_q <= 1'b0;
    end
  end

  // pending_last_q stays high until the restart has loaded the request, so
  // no reload is answered from a request that is not known yet
  always @(posedge hclk) begin
    if (!hresetn | hold_q) begin
      pending_last_q <= 1'b1;
    end else begin
      pending_last_q <= pending;
    end
  end

  always @(posedge hclk) begin
    copying_last_q <= copying_sync;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      commit_open_q <= 1'b0;
    end else begin
      commit_open_q <= commit_landing | (commit_open_q & (pending | pending_last_q | reload_sync));
    end
  end

  // REQUEST AND FROZEN
  // A COMMIT that lands while the pixel side's reset already made a request
  // pending is merged with it, since toggling would cancel both.
  always @(posedge hclk) begin
    if (restart) begin
      request_q <= acknowledge_sync;
    end else if ((commit_landing & ~pending) | answer) begin
      request_q <= ~request_q;
    end
  end

  // Frozen qualifies the settings for the pixel side. It rises one cycle
  // after the last accepted setting write has landed, and no setting write
  // lands while it is high.
  always @(posedge hclk) begin
    if (!hresetn) begin
      frozen_q <= 1'b0;
    end else begin
      frozen_q <= pending & ~hold_q & ~write_setting_q;
    end
  end

  // SETTINGS REGISTERS
  // Each word has its own clock gate, opened by a write to the word or by
  // the restart, which loads the reset values.
  wire [10:0] width_even = {hwdata[10:1], 1'b0};
  wire [10:0] width_clamped = (width_even < 11'd8) ? 11'd8 :
                              (width_even > 11'd1024) ? 11'd1024 : width_even;
  wire [12:0] height_clamped = (hwdata[12:0] < 13'd5) ? 13'd5 : hwdata[12:0];
  wire [5:0]  alpha_clamped = (hwdata[21:16] > 6'd32) ? 6'd32 : hwdata[21:16];
  wire [5:0]  override_clamped = (hwdata[5:0] > 6'd32) ? 6'd32 : hwdata[5:0];

  wire ctrl_clk;
  wire stripe_width_clk;
  wire frame_height_clk;
  wire override_clk;
  wire chroma_gain_clk;
  wire select_ratio_clk;
  wire disp_floor_clk;
  wire var_floor_clk;

  reg [5:0]  ctrl_q;
  reg [10:0] stripe_width_q;
  reg [12:0] frame_height_q;
  reg [6:0]  override_q;             // {ENABLE, ALPHA}
  reg [7:0]  chroma_gain_q;
  reg [7:0]  select_ratio_q;
  reg [15:0] disp_floor_q;
  reg [15:0] var_floor_q;

  fcs_clock_gate u_gate_ctrl (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_CTRL))),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  fcs_clock_gate u_gate_stripe_width (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_STRIPE_WIDTH))),
    .test_enable (scan_en),
    .gated_clk   (stripe_width_clk)
  );

  fcs_clock_gate u_gate_frame_height (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_FRAME_HEIGHT))),
    .test_enable (scan_en),
    .gated_clk   (frame_height_clk)
  );

  fcs_clock_gate u_gate_override (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_OVERRIDE))),
    .test_enable (scan_en),
    .gated_clk   (override_clk)
  );

  fcs_clock_gate u_gate_chroma_gain (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_CHROMA_GAIN))),
    .test_enable (scan_en),
    .gated_clk   (chroma_gain_clk)
  );

  fcs_clock_gate u_gate_select_ratio (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_SELECT_RATIO))),
    .test_enable (scan_en),
    .gated_clk   (select_ratio_clk)
  );

  fcs_clock_gate u_gate_disp_floor (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_DISP_FLOOR))),
    .test_enable (scan_en),
    .gated_clk   (disp_floor_clk)
  );

  fcs_clock_gate u_gate_var_floor (
    .clk         (hclk),
    .enable      (restart | (write_landing & (addr_q == WORD_VAR_FLOOR))),
    .test_enable (scan_en),
    .gated_clk   (var_floor_clk)
  );

  always @(posedge ctrl_clk) begin
    ctrl_q <= restart ? 6'd0 : hwdata[5:0];
  end

  always @(posedge stripe_width_clk) begin
    stripe_width_q <= restart ? 11'd1024 : width_clamped;
  end

  always @(posedge frame_height_clk) begin
    frame_height_q <= restart ? 13'd4320 : height_clamped;
  end

  always @(posedge override_clk) begin
    override_q <= restart ? 7'd0 : {hwdata[8], override_clamped};
  end

  always @(posedge chroma_gain_clk) begin
    chroma_gain_q <= restart ? 8'd64 : hwdata[7:0];
  end

  always @(posedge select_ratio_clk) begin
    select_ratio_q <= restart ? 8'd32 : hwdata[7:0];
  end

  always @(posedge disp_floor_clk) begin
    disp_floor_q <= restart ? 16'd64 : hwdata[15:0];
  end

  always @(posedge var_floor_clk) begin
    var_floor_q <= restart ? 16'd64 : hwdata[15:0];
  end

  // Direction gains, none stored past NUM_DIRECTIONS
  wire [63:0] dir_gain;
  wire [31:0] dir_gain_read [0:7];

  genvar direction;
  generate
    for (direction = 0; direction < 8; direction = direction + 1) begin : gen_dir_gain
      if (direction < NUM_DIRECTIONS) begin : gen_stored
        wire      gain_clk;
        reg [7:0] gain_q;

        fcs_clock_gate u_gate (
          .clk         (hclk),
          .enable      (restart | (write_landing & (addr_q == WORD_DIR_GAIN + direction))),
          .test_enable (scan_en),
          .gated_clk   (gain_clk)
        );

        always @(posedge gain_clk) begin
          gain_q <= restart ? 8'd64 : hwdata[7:0];
        end

        assign dir_gain[8*direction +: 8] = gain_q;
      end else begin : gen_absent
        assign dir_gain[8*direction +: 8] = 8'd0;
      end

      assign dir_gain_read[direction] = {24'd0, dir_gain[8*direction +: 8]};
    end
  endgenerate

  // Curve knots {shift, alpha, position}
  wire [16*SET_CURVE_ENTRY-1:0] curve;
  wire [31:0]                   curve_read [0:15];

  genvar knot;
  generate
    for (knot = 0; knot < 16; knot = knot + 1) begin : gen_curve
      localparam [15:0] RESET_POSITION = 1024 * knot;
      localparam [5:0]  RESET_ALPHA = (3 * knot > 32) ? 32 : 3 * knot;

      wire       knot_clk;
      reg [25:0] knot_q;

      fcs_clock_gate u_gate (
        .clk         (hclk),
        .enable      (restart | (write_landing & (addr_q == WORD_CURVE + knot))),
        .test_enable (scan_en),
        .gated_clk   (knot_clk)
      );

      always @(posedge knot_clk) begin
        knot_q <= restart ? {4'd10, RESET_ALPHA, RESET_POSITION} : {hwdata[27:24], alpha_clamped, hwdata[15:0]};
      end

      assign curve[SET_CURVE_ENTRY*knot +: SET_CURVE_ENTRY] = knot_q;
      assign curve_read[knot] = {4'd0, knot_q[25:22], 2'd0, knot_q[21:0]};
    end
  endgenerate

  // Settings word
  assign settings[SET_ENABLE]                = ctrl_q[0];
  assign settings[SET_BYPASS]                = ctrl_q[1];
  assign settings[SET_CFA_PHASE +: 2]        = ctrl_q[3:2];
  assign settings[SET_MODE +: 2]             = ctrl_q[5:4];
  assign settings[SET_STRIPE_WIDTH +: 11]    = stripe_width_q;
  assign settings[SET_FRAME_HEIGHT +: 13]    = frame_height_q;
  assign settings[SET_CHROMA_GAIN +: 8]      = chroma_gain_q;
  assign settings[SET_SELECT_RATIO +: 8]     = select_ratio_q;
  assign settings[SET_DISP_FLOOR +: 16]      = disp_floor_q;
  assign settings[SET_VAR_FLOOR +: 16]       = var_floor_q;
  assign settings[SET_DIR_GAIN +: 64]        = dir_gain;
  assign settings[SET_CURVE +: 16*SET_CURVE_ENTRY] = curve;
  assign settings[SET_OVERRIDE_ALPHA +: 6]   = override_q[5:0];
  assign settings[SET_OVERRIDE_ENABLE]       = override_q[6];

  // STATUS AND INTERRUPT
  // Event edges are taken one cycle late so that reload, launched with the
  // toggles' reset, masks them. No frame runs before the first copy.
  reg  [3:0]  event_delay_q;
  reg  [3:0]  event_seen_q;
  reg  [15:0] frame_count_q;
  reg  [2:0]  errors_q;              // {eol_mismatch, extra_line, early_sof}
  reg  [1:0]  irq_enable_q;
  reg  [1:0]  irq_status_q;          // {error, frame_done}

  always @(posedge hclk) begin
    event_delay_q <= event_sync;
    event_seen_q  <= event_delay_q;
  end

  wire [3:0] event_edge = (event_delay_q ^ event_seen_q) & {4{~reload_sync}};
  wire       frame_done = event_edge[0];
  wire [2:0] error_events = event_edge[3:1];

  wire [2:0] errors_clear = (write_landing & (addr_q == WORD_STATUS)) ? hwdata[26:24] : 3'd0;
  wire [1:0] irq_clear = (write_landing & (addr_q == WORD_IRQ_STATUS)) ? hwdata[1:0] : 2'd0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      frame_count_q <= 16'd0;
      errors_q      <= 3'd0;
      irq_enable_q  <= 2'd0;
      irq_status_q  <= 2'd0;
    end else begin
      frame_count_q <= frame_count_q + {15'd0, frame_done};
      errors_q      <= (errors_q & ~errors_clear) | error_events;
      irq_status_q  <= (irq_status_q & ~irq_clear) | {|error_events, frame_done};
      if (write_landing & (addr_q == WORD_IRQ_ENABLE)) begin
        irq_enable_q <= hwdata[1:0];
      end
    end
  end

  assign irq = |(irq_status_q & irq_enable_q);

  // AHB READ DATA
  // Read data come from the registers in the data phase, so a read right
  // after a write to the same word returns the new value.
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    case (addr_q)
      WORD_ID:           read_data = IDENTITY;
      WORD_CTRL:         read_data[5:0] = ctrl_q;
      WORD_COMMIT:       read_data[0] = committing | hold_q;
      WORD_STATUS:       read_data = {5'd0, errors_q, 7'd0, busy_sync, frame_count_q};
      WORD_IRQ_ENABLE:   read_data[1:0] = irq_enable_q;
      WORD_IRQ_STATUS:   read_data[1:0] = irq_status_q;
      WORD_STRIPE_WIDTH: read_data[10:0] = stripe_width_q;
      WORD_FRAME_HEIGHT: read_data[12:0] = frame_height_q;
      WORD_OVERRIDE:     read_data[8:0] = {override_q[6], 2'd0, override_q[5:0]};
      WORD_CHROMA_GAIN:  read_data[7:0] = chroma_gain_q;
      WORD_SELECT_RATIO: read_data[7:0] = select_ratio_q;
      WORD_DISP_FLOOR:   read_data[15:0] = disp_floor_q;
      WORD_VAR_FLOOR:    read_data[15:0] = var_floor_q;
      default: begin
        if (addr_q[5:3] == 3'b010) begin
          read_data = dir_gain_read[addr_q[2:0]];
        end else if (addr_q[5:4] == 2'b10) begin
          read_data = curve_read[addr_q[3:0]];
        end
      end
    endcase
  end

  assign hrdata = read_data;

endmodule
