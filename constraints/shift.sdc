# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks pix_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {pix_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical Liberty view, so its cell delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Scan shift: every flop takes its scan input, and test_mode drives the pixel
# reset straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# Every port gets 30% of the 10 ns period on the clock of its interface.
set pixel_inputs [get_ports {pix_rst_n in_valid in_raw[*] in_y[*] in_cb[*] in_cr[*] in_sof in_eol in_edge[*]
  out_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set pixel_outputs [get_ports {in_ready out_valid out_y[*] out_cb[*] out_cr[*] out_sof out_eol out_edge[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[14] scan_in[15]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[14] scan_out[15]}]
set_input_delay {*}[at_mean_arrival pix_clk] -max 3000 $pixel_inputs
set_input_delay {*}[at_mean_arrival pix_clk] -min 0 $pixel_inputs
set_output_delay {*}[at_mean_arrival pix_clk] -max 3000 $pixel_outputs
set_output_delay {*}[at_mean_arrival pix_clk] -min 0 $pixel_outputs
set_input_delay {*}[at_mean_arrival hclk] -max 3000 $bus_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $bus_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 3000 $bus_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $bus_outputs

# CROSSINGS, HCLK TO PIX_CLK
set pixel_sync_first [get_pins {u_regs.u_pixel.u_sync_*.sync_stage1_q*/D}]
# The commit request toggle and the frozen level enter the pixel domain
# through fcs_sync. The bound of one period keeps the path short, so the
# first stage keeps the settling time it was designed for.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $pixel_sync_first
set_false_path -hold -from [get_clocks hclk] -to $pixel_sync_first
# The settings are frozen while a request is in flight, and the settings bank
# and the input side copy them only under the synchronized request, two or
# more pixel cycles after the toggle left. The bound of one period keeps their skew
# against the toggle well inside that.
set settings [get_cells {u_regs.ctrl_q* u_regs.override_q* u_regs.stripe_width_q* u_regs.frame_height_q* u_regs.chroma_gain_q*
  u_regs.select_ratio_q* u_regs.disp_floor_q* u_regs.var_floor_q* u_regs.gen_dir_gain*.gain_q*
  u_regs.gen_curve*.knot_q*}]
set_max_delay 10000 -ignore_clock_latency -from $settings -to [get_clocks pix_clk]
set_false_path -hold -from $settings -to [get_clocks pix_clk]

# CROSSINGS, PIX_CLK TO HCLK
set bus_sync_first [get_pins {u_regs.u_sync_*.sync_stage1_q*/D}]
# The acknowledge and event toggles and the copying, reload and busy levels
# enter the hclk domain through fcs_sync first stages, bounded like the
# request.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pix_clk] -to $bus_sync_first
set_false_path -hold -from [get_clocks pix_clk] -to $bus_sync_first
