diff --git a/constraints/func.sdc b/constraints/func.sdc
index d824593..a4adddc 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -85,7 +85,7 @@ set_false_path -hold -from [get_clocks hclk] -to $pixel_sync_first
 # and the input side copy them only under the synchronized request, two or
 # more pixel cycles after the toggle left. The bound of one pixel period keeps their skew
 # against the toggle well inside that.
-set settings [get_cells {u_regs.ctrl_q* u_regs.stripe_width_q* u_regs.frame_height_q* u_regs.chroma_gain_q*
+set settings [get_cells {u_regs.ctrl_q* u_regs.override_q* u_regs.stripe_width_q* u_regs.frame_height_q* u_regs.chroma_gain_q*
   u_regs.select_ratio_q* u_regs.disp_floor_q* u_regs.var_floor_q* u_regs.gen_dir_gain*.gain_q*
   u_regs.gen_curve*.knot_q*}]
 set_max_delay 889 -ignore_clock_latency -from $settings -to [get_clocks pix_clk]
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 8e70e6c..64752c4 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -58,7 +58,7 @@ set_false_path -hold -from [get_clocks hclk] -to $pixel_sync_first
 # and the input side copy them only under the synchronized request, two or
 # more pixel cycles after the toggle left. The bound of one period keeps their skew
 # against the toggle well inside that.
-set settings [get_cells {u_regs.ctrl_q* u_regs.stripe_width_q* u_regs.frame_height_q* u_regs.chroma_gain_q*
+set settings [get_cells {u_regs.ctrl_q* u_regs.override_q* u_regs.stripe_width_q* u_regs.frame_height_q* u_regs.chroma_gain_q*
   u_regs.select_ratio_q* u_regs.disp_floor_q* u_regs.var_floor_q* u_regs.gen_dir_gain*.gain_q*
   u_regs.gen_curve*.knot_q*}]
 set_max_delay 10000 -ignore_clock_latency -from $settings -to [get_clocks pix_clk]
