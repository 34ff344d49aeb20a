// False-color and moire suppression unit of the ISP, top level.
module fcs #(
  parameter NUM_DIRECTIONS = 2          // 2 to 8
) (
  input         pix_clk,
  input         pix_rst_n,
  input         in_valid,
  output        in_ready,
  input  [11:0] in_raw,
  input  [11:0] in_y,
  input  [11:0] in_cb,
  input  [11:0] in_cr,
  input         in_sof,
  input         in_eol,
  input  [1:0]  in_edge,
  output        out_valid,
  input         out_ready,
  output [11:0] out_y,
  output [11:0] out_cb,
  output [11:0] out_cr,
  output        out_sof,
  output        out_eol,
  output [1:0]  out_edge,
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [7:0]  haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,
  output        irq,
  input         scan_en,
  input         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0] scan_in,                // taken by the chains stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0] scan_out
);

  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"                // the whole layout, some fields used
  /* verilator lint_on UNUSEDPARAM */

  // RESET
  wire rst_n;

  fcs_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // REGISTERS
  wire [SETTINGS_BITS-1:0] settings;       // hclk registers, for the input side
  wire [SETTINGS_BITS-1:0] settings_bank;  // pixel-domain copy, for the stage groups
  wire commit_armed;
  wire commit_start;
  wire commit_done;
  wire copy_all;
  wire busy;
  wire event_frame_done;
  wire event_early_sof;
  wire event_extra_line;
  wire event_eol_mismatch;

  fcs_regs #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .pix_clk            (pix_clk),
    .pix_rst_n          (rst_n),
    .scan_en            (scan_en),
    .settings           (settings),
    .settings_bank      (settings_bank),
    .commit_armed       (commit_armed),
    .commit_start       (commit_start),
    .commit_done        (commit_done),
    .event_frame_done   (event_frame_done),
    .event_early_sof    (event_early_sof),
    .event_extra_line   (event_extra_line),
    .event_eol_mismatch (event_eol_mismatch),
    .busy               (busy)
  );

  // FRAME CONTROL
  wire        advance;
  wire        advance_next;
  wire        pixel_taken;
  wire        stage_write;
  wire        stage_fill;
  wire        stage_buffer;
  wire [47:0] stage_pixel;
  wire        column_shift;
  wire        column_fill;
  wire        column_odd;
  wire        column_buffer;
  wire [47:0] column_pixel;
  wire        sram_read;
  wire        sram_write;
  wire [8:0]  sram_address;
  wire        result_valid;
  wire        result_switch;
  wire        result_sof;
  wire        result_eol;
  wire [1:0]  result_edge;
  wire        result_last;
  wire        result_row_odd;
  wire        result_column_odd;
  wire [1:0]  result_top;
  wire [1:0]  result_bottom;
  wire        result_near;
  wire [1:0]  result_left;
  wire [1:0]  result_right;

  fcs_frame u_frame (
    .clk                (pix_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .advance_next       (advance_next),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_raw             (in_raw),
    .in_y               (in_y),
    .in_cb              (in_cb),
    .in_cr              (in_cr),
    .in_sof             (in_sof),
    .in_eol             (in_eol),
    .in_edge            (in_edge),
    .settings           (settings),
    .commit_armed       (commit_armed),
    .commit_start       (commit_start),
    .copy_all           (copy_all),
    .pixel_taken        (pixel_taken),
    .busy               (busy),
    .event_early_sof    (event_early_sof),
    .event_extra_line   (event_extra_line),
    .event_eol_mismatch (event_eol_mismatch),
    .stage_write        (stage_write),
    .stage_fill         (stage_fill),
    .stage_buffer       (stage_buffer),
    .stage_pixel        (stage_pixel),
    .column_shift       (column_shift),
    .column_fill        (column_fill),
    .column_odd         (column_odd),
    .column_buffer      (column_buffer),
    .column_pixel       (column_pixel),
    .sram_read          (sram_read),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .result_valid       (result_valid),
    .result_switch      (result_switch),
    .result_sof         (result_sof),
    .result_eol         (result_eol),
    .result_edge        (result_edge),
    .result_last        (result_last),
    .result_row_odd     (result_row_odd),
    .result_column_odd  (result_column_odd),
    .result_top         (result_top),
    .result_bottom      (result_bottom),
    .result_near        (result_near),
    .result_left        (result_left),
    .result_right       (result_right)
  );

  // LINE BUFFER
  wire [239:0] column;

  fcs_linebuf u_linebuf (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .stage_write   (stage_write),
    .stage_fill    (stage_fill),
    .stage_buffer  (stage_buffer),
    .stage_pixel   (stage_pixel),
    .column_fill   (column_fill),
    .column_odd    (column_odd),
    .column_buffer (column_buffer),
    .column_pixel  (column_pixel),
    .sram_read     (sram_read),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .column        (column)
  );

  // WINDOW
  wire [1199:0] operand;
  wire [1:0]    operand_phase;
  wire          operand_valid;
  wire          operand_switch;
  wire          operand_sof;
  wire          operand_eol;
  wire [1:0]    operand_edge;
  wire          operand_last;

  fcs_window u_window (
    .clk               (pix_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .settings          (settings_bank),
    .copy_all          (copy_all),
    .column_shift      (column_shift),
    .column            (column),
    .result_valid      (result_valid),
    .result_switch     (result_switch),
    .result_sof        (result_sof),
    .result_eol        (result_eol),
    .result_edge       (result_edge),
    .result_last       (result_last),
    .result_row_odd    (result_row_odd),
    .result_column_odd (result_column_odd),
    .result_top        (result_top),
    .result_bottom     (result_bottom),
    .result_near       (result_near),
    .result_left       (result_left),
    .result_right      (result_right),
    .operand           (operand),
    .operand_phase     (operand_phase),
    .operand_valid     (operand_valid),
    .operand_switch    (operand_switch),
    .operand_sof       (operand_sof),
    .operand_eol       (operand_eol),
    .operand_edge      (operand_edge),
    .operand_last      (operand_last)
  );

  // DETECTORS
  wire [14*NUM_DIRECTIONS-1:0] grad;
  wire [16*NUM_DIRECTIONS-1:0] score;

  genvar d;

  generate
    for (d = 0; d < NUM_DIRECTIONS; d = d + 1) begin : gen_direction
      fcs_detector #(
        .DIRECTION (d)
      ) u_detector (
        .clk            (pix_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (advance),
        .operand        (operand),
        .operand_phase  (operand_phase),
        .operand_switch (operand_switch),
        .settings       (settings_bank),
        .copy_all       (copy_all),
        .grad           (grad[14*d +: 14]),
        .score          (score[16*d +: 16])
      );
    end
  endgenerate

  // CHROMA MEASURE
  wire [14:0] chroma;

  fcs_chroma u_chroma (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .advance (advance),
    .operand (operand),
    .chroma  (chroma)
  );

  // DELAY LINE
  wire        score_switch;
  wire [11:0] orig_cb;
  wire [11:0] orig_cr;
  wire        pipe_valid;
  wire        pipe_switch;
  wire        pipe_sof;
  wire        pipe_eol;
  wire [1:0]  pipe_edge;
  wire        pipe_last;
  wire [11:0] pipe_y;

  fcs_delay u_delay (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (operand_valid),
    .in_switch    (operand_switch),
    .in_sof       (operand_sof),
    .in_eol       (operand_eol),
    .in_edge      (operand_edge),
    .in_last      (operand_last),
    .in_y         (operand[48*12+24 +: 12]),
    .in_cb        (operand[48*12+12 +: 12]),
    .in_cr        (operand[48*12 +: 12]),
    .score_switch (score_switch),
    .orig_cb      (orig_cb),
    .orig_cr      (orig_cr),
    .out_valid    (pipe_valid),
    .out_switch   (pipe_switch),
    .out_sof      (pipe_sof),
    .out_eol      (pipe_eol),
    .out_edge     (pipe_edge),
    .out_last     (pipe_last),
    .out_y        (pipe_y)
  );

  // CONFIDENCE
  wire [5:0] alpha;

  fcs_confidence #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_confidence (
    .clk       (pix_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .score     (score),
    .chroma    (chroma),
    .in_switch (score_switch),
    .settings  (settings_bank),
    .copy_all  (copy_all),
    .alpha     (alpha)
  );

  // REPLACEMENT
  wire [11:0] new_cb;
  wire [11:0] new_cr;

  fcs_replace #(
    .NUM_DIRECTIONS (NUM_DIRECTIONS)
  ) u_replace (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .operand        (operand),
    .operand_switch (operand_switch),
    .grad           (grad),
    .settings       (settings_bank),
    .copy_all       (copy_all),
    .new_cb         (new_cb),
    .new_cr         (new_cr)
  );

  // BLEND
  wire [11:0] pipe_cb;
  wire [11:0] pipe_cr;

  fcs_blend u_blend (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .advance (advance),
    .alpha   (alpha),
    .new_cb  (new_cb),
    .new_cr  (new_cr),
    .orig_cb (orig_cb),
    .orig_cr (orig_cr),
    .out_cb  (pipe_cb),
    .out_cr  (pipe_cr)
  );

  // OUTPUT
  fcs_output u_output (
    .clk              (pix_clk),
    .rst_n            (rst_n),
    .pipe_valid       (pipe_valid),
    .pipe_switch      (pipe_switch),
    .pipe_sof         (pipe_sof),
    .pipe_eol         (pipe_eol),
    .pipe_edge        (pipe_edge),
    .pipe_last        (pipe_last),
    .pipe_y           (pipe_y),
    .pipe_cb          (pipe_cb),
    .pipe_cr          (pipe_cr),
    .copy_all         (copy_all),
    .out_ready        (out_ready),
    .out_valid        (out_valid),
    .out_y            (out_y),
    .out_cb           (out_cb),
    .out_cr           (out_cr),
    .out_sof          (out_sof),
    .out_eol          (out_eol),
    .out_edge         (out_edge),
    .advance          (advance),
    .advance_next     (advance_next),
    .pixel_taken      (pixel_taken),
    .commit_done      (commit_done),
    .event_frame_done (event_frame_done)
  );

  // SCAN
  // The chains are stitched after placement. Until then each chain tail
  // is tied low, and scan_out stays constant outside shift.
  wire [15:0] chain_tail = 16'd0;

  assign scan_out = {16{scan_en}} & chain_tail;

endmodule
