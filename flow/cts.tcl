set ::corners {slow fast}
source flow/common.tcl
load_checkpoint 7_dpl.odb
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at the M2 resistance. The tree is routed
# on M4 to M7, and M5 is the layer it uses most.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own with much less
# insertion delay than the registers. The SRAM clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [macros] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# CLOCK GATE CLONES
# Each clock gate is copied once for every cluster of at most 20 registers in
# a 12 um box, and each copy stands at its cluster's centre. The copies are
# leaves of the tree, so a gate's clock arrives one cell ahead of its
# registers, not a subtree ahead, and its enable keeps the period. Clusters
# come from halving the sinks at the median of their wider span.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_sinks 20
set gate_span [to_dbu 12.0]
proc split_sinks {sinks} {
  global gate_sinks gate_span
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $gate_sinks && $width <= $gate_span && $height <= $gate_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set handle [open $reports/8_clock_gates.txt w]
puts $handle [format "%-56s %6s %6s" gate sinks copies]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set clusters [split_sinks $sinks]
  puts $handle [format "%-56s %6d %6d" [$gate getName] [llength $sinks] [llength $clusters]]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_copy_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$sum_x / [llength $cluster] - [$gate_master getWidth] / 2}] \
      [expr {$sum_y / [llength $cluster] - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts $handle "copies added: $copies"
close $handle
global_connect
detailed_placement

# ENABLE FANOUT
# Each enable now reaches every copy of its gate.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
detailed_placement

# UNGATED REGISTERS
# The tree builder puts clock gates on a tree of their own and the other
# registers on a second one, with two to three levels fewer: their clock came
# about 200 ps ahead of the gated registers'. The ungated registers leave the
# clock nets here and are hung on the gate copies' tree once it is built.
proc is_register {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match DFF* $master] || [string match SDF* $master])}]
}
set ungated [dict create]
foreach clock {pix_clk hclk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[is_register $iterm]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend ungated $clock [list $iterm $x $y]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# Strong buffers at every level keep the clock-pin slew under 60 ps at the
# typical corner, the specification's limit. The tree is built on the port
# nets alone, with the gate copies as its sinks, so the gated nets, each one
# copy and its cluster, get no tree of their own. The builder counts a gate
# as a macro sink, so the macro clustering is set as for registers.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 20 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L -clk_nets {pix_clk hclk}

# ROOT BUFFERS AT THE CLOCK PINS
# A strong buffer right at each clock pin drives the trunk to the tree's
# first branch point, so the port's own driver sees only a few microns. It
# goes in once the tree is built, since the tree builder skips a clock net
# that a buffer already drives.
set core [$block getCoreArea]
foreach clock {pix_clk hclk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer [insert_buffer -net [get_nets $clock] -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [to_um $x] [to_um [expr {[$core yMin] + 2 * [to_dbu $row_height]}]]] \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_root]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
}
repair_clock_nets
detailed_placement

# ONE DEPTH FOR EVERY GATE COPY
# The tree builder gives a cluster of one sink no leaf buffer, so a lone gate
# copy hangs on a branch net, a level above the others. The gate copies on
# each such net get a leaf buffer of their own at their centre.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set added_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set gates {}
  set buffers 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates $iterm
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  if {!$buffers || ![llength $gates]} continue
  set count [llength $gates]
  set leaf [odb::dbInst_create $block $leaf_master clock_leaf_$added_leaves]
  $leaf setLocation [expr {$sum_x / $count - [$leaf_master getWidth] / 2}] [expr {$sum_y / $count - [$leaf_master getHeight] / 2}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clock_leaf_net_$added_leaves]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr added_leaves
}
global_connect
detailed_placement

# LEAVES BESIDE THEIR SINKS
# The legalizer can push a leaf buffer out of a crowded channel between two
# SRAMs, up to 62 um from its sinks. Such a leaf goes back to its sinks'
# centre and is legalized there.
source flow/clock_leaves.tcl
set handle [open $reports/8_clock_leaves.txt w]
set moved [move_far_leaves 15 $handle]
detailed_placement
foreach leaf [far_clock_leaves 15] {
  lassign $leaf inst net sinks centre_x centre_y distance
  puts $handle [format "clock leaf %s still %.1f um from its sinks after legalization" [$inst getName] $distance]
}
puts $handle "leaves moved: $moved"
close $handle

