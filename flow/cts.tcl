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
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro takes the nearest leaf net of its own clock that reaches the
# clock pins of registers straight from the port, without a clock gate.
proc root_port {net} {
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
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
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
  set port [root_port $net]
  if {$port eq ""} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lappend leaves [list $net $port {*}[$driver getAvgXY]]
}
set handle [open $reports/8_sram_clocks.txt w]
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net port found leaf_x leaf_y
    if {$port ne $old_net} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $old_net for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts $handle [format "%-40s %-24s %6.1f um" [[$iterm getInst] getName] [$best getName] [to_um $best_distance]]
}
close $handle

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port budgets from the mean clock arrival at the registers
# once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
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
