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

# CLOCK TREE
# Strong buffers at every level keep the clock-pin slew under 60 ps at the
# typical corner, the specification's limit. Clusters of at most 16 sinks
# within 20 um keep the leaf nets short.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20

# ROOT BUFFERS AT THE CLOCK PINS
# The clock pins sit on the south edge east of the macros. A strong buffer
# right at each pin takes the wire to the tree's root, so the port's own
# driver sees only a few microns. It goes in once the tree is built, since
# the tree builder skips a clock net that a buffer already drives.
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

# SRAM CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pin, in the channel
# that its pins face. The buffer hangs on the parent net of the nearest
# register leaf and is the same cell as that leaf's buffer, so the macro is
# clocked at the same level as the registers that take its read data.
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
proc register_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ([string match DFF* $master] || [string match SDF* $master])} {
      incr sinks
    }
  }
  return $sinks
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[register_sinks $net] == 0} continue
  set port [tree_root $net]
  if {$port eq ""} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lappend leaves [list $net $port $driver {*}[$driver getAvgXY]]
}
set handle [open $reports/8_sram_clocks.txt w]
puts $handle [format "%-34s %-30s %-22s %8s" macro "leaf, buffer driven from its parent" cell "distance"]
set index 0
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net port driver found leaf_x leaf_y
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
  lassign $best net port driver
  set leaf_buffer [$driver getInst]
  set master [$leaf_buffer getMaster]
  set parent [[$leaf_buffer findITerm A] getNet]

  # The pin is on the macro edge that faces the channel.
  set macro [[$iterm getInst] getBBox]
  set width [$master getWidth]
  if {abs($x - [$macro xMax]) < abs($x - [$macro xMin])} {
    set buffer_x [expr {[$macro xMax] + [to_dbu 1.2]}]
  } else {
    set buffer_x [expr {[$macro xMin] - [to_dbu 1.2] - $width}]
  }
  set buffer_y [expr {min($y, [$macro yMax] - [to_dbu $row_height])}]
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts $handle [format "%-34s %-30s %-22s %6.1f um" [[$iterm getInst] getName] [$net getName] [$master getName] [to_um $best_distance]]
  incr index
}
close $handle
global_connect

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
  report_clock_skew -setup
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
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

record "AFTER REPAIR"
report_design_area

global_connect
save_checkpoint 8_cts.odb
