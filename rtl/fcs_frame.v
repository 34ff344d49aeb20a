// Input register, frame and line counters, flush and padding lines, the SRAM schedule and the settings copy.
module fcs_frame (
  clk,
  rst_n,
  scan_en,
  advance,
  advance_next,
  in_valid,
  in_ready,
  in_raw,
  in_y,
  in_cb,
  in_cr,
  in_sof,
  in_eol,
  in_edge,
  settings,
  commit_armed,
  commit_start,
  copy_all,
  pixel_taken,
  busy,
  event_early_sof,
  event_extra_line,
  event_eol_mismatch,
  stage_write,
  stage_fill,
  stage_buffer,
  stage_pixel,
  column_shift,
  column_fill,
  column_odd,
  column_buffer,
  column_pixel,
  sram_read,
  sram_write,
  sram_address,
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
  result_right
);

  /* verilator lint_off UNUSEDPARAM */
  `include "fcs_settings.vh"                // the whole layout, some fields used
  /* verilator lint_on UNUSEDPARAM */

  input                      clk;
  input                      rst_n;
  input                      scan_en;
  input                      advance;
  input                      advance_next;
  input                      in_valid;
  output                     in_ready;
  input  [11:0]              in_raw;
  input  [11:0]              in_y;
  input  [11:0]              in_cb;
  input  [11:0]              in_cr;
  input                      in_sof;
  input                      in_eol;
  input  [1:0]               in_edge;
  /* verilator lint_off UNUSEDSIGNAL */
  input  [SETTINGS_BITS-1:0] settings;       // width, height and enable only
  /* verilator lint_on UNUSEDSIGNAL */
  input                      commit_armed;
  output                     commit_start;   // the settings bank loads at the end of this cycle
  output                     copy_all;
  input                      pixel_taken;
  output                     busy;
  output                     event_early_sof;
  output                     event_extra_line;
  output                     event_eol_mismatch;
  output                     stage_write;    // odd column entering stage B, this cycle
  output                     stage_fill;
  output                     stage_buffer;
  output [47:0]              stage_pixel;
  output                     column_shift;   // stage B from here on
  output                     column_fill;
  output                     column_odd;
  output                     column_buffer;
  output [47:0]              column_pixel;
  output                     sram_read;
  output                     sram_write;
  output [8:0]               sram_address;
  output                     result_valid;
  output                     result_switch;
  output                     result_sof;
  output                     result_eol;
  output [1:0]               result_edge;
  output                     result_last;
  output                     result_row_odd;
  output                     result_column_odd;
  output [1:0]               result_top;
  output [1:0]               result_bottom;
  output                     result_near;
  output [1:0]               result_left;
  output [1:0]               result_right;

  // Row descriptor of an output row: how far its clamps reach up and down,
  // whether it is computed one line early (frames of one line), and its flags.
  localparam ROW_TOP    = 0;    // 2 bits, rows above that exist (0 to 2)
  localparam ROW_BOTTOM = 2;    // 2 bits, rows below that exist (0 to 2)
  localparam ROW_NEAR   = 4;    // source row R sits at window row 1, not 2
  localparam ROW_FIRST  = 5;
  localparam ROW_ODD    = 6;
  localparam ROW_LAST   = 7;
  localparam ROW_ROUND  = 8;    // commit round of the frame
  localparam ROW_BITS   = 9;

  function [ROW_BITS-1:0] row_entry;
    input [1:0] top;
    input [1:0] bottom;
    input       near;
    input       first;
    input       odd;
    input       last;
    input       round;
    begin
      row_entry = {round, last, odd, first, near, bottom, top};
    end
  endfunction

  // SETTINGS FIELDS
  wire [10:0] width_setting  = settings[SET_STRIPE_WIDTH +: 11];
  wire [12:0] height_setting = settings[SET_FRAME_HEIGHT +: 13];
  wire        enable_setting = settings[SET_ENABLE];

  wire [9:0]  width_last_setting  = width_setting[9:0] - 10'd1;
  wire [12:0] height_last_setting = height_setting - 13'd1;

  // STATE
  reg        input_valid_q;
  reg [47:0] input_pixel_q;
  reg        input_sof_q;
  reg        input_eol_q;
  reg [1:0]  input_edge_q;

  reg        in_ready_q;
  reg        armed_q;
  reg        armed_mask_q;
  reg        configured_q;
  reg        enable_q;
  reg [10:0] width_q;
  reg [9:0]  column_last_q;                  // STRIPE_WIDTH - 1
  reg [12:0] height_last_q;                  // FRAME_HEIGHT - 1

  reg        frame_open_q;
  reg        frame_round_q;
  reg [12:0] lines_q;                        // complete lines of the open frame
  reg        line_active_q;
  reg        line_fill_q;                    // phantom flush or padding columns
  reg [9:0]  column_q;
  reg [1:0]  trail_q;
  reg        toggle_q;
  reg        token_q;
  reg        round_q;                        // flips at every copy started by a sof

  reg                current_valid_q;
  reg [ROW_BITS-1:0] current_row_q;
  reg [ROW_BITS-1:0] trail_row_q;
  reg [1:0]          debt_count_q;
  reg [ROW_BITS-1:0] debt_head_q;
  reg [ROW_BITS-1:0] debt_tail_q;

  reg [7:0]  edge_fifo_q;
  reg [1:0]  edge_write_q;
  reg [1:0]  edge_read_q;

  reg [5:0]  in_flight_q;
  reg        copy_all_q;
  reg        busy_q;
  reg        early_sof_q;
  reg        extra_line_q;
  reg        eol_mismatch_q;

  // INPUT REGISTER
  wire accept = in_valid & in_ready_q;
  wire input_clk;

  fcs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_pixel_q <= {in_raw, in_y, in_cb, in_cr};
    input_sof_q   <= in_sof;
    input_eol_q   <= in_eol;
    input_edge_q  <= in_edge;
  end

  // COMMIT VIEW
  // The armed level is seen one cycle late, and masked from our own start
  // until it has been seen low, so that one commit never starts twice.
  wire armed            = armed_q & ~armed_mask_q;
  wire enable_effective = armed ? enable_setting : enable_q;
  wire width_changes    = armed & (width_setting[10:1] != width_q[10:1]);

  // CURRENT POSITION
  wire input_sof  = input_valid_q & input_sof_q;
  wire input_data = input_valid_q & ~input_sof_q;
  wire line_real  = line_active_q & ~line_fill_q;
  wire line_fill  = line_active_q & line_fill_q;
  wire boundary   = ~line_active_q;

  wire lines_zero  = (lines_q == 13'd0);
  wire lines_one   = (lines_q == 13'd1);
  wire lines_two   = (lines_q == 13'd2);
  wire lines_three = (lines_q == 13'd3);

  wire [1:0] reach_up_last = lines_one ? 2'd0 : lines_two ? 2'd1 : 2'd2;      // min(L-1, 2)
  wire [1:0] reach_up_next = lines_two ? 2'd0 : lines_three ? 2'd1 : 2'd2;    // min(L-2, 2)

  wire column_last = (column_q == column_last_q);
  wire column_at_2 = (column_q == 10'd2);
  wire column_at_3 = (column_q == 10'd3);

  // EARLY SOF
  wire close_early   = advance & input_sof & frame_open_q;
  wire close_partial = close_early & line_active_q;
  wire close_line    = close_early & boundary;

  // COLUMN ISSUE
  wire issue_middle = advance & line_active_q & (line_fill | input_valid_q);
  wire line_end     = issue_middle & column_last;
  wire line_end_real = line_end & line_real & input_data;
  wire close_height = line_end_real & (lines_q == height_last_q);

  // FLUSH ROWS OWED
  // A frame closed at a line boundary owes rows L-2 and L-1, one closed in
  // mid-line only row L-1, because its padded line computes row L-2.
  wire push_next = close_height | (close_line & ~lines_one);
  wire push_last = close_height | ((close_line | close_partial) & ~lines_zero);

  wire [ROW_BITS-1:0] entry_next = close_height ?
    row_entry(2'd2, 2'd1, 1'b0, 1'b0, ~lines_q[0], 1'b0, frame_round_q) :
    row_entry(reach_up_next, 2'd1, 1'b0, lines_two, lines_q[0], 1'b0, frame_round_q);
  wire [ROW_BITS-1:0] entry_last = close_height ?
    row_entry(2'd2, 2'd0, 1'b1, 1'b0, lines_q[0], 1'b1, frame_round_q) :
    row_entry(reach_up_last, 2'd0, ~close_partial, lines_one, ~lines_q[0], 1'b1, frame_round_q);

  reg [ROW_BITS-1:0] queue_head;
  reg [ROW_BITS-1:0] queue_tail;
  reg [1:0]          queue_count;

  always @* begin
    queue_head  = debt_head_q;
    queue_tail  = debt_tail_q;
    queue_count = debt_count_q;
    if (push_next) begin
      queue_head  = entry_next;
      queue_tail  = entry_last;
      queue_count = 2'd2;
    end else if (push_last) begin
      if (debt_count_q != 2'd0) begin
        queue_tail  = entry_last;
        queue_count = 2'd2;
      end else begin
        queue_head  = entry_last;
        queue_count = 2'd1;
      end
    end
  end

  wire queue_owed = (queue_count != 2'd0);

  // LINE START
  wire sof_ok      = input_sof & boundary & enable_effective & ~(width_changes & queue_owed) & ~copy_all_q;
  wire start_frame = advance & sof_ok;
  wire start_line  = advance & boundary & input_data & frame_open_q;
  wire drop        = advance & input_data & ~frame_open_q;
  wire frame_stays = frame_open_q & ~close_early;
  wire start_fill  = advance & boundary & ~start_frame & ~start_line & ~frame_stays & queue_owed;
  wire start_real  = start_frame | start_line;
  wire start_any   = start_real | start_fill;

  wire issue_column = start_any | issue_middle;
  wire column_fill_now = start_fill | (issue_middle & (line_fill | input_sof));
  wire phantom      = advance & boundary & ~start_any & (trail_q != 2'd0);
  wire shift        = issue_column | phantom;
  wire consume      = start_real | (issue_middle & line_real & input_data) | drop;

  wire [9:0] column_index = line_active_q ? column_q : 10'd0;

  // Row computed by the new line: the oldest owed row, else the frame's own
  // row n-2 from its third line on.
  wire own_row = start_line & ~lines_zero & ~lines_one;
  wire [ROW_BITS-1:0] own_entry =
    row_entry(reach_up_next, 2'd2, 1'b0, lines_two, lines_q[0], 1'b0, frame_round_q);
  wire pop = start_any & queue_owed;

  wire [ROW_BITS-1:0] line_row = pop ? queue_head : own_entry;
  wire                line_row_valid = pop | own_row;

  // RESULT PIXEL
  // Columns 0 and 1 of a line, or phantom shifts, finish the previous row.
  wire trailing = shift & (trail_q != 2'd0);
  wire column_result = issue_middle & ~trailing & current_valid_q & (column_q[9:1] != 9'd0);
  wire result_now = trailing | column_result;
  wire [ROW_BITS-1:0] result_row = trailing ? trail_row_q : current_row_q;
  wire trail_final = (trail_q == 2'd1);

  wire [1:0] left_now  = trailing ? 2'd2 : column_at_2 ? 2'd0 : column_at_3 ? 2'd1 : 2'd2;
  wire [1:0] right_now = trailing ? (trail_final ? 2'd0 : 2'd1) : 2'd2;
  wire sof_now    = column_result & result_row[ROW_FIRST] & column_at_2;
  wire eol_now    = trailing & trail_final;
  // The switch goes to the first result of the frame that started the copy
  // or of a later frame, never to the older frames' rows still in flight.
  wire switch_now = result_now & token_q & (result_row[ROW_ROUND] == round_q);
  wire column_odd_now = trailing ? trail_final : column_q[0];

  // SRAM SCHEDULE
  // An even column reads the next pair (pair 0 at the last pair), an odd
  // column writes its own pair. The read register toggles on every read.
  wire       column_even  = ~column_index[0];
  wire [8:0] column_pair  = column_index[9:1];
  wire       pair_final   = (column_pair == column_last_q[9:1]);
  wire       read_now     = issue_column & column_even;
  wire       write_now    = issue_column & ~column_even;
  wire [8:0] address_now  = ~column_even ? column_pair : pair_final ? 9'd0 : column_pair + 9'd1;

  // IDLE AND COPY
  // A copy starts at an accepted sof, or at once while idle, where the bank
  // and the input side take the frozen settings at the same edge. One
  // started at a sof is finished by copy_all once the pipeline is empty and
  // no row of an older frame is owed, so a short frame waiting for the next
  // sof cannot hold the switch.
  wire old_rows = ((debt_count_q != 2'd0) & (debt_head_q[ROW_ROUND] != round_q)) |
                  ((debt_count_q == 2'd2) & (debt_tail_q[ROW_ROUND] != round_q)) |
                  (line_active_q & current_valid_q & (current_row_q[ROW_ROUND] != round_q)) |
                  ((trail_q != 2'd0) & (trail_row_q[ROW_ROUND] != round_q));
  wire drained = (in_flight_q == 6'd0) & ~old_rows & ~result_now;
  wire idle = ~frame_open_q & ~line_active_q & (debt_count_q == 2'd0) & (trail_q == 2'd0) & (in_flight_q == 6'd0);
  // A sof in the input register has started its frame, unless a commit
  // that clears ENABLE holds it there.
  wire sof_waiting = input_sof & enable_effective;
  wire copy_fire = ((armed & idle & ~sof_waiting) | (token_q & drained)) & ~copy_all_q;
  wire copy_frame = start_frame & armed;
  wire copy_load = copy_frame | (copy_fire & armed);

  // NEXT STATE
  wire        input_valid_d = accept | (input_valid_q & ~consume);
  wire        armed_mask_d  = copy_load | (armed_mask_q & armed_q);
  wire        configured_d  = configured_q | copy_all_q;
  wire        enable_d      = copy_load ? enable_setting : enable_q;
  wire [10:0] width_d       = copy_load ? width_setting : width_q;
  wire        frame_open_d  = start_frame | (frame_open_q & ~close_early & ~close_height);
  wire        line_active_d = start_any | (line_active_q & ~line_end);
  wire        line_fill_d   = start_any ? start_fill : (line_fill_q | close_partial);
  wire [9:0]  column_d      = issue_column ? column_index + 10'd1 : column_q;

  reg [ROW_BITS-1:0] debt_head_d;
  reg [ROW_BITS-1:0] debt_tail_d;
  reg [1:0]          debt_count_d;

  always @* begin
    debt_head_d  = queue_head;
    debt_tail_d  = queue_tail;
    debt_count_d = queue_count;
    if (pop) begin
      debt_head_d           = queue_tail;
      debt_head_d[ROW_NEAR] = 1'b0;
      debt_count_d          = queue_count - 2'd1;
    end
  end

  // INPUT READY
  // A pixel may be taken only if the input register will be free after the
  // next cycle. A sof must not be taken while a phantom flush line runs,
  // so the port's own sof decides whether a flush line starts.
  wire next_sof   = accept ? in_sof : input_sof_q;
  wire next_armed = commit_armed & ~armed_mask_d;
  wire next_enable = next_armed ? enable_setting : enable_d;
  wire next_width_changes = next_armed & (width_setting[10:1] != width_d[10:1]);
  wire next_blocked = ~next_enable | (next_width_changes & ((debt_count_d != 2'd0) | frame_open_d)) | copy_fire;
  wire next_wait = input_valid_d & next_sof & (line_active_d | next_blocked);
  wire next_fill_runs = line_active_d & line_fill_d & (column_d != column_last_q);
  wire next_fill_starts = ~line_active_d & ~frame_open_d & (debt_count_d != 2'd0) & ~(input_valid_d & next_sof);
  wire in_ready_d = advance_next & configured_d & (frame_open_d | next_enable) &
                    ~next_wait & ~next_fill_runs & ~next_fill_starts;

  // CONTROL REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q   <= 1'b0;
      in_ready_q      <= 1'b0;
      armed_q         <= 1'b0;
      armed_mask_q    <= 1'b0;
      configured_q    <= 1'b0;
      enable_q        <= 1'b0;
      width_q         <= 11'd1024;
      column_last_q   <= 10'd1023;
      height_last_q   <= 13'd4319;
      frame_open_q    <= 1'b0;
      frame_round_q   <= 1'b0;
      round_q         <= 1'b0;
      lines_q         <= 13'd0;
      line_active_q   <= 1'b0;
      line_fill_q     <= 1'b0;
      column_q        <= 10'd0;
      trail_q         <= 2'd0;
      toggle_q        <= 1'b0;
      token_q         <= 1'b0;
      current_valid_q <= 1'b0;
      debt_count_q    <= 2'd0;
      edge_write_q    <= 2'd0;
      edge_read_q     <= 2'd0;
      in_flight_q     <= 6'd0;
      copy_all_q      <= 1'b0;
      busy_q          <= 1'b0;
      early_sof_q     <= 1'b0;
      extra_line_q    <= 1'b0;
      eol_mismatch_q  <= 1'b0;
    end else begin
      input_valid_q   <= input_valid_d;
      in_ready_q      <= in_ready_d;
      armed_q         <= commit_armed;
      armed_mask_q    <= armed_mask_d;
      configured_q    <= configured_d;
      enable_q        <= enable_d;
      width_q         <= width_d;
      if (copy_load) begin
        column_last_q <= width_last_setting;
        height_last_q <= height_last_setting;
      end
      frame_open_q    <= frame_open_d;
      if (copy_frame)
        round_q <= ~round_q;
      if (start_frame)
        frame_round_q <= round_q ^ copy_frame;
      if (start_frame)
        lines_q <= 13'd0;
      else if (line_end_real)
        lines_q <= lines_q + 13'd1;
      line_active_q   <= line_active_d;
      line_fill_q     <= line_fill_d;
      column_q        <= column_d;
      if (line_end)
        trail_q <= current_valid_q ? 2'd2 : 2'd0;
      else if (trailing)
        trail_q <= trail_q - 2'd1;
      if (read_now)
        toggle_q <= ~toggle_q;
      token_q         <= copy_frame | (token_q & ~switch_now & ~copy_fire);
      if (start_any)
        current_valid_q <= line_row_valid;
      debt_count_q    <= debt_count_d;
      if (start_real)
        edge_write_q <= edge_write_q + 2'd1;
      else if (close_partial)
        edge_write_q <= edge_write_q - 2'd1;
      if (eol_now)
        edge_read_q <= edge_read_q + 2'd1;
      in_flight_q     <= in_flight_q + {5'd0, result_now} - {5'd0, pixel_taken};
      copy_all_q      <= copy_fire;
      busy_q          <= ~idle | sof_waiting;
      early_sof_q     <= close_early;
      extra_line_q    <= drop;
      eol_mismatch_q  <= (start_real | (issue_middle & line_real & input_data)) &
                         (input_eol_q != (line_active_q & column_last));
    end
  end

  // ROW DESCRIPTORS AND EDGE FIFO
  always @(posedge clk) begin
    if (start_any)
      current_row_q <= line_row;
    if (line_end)
      trail_row_q <= current_row_q;
    debt_head_q <= debt_head_d;
    debt_tail_q <= debt_tail_d;
  end

  // Each entry is written under its own decode. Yosys writes an indexed
  // part-select with a variable base on the left as a read at a negative
  // base, which Verilator takes as base zero.
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : gen_edge_entry
      always @(posedge clk)
        if (start_real && edge_write_q == entry)
          edge_fifo_q[2*entry +: 2] <= input_edge_q;
    end
  endgenerate

  // STAGE B
  wire stage_clk;

  fcs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  reg        column_shift_q;
  reg        column_fill_q;
  reg        column_odd_q;
  reg        column_buffer_q;
  reg [47:0] column_pixel_q;
  reg        sram_read_q;
  reg        sram_write_q;
  reg [8:0]  sram_address_q;
  reg        result_valid_q;
  reg        result_switch_q;
  reg        result_sof_q;
  reg        result_eol_q;
  reg [1:0]  result_edge_q;
  reg        result_last_q;
  reg        result_row_odd_q;
  reg        result_column_odd_q;
  reg [1:0]  result_top_q;
  reg [1:0]  result_bottom_q;
  reg        result_near_q;
  reg [1:0]  result_left_q;
  reg [1:0]  result_right_q;

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      column_shift_q  <= 1'b0;
      sram_read_q     <= 1'b0;
      sram_write_q    <= 1'b0;
      result_valid_q  <= 1'b0;
      result_switch_q <= 1'b0;
    end else begin
      column_shift_q  <= shift;
      sram_read_q     <= read_now;
      sram_write_q    <= write_now;
      result_valid_q  <= result_now;
      result_switch_q <= switch_now;
    end
  end

  always @(posedge stage_clk) begin
    column_fill_q       <= column_fill_now;
    column_odd_q        <= column_index[0];
    column_buffer_q     <= toggle_q ^ column_even;
    column_pixel_q      <= input_pixel_q;
    sram_address_q      <= address_now;
    result_sof_q        <= sof_now;
    result_eol_q        <= eol_now;
    result_edge_q       <= edge_fifo_q[2*edge_read_q +: 2];
    result_last_q       <= eol_now & result_row[ROW_LAST];
    result_row_odd_q    <= result_row[ROW_ODD];
    result_column_odd_q <= column_odd_now;
    result_top_q        <= result_row[ROW_TOP +: 2];
    result_bottom_q     <= result_row[ROW_BOTTOM +: 2];
    result_near_q       <= result_row[ROW_NEAR];
    result_left_q       <= left_now;
    result_right_q      <= right_now;
  end

  // OUTPUTS
  // in_ready is forced low by the reset itself, so no pixel is taken in the
  // cycles between the assertion of pix_rst_n and the next clock edge.
  assign in_ready           = in_ready_q & rst_n;
  assign commit_start       = copy_load;
  assign copy_all           = copy_all_q;
  assign busy               = busy_q;
  assign event_early_sof    = early_sof_q;
  assign event_extra_line   = extra_line_q;
  assign event_eol_mismatch = eol_mismatch_q;

  assign stage_write  = write_now;
  assign stage_fill   = column_fill_now;
  assign stage_buffer = toggle_q;
  assign stage_pixel  = input_pixel_q;

  assign column_shift  = column_shift_q;
  assign column_fill   = column_fill_q;
  assign column_odd    = column_odd_q;
  assign column_buffer = column_buffer_q;
  assign column_pixel  = column_pixel_q;
  assign sram_read     = sram_read_q;
  assign sram_write    = sram_write_q;
  assign sram_address  = sram_address_q;

  assign result_valid      = result_valid_q;
  assign result_switch     = result_switch_q;
  assign result_sof        = result_sof_q;
  assign result_eol        = result_eol_q;
  assign result_edge       = result_edge_q;
  assign result_last       = result_last_q;
  assign result_row_odd    = result_row_odd_q;
  assign result_column_odd = result_column_odd_q;
  assign result_top        = result_top_q;
  assign result_bottom     = result_bottom_q;
  assign result_near       = result_near_q;
  assign result_left       = result_left_q;
  assign result_right      = result_right_q;

endmodule
