`timescale 1ns/1ps

module fcs_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CTRL            = 8'h04;
  localparam logic [7:0] ADDR_COMMIT          = 8'h08;
  localparam logic [7:0] ADDR_STATUS          = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h10;
  localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h14;
  localparam logic [7:0] ADDR_STRIPE_WIDTH    = 8'h20;
  localparam logic [7:0] ADDR_FRAME_HEIGHT    = 8'h24;
  localparam logic [7:0] ADDR_ALPHA_OVERRIDE  = 8'h28;
  localparam logic [7:0] ADDR_CHROMA_GAIN     = 8'h30;
  localparam logic [7:0] ADDR_SELECT_RATIO    = 8'h34;
  localparam logic [7:0] ADDR_DISPARITY_FLOOR = 8'h38;
  localparam logic [7:0] ADDR_VARIANCE_FLOOR  = 8'h3C;
  localparam logic [7:0] ADDR_DIR_GAIN        = 8'h40;
  localparam logic [7:0] ADDR_CURVE           = 8'h80;

  localparam logic [31:0] STICKY_MASK = 32'h0700_0000;
  localparam logic [31:0] STATUS_EARLY_SOF = 32'h0100_0000;
  localparam int NUM_SETTINGS = 32;

  // SIZES AND MODES
  localparam int IN_MAX = 65536;
  localparam int OUT_MAX = 65536;
  localparam int REG_MAX = 4096;
  localparam int T_MAX = 256;
  localparam int NO_LIMIT = 1 << 30;
  localparam logic [63:0] LIST_END = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam int GAP_FULL = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_BLANK = 2;
  localparam int GAP_SWEEP = 3;
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_DIRECTED = 2;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [11:0] in_raw = '0;
  logic [11:0] in_y = '0;
  logic [11:0] in_cb = '0;
  logic [11:0] in_cr = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic [1:0]  in_edge = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [11:0] out_y;
  logic [11:0] out_cb;
  logic [11:0] out_cr;
  logic        out_sof;
  logic        out_eol;
  logic [1:0]  out_edge;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        hready_block = 1'b0;   // another slave holding the bus

  assign hready = hreadyout & ~hready_block;

  fcs dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_raw    (in_raw),
    .in_y      (in_y),
    .in_cb     (in_cb),
    .in_cr     (in_cr),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_edge   (in_edge),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_y     (out_y),
    .out_cb    (out_cb),
    .out_cr    (out_cr),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_edge  (out_edge),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int    seed = 1;
  int    directions = 2;
  real   pix_period_ns = 0.889;
  real   pix_high_ns;
  real   pix_low_ns;
  real   hclk_half_ns = 1.25;

  // ERRORS
  int errors = 0;
  int mismatches = 0;
  int other_mismatches = 0;
  bit either_outcome = 1'b0;    // the output may match other_mem instead
  int show = 8;                 // mismatches printed per pass
  bit monitors_on = 1'b0;

  task automatic error(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // RANDOM NUMBERS
  // Own generators keep every run repeatable on every simulator, and the
  // pixel side has its own so that it never races the main sequence.
  int unsigned main_state = 32'h1;
  int unsigned pix_state = 32'h2;

  function automatic int unsigned xorshift(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int main_range(input int low, input int high);
    main_state = xorshift(main_state);
    return low + int'(main_state % (high - low + 1));
  endfunction

  function automatic int pix_range(input int low, input int high);
    pix_state = xorshift(pix_state);
    return low + int'(pix_state % (high - low + 1));
  endfunction

  // CLOCKS
  int pix_cycle = 0;
  int hclk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    pix_high_ns = $floor(pix_period_ns * 500.0 + 0.5) / 1000.0;
    pix_low_ns = pix_period_ns - pix_high_ns;
    #0.137;
    forever begin
      pix_clk = 1'b1;
      #(pix_high_ns);
      pix_clk = 1'b0;
      #(pix_low_ns);
    end
  end

  // The fabric clock starts on an odd offset so that its edges walk across
  // the pixel clock instead of lining up with it.
  initial begin
    #0.911;
    forever begin
      hclk = 1'b1;
      #(hclk_half_ns);
      hclk = 1'b0;
      #(hclk_half_ns);
    end
  end

  realtime hclk_rise_time = 0;

  always @(posedge pix_clk) pix_cycle <= pix_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;
  always @(posedge hclk) hclk_rise_time = $realtime;

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_pix(input int cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  // Returns just before the one of the next 16 falling edges of pix_clk
  // that lies nearest to phase_ns after a rising edge of hclk
  task automatic wait_hclk_phase(input real phase_ns);
    real period;
    real edge_ns;
    real offset;
    real miss;
    real best_miss;
    real best_edge;
    period = 2.0 * hclk_half_ns;
    @(negedge pix_clk);
    best_miss = period;
    best_edge = $realtime + pix_period_ns;
    for (int k = 1; k <= 16; k++) begin
      edge_ns = $realtime + real'(k) * pix_period_ns;
      offset = edge_ns - hclk_rise_time;
      offset -= period * $floor(offset / period);
      miss = offset - phase_ns;
      miss -= period * $floor(miss / period + 0.5);
      if (miss < 0.0)
        miss = -miss;
      if (miss < best_miss) begin
        best_miss = miss;
        best_edge = edge_ns;
      end
    end
    #(best_edge - $realtime - 0.1);
  endtask

  // WATCHDOG
  realtime progress_time = 0;
  realtime watchdog_ns = 60000.0;
  realtime run_limit_ns = 3000000.0;

  initial begin
    forever begin
      #(1000.0);
      if ($realtime - progress_time > watchdog_ns) begin
        $display("ERROR %0.1f ns: no progress for %0.0f ns (input %0d of %0d, output %0d of %0d)",
                 $realtime, watchdog_ns, px_idx - px_start, px_end - px_start,
                 ox_idx - ox_start, ox_end - ox_start);
        $display("BENCH FAIL watchdog in test %s", test_name);
        $finish;
      end
      if ($realtime > run_limit_ns) begin
        $display("BENCH FAIL run limit of %0.0f ns reached in test %s", run_limit_ns, test_name);
        $finish;
      end
    end
  end

  // CASE STORAGE
  logic [63:0] in_mem [IN_MAX];
  logic [63:0] out_mem [OUT_MAX];
  logic [63:0] other_mem [OUT_MAX];      // the other outcome, where either is allowed
  logic [63:0] reg_mem [REG_MAX];
  logic [63:0] load_mem [REG_MAX];
  logic [63:0] status_mem [2];
  int          in_accept_cycle [IN_MAX];
  int          in_offer_cycle [IN_MAX];   // first cycle the pixel was offered
  int          out_cycle [OUT_MAX];

  int          pass_in_count = 0;
  int          pass_out_count = 0;
  int          pass_reg_count = 0;
  int          pass_sofs = 0;          // sof words in the stream
  int          pass_frame_count = 0;   // expected FRAME_COUNT steps
  int          pass_width = 1024;
  int          pass_height = 4320;
  int          frame_lines [256];      // complete lines of each input frame
  int          frame_widths [256];
  int          frame_heights [256];
  int          frame_in_start [256];   // its sof in the input
  int          commit_at [256];        // COMMIT this many pixels into the frame before, if not negative
  bit          frame_repeat [256];     // a register written twice for the frame
  int          frame_out_start [256];  // its first pixel in the expected output
  logic [31:0] pass_sticky = '0;
  bit          pass_status_known = 1'b1;
  string       pass_names = "";

  function automatic bit in_is_sof(input int index);
    return in_mem[index][51];
  endfunction

  function automatic bit in_is_eol(input int index);
    return in_mem[index][50];
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic pass_clear();
    pass_in_count = 0;
    pass_out_count = 0;
    pass_reg_count = 0;
    pass_sofs = 0;
    pass_frame_count = 0;
    pass_width = 1024;
    pass_height = 4320;
    pass_sticky = '0;
    pass_status_known = 1'b1;
    pass_names = "";
    for (int f = 0; f < 256; f++)
      commit_at[f] = -1;
    px_stop_index = NO_LIMIT;
  endtask

  // Appends one case to the pass, so that several cases can run back to
  // back. Frame numbers of the settings are shifted by the sof words that
  // the earlier cases of the pass hold.
  task automatic do_append(input string name);
    string path;
    int    count;
    int    frame;
    int    first;
    int    pixels;
    int    outputs;

    pass_names = (pass_names == "") ? name : {pass_names, "+", name};

    path = {cases_dir, "/", name, ".in.hex"};
    if (!file_exists(path)) begin
      error($sformatf("missing case file %s", path));
      return;
    end
    for (int i = pass_in_count; i < IN_MAX; i++)
      in_mem[i] = LIST_END;
    $readmemh(path, in_mem, pass_in_count);
    count = 0;
    while (pass_in_count + count < IN_MAX && in_mem[pass_in_count + count] != LIST_END)
      count++;
    frame = pass_sofs;
    first = pass_in_count;
    for (int i = pass_in_count; i < pass_in_count + count; i++)
      if (in_is_sof(i))
        pass_sofs++;
    pass_in_count += count;

    path = {cases_dir, "/", name, ".out.hex"};
    if (!file_exists(path)) begin
      error($sformatf("missing case file %s", path));
      return;
    end
    for (int i = pass_out_count; i < OUT_MAX; i++)
      out_mem[i] = LIST_END;
    $readmemh(path, out_mem, pass_out_count);
    count = 0;
    while (pass_out_count + count < OUT_MAX && out_mem[pass_out_count + count] != LIST_END)
      count++;
    pass_out_count += count;

    path = {cases_dir, "/", name, ".reg.hex"};
    if (!file_exists(path)) begin
      error($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < REG_MAX; i++)
      load_mem[i] = LIST_END;
    $readmemh(path, load_mem);
    for (int i = 0; i < REG_MAX && load_mem[i] != LIST_END; i++) begin
      reg_mem[pass_reg_count] = load_mem[i];
      reg_mem[pass_reg_count][63:48] = 16'(int'(load_mem[i][63:48]) + frame);
      pass_reg_count++;
    end

    // Complete lines of each frame, from the width and height in force at
    // its sof. Pixels past FRAME_HEIGHT lines, or before the first sof,
    // are dropped.
    outputs = (frame > 0) ? frame_out_start[frame - 1] + frame_lines[frame - 1] * frame_widths[frame - 1] : 0;
    for (int f = frame; f < pass_sofs && f < 256; f++) begin
      for (int i = 0; i < pass_reg_count; i++) begin
        if (int'(reg_mem[i][63:48]) == f && reg_mem[i][47:40] == ADDR_STRIPE_WIDTH)
          pass_width = int'(stored_value(ADDR_STRIPE_WIDTH, reg_mem[i][31:0]));
        if (int'(reg_mem[i][63:48]) == f && reg_mem[i][47:40] == ADDR_FRAME_HEIGHT)
          pass_height = int'(stored_value(ADDR_FRAME_HEIGHT, reg_mem[i][31:0]));
      end
      while (!in_is_sof(first))
        first++;
      pixels = 1;
      while (first + pixels < pass_in_count && !in_is_sof(first + pixels))
        pixels++;
      frame_widths[f] = pass_width;
      frame_heights[f] = pass_height;
      frame_in_start[f] = first;
      frame_repeat[f] = 1'b0;
      for (int i = 0; i < pass_reg_count; i++)
        for (int k = 0; k < i; k++)
          if (int'(reg_mem[i][63:48]) == f && int'(reg_mem[k][63:48]) == f
              && reg_mem[i][47:40] == reg_mem[k][47:40])
            frame_repeat[f] = 1'b1;
      frame_lines[f] = (pixels / pass_width < pass_height) ? pixels / pass_width : pass_height;
      frame_out_start[f] = outputs;
      outputs += frame_lines[f] * pass_width;
      first += pixels;
    end
    if (outputs != pass_out_count)
      error($sformatf("%s: its frames give %0d output pixels, the expected output holds %0d",
                      pass_names, outputs, pass_out_count));

    path = {cases_dir, "/", name, ".status.hex"};
    if (file_exists(path)) begin
      status_mem[0] = '0;
      $readmemh(path, status_mem);
      pass_frame_count += int'(status_mem[0][15:0]);
      pass_sticky |= status_mem[0][31:0] & STICKY_MASK;
    end else begin
      pass_status_known = 1'b0;
    end
  endtask

  function automatic bit frame_has_settings(input int frame);
    for (int i = 0; i < pass_reg_count; i++)
      if (int'(reg_mem[i][63:48]) == frame)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int next_settings_frame(input int frame);
    int next;
    next = NO_LIMIT;
    for (int i = 0; i < pass_reg_count; i++)
      if (int'(reg_mem[i][63:48]) > frame && int'(reg_mem[i][63:48]) < next)
        next = int'(reg_mem[i][63:48]);
    return next;
  endfunction

  // PIXEL SIDE
  // Everything on the pixel ports happens at the falling edge: the outputs
  // seen there are the ones the next rising edge takes, and the inputs
  // driven there hold for half a cycle on either side of it.
  bit px_run = 1'b0;
  bit px_abort = 1'b0;          // reset under way: keep offering, count nothing
  bit px_probe = 1'b0;          // offer the next word, it must not be taken
  bit px_lookahead = 1'b0;      // hold a frame's last pixel, not the next sof
  int px_gap_mode = GAP_FULL;
  int px_idx = 0;
  int px_start = 0;
  int px_end = 0;
  int px_sofs = 0;              // sof words taken in this pass
  int px_ready_frames = NO_LIMIT;
  int px_gap_left = 0;
  int px_hold = 0;
  int px_hold_limit = 20000;
  int px_stop_index = NO_LIMIT;  // offer nothing from this pixel on
  bit px_offering = 1'b0;
  int px_first_accept = -1;
  realtime px_first_time = 0;   // rising edge that took the pass's first pixel
  int px_last_accept = -1;
  int px_probe_cycles = 0;
  int px_frame_gaps = 0;        // frame gaps so far, to walk through every kind
  int px_line_gaps = 0;
  int px_fixed_gap = -1;        // gap before every sof, when not negative
  bit px_sof_bound = 1'b0;      // check how long a sof waits
  int px_sof_wait = 0;

  bit ox_run = 1'b0;
  int ox_mode = OUT_ALWAYS;
  bit ox_stop = 1'b0;           // main sequence holds out_ready low
  int ox_idx = 0;
  int ox_start = 0;
  int ox_end = 0;
  int ox_frame = -1;
  int ox_row = 0;
  int ox_col = 0;
  int ox_stall_spacing = 11;
  int ox_stall_events = 0;
  int ox_stall_delay = 0;
  int ox_stall_left = 0;
  int ox_unexpected = 0;
  bit ox_fresh = 1'b1;
  bit ox_was_held = 1'b0;
  bit ox_stalled = 1'b0;        // out_ready was low during the pass
  realtime ox_done_time = 0;    // the pass's last output pixel was seen taken
  logic [39:0] ox_held_word = '0;
  int pix_resets = 0;
  int ox_held_resets = 0;

  bit rst_low_at_edge = 1'b1;

  always @(posedge pix_clk) rst_low_at_edge <= !pix_rst_n;

  // OUTPUT PIXELS TAKEN
  // Counted at the rising edge itself, so that the pixels taken while the
  // monitor below stands still for a pixel reset are counted too.
  int      taken_count = 0;
  realtime taken_time = 0;          // edge of the last pixel taken
  int      reset_taken_count = 0;   // taken_count where pix_rst_n fell
  realtime reset_taken_time = 0;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = 0;

  always @(posedge pix_clk) begin
    if (out_valid && out_ready) begin
      taken_count++;
      taken_time = $realtime;
    end
  end

  always @(negedge pix_rst_n) begin
    reset_fall_time = $realtime;
    reset_taken_count = taken_count;
    reset_taken_time = taken_time;
  end

  always @(posedge pix_rst_n)
    reset_rise_time = $realtime;

  // A frame whose last pixel was taken in the last COUNT_WINDOW pixel
  // cycles before pix_rst_n fell may go uncounted. Two picoseconds of
  // margin cover a reset that falls right on an edge.
  localparam int COUNT_WINDOW = 8;

  function automatic bit last_in_count_window();
    return reset_fall_time - reset_taken_time < real'(COUNT_WINDOW) * pix_period_ns + 0.002;
  endfunction

  function automatic string pixel_text(input logic [39:0] word);
    return $sformatf("y %0d cb %0d cr %0d sof %0d eol %0d edge %0d",
                     word[35:24], $signed(word[23:12]), $signed(word[11:0]),
                     word[39], word[38], word[37:36]);
  endfunction

  // Gaps of the sweep, in the order they are used: a frame end takes the
  // next pair, as lines of its own width plus cycles.
  localparam int SWEEP_FRAME_GAPS = 24;
  localparam int SWEEP_LINE_GAPS = 7;
  int sweep_frame_lines [SWEEP_FRAME_GAPS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1,
                                               2, 2, 2, 2, 2, 2, 2, 3, 0, 0, 0};
  int sweep_frame_cycles [SWEEP_FRAME_GAPS] = '{0, 1, 2, 3, 4, -3, -2, -1, 0, 1, 2, 3, 4,
                                                -2, -1, 0, 1, 2, 3, 5, 0, 5, 6, 2};
  int sweep_line_gap [SWEEP_LINE_GAPS] = '{0, 1, 2, 3, 1, 2, 0};

  task automatic schedule_gap(input int index);
    int choice;
    px_gap_left = 0;
    if (px_fixed_gap >= 0 && index + 1 < px_end && in_is_sof(index + 1)) begin
      px_gap_left = px_fixed_gap;
      return;
    end
    if (px_gap_mode == GAP_SWEEP && index + 1 < px_end) begin
      if (in_is_sof(index + 1)) begin
        px_gap_left = sweep_frame_lines[px_frame_gaps % SWEEP_FRAME_GAPS] * frame_widths[(px_sofs > 0) ? px_sofs - 1 : 0]
                      + sweep_frame_cycles[px_frame_gaps % SWEEP_FRAME_GAPS];
        px_frame_gaps++;
      end else if (in_is_eol(index)) begin
        px_gap_left = sweep_line_gap[px_line_gaps % SWEEP_LINE_GAPS];
        px_line_gaps++;
      end
    end
    if (px_gap_mode == GAP_RANDOM) begin
      if (pix_range(0, 99) < 25)
        px_gap_left = (pix_range(0, 15) == 0) ? pix_range(10, 70) : pix_range(1, 6);
    end else if (px_gap_mode == GAP_BLANK && index + 1 < px_end) begin
      choice = pix_range(0, 7);
      if (in_is_sof(index + 1)) begin
        choice = px_frame_gaps % 8;
        px_frame_gaps++;
        case (choice)
          0: px_gap_left = 0;
          1: px_gap_left = 1;
          2: px_gap_left = 6;
          3: px_gap_left = 33;
          4: px_gap_left = 70;
          5: px_gap_left = 131;
          6: px_gap_left = 200;
          default: px_gap_left = 400;
        endcase
      end else if (in_is_eol(index)) begin
        case (choice)
          0: px_gap_left = 0;
          1: px_gap_left = 1;
          2: px_gap_left = 2;
          3: px_gap_left = 3;
          4: px_gap_left = 7;
          5: px_gap_left = 20;
          6: px_gap_left = 45;
          default: px_gap_left = 90;
        endcase
      end
    end
  endtask

  // A sof waits only for a phantom flush line in progress or for the padding
  // of a partial line, and for owed flush lines at the old width when the
  // width changes, so with the output never stalled it waits at most one
  // line at the same width and three at another.
  task automatic check_sof_wait();
    int old_width;
    int bound;
    old_width = frame_widths[px_sofs - 1];
    bound = (old_width == frame_widths[px_sofs]) ? old_width + 2 : 3 * old_width + 4;
    if (px_sof_wait > bound)
      error($sformatf("%s: sof of frame %0d waited %0d cycles, above %0d", pass_names, px_sofs,
                      px_sof_wait, bound));
  endtask

  task automatic drive_pixel(input logic [63:0] word);
    {in_sof, in_eol, in_edge} = word[51:48];
    in_raw = word[47:36];
    in_y = word[35:24];
    in_cb = word[23:12];
    in_cr = word[11:0];
  endtask

  function automatic logic [31:0] pix_junk();
    pix_state = xorshift(pix_state);
    return pix_state;
  endfunction

  task automatic drive_junk();
    logic [63:0] word;
    word = {pix_junk(), pix_junk()};
    drive_pixel(word);
  endtask

  always @(negedge pix_clk) begin
    logic [39:0] got;
    logic [39:0] expected;
    bit          take;

    // Reset rule: no port takes a transfer while the pixel side is in reset.
    if (monitors_on && !pix_rst_n && rst_low_at_edge) begin
      if (in_ready)
        error("in_ready high during pixel reset");
      if (out_valid)
        error("out_valid high during pixel reset");
    end

    // OUTPUT PORT
    if (ox_stop) begin
      out_ready = 1'b0;
    end else if (ox_mode == OUT_RANDOM) begin
      if (ox_stall_left > 0) begin
        out_ready = 1'b0;
        ox_stall_left--;
      end else if (pix_range(0, 99) < 20) begin
        out_ready = 1'b0;
        ox_stall_left = (pix_range(0, 9) == 0) ? pix_range(20, 60) : pix_range(0, 5);
      end else begin
        out_ready = 1'b1;
      end
    end else if (ox_mode == OUT_DIRECTED) begin
      if (ox_stall_delay > 0) begin
        out_ready = 1'b1;
        ox_stall_delay--;
      end else if (ox_stall_left > 0) begin
        out_ready = 1'b0;
        ox_stall_left--;
      end else begin
        out_ready = 1'b1;
      end
    end else begin
      out_ready = 1'b1;
    end

    if (ox_run && !out_ready)
      ox_stalled = 1'b1;

    got = {out_sof, out_eol, out_edge, out_y, out_cb, out_cr};
    if (monitors_on && pix_rst_n && !px_abort) begin
      if (ox_was_held && ox_held_resets == pix_resets) begin
        if (!out_valid)
          error("out_valid fell while out_ready was low");
        else if (got != ox_held_word)
          error($sformatf("output changed while held: %s, then %s",
                          pixel_text(ox_held_word), pixel_text(got)));
      end
      if (out_valid) begin
        if (ox_run && ox_idx < ox_end) begin
          if (ox_fresh)
            out_cycle[ox_idx] = pix_cycle;
          if (out_ready) begin
            expected = out_mem[ox_idx][39:0];
            if (expected[39]) begin
              ox_frame++;
              ox_row = 0;
              ox_col = 0;
            end
            if (either_outcome && got != other_mem[ox_idx][39:0])
              other_mismatches++;
            if (got != expected) begin
              mismatches++;
              if (mismatches <= show && !either_outcome)
                $display("MISMATCH %0.1f ns: %s output %0d, output frame %0d row %0d col %0d: got %s, expected %s",
                         $realtime, pass_names, ox_idx - ox_start, ox_frame, ox_row, ox_col,
                         pixel_text(got), pixel_text(expected));
            end
            if (expected[38]) begin
              ox_row++;
              ox_col = 0;
            end else begin
              ox_col++;
            end
            ox_idx++;
            if (ox_idx == ox_end)
              ox_done_time = $realtime;
            progress_time = $realtime;
          end
        end else begin
          ox_unexpected++;
          if (ox_unexpected <= 4)
            error($sformatf("output with none expected (%s): %s", pass_names, pixel_text(got)));
          else
            errors++;
        end
      end
      ox_was_held = out_valid && !out_ready;
      ox_held_word = got;
      ox_held_resets = pix_resets;
      ox_fresh = !out_valid || out_ready;
    end else begin
      ox_was_held = 1'b0;
      ox_fresh = 1'b1;
    end

    // INPUT PORT
    if (px_abort && px_run) begin
      drive_pixel(in_mem[px_idx]);
      in_valid = 1'b1;
    end else if (px_abort) begin
      in_valid = 1'b0;
      drive_junk();
    end else if (px_probe) begin
      drive_pixel(in_mem[px_idx]);
      in_valid = 1'b1;
      px_probe_cycles++;
      if (in_ready)
        error("in_ready high with ENABLE clear");
    end else if (px_run && px_idx < px_end) begin
      if (!px_offering) begin
        take = 1'b1;
        if (px_gap_left > 0) begin
          px_gap_left--;
          take = 1'b0;
        end else if (px_idx >= px_stop_index) begin
          take = 1'b0;
        end else if (in_is_sof(px_idx) && px_sofs >= px_ready_frames) begin
          take = 1'b0;
        end else if (px_lookahead && !in_is_sof(px_idx) && px_idx + 1 < px_end && in_is_sof(px_idx + 1)
                     && px_sofs >= px_ready_frames && !frame_repeat[px_sofs] && px_hold < px_hold_limit) begin
          px_hold++;
          take = 1'b0;
        end
        if (take) begin
          px_offering = 1'b1;
          in_offer_cycle[px_idx] = pix_cycle + 1;
          px_hold = 0;
          px_sof_wait = 0;
        end
      end
      if (px_offering) begin
        drive_pixel(in_mem[px_idx]);
        in_valid = 1'b1;
        if (in_ready) begin
          in_accept_cycle[px_idx] = pix_cycle + 1;
          if (px_first_accept < 0) begin
            px_first_accept = pix_cycle + 1;
            px_first_time = $realtime + pix_low_ns;
          end
          px_last_accept = pix_cycle + 1;
          if (in_is_sof(px_idx)) begin
            if (px_sof_bound && px_sofs > 0)
              check_sof_wait();
            px_sofs++;
          end
          if (ox_mode == OUT_DIRECTED && (px_idx - px_start) % ox_stall_spacing == ox_stall_spacing - 1
              && ox_stall_left == 0 && ox_stall_delay == 0) begin
            ox_stall_delay = ox_stall_events % 4;
            ox_stall_left = 1 + (ox_stall_events * 5) % 6;
            ox_stall_events++;
          end
          schedule_gap(px_idx);
          px_idx++;
          px_offering = 1'b0;
          progress_time = $realtime;
        end else if (in_is_sof(px_idx)) begin
          px_sof_wait++;
        end
      end else begin
        in_valid = 1'b0;
        drive_junk();
      end
    end else begin
      in_valid = 1'b0;
      drive_junk();
    end
  end

  // AHB-LITE MASTER
  // A batch is a list of single transfers. Each transfer takes its address
  // phase after t_gap idle cycles, so gap 0 puts it in the data phase of the
  // one before. Every data phase is checked: OKAY in one cycle, or ERROR
  // with hreadyout low in the first cycle and high in the second.
  logic [7:0]  t_addr [T_MAX];
  logic        t_write [T_MAX];
  logic [2:0]  t_size [T_MAX];
  logic [1:0]  t_trans [T_MAX];
  logic        t_sel [T_MAX];
  logic [31:0] t_wdata [T_MAX];
  int          t_gap [T_MAX];
  logic        t_resp [T_MAX];
  logic [31:0] t_rdata [T_MAX];
  realtime     t_time [T_MAX];          // end of the data phase, at the hclk falling edge
  bit          t_release_reset = 1'b0;  // raise hresetn with the first address phase
  realtime     fabric_release_time = 0; // last rise of hresetn
  int          t_reset_index = -1;      // lower hresetn t_reset_delay cycles into this data phase
  int          t_reset_delay = 0;
  int          t_reset_cycle = 0;
  int          t_count = 0;

  task automatic t_clear();
    t_count = 0;
  endtask

  task automatic t_add(input logic [7:0] addr, input logic write, input logic [31:0] data,
                       input int gap = 0, input logic [2:0] size = 3'b010,
                       input logic [1:0] trans = 2'b10, input logic sel = 1'b1);
    if (t_count == T_MAX) begin
      error("too many transfers in one batch");
      return;
    end
    t_addr[t_count] = addr;
    t_write[t_count] = write;
    t_wdata[t_count] = data;
    t_gap[t_count] = gap;
    t_size[t_count] = size;
    t_trans[t_count] = trans;
    t_sel[t_count] = sel;
    t_resp[t_count] = 1'b0;
    t_rdata[t_count] = '0;
    t_count++;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 8'(main_range(0, 255));
    hsize = 3'b010;
  endtask

  bit t_go = 1'b0;

  task automatic ahb_batch();
    t_go = 1'b1;
    wait (!t_go);
  endtask

  initial begin : ahb_engine
    int next;
    int phase;
    int idle;
    int countdown;
    bit error_first [T_MAX];
    bit seen_ready;
    bit seen_resp;

    forever begin
      wait (t_go);
      next = 0;
      phase = -1;
      idle = (t_count > 0) ? t_gap[0] : 0;
      countdown = -1;
      for (int i = 0; i < t_count; i++)
        error_first[i] = 1'b0;

      while (next < t_count || phase >= 0 || countdown >= 0) begin
        @(negedge hclk);
        if (phase >= 0 && t_write[phase])
          hwdata = t_wdata[phase];
        if (phase >= 0 && phase == t_reset_index && !error_first[phase]) begin
          countdown = t_reset_delay;
          t_reset_index = -1;
        end
        if (countdown == 0) begin
          hresetn = 1'b0;
          t_reset_cycle = hclk_cycle;
        end
        if (countdown >= 0)
          countdown--;
        seen_ready = hreadyout;
        seen_resp = hresp;
        if (phase >= 0) begin
          if (!seen_ready) begin
            if (!seen_resp)
              error($sformatf("wait state on transfer to 0x%02h", t_addr[phase]));
            else if (error_first[phase])
              error($sformatf("ERROR response to 0x%02h longer than two cycles", t_addr[phase]));
            error_first[phase] = 1'b1;
          end else begin
            if (seen_resp && !error_first[phase])
              error($sformatf("one-cycle ERROR response to 0x%02h", t_addr[phase]));
            if (!seen_resp && error_first[phase])
              error($sformatf("OKAY after a first ERROR cycle on 0x%02h", t_addr[phase]));
            t_resp[phase] = seen_resp;
            t_rdata[phase] = hrdata;
            t_time[phase] = $realtime;
            progress_time = $realtime;
          end
        end else if (!seen_ready || (seen_resp && hresetn)) begin
          error("hreadyout low or hresp high with no transfer");
        end

        if (seen_ready) begin
          if (next < t_count && idle == 0) begin
            if (t_release_reset) begin
              hresetn = 1'b1;
              fabric_release_time = $realtime;
            end
            t_release_reset = 1'b0;
            hsel = t_sel[next];
            htrans = t_trans[next];
            haddr = t_addr[next];
            hwrite = t_write[next];
            hsize = t_size[next];
            phase = next;
            next++;
            if (next < t_count)
              idle = t_gap[next];
          end else begin
            bus_idle();
            phase = -1;
            if (idle > 0)
              idle--;
          end
        end
      end
      @(negedge hclk);
      t_go = 1'b0;
    end
  end

  // AHB RESPONSE TIMING
  // Checked at every hclk edge, outside batches too. Only OKAY may follow
  // an edge with hresetn low, and at that edge itself a data phase may
  // already show OKAY.
  localparam int RESPONSE_OKAY = 0;      // no data phase
  localparam int RESPONSE_DATA = 1;      // OKAY or the first ERROR cycle
  localparam int RESPONSE_SECOND = 2;    // second ERROR cycle

  int response_state = -1;               // no edge seen yet
  bit response_after_reset = 1'b0;

  always @(posedge hclk) begin
    bit okay;
    okay = hreadyout && !hresp;
    case (response_state)
      RESPONSE_OKAY:
        if (!okay)
          error($sformatf("hreadyout %b and hresp %b %s, expected OKAY", hreadyout, hresp,
                          response_after_reset ? "after an edge with hresetn low" : "with no data phase"));
      RESPONSE_DATA:
        if (hreadyout == hresp)
          error($sformatf("hreadyout %b and hresp %b in a data phase, expected OKAY or the first ERROR cycle",
                          hreadyout, hresp));
      RESPONSE_SECOND:
        if (!(hreadyout && hresp) && !(okay && !hresetn))
          error($sformatf("hreadyout %b and hresp %b in the second ERROR cycle", hreadyout, hresp));
      default: ;
    endcase

    response_after_reset = !hresetn;
    if (!hresetn)
      response_state = RESPONSE_OKAY;
    else if (response_state == RESPONSE_DATA && !hreadyout)
      response_state = RESPONSE_SECOND;
    else if (hsel && hready && htrans[1])
      response_state = RESPONSE_DATA;
    else
      response_state = RESPONSE_OKAY;
  end

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data, output logic resp);
    t_clear();
    t_add(addr, 1'b1, data, 1);
    ahb_batch();
    resp = t_resp[0];
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data, output logic resp);
    t_clear();
    t_add(addr, 1'b0, 32'h0, 1);
    ahb_batch();
    data = t_rdata[0];
    resp = t_resp[0];
  endtask

  // REGISTER RULES
  logic [31:0] shadow [64];

  function automatic logic [7:0] setting_addr(input int index);
    if (index == 0)
      return ADDR_CTRL;
    if (index == 1)
      return ADDR_STRIPE_WIDTH;
    if (index == 2)
      return ADDR_FRAME_HEIGHT;
    if (index < 7)
      return 8'(ADDR_CHROMA_GAIN + 4 * (index - 3));
    if (index < 15)
      return 8'(ADDR_DIR_GAIN + 4 * (index - 7));
    if (index < 31)
      return 8'(ADDR_CURVE + 4 * (index - 15));
    return ADDR_ALPHA_OVERRIDE;
  endfunction

  function automatic bit is_setting(input logic [7:0] addr);
    for (int i = 0; i < NUM_SETTINGS; i++)
      if (setting_addr(i) == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    return is_setting(addr) || addr == ADDR_ID || addr == ADDR_COMMIT || addr == ADDR_STATUS
           || addr == ADDR_IRQ_ENABLE || addr == ADDR_IRQ_STATUS;
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h0FC5, 8'h11, 8'(directions)};
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    int knot;
    if (addr == ADDR_ID)
      return id_value();
    if (addr == ADDR_STRIPE_WIDTH)
      return 32'd1024;
    if (addr == ADDR_FRAME_HEIGHT)
      return 32'd4320;
    if (addr == ADDR_CHROMA_GAIN || addr == ADDR_DISPARITY_FLOOR || addr == ADDR_VARIANCE_FLOOR)
      return 32'd64;
    if (addr == ADDR_SELECT_RATIO)
      return 32'd32;
    if (addr >= ADDR_DIR_GAIN && addr < ADDR_DIR_GAIN + 32)
      return (int'(addr - ADDR_DIR_GAIN) / 4 < directions) ? 32'd64 : 32'd0;
    if (addr >= ADDR_CURVE && addr < ADDR_CURVE + 64) begin
      knot = int'(addr - ADDR_CURVE) / 4;
      return (32'd10 << 24) | (32'((3 * knot > 32) ? 32 : 3 * knot) << 16) | 32'(1024 * knot);
    end
    return 32'd0;
  endfunction

  // Value a setting holds after a write of data. Bits outside a field are
  // ignored, so the clamps apply to the field alone.
  function automatic logic [31:0] stored_value(input logic [7:0] addr, input logic [31:0] data);
    int value;
    if (addr == ADDR_CTRL)
      return data & 32'h3F;
    if (addr == ADDR_STRIPE_WIDTH) begin
      value = int'(data[10:0]) & ~1;
      return 32'((value < 8) ? 8 : (value > 1024) ? 1024 : value);
    end
    if (addr == ADDR_FRAME_HEIGHT) begin
      value = int'(data[12:0]);
      return 32'((value < 5) ? 5 : value);
    end
    if (addr == ADDR_CHROMA_GAIN || addr == ADDR_SELECT_RATIO)
      return data & 32'hFF;
    if (addr == ADDR_DISPARITY_FLOOR || addr == ADDR_VARIANCE_FLOOR)
      return data & 32'hFFFF;
    if (addr >= ADDR_DIR_GAIN && addr < ADDR_DIR_GAIN + 32)
      return (int'(addr - ADDR_DIR_GAIN) / 4 < directions) ? (data & 32'hFF) : 32'd0;
    if (addr >= ADDR_CURVE && addr < ADDR_CURVE + 64)
      return {4'h0, data[27:24], 2'b00, (data[21:16] > 6'd32) ? 6'd32 : data[21:16], data[15:0]};
    if (addr == ADDR_ALPHA_OVERRIDE)
      return {23'd0, data[8], 2'b00, (data[5:0] > 6'd32) ? 6'd32 : data[5:0]};
    return 32'd0;
  endfunction

  task automatic shadow_reset();
    for (int i = 0; i < 64; i++)
      shadow[i] = reset_value(8'(4 * i));
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input logic expect_error,
                              input string what);
    logic resp;
    ahb_write(addr, data, resp);
    if (resp != expect_error)
      error($sformatf("%s: write of 0x%08h to 0x%02h got %s", what, data, addr, resp ? "ERROR" : "OKAY"));
    if (!resp && is_setting(addr))
      shadow[addr >> 2] = stored_value(addr, data);
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic        resp;
    ahb_read(addr, data, resp);
    if (resp)
      error($sformatf("%s: read of 0x%02h got ERROR", what, addr));
    else if (data !== value)
      error($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] data);
    logic resp;
    ahb_read(addr, data, resp);
    if (resp)
      error($sformatf("read of 0x%02h got ERROR", addr));
  endtask

  bit pending_stuck = 1'b0;

  task automatic wait_pending_clear(input int limit_hclk = 40000);
    logic [31:0] data;
    int waited;
    waited = 0;
    pending_stuck = 1'b0;
    forever begin
      read_value(ADDR_COMMIT, data);
      if (!data[0])
        return;
      if (waited > limit_hclk) begin
        error($sformatf("PENDING still set after %0d hclk cycles", waited));
        pending_stuck = 1'b1;
        return;
      end
      wait_hclk(6);
      waited += 9;
    end
  endtask

  task automatic check_settings(input string what);
    for (int i = 0; i < NUM_SETTINGS; i++)
      read_expect(setting_addr(i), shadow[setting_addr(i) >> 2], what);
  endtask

  // FIRST ACCESS AFTER A FABRIC RESET
  // After every fabric reset of the minimum length the AHB engine raises
  // hresetn together with the first address phase of a batch, so that
  // this transfer is taken at the first hclk edge with hresetn high. It is
  // a setting write or a COMMIT write and must be taken like any other.
  localparam int RESET_MIN_HCLK = 7;     // minimum of either reset in func, in cycles of the slower clock

  int          fabric_low_cycle = 0;     // hclk_cycle where hresetn last fell
  int          first_count = 0;
  logic [7:0]  first_addr = ADDR_CHROMA_GAIN;
  logic [31:0] first_data = '0;
  int          first_pending_index = 0;  // read of COMMIT
  int          first_value_index = 0;    // read of the written setting

  task automatic fabric_reset_start();
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_low_cycle = hclk_cycle;
  endtask

  // A new CHROMA_GAIN for each first write, never the reset value 64
  function automatic logic [31:0] first_gain();
    first_count++;
    return 32'h80 + 32'(first_count % 64);
  endfunction

  // Starts a batch with the first transfer, a write of data to addr, or a
  // COMMIT write where addr is ADDR_COMMIT
  task automatic first_access_open(input logic [7:0] addr, input logic [31:0] data);
    first_addr = addr;
    first_data = (addr == ADDR_COMMIT) ? 32'h1 : data;
    t_clear();
    t_add(addr, 1'b1, first_data, 0);
  endtask

  task automatic first_access_reads();
    first_pending_index = t_count;
    t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
    first_value_index = t_count;
    t_add((first_addr == ADDR_COMMIT) ? ADDR_CHROMA_GAIN : first_addr, 1'b0, 32'h0, 0);
  endtask

  // Runs the batch, with hresetn low for exactly the minimum since it fell
  // in cycle low_cycle
  task automatic first_access_run(input int low_cycle);
    do
      @(negedge hclk);
    while (hclk_cycle < low_cycle + RESET_MIN_HCLK - 1);
    if (hclk_cycle != low_cycle + RESET_MIN_HCLK - 1)
      error($sformatf("fabric reset held %0d cycles, more than the minimum", hclk_cycle + 1 - low_cycle));
    t_release_reset = 1'b1;
    ahb_batch();
  endtask

  task automatic fabric_reset_first();
    fabric_reset_start();
    first_access_run(fabric_low_cycle);
  endtask

  // Checks the first transfer and the reads behind it, with shadow holding
  // the reset values. A COMMIT must set PENDING and complete. After a
  // setting write PENDING must read 0 where quiet, that is where no pixel
  // reset can have asked for the settings.
  task automatic first_access_check(input bit quiet, input string what);
    logic [7:0] addr;
    string      kind;
    kind = (first_addr == ADDR_COMMIT) ? "COMMIT" : $sformatf("write of 0x%08h to 0x%02h", first_data, first_addr);
    addr = t_addr[first_value_index];
    if (t_resp[0])
      error($sformatf("%s: %s in the first cycle after hresetn rose got ERROR", what, kind));
    else if (first_addr != ADDR_COMMIT)
      shadow[first_addr >> 2] = stored_value(first_addr, first_data);
    if (t_resp[first_pending_index] || t_resp[first_value_index])
      error($sformatf("%s: reads after the first transfer got ERROR", what));
    else if (t_rdata[first_pending_index][0] != (first_addr == ADDR_COMMIT) && (quiet || first_addr == ADDR_COMMIT))
      error($sformatf("%s: PENDING reads %0d after a %s in the first cycle after hresetn rose", what,
                      t_rdata[first_pending_index][0], kind));
    else if (t_rdata[first_value_index] != shadow[addr >> 2])
      error($sformatf("%s: 0x%02h reads 0x%08h after a %s in the first cycle after hresetn rose, expected 0x%08h",
                      what, addr, t_rdata[first_value_index], kind, shadow[addr >> 2]));
    if (first_addr == ADDR_COMMIT && !t_resp[0])
      wait_pending_clear();
  endtask

  // COMMITS
  bit probe_commits = 1'b0;
  bit probe_open = 1'b0;
  logic [7:0] probe_first = ADDR_CHROMA_GAIN;
  logic [7:0] probe_second = ADDR_CURVE + 8'h0C;
  bit probe_override = 1'b0;    // ALPHA_OVERRIDE written while each commit waits
  bit override_open = 1'b0;

  // Writes the settings of one frame of the pass and commits them, after
  // the sof of the frame before has been taken so that it cannot take them.
  // By default the commit follows as soon as PENDING allows. With
  // commit_late it waits until the frame before has sent its first output
  // pixel, where that does not need the next frame's lines.
  bit commit_late = 1'b0;

  task automatic settings_batch(input int frame, input int from, input int upto);
    t_clear();
    for (int i = from; i < upto; i++)
      if (int'(reg_mem[i][63:48]) == frame)
        t_add(reg_mem[i][47:40], 1'b1, reg_mem[i][31:0], 0);
    if (t_count > 0)
      ahb_batch();
    for (int i = 0; i < t_count; i++) begin
      if (t_resp[i])
        error($sformatf("%s frame %0d: write to 0x%02h got ERROR", pass_names, frame, t_addr[i]));
      else
        shadow[t_addr[i] >> 2] = stored_value(t_addr[i], t_wdata[i]);
    end
  endtask

  task automatic commit_and_check(input int frame, input bit probe);
    // Commit, then a setting write whose address phase meets the data
    // phase of the commit, then PENDING. A read never follows a write to
    // the same word directly, because their order is not fixed.
    t_clear();
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 1);
    if (probe)
      t_add(probe_first, 1'b1, shadow[probe_first >> 2] ^ 32'h55, 0);
    t_add(ADDR_COMMIT, 1'b0, 32'h0, probe ? 0 : 1);
    ahb_batch();
    if (t_resp[0])
      error($sformatf("%s frame %0d: COMMIT got ERROR", pass_names, frame));
    if (probe && !t_resp[1])
      error($sformatf("%s frame %0d: setting write in the data phase of COMMIT got OKAY", pass_names, frame));
    if (t_resp[t_count - 1] || !t_rdata[t_count - 1][0])
      error($sformatf("%s frame %0d: PENDING not set after COMMIT", pass_names, frame));
  endtask

  task automatic commit_frame(input int frame);
    realtime started;
    int      split;

    if (frame > 0) begin
      started = $realtime;
      while (px_sofs < frame
             || (commit_late && frame_lines[frame - 1] >= 3 && ox_idx <= frame_out_start[frame - 1])) begin
        wait_hclk(4);
        if (!px_run || $realtime - started > watchdog_ns)
          return;
      end
    end
    wait_pending_clear(4000);
    if (pending_stuck && frame > 0) begin
      error($sformatf("%s frame %0d: its settings cannot be committed while the stream waits at its sof",
                      pass_names, frame));
      for (int f = 0; f < frame; f++)
        $display("    frame %0d: %0d complete lines of %0d pixels%s", f, frame_lines[f], frame_widths[f],
                 frame_has_settings(f) ? ", own settings" : "");
    end

    if (probe_open) begin
      read_expect(probe_first, shadow[probe_first >> 2], "setting written while PENDING");
      read_expect(probe_second, shadow[probe_second >> 2], "setting written while PENDING");
      probe_open = 1'b0;
    end
    override_close();

    // A register written twice for one frame is committed in two steps.
    // The first step is committed with no frame in progress, so that it is
    // copied at once, and a sof offered under ENABLE clear must wait.
    split = pass_reg_count;
    for (int i = 0; i < pass_reg_count && split == pass_reg_count; i++)
      if (int'(reg_mem[i][63:48]) == frame)
        for (int k = 0; k < i; k++)
          if (int'(reg_mem[k][63:48]) == frame && reg_mem[k][47:40] == reg_mem[i][47:40])
            split = i;
    if (split < pass_reg_count) begin
      while (px_idx < px_end && !(in_is_sof(px_idx) && px_sofs == frame) || ox_idx < frame_out_start[frame])
        wait_hclk(4);
      wait_pix(200);
      settings_batch(frame, 0, split);
      commit_and_check(frame, 1'b0);
      wait_pending_clear(2000);
      if (!shadow[ADDR_CTRL >> 2][0]) begin
        px_probe_cycles = 0;
        px_probe = 1'b1;
        wait_pix(300);
        px_probe = 1'b0;
        progress_time = $realtime;
        $display("%s frame %0d: sof offered for %0d cycles with ENABLE clear", pass_names, frame,
                 px_probe_cycles);
      end
      settings_batch(frame, split, pass_reg_count);
    end else begin
      settings_batch(frame, 0, pass_reg_count);
    end

    // Timed commit
    if (frame > 0 && commit_at[frame] >= 0) begin
      while (px_idx < frame_in_start[frame - 1] + commit_at[frame] && px_run)
        wait_pix(1);
      $display("%s frame %0d: COMMIT issued %0d pixels into frame %0d, aimed at %0d", pass_names, frame,
               px_idx - frame_in_start[frame - 1], frame - 1, commit_at[frame]);
    end

    commit_and_check(frame, probe_commits);
    if (probe_commits)
      probe_open = 1'b1;

    // While an earlier frame is still in progress the commit cannot be
    // taken, so PENDING must hold through these refused writes.
    if (probe_commits && frame > 0 && px_lookahead) begin
      t_clear();
      t_add(probe_second, 1'b1, shadow[probe_second >> 2] ^ 32'h0001_0101, 2);
      t_add(ADDR_COMMIT, 1'b1, 32'h1, 1);
      t_add(probe_first, 1'b1, shadow[probe_first >> 2] ^ 32'hAA, 0);
      t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
      ahb_batch();
      if (!t_resp[0] || !t_resp[1] || !t_resp[2])
        error($sformatf("%s frame %0d: write while PENDING got OKAY (%0d %0d %0d)",
                        pass_names, frame, t_resp[0], t_resp[1], t_resp[2]));
      if (!t_rdata[3][0])
        error($sformatf("%s frame %0d: PENDING fell before the frame started", pass_names, frame));
    end

    // The frame's commit waits for its sof, so the override written now
    // must be refused and the frame must run on the committed value
    if (probe_override && frame > 0 && px_lookahead) begin
      t_clear();
      t_add(ADDR_ALPHA_OVERRIDE, 1'b1, shadow[ADDR_ALPHA_OVERRIDE >> 2] ^ 32'h0000_0135, 2);
      t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
      ahb_batch();
      if (!t_resp[0])
        error($sformatf("%s frame %0d: ALPHA_OVERRIDE write while PENDING got OKAY", pass_names, frame));
      if (!t_rdata[1][0])
        error($sformatf("%s frame %0d: PENDING fell before the frame started", pass_names, frame));
      override_open = 1'b1;
    end

    wait_hclk(16);
    px_ready_frames = next_settings_frame(frame);
  endtask

  task automatic override_close();
    if (override_open)
      read_expect(ADDR_ALPHA_OVERRIDE, shadow[ADDR_ALPHA_OVERRIDE >> 2], "ALPHA_OVERRIDE written while PENDING");
    override_open = 1'b0;
  endtask

  // PASSES
  int status_base = 0;

  task automatic status_prepare();
    logic [31:0] data;
    write_expect(ADDR_STATUS, STICKY_MASK, 1'b0, "STATUS clear");
    write_expect(ADDR_IRQ_STATUS, 32'h3, 1'b0, "IRQ_STATUS clear");
    read_value(ADDR_STATUS, data);
    status_base = int'(data[15:0]);
    if (data & STICKY_MASK)
      error($sformatf("STATUS sticky bits 0x%08h survive a write of ones", data));
  endtask

  // Starts a pass over the cases appended so far. With settings clear, the
  // pixel side runs on what it already holds.
  task automatic do_start(input int gap_mode, input int out_mode, input bit lookahead,
                            input bit settings = 1'b1, input bit prepare = 1'b1);
    if (prepare)
      status_prepare();
    px_gap_mode = gap_mode;
    px_lookahead = lookahead;
    px_idx = 0;
    px_start = 0;
    px_end = pass_in_count;
    px_sofs = 0;
    px_gap_left = 0;
    px_hold = 0;
    px_offering = 1'b0;
    px_first_accept = -1;
    px_last_accept = -1;
    ox_mode = out_mode;
    ox_idx = 0;
    ox_start = 0;
    ox_end = pass_out_count;
    ox_frame = -1;
    ox_row = 0;
    ox_col = 0;
    ox_stall_events = 0;
    ox_stall_delay = 0;
    ox_stall_left = 0;
    ox_stalled = ox_stop;
    probe_open = 1'b0;
    override_open = 1'b0;
    mismatches = 0;
    other_mismatches = 0;
    px_ready_frames = NO_LIMIT;
    if (settings) begin
      px_ready_frames = 0;
      commit_frame(0);
    end
    progress_time = $realtime;
    ox_run = 1'b1;
    px_run = 1'b1;
  endtask

  task automatic do_commits();
    int frame;
    frame = next_settings_frame(0);
    while (frame < NO_LIMIT && px_run) begin
      commit_frame(frame);
      frame = next_settings_frame(frame);
    end
  endtask

  task automatic do_wait();
    while (px_idx < px_end || ox_idx < ox_end)
      wait_hclk(8);
    wait_pix(300);
    px_run = 1'b0;
    ox_run = 1'b0;
  endtask

  task automatic do_status(input bit count_known = 1'b1);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] irq_status;
    wait_hclk(40);
    read_value(ADDR_STATUS, data);
    if (data[16])
      error($sformatf("%s: BUSY still set after the last output pixel", pass_names));
    if (pass_status_known) begin
      expected = pass_sticky;
      if (count_known)
        expected |= 32'(16'(status_base + pass_frame_count));
      else
        data[15:0] = 0;
      if (data != expected)
        error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", pass_names, data, expected));
      read_value(ADDR_IRQ_STATUS, irq_status);
      if (count_known && irq_status != {30'b0, pass_sticky != 0, pass_frame_count != 0})
        error($sformatf("%s: IRQ_STATUS 0x%08h after %0d frames and sticky bits 0x%08h",
                        pass_names, irq_status, pass_frame_count, pass_sticky));
    end
    if (irq)
      error($sformatf("%s: irq high with IRQ_ENABLE clear", pass_names));
  endtask

  task automatic do_report(input string label);
    check_column_one();
    $display("%s: %s, %0d pixels in, %0d out, %0d mismatches", label, pass_names,
             px_idx - px_start, ox_idx - ox_start, mismatches);
    if (mismatches > 0)
      error($sformatf("%s: %0d of %0d output pixels differ", pass_names, mismatches, ox_end - ox_start));
  endtask

  // PASS SERVER
  // The pass steps run in this one process and the tests only post
  // requests to it, so that each step is compiled once however often the
  // tests call it.
  localparam int OP_APPEND = 1;
  localparam int OP_START = 2;
  localparam int OP_COMMITS = 3;
  localparam int OP_WAIT = 4;
  localparam int OP_STATUS = 5;
  localparam int OP_REPORT = 6;
  localparam int OP_LATENCY = 7;
  localparam int OP_COMMIT = 8;

  int    op = 0;
  string op_text = "";
  int    op_gap = GAP_FULL;
  int    op_out = OUT_ALWAYS;
  bit    op_lookahead = 1'b0;
  bit    op_settings = 1'b1;
  bit    op_prepare = 1'b1;
  bit    op_flag = 1'b1;
  int    op_frame = 0;

  task automatic request(input int code);
    op = code;
    wait (op == 0);
  endtask

  task automatic pass_append(input string name);
    op_text = name;
    request(OP_APPEND);
  endtask

  task automatic pass_start(input int gap_mode, input int out_mode, input bit lookahead,
                            input bit settings = 1'b1, input bit prepare = 1'b1);
    op_gap = gap_mode;
    op_out = out_mode;
    op_lookahead = lookahead;
    op_settings = settings;
    op_prepare = prepare;
    request(OP_START);
  endtask

  task automatic pass_later_commits();
    request(OP_COMMITS);
  endtask

  task automatic pass_commit(input int frame);
    op_frame = frame;
    request(OP_COMMIT);
  endtask

  task automatic pass_wait_done();
    request(OP_WAIT);
  endtask

  task automatic pass_check_status(input bit count_known = 1'b1);
    op_flag = count_known;
    request(OP_STATUS);
  endtask

  task automatic pass_report(input string label);
    op_text = label;
    request(OP_REPORT);
  endtask

  task automatic latency_analysis(input bit per_pixel);
    op_flag = per_pixel;
    request(OP_LATENCY);
  endtask

  initial begin : pass_server
    forever begin
      wait (op != 0);
      case (op)
        OP_APPEND:  do_append(op_text);
        OP_START:   do_start(op_gap, op_out, op_lookahead, op_settings, op_prepare);
        OP_COMMITS: do_commits();
        OP_WAIT:    do_wait();
        OP_STATUS:  do_status(op_flag);
        OP_REPORT:  do_report(op_text);
        OP_LATENCY: do_latency(op_flag);
        OP_COMMIT:  commit_frame(op_frame);
        default:    error($sformatf("unknown request %0d", op));
      endcase
      op = 0;
    end
  end

  task automatic run_pass(input string label, input int gap_mode, input int out_mode,
                          input bit lookahead);
    pass_start(gap_mode, out_mode, lookahead);
    pass_later_commits();
    pass_wait_done();
    pass_check_status();
    pass_report(label);
  endtask

  task automatic run_case(input string name, input string label, input int gap_mode,
                          input int out_mode, input bit lookahead = 1'b0);
    pass_clear();
    pass_append(name);
    run_pass(label, gap_mode, out_mode, lookahead);
  endtask

  // LATENCY
  // Only for passes of whole frames, where input pixel i and output pixel i
  // are the same position.
  int lat_worst = 0;
  int lat_line = 0;
  int lat_late = 0;
  int lat_early = 0;
  int lat_gaps = 0;
  int lat_depth_min = 0;        // output cycle less its window shift
  int lat_depth_max = 0;

  task automatic do_latency(input bit per_pixel);
    int frame_start;
    int width;
    int lines;
    int row;
    int col;
    int index;
    int shift;
    int line_start;
    int latency;
    int next_sof;
    bit phantom;
    bit steady;
    lat_worst = 0;
    lat_line = 0;
    lat_late = 0;
    lat_early = 0;
    lat_depth_min = NO_LIMIT;
    lat_depth_max = -NO_LIMIT;
    lat_gaps = 0;
    steady = ox_mode == OUT_ALWAYS && px_gap_mode != GAP_RANDOM;
    if (pass_in_count != pass_out_count) begin
      error($sformatf("%s: latency needs whole frames (%0d in, %0d out)", pass_names,
                      pass_in_count, pass_out_count));
      return;
    end
    line_start = -1;
    frame_start = 0;
    width = 0;
    lines = 0;
    row = 0;
    col = 0;
    for (int i = 0; i < pass_in_count; i++) begin
      if (in_is_sof(i)) begin
        frame_start = i;
        width = 0;
        while (i + width < pass_in_count - 1 && !in_is_eol(i + width))
          width++;
        width++;
        lines = 1;
        while (i + lines * width < pass_in_count && !in_is_sof(i + lines * width))
          lines++;
        row = 0;
        col = 0;
      end
      if (col == 0) begin
        if (line_start >= 0 && in_accept_cycle[i] - in_accept_cycle[line_start] > lat_line)
          lat_line = in_accept_cycle[i] - in_accept_cycle[line_start];
        line_start = i;
      end
      latency = out_cycle[i] - in_accept_cycle[i];
      if (latency > lat_worst)
        lat_worst = latency;

      // Output (r, c) is computed on the shift that brings input (r+2, c+2)
      // into the window. Past the line end that is a trailing shift, made
      // in the cycles right after the line's last pixel.
      if (per_pixel && row + 2 < lines) begin
        if (col + 2 < width) begin
          shift = in_accept_cycle[i + 2 * width + 2];
        end else begin
          index = frame_start + (row + 2) * width + width - 1;
          shift = in_accept_cycle[index] + col + 2 - width + 1;
        end
        if (out_cycle[i] <= shift) begin
          lat_early++;
          if (lat_early <= 4)
            error($sformatf("%s: output row %0d col %0d came before the input that completes its window",
                            pass_names, row, col));
        end
        if (out_cycle[i] - shift < lat_depth_min)
          lat_depth_min = out_cycle[i] - shift;
        if (out_cycle[i] - shift > lat_depth_max)
          lat_depth_max = out_cycle[i] - shift;
        if (out_cycle[i] - shift > 34) begin
          lat_late++;
          if (lat_late <= 4)
            error($sformatf("%s: output row %0d col %0d came %0d cycles after its window shift",
                            pass_names, row, col, out_cycle[i] - shift));
        end
      end
      // With the output never stalled and the input pausing only at line
      // ends, a row leaves in consecutive cycles, and rows that flush lines
      // compute follow each other with no more than the two shifts of a
      // line start between them.
      if (per_pixel && steady && i > 0 && (col > 0 || row > 0)) begin
        next_sof = frame_start + lines * width;
        phantom = next_sof >= pass_in_count
                  || in_accept_cycle[next_sof] - in_accept_cycle[next_sof - 1] >= 2 * width + 8;
        if (col > 0 && out_cycle[i] != out_cycle[i - 1] + 1) begin
          lat_gaps++;
          if (lat_gaps <= 4)
            error($sformatf("%s: output row %0d col %0d came %0d cycles after the one before it",
                            pass_names, row, col, out_cycle[i] - out_cycle[i - 1]));
        end
        if (col == 0 && row + 2 >= lines && phantom && out_cycle[i] - out_cycle[i - 1] > 3) begin
          lat_gaps++;
          if (lat_gaps <= 4)
            error($sformatf("%s: flushed output row %0d came %0d cycles after row %0d", pass_names, row,
                            out_cycle[i] - out_cycle[i - 1], row - 1));
        end
      end
      col++;
      if (col == width) begin
        col = 0;
        row++;
      end
    end
  endtask

  // PADDING OF A PARTIAL LINE
  // A sof after j pixels of line L (1 <= L < H) holds in_ready low while the
  // W - j padding columns run, and the next frame's column 1 is taken only
  // after them. Measured where the input was offered without a break, at the
  // same width on both sides and with the output never stalled. The upper
  // bound allows for the registered in_ready.
  localparam int PAD_SLACK = 4;

  task automatic check_padding(input int expected_count);
    int width;
    int pixels;
    int cut;
    int start;
    int low;
    int count;
    int fewest;
    int most;
    count = 0;
    fewest = NO_LIMIT;
    most = -NO_LIMIT;
    for (int f = 1; f < pass_sofs && f < 256; f++) begin
      start = frame_in_start[f];
      width = frame_widths[f - 1];
      pixels = start - frame_in_start[f - 1];
      cut = pixels % width;
      if (cut == 0 || pixels < width || pixels >= frame_heights[f - 1] * width || frame_widths[f] != width
          || start + 1 >= pass_in_count || in_is_sof(start + 1))
        continue;
      if (in_offer_cycle[start] != in_accept_cycle[start - 1] + 1
          || in_offer_cycle[start + 1] != in_accept_cycle[start] + 1)
        continue;
      low = in_accept_cycle[start] - in_offer_cycle[start] + in_accept_cycle[start + 1] - in_offer_cycle[start + 1];
      count++;
      if (low - (width - cut) < fewest)
        fewest = low - (width - cut);
      if (low - (width - cut) > most)
        most = low - (width - cut);
      if (low < width - cut || low > width - cut + PAD_SLACK)
        error($sformatf("%s: sof after %0d lines and %0d pixels held in_ready low for %0d cycles, padding is %0d",
                        pass_names, pixels / width, cut, low, width - cut));
    end
    $display("%s: %0d partial lines padded, in_ready low for W - j %0d to %0d cycles", pass_names, count,
             fewest, most);
    if (count != expected_count)
      error($sformatf("%s: %0d partial lines measured, %0d expected", pass_names, count, expected_count));
  endtask

  // COLUMN 1 OF A FRAME
  // A phantom flush line holds back the sof that meets it, never the pixels
  // after it. So where the frame before ended at a line boundary, at the
  // same width and with ENABLE set, column 1 offered right after the sof
  // is taken at once while the output is not stalled. PAD_SLACK allows for
  // the registered in_ready.
  function automatic bit frame_enabled(input int frame);
    bit enabled;
    int latest;
    enabled = 1'b1;
    latest = -1;
    for (int i = 0; i < pass_reg_count; i++)
      if (reg_mem[i][47:40] == ADDR_CTRL && int'(reg_mem[i][63:48]) <= frame
          && int'(reg_mem[i][63:48]) >= latest) begin
        latest = int'(reg_mem[i][63:48]);
        enabled = reg_mem[i][0];
      end
    return enabled;
  endfunction

  task automatic check_column_one();
    int start;
    int width;
    int pixels;
    int waited;
    if (ox_stalled)
      return;
    for (int f = 1; f < pass_sofs && f < 256; f++) begin
      start = frame_in_start[f];
      width = frame_widths[f - 1];
      pixels = start - frame_in_start[f - 1];
      if (start + 1 >= px_idx || in_is_sof(start + 1) || frame_widths[f] != width || frame_repeat[f]
          || !frame_enabled(f) || (pixels % width != 0 && pixels < frame_heights[f - 1] * width))
        continue;
      if (in_offer_cycle[start + 1] != in_accept_cycle[start] + 1)
        continue;
      waited = in_accept_cycle[start + 1] - in_offer_cycle[start + 1];
      if (waited > PAD_SLACK)
        error($sformatf("%s: column 1 of frame %0d waited %0d cycles after its sof was taken", pass_names, f,
                        waited));
    end
  endtask

  // BUSY ACROSS SHORT FRAMES
  // Streams put together from the frames of one case at one width: its
  // last frame, which is whole, its last frame of two complete lines that
  // ends in mid-line, and the first pixels of a frame, short of a complete
  // line. A frame's output rows are built from its own lines alone, so
  // each frame gives the case's output for it wherever it is sent.
  localparam int BUILT_MAX = 1024;
  localparam int BUILT_FRAMES = 16;
  localparam int BUSY_ROUNDS = 12;
  localparam int BUSY_READS = 200;

  logic [63:0] built_in [BUILT_MAX];
  logic [63:0] built_out [BUILT_MAX];
  int          built_in_count = 0;
  int          built_out_count = 0;
  int          built_frames = 0;
  int          built_start [BUILT_FRAMES];
  int          built_out_start [BUILT_FRAMES];
  int          built_lines [BUILT_FRAMES];
  int          built_width = 0;
  int          built_height = 0;
  int          whole_frame = 0;
  int          two_line_frame = 0;

  function automatic int source_length(input int frame);
    return (frame + 1 < pass_sofs) ? frame_in_start[frame + 1] - frame_in_start[frame]
                                   : pass_in_count - frame_in_start[frame];
  endfunction

  task automatic short_frames_source(input string name);
    int pixels;
    pass_clear();
    pass_append(name);
    whole_frame = pass_sofs - 1;
    built_width = frame_widths[whole_frame];
    built_height = frame_heights[whole_frame];
    two_line_frame = -1;
    for (int f = 0; f < whole_frame; f++) begin
      pixels = source_length(f);
      if (frame_widths[f] == built_width && pixels % built_width != 0 && frame_lines[f] == 2)
        two_line_frame = f;
    end
    if (frame_lines[whole_frame] != built_height || source_length(whole_frame) != built_width * built_height)
      error($sformatf("%s does not end with a whole frame", name));
    built_in_count = 0;
    built_out_count = 0;
    built_frames = 0;
  endtask

  // The first pixels of a frame of the source, or all of it where pixels
  // is negative. A frame sent without a complete line gives no output.
  task automatic short_frames_add(input int source, input int pixels);
    int length;
    int lines;
    if (source < 0) begin
      error($sformatf("%s has no frame for this stream", pass_names));
      return;
    end
    length = source_length(source);
    if (pixels < 0)
      pixels = length;
    lines = (pixels / built_width < built_height) ? pixels / built_width : built_height;
    if (pixels > length || (lines != 0 && lines != frame_lines[source]) || built_frames == BUILT_FRAMES
        || built_in_count + pixels > BUILT_MAX) begin
      error($sformatf("frame %0d of %s cannot be sent as %0d pixels", source, pass_names, pixels));
      return;
    end
    built_start[built_frames] = built_in_count;
    built_out_start[built_frames] = built_out_count;
    built_lines[built_frames] = lines;
    for (int i = 0; i < pixels; i++)
      built_in[built_in_count + i] = in_mem[frame_in_start[source] + i];
    for (int i = 0; i < lines * built_width; i++)
      built_out[built_out_count + i] = out_mem[frame_out_start[source] + i];
    built_in_count += pixels;
    built_out_count += lines * built_width;
    built_frames++;
  endtask

  // Makes the frames added so far the pass, on the settings that the
  // source's last frame runs on
  task automatic short_frames_pass(input string name);
    int  count;
    bit  later;
    count = 0;
    for (int i = 0; i < pass_reg_count; i++) begin
      later = 1'b0;
      for (int k = i + 1; k < pass_reg_count; k++)
        if (reg_mem[k][47:40] == reg_mem[i][47:40])
          later = 1'b1;
      if (!later) begin
        reg_mem[count] = {16'd0, reg_mem[i][47:0]};
        count++;
      end
    end
    pass_reg_count = count;
    for (int i = 0; i < built_in_count; i++)
      in_mem[i] = built_in[i];
    for (int i = 0; i < built_out_count; i++)
      out_mem[i] = built_out[i];
    pass_in_count = built_in_count;
    pass_out_count = built_out_count;
    pass_sofs = built_frames;
    pass_frame_count = 0;
    pass_sticky = '0;
    pass_status_known = 1'b1;
    pass_names = name;
    for (int f = 0; f < built_frames; f++) begin
      frame_in_start[f] = built_start[f];
      frame_out_start[f] = built_out_start[f];
      frame_lines[f] = built_lines[f];
      frame_widths[f] = built_width;
      frame_heights[f] = built_height;
      frame_repeat[f] = 1'b0;
      commit_at[f] = -1;
      if (built_lines[f] > 0)
        pass_frame_count++;
      if (f + 1 < built_frames && built_start[f + 1] - built_start[f] < built_width * built_height)
        pass_sticky |= STATUS_EARLY_SOF;
    end
  endtask

  // Runs the pass with STATUS read in every hclk cycle and the first pixel
  // offered phase_ns after a rising edge of hclk. Where pause_at is not
  // negative the input stops there for pause cycles. BUSY must read 1 from
  // four cycles of each clock after the first sof is taken, which covers
  // its synchronizer, until the last output pixel is taken.
  task automatic busy_pass(input real phase_ns, input int pause_at, input int pause, input bit settings);
    string   label;
    realtime from_ns;
    realtime loaded;
    realtime first_low;
    int      low;
    label = $sformatf("%s, first pixel %0.2f ns after hclk", pass_names, phase_ns);
    px_stop_index = 0;
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, settings);
    wait_pending_clear();
    wait_pix(8);
    fork
      begin
        t_clear();
        for (int i = 0; i < BUSY_READS; i++)
          t_add(ADDR_STATUS, 1'b0, 32'h0, 0);
        ahb_batch();
      end
      begin
        wait_hclk(2);
        wait_hclk_phase(phase_ns);
        px_stop_index = (pause_at >= 0) ? pause_at : NO_LIMIT;
        if (pause_at >= 0) begin
          while (px_idx < pause_at && px_run)
            wait_pix(1);
          wait_pix(pause);
          px_stop_index = NO_LIMIT;
        end
      end
    join
    pass_wait_done();

    from_ns = px_first_time + 4.0 * pix_period_ns + 8.0 * hclk_half_ns;
    low = 0;
    first_low = 0;
    for (int i = 0; i < BUSY_READS; i++) begin
      loaded = t_time[i] - hclk_half_ns;
      if (loaded > from_ns && loaded < taken_time && !t_rdata[i][16]) begin
        if (low == 0)
          first_low = loaded - px_first_time;
        low++;
      end
    end
    if (t_time[BUSY_READS - 1] - hclk_half_ns < taken_time)
      error($sformatf("%s: the STATUS reads ended before the last output pixel was taken", label));
    if (low > 0)
      error($sformatf("%s: %0d STATUS reads with BUSY 0 while frames are in progress, the first %0.1f ns after the first sof was taken",
                      label, low, first_low));
    pass_check_status();
    pass_report(label);
  endtask

  task automatic busy_short_frames();
    real phase;
    int  twos;
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      phase = 2.0 * hclk_half_ns * real'(round) / real'(BUSY_ROUNDS);

      // Two frames of no complete line, then a frame that pauses after two lines
      short_frames_source("early_narrow");
      short_frames_add(whole_frame, 7);
      short_frames_add(whole_frame, 7);
      short_frames_add(whole_frame, -1);
      short_frames_pass("two frames of 7 pixels, then a frame paused after two lines");
      busy_pass(phase, 14 + 2 * built_width, 60, 1'b1);

      // Whole frame, a frame ended after two lines, frames of two pixels
      twos = 5 + round % 3;
      short_frames_source("early_narrow");
      short_frames_add(whole_frame, -1);
      short_frames_add(two_line_frame, -1);
      for (int i = 0; i < twos; i++)
        short_frames_add(whole_frame, 2);
      short_frames_add(whole_frame, -1);
      short_frames_pass($sformatf("a whole frame, one ended after two lines, %0d of two pixels, a whole frame", twos));
      busy_pass(phase, -1, 0, 1'b1);

      // Pixel reset, then a frame of ten pixels ended by the next sof
      short_frames_source("reset_frame");
      short_frames_add(whole_frame, 10);
      short_frames_add(whole_frame, -1);
      short_frames_pass("a frame of ten pixels after a pixel reset, then a whole frame");
      settings_batch(0, 0, pass_reg_count);
      pixel_reset_min();
      busy_pass(phase, -1, 0, 1'b0);
    end
  endtask

  // TESTS
  task automatic test_workload();
    int pixels;
    real per_cycle;
    pass_clear();
    pass_append("workload");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b1);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    pass_later_commits();
    pass_wait_done();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    pass_check_status();
    pass_report("workload");
    latency_analysis(1'b1);
    pixels = px_idx - px_start;
    per_cycle = real'(pixels) / real'(px_last_accept - px_first_accept + 1);
    $display("FIGURE pixels_per_cycle %0.4f", per_cycle);
    $display("FIGURE latency_cycles %0d", lat_worst);
    $display("FIGURE line_cycles %0d", lat_line);
    $display("FIGURE cycles %0d", px_last_accept - px_first_accept + 1);
    if (per_cycle < 1.0)
      error($sformatf("workload: %0.4f pixels per cycle, below 1.0", per_cycle));
    if (lat_worst - 2 * lat_line > 36)
      error($sformatf("workload: latency %0d is %0d cycles past two lines of %0d, above 36",
                      lat_worst, lat_worst - 2 * lat_line, lat_line));
  endtask

  task automatic test_blanking();
    for (int round = 0; round < 4; round++) begin
      run_case("blanking", $sformatf("blanking %0d", round), GAP_BLANK, OUT_ALWAYS);
      latency_analysis(1'b1);
      $display("blanking %0d: worst latency %0d cycles, longest line period %0d, %0d late outputs",
               round, lat_worst, lat_line, lat_late);
      if (lat_worst - 2 * lat_line > 36)
        error($sformatf("blanking: latency %0d is %0d cycles past two lines of %0d, above 36",
                        lat_worst, lat_worst - 2 * lat_line, lat_line));
    end

    sweep_case("blanking", 1'b1);
    sweep_case("height_5", 1'b1);
    sweep_case("short_frames", 1'b0);
    sweep_case("early_sof", 1'b0);
    sweep_case("resize", 1'b0);
    sweep_case("frame_ends", 1'b0);
    for (int offset = -6; offset <= 40; offset++)
      copy_after_flush(offset);
  endtask

  // Each pass of a case starts further along the sweep, so that every frame
  // end of the case meets every gap.
  task automatic sweep_case(input string name, input bit whole);
    int rounds;
    int ends;
    pass_clear();
    pass_append(name);
    ends = pass_sofs - int'(in_is_sof(0));
    rounds = (SWEEP_FRAME_GAPS + ends - 1) / ends;
    px_sof_bound = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      px_frame_gaps = round * ends;
      px_line_gaps = round;
      run_case(name, $sformatf("%s sweep %0d", name, round), GAP_SWEEP, OUT_ALWAYS);
      if (whole)
        latency_analysis(1'b1);
    end
    px_sof_bound = 1'b0;
  endtask

  // A commit made during frame 0 is copied at frame 1's sof. Once the
  // pipeline is empty and no row of frame 0 is owed, the copy finishes at
  // once, so PENDING falls within a round trip between the domains (16 hclk
  // cycles) and one read after the later of frame 1's sof and frame 0's last
  // output. Here frame 1's sof is offered at offset cycles from the end of
  // frame 0's second phantom flush line. The copy may also finish when
  // frame 0 ends.
  task automatic copy_after_flush(input int offset);
    logic [31:0] data;
    int          first;
    int          width;
    int          last;
    int          fell;
    int          ready;
    pass_clear();
    pass_append("blanking");
    width = frame_widths[0];
    first = frame_out_start[1];
    last = frame_lines[0] * width - 1;
    px_fixed_gap = 2 * width + 4 + offset;
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    wait_accepted(width);
    write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT during a frame");
    fell = -1;
    data = 32'h1;
    while (data[0] && px_run && $realtime - progress_time < watchdog_ns) begin
      read_value(ADDR_COMMIT, data);
      if (!data[0])
        fell = pix_cycle;
    end
    pass_wait_done();
    px_fixed_gap = -1;
    ready = in_accept_cycle[last + 1];
    if (out_cycle[first - 1] > ready)
      ready = out_cycle[first - 1];
    ready += int'($ceil(18 * 2.0 * hclk_half_ns / pix_period_ns));
    if (fell < 0)
      error($sformatf("%s: PENDING never fell after a COMMIT during frame 0", pass_names));
    else if (in_accept_cycle[last + 1] - in_accept_cycle[last] >= 2 * width + 5 && fell > ready)
      error($sformatf("%s: PENDING fell %0d cycles after frame 1's sof, %0d after frame 0's last output",
                      pass_names, fell - in_accept_cycle[last + 1], fell - out_cycle[first - 1]));
    pass_check_status();
    pass_report($sformatf("copy at a sof %0d cycles past the flush, PENDING fell %0d cycles after the sof, %0d after the last output",
                          offset, fell - in_accept_cycle[last + 1], fell - out_cycle[first - 1]));
  endtask

  task automatic test_stalls();
    run_case("stalls", "stalls random", GAP_RANDOM, OUT_RANDOM);
    for (int round = 0; round < 2; round++) begin
      ox_stall_spacing = (round == 0) ? 11 : 7;
      run_case("stalls", $sformatf("stalls directed %0d", round), GAP_FULL, OUT_DIRECTED);
      $display("stalls directed %0d: %0d stalls", round, ox_stall_events);
    end
    run_case("stalls", "stalls directed with gaps", GAP_RANDOM, OUT_DIRECTED);
  endtask

  task automatic test_widths();
    pass_clear();
    pass_append("width_8");
    pass_append("width_10");
    pass_append("width_514");
    pass_append("width_1022");
    run_pass("widths back to back", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("resize", "resize", GAP_FULL, OUT_ALWAYS);
    run_case("resize", "resize with gaps", GAP_RANDOM, OUT_RANDOM);
    run_case("width_10", "width_10 with stalls", GAP_RANDOM, OUT_RANDOM);
    run_case("width_514", "width_514 with stalls", GAP_RANDOM, OUT_RANDOM);
    run_case("width_8", "width_8 with stalls", GAP_RANDOM, OUT_RANDOM);
  endtask

  task automatic test_frames();
    run_case("height_5", "height_5", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("height_6", "height_6", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("early_sof", "early_sof", GAP_FULL, OUT_ALWAYS);
    run_case("eol_mismatch", "eol_mismatch", GAP_FULL, OUT_ALWAYS);
    run_case("short_frames", "short_frames", GAP_FULL, OUT_ALWAYS);
    run_case("short_frames", "short_frames with gaps", GAP_BLANK, OUT_RANDOM);
    run_case("height_5", "height_5 with gaps", GAP_BLANK, OUT_RANDOM);
    run_case("height_6", "height_6 with gaps", GAP_RANDOM, OUT_RANDOM);
    run_case("early_sof", "early_sof with gaps", GAP_RANDOM, OUT_RANDOM);
    run_case("early_sof", "early_sof with blanking", GAP_BLANK, OUT_ALWAYS);

    // Partial lines at full width and at every cut point of a narrow line
    run_case("early_wide", "early_wide", GAP_FULL, OUT_ALWAYS);
    check_padding(7);
    run_case("early_narrow", "early_narrow", GAP_FULL, OUT_ALWAYS);
    check_padding(16);
    run_case("early_narrow", "early_narrow with gaps", GAP_RANDOM, OUT_RANDOM);
    run_case("early_wide", "early_wide with stalls", GAP_FULL, OUT_RANDOM);

    // Every frame gap up to two lines and ten cycles, at all frame ends at once
    px_sof_bound = 1'b1;
    for (int gap = 0; gap <= 2 * 16 + 10; gap++) begin
      px_fixed_gap = gap;
      px_line_gaps = gap;
      run_case("short_frames", $sformatf("short_frames with frame gaps of %0d", gap), GAP_SWEEP, OUT_ALWAYS);
      run_case("early_sof", $sformatf("early_sof with frame gaps of %0d", gap), GAP_SWEEP, OUT_ALWAYS);
    end
    px_fixed_gap = -1;
    px_sof_bound = 1'b0;

    // BUSY with STATUS read in every hclk cycle
    busy_short_frames();
  endtask

  task automatic test_commits();
    probe_commits = 1'b1;
    run_case("commits", "commits back to back", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("commits", "commits with stalls", GAP_RANDOM, OUT_RANDOM, 1'b1);
    probe_commits = 1'b0;
    commit_late = 1'b1;
    run_case("commits", "commits late in the frame", GAP_FULL, OUT_ALWAYS, 1'b1);
    commit_late = 1'b0;
    run_case("commits", "commits with blanking", GAP_BLANK, OUT_ALWAYS);

    commit_sweep("commit_timing");

    // Frame 1 of switch_short ends after two lines, and the input pauses
    // before frame 2's sof until the pipeline is empty. No row of frame 0
    // is owed by then, so the copy that frame 1's sof started is finished
    // at once, and frame 2's settings, committed during frame 1 or during
    // the pause, are taken at frame 2's sof.
    for (int round = 0; round < 2; round++)
      commit_after_short_frame(round == 1);

    // The override switched on and off by commits between back-to-back
    // frames. Each commit meets a refused ALPHA_OVERRIDE write in the first
    // two passes.
    probe_override = 1'b1;
    run_case("override", "override back to back", GAP_FULL, OUT_ALWAYS, 1'b1);
    override_close();
    run_case("override", "override with stalls", GAP_RANDOM, OUT_RANDOM, 1'b1);
    override_close();
    probe_override = 1'b0;
    commit_late = 1'b1;
    run_case("override", "override late in the frame", GAP_FULL, OUT_ALWAYS, 1'b1);
    commit_late = 1'b0;
    run_case("override", "override with blanking", GAP_BLANK, OUT_ALWAYS);
    commit_sweep("override_timing");
  endtask

  // Commits made while frame 0 or frame 2 of a four-frame case is in its
  // line 1, then from 20 pixels before the one that completes its first
  // output window (pixel 2 * W + 2) to 12 after it. A COMMIT takes a few
  // hclk cycles to reach the pixel side, so the later points land while that
  // output pixel passes the stage groups.
  task automatic commit_sweep(input string name);
    int width;
    for (int point = 0; point < 3 + 17; point++) begin
      pass_clear();
      pass_append(name);
      for (int frame = 1; frame < 4; frame += 2) begin
        width = frame_widths[frame - 1];
        commit_at[frame] = (point == 0) ? width + 1 : (point == 1) ? width + width / 2
                           : (point == 2) ? 2 * width - 1 : 2 * width + 2 - 20 + 2 * (point - 3);
      end
      run_pass($sformatf("%s, commits at pixels %0d and %0d", name, commit_at[1], commit_at[3]),
               GAP_FULL, OUT_ALWAYS, 1'b0);
    end
  endtask

  task automatic commit_after_short_frame(input bit in_pause);
    logic [31:0] data;
    pass_clear();
    pass_append("switch_short");
    px_stop_index = frame_in_start[2];
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    pass_commit(1);
    if (!in_pause)
      pass_commit(2);
    while ((px_idx < px_stop_index || ox_idx < frame_out_start[1]) && px_run)
      wait_pix(1);
    wait_pix(100);
    progress_time = $realtime;
    if (in_pause)
      pass_commit(2);
    read_value(ADDR_COMMIT, data);
    if (!data[0])
      error($sformatf("%s: PENDING clear while frame 1 is still in progress", pass_names));
    px_stop_index = NO_LIMIT;
    pass_wait_done();
    pass_check_status();
    pass_report($sformatf("switch_short, frame 2 committed %s", in_pause ? "in the pause" : "during frame 1"));
  endtask

  task automatic test_edge();
    run_case("edge", "edge", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("edge", "edge with gaps", GAP_RANDOM, OUT_RANDOM);

    // Every line unlike the two before it, across frame ends, partial lines
    // and dropped pixels
    run_case("edge_narrow", "edge_narrow", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("edge_narrow", "edge_narrow with blanking", GAP_BLANK, OUT_ALWAYS);
    run_case("edge_narrow", "edge_narrow with stalls", GAP_RANDOM, OUT_RANDOM);
    sweep_case("edge_narrow", 1'b0);
    run_case("edge_wide", "edge_wide", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("edge_wide", "edge_wide with blanking", GAP_BLANK, OUT_ALWAYS);

    // Both flush lines of every frame as phantom lines
    px_fixed_gap = 2 * 1024 + 40;
    run_case("edge_wide", "edge_wide with phantom flush lines", GAP_FULL, OUT_ALWAYS);
    px_fixed_gap = -1;
  endtask

  task automatic test_modes();
    int depth_min;
    int depth_max;
    run_case("modes", "modes", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("modes", "modes with gaps", GAP_RANDOM, OUT_RANDOM);
    run_case("extremes", "extremes", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("ramps", "ramps", GAP_FULL, OUT_ALWAYS, 1'b1);
    run_case("gains", "gains", GAP_FULL, OUT_ALWAYS, 1'b1);

    // ALPHA 32 gives each MODE's replacement and BYPASS wins over the
    // override. Output timing is that of the curve: the same depth from
    // window shift to output pixel as in modes.
    run_case("modes", "modes for the pipeline depth", GAP_FULL, OUT_ALWAYS, 1'b1);
    latency_analysis(1'b1);
    depth_min = lat_depth_min;
    depth_max = lat_depth_max;
    run_case("override_modes", "override_modes", GAP_FULL, OUT_ALWAYS, 1'b1);
    latency_analysis(1'b1);
    $display("override_modes: %0d to %0d cycles from window shift to output, %0d to %0d without the override",
             lat_depth_min, lat_depth_max, depth_min, depth_max);
    if (lat_depth_min != depth_min || lat_depth_max != depth_max)
      error($sformatf("override_modes: %0d to %0d cycles from window shift to output, %0d to %0d in modes",
                      lat_depth_min, lat_depth_max, depth_min, depth_max));
    run_case("override_modes", "override_modes with gaps", GAP_RANDOM, OUT_RANDOM);
  endtask

  // Registers, commit and interrupt, with the pixel side idle unless a
  // frame is sent.
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [7:0]  addr;
    logic        resp;

    // Reset values
    for (int i = 0; i < 64; i++)
      if (is_mapped(8'(4 * i)))
        read_expect(8'(4 * i), reset_value(8'(4 * i)), "reset value");
    if (irq)
      error("irq high after reset");

    // Write and read back, with clamps and ignored fields
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < NUM_SETTINGS; i++) begin
        addr = setting_addr(i);
        data = patterns[p];
        write_expect(addr, data, 1'b0, "setting write");
      end
      check_settings($sformatf("pattern %0d", p));
    end
    begin
      int widths [10] = '{0, 7, 8, 9, 11, 514, 1022, 1023, 1025, 2047};
      int heights [6] = '{0, 4, 5, 6, 4320, 8191};
      for (int i = 0; i < 10; i++) begin
        write_expect(ADDR_STRIPE_WIDTH, 32'(widths[i]), 1'b0, "STRIPE_WIDTH");
        read_expect(ADDR_STRIPE_WIDTH, stored_value(ADDR_STRIPE_WIDTH, 32'(widths[i])),
                    $sformatf("STRIPE_WIDTH written %0d", widths[i]));
      end
      for (int i = 0; i < 6; i++) begin
        write_expect(ADDR_FRAME_HEIGHT, 32'(heights[i]), 1'b0, "FRAME_HEIGHT");
        read_expect(ADDR_FRAME_HEIGHT, stored_value(ADDR_FRAME_HEIGHT, 32'(heights[i])),
                    $sformatf("FRAME_HEIGHT written %0d", heights[i]));
      end
      for (int alpha = 30; alpha < 64; alpha += 3) begin
        write_expect(ADDR_CURVE + 8'h14, {8'h07, 2'b0, 6'(alpha), 16'h1234}, 1'b0, "CURVE alpha");
        read_expect(ADDR_CURVE + 8'h14, stored_value(ADDR_CURVE + 8'h14, {8'h07, 2'b0, 6'(alpha), 16'h1234}),
                    $sformatf("CURVE[5] alpha written %0d", alpha));
      end
    end
    for (int i = 0; i < 8; i++) begin
      write_expect(8'(ADDR_DIR_GAIN + 4 * i), 32'(8'h11 * (i + 1)), 1'b0, "DIR_GAIN");
      read_expect(8'(ADDR_DIR_GAIN + 4 * i), (i < directions) ? 32'(8'h11 * (i + 1)) : 32'h0,
                  $sformatf("DIR_GAIN[%0d] with %0d directions", i, directions));
    end

    // ALPHA_OVERRIDE: ALPHA above 32 stores 32, bits outside [5:0] and [8]
    // read 0, then every ALPHA with random bits outside the fields
    begin
      logic [31:0] words [6] = '{32'h0000_0121, 32'h0000_013F, 32'h0000_0120, 32'hFFFF_FEC0,
                                 32'hFFFF_FEE1, 32'hFFFF_FFFF};
      logic [31:0] reads [6] = '{32'h0000_0120, 32'h0000_0120, 32'h0000_0120, 32'h0000_0000,
                                 32'h0000_0020, 32'h0000_0120};
      for (int i = 0; i < 6; i++) begin
        write_expect(ADDR_ALPHA_OVERRIDE, words[i], 1'b0, "ALPHA_OVERRIDE");
        read_expect(ADDR_ALPHA_OVERRIDE, reads[i], $sformatf("ALPHA_OVERRIDE written 0x%08h", words[i]));
      end
      for (int alpha = 0; alpha < 64; alpha++) begin
        data = {16'(main_range(0, 65535)), 7'(main_range(0, 127)), 1'(alpha % 3 == 0), 2'(main_range(0, 3)),
                6'(alpha)};
        write_expect(ADDR_ALPHA_OVERRIDE, data, 1'b0, "ALPHA_OVERRIDE");
        read_expect(ADDR_ALPHA_OVERRIDE, stored_value(ADDR_ALPHA_OVERRIDE, data),
                    $sformatf("ALPHA_OVERRIDE written 0x%08h", data));
      end
    end

    // Read-only fields ignore writes
    write_expect(ADDR_ID, 32'h1234_5678, 1'b0, "ID write");
    read_expect(ADDR_ID, id_value(), "ID after a write");
    write_expect(ADDR_STATUS, 32'h00FF_FFFF, 1'b0, "STATUS read-only fields");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after a write to read-only fields");
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "IRQ_STATUS");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");

    // ERROR responses change nothing
    shadow_reset();
    for (int i = 0; i < NUM_SETTINGS; i++)
      write_expect(setting_addr(i), reset_value(setting_addr(i)), 1'b0, "setting restore");
    for (int i = 0; i < 64; i++) begin
      addr = 8'(4 * i);
      if (!is_mapped(addr)) begin
        write_expect(addr, 32'hFFFF_FFFF, 1'b1, "unmapped word");
        ahb_read(addr, data, resp);
        if (!resp)
          error($sformatf("read of unmapped word 0x%02h got OKAY", addr));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      t_clear();
      t_add(ADDR_CHROMA_GAIN, 1'b1, 32'h0000_0011, 1, 3'(size));
      t_add(ADDR_IRQ_ENABLE, 1'b1, 32'h0000_0003, 1, 3'(size));
      t_add(ADDR_CHROMA_GAIN, 1'b0, 32'h0, 1, 3'(size));
      t_add(ADDR_ID, 1'b0, 32'h0, 0, 3'(size));
      ahb_batch();
      for (int i = 0; i < 4; i++)
        if (!t_resp[i])
          error($sformatf("transfer of size %0d to 0x%02h got OKAY", size, t_addr[i]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      t_clear();
      t_add(8'(ADDR_CHROMA_GAIN + offset), 1'b1, 32'h0000_0022, 1);
      t_add(8'(ADDR_CTRL + offset), 1'b1, 32'h0000_003F, 0);
      t_add(8'(ADDR_ID + offset), 1'b0, 32'h0, 0);
      t_add(8'(ADDR_STRIPE_WIDTH + offset), 1'b0, 32'h0, 1);
      ahb_batch();
      for (int i = 0; i < 4; i++)
        if (!t_resp[i])
          error($sformatf("misaligned transfer to 0x%02h got OKAY", t_addr[i]));
    end

    // IDLE, BUSY and unselected transfers do nothing
    t_clear();
    t_add(ADDR_CHROMA_GAIN, 1'b1, 32'h33, 1, 3'b010, 2'b00);
    t_add(ADDR_CHROMA_GAIN, 1'b1, 32'h34, 0, 3'b010, 2'b01);
    t_add(ADDR_CHROMA_GAIN, 1'b1, 32'h35, 0, 3'b010, 2'b10, 1'b0);
    t_add(8'h18, 1'b1, 32'h36, 0, 3'b010, 2'b01);
    t_add(8'h18, 1'b1, 32'h37, 0, 3'b010, 2'b10, 1'b0);
    t_add(8'h19, 1'b0, 32'h0, 0, 3'b000, 2'b00);
    ahb_batch();
    for (int i = 0; i < 6; i++)
      if (t_resp[i])
        error($sformatf("IDLE, BUSY or unselected transfer %0d got ERROR", i));

    // A transfer is not taken while hready is low
    @(negedge hclk);
    hready_block = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_CHROMA_GAIN;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge hclk);
    hwdata = 32'h44;
    bus_idle();
    @(negedge hclk);
    hready_block = 1'b0;
    check_settings("after the error tests");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the error tests");

    // Commit with the pixel side idle
    write_expect(ADDR_COMMIT, 32'h0, 1'b0, "COMMIT of 0");
    read_expect(ADDR_COMMIT, 32'h0, "COMMIT of 0");
    write_expect(ADDR_COMMIT, 32'hFFFF_FFFE, 1'b0, "COMMIT with bit 0 clear");
    read_expect(ADDR_COMMIT, 32'h0, "COMMIT with bit 0 clear");
    t_clear();
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 1);
    t_add(ADDR_CHROMA_GAIN, 1'b1, 32'h66, 0);
    t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
    ahb_batch();
    if (t_resp[0] || !t_resp[1] || t_resp[2] || t_rdata[2] != 32'h1)
      error($sformatf("COMMIT with a setting write behind it: %0d %0d %0d, COMMIT reads 0x%08h",
                      t_resp[0], t_resp[1], t_resp[2], t_rdata[2]));
    wait_pending_clear(2000);
    check_settings("after a commit");

    // ALPHA_OVERRIDE written in the data phase of a COMMIT is refused and
    // keeps its value
    write_expect(ADDR_ALPHA_OVERRIDE, 32'h0000_0105, 1'b0, "ALPHA_OVERRIDE");
    t_clear();
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 1);
    t_add(ADDR_ALPHA_OVERRIDE, 1'b1, 32'h0000_0120, 0);
    t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
    ahb_batch();
    if (t_resp[0] || !t_resp[1] || t_resp[2] || t_rdata[2] != 32'h1)
      error($sformatf("COMMIT with an ALPHA_OVERRIDE write behind it: %0d %0d %0d, COMMIT reads 0x%08h",
                      t_resp[0], t_resp[1], t_resp[2], t_rdata[2]));
    wait_pending_clear(2000);
    read_expect(ADDR_ALPHA_OVERRIDE, 32'h0000_0105, "ALPHA_OVERRIDE after a write that met a COMMIT");
    write_expect(ADDR_ALPHA_OVERRIDE, 32'h0, 1'b0, "ALPHA_OVERRIDE");
    write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT of the override off");
    wait_pending_clear(2000);
    check_settings("after the ALPHA_OVERRIDE commits");

    // First transfers after a fabric reset of the minimum length, with the
    // pixel side idle and ENABLE committed. In rounds 2 and 3 a COMMIT is
    // still crossing when hresetn falls. Rounds 1 and 3 open with a COMMIT
    // of the reset values, after which ENABLE is clear in the pixel domain
    // and in_ready low.
    for (int round = 0; round < 4; round++) begin
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
      write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT of ENABLE");
      wait_pending_clear(2000);
      wait_pix(8);
      if (!in_ready)
        error("in_ready low with the pixel side idle and ENABLE set");
      if (round < 2) begin
        fabric_reset_start();
      end else begin
        write_expect(ADDR_CHROMA_GAIN, 32'h77, 1'b0, "CHROMA_GAIN");
        t_clear();
        t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
        t_reset_index = 0;
        t_reset_delay = 2 * round - 3;
        ahb_batch();
        if (t_resp[0])
          error($sformatf("COMMIT before fabric reset round %0d got ERROR", round));
        fabric_low_cycle = t_reset_cycle;
      end
      shadow_reset();
      first_access_open(round[0] ? ADDR_COMMIT : ADDR_CHROMA_GAIN, 32'h5A);
      first_access_reads();
      t_add(ADDR_IRQ_ENABLE, 1'b0, 32'h0, 0);
      t_add(ADDR_IRQ_ENABLE, 1'b1, 32'h2, 0);
      t_add(ADDR_ID, 1'b0, 32'h0, 0);
      first_access_run(fabric_low_cycle);
      first_access_check(1'b1, $sformatf("registers round %0d", round));
      if (t_resp[3] || t_resp[4] || t_resp[5] || t_rdata[3] != 32'h0 || t_rdata[5] != id_value())
        error($sformatf("transfers after the first one after hresetn: IRQ_ENABLE 0x%08h, ID 0x%08h",
                        t_rdata[3], t_rdata[5]));
      read_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written right after hresetn");
      write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
      check_settings($sformatf("settings after fabric reset round %0d", round));
      wait_pix(8);
      if (in_ready == round[0])
        error($sformatf("in_ready %0d after fabric reset round %0d", in_ready, round));
    end

    // A read first, after a fabric reset longer than the minimum
    fabric_reset_start();
    shadow_reset();
    t_clear();
    t_add(ADDR_CHROMA_GAIN, 1'b0, 32'h0, 0);
    t_add(ADDR_ID, 1'b0, 32'h0, 0);
    t_add(ADDR_CHROMA_GAIN, 1'b1, 32'h5B, 0);
    t_add(ADDR_CHROMA_GAIN, 1'b0, 32'h0, 1);
    wait_hclk(RESET_MIN_HCLK + 2);
    t_release_reset = 1'b1;
    ahb_batch();
    if (t_resp[0] || t_resp[1] || t_resp[2] || t_resp[3])
      error("transfer after a longer fabric reset got ERROR");
    if (t_rdata[0] != reset_value(ADDR_CHROMA_GAIN) || t_rdata[1] != id_value() || t_rdata[3] != 32'h5B)
      error($sformatf("first reads after a longer fabric reset: CHROMA_GAIN 0x%08h, ID 0x%08h, then 0x%08h",
                      t_rdata[0], t_rdata[1], t_rdata[3]));
    shadow[ADDR_CHROMA_GAIN >> 2] = 32'h5B;
    check_settings("settings after a longer fabric reset");

    // Fabric reset with the address phase of a transfer that gets ERROR,
    // and in each cycle of its response. OKAY must follow the first edge
    // with hresetn low.
    for (int low = 0; low < 3; low++) begin
      logic expected_ready;
      logic expected_resp;
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = 8'h18;
      hwrite = 1'b1;
      hsize = 3'b010;
      for (int cycle = 0; cycle < 3; cycle++) begin
        if (cycle == low) begin
          hresetn = 1'b0;
          fabric_low_cycle = hclk_cycle;
        end
        @(negedge hclk);
        if (cycle == 0) begin
          hwdata = 32'hFFFF_FFFF;
          bus_idle();
        end
        expected_ready = (cycle != 0) || (low == 0);
        expected_resp = (cycle < low) ? 1'b1 : 1'b0;
        if (hreadyout !== expected_ready || hresp !== expected_resp)
          error($sformatf("fabric reset in cycle %0d of an ERROR: hreadyout %b and hresp %b in cycle %0d, expected %b and %b",
                          low, hreadyout, hresp, cycle + 1, expected_ready, expected_resp));
      end
      shadow_reset();
      first_access_open(ADDR_CHROMA_GAIN, first_gain());
      first_access_reads();
      first_access_run(fabric_low_cycle);
      first_access_check(1'b1, $sformatf("fabric reset in cycle %0d of an ERROR", low));
    end
    check_settings("settings after fabric resets during ERROR");

    // Sticky bits, interrupt and BUSY with pixel traffic
    pass_clear();
    pass_append("reset_frame");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    pass_wait_done();
    pass_check_status();
    pass_report("reset_frame");

    status_prepare();
    ox_run = 1'b0;
    pass_clear();
    pass_append("reset_frame");
    for (int i = 0; i < 5; i++) begin
      in_mem[IN_MAX - 8 + i] = in_mem[1 + i];
    end
    px_idx = IN_MAX - 8;
    px_start = px_idx;
    px_end = IN_MAX - 3;
    px_gap_mode = GAP_FULL;
    px_ready_frames = NO_LIMIT;
    px_run = 1'b1;
    while (px_idx < px_end)
      wait_pix(1);
    px_run = 1'b0;
    wait_hclk(40);
    read_expect(ADDR_STATUS, (32'(16'(status_base))) | 32'h0200_0000, "pixels outside a frame");
    read_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after pixels outside a frame");
    if (irq)
      error("irq high with IRQ_ENABLE clear");
    write_expect(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    wait_hclk(2);
    if (irq)
      error("irq high for a disabled cause");
    write_expect(ADDR_IRQ_ENABLE, 32'h2, 1'b0, "IRQ_ENABLE");
    wait_hclk(2);
    if (!irq)
      error("irq low with ERROR pending and enabled");
    write_expect(ADDR_STATUS, 32'h0500_0000, 1'b0, "STATUS write of other sticky bits");
    read_expect(ADDR_STATUS, (32'(16'(status_base))) | 32'h0200_0000, "STATUS after clearing other bits");
    write_expect(ADDR_STATUS, 32'h0200_0000, 1'b0, "STATUS clear");
    read_expect(ADDR_STATUS, 32'(16'(status_base)), "STATUS after a write of one");
    if (!irq)
      error("irq fell when STATUS was cleared, before IRQ_STATUS");
    write_expect(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS clear of the other bit");
    read_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS");
    write_expect(ADDR_IRQ_STATUS, 32'h2, 1'b0, "IRQ_STATUS clear");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    wait_hclk(2);
    if (irq)
      error("irq high after IRQ_STATUS was cleared");

    // FRAME_DONE, BUSY while the output is held
    write_expect(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    pass_clear();
    pass_append("reset_frame");
    ox_stop = 1'b1;
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
    wait_pix(400);
    read_value(ADDR_STATUS, data);
    if (!data[16])
      error($sformatf("BUSY clear during a frame (STATUS 0x%08h)", data));
    if (irq)
      error("irq high before the frame was done");
    progress_time = $realtime;
    ox_stop = 1'b0;
    pass_wait_done();
    pass_report("reset_frame held");
    wait_hclk(40);
    read_expect(ADDR_STATUS, 32'(16'(status_base + 1)), "STATUS after a frame");
    read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame");
    if (!irq)
      error("irq low with FRAME_DONE pending and enabled");
    write_expect(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS clear");
    wait_hclk(2);
    if (irq)
      error("irq high after FRAME_DONE was cleared");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
  endtask

  // RESETS
  function automatic real reset_min_ns();
    return RESET_MIN_HCLK * 2.0 * hclk_half_ns;
  endfunction

  // Pixel reset: asserted at a random point of the cycle, held for the
  // given length, released at a random point.
  task automatic pixel_reset(input real length_ns);
    px_abort = 1'b1;
    pix_resets++;
    #(real'(main_range(0, 887)) / 1000.0);
    pix_rst_n = 1'b0;
    #(length_ns);
    pix_rst_n = 1'b1;
    pixel_reset_end();
  endtask

  task automatic pixel_reset_min();
    pixel_reset(reset_min_ns());
  endtask

  task automatic pixel_reset_end();
    px_run = 1'b0;
    ox_run = 1'b0;
    px_offering = 1'b0;
    in_valid = 1'b0;
    px_abort = 1'b0;
  endtask

  // Starts the reset frame on the settings the pixel side already holds,
  // offering its sof from the first cycle.
  task automatic restart_reset_frame(input int repeats, input int out_mode, input bit prepare = 1'b0);
    pass_clear();
    for (int i = 0; i < repeats; i++)
      pass_append("reset_frame");
    pass_start(GAP_FULL, out_mode, 1'b0, 1'b0, prepare);
  endtask

  task automatic finish_reset_frame(input string label, input bit count_known);
    pass_wait_done();
    pass_check_status(count_known);
    pass_report(label);
  endtask

  task automatic wait_accepted(input int count);
    while (px_idx - px_start < count && px_idx < px_end)
      wait_pix(1);
  endtask

  // Fabric reset while the pixel side copies a commit that frame 1's sof
  // started. The copy into the pixel-side bank takes a fixed few cycles,
  // which the minimum reset length covers, so from the first cycle after
  // the reset the settings read their reset values, PENDING reads 0 and
  // every write is taken. The frames run on the pixel side's copy
  // throughout.
  task automatic fabric_reset_in_copy(input int delay);
    localparam int STEPS = 6;
    int    index;
    string label;
    label = $sformatf("fabric reset %0d cycles into a copy", delay);
    pass_clear();
    pass_append("blanking");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    px_ready_frames = 1;
    wait_accepted(100);
    settings_batch(0, 0, pass_reg_count);
    commit_and_check(1, 1'b0);
    px_ready_frames = NO_LIMIT;
    while (px_sofs < 2 && px_run)
      wait_hclk(1);
    wait_hclk(delay);

    // Back-to-back writes of new values from the first cycle after the
    // reset, each followed by a read of COMMIT and of the written register
    shadow_reset();
    first_access_open(ADDR_CHROMA_GAIN, first_gain());
    first_access_reads();
    t_add(ADDR_SELECT_RATIO, 1'b0, 32'h0, 0);
    for (int i = 0; i < STEPS; i++) begin
      t_add(ADDR_CHROMA_GAIN, 1'b1, 32'hC0 + i, 0);
      t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
      t_add(ADDR_CHROMA_GAIN, 1'b0, 32'h0, 0);
    end
    fabric_reset_first();
    first_access_check(1'b1, label);
    if (t_resp[3] || t_rdata[3] != reset_value(ADDR_SELECT_RATIO))
      error($sformatf("%s: SELECT_RATIO reads 0x%08h right after it", label, t_rdata[3]));
    for (int i = 0; i < STEPS; i++) begin
      index = 4 + 3 * i;
      if (t_resp[index] || t_resp[index + 1] || t_resp[index + 2])
        error($sformatf("%s: write %0d of CHROMA_GAIN or a read behind it got ERROR", label, i));
      else if (t_rdata[index + 1][0] || t_rdata[index + 2] != 32'hC0 + i)
        error($sformatf("%s: PENDING reads %0d and CHROMA_GAIN 0x%08h after write %0d of 0x%08h", label,
                        t_rdata[index + 1][0], t_rdata[index + 2], i, 32'hC0 + i));
    end
    shadow[ADDR_CHROMA_GAIN >> 2] = 32'hC0 + STEPS - 1;
    check_settings({"settings after a ", label});
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report({"blanking across a ", label});
  endtask

  // After a pixel reset during a commit the pixel side must hold the
  // committed settings, those of switch_tail's frame 0, which is sent
  // without a commit. Frame 1's settings are written before it and committed
  // right after its sof, so a group that copies early takes them.
  task automatic switch_after_reset(input string label);
    wait_pending_clear();
    check_settings(label);
    pass_clear();
    pass_append("switch_tail");
    settings_batch(1, 0, pass_reg_count);
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b1, 1'b0, 1'b1);
    px_ready_frames = 1;
    while (px_sofs < 1 && px_run)
      @(negedge hclk);
    commit_and_check(1, 1'b0);
    wait_hclk(16);
    px_ready_frames = NO_LIMIT;
    pass_wait_done();
    pass_check_status();
    pass_report($sformatf("switch_tail %s", label));
  endtask

  // Pixel reset at offset cycles from frame 1's sof, with frame 1's commit
  // made during frame 0. A frame first on odd rounds changes how many frames
  // the pixel side has seen at the reset.
  task automatic pixel_reset_in_switch(input int offset, input bit extra);
    int start;
    if (extra)
      run_case("reset_frame", "reset_frame", GAP_FULL, OUT_ALWAYS);
    pass_clear();
    pass_append("switch");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    px_ready_frames = 1;
    start = frame_lines[0] * frame_widths[0];
    wait_accepted(main_range(10, 100));
    settings_batch(1, 0, pass_reg_count);
    commit_and_check(1, 1'b0);
    if (offset >= 0)
      px_ready_frames = 2;
    while (px_idx < start + offset && px_run)
      wait_pix(1);
    pixel_reset_min();
    switch_after_reset($sformatf("after a pixel reset %0d cycles from a sof", offset));
  endtask

  // Pixel reset at a fine step after an idle commit of switch_tail's frame 0
  // settings, across the whole crossing
  task automatic pixel_reset_in_crossing(input real delay_ns, input bit extra);
    if (extra)
      run_case("reset_frame", "reset_frame", GAP_FULL, OUT_ALWAYS);
    pass_clear();
    pass_append("switch_tail");
    wait_pending_clear();
    settings_batch(0, 0, pass_reg_count);
    t_clear();
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
    ahb_batch();
    if (t_resp[0])
      error("COMMIT before a pixel reset got ERROR");
    px_abort = 1'b1;
    pix_resets++;
    #(delay_ns);
    pix_rst_n = 1'b0;
    #(reset_min_ns());
    pix_rst_n = 1'b1;
    pixel_reset_end();
    switch_after_reset($sformatf("after a pixel reset %0.2f ns after a COMMIT", delay_ns));
  endtask

  // Frame 1 of two switch cases has its settings copied at its sof, then
  // stays in flight before its first output pixel has passed every stage
  // group: the input stops at pause_at pixels into it, or out_ready falls
  // stall_after pixels past the one that completes its first output window.
  // Then hresetn alone for exactly the minimum. From the first cycle after
  // it, which writes one of frame 2's settings, every register reads its
  // reset value and takes writes, and frame 2's settings, written and
  // committed at once, must reach frame 2 while frame 1 leaves on its own.
  task automatic fabric_reset_in_flight(input int pause_at, input int stall_after);
    int first_setting;
    int first_write;
    int commit_write;
    int frame_one;
    bit refused;
    int wrong;
    string examples;
    logic [31:0] expected;

    pass_clear();
    pass_append("switch");
    pass_append("switch");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    frame_one = frame_in_start[1];
    if (pause_at >= 0)
      px_stop_index = frame_one + pause_at;
    pass_commit(1);
    if (stall_after >= 0) begin
      while (px_idx < frame_one + 2 * frame_widths[1] + 2 + stall_after && px_run)
        wait_pix(1);
      ox_stop = 1'b1;
    end
    wait_pix(300);
    if (px_idx < frame_one + 1 || ox_idx > frame_out_start[1])
      error($sformatf("%s: frame 1 is not in flight at the fabric reset (%0d pixels in, %0d out)",
                      pass_names, px_idx - frame_one, ox_idx - frame_out_start[1]));
    progress_time = $realtime;

    // Minimum fabric reset, then every register from the first cycle after it
    shadow_reset();
    for (int i = pass_reg_count - 1; i >= 0; i--)
      if (int'(reg_mem[i][63:48]) == 2)
        first_setting = i;
    first_access_open(reg_mem[first_setting][47:40], reg_mem[first_setting][31:0]);
    first_access_reads();
    for (int i = 0; i < 64; i++)
      if (is_mapped(8'(4 * i)))
        t_add(8'(4 * i), 1'b0, 32'h0, 0);
    first_write = t_count;
    for (int i = 0; i < pass_reg_count; i++)
      if (int'(reg_mem[i][63:48]) == 2)
        t_add(reg_mem[i][47:40], 1'b1, reg_mem[i][31:0], 0);
    commit_write = t_count;
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
    t_add(ADDR_COMMIT, 1'b0, 32'h0, 1);
    fabric_reset_first();
    first_access_check(1'b1, $sformatf("%s, fabric reset with frame 1 in flight", pass_names));

    // BUSY is left out, since frame 1 is still in progress
    wrong = 0;
    examples = "";
    for (int i = first_value_index + 1; i < first_write; i++) begin
      expected = is_setting(t_addr[i]) ? shadow[t_addr[i] >> 2] : reset_value(t_addr[i]);
      if (t_resp[i] || (t_addr[i] == ADDR_STATUS ? t_rdata[i] & ~32'h0001_0000 : t_rdata[i]) != expected) begin
        wrong++;
        if (wrong <= 4)
          examples = {examples, $sformatf(" 0x%02h %s 0x%08h (reset 0x%08h)", t_addr[i],
                                          t_resp[i] ? "ERROR" : "reads", t_rdata[i], expected)};
      end
    end
    if (wrong > 0)
      error($sformatf("%s: %0d of %0d registers off their reset value after a fabric reset with frame 1 in flight:%s",
                      pass_names, wrong, first_write - first_value_index - 1, examples));
    refused = t_resp[0];
    for (int i = first_write; i <= commit_write; i++)
      if (t_resp[i])
        refused = 1'b1;
      else if (is_setting(t_addr[i]))
        shadow[t_addr[i] >> 2] = stored_value(t_addr[i], t_wdata[i]);
    if (refused)
      error($sformatf("%s: writes after a fabric reset with frame 1 in flight got ERROR (first at 0x%02h)",
                      pass_names, t_addr[first_write]));
    else if (!t_rdata[commit_write + 1][0])
      error($sformatf("%s: PENDING not set by a COMMIT after a fabric reset", pass_names));

    // Let frame 1 go. Writes that were refused are made again once they are
    // taken, so that frame 2 still checks the commit path.
    px_stop_index = NO_LIMIT;
    ox_stop = 1'b0;
    if (refused) begin
      wait_pending_clear();
      settings_batch(2, 0, pass_reg_count);
      commit_and_check(2, 1'b0);
    end
    px_ready_frames = 3;
    pass_commit(3);
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report($sformatf("switch twice across a fabric reset, frame 1 %s", (pause_at >= 0)
                          ? $sformatf("paused %0d pixels in", pause_at)
                          : $sformatf("stalled %0d pixels past its first window", stall_after)));
    wait_pending_clear();
    check_settings("settings after a fabric reset with a frame in flight");
  endtask

  // Pixel reset of exactly the minimum length while out_ready, low
  // throughout, holds the pipeline full. Nothing from before the reset may
  // leave, so out_valid stays low until the next frame's first output.
  task automatic pixel_reset_stalled(input int stall_at);
    int taken;
    pass_clear();
    for (int i = 0; i < 3; i++)
      pass_append("reset_frame");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
    wait_accepted(stall_at);
    ox_stop = 1'b1;
    wait_pix(150);
    taken = px_idx;
    wait_pix(50);
    if (px_idx != taken || !out_valid)
      error($sformatf("pipeline not full and stalled after out_ready fell (%0d pixels taken, out_valid %0d)",
                      px_idx - taken, out_valid));
    progress_time = $realtime;
    pixel_reset_min();
    stalled_restart($sformatf("reset_frame after a pixel reset in a stall at pixel %0d", stall_at));
  endtask

  // With out_ready still low, the first output pixel of the new traffic
  // must wait at the port. Any earlier out_valid is an output with none
  // expected.
  task automatic release_first_output(input string label);
    realtime started;
    started = $realtime;
    while (!out_valid && $realtime - started < 2000.0)
      wait_pix(1);
    if (!out_valid)
      error($sformatf("%s: no output pixel waits with out_ready low", label));
    wait_pix(20);
    ox_stop = 1'b0;
  endtask

  // No frame was done since the pass before the reset read STATUS, so the
  // frame count is still known without reading it again.
  task automatic stalled_restart(input string label);
    restart_reset_frame(1, OUT_ALWAYS);
    release_first_output(label);
    finish_reset_frame(label, 1'b1);
  endtask

  // Both resets for the minimum in mid-traffic, the fabric reset starting
  // offset hclk cycles after the pixel reset, or before it if negative.
  // Each side gets an access in the first cycle after its reset: the
  // reset frame is offered at once, and a setting write, or on odd offsets
  // a COMMIT, opens the AHB traffic. The pixel side's first copy gets
  // reset_frame's settings from before, or the reset values with ENABLE
  // clear. reset_frame's settings are written and committed again once
  // PENDING allows, so its frame runs on them either way.
  task automatic both_resets(input int offset);
    string label;
    label = $sformatf("both resets, fabric %0d hclk cycles after pixel", offset);
    pass_clear();
    for (int i = 0; i < 3; i++)
      pass_append("reset_frame");
    pass_start(GAP_RANDOM, OUT_RANDOM, 1'b0, 1'b0);
    wait_accepted(main_range(0, 250));
    @(negedge hclk);
    fork
      begin
        wait_hclk((offset > 0) ? offset : 0);
        first_access_open(offset[0] ? ADDR_COMMIT : ADDR_CHROMA_GAIN, first_gain());
        t_add(ADDR_ID, 1'b0, 32'h0, 0);
        first_access_reads();
        fabric_reset_first();
        if (t_resp[1] || t_rdata[1] != id_value())
          error($sformatf("%s: ID reads 0x%08h right after hresetn", label, t_rdata[1]));
      end
      begin
        wait_hclk((offset < 0) ? 1 - offset : 1);
        pixel_reset_min();
        restart_reset_frame(1, OUT_ALWAYS);
      end
    join
    shadow_reset();
    first_access_check(1'b0, label);
    wait_pending_clear();
    check_settings({"settings after ", label});
    settings_batch(0, 0, pass_reg_count);
    commit_and_check(0, 1'b0);
    finish_reset_frame({"reset_frame after ", label}, 1'b0);
  endtask

  // A reset for the minimum, started step pixel cycles after a reset_frame
  // has 30 output pixels left, so that its start and its end pass every
  // cycle of the frame-done event on its way to the hclk domain. The frame
  // counts once at most. After a fabric reset it must count if its last
  // pixel was taken after hresetn rose. A pixel reset before that pixel
  // loses the frame. A frame whose last pixel was taken in the last
  // COUNT_WINDOW pixel cycles before pix_rst_n fell can go uncounted,
  // because its event is lost with the reset, so both counts are accepted
  // there, and any earlier frame must count. The next frame counts exactly
  // once, so no event is left over. An extra frame on odd steps makes the
  // pixel reset meet the event toggle at both levels. On odd steps the
  // fabric reset is followed by a COMMIT, so reset_frame's settings are
  // committed again before it runs on them.
  task automatic reset_in_frame_done(input bit fabric, input int step);
    logic [31:0] status;
    logic [31:0] irq_status;
    int          count;
    int          base;
    int          first;
    int          taken;
    int          pixels;
    bit          done;
    bit          must;
    real         before_ns;
    string       label;
    label = $sformatf("%s reset %0d cycles from the end of a frame", fabric ? "fabric" : "pixel", step - 30);
    if (!fabric && step[0])
      run_case("reset_frame", "reset_frame", GAP_FULL, OUT_ALWAYS);
    restart_reset_frame(1, OUT_ALWAYS, 1'b1);
    base = status_base;
    first = taken_count;
    pixels = ox_end - ox_start;
    while (ox_idx < ox_end - 30 && px_run)
      wait_pix(1);
    wait_pix(step);
    if (fabric) begin
      first_access_open(step[0] ? ADDR_COMMIT : ADDR_CHROMA_GAIN, first_gain());
      t_add(ADDR_STATUS, 1'b0, 32'h0, 0);
      t_add(ADDR_IRQ_STATUS, 1'b0, 32'h0, 0);
      first_access_reads();
      fabric_reset_first();
      if (t_resp[1] || t_resp[2] || t_rdata[1][15:0] > 1 || (t_rdata[1] & STICKY_MASK) != 0)
        error($sformatf("%s: STATUS 0x%08h right after it", label, t_rdata[1]));
      shadow_reset();
      first_access_check(1'b1, label);
      pass_wait_done();
      wait_hclk(40);
      read_value(ADDR_STATUS, status);
      read_value(ADDR_IRQ_STATUS, irq_status);
      count = int'(status[15:0]);
      if (count > 1 || (count == 0 && ox_done_time > fabric_release_time)
          || irq_status != 32'(count) || (status & STICKY_MASK) != 0)
        error($sformatf("%s: STATUS 0x%08h, IRQ_STATUS 0x%08h, last pixel %0.1f ns after hresetn rose", label,
                        status, irq_status, ox_done_time - fabric_release_time));
      $display("%s: frame counted %0d times, last pixel %0.1f ns after hresetn rose", label, count,
               ox_done_time - fabric_release_time);
      if (step[0]) begin
        settings_batch(0, 0, pass_reg_count);
        commit_and_check(0, 1'b0);
        wait_pending_clear();
      end
      restart_reset_frame(1, OUT_ALWAYS, 1'b1);
      finish_reset_frame({"reset_frame after a ", label}, 1'b1);
    end else begin
      pixel_reset_min();
      taken = reset_taken_count - first;
      done = taken >= pixels;
      before_ns = reset_fall_time - reset_taken_time;
      must = done && !last_in_count_window();
      if (taken > pixels)
        error($sformatf("%s: %0d output pixels taken of a frame of %0d", label, taken, pixels));
      restart_reset_frame(1, OUT_ALWAYS);
      wait_hclk(20);
      read_value(ADDR_STATUS, status);
      read_value(ADDR_IRQ_STATUS, irq_status);
      if (ox_idx >= ox_end)
        error($sformatf("%s: the frame after it was done before STATUS was read", label));
      count = int'(16'(status[15:0] - 16'(base)));
      if (count > 1 || (!done && count != 0) || (must && count != 1) || irq_status != 32'(count)
          || (status & STICKY_MASK) != 0)
        error($sformatf("%s: STATUS 0x%08h, IRQ_STATUS 0x%08h, %0d pixels of the frame taken, the last %0.3f ns before pix_rst_n fell",
                        label, status, irq_status, taken, before_ns));
      if (done)
        $display("%s: frame counted %0d times, its last pixel taken %0.3f ns before pix_rst_n fell", label, count,
                 before_ns);
      else
        $display("%s: frame counted %0d times, %0d pixels of it left", label, count, pixels - taken);
      finish_reset_frame({"reset_frame after a ", label}, 1'b0);
      wait_hclk(40);
      read_expect(ADDR_STATUS, 32'(16'(int'(status[15:0]) + 1)), {"STATUS after the frame after a ", label});
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic        resp;
    int          crossing;
    int          first;
    int          pixels;
    int          done;
    bit          recent;
    int          count;

    // out_ready has been low since power-up, through both resets. A pixel
    // has been offered since the pixel reset ended, with ENABLE clear.
    wait_pix(120);
    px_probe = 1'b0;
    pass_clear();
    pass_append("reset_frame");
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0);
    release_first_output("reset_frame from power-up");
    pass_wait_done();
    pass_check_status();
    pass_report("reset_frame from power-up with out_ready low");

    // Pixel reset alone in mid-traffic, then the frame again at once. The
    // frames done before the reset count, but for one that ended in the
    // count window.
    for (int round = 0; round < 4; round++) begin
      pass_clear();
      for (int i = 0; i < 4; i++)
        pass_append("reset_frame");
      pass_start(GAP_RANDOM, OUT_RANDOM, 1'b0, 1'b0);
      first = taken_count;
      pixels = (ox_end - ox_start) / 4;
      wait_accepted(main_range(1, 300));
      pixel_reset_min();
      done = (reset_taken_count - first) / pixels;
      recent = done > 0 && (reset_taken_count - first) % pixels == 0 && last_in_count_window();
      restart_reset_frame(1, round[0] ? OUT_RANDOM : OUT_ALWAYS);
      @(negedge hclk);
      t_clear();
      t_add(ADDR_ID, 1'b0, 32'h0, 0);
      t_add(ADDR_STATUS, 1'b0, 32'h0, 0);
      ahb_batch();
      if (t_resp[0] || t_rdata[0] != id_value())
        error($sformatf("ID read right after a pixel reset: 0x%08h", t_rdata[0]));
      finish_reset_frame($sformatf("after pixel reset %0d", round), 1'b0);
      read_value(ADDR_STATUS, data);
      count = int'(16'(data[15:0] - 16'(status_base)));
      if (count > done + 1 || count < done + 1 - int'(recent))
        error($sformatf("pixel reset %0d in mid-traffic: FRAME_COUNT up by %0d, %0d frames done before it%s", round,
                        count, done, recent ? ", the last in the count window" : ""));
    end

    // Pixel reset with the output stalled and the pipeline full
    for (int round = 0; round < 3; round++)
      pixel_reset_stalled(40 + 30 * round + main_range(0, 9));

    // Fabric reset alone in mid-traffic: the frames in flight must come out
    // unchanged. A write during the reset must not be taken.
    for (int round = 0; round < 3; round++) begin
      pass_clear();
      for (int i = 0; i < 3; i++)
        pass_append("reset_frame");
      pass_start(round == 2 ? GAP_FULL : GAP_RANDOM, round == 1 ? OUT_RANDOM : OUT_ALWAYS, 1'b0, 1'b0);
      wait_accepted(main_range(1, 250));
      fabric_reset_start();
      for (int cycle = 0; cycle < RESET_MIN_HCLK - 2; cycle++) begin
        if (cycle == 3) begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = ADDR_IRQ_ENABLE;
          hwrite = 1'b1;
        end else if (cycle == 4) begin
          hwdata = 32'h3;
          bus_idle();
        end
        @(negedge hclk);
        if (!hreadyout)
          error("hreadyout low during fabric reset");
      end
      shadow_reset();
      first_access_open(ADDR_CHROMA_GAIN, first_gain());
      t_add(ADDR_IRQ_ENABLE, 1'b0, 32'h0, 0);
      t_add(ADDR_IRQ_ENABLE, 1'b1, 32'h1, 0);
      t_add(ADDR_ID, 1'b0, 32'h0, 0);
      first_access_reads();
      first_access_run(fabric_low_cycle);
      first_access_check(1'b1, $sformatf("fabric reset %0d in mid-traffic", round));
      if (t_resp[1] || t_rdata[1] != 32'h0)
        error($sformatf("IRQ_ENABLE after fabric reset reads 0x%08h (written during the reset)", t_rdata[1]));
      if (t_resp[2] || t_resp[3] || t_rdata[3] != id_value())
        error("transfers right after fabric reset failed");
      read_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written right after fabric reset");
      write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
      pass_wait_done();
      pass_report($sformatf("across fabric reset %0d", round));
      wait_pending_clear();
      check_settings("reset values after fabric reset");
      run_case("reset_frame", "reset_frame after fabric reset", GAP_FULL, OUT_ALWAYS);
    end

    // Both resets together, the fabric reset from 7 cycles before the
    // pixel reset to 24 after it, across the whole reload crossing
    for (int offset = -RESET_MIN_HCLK; offset <= 24; offset++)
      both_resets(offset);

    // Pixel reset while settings are being written. First the same values
    // again, so the copy the pixel side asks for is known whatever the
    // mix and the frame can be offered at once, then another case's
    // settings, whose refused writes must have changed nothing.
    for (int round = 0; round < 4; round++) begin
      pass_clear();
      pass_append(round < 2 ? "reset_frame" : "edge");
      fork
        begin
          wait_hclk(main_range(2, 30));
          pixel_reset_min();
          if (round < 2)
            restart_reset_frame(1, OUT_ALWAYS);
        end
        begin
          t_clear();
          for (int i = 0; i < pass_reg_count; i++)
            if (reg_mem[i][63:48] == 0)
              t_add(reg_mem[i][47:40], 1'b1, reg_mem[i][31:0], main_range(0, 1));
          ahb_batch();
        end
      join
      for (int i = 0; i < t_count; i++)
        if (!t_resp[i])
          shadow[t_addr[i] >> 2] = stored_value(t_addr[i], t_wdata[i]);
      wait_pending_clear();
      check_settings("settings written across a pixel reset");
      if (round < 2) begin
        finish_reset_frame($sformatf("reset_frame after pixel reset during writes %0d", round), 1'b0);
      end else begin
        run_case("edge", "edge after pixel reset during writes", GAP_FULL, OUT_ALWAYS);
      end
    end
    run_case("reset_frame", "reset_frame", GAP_FULL, OUT_ALWAYS);

    // Frame-done event crossing, under each reset
    for (int step = 0; step < 56; step++)
      reset_in_frame_done(1'b0, step);
    for (int step = 0; step < 60; step++)
      reset_in_frame_done(1'b1, step);
    run_case("reset_frame", "reset_frame", GAP_FULL, OUT_ALWAYS);

    // Fabric reset in each cycle of a commit crossing. The commit carries
    // the values the pixel side already holds, so a cancelled and a
    // completed commit give the same frame, and a stale request would copy
    // reset values. From the first cycle after the reset the settings read
    // their reset values and take writes. On odd delays that first
    // transfer is a COMMIT of the reset values, so reset_frame's settings
    // are committed again before its frame.
    t_clear();
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 1);
    for (int i = 0; i < 40; i++)
      t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
    ahb_batch();
    crossing = 1;
    while (crossing < 40 && t_rdata[crossing + 1][0])
      crossing++;
    $display("resets: idle commit crossing takes %0d hclk cycles", crossing);
    if (crossing == 1 || crossing >= 40)
      error($sformatf("commit crossing of %0d cycles", crossing));
    for (int delay = 0; delay <= crossing + 2; delay++) begin
      wait_pending_clear();
      t_clear();
      for (int i = 0; i < pass_reg_count; i++)
        if (reg_mem[i][63:48] == 0)
          t_add(reg_mem[i][47:40], 1'b1, reg_mem[i][31:0], 0);
      t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
      t_reset_index = t_count - 1;
      t_reset_delay = delay;
      ahb_batch();
      for (int i = 0; i < t_count - 1; i++)
        if (t_resp[i])
          error($sformatf("write to 0x%02h before the crossing test got ERROR", t_addr[i]));
      shadow_reset();
      first_access_open(delay[0] ? ADDR_COMMIT : ADDR_CHROMA_GAIN, first_gain());
      first_access_reads();
      first_access_run(t_reset_cycle);
      first_access_check(1'b1, $sformatf("fabric reset %0d cycles into a commit", delay));
      check_settings($sformatf("settings after fabric reset %0d cycles into a commit", delay));
      if (delay[0]) begin
        settings_batch(0, 0, pass_reg_count);
        commit_and_check(0, 1'b0);
        wait_pending_clear();
      end
      restart_reset_frame(1, OUT_ALWAYS);
      finish_reset_frame($sformatf("reset_frame after fabric reset %0d cycles into a commit", delay), 1'b0);
    end

    // Pixel reset in each cycle of a commit crossing. The pixel side must
    // start over and copy the committed values, which alternate between two
    // cases, so the frame after it, sent without a commit, tells which it
    // holds.
    for (int delay = 0; delay <= crossing + 2; delay++) begin
      pass_clear();
      pass_append(delay[0] ? "reset_frame" : "edge");
      wait_pending_clear();
      t_clear();
      for (int i = 0; i < pass_reg_count; i++)
        t_add(reg_mem[i][47:40], 1'b1, reg_mem[i][31:0], 0);
      t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
      ahb_batch();
      for (int i = 0; i < t_count; i++)
        if (t_resp[i])
          error($sformatf("write to 0x%02h before the crossing test got ERROR", t_addr[i]));
        else if (is_setting(t_addr[i]))
          shadow[t_addr[i] >> 2] = stored_value(t_addr[i], t_wdata[i]);
      wait_hclk(delay);
      pixel_reset_min();
      pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
      wait_pending_clear();
      check_settings($sformatf("settings after a pixel reset %0d cycles into a commit", delay));
      pass_wait_done();
      pass_check_status(1'b0);
      pass_report($sformatf("%s after a pixel reset %0d cycles into a commit", pass_names, delay));
    end
    run_case("reset_frame", "reset_frame", GAP_FULL, OUT_ALWAYS);

    // The same with a frame in progress, where the copy waits for the sof
    pass_clear();
    pass_append("reset_frame");
    pass_append("reset_frame");
    pass_append("reset_frame");
    t_clear();
    for (int i = 0; i < pass_reg_count; i++)
      if (reg_mem[i][63:48] == 0)
        t_add(reg_mem[i][47:40], 1'b1, reg_mem[i][31:0], 0);
    ahb_batch();
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b1);
    wait_accepted(40);
    write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT during a frame");
    wait_hclk(main_range(0, 12));
    shadow_reset();
    first_access_open(ADDR_CHROMA_GAIN, first_gain());
    first_access_reads();
    fabric_reset_first();
    first_access_check(1'b1, "fabric reset during a frame with a COMMIT waiting for its sof");
    pass_wait_done();
    pass_report("frames across a fabric reset during a commit");
    check_settings("settings after fabric reset during a frame");
    for (int delay = 0; delay < 12; delay++)
      fabric_reset_in_copy(delay);
    // The switch case is 32 pixels wide: pauses in lines 0 and 1 and just
    // before column 1 of line 2, then output stalls with frame 1's first
    // output pixel at three depths
    for (int round = 0; round < 6; round++)
      fabric_reset_in_flight((round == 0) ? 3 : (round == 1) ? 32 + 5 : (round == 2) ? 2 * 32 + 1 : -1,
                             (round < 3) ? -1 : 7 * (round - 3));
    for (int offset = -48; offset < 160; offset += 6)
      pixel_reset_in_switch(offset + main_range(0, 5), offset % 12 == 0);
    for (int step = 0; step < 8 * (crossing + 3); step++)
      pixel_reset_in_crossing(0.3125 * real'(step) + real'(main_range(0, 300)) / 1000.0, step[3]);
    override_resets(crossing);

    // Pixel reset during a COMMIT that waits for a sof, from 5 to 15 ns into
    // reads of COMMIT in every hclk cycle, for the first and the second
    // COMMIT after a pixel reset
    override_words();
    override_settle(1'b0);
    pixel_reset_min();
    wait_pending_clear();
    for (int step = 0; step < 24; step++)
      pixel_reset_in_waiting_commit(5.0 + 9.75 * real'(step / 2) / 11.0 + real'(main_range(0, 250)) / 1000.0,
                                    step[0] ^ step[2], !step[0]);
    override_settle(1'b0);
    run_case("reset_frame", "reset_frame at the end", GAP_FULL, OUT_ALWAYS);
  endtask

  // RESETS DURING AN OVERRIDE COMMIT
  // reset_frame and reset_override differ only in ALPHA_OVERRIDE (off, and
  // on at 32) and in MODE, so the frame after each reset here shows which of
  // the two sets the pixel side holds, and a mix of them matches neither.
  logic [31:0] override_ctrl [2];
  logic [31:0] override_value [2];

  task automatic override_words();
    for (int on = 0; on < 2; on++) begin
      pass_clear();
      pass_append(override_case(on[0]));
      override_ctrl[on] = reset_value(ADDR_CTRL);
      override_value[on] = reset_value(ADDR_ALPHA_OVERRIDE);
      for (int i = 0; i < pass_reg_count; i++) begin
        if (reg_mem[i][47:40] == ADDR_CTRL)
          override_ctrl[on] = reg_mem[i][31:0];
        if (reg_mem[i][47:40] == ADDR_ALPHA_OVERRIDE)
          override_value[on] = reg_mem[i][31:0];
      end
    end
    if (override_ctrl[0] == override_ctrl[1] || override_value[0][8] == override_value[1][8])
      error("reset_frame and reset_override do not differ in CTRL and ALPHA_OVERRIDE.ENABLE");
  endtask

  function automatic string override_case(input bit on);
    return on ? "reset_override" : "reset_frame";
  endfunction

  function automatic string on_off(input bit on);
    return on ? "on" : "off";
  endfunction

  // The settings of reset_frame or reset_override, committed
  task automatic override_settle(input bit on);
    pass_clear();
    pass_append("reset_frame");
    wait_pending_clear();
    settings_batch(0, 0, pass_reg_count);
    write_expect(ADDR_CTRL, override_ctrl[on], 1'b0, "CTRL");
    write_expect(ADDR_ALPHA_OVERRIDE, override_value[on], 1'b0, "ALPHA_OVERRIDE");
    write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT");
    wait_pending_clear();
  endtask

  // Writes CTRL and the override of one set and commits them, with the
  // hresetn countdown armed for the COMMIT where delay is not negative
  task automatic override_commit(input bit on, input int delay, input string label);
    t_clear();
    t_add(ADDR_CTRL, 1'b1, override_ctrl[on], 0);
    t_add(ADDR_ALPHA_OVERRIDE, 1'b1, override_value[on], 0);
    t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
    if (delay >= 0) begin
      t_reset_index = 2;
      t_reset_delay = delay;
    end
    ahb_batch();
    if (t_resp[0] || t_resp[1] || t_resp[2]) begin
      error($sformatf("%s: a write or the COMMIT before the reset got ERROR", label));
    end else begin
      shadow[ADDR_CTRL >> 2] = stored_value(ADDR_CTRL, override_ctrl[on]);
      shadow[ADDR_ALPHA_OVERRIDE >> 2] = stored_value(ADDR_ALPHA_OVERRIDE, override_value[on]);
    end
  endtask

  // Opens the first access after a fabric reset, with a read of the override
  task automatic override_first_access();
    shadow_reset();
    first_access_open(ADDR_CHROMA_GAIN, first_gain());
    first_access_reads();
    t_add(ADDR_ALPHA_OVERRIDE, 1'b0, 32'h0, 0);
  endtask

  task automatic override_first_check(input string label);
    if (t_resp[t_count - 1] || t_rdata[t_count - 1] != 32'h0)
      error($sformatf("%s: ALPHA_OVERRIDE reads 0x%08h after the fabric reset", label, t_rdata[t_count - 1]));
    first_access_check(1'b1, label);
  endtask

  task automatic override_resets(input int crossing);
    int outcomes [2];
    bit completed;

    // Pixel reset in each cycle of the crossing: the pixel side copies the
    // committed override
    override_words();
    override_settle(1'b0);
    for (int delay = 0; delay <= crossing + 2; delay++)
      pixel_reset_in_override_commit(delay, !delay[0]);

    // Pixel reset and fabric reset alone while the commit waits for the
    // next sof, and fabric reset after that sof has started the copy
    for (int round = 0; round < 2; round++) begin
      pixel_reset_in_override_wait(round[0]);
      fabric_reset_in_override_wait(round[0]);
    end
    for (int delay = 0; delay < 8; delay++)
      fabric_reset_in_override_copy(delay, !delay[0]);

    // Fabric reset in each cycle of the crossing with the pixel side idle.
    // Whether the pixel side had started the copy cannot be seen at the
    // ports, so the frame may run on either set, but on one of them whole.
    outcomes = '{0, 0};
    for (int delay = 0; delay <= crossing + 2; delay++) begin
      fabric_reset_in_override_crossing(delay, completed);
      outcomes[completed]++;
    end
    $display("resets: %0d override commits cancelled and %0d completed by a fabric reset in their crossing",
             outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error("fabric resets in the override commit's crossing gave one outcome only, so they miss the crossing");
    override_settle(1'b0);
  endtask

  task automatic pixel_reset_in_override_commit(input int delay, input bit on);
    string label;
    label = $sformatf("pixel reset %0d cycles into a commit of the override %s", delay, on_off(on));
    pass_clear();
    pass_append(override_case(on));
    wait_pending_clear();
    override_commit(on, -1, label);
    wait_hclk(delay);
    pixel_reset_min();
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
    wait_pending_clear();
    check_settings(label);
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report({pass_names, " after a ", label});
  endtask

  // Frames run on the old override while its commit waits for frame 1's
  // sof. After a pixel reset the pixel side takes the committed value.
  task automatic pixel_reset_in_override_wait(input bit on);
    string label;
    label = $sformatf("pixel reset while a commit of the override %s waits for a sof", on_off(on));
    override_settle(!on);
    pass_clear();
    for (int i = 0; i < 3; i++)
      pass_append(override_case(!on));
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
    px_ready_frames = 1;
    wait_accepted(main_range(10, 40));
    override_commit(on, -1, label);
    wait_hclk(main_range(0, 8));
    pixel_reset_min();
    pass_clear();
    pass_append(override_case(on));
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
    wait_pending_clear();
    check_settings(label);
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report({pass_names, " after a ", label});
  endtask

  // The commit has not started while frame 1's sof is held, so a fabric
  // reset cancels it and every frame runs on the old override
  task automatic fabric_reset_in_override_wait(input bit on);
    string label;
    label = $sformatf("fabric reset while a commit of the override %s waits for a sof", on_off(on));
    override_settle(!on);
    pass_clear();
    for (int i = 0; i < 3; i++)
      pass_append(override_case(!on));
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
    px_ready_frames = 1;
    wait_accepted(main_range(10, 30));
    override_commit(on, -1, label);
    wait_hclk(main_range(0, 6));
    override_first_access();
    fabric_reset_start();
    if (px_idx >= frame_in_start[1])
      error($sformatf("%s: frame 0 had all its pixels before the reset", label));
    first_access_run(fabric_low_cycle);
    override_first_check(label);
    px_ready_frames = NO_LIMIT;
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report({pass_names, " across a ", label});
    check_settings({"settings after a ", label});
  endtask

  // Frame 1's sof has started the copy of the new override, so the commit
  // completes and frames 1 and 2 run on it through the fabric reset
  task automatic fabric_reset_in_override_copy(input int delay, input bit on);
    string label;
    label = $sformatf("fabric reset %0d cycles into a copy of the override %s", delay, on_off(on));
    override_settle(!on);
    pass_clear();
    pass_append(override_case(!on));
    pass_append(override_case(on));
    pass_append(override_case(on));
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
    px_ready_frames = 1;
    wait_accepted(20);
    override_commit(on, -1, label);
    wait_hclk(16);
    px_ready_frames = NO_LIMIT;
    while (px_sofs < 2 && px_run)
      wait_hclk(1);
    wait_hclk(delay);
    override_first_access();
    fabric_reset_first();
    override_first_check(label);
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report({pass_names, " across a ", label});
    check_settings({"settings after a ", label});
  endtask

  task automatic fabric_reset_in_override_crossing(input int delay, output bit completed);
    string label;
    string path;
    label = $sformatf("fabric reset %0d cycles into an idle commit of the override", delay);
    override_settle(1'b0);
    path = {cases_dir, "/", override_case(1'b1), ".out.hex"};
    for (int i = 0; i < OUT_MAX; i++)
      other_mem[i] = LIST_END;
    $readmemh(path, other_mem);
    if (other_mem[pass_out_count - 1] == LIST_END || other_mem[pass_out_count] != LIST_END)
      error($sformatf("%s does not hold the %0d output pixels of reset_frame", path, pass_out_count));
    override_commit(1'b1, delay, label);
    override_first_access();
    first_access_run(t_reset_cycle);
    override_first_check(label);
    either_outcome = 1'b1;
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
    pass_wait_done();
    pass_check_status();
    completed = mismatches > 0 && other_mismatches == 0;
    if (mismatches > 0 && other_mismatches > 0)
      error($sformatf("%s: %0d output pixels differ from the frame on the old set, %0d from the committed one",
                      label, mismatches, other_mismatches));
    if (completed)
      mismatches = 0;
    either_outcome = 1'b0;
    pass_report($sformatf("reset_frame after a %s, on the %s set", label, completed ? "committed" : "old"));
  endtask

  // PIXEL RESET DURING A COMMIT THAT WAITS FOR A SOF
  // A frame on the held set stops after two lines, so the COMMIT of the
  // other set waits for a sof. COMMIT is then read in every hclk cycle,
  // with a CHROMA_GAIN write in every third transfer, and pix_rst_n falls
  // delay_ns after the first read for the minimum length. PENDING must
  // read 1 until the copy that follows the reset and every write before
  // that copy must get ERROR. A refused write holds the bus for the two
  // cycles of its ERROR response, so a fall of PENDING that short can pass
  // unseen at some delays, and the delays step across that pattern. The
  // first COMMIT after a pixel reset and the second move the request
  // toggle in opposite directions, so where second is set an idle COMMIT
  // goes first.
  localparam int PENDING_TRANSFERS = 96;

  task automatic pixel_reset_in_waiting_commit(input real delay_ns, input bit second, input bit on);
    string       label;
    string       which;
    string       side;
    logic [31:0] data;
    logic [31:0] gain;
    realtime     copy_from;
    realtime     address_ns;
    int          copied;
    int          wrong;
    which = second ? "second" : "first";
    label = $sformatf("pixel reset %0.2f ns into the reads after the %s COMMIT of the override %s",
                      delay_ns, which, on_off(on));
    if (second) begin
      write_expect(ADDR_COMMIT, 32'h1, 1'b0, "idle COMMIT");
      wait_pending_clear();
    end
    pass_clear();
    pass_append(override_case(!on));
    px_stop_index = 2 * frame_widths[0];
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
    wait_accepted(px_stop_index);
    wait_pix(20);
    override_commit(on, -1, label);
    wait_hclk(main_range(8, 28));
    read_value(ADDR_COMMIT, data);
    if (!data[0])
      error($sformatf("%s: PENDING clear while the COMMIT waits for a sof", label));

    gain = shadow[ADDR_CHROMA_GAIN >> 2];
    t_clear();
    for (int i = 0; i < PENDING_TRANSFERS; i++)
      if (i % 3 == 2)
        t_add(ADDR_CHROMA_GAIN, 1'b1, gain ^ 32'(i), 0);
      else
        t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
    @(negedge hclk);
    fork
      ahb_batch();
      begin
        #(2.0 * hclk_half_ns + delay_ns);
        px_abort = 1'b1;
        pix_resets++;
        pix_rst_n = 1'b0;
        #(reset_min_ns());
        pix_rst_n = 1'b1;
        pixel_reset_end();
      end
    join

    // The copy shows as the first read of 0 taken after the reset
    // synchronizer has let the pixel side go
    copy_from = reset_rise_time + 2.0 * pix_period_ns;
    copied = t_count;
    for (int i = 0; i < t_count; i++)
      if (copied == t_count && !t_write[i] && !t_rdata[i][0] && t_time[i] - hclk_half_ns >= copy_from)
        copied = i;
    wrong = 0;
    for (int i = 0; i < t_count; i++) begin
      address_ns = t_time[i] - real'((t_write[i] && t_resp[i]) ? 3 : 1) * hclk_half_ns - reset_fall_time;
      if (t_write[i] && !t_resp[i]) begin
        shadow[ADDR_CHROMA_GAIN >> 2] = stored_value(ADDR_CHROMA_GAIN, t_wdata[i]);
        if (i < copied) begin
          wrong++;
          if (wrong <= 3)
            error($sformatf("%s: CHROMA_GAIN write at %0.1f ns from the fall of pix_rst_n got OKAY before the copy",
                            label, address_ns));
        end
      end
      if (!t_write[i] && t_rdata[i][0] != (i < copied)) begin
        side = (i < copied) ? "before" : "after";
        wrong++;
        if (wrong <= 3)
          error($sformatf("%s: PENDING reads %0d at %0.1f ns from the fall of pix_rst_n, %s the copy after the reset",
                          label, t_rdata[i][0], address_ns, side));
      end
    end
    if (copied < t_count)
      $display("%s: PENDING fell %0.1f ns after pix_rst_n rose", label,
               t_time[copied] - hclk_half_ns - reset_rise_time);
    else
      $display("%s: PENDING still set at the last read", label);

    // The frame after the reset must run on the committed set. The writes
    // taken after the copy are undone for the next commit.
    pass_clear();
    pass_append(override_case(on));
    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
    wait_pending_clear();
    check_settings(label);
    write_expect(ADDR_CHROMA_GAIN, gain, 1'b0, "CHROMA_GAIN back to the committed value");
    pass_wait_done();
    pass_check_status(1'b0);
    pass_report({pass_names, " after a ", label});
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("directions=%d", directions));
    void'($value$plusargs("show=%d", show));
    main_state = xorshift(32'h9E37_79B9 ^ 32'(seed));
    pix_state = xorshift(32'h7F4A_7C15 ^ (32'(seed) << 8));

    // The resets run keeps out_ready low through both resets
    if (test_name == "resets")
      ox_stop = 1'b1;
    $display("fcs_tb: test %s, seed %0d, pix_clk %0.3f ns, cases %s, %0d directions",
             test_name, seed, pix_period_ns, cases_dir, directions);
    shadow_reset();

    // Both resets from time 0, well past their minimum. In the resets run
    // both last exactly the minimum, from the random state of power-up,
    // with the pixel reset starting up to 6 ns after the fabric reset, and
    // each side is accessed in the first cycle after its reset, the fabric
    // side with a setting write.
    bus_idle();
    if (test_name == "resets") begin
      in_mem[0] = 64'(1) << 51;
      fork
        begin
          first_access_open(ADDR_CHROMA_GAIN, first_gain());
          t_add(ADDR_ID, 1'b0, 32'h0, 0);
          first_access_reads();
          first_access_run(0);
          if (t_resp[1] || t_rdata[1] != id_value())
            error($sformatf("first reads after power-up: ID 0x%08h", t_rdata[1]));
          first_access_check(1'b0, "power-up");
        end
        begin
          #(real'(main_range(0, 6000)) / 1000.0);
          pix_rst_n = 1'b0;
          #(reset_min_ns());
          pix_rst_n = 1'b1;
          px_probe = 1'b1;
        end
        begin
          wait_hclk(4);
          monitors_on = 1'b1;
        end
      join
    end else begin
      pix_rst_n = 1'b0;
      wait_hclk(4);
      monitors_on = 1'b1;
      wait_hclk(16);
      hresetn = 1'b1;
      #(real'(main_range(100, 2000)) / 1000.0);
      pix_rst_n = 1'b1;
    end
    wait_hclk(4);
    progress_time = $realtime;

    case (test_name)
      "workload":  test_workload();
      "blanking":  test_blanking();
      "stalls":    test_stalls();
      "widths":    test_widths();
      "frames":    test_frames();
      "commits":   test_commits();
      "edge":      test_edge();
      "registers": test_registers();
      "resets":    test_resets();
      "modes":     test_modes();
      default:     error($sformatf("unknown test %s", test_name));
    endcase

    wait_hclk(8);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
