// Centre pixel, output flags and valid delayed from the operand register to the output stage.
module fcs_delay (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         advance,
  input         in_valid,
  input         in_switch,
  input         in_sof,
  input         in_eol,
  input  [1:0]  in_edge,
  input         in_last,
  input  [11:0] in_y,
  input  [11:0] in_cb,
  input  [11:0] in_cr,
  output        score_switch,   // at LAT_SCORE
  output [11:0] orig_cb,        // at LAT_ALPHA
  output [11:0] orig_cr,
  output        out_valid,      // at LAT_OUT
  output        out_switch,
  output        out_sof,
  output        out_eol,
  output [1:0]  out_edge,
  output        out_last,
  output [11:0] out_y
);

  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_latency.vh"                 // LAT_GRAD is not needed here
  /* verilator lint_on UNUSEDPARAM */

  wire stage_clk;

  fcs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Element s-1 of each line holds stage s.
  reg [LAT_OUT-1:0]      valid_q;
  reg [LAT_OUT-1:0]      switch_q;
  reg [5*LAT_OUT-1:0]    flags_q;            // {last, edge, eol, sof}
  reg [12*LAT_OUT-1:0]   luma_q;
  reg [24*LAT_ALPHA-1:0] chroma_q;           // {cb, cr}

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      valid_q  <= {LAT_OUT{1'b0}};
      switch_q <= {LAT_OUT{1'b0}};
    end else begin
      valid_q  <= {valid_q[LAT_OUT-2:0], in_valid};
      switch_q <= {switch_q[LAT_OUT-2:0], in_switch};
    end
  end

  always @(posedge stage_clk) begin
    flags_q  <= {flags_q[5*LAT_OUT-6:0], in_last, in_edge, in_eol, in_sof};
    luma_q   <= {luma_q[12*LAT_OUT-13:0], in_y};
    chroma_q <= {chroma_q[24*LAT_ALPHA-25:0], in_cb, in_cr};
  end

  assign score_switch = switch_q[LAT_SCORE-1];
  assign orig_cb      = chroma_q[24*LAT_ALPHA-1 -: 12];
  assign orig_cr      = chroma_q[24*LAT_ALPHA-13 -: 12];
  assign out_valid    = valid_q[LAT_OUT-1];
  assign out_switch   = switch_q[LAT_OUT-1];
  assign out_sof      = flags_q[5*LAT_OUT-5];
  assign out_eol      = flags_q[5*LAT_OUT-4];
  assign out_edge     = flags_q[5*LAT_OUT-3 +: 2];
  assign out_last     = flags_q[5*LAT_OUT-1];
  assign out_y        = luma_q[12*LAT_OUT-1 -: 12];

endmodule
