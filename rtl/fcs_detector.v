// Aliasing detector for one direction: Y gradient, green disparity and colour-difference variance.
module fcs_detector (
  clk,
  rst_n,
  scan_en,
  advance,
  operand,
  operand_phase,
  operand_switch,
  settings,
  copy_all,
  grad,
  score
);

  parameter DIRECTION = 0;

  // Each unit reads only some of the shared fields.
  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"
  /* verilator lint_on UNUSEDPARAM */

  input                      clk;
  input                      rst_n;
  input                      scan_en;
  input                      advance;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1199:0]            operand;                // five taps are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  [1:0]               operand_phase;
  input                      operand_switch;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [SETTINGS_BITS-1:0] settings;               // two floors are read
  /* verilator lint_on UNUSEDSIGNAL */
  input                      copy_all;
  output [13:0]              grad;
  output [15:0]              score;

  // TAP TABLE

  function integer tap_row;
    input integer direction;
    input integer k;
    begin
      case (direction)
        0:       tap_row = 0;
        1:       tap_row = k - 2;
        2:       tap_row = k - 2;
        3:       tap_row = k - 2;
        4:       tap_row = (k == 0) ? -1 : (k == 4) ? 1 : 0;
        5:       tap_row = k - 2;
        6:       tap_row = k - 2;
        default: tap_row = (k == 0) ? 1 : (k == 4) ? -1 : 0;
      endcase
    end
  endfunction

  function integer tap_column;
    input integer direction;
    input integer k;
    begin
      case (direction)
        0:       tap_column = k - 2;
        1:       tap_column = 0;
        2:       tap_column = k - 2;
        3:       tap_column = 2 - k;
        4:       tap_column = k - 2;
        5:       tap_column = (k == 0) ? -1 : (k == 4) ? 1 : 0;
        6:       tap_column = (k == 0) ? 1 : (k == 4) ? -1 : 0;
        default: tap_column = k - 2;
      endcase
    end
  endfunction

  // Rows first to last - 1 of the symmetric square of an unsigned value.
  // Each cross product appears once, moved up one place, so the array has
  // half the partial products of a multiplier.
  function [29:0] square_rows;
    input [14:0] value;
    input integer first;
    input integer last;
    integer i;
    reg [29:0] total;
    begin
      total = 30'd0;
      for (i = first; i < last; i = i + 1)
        total = total + ({30{value[i]}} & ((({15'd0, value} >> (i + 1)) << (2 * i + 2)) | (30'd1 << (2 * i))));
      square_rows = total;
    end
  endfunction

  // PIPELINE CLOCK

  wire pipeline_clk;

  fcs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // SETTINGS COPY

  // Each floor is copied as the first pixel of a new frame enters the stage
  // whose logic reads it (3 and 5), so older pixels finish on the old value.
  reg [4:1] switch_q;             // operand_switch at stages 1 to 4

  always @(posedge clk)
    if (!rst_n)
      switch_q <= 4'd0;
    else if (advance)
      switch_q <= {switch_q[3:1], operand_switch};

  wire disparity_clk;
  wire variance_clk;

  fcs_clock_gate u_disparity_gate (
    .clk         (clk),
    .enable      (copy_all || (advance && switch_q[2]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (disparity_clk)
  );

  fcs_clock_gate u_variance_gate (
    .clk         (clk),
    .enable      (copy_all || (advance && switch_q[4]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (variance_clk)
  );

  reg [15:0] disparity_floor_q;
  reg [15:0] variance_floor_q;

  always @(posedge disparity_clk)
    disparity_floor_q <= {16{rst_n}} & settings[SET_DISP_FLOOR +: 16];

  always @(posedge variance_clk)
    variance_floor_q <= {16{rst_n}} & settings[SET_VAR_FLOOR +: 16];

  // STAGE 1: TAPS

  reg [119:0] operand_q;          // {raw, y} of taps 0 to 4
  reg [1:0]   phase_q;

  genvar k;
  generate
    for (k = 0; k < 5; k = k + 1) begin : gen_tap
      localparam integer POSITION = (tap_row(DIRECTION, k) + 2) * 5 + tap_column(DIRECTION, k) + 2;
      always @(posedge pipeline_clk)
        operand_q[24 * k +: 24] <= operand[48 * POSITION + 24 +: 24];
    end
  endgenerate

  always @(posedge pipeline_clk)
    phase_q <= operand_phase;

  // STAGE 2: DIFFERENCES AND GRADIENT

  wire [11:0] raw  [0:4];
  wire [11:0] luma [0:4];

  generate
    for (k = 0; k < 5; k = k + 1) begin : gen_field
      assign raw[k]  = operand_q[24 * k + 12 +: 12];
      assign luma[k] = operand_q[24 * k +: 12];
    end
  endgenerate

  // |a - b| is (d ^ s) + s for the difference d and its sign s; the sign
  // bits enter the sum as carries.
  wire [12:0] step_centre = {1'b0, luma[1]} - {1'b0, luma[3]};
  wire [12:0] step_left   = {1'b0, luma[0]} - {1'b0, luma[2]};
  wire [12:0] step_right  = {1'b0, luma[2]} - {1'b0, luma[4]};
  wire [11:0] centre_flip = step_centre[11:0] ^ {12{step_centre[12]}};
  wire [11:0] left_flip   = step_left[11:0] ^ {12{step_left[12]}};
  wire [11:0] right_flip  = step_right[11:0] ^ {12{step_right[12]}};

  reg [13:0] grad_q;
  reg [12:0] difference_q [0:4];  // raw - y, signed
  reg        cross_phase_q;       // Gr and Gb on parity classes 0 and 3

  always @(posedge pipeline_clk)
    grad_q <= {1'b0, centre_flip, 1'b0} + {2'b00, left_flip} + {2'b00, right_flip}
            + {12'd0, step_centre[12], 1'b0} + {13'd0, step_left[12]} + {13'd0, step_right[12]};

  generate
    for (k = 0; k < 5; k = k + 1) begin : gen_difference
      always @(posedge pipeline_clk)
        difference_q[k] <= {1'b0, raw[k]} - {1'b0, luma[k]};
    end
  endgenerate

  always @(posedge pipeline_clk)
    cross_phase_q <= phase_q[1] ^ phase_q[0];

  assign grad = grad_q;

  // STAGE 3: SQUARES AND SUMS

  // A tap of parity class c = {row[0], column[0]} has phase p ^ c, so Gr
  // sits on class p ^ 1 and Gb on class p ^ 2. The disparity is therefore
  // |C1 - C2| for p = 0 or 3 and |C0 - C3| for p = 1 or 2, with Cn the sum
  // of raw - y over class n.
  //
  // The sums take every term in offset binary: d + 4096 is {~d[12], d[11:0]}
  // and 4095 - d is {d[12], ~d[11:0]}, so no sign bit fans out, and the
  // offsets come off as one constant.
  wire [15:0] offset_plus  [0:4];
  wire [15:0] offset_minus [0:4];
  wire [15:0] pair_term    [0:4];
  wire [15:0] cross_term   [0:4];

  generate
    for (k = 0; k < 5; k = k + 1) begin : gen_term
      localparam integer CLASS = (tap_row(DIRECTION, k) % 2 != 0 ? 2 : 0) + (tap_column(DIRECTION, k) % 2 != 0 ? 1 : 0);
      assign offset_plus[k]  = {3'd0, ~difference_q[k][12], difference_q[k][11:0]};
      assign offset_minus[k] = {3'd0, difference_q[k][12], ~difference_q[k][11:0]};
      assign pair_term[k]    = (CLASS == 1) ? offset_plus[k] : (CLASS == 2) ? offset_minus[k] : 16'd0;
      assign cross_term[k]   = (CLASS == 0) ? offset_plus[k] : (CLASS == 3) ? offset_minus[k] : 16'd0;
    end
  endgenerate

  function integer class_count;
    input integer direction;
    input integer parity;
    integer i;
    begin
      class_count = 0;
      for (i = 0; i < 5; i = i + 1)
        if ((tap_row(direction, i) % 2 != 0 ? 2 : 0) + (tap_column(direction, i) % 2 != 0 ? 1 : 0) == parity)
          class_count = class_count + 1;
    end
  endfunction

  localparam integer PAIR_COUNT  = 4096 * class_count(DIRECTION, 1) + 4095 * class_count(DIRECTION, 2);
  localparam integer CROSS_COUNT = 4096 * class_count(DIRECTION, 0) + 4095 * class_count(DIRECTION, 3);
  localparam [15:0]  PAIR_OFFSET  = PAIR_COUNT[15:0];
  localparam [15:0]  CROSS_OFFSET = CROSS_COUNT[15:0];

  wire [15:0] pair_sum  = pair_term[0] + pair_term[1] + pair_term[2] + pair_term[3] + pair_term[4] - PAIR_OFFSET;
  wire [15:0] cross_sum = cross_term[0] + cross_term[1] + cross_term[2] + cross_term[3] + cross_term[4] - CROSS_OFFSET;

  reg [23:0] square_q [0:4];      // (raw - y)^2
  reg [15:0] sum_q;               // E, the sum of raw - y, signed
  reg [15:0] disparity_q;         // green-signed sum, up to its sign

  // d = d[11:0] - 4096 s, so d^2 = d[11:0]^2 - 8192 s d[11:0] modulo 2^24,
  // and d^2 is below 2^24.
  generate
    for (k = 0; k < 5; k = k + 1) begin : gen_square
      wire        sign       = difference_q[k][12];
      /* verilator lint_off UNUSEDSIGNAL */
      wire [29:0] tap_square = square_rows({3'd0, difference_q[k][11:0]}, 0, 12);  // 24 bits used
      /* verilator lint_on UNUSEDSIGNAL */
      wire [23:0] square_fix = {{11{sign}} & ~difference_q[k][10:0], 13'd0} + {10'd0, sign, 13'd0};
      always @(posedge pipeline_clk)
        square_q[k] <= tap_square[23:0] + square_fix;
    end
  endgenerate

  always @(posedge pipeline_clk)
    sum_q <= offset_plus[0] + offset_plus[1] + offset_plus[2] + offset_plus[3] + offset_plus[4] - 16'd20480;

  always @(posedge pipeline_clk)
    disparity_q <= cross_phase_q ? cross_sum : pair_sum;

  // STAGE 4: SUM OF SQUARES, SQUARED SUM, DISPARITY OVER FLOOR

  // E = E[14:0] - 2^15 s, so E^2 = E[14:0]^2 - 2^16 s E[14:0] modulo 2^29,
  // and E^2 is below 2^29. The square is split into three row groups.
  wire        sum_sign       = sum_q[15];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] sum_rows_low   = square_rows(sum_q[14:0], 0, 4);   // bit 29 dropped
  wire [29:0] sum_rows_mid   = square_rows(sum_q[14:0], 4, 9);
  wire [29:0] sum_rows_high  = square_rows(sum_q[14:0], 9, 15);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [28:0] sum_square_fix = {{13{sum_sign}} & ~sum_q[12:0], 16'd0};

  // max(0, |X| - floor) from X - floor or -X - floor, whichever X's sign picks
  wire [16:0] disparity_up   = {disparity_q[15], disparity_q} + {1'b1, ~disparity_floor_q} + 17'd1;
  wire [16:0] disparity_down = {~disparity_q[15], ~disparity_q} + {1'b1, ~disparity_floor_q} + 17'd2;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] disparity_over = disparity_q[15] ? disparity_down : disparity_up;  // bit 15 is zero when positive
  /* verilator lint_on UNUSEDSIGNAL */

  reg [26:0] square_total_q;
  reg [28:0] sum_square_q [0:2];  // row groups of E^2 modulo 2^29
  reg [14:0] disparity_excess_q;

  always @(posedge pipeline_clk)
    square_total_q <= {3'b000, square_q[0]} + {3'b000, square_q[1]} + {3'b000, square_q[2]}
                    + {3'b000, square_q[3]} + {3'b000, square_q[4]};

  always @(posedge pipeline_clk) begin
    sum_square_q[0] <= sum_rows_low[28:0];
    sum_square_q[1] <= sum_rows_mid[28:0];
    sum_square_q[2] <= sum_rows_high[28:0] + sum_square_fix + {12'd0, sum_sign, 16'd0};
  end

  always @(posedge pipeline_clk)
    disparity_excess_q <= disparity_over[16] ? 15'd0 : disparity_over[14:0];

  // STAGE 5: VARIANCE

  // The bracket lies in 0 to 419,225,625, so modulo 2^29 is exact.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [28:0] bracket = {square_total_q, 2'b00} + {2'b00, square_total_q}
                      - sum_square_q[0] - sum_square_q[1] - sum_square_q[2];  // low 13 bits dropped
  /* verilator lint_on UNUSEDSIGNAL */

  reg [15:0] variance_q;
  reg [14:0] disparity_delay_q;

  always @(posedge pipeline_clk) begin
    variance_q        <= bracket[28:13];
    disparity_delay_q <= disparity_excess_q;
  end

  // STAGE 6: SCORE

  // min(65535, excess + max(0, var - floor)): the sum and the comparison run
  // side by side, and the sum cannot overflow when var is below the floor.
  wire        variance_low = variance_q < variance_floor_q;
  wire [16:0] score_sum    = {2'b00, disparity_delay_q} + {1'b0, variance_q} - {1'b0, variance_floor_q};

  reg [15:0] score_q;

  always @(posedge pipeline_clk)
    if (variance_low)
      score_q <= {1'b0, disparity_delay_q};
    else if (score_sum[16])
      score_q <= 16'hFFFF;
    else
      score_q <= score_sum[15:0];

  assign score = score_q;

endmodule
