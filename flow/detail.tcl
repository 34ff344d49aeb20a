source flow/common.tcl
load_checkpoint 6_stitch.odb
read_constraints $::env(SDC_FUNC)
# Scan ports free, as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, and the low
# one reached 30 pins across the die with a 480 ps slew. Every load gets a
# tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# REPAIR
# Slew, capacitance and fanout first, then setup. SLVT is offered to the
# repair, which swaps flavor only on the paths that need it. Routed wires
# gave up to 25% more slew than the placement estimate, so slew and
# capacitance are repaired with that margin.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0 -repair_tns 100

# LEGALIZATION
detailed_placement
source flow/mirror.tcl
mirror_cells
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
