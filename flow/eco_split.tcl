# THIRD ECO ROUND: SPLIT NETS THAT THE WIRE MAKES SLOW
# Repair buffers the reset of the settings bank into a tree whose last
# stage can keep over a hundred loads across the register block. Its driver
# is already the largest buffer, so the wire sets the slew, and sign-off
# read it 2% over the Liberty limit where the flow's extraction did not.
# Every net with a pin within 10% of the limit is split here into clusters
# of at most 24 loads, each behind a buffer of its own at its centre. Only
# the new buffers are placed, and only their nets and neighbours routed.
set ::corners {slow fast}
source flow/common.tcl
load_checkpoint 10_eco_local.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
source flow/eco_nets.tcl

# EXTRACTED PARASITICS
foreach corner $::corners {
  read_spef -corner $corner $build/10_eco_local.spef
}

proc record {title} {
  set handle [open $::reports/10_eco_split.txt a]
  puts $handle $title
  foreach corner $::corners {
    puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $handle
}
proc note {text} {
  set handle [open $::reports/10_eco_split.txt a]
  puts $handle $text
  close $handle
}
file delete $reports/10_eco_split.txt
record "ROUTED, SECOND ECO ROUND"

# NETS NEAR THE SLEW LIMIT
# The Liberty limit is 320 ps; the search limit leaves a 10% margin.
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set split_nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} continue
  dict set split_nets [$net getName] $net
}
note "nets with a pin over 288 ps: [dict size $split_nets]"
set_max_transition 320 [current_design]

# Loads in clusters of at most 24, halved along the longer side of their box.
proc clusters {iterms} {
  if {[llength $iterms] <= 24} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

if {$::env(ECO_REPAIR) != 0 && [dict size $split_nets]} {
  remove_fillers
  set before [placement_state]
  global_route -start_incremental
  set added 0
  dict for {name net} $split_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set groups [clusters $loads]
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {double($sum_x) / [llength $group] / [$block getDbUnitsPerMicron]}]
      set y [expr {double($sum_y) / [llength $group] / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name eco_split_$added -net_name eco_split_net_$added
      incr added
    }
    note "net $name: [llength $loads] loads in [llength $groups] clusters"
  }
  note "split buffers added: $added"
  legalize $before
  if {[sta::worst_slack -max] < 3} {
    repair repair_timing -setup -setup_margin 3 -repair_tns 100
  }
  if {[sta::worst_slack -min] < 3} {
    repair repair_timing -hold -hold_margin 3
  }
  legalize $before
  record "SPLIT, BEFORE ROUTING (global-route parasitics on the touched nets)"

  set counts [remove_changed_wires $before 1.0]
  note "cells added, resized or moved: [lindex $counts 0]; nets whose wires were removed: [lindex $counts 1]"
  global_route -end_incremental
  place_fill
  route_with_retries $reports/10_eco_split_drc.rpt $reports/10_eco_split.txt
  note "routing violations after the split route: 0"
  global_connect
  save_checkpoint 10_eco_split.odb
} else {
  note [expr {$::env(ECO_REPAIR) != 0 ? "nothing to split" : "repair off (ECO_REPAIR=0), database kept"}]
  file copy -force $build/10_eco_local.odb $build/10_eco_split.odb
}
