# REPAIR ROUND ON THE ROUTED ECO
# Timing, slew and capacitance are read from the extracted ECO layout. The
# cells of release 1.1 keep their masters and places, so repair only adds
# buffers and sizes the cells that the ECO added.
set ::corners {slow fast}
source flow/common.tcl
load_checkpoint 10_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
source flow/eco_nets.tcl
source eco/eco_procs.tcl

# EXTRACTED PARASITICS
foreach corner $::corners {
  read_spef -corner $corner $build/10_eco.spef
}

proc record {title} {
  set handle [open $::reports/10_eco_repair.txt a]
  puts $handle $title
  foreach corner $::corners {
    puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $handle
}
proc note {text} {
  set handle [open $::reports/10_eco_repair.txt a]
  puts $handle $text
  close $handle
}
file delete $reports/10_eco_repair.txt
record "ROUTED ECO"

# START CELLS
# The cells of release 1.1 keep their masters: a start cell that repair
# resizes gets its own master back before legalization, so only new cells
# and new buffers change.
set new_cells [dict create]
set handle [open $reports/10_eco_new_cells.txt]
while {[gets $handle name] >= 0} {
  dict set new_cells $name 1
}
close $handle
set start [placement_state]
proc restore_start_masters {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::new_cells $name] || ![dict exists $::start $name]} continue
    set master [lindex [dict get $::start $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  return $restored
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
note "slew violations: $slews, capacitance violations: $capacitances"
# Margins stay small: release 1.1 has endpoints within a few picoseconds of
# their limits all over the layout, and the ECO repairs only what it broke.
if {$setup < 0 || $hold < 0 || $slews > 0 || $capacitances > 0} {
  set before [placement_state]
  set before_nets [pin_nets_state]
  set bare 0
  foreach name [lsort -unique [concat [path_nets max 0] [path_nets min 1]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy [$net getWire]
      incr bare
    }
  }
  note "nets on the paths to repair whose wires were removed first: $bare"
  global_route -start_incremental
  if {$slews > 0 || $capacitances > 0} {
    repair repair_design -slew_margin 0 -cap_margin 0
  }
  if {[sta::worst_slack -max] < 0} {
    repair repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -skip_pin_swap
  }
  if {[sta::worst_slack -min] < 1} {
    repair repair_timing -hold -hold_margin 1
  }
  note "start cells given their own master back: [restore_start_masters]"
  note "fill and decap cells removed around the new cells: [legalize_new $before {1.5 3.0 6.0}]"
  record "REPAIRED, BEFORE ROUTING"

  set counts [remove_changed_wires $before 0.5]
  note "cells added, resized or moved: [lindex $counts 0]; nets whose wires were removed: [lindex $counts 1]"
  set counts [bare_around_repinned $before_nets 1.0]
  note "kept cells with a pin on another net: [lindex $counts 0], nets around them whose wires were removed: [lindex $counts 1]"
  global_route -end_incremental
  place_fill
  route_clean $reports/10_eco_repair_drc.rpt $reports/10_eco_repair.txt
  note "routing violations after the repair route: 0"
  global_connect
  save_checkpoint 10_eco_local.odb
} else {
  note "nothing to repair"
  file copy -force $build/10_eco.odb $build/10_eco_local.odb
}
