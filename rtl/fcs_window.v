// Five by five window and the border multiplexers in front of the operand registers.
module fcs_window (
  clk,
  rst_n,
  scan_en,
  advance,
  settings,
  copy_all,
  column_shift,
  column,
  result_valid,
  result_switch,
  result_sof,
  result_eol,
  result_edge,
  result_last,
  result_row_odd,
  result_column_odd,
  result_top,
  result_bottom,
  result_near,
  result_left,
  result_right,
  operand,
  operand_phase,
  operand_valid,
  operand_switch,
  operand_sof,
  operand_eol,
  operand_edge,
  operand_last
);

  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"                // the whole layout, some fields used
  /* verilator lint_on UNUSEDPARAM */

  input                      clk;
  input                      rst_n;
  input                      scan_en;
  input                      advance;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [SETTINGS_BITS-1:0] settings;       // CFA phase only
  /* verilator lint_on UNUSEDSIGNAL */
  input                      copy_all;
  input                      column_shift;
  input  [239:0]             column;         // window rows 4 down to 0
  input                      result_valid;
  input                      result_switch;
  input                      result_sof;
  input                      result_eol;
  input  [1:0]               result_edge;
  input                      result_last;
  input                      result_row_odd;
  input                      result_column_odd;
  input  [1:0]               result_top;
  input  [1:0]               result_bottom;
  input                      result_near;
  input  [1:0]               result_left;
  input  [1:0]               result_right;
  output [1199:0]            operand;
  output [1:0]               operand_phase;
  output                     operand_valid;
  output                     operand_switch;
  output                     operand_sof;
  output                     operand_eol;
  output [1:0]               operand_edge;
  output                     operand_last;

  // One-hot position of 2 - clamp(offset, -up, down): window row or column
  // that holds the source of an operand at this offset. Positions that no
  // clamp reaches stay constant zero, so their multiplexer inputs vanish.
  function [4:0] reach;
    input integer offset;
    input [1:0]   up;
    input [1:0]   down;
    integer position;
    begin
      if (offset < 0 && {30'd0, up} < -offset)
        position = 2 + {30'd0, up};
      else if (offset > 0 && {30'd0, down} < offset)
        position = 2 - {30'd0, down};
      else
        position = 2 - offset;
      reach = 5'd1 << position;
    end
  endfunction

  // Positions that some clamp reaches at this offset
  function [4:0] reachable;
    input integer offset;
    integer up;
    integer down;
    begin
      reachable = 5'd0;
      for (up = 0; up < 4; up = up + 1)
        for (down = 0; down < 4; down = down + 1)
          reachable = reachable | reach(offset, up[1:0], down[1:0]);
    end
  endfunction

  // WINDOW
  // Column 0 is the newest. Only real, padded, flush and phantom shifts
  // move it, so it ignores the bubbles of the input.
  wire window_clk;
  reg [1199:0] window_q;

  fcs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance & column_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk)
    window_q <= {window_q[959:0], column};

  // SELECTS
  wire stage_clk;

  fcs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // One copy of each select for every 48-bit group that it steers, so a
  // select bit drives 48 gates and not 240. keep stops synthesis from
  // merging the copies again.
  (* keep *) reg [124:0] row_select_q;       // five sources for each row, per position
  (* keep *) reg [124:0] column_select_q;    // five sources for each column, per row
  reg        select_valid_q;
  reg        select_switch_q;
  reg        select_sof_q;
  reg        select_eol_q;
  reg [1:0]  select_edge_q;
  reg        select_last_q;
  reg        select_row_odd_q;
  reg        select_column_odd_q;

  integer i;

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      select_valid_q  <= 1'b0;
      select_switch_q <= 1'b0;
    end else begin
      select_valid_q  <= result_valid;
      select_switch_q <= result_switch;
    end
  end

  always @(posedge stage_clk) begin
    for (i = 0; i < 25; i = i + 1) begin
      row_select_q[5*i +: 5]    <= (result_near ? 5'b00010 : reach(i % 5 - 2, result_top, result_bottom))
                                   & (reachable(i % 5 - 2) | 5'b00010);
      column_select_q[5*i +: 5] <= reach(i % 5 - 2, result_left, result_right) & reachable(i % 5 - 2);
    end
    select_sof_q        <= result_sof;
    select_eol_q        <= result_eol;
    select_edge_q       <= result_edge;
    select_last_q       <= result_last;
    select_row_odd_q    <= result_row_odd;
    select_column_odd_q <= result_column_odd;
  end

  // BORDER MULTIPLEXERS
  // X[i][j] = window[column q_j][row w_i], rows first, then columns.
  reg [1199:0] row_pick;
  reg [1199:0] operand_d;
  integer row;
  integer position;
  integer source;

  always @* begin
    for (row = 0; row < 5; row = row + 1) begin
      for (position = 0; position < 5; position = position + 1) begin
        row_pick[240*row + 48*position +: 48] = 48'd0;
        for (source = 0; source < 5; source = source + 1)
          row_pick[240*row + 48*position +: 48] = row_pick[240*row + 48*position +: 48] |
            ({48{row_select_q[25*position + 5*row + source]}} & window_q[240*position + 48*source +: 48]);
      end
    end
    for (row = 0; row < 5; row = row + 1) begin
      for (position = 0; position < 5; position = position + 1) begin
        operand_d[240*row + 48*position +: 48] = 48'd0;
        for (source = 0; source < 5; source = source + 1)
          operand_d[240*row + 48*position +: 48] = operand_d[240*row + 48*position +: 48] |
            ({48{column_select_q[25*row + 5*position + source]}} & row_pick[240*row + 48*source +: 48]);
      end
    end
  end

  // BAYER PHASE
  reg [1:0] cfa_phase_q;

  wire [1:0] cfa_phase = select_switch_q ? settings[SET_CFA_PHASE +: 2] : cfa_phase_q;

  always @(posedge clk) begin
    if (!rst_n)
      cfa_phase_q <= 2'd0;
    else if (copy_all || (advance && select_switch_q))
      cfa_phase_q <= settings[SET_CFA_PHASE +: 2];
  end

  // OPERAND REGISTERS
  reg [1199:0] operand_q;
  reg [1:0]    operand_phase_q;
  reg          operand_valid_q;
  reg          operand_switch_q;
  reg          operand_sof_q;
  reg          operand_eol_q;
  reg [1:0]    operand_edge_q;
  reg          operand_last_q;

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      operand_valid_q  <= 1'b0;
      operand_switch_q <= 1'b0;
    end else begin
      operand_valid_q  <= select_valid_q;
      operand_switch_q <= select_switch_q;
    end
  end

  always @(posedge stage_clk) begin
    operand_q       <= operand_d;
    operand_phase_q <= cfa_phase ^ {select_row_odd_q, select_column_odd_q};
    operand_sof_q   <= select_sof_q;
    operand_eol_q   <= select_eol_q;
    operand_edge_q  <= select_edge_q;
    operand_last_q  <= select_last_q;
  end

  assign operand        = operand_q;
  assign operand_phase  = operand_phase_q;
  assign operand_valid  = operand_valid_q;
  assign operand_switch = operand_switch_q;
  assign operand_sof    = operand_sof_q;
  assign operand_eol    = operand_eol_q;
  assign operand_edge   = operand_edge_q;
  assign operand_last   = operand_last_q;

endmodule
