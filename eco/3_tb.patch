diff --git a/tb/fcs_tb.sv b/tb/fcs_tb.sv
index 0806d24..bd52036 100644
--- a/tb/fcs_tb.sv
+++ b/tb/fcs_tb.sv
@@ -11,6 +11,7 @@ module fcs_tb;
   localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h14;
   localparam logic [7:0] ADDR_STRIPE_WIDTH    = 8'h20;
   localparam logic [7:0] ADDR_FRAME_HEIGHT    = 8'h24;
+  localparam logic [7:0] ADDR_ALPHA_OVERRIDE  = 8'h28;
   localparam logic [7:0] ADDR_CHROMA_GAIN     = 8'h30;
   localparam logic [7:0] ADDR_SELECT_RATIO    = 8'h34;
   localparam logic [7:0] ADDR_DISPARITY_FLOOR = 8'h38;
@@ -19,7 +20,7 @@ module fcs_tb;
   localparam logic [7:0] ADDR_CURVE           = 8'h80;
 
   localparam logic [31:0] STICKY_MASK = 32'h0700_0000;
-  localparam int NUM_SETTINGS = 31;
+  localparam int NUM_SETTINGS = 32;
 
   // SIZES AND MODES
   localparam int IN_MAX = 65536;
@@ -131,6 +132,8 @@ module fcs_tb;
   // ERRORS
   int errors = 0;
   int mismatches = 0;
+  int other_mismatches = 0;
+  bit either_outcome = 1'b0;    // the output may match other_mem instead
   int show = 8;                 // mismatches printed per pass
   bit monitors_on = 1'b0;
 
@@ -228,6 +231,7 @@ module fcs_tb;
   // CASE STORAGE
   logic [63:0] in_mem [IN_MAX];
   logic [63:0] out_mem [OUT_MAX];
+  logic [63:0] other_mem [OUT_MAX];      // the other outcome, where either is allowed
   logic [63:0] reg_mem [REG_MAX];
   logic [63:0] load_mem [REG_MAX];
   logic [63:0] status_mem [2];
@@ -652,9 +656,11 @@ module fcs_tb;
               ox_row = 0;
               ox_col = 0;
             end
+            if (either_outcome && got != other_mem[ox_idx][39:0])
+              other_mismatches++;
             if (got != expected) begin
               mismatches++;
-              if (mismatches <= show)
+              if (mismatches <= show && !either_outcome)
                 $display("MISMATCH %0.1f ns: %s output %0d, output frame %0d row %0d col %0d: got %s, expected %s",
                          $realtime, pass_names, ox_idx - ox_start, ox_frame, ox_row, ox_col,
                          pixel_text(got), pixel_text(expected));
@@ -969,7 +975,9 @@ module fcs_tb;
       return 8'(ADDR_CHROMA_GAIN + 4 * (index - 3));
     if (index < 15)
       return 8'(ADDR_DIR_GAIN + 4 * (index - 7));
-    return 8'(ADDR_CURVE + 4 * (index - 15));
+    if (index < 31)
+      return 8'(ADDR_CURVE + 4 * (index - 15));
+    return ADDR_ALPHA_OVERRIDE;
   endfunction
 
   function automatic bit is_setting(input logic [7:0] addr);
