source flow/common.tcl
load_checkpoint 4_scan.odb
read_constraints $::env(SDC_FUNC)
setup_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]

# CONSTRAINT CHECKS
# An endpoint without a clocked path, a register without a clock, a timing
# loop or an exception that matches no path stops the flow here.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked logic"
}
check_exceptions

# SCAN ENABLE
# scan_en and test_mode are left free from here on. Held by case analysis, the
# scan enable net would get no port buffer and no repair of its fanout, and
# the shift paths no repair at all.
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT, FREE
# A first timing-driven pass without fences. With the fences in from the
# start, Nesterov diverged (GPL-0998) in every trial, fenced or inclusive.
set density 0.70
global_placement -timing_driven -density $density

# BIT SLICES
# The slice registers are gathered into their fences in their placed order,
# the other cells leave the fences, and a second pass places around them.
# It is timing-driven too. Without that, the chroma Laplacians settled 40 um
# east of the operand registers that feed them.
source flow/slices.tcl
set handle [open $reports/5_slices.txt w]
slices::report [slices::create] $handle
slices::gather
puts $handle "Cells moved out of the fences: [slices::evict]"
close $handle
global_placement -skip_initial_place -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design
report_design_area
report_worst_slack -max
report_tns

global_connect
save_checkpoint 5_gpl.odb
