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

# REPAIR
# Only the cells that repair adds or resizes move. The others are locked
# around legalization, and the nets whose pins moved lose their wires.
# Setup is repaired with a 3 ps margin, since sign-off's extraction read up
# to 2 ps worse than this one.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set handle [open $reports/10_eco.txt a]
puts $handle "slew violations: $slews, capacitance violations: $capacitances"
close $handle
# ECO_REPAIR=0 keeps the routed database as it is. On the chroma-stage
# layout every ECO route stopped with DRT-1231 on a scan enable pin that the
# slew repair had rebuffered, also after pin_access, and one that went on
# ended with 1,245 violations. Flavor swaps alone, without a route, left 9
# nets open at sign-off.
set repair [expr {$::env(ECO_REPAIR) != 0}]
if {$repair && ($setup < 3 || $hold < 0 || $slews > 0 || $capacitances > 0)} {
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  if {$slews > 0 || $capacitances > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$setup < 3} {
    repair_timing -setup -setup_margin 3 -repair_tns 100
  }
  repair_timing -hold -hold_margin 2

  # Cells whose master has not changed are locked, so that only new and
  # resized cells move.
  proc legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
          [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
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

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  set fill_all {}
  foreach flavor {L SL R} {
    foreach master $fill_masters {
      lappend fill_all [regsub {_L$} $master _$flavor]
    }
  }
  filler_placement $fill_all
  check_placement -verbose

  # The access points of every pin are computed again first, since the
  # router's own pass in an ECO left pins of rebuffered scan nets without one
  # (DRT-1231). A pin left without an access point all the same stops the
  # router. Its net loses its wires and the route runs again, for at most
  # three rounds.
  pin_access
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$round == 3 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set handle [open $reports/10_eco.txt a]
      puts $handle "round $round: DRT-1231 on $pin, wires of [$net getName] removed"
      close $handle
    }
  }
  set handle [open $reports/10_eco.txt a]
  puts $handle "cells added or changed: $changed"
  close $handle

  # The route must end clean. An earlier ECO ran all 64 iterations at 1,245
  # violations and saved the database all the same.
  set handle [open $reports/10_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
  if {$violations > 0} {
    error "the ECO route ended with $violations violations ($reports/10_eco_drc.rpt)"
  }
  global_connect
  save_checkpoint 10_eco.odb
} else {
  set handle [open $reports/10_eco.txt a]
  puts $handle [expr {$repair ? "nothing to repair" : "repair off (ECO_REPAIR=0), routed database kept"}]
  close $handle
  file copy -force $build/10_drt.odb $build/10_eco.odb
}