@@ -985,7 +993,7 @@ module fcs_tb;
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {16'h0FC5, 8'h10, 8'(directions)};
+    return {16'h0FC5, 8'h11, 8'(directions)};
   endfunction
 
   function automatic logic [31:0] reset_value(input logic [7:0] addr);
@@ -1031,6 +1039,8 @@ module fcs_tb;
       return (int'(addr - ADDR_DIR_GAIN) / 4 < directions) ? (data & 32'hFF) : 32'd0;
     if (addr >= ADDR_CURVE && addr < ADDR_CURVE + 64)
       return {4'h0, data[27:24], 2'b00, (data[21:16] > 6'd32) ? 6'd32 : data[21:16], data[15:0]};
+    if (addr == ADDR_ALPHA_OVERRIDE)
+      return {23'd0, data[8], 2'b00, (data[5:0] > 6'd32) ? 6'd32 : data[5:0]};
     return 32'd0;
   endfunction
 
@@ -1181,6 +1191,8 @@ module fcs_tb;
   bit probe_open = 1'b0;
   logic [7:0] probe_first = ADDR_CHROMA_GAIN;
   logic [7:0] probe_second = ADDR_CURVE + 8'h0C;
+  bit probe_override = 1'b0;    // ALPHA_OVERRIDE written while each commit waits
+  bit override_open = 1'b0;
 
   // Writes the settings of one frame of the pass and commits them, after
   // the sof of the frame before has been taken so that it cannot take them.
@@ -1249,6 +1261,7 @@ module fcs_tb;
       read_expect(probe_second, shadow[probe_second >> 2], "setting written while PENDING");
       probe_open = 1'b0;
     end
+    override_close();
 
     // A register written twice for one frame is committed in two steps.
     // The first step is committed with no frame in progress, so that it is
@@ -1308,10 +1321,30 @@ module fcs_tb;
         error($sformatf("%s frame %0d: PENDING fell before the frame started", pass_names, frame));
     end
 
+    // The frame's commit waits for its sof, so the override written now
+    // must be refused and the frame must run on the committed value
+    if (probe_override && frame > 0 && px_lookahead) begin
+      t_clear();
+      t_add(ADDR_ALPHA_OVERRIDE, 1'b1, shadow[ADDR_ALPHA_OVERRIDE >> 2] ^ 32'h0000_0135, 2);
+      t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
+      ahb_batch();
+      if (!t_resp[0])
+        error($sformatf("%s frame %0d: ALPHA_OVERRIDE write while PENDING got OKAY", pass_names, frame));
+      if (!t_rdata[1][0])
+        error($sformatf("%s frame %0d: PENDING fell before the frame started", pass_names, frame));
+      override_open = 1'b1;
+    end
+
     wait_hclk(16);
     px_ready_frames = next_settings_frame(frame);
   endtask
 
+  task automatic override_close();
+    if (override_open)
+      read_expect(ADDR_ALPHA_OVERRIDE, shadow[ADDR_ALPHA_OVERRIDE >> 2], "ALPHA_OVERRIDE written while PENDING");
+    override_open = 1'b0;
+  endtask
+
   // PASSES
   int status_base = 0;
 
@@ -1354,7 +1387,9 @@ module fcs_tb;
     ox_stall_left = 0;
     ox_stalled = ox_stop;
     probe_open = 1'b0;
+    override_open = 1'b0;
     mismatches = 0;
+    other_mismatches = 0;
     px_ready_frames = NO_LIMIT;
     if (settings) begin
       px_ready_frames = 0;
@@ -1528,6 +1563,8 @@ module fcs_tb;
   int lat_late = 0;
   int lat_early = 0;
   int lat_gaps = 0;
+  int lat_depth_min = 0;        // output cycle less its window shift
+  int lat_depth_max = 0;
 
   task automatic do_latency(input bit per_pixel);
     int frame_start;
@@ -1546,6 +1583,8 @@ module fcs_tb;
     lat_line = 0;
     lat_late = 0;
     lat_early = 0;
+    lat_depth_min = NO_LIMIT;
+    lat_depth_max = -NO_LIMIT;
     lat_gaps = 0;
     steady = ox_mode == OUT_ALWAYS && px_gap_mode != GAP_RANDOM;
     if (pass_in_count != pass_out_count) begin
@@ -1597,6 +1636,10 @@ module fcs_tb;
             error($sformatf("%s: output row %0d col %0d came before the input that completes its window",
                             pass_names, row, col));
         end
+        if (out_cycle[i] - shift < lat_depth_min)
+          lat_depth_min = out_cycle[i] - shift;
+        if (out_cycle[i] - shift > lat_depth_max)
+          lat_depth_max = out_cycle[i] - shift;
         if (out_cycle[i] - shift > 34) begin
           lat_late++;
           if (lat_late <= 4)
@@ -1894,7 +1937,6 @@ module fcs_tb;
   endtask
 
   task automatic test_commits();
-    int width;
     probe_commits = 1'b1;
     run_case("commits", "commits back to back", GAP_FULL, OUT_ALWAYS, 1'b1);
     run_case("commits", "commits with stalls", GAP_RANDOM, OUT_RANDOM, 1'b1);
@@ -1904,30 +1946,50 @@ module fcs_tb;
     commit_late = 1'b0;
     run_case("commits", "commits with blanking", GAP_BLANK, OUT_ALWAYS);
 
-    // Commits made while frame 0 or frame 2 of commit_timing is in its line
-    // 1, then from 20 pixels before the one that completes its first output
-    // window (pixel 2 * W + 2) to 12 after it. A COMMIT takes a few hclk
-    // cycles to reach the pixel side, so the later points land while that
-    // output pixel passes the stage groups.
+    commit_sweep("commit_timing");
+
+    // Frame 1 of switch_short ends after two lines, and the input pauses
+    // before frame 2's sof until the pipeline is empty. No row of frame 0
+    // is owed by then, so the copy that frame 1's sof started is finished
+    // at once, and frame 2's settings, committed during frame 1 or during
+    // the pause, are taken at frame 2's sof.
+    for (int round = 0; round < 2; round++)
+      commit_after_short_frame(round == 1);
+
+    // The override switched on and off by commits between back-to-back
+    // frames. Each commit meets a refused ALPHA_OVERRIDE write in the first
+    // two passes.
+    probe_override = 1'b1;
+    run_case("override", "override back to back", GAP_FULL, OUT_ALWAYS, 1'b1);
+    override_close();
+    run_case("override", "override with stalls", GAP_RANDOM, OUT_RANDOM, 1'b1);
+    override_close();
+    probe_override = 1'b0;
+    commit_late = 1'b1;
+    run_case("override", "override late in the frame", GAP_FULL, OUT_ALWAYS, 1'b1);
+    commit_late = 1'b0;
+    run_case("override", "override with blanking", GAP_BLANK, OUT_ALWAYS);
+    commit_sweep("override_timing");
+  endtask
+
+  // Commits made while frame 0 or frame 2 of a four-frame case is in its
+  // line 1, then from 20 pixels before the one that completes its first
+  // output window (pixel 2 * W + 2) to 12 after it. A COMMIT takes a few
+  // hclk cycles to reach the pixel side, so the later points land while that
+  // output pixel passes the stage groups.
+  task automatic commit_sweep(input string name);
+    int width;
     for (int point = 0; point < 3 + 17; point++) begin
       pass_clear();
-      pass_append("commit_timing");
+      pass_append(name);
       for (int frame = 1; frame < 4; frame += 2) begin
         width = frame_widths[frame - 1];
         commit_at[frame] = (point == 0) ? width + 1 : (point == 1) ? width + width / 2
                            : (point == 2) ? 2 * width - 1 : 2 * width + 2 - 20 + 2 * (point - 3);
       end
-      run_pass($sformatf("commit_timing, commits at pixels %0d and %0d", commit_at[1], commit_at[3]),
+      run_pass($sformatf("%s, commits at pixels %0d and %0d", name, commit_at[1], commit_at[3]),
                GAP_FULL, OUT_ALWAYS, 1'b0);
     end
-
-    // Frame 1 of switch_short ends after two lines, and the input pauses
-    // before frame 2's sof until the pipeline is empty. No row of frame 0
-    // is owed by then, so the copy that frame 1's sof started is finished
-    // at once, and frame 2's settings, committed during frame 1 or during
-    // the pause, are taken at frame 2's sof.
-    for (int round = 0; round < 2; round++)
-      commit_after_short_frame(round == 1);
   endtask
 
   task automatic commit_after_short_frame(input bit in_pause);
@@ -1974,11 +2036,29 @@ module fcs_tb;
   endtask
 
   task automatic test_modes();
+    int depth_min;
+    int depth_max;
     run_case("modes", "modes", GAP_FULL, OUT_ALWAYS, 1'b1);
     run_case("modes", "modes with gaps", GAP_RANDOM, OUT_RANDOM);
     run_case("extremes", "extremes", GAP_FULL, OUT_ALWAYS, 1'b1);
     run_case("ramps", "ramps", GAP_FULL, OUT_ALWAYS, 1'b1);
     run_case("gains", "gains", GAP_FULL, OUT_ALWAYS, 1'b1);
+
+    // ALPHA 32 gives each MODE's replacement and BYPASS wins over the
+    // override. Output timing is that of the curve: the same depth from
+    // window shift to output pixel as in modes.
+    run_case("modes", "modes for the pipeline depth", GAP_FULL, OUT_ALWAYS, 1'b1);
+    latency_analysis(1'b1);
+    depth_min = lat_depth_min;
+    depth_max = lat_depth_max;
+    run_case("override_modes", "override_modes", GAP_FULL, OUT_ALWAYS, 1'b1);
+    latency_analysis(1'b1);
+    $display("override_modes: %0d to %0d cycles from window shift to output, %0d to %0d without the override",
+             lat_depth_min, lat_depth_max, depth_min, depth_max);
+    if (lat_depth_min != depth_min || lat_depth_max != depth_max)
+      error($sformatf("override_modes: %0d to %0d cycles from window shift to output, %0d to %0d in modes",
+                      lat_depth_min, lat_depth_max, depth_min, depth_max));
+    run_case("override_modes", "override_modes with gaps", GAP_RANDOM, OUT_RANDOM);
   endtask
 
   // Registers, commit and interrupt, with the pixel side idle unless a
@@ -2034,6 +2114,26 @@ module fcs_tb;
                   $sformatf("DIR_GAIN[%0d] with %0d directions", i, directions));
     end
 
+    // ALPHA_OVERRIDE: ALPHA above 32 stores 32, bits outside [5:0] and [8]
+    // read 0, then every ALPHA with random bits outside the fields
+    begin
+      logic [31:0] words [6] = '{32'h0000_0121, 32'h0000_013F, 32'h0000_0120, 32'hFFFF_FEC0,
+                                 32'hFFFF_FEE1, 32'hFFFF_FFFF};
+      logic [31:0] reads [6] = '{32'h0000_0120, 32'h0000_0120, 32'h0000_0120, 32'h0000_0000,
+                                 32'h0000_0020, 32'h0000_0120};
+      for (int i = 0; i < 6; i++) begin
+        write_expect(ADDR_ALPHA_OVERRIDE, words[i], 1'b0, "ALPHA_OVERRIDE");
+        read_expect(ADDR_ALPHA_OVERRIDE, reads[i], $sformatf("ALPHA_OVERRIDE written 0x%08h", words[i]));
+      end
+      for (int alpha = 0; alpha < 64; alpha++) begin
+        data = {16'(main_range(0, 65535)), 7'(main_range(0, 127)), 1'(alpha % 3 == 0), 2'(main_range(0, 3)),
+                6'(alpha)};
+        write_expect(ADDR_ALPHA_OVERRIDE, data, 1'b0, "ALPHA_OVERRIDE");
+        read_expect(ADDR_ALPHA_OVERRIDE, stored_value(ADDR_ALPHA_OVERRIDE, data),
+                    $sformatf("ALPHA_OVERRIDE written 0x%08h", data));
+      end
+    end
+
     // Read-only fields ignore writes
     write_expect(ADDR_ID, 32'h1234_5678, 1'b0, "ID write");
     read_expect(ADDR_ID, id_value(), "ID after a write");
@@ -2128,6 +2228,24 @@ module fcs_tb;
     wait_pending_clear(2000);
     check_settings("after a commit");
 
+    // ALPHA_OVERRIDE written in the data phase of a COMMIT is refused and
+    // keeps its value
+    write_expect(ADDR_ALPHA_OVERRIDE, 32'h0000_0105, 1'b0, "ALPHA_OVERRIDE");
+    t_clear();
+    t_add(ADDR_COMMIT, 1'b1, 32'h1, 1);
+    t_add(ADDR_ALPHA_OVERRIDE, 1'b1, 32'h0000_0120, 0);
+    t_add(ADDR_COMMIT, 1'b0, 32'h0, 0);
+    ahb_batch();
+    if (t_resp[0] || !t_resp[1] || t_resp[2] || t_rdata[2] != 32'h1)
+      error($sformatf("COMMIT with an ALPHA_OVERRIDE write behind it: %0d %0d %0d, COMMIT reads 0x%08h",
+                      t_resp[0], t_resp[1], t_resp[2], t_rdata[2]));
+    wait_pending_clear(2000);
+    read_expect(ADDR_ALPHA_OVERRIDE, 32'h0000_0105, "ALPHA_OVERRIDE after a write that met a COMMIT");
+    write_expect(ADDR_ALPHA_OVERRIDE, 32'h0, 1'b0, "ALPHA_OVERRIDE");
+    write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT of the override off");
+    wait_pending_clear(2000);
+    check_settings("after the ALPHA_OVERRIDE commits");
+
     // First transfers after a fabric reset of the minimum length, with the
     // pixel side idle and ENABLE committed. In rounds 2 and 3 a COMMIT is
     // still crossing when hresetn falls. Rounds 1 and 3 open with a COMMIT
@@ -3016,9 +3134,249 @@ module fcs_tb;
       pixel_reset_in_switch(offset + main_range(0, 5), offset % 12 == 0);
     for (int step = 0; step < 8 * (crossing + 3); step++)
       pixel_reset_in_crossing(0.3125 * real'(step) + real'(main_range(0, 300)) / 1000.0, step[3]);
+    override_resets(crossing);
     run_case("reset_frame", "reset_frame at the end", GAP_FULL, OUT_ALWAYS);
   endtask
 
+  // RESETS DURING AN OVERRIDE COMMIT
+  // reset_frame and reset_override differ only in ALPHA_OVERRIDE (off, and
+  // on at 32) and in MODE, so the frame after each reset here shows which of
+  // the two sets the pixel side holds, and a mix of them matches neither.
+  logic [31:0] override_ctrl [2];
+  logic [31:0] override_value [2];
+
+  task automatic override_words();
+    for (int on = 0; on < 2; on++) begin
+      pass_clear();
+      pass_append(override_case(on[0]));
+      override_ctrl[on] = reset_value(ADDR_CTRL);
+      override_value[on] = reset_value(ADDR_ALPHA_OVERRIDE);
+      for (int i = 0; i < pass_reg_count; i++) begin
+        if (reg_mem[i][47:40] == ADDR_CTRL)
+          override_ctrl[on] = reg_mem[i][31:0];
+        if (reg_mem[i][47:40] == ADDR_ALPHA_OVERRIDE)
+          override_value[on] = reg_mem[i][31:0];
+      end
+    end
+    if (override_ctrl[0] == override_ctrl[1] || override_value[0][8] == override_value[1][8])
+      error("reset_frame and reset_override do not differ in CTRL and ALPHA_OVERRIDE.ENABLE");
+  endtask
+
+  function automatic string override_case(input bit on);
+    return on ? "reset_override" : "reset_frame";
+  endfunction
+
+  function automatic string on_off(input bit on);
+    return on ? "on" : "off";
+  endfunction
+
+  // The settings of reset_frame or reset_override, committed
+  task automatic override_settle(input bit on);
+    pass_clear();
+    pass_append("reset_frame");
+    wait_pending_clear();
+    settings_batch(0, 0, pass_reg_count);
+    write_expect(ADDR_CTRL, override_ctrl[on], 1'b0, "CTRL");
+    write_expect(ADDR_ALPHA_OVERRIDE, override_value[on], 1'b0, "ALPHA_OVERRIDE");
+    write_expect(ADDR_COMMIT, 32'h1, 1'b0, "COMMIT");
+    wait_pending_clear();
+  endtask
+
+  // Writes CTRL and the override of one set and commits them, with the
+  // hresetn countdown armed for the COMMIT where delay is not negative
+  task automatic override_commit(input bit on, input int delay, input string label);
+    t_clear();
+    t_add(ADDR_CTRL, 1'b1, override_ctrl[on], 0);
+    t_add(ADDR_ALPHA_OVERRIDE, 1'b1, override_value[on], 0);
+    t_add(ADDR_COMMIT, 1'b1, 32'h1, 0);
+    if (delay >= 0) begin
+      t_reset_index = 2;
+      t_reset_delay = delay;
+    end
+    ahb_batch();
+    if (t_resp[0] || t_resp[1] || t_resp[2]) begin
+      error($sformatf("%s: a write or the COMMIT before the reset got ERROR", label));
+    end else begin
+      shadow[ADDR_CTRL >> 2] = stored_value(ADDR_CTRL, override_ctrl[on]);
+      shadow[ADDR_ALPHA_OVERRIDE >> 2] = stored_value(ADDR_ALPHA_OVERRIDE, override_value[on]);
+    end
+  endtask
+
+  // Opens the first access after a fabric reset, with a read of the override
+  task automatic override_first_access();
+    shadow_reset();
+    first_access_open(ADDR_CHROMA_GAIN, first_gain());
+    first_access_reads();
+    t_add(ADDR_ALPHA_OVERRIDE, 1'b0, 32'h0, 0);
+  endtask
+
+  task automatic override_first_check(input string label);
+    if (t_resp[t_count - 1] || t_rdata[t_count - 1] != 32'h0)
+      error($sformatf("%s: ALPHA_OVERRIDE reads 0x%08h after the fabric reset", label, t_rdata[t_count - 1]));
+    first_access_check(1'b1, label);
+  endtask
+
+  task automatic override_resets(input int crossing);
+    int outcomes [2];
+    bit completed;
+
+    // Pixel reset in each cycle of the crossing: the pixel side copies the
+    // committed override
+    override_words();
+    override_settle(1'b0);
+    for (int delay = 0; delay <= crossing + 2; delay++)
+      pixel_reset_in_override_commit(delay, !delay[0]);
+
+    // Pixel reset and fabric reset alone while the commit waits for the
+    // next sof, and fabric reset after that sof has started the copy
+    for (int round = 0; round < 2; round++) begin
+      pixel_reset_in_override_wait(round[0]);
+      fabric_reset_in_override_wait(round[0]);
+    end
+    for (int delay = 0; delay < 8; delay++)
+      fabric_reset_in_override_copy(delay, !delay[0]);
+
+    // Fabric reset in each cycle of the crossing with the pixel side idle.
+    // Whether the pixel side had started the copy cannot be seen at the
+    // ports, so the frame may run on either set, but on one of them whole.
+    outcomes = '{0, 0};
+    for (int delay = 0; delay <= crossing + 2; delay++) begin
+      fabric_reset_in_override_crossing(delay, completed);
+      outcomes[completed]++;
+    end
+    $display("resets: %0d override commits cancelled and %0d completed by a fabric reset in their crossing",
+             outcomes[0], outcomes[1]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      error("fabric resets in the override commit's crossing gave one outcome only, so they miss the crossing");
+    override_settle(1'b0);
+  endtask
+
+  task automatic pixel_reset_in_override_commit(input int delay, input bit on);
+    string label;
+    label = $sformatf("pixel reset %0d cycles into a commit of the override %s", delay, on_off(on));
+    pass_clear();
+    pass_append(override_case(on));
+    wait_pending_clear();
+    override_commit(on, -1, label);
+    wait_hclk(delay);
+    pixel_reset_min();
+    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
+    wait_pending_clear();
+    check_settings(label);
+    pass_wait_done();
+    pass_check_status(1'b0);
+    pass_report({pass_names, " after a ", label});
+  endtask
+
+  // Frames run on the old override while its commit waits for frame 1's
+  // sof. After a pixel reset the pixel side takes the committed value.
+  task automatic pixel_reset_in_override_wait(input bit on);
+    string label;
+    label = $sformatf("pixel reset while a commit of the override %s waits for a sof", on_off(on));
+    override_settle(!on);
+    pass_clear();
+    for (int i = 0; i < 3; i++)
+      pass_append(override_case(!on));
+    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
+    px_ready_frames = 1;
+    wait_accepted(main_range(10, 40));
+    override_commit(on, -1, label);
+    wait_hclk(main_range(0, 8));
+    pixel_reset_min();
+    pass_clear();
+    pass_append(override_case(on));
+    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0, 1'b0);
+    wait_pending_clear();
+    check_settings(label);
+    pass_wait_done();
+    pass_check_status(1'b0);
+    pass_report({pass_names, " after a ", label});
+  endtask
+
+  // The commit has not started while frame 1's sof is held, so a fabric
+  // reset cancels it and every frame runs on the old override
+  task automatic fabric_reset_in_override_wait(input bit on);
+    string label;
+    label = $sformatf("fabric reset while a commit of the override %s waits for a sof", on_off(on));
+    override_settle(!on);
+    pass_clear();
+    for (int i = 0; i < 3; i++)
+      pass_append(override_case(!on));
+    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
+    px_ready_frames = 1;
+    wait_accepted(main_range(10, 30));
+    override_commit(on, -1, label);
+    wait_hclk(main_range(0, 6));
+    override_first_access();
+    fabric_reset_start();
+    if (px_idx >= frame_in_start[1])
+      error($sformatf("%s: frame 0 had all its pixels before the reset", label));
+    first_access_run(fabric_low_cycle);
+    override_first_check(label);
+    px_ready_frames = NO_LIMIT;
+    pass_wait_done();
+    pass_check_status(1'b0);
+    pass_report({pass_names, " across a ", label});
+    check_settings({"settings after a ", label});
+  endtask
+
+  // Frame 1's sof has started the copy of the new override, so the commit
+  // completes and frames 1 and 2 run on it through the fabric reset
+  task automatic fabric_reset_in_override_copy(input int delay, input bit on);
+    string label;
+    label = $sformatf("fabric reset %0d cycles into a copy of the override %s", delay, on_off(on));
+    override_settle(!on);
+    pass_clear();
+    pass_append(override_case(!on));
+    pass_append(override_case(on));
+    pass_append(override_case(on));
+    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
+    px_ready_frames = 1;
+    wait_accepted(20);
+    override_commit(on, -1, label);
+    wait_hclk(16);
+    px_ready_frames = NO_LIMIT;
+    while (px_sofs < 2 && px_run)
+      wait_hclk(1);
+    wait_hclk(delay);
+    override_first_access();
+    fabric_reset_first();
+    override_first_check(label);
+    pass_wait_done();
+    pass_check_status(1'b0);
+    pass_report({pass_names, " across a ", label});
+    check_settings({"settings after a ", label});
+  endtask
+
+  task automatic fabric_reset_in_override_crossing(input int delay, output bit completed);
+    string label;
+    string path;
+    label = $sformatf("fabric reset %0d cycles into an idle commit of the override", delay);
+    override_settle(1'b0);
+    path = {cases_dir, "/", override_case(1'b1), ".out.hex"};
+    for (int i = 0; i < OUT_MAX; i++)
+      other_mem[i] = LIST_END;
+    $readmemh(path, other_mem);
+    if (other_mem[pass_out_count - 1] == LIST_END || other_mem[pass_out_count] != LIST_END)
+      error($sformatf("%s does not hold the %0d output pixels of reset_frame", path, pass_out_count));
+    override_commit(1'b1, delay, label);
+    override_first_access();
+    first_access_run(t_reset_cycle);
+    override_first_check(label);
+    either_outcome = 1'b1;
+    pass_start(GAP_FULL, OUT_ALWAYS, 1'b0, 1'b0);
+    pass_wait_done();
+    pass_check_status();
+    completed = mismatches > 0 && other_mismatches == 0;
+    if (mismatches > 0 && other_mismatches > 0)
+      error($sformatf("%s: %0d output pixels differ from the frame on the old set, %0d from the committed one",
+                      label, mismatches, other_mismatches));
+    if (completed)
+      mismatches = 0;
+    either_outcome = 1'b0;
+    pass_report($sformatf("reset_frame after a %s, on the %s set", label, completed ? "committed" : "old"));
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     void'($value$plusargs("test=%s", test_name));
