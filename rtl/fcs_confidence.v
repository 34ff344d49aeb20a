// Confidence: gains, sum, 16-point curve and alpha.
module fcs_confidence (
  clk,
  rst_n,
  scan_en,
  advance,
  score,
  chroma,
  in_switch,
  settings,
  copy_all,
  alpha
);

  parameter NUM_DIRECTIONS = 4;

  // Each unit reads only some of the shared fields.
  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam TERMS  = NUM_DIRECTIONS + 1;          // gained measures, chroma last
  localparam GROUPS = (2 * TERMS + 3) / 4;         // partial products summed in fours

  input                         clk;
  input                         rst_n;
  input                         scan_en;
  input                         advance;
  input  [16*NUM_DIRECTIONS-1:0] score;
  input  [14:0]                 chroma;
  input                         in_switch;
  input  [SETTINGS_BITS-1:0]    settings;
  input                         copy_all;
  output [5:0]                  alpha;

  // PIPELINE CLOCK

  wire pipeline_clk;

  fcs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // SETTINGS COPY

  // The gains are read by the logic after the input register, the curve,
  // BYPASS and the override by the logic after the level register, three
  // stages later. Each copy is taken as the first pixel of a new frame enters
  // that register.
  reg [3:1] switch_q;                              // in_switch at stages 1 to 3

  always @(posedge clk)
    if (!rst_n)
      switch_q <= 3'd0;
    else if (advance)
      switch_q <= {switch_q[2:1], in_switch};

  wire gain_clk;
  wire curve_clk;

  fcs_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (copy_all || (advance && in_switch) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  fcs_clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (copy_all || (advance && switch_q[3]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (curve_clk)
  );

  reg [8*TERMS-1:0] gain_q;                        // DIR_GAIN[0..N-1], CHROMA_GAIN
  reg [16*26-1:0]   curve_q;
  reg               bypass_q;
  reg               override_q;
  reg [5:0]         override_alpha_q;

  always @(posedge gain_clk)
    gain_q <= {8*TERMS{rst_n}} & {settings[SET_CHROMA_GAIN +: 8], settings[SET_DIR_GAIN +: 8*NUM_DIRECTIONS]};

  always @(posedge curve_clk) begin
    curve_q  <= {16*26{rst_n}} & settings[SET_CURVE +: 16*SET_CURVE_ENTRY];
    bypass_q <= rst_n & settings[SET_BYPASS];
    override_q <= rst_n & settings[SET_OVERRIDE_ENABLE];
    override_alpha_q <= {6{rst_n}} & settings[SET_OVERRIDE_ALPHA +: 6];
  end

  // STAGE 1: INPUT

  // Stages here count from the score register at LAT_SCORE.

  reg [16*TERMS-1:0] measure_q;                    // scores, then chroma

  always @(posedge pipeline_clk)
    measure_q <= {1'b0, chroma, score};

  // STAGE 2: PARTIAL PRODUCTS

  // Each product takes two partial products of four gain bits. The chroma
  // term has a zero top bit, so all terms are 16 bits wide.
  reg [19:0] partial_q [0:2*TERMS-1];

  genvar term;
  genvar half;
  generate
    for (term = 0; term < TERMS; term = term + 1) begin : gen_term
      wire [15:0] value = measure_q[16 * term +: 16];
      wire [7:0]  gain  = gain_q[8 * term +: 8];
      for (half = 0; half < 2; half = half + 1) begin : gen_half
        always @(posedge pipeline_clk)
          partial_q[2 * term + half] <= ({20{gain[4 * half]}} & {4'd0, value})
                                      + ({20{gain[4 * half + 1]}} & {3'd0, value, 1'b0})
                                      + ({20{gain[4 * half + 2]}} & {2'd0, value, 2'b00})
                                      + ({20{gain[4 * half + 3]}} & {1'd0, value, 3'b000});
      end
    end
  endgenerate

  // STAGE 3: GROUP SUMS

  wire [27:0] partial_wide [0:4*GROUPS-1];

  genvar index;
  generate
    for (index = 0; index < 4 * GROUPS; index = index + 1) begin : gen_wide
      if (index < 2 * TERMS) begin : gen_used
        assign partial_wide[index] = (index % 2 == 0) ? {8'd0, partial_q[index]} : {4'd0, partial_q[index], 4'd0};
      end
      else begin : gen_empty
        assign partial_wide[index] = 28'd0;
      end
    end
  endgenerate

  reg [27:0] group_q [0:GROUPS-1];

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
      always @(posedge pipeline_clk)
        group_q[group] <= partial_wide[4 * group] + partial_wide[4 * group + 1]
                        + partial_wide[4 * group + 2] + partial_wide[4 * group + 3];
    end
  endgenerate

  // STAGE 4: LEVEL

  integer g;
  reg [27:0] total;

  always @* begin
    total = 28'd0;
    for (g = 0; g < GROUPS; g = g + 1)
      total = total + group_q[g];
  end

  // level = min(65535, sum >> 6). The saturation waits for the next stage,
  // where the unsaturated value gives the same knot comparisons.
  reg [21:0] level_q;

  always @(posedge pipeline_clk)
    level_q <= total[27:6];

  // STAGE 5: CURVE SEGMENT

  wire [15:0] position [0:15];
  wire [5:0]  knot_alpha [0:15];
  wire [3:0]  knot_shift [0:15];
  wire [15:0] reached;

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : gen_knot
      assign position[n]   = curve_q[26 * n +: 16];
      assign knot_alpha[n] = curve_q[26 * n + 16 +: 6];
      assign knot_shift[n] = curve_q[26 * n + 22 +: 4];
      assign reached[n]    = (level_q >= {6'd0, position[n]});
    end
  endgenerate

  // Below knot 0 the segment is knot 0 whatever later knots are reached.
  // Otherwise it is the highest reached knot. Below knot 0, and at knot 15,
  // alpha holds the knot's value.
  wire [15:0] segment;

  generate
    for (n = 0; n < 16; n = n + 1) begin : gen_segment
      if (n == 0) begin : gen_first
        assign segment[n] = !reached[0] || (reached[15:1] == 15'd0);
      end
      else if (n == 15) begin : gen_last
        assign segment[n] = reached[0] && reached[15];
      end
      else begin : gen_middle
        assign segment[n] = reached[0] && reached[n] && (reached[15:n+1] == {(15-n){1'b0}});
      end
    end
  endgenerate

  integer m;
  reg [15:0] segment_position;
  reg [5:0]  segment_alpha;
  reg [5:0]  segment_next;
  reg [3:0]  segment_shift;

  always @* begin
    segment_position = 16'd0;
    segment_alpha    = 6'd0;
    segment_next     = 6'd0;
    segment_shift    = 4'd0;
    for (m = 0; m < 16; m = m + 1) begin
      segment_position = segment_position | ({16{segment[m]}} & position[m]);
      segment_alpha    = segment_alpha | ({6{segment[m]}} & knot_alpha[m]);
      segment_next     = segment_next | ({6{segment[m]}} & knot_alpha[(m == 15) ? 15 : m + 1]);
      segment_shift    = segment_shift | ({4{segment[m]}} & knot_shift[m]);
    end
  end

  wire hold = !reached[0] || reached[15];

  reg [15:0] curve_level_q;
  reg [15:0] curve_position_q;
  reg [5:0]  curve_alpha_q;
  reg [5:0]  curve_next_q;
  reg [3:0]  curve_shift_q;
  reg        curve_hold_q;

  // The override gives both knots its alpha, so the ramp step is 0 and the
  // alpha stage passes it exactly.
  always @(posedge pipeline_clk) begin
    curve_level_q    <= (level_q[21:16] != 6'd0) ? 16'hFFFF : level_q[15:0];
    curve_position_q <= segment_position;
    curve_alpha_q    <= bypass_q ? 6'd0 : override_q ? override_alpha_q : segment_alpha;
    curve_next_q     <= bypass_q ? 6'd0 : override_q ? override_alpha_q : segment_next;
    curve_shift_q    <= segment_shift;
    curve_hold_q     <= hold;
  end

  // STAGE 6: RAMP STEP

  // Past the ramp (delta = 2^s) the step is exactly a(n+1) - a(n), so alpha
  // is a(n+1). On the ramp (delta < 2^s) the step is scaled to a fixed 15
  // bits: ((d * delta + 2^(s-1)) >>> s) = ((d * (delta << (15 - s)) + 2^14) >>> 15).
  wire [15:0] distance  = curve_level_q - curve_position_q;
  wire [15:0] ramp_mask = 16'hFFFF << curve_shift_q;
  wire        saturated = (distance & ramp_mask) != 16'd0;
  wire [14:0] scaled    = distance[14:0] << (4'd15 - curve_shift_q);
  wire [6:0]  step      = {1'b0, curve_next_q} - {1'b0, curve_alpha_q};

  reg [5:0]  base_q;
  reg [6:0]  step_q;              // signed
  reg [14:0] fraction_q;

  always @(posedge pipeline_clk) begin
    base_q     <= (saturated && !curve_hold_q) ? curve_next_q : curve_alpha_q;
    step_q     <= step;
    fraction_q <= (saturated || curve_hold_q) ? 15'd0 : scaled;
  end

  // STAGE 7: ALPHA

  // alpha = (base * 2^15 + step * fraction + 2^14) >> 15, with the signed
  // step's top bit weighing -64.
  integer b;
  reg [21:0] ramp;

  always @* begin
    ramp = {1'b0, base_q, 15'd0} + 22'd16384;
    for (b = 0; b < 6; b = b + 1)
      ramp = ramp + ({22{step_q[b]}} & ({7'd0, fraction_q} << b));
    ramp = ramp - ({22{step_q[6]}} & {1'd0, fraction_q, 6'd0});
  end

  reg [5:0] alpha_q;

  always @(posedge pipeline_clk)
    alpha_q <= ramp[20:15];

  assign alpha = alpha_q;

endmodule
