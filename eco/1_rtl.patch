diff --git a/rtl/fcs_confidence.v b/rtl/fcs_confidence.v
index 751d991..eb8c60b 100644
--- a/rtl/fcs_confidence.v
+++ b/rtl/fcs_confidence.v
@@ -46,9 +46,10 @@ module fcs_confidence (
 
   // SETTINGS COPY
 
-  // The gains are read by the logic after the input register, the curve and
-  // BYPASS by the logic after the level register, three stages later. Each
-  // copy is taken as the first pixel of a new frame enters that register.
+  // The gains are read by the logic after the input register, the curve,
+  // BYPASS and the override by the logic after the level register, three
+  // stages later. Each copy is taken as the first pixel of a new frame enters
+  // that register.
   reg [3:1] switch_q;                              // in_switch at stages 1 to 3
 
   always @(posedge clk)
@@ -77,6 +78,8 @@ module fcs_confidence (
   reg [8*TERMS-1:0] gain_q;                        // DIR_GAIN[0..N-1], CHROMA_GAIN
   reg [16*26-1:0]   curve_q;
   reg               bypass_q;
+  reg               override_q;
+  reg [5:0]         override_alpha_q;
 
   always @(posedge gain_clk)
     gain_q <= {8*TERMS{rst_n}} & {settings[SET_CHROMA_GAIN +: 8], settings[SET_DIR_GAIN +: 8*NUM_DIRECTIONS]};
@@ -84,6 +87,8 @@ module fcs_confidence (
   always @(posedge curve_clk) begin
     curve_q  <= {16*26{rst_n}} & settings[SET_CURVE +: 16*SET_CURVE_ENTRY];
     bypass_q <= rst_n & settings[SET_BYPASS];
+    override_q <= rst_n & settings[SET_OVERRIDE_ENABLE];
+    override_alpha_q <= {6{rst_n}} & settings[SET_OVERRIDE_ALPHA +: 6];
   end
 
   // STAGE 1: INPUT
@@ -226,11 +231,13 @@ module fcs_confidence (
   reg [3:0]  curve_shift_q;
   reg        curve_hold_q;
 
+  // The override gives both knots its alpha, so the ramp step is 0 and the
+  // alpha stage passes it exactly.
   always @(posedge pipeline_clk) begin
     curve_level_q    <= (level_q[21:16] != 6'd0) ? 16'hFFFF : level_q[15:0];
     curve_position_q <= segment_position;
-    curve_alpha_q    <= bypass_q ? 6'd0 : segment_alpha;
-    curve_next_q     <= bypass_q ? 6'd0 : segment_next;
+    curve_alpha_q    <= bypass_q ? 6'd0 : override_q ? override_alpha_q : segment_alpha;
+    curve_next_q     <= bypass_q ? 6'd0 : override_q ? override_alpha_q : segment_next;
     curve_shift_q    <= segment_shift;
     curve_hold_q     <= hold;
   end
diff --git a/rtl/fcs_regs.v b/rtl/fcs_regs.v
index b71b50c..3d67f26 100644
--- a/rtl/fcs_regs.v
+++ b/rtl/fcs_regs.v
@@ -70,6 +70,7 @@ module fcs_regs #(
   localparam [5:0] WORD_IRQ_STATUS   = 6'h05;
   localparam [5:0] WORD_STRIPE_WIDTH = 6'h08;
   localparam [5:0] WORD_FRAME_HEIGHT = 6'h09;
+  localparam [5:0] WORD_OVERRIDE     = 6'h0A;
   localparam [5:0] WORD_CHROMA_GAIN  = 6'h0C;
   localparam [5:0] WORD_SELECT_RATIO = 6'h0D;
   localparam [5:0] WORD_DISP_FLOOR   = 6'h0E;
@@ -77,7 +78,7 @@ module fcs_regs #(
   localparam [5:0] WORD_DIR_GAIN     = 6'h10;   // 8 words
   localparam [5:0] WORD_CURVE        = 6'h20;   // 16 words
 
-  localparam [31:0] IDENTITY = {16'h0FC5, 8'h10, 8'd0} | NUM_DIRECTIONS;
+  localparam [31:0] IDENTITY = {16'h0FC5, 8'h11, 8'd0} | NUM_DIRECTIONS;
 
   // CROSSINGS FROM THE PIXEL DOMAIN
   // These synchronizers keep running through a fabric reset, so the
@@ -169,6 +170,7 @@ module fcs_regs #(
   wire word_setting = (word == WORD_CTRL)
                     | (word == WORD_STRIPE_WIDTH)
                     | (word == WORD_FRAME_HEIGHT)
+                    | (word == WORD_OVERRIDE)
                     | (word[5:2] == 4'b0011)
                     | word_dir_gain
                     | word_curve;
@@ -281,10 +283,12 @@ module fcs_regs #(
                               (width_even > 11'd1024) ? 11'd1024 : width_even;
   wire [12:0] height_clamped = (hwdata[12:0] < 13'd5) ? 13'd5 : hwdata[12:0];
   wire [5:0]  alpha_clamped = (hwdata[21:16] > 6'd32) ? 6'd32 : hwdata[21:16];
+  wire [5:0]  override_clamped = (hwdata[5:0] > 6'd32) ? 6'd32 : hwdata[5:0];
 
   wire ctrl_clk;
   wire stripe_width_clk;
   wire frame_height_clk;
+  wire override_clk;
   wire chroma_gain_clk;
   wire select_ratio_clk;
   wire disp_floor_clk;
@@ -293,6 +297,7 @@ module fcs_regs #(
   reg [5:0]  ctrl_q;
   reg [10:0] stripe_width_q;
   reg [12:0] frame_height_q;
+  reg [6:0]  override_q;             // {ENABLE, ALPHA}
   reg [7:0]  chroma_gain_q;
   reg [7:0]  select_ratio_q;
   reg [15:0] disp_floor_q;
@@ -319,6 +324,13 @@ module fcs_regs #(
     .gated_clk   (frame_height_clk)
   );
 
+  fcs_clock_gate u_gate_override (
+    .clk         (hclk),
+    .enable      (restart | (write_landing & (addr_q == WORD_OVERRIDE))),
+    .test_enable (scan_en),
+    .gated_clk   (override_clk)
+  );
+
   fcs_clock_gate u_gate_chroma_gain (
     .clk         (hclk),
     .enable      (restart | (write_landing & (addr_q == WORD_CHROMA_GAIN))),
@@ -359,6 +371,10 @@ module fcs_regs #(
     frame_height_q <= restart ? 13'd4320 : height_clamped;
   end
 
+  always @(posedge override_clk) begin
+    override_q <= restart ? 7'd0 : {hwdata[8], override_clamped};
+  end
+
   always @(posedge chroma_gain_clk) begin
     chroma_gain_q <= restart ? 8'd64 : hwdata[7:0];
   end
@@ -448,6 +464,8 @@ module fcs_regs #(
   assign settings[SET_VAR_FLOOR +: 16]       = var_floor_q;
   assign settings[SET_DIR_GAIN +: 64]        = dir_gain;
   assign settings[SET_CURVE +: 16*SET_CURVE_ENTRY] = curve;
+  assign settings[SET_OVERRIDE_ALPHA +: 6]   = override_q[5:0];
+  assign settings[SET_OVERRIDE_ENABLE]       = override_q[6];
 
   // STATUS AND INTERRUPT
   // Event edges are taken one cycle late so that reload, launched with the
@@ -505,6 +523,7 @@ module fcs_regs #(
       WORD_IRQ_STATUS:   read_data[1:0] = irq_status_q;
       WORD_STRIPE_WIDTH: read_data[10:0] = stripe_width_q;
       WORD_FRAME_HEIGHT: read_data[12:0] = frame_height_q;
+      WORD_OVERRIDE:     read_data[8:0] = {override_q[6], 2'd0, override_q[5:0]};
       WORD_CHROMA_GAIN:  read_data[7:0] = chroma_gain_q;
       WORD_SELECT_RATIO: read_data[7:0] = select_ratio_q;
       WORD_DISP_FLOOR:   read_data[15:0] = disp_floor_q;
diff --git a/rtl/fcs_settings.vh b/rtl/fcs_settings.vh
index fe4ce14..bcfc858 100644
--- a/rtl/fcs_settings.vh
+++ b/rtl/fcs_settings.vh
@@ -19,4 +19,8 @@ localparam SET_DIR_GAIN       = 78;   // 8 entries of 8 bits
 localparam SET_CURVE          = 142;  // 16 entries of 26 bits: {shift[3:0], alpha[5:0], position[15:0]}
 localparam SET_CURVE_ENTRY    = 26;
 
-localparam SETTINGS_BITS      = 558;
+// ALPHA OVERRIDE
+localparam SET_OVERRIDE_ALPHA  = 558;  // 6 bits
+localparam SET_OVERRIDE_ENABLE = 564;
+
+localparam SETTINGS_BITS      = 565;
