set ::corners {slow fast}
source flow/common.tcl
load_checkpoint 8_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

# GLOBAL ROUTING
# M2 and M3 carry most pin access under the dense datapath, so they keep more
# room for the detailed router than the upper layers.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$signal_top_layer 0.15
pin_access
global_route -congestion_report_file $reports/9_congestion.rpt -congestion_iterations 50 -verbose

# REPAIR ON ROUTED PARASITICS
# Each repair is followed by legalization and an incremental route of the
# nets that moved.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_timing.rpt
check_placement -verbose

# RECORD
estimate_parasitics -global_routing
set handle [open $reports/9_grt.txt w]
foreach corner $::corners {
  puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $handle
sta::redirect_file_begin $reports/9_paths.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
report_design_area

global_connect
save_checkpoint 9_grt.odb
