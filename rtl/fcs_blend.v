// Blend of the replacement into the original chroma by alpha, with saturation.
module fcs_blend (
  clk,
  scan_en,
  advance,
  alpha,
  new_cb,
  new_cr,
  orig_cb,
  orig_cr,
  out_cb,
  out_cr
);

  input         clk;
  input         scan_en;
  input         advance;
  input  [5:0]  alpha;
  input  [11:0] new_cb;
  input  [11:0] new_cr;
  input  [11:0] orig_cb;
  input  [11:0] orig_cr;
  output [11:0] out_cb;
  output [11:0] out_cr;

  // PIPELINE CLOCK

  wire pipeline_clk;

  fcs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // STAGE 1: DIFFERENCE

  // Stages here count from the alpha register at LAT_ALPHA.

  // alpha * new + (32 - alpha) * orig = 32 * orig + alpha * (new - orig)
  wire [11:0] replacement [0:1];
  wire [11:0] original    [0:1];

  assign replacement[0] = new_cb;
  assign replacement[1] = new_cr;
  assign original[0]    = orig_cb;
  assign original[1]    = orig_cr;

  reg [12:0] difference_q [0:1];  // signed
  reg [11:0] original_q   [0:1];
  reg [5:0]  alpha_q;

  genvar field;
  generate
    for (field = 0; field < 2; field = field + 1) begin : gen_difference
      always @(posedge pipeline_clk) begin
        difference_q[field] <= {replacement[field][11], replacement[field]} - {original[field][11], original[field]};
        original_q[field]   <= original[field];
      end
    end
  endgenerate

  always @(posedge pipeline_clk)
    alpha_q <= alpha;

  // STAGE 2: WEIGHTED SUM, ROUNDING AND SATURATION

  // Offset binary: with d' = d + 4096 and o' = orig + 2048, the sum is
  // 32 o' + alpha d' - 4096 alpha - 65536 + 16, taken modulo 2^20, which
  // holds its signed range.
  reg [11:0] out_q [0:1];

  integer b;
  integer f;
  reg [19:0] total      [0:1];
  reg [11:0] saturated  [0:1];

  always @* begin
    for (f = 0; f < 2; f = f + 1) begin
      total[f] = {3'd0, ~original_q[f][11], original_q[f][10:0], 5'd0} + 20'hF0010 - {2'd0, alpha_q, 12'd0};
      for (b = 0; b < 6; b = b + 1)
        total[f] = total[f] + ({20{alpha_q[b]}} & ({7'd0, ~difference_q[f][12], difference_q[f][11:0]} << b));
      // (sum + 16) >>> 5 keeps bits 19 to 5, and fits 12 bits when 19 to 16 agree
      if (total[f][19:16] != {4{total[f][16]}})
        saturated[f] = {total[f][19], {11{~total[f][19]}}};
      else
        saturated[f] = total[f][16:5];
    end
  end

  always @(posedge pipeline_clk) begin
    out_q[0] <= saturated[0];
    out_q[1] <= saturated[1];
  end

  assign out_cb = out_q[0];
  assign out_cr = out_q[1];

endmodule
