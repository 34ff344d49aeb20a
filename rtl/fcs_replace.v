// Replacement chroma: median along the lowest-gradient direction, or the 5x5 low-pass.
module fcs_replace (
  clk,
  rst_n,
  scan_en,
  advance,
  operand,
  operand_switch,
  grad,
  settings,
  copy_all,
  new_cb,
  new_cr
);

  parameter NUM_DIRECTIONS = 4;

  // Each unit reads only some of the shared fields and latencies.
  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"
  `include "fcs_latency.vh"
  /* verilator lint_on UNUSEDPARAM */

  input                          clk;
  input                          rst_n;
  input                          scan_en;
  input                          advance;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1199:0]                operand;         // Cb and Cr are read
  input                          operand_switch;
  input  [14*NUM_DIRECTIONS-1:0] grad;
  input  [SETTINGS_BITS-1:0]     settings;        // MODE and SELECT_RATIO are read
  /* verilator lint_on UNUSEDSIGNAL */
  input                          copy_all;
  output [11:0]                  new_cb;
  output [11:0]                  new_cr;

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

  function integer tap_position;
    input integer direction;
    input integer k;
    begin
      tap_position = (tap_row(direction, k) + 2) * 5 + tap_column(direction, k) + 2;
    end
  endfunction

  // Positions that some direction below NUM_DIRECTIONS uses as a tap
  function tap_used;
    input integer position;
    integer d;
    integer k;
    begin
      tap_used = 1'b0;
      for (d = 0; d < NUM_DIRECTIONS; d = d + 1)
        for (k = 0; k < 5; k = k + 1)
          if (tap_position(d, k) == position)
            tap_used = 1'b1;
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

  // MODE and SELECT_RATIO are read by the logic after stage 3, so they are
  // copied as the first pixel of a new frame enters stage 3.
  reg [2:1] switch_q;             // operand_switch at stages 1 and 2

  always @(posedge clk)
    if (!rst_n)
      switch_q <= 2'd0;
    else if (advance)
      switch_q <= {switch_q[1], operand_switch};

  wire settings_clk;

  fcs_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (copy_all || (advance && switch_q[2]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  reg [1:0] mode_q;
  reg [7:0] select_ratio_q;

  always @(posedge settings_clk) begin
    mode_q         <= {2{rst_n}} & settings[SET_MODE +: 2];
    select_ratio_q <= {8{rst_n}} & settings[SET_SELECT_RATIO +: 8];
  end

  // STAGE 1: OPERANDS

  // Cb and Cr are kept in offset binary (sign bit inverted, value + 2048),
  // so sums and comparisons are unsigned.
  reg [23:0] operand_q [0:24];    // {cb, cr}

  genvar position;
  generate
    for (position = 0; position < 25; position = position + 1) begin : gen_operand
      always @(posedge pipeline_clk)
        operand_q[position] <= {~operand[48 * position + 23], operand[48 * position + 12 +: 11],
                                ~operand[48 * position + 11], operand[48 * position +: 11]};
    end
  endgenerate

  // STAGE 2: LOW-PASS COLUMNS AND TAPS

  // v + 16 * 2048 = x(-2) + 4 x(-1) + 6 x(0) + 4 x(1) + x(2) in offset binary
  reg [31:0] column_q [0:4];      // {cb, cr}, 16 bits each
  reg [23:0] tap_q    [0:24];

  genvar column;
  genvar field;
  generate
    for (column = 0; column < 5; column = column + 1) begin : gen_column
      for (field = 0; field < 2; field = field + 1) begin : gen_field
        wire [11:0] top    = operand_q[column][12 * field +: 12];
        wire [11:0] upper  = operand_q[5 + column][12 * field +: 12];
        wire [11:0] middle = operand_q[10 + column][12 * field +: 12];
        wire [11:0] lower  = operand_q[15 + column][12 * field +: 12];
        wire [11:0] bottom = operand_q[20 + column][12 * field +: 12];
        always @(posedge pipeline_clk)
          column_q[column][16 * field +: 16] <= {4'd0, top} + {2'd0, upper, 2'd0} + {2'd0, middle, 2'd0}
                                              + {3'd0, middle, 1'd0} + {2'd0, lower, 2'd0} + {4'd0, bottom};
      end
    end
  endgenerate

  generate
    for (position = 0; position < 25; position = position + 1) begin : gen_tap
      if (tap_used(position)) begin : gen_used
        always @(posedge pipeline_clk)
          tap_q[position] <= operand_q[position];
      end
    end
  endgenerate

  // STAGE 3: LOW-PASS, DIRECTION AND TAP SELECT

  // (sum + 128) >> 8 of the offset columns is the offset low-pass, since the
  // offsets add up to 2^19, a multiple of 2^8.
  reg [23:0] lowpass_q [3:4];     // {cb, cr}

  generate
    for (field = 0; field < 2; field = field + 1) begin : gen_lowpass
      wire [15:0] outer_left  = column_q[0][16 * field +: 16];
      wire [15:0] inner_left  = column_q[1][16 * field +: 16];
      wire [15:0] centre      = column_q[2][16 * field +: 16];
      wire [15:0] inner_right = column_q[3][16 * field +: 16];
      wire [15:0] outer_right = column_q[4][16 * field +: 16];
      /* verilator lint_off UNUSEDSIGNAL */
      wire [19:0] sum = {4'd0, outer_left} + {2'd0, inner_left, 2'd0} + {2'd0, centre, 2'd0} + {3'd0, centre, 1'd0}
                      + {2'd0, inner_right, 2'd0} + {4'd0, outer_right} + 20'd128;  // low 8 bits dropped
      /* verilator lint_on UNUSEDSIGNAL */
      always @(posedge pipeline_clk)
        lowpass_q[3][12 * field +: 12] <= sum[19:8];
    end
  endgenerate

  // best is the lowest gradient, ties to the lowest direction. With
  // below[a][b] = (grad[a] <= grad[b]) for a < b, direction d is best when it
  // is strictly below every earlier one and not above any later one, and
  // largest when the opposite holds (ties to the highest, same value).
  wire [13:0] gradient [0:NUM_DIRECTIONS-1];
  wire [NUM_DIRECTIONS*NUM_DIRECTIONS-1:0] below;
  wire [NUM_DIRECTIONS-1:0] best;
  wire [NUM_DIRECTIONS-1:0] largest;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < NUM_DIRECTIONS; a = a + 1) begin : gen_gradient
      assign gradient[a] = grad[14 * a +: 14];
    end
    for (a = 0; a < NUM_DIRECTIONS; a = a + 1) begin : gen_compare_row
      for (b = 0; b < NUM_DIRECTIONS; b = b + 1) begin : gen_compare
        if (a < b) begin : gen_pair
          assign below[NUM_DIRECTIONS * a + b] = (gradient[a] <= gradient[b]);
        end
        else begin : gen_none
          assign below[NUM_DIRECTIONS * a + b] = 1'b0;
        end
      end
    end
    for (a = 0; a < NUM_DIRECTIONS; a = a + 1) begin : gen_rank
      wire [NUM_DIRECTIONS-1:0] win;
      wire [NUM_DIRECTIONS-1:0] lose;
      for (b = 0; b < NUM_DIRECTIONS; b = b + 1) begin : gen_versus
        if (b < a) begin : gen_earlier
          assign win[b]  = !below[NUM_DIRECTIONS * b + a];
          assign lose[b] = below[NUM_DIRECTIONS * b + a];
        end
        else if (b > a) begin : gen_later
          assign win[b]  = below[NUM_DIRECTIONS * a + b];
          assign lose[b] = !below[NUM_DIRECTIONS * a + b];
        end
        else begin : gen_self
          assign win[b]  = 1'b1;
          assign lose[b] = 1'b1;
        end
      end
      assign best[a]    = &win;
      assign largest[a] = &lose;
    end
  endgenerate

  integer d;
  reg [13:0] lowest;
  reg [13:0] highest;
  reg [23:0] chosen [0:4];

  always @* begin
    lowest    = 14'd0;
    highest   = 14'd0;
    chosen[0] = 24'd0;
    chosen[1] = 24'd0;
    chosen[3] = 24'd0;
    chosen[4] = 24'd0;
    for (d = 0; d < NUM_DIRECTIONS; d = d + 1) begin
      lowest    = lowest | ({14{best[d]}} & gradient[d]);
      highest   = highest | ({14{largest[d]}} & gradient[d]);
      chosen[0] = chosen[0] | ({24{best[d]}} & tap_q[tap_position(d, 0)]);
      chosen[1] = chosen[1] | ({24{best[d]}} & tap_q[tap_position(d, 1)]);
      chosen[3] = chosen[3] | ({24{best[d]}} & tap_q[tap_position(d, 3)]);
      chosen[4] = chosen[4] | ({24{best[d]}} & tap_q[tap_position(d, 4)]);
    end
    chosen[2] = tap_q[12];
  end

  reg [23:0] chosen_q [0:4];
  reg [13:0] lowest_q;
  reg [13:0] highest_q;

  integer t;

  always @(posedge pipeline_clk) begin
    for (t = 0; t < 5; t = t + 1)
      chosen_q[t] <= chosen[t];
    lowest_q  <= lowest;
    highest_q <= highest;
  end

  // STAGE 4: MEDIAN AND CHOICE

  // Each value is ranked by a total order (ties by tap index), and the
  // median is the value with rank 2. One comparison per pair serves both.
  reg [23:0] median;

  integer x;
  integer y;
  integer f;
  reg [2:0] rank;
  reg       precedes [0:4][0:4];    // precedes[y][x]: tap y precedes tap x, y < x

  always @* begin
    median = 24'd0;
    for (f = 0; f < 2; f = f + 1) begin
      for (x = 0; x < 5; x = x + 1)
        for (y = 0; y < 5; y = y + 1)
          precedes[y][x] = (y < x) && (chosen_q[y][12 * f +: 12] <= chosen_q[x][12 * f +: 12]);
      for (x = 0; x < 5; x = x + 1) begin
        rank = 3'd0;
        for (y = 0; y < 5; y = y + 1)
          if (y < x)
            rank = rank + {2'd0, precedes[y][x]};
          else if (y > x)
            rank = rank + {2'd0, !precedes[x][y]};
        median[12 * f +: 12] = median[12 * f +: 12] | ({12{rank == 3'd2}} & chosen_q[x][12 * f +: 12]);
      end
    end
  end

  // gmin * SELECT_RATIO < gmax * 16, from the sign of one sum
  integer r;
  reg [22:0] margin;

  always @* begin
    margin = ~{5'd0, highest_q, 4'd0} + 23'd1;
    for (r = 0; r < 8; r = r + 1)
      margin = margin + ({23{select_ratio_q[r]}} & ({9'd0, lowest_q} << r));
  end

  wire take_median = (mode_q == 2'd1) || ((mode_q != 2'd2) && margin[22]);

  reg [23:0] median_q;
  reg        take_median_q;

  always @(posedge pipeline_clk) begin
    median_q      <= median;
    lowpass_q[4]  <= lowpass_q[3];
    take_median_q <= take_median;
  end

  // STAGE 5: REPLACEMENT

  reg [23:0] replacement_q [5:LAT_ALPHA];

  always @(posedge pipeline_clk)
    replacement_q[5] <= take_median_q ? median_q : lowpass_q[4];

  // STAGES 6 TO LAT_ALPHA: DELAY

  genvar stage;
  generate
    for (stage = 6; stage <= LAT_ALPHA; stage = stage + 1) begin : gen_delay
      always @(posedge pipeline_clk)
        replacement_q[stage] <= replacement_q[stage - 1];
    end
  endgenerate

  assign new_cb = {~replacement_q[LAT_ALPHA][23], replacement_q[LAT_ALPHA][22:12]};
  assign new_cr = {~replacement_q[LAT_ALPHA][11], replacement_q[LAT_ALPHA][10:0]};

endmodule