# LEAF STAGES
# Gate copies and balance buffers, with their input nets and clock ports.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    set input [[$inst findITerm CLK] getNet]
  } elseif {[string match clock_balance_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
  } else {
    continue
  }
  set port [tree_root $input]
  if {$port eq ""} continue
  lassign [[$inst findITerm [expr {[string match ICG* $name] ? "CLK" : "A"}]] getAvgXY] found x y
  lappend leaves [list $inst $input $port $x $y]
}
# BALANCE BUFFERS
# The ungated registers are clustered as the gate copies were, and each
# cluster gets a buffer at its centre, driven from the input net of the
# nearest gate copy. Every register is then one cell below a leaf. BUFx6f
# matches the gate copies' delay into 20 registers.
set balance_master BUFx6f_ASAP7_75t_L
set balance [[ord::get_db] findMaster $balance_master]
set balanced 0
dict for {clock sinks} $ungated {
  foreach cluster [split_sinks $sinks] {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf inst input port leaf_x leaf_y
      if {$port ne $clock || ![string match ICG* [[$inst getMaster] getName]]} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no gate copy on the tree of $clock"
    }
    set buffer [odb::dbInst_create $block $balance clock_balance_$balanced]
    $buffer setLocation [expr {$x - [$balance getWidth] / 2}] [expr {$y - [$balance getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_balance_net_$balanced]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
    lassign [[$buffer findITerm A] getAvgXY] found leaf_x leaf_y
    lappend leaves [list $buffer [lindex $best 1] $clock $leaf_x $leaf_y]
    incr balanced
  }
}
global_connect
detailed_placement

# SRAM CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pin, in the channel
# that its pins face. The buffer hangs on the input net of the nearest gate
# copy or balance buffer, so the macro is clocked at the same depth as the
# registers that take its read data.
set handle [open $reports/8_sram_clocks.txt w]
puts $handle [format "%-34s %-44s %8s" macro "gate copy or balance buffer beside it" distance]
set sram_master [[ord::get_db] findMaster $balance_master]
set index 0
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst input port leaf_x leaf_y
    if {$port ne $old_net} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $old_net for [[$iterm getInst] getName]"
  }
  lassign $best inst input

  # The pin is on the macro edge that faces the channel.
  set macro [[$iterm getInst] getBBox]
  set width [$sram_master getWidth]
  if {abs($x - [$macro xMax]) < abs($x - [$macro xMin])} {
    set buffer_x [expr {[$macro xMax] + [to_dbu 1.2]}]
  } else {
    set buffer_x [expr {[$macro xMin] - [to_dbu 1.2] - $width}]
  }
  set buffer_y [expr {min($y, [$macro yMax] - [to_dbu $row_height])}]
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts $handle [format "%-34s %-44s %6.1f um" [[$iterm getInst] getName] [$inst getName] [to_um $best_distance]]
  incr index
}
close $handle
global_connect
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port budgets from the mean clock arrival at the registers
# once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# PIXEL RESET DELAY
# In shift mode test_mode passes pix_rst_n straight to the clear pins of the
# pixel reset synchronizer, with no hold budget at the port, and removal
# there missed by up to 12 ps at FF. Four buffers ahead of the two clear
# pins add about 25 ps at FF. Recovery has the whole shift period, and func
# mode times the pin by its one-period bound alone.
set clear_pins [get_pins {u_pix_reset_sync.reset_stage*_q*/RESETN}]
if {[llength $clear_pins] != 2} {
  error "[llength $clear_pins] clear pins in u_pix_reset_sync, not 2"
}
lassign [[$block findInst [get_full_name [get_cells -of_objects [lindex $clear_pins 0]]]] getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -load_pins $clear_pins -buffer_cell BUFx2_ASAP7_75t_L -location [list [to_um $x] [to_um $y]] \
    -buffer_name pix_reset_delay_$stage -net_name pix_reset_delay_net_$stage
}
detailed_placement
estimate_parasitics -placement

proc record {title} {
  sta::redirect_file_append_begin $::reports/8_cts.txt
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  sta::redirect_file_end
  set handle [open $::reports/8_cts.txt a]
  puts $handle $title
  puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $handle [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $handle
}
file delete $reports/8_cts.txt
record "BEFORE REPAIR"

# TIMING REPAIR
# Setup at the slow corner, then hold at both, with the scan enable free so
# that the shift paths get hold buffers too. The SRAM inputs need about 50 ps
# of hold each.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
source flow/mirror.tcl
mirror_cells
check_placement -verbose
estimate_parasitics -placement

record "AFTER REPAIR"
report_design_area

global_connect
save_checkpoint 8_cts.odb
