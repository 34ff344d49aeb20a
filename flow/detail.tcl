source flow/common.tcl
load_checkpoint 6_stitch.odb
read_constraints $::env(SDC_FUNC)
# Scan ports free, as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# REPAIR
# Slew, capacitance and fanout first, then setup. SLVT is offered to the
# repair, which swaps flavor only on the paths that need it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set handle [open $reports/7_dpl.txt w]
puts $handle [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $handle
if {$slvt > 0.25 * $cells} {
  error [format "SLVT share %.1f%% is over 25%%" [expr {100.0 * $slvt / $cells}]]
}

global_connect
save_checkpoint 7_dpl.odb
