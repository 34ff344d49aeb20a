set ::corners {slow fast}
source flow/common.tcl
load_checkpoint 10_drt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]

# EXTRACTED PARASITICS
foreach corner $::corners {
  read_spef -corner $corner $build/10_drt.spef
}

proc record {title} {
  set handle [open $::reports/10_eco.txt a]
  puts $handle $title
  foreach corner $::corners {
    puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $handle
}
proc note {text} {
  set handle [open $::reports/10_eco.txt a]
  puts $handle $text
  close $handle
}
file delete $reports/10_eco.txt
record "ROUTED"

# CLOCK LEAVES AND ECO PROCEDURES
source flow/clock_leaves.tcl
source flow/eco_nets.tcl

# REPAIR
# Only the cells that repair adds, resizes or moves change place. The others
# are locked around legalization. Setup and hold are repaired with a 3 ps
# margin, which the second round widens where needed. With the leaves placed
# by the tree stage, the routed layout had 2,272 endpoints within 10 ps of a
# hold miss at FF, 182 within 5 ps and 20 within 3 ps, so a 10 ps margin
# changed 2,100 cells and routed half the nets again.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set far_leaves [far_clock_leaves 15]
set handle [open $reports/10_eco.txt a]
puts $handle "slew violations: $slews, capacitance violations: $capacitances, clock leaves over 15 um from their sinks: [llength $far_leaves]"
close $handle
set repair [expr {$::env(ECO_REPAIR) != 0}]
if {$repair && ($setup < 5 || $hold < 0 || $slews > 0 || $capacitances > 0 || [llength $far_leaves])} {
  remove_fillers
  set before [placement_state]
  # The nets on the paths to repair lose their wires before the incremental
  # router starts, and each repair call removes the wires of a net that stops
  # it with RSZ-0074 and runs again (flow/eco_nets.tcl). On the 5c111e2
  # build, setup repair stopped on net9733 (a global route from its wires
  # reached 1 of its 16 pins) after the slew round had moved its driver.
  set bare 0
  foreach name [lsort -unique [concat [path_nets max 5] [path_nets min 3]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy [$net getWire]
      incr bare
    }
  }
  note "nets on the paths to repair whose wires were removed first: $bare"
  global_route -start_incremental

  set handle [open $reports/10_eco.txt a]
  move_far_leaves 15 $handle
  close $handle
  if {[llength $far_leaves]} {
    legalize $before
    set handle [open $reports/10_eco.txt a]
    foreach leaf [far_clock_leaves 15] {
      lassign $leaf inst net sinks centre_x centre_y distance
      puts $handle [format "clock leaf %s still %.1f um from its sinks after legalization" [$inst getName] $distance]
    }
    close $handle
  }

  # SLEW
  # The routed misses sit on the nets of a few placement repair buffers in
  # the slice region, whose rows are full. Each such driver is swapped for a
  # stronger buffer, two sizes up, for at most three rounds; buffering them
  # instead, with a 15% margin, changed 180 cells there and the route stuck
  # at 1,840 violations. repair_design takes what resizing leaves.
  set ladder {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  for {set round 0} {$round < 3 && ([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count])} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {![regexp {^(BUF[^_]*)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
      set index [lsearch -exact $ladder $size]
      if {$index < 0} continue
      set stronger [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
      set master [[ord::get_db] findMaster ${stronger}_ASAP7_75t_$flavor]
      if {$master eq "NULL" || [$master getName] eq [[$inst getMaster] getName]} continue
      $inst swapMaster $master
      incr resized
    }
    legalize $before
    set handle [open $reports/10_eco.txt a]
    puts $handle "slew round $round: [dict size $drivers] drivers of violating nets, $resized buffers resized"
    close $handle
    if {!$resized} break
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair repair_design -slew_margin 0 -cap_margin 0
  }
  if {[sta::worst_slack -max] < 3} {
    repair repair_timing -setup -setup_margin 3 -repair_tns 100
  }
  repair repair_timing -hold -hold_margin 3
  legalize $before

  # Hold repair can stop short of a few endpoints (RSZ-0064). Each of those
  # gets a buffer right before its pin, for at most three rounds. The buffer
  # is legalized at once, which needs the placer set up by the pass above.
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      lappend pins [get_full_name [$path pin]]
    }
    if {![llength $pins]} break
    foreach name [lsort -unique $pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  set handle [open $reports/10_eco.txt a]
  puts $handle "hold buffers added by pin: $added"
  close $handle
  legalize $before
  record "REPAIRED, BEFORE ROUTING"

  # NETS ROUTED AGAIN
  # The nets of every new, resized or moved cell, and those of every cell
  # within 1 um of it, lose their wires; all other wires stay, most of the
  # clock tree's among them. Earlier ECOs removed only the changed nets' wires and
  # stopped with DRT-1231 on pins beside the changed cells. One that routed
  # every wire again moved setup and hold by up to 12 ps from the repair's
  # estimate and left both missed (release 1.0 closure record).
  lassign [remove_changed_wires $before 1.0] changed destroyed

  # FULL ROUTE
  # With ECO_ROUTE=full every signal net loses its wires and the clock nets
  # keep theirs. On the release 1.1 layout the local route stopped with
  # routing violations in the slice region, where a full route ended clean.
  if {$::env(ECO_ROUTE) eq "full"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* [$net getName]]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  } elseif {$::env(ECO_ROUTE) ne "local"} {
    error "ECO_ROUTE is $::env(ECO_ROUTE), not local or full"
  }
  set handle [open $reports/10_eco.txt a]
  puts $handle "cells added, resized or moved: $changed; nets whose wires were removed: $destroyed"
  close $handle
  global_route -end_incremental
  place_fill

  # The route must end clean. An earlier ECO ran all 64 iterations at 1,245
  # violations and saved the database all the same.
  route_with_retries $reports/10_eco_drc.rpt $reports/10_eco.txt
  set handle [open $reports/10_eco.txt a]
  puts $handle "routing violations after the ECO route: 0"
  close $handle
  global_connect
  save_checkpoint 10_eco.odb
} else {
  set handle [open $reports/10_eco.txt a]
  puts $handle [expr {$repair ? "nothing to repair" : "repair off (ECO_REPAIR=0), routed database kept"}]
  close $handle
  file copy -force $build/10_drt.odb $build/10_eco.odb
}
