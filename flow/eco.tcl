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
file delete $reports/10_eco.txt
record "ROUTED"

# CLOCK LEAVES
# A leaf buffer that the legalizer put far from its registers drives a long
# wire: one frame-control leaf sat 45 um from its 17 registers, which lie in
# the channel between two SRAMs, and their clock pins reached 86.7 ps at TT
# against the 60 ps limit. Such a buffer is moved to the centre of its sinks
# and legalized there. Only leaves count: nets whose every sink is a
# register or clock-gate clock pin. Trunk, delay and port buffers, and the
# buffers beside the SRAM clock pins, stay where the tree stage put them.
proc far_clock_leaves {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || [[$iterm getMTerm] getName] ne "CLK" ||
          [regexp {^(BUF|INV|CKINV|HB)} [$sink_master getName]]} {
        set sinks -1
        break
      }
      lassign [$iterm getAvgXY] ok x y
      incr sinks
      incr sum_x $x
      incr sum_y $y
    }
    if {$driver eq "" || $sinks <= 0} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    lassign [$driver getAvgXY] ok x y
    set distance [to_um [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    if {$distance > $limit} {
      lappend found [list $inst $net $sinks $centre_x $centre_y $distance]
    }
  }
  return $found
}

# The signal nets of an instance, supplies left out.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Instances within a margin of a box, found by row.
proc index_rows {} {
  global rows row_height
  set rows [dict create]
  set pitch [to_dbu $row_height]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $pitch}]} {$row * $pitch < [$box yMax]} {incr row} {
      dict lappend rows $row $inst
    }
  }
}
proc neighbours {inst margin} {
  global rows row_height
  set pitch [to_dbu $row_height]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set found {}
  for {set row [expr {$y0 / $pitch}]} {$row * $pitch < $y1} {incr row} {
    if {![dict exists $rows $row]} continue
    foreach other [dict get $rows $row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
        lappend found $other
      }
    }
  }
  return $found
}

# REPAIR
# Only the cells that repair adds, resizes or moves change place. The others
# are locked around legalization. Setup is repaired with a 5 ps margin and
# hold with 10 ps: the moved clock leaves and the changed nets are routed
# again, and the hold misses that a full route again left were on the
# registers of a moved leaf, 12 ps from the estimate.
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
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  # Cells whose master and place have not changed are locked, so that only
  # new, resized and moved cells are legalized.
  proc legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
          [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -start_incremental

  set handle [open $reports/10_eco.txt a]
  foreach leaf $far_leaves {
    lassign $leaf inst net sinks centre_x centre_y distance
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    puts $handle [format "clock leaf %s (%s, %d sinks) was %.1f um from their centre, moved there" \
      [$inst getName] [$net getName] $sinks $distance]
  }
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

  if {$slews > 0 || $capacitances > 0} {
    repair_design -slew_margin 15 -cap_margin 15
  }
  if {[sta::worst_slack -max] < 5} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  repair_timing -hold -hold_margin 10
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
  # estimate and left both missed (runs/closure_eco.rst).
  index_rows
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list $master {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  # A neighbour's clock net keeps its wires, so that the skew that hold was
  # repaired against stays.
  set nets [dict create]
  foreach inst $changed {
    foreach net [signal_nets $inst] {
      dict set nets [$net getName] $net
    }
    foreach near [neighbours $inst [to_dbu 1.0]] {
      foreach net [signal_nets $near] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set handle [open $reports/10_eco.txt a]
  puts $handle "cells added, resized or moved: [llength $changed]; nets whose wires were removed: $destroyed"
  close $handle
  global_route -end_incremental
  set fill_all {}
  foreach flavor {L SL R} {
    foreach master $fill_masters {
      lappend fill_all [regsub {_L$} $master _$flavor]
    }
  }
  filler_placement $fill_all
  check_placement -verbose

  # A pin left without an access point stops the router. The nets of its
  # cell and of the cells within 1 um lose their wires, and the route runs
  # again, for at most four rounds.
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$round == 4 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      set removed 0
      foreach near [concat [list $inst] [neighbours $inst [to_dbu 1.0]]] {
        foreach net [signal_nets $near] {
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
          }
        }
      }
      set handle [open $reports/10_eco.txt a]
      puts $handle "round $round: DRT-1231 on $pin, wires of $removed nets around it removed"
      close $handle
    }
  }
  if {![design_is_routed]} {
    error "nets left unrouted after the ECO route"
  }
  # The route must end clean. An earlier ECO ran all 64 iterations at 1,245
  # violations and saved the database all the same.
  set violations 0
  if {[file exists $reports/10_eco_drc.rpt]} {
    set handle [open $reports/10_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    error "the ECO route ended with $violations violations ($reports/10_eco_drc.rpt)"
  }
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
