source flow/common.tcl
load_checkpoint 5_gpl.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN PLAN
# Chains 0 to 13 on pix_clk and 14 and 15 on hclk, each fed from scan_in[i]
# and read at scan_out[i].
set plan {pix_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} hclk {14 15}}

# SYNCHRONIZERS
# A chain must not end on an fcs_sync flop: its output would then also reach
# the scan_out gate, and the synchronizer would no longer feed only its next
# stage.
set sync_prefixes {}
set handle [open $build/1_synth_instances.txt]
while {[gets $handle line] >= 0} {
  lassign $line module path
  if {$module eq "fcs_sync"} {
    lappend sync_prefixes $path.
  }
}
close $handle
if {![llength $sync_prefixes]} {
  error "no fcs_sync instance in the netlist"
}
proc in_sync {name} {
  set name [string map {\\ {}} $name]
  foreach prefix $::sync_prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# CLOCK DOMAINS
# Each scan flop's clock is traced back through buffers, inverters and clock
# gates to its port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  error "net [$net getName] has no driver"
}
set roots [dict create]
proc clock_root {net} {
  global roots
  if {[dict exists $roots [$net getName]]} {
    return [dict get $roots [$net getName]]
  }
  set driver [driver_of $net]
  if {[string match *BTerm* $driver]} {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  dict set roots [$net getName] $root
  return $root
}

set flops [dict create pix_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# ORDER BY LOCATION
# The flops of a domain are ordered along a snake of 5 um columns, west to
# east, and the snake is cut into chains of equal count.
set column_width [to_dbu 5.0]
proc snake {entries} {
  global column_width
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

# SCAN OUTPUT GATES
# Each scan_out port is driven, through buffers, by a gate with scan_en on one
# input and a tie-low cell on the other, and the tie is replaced by the
# chain's last flop. Where synthesis has folded that gate into the tie, the
# gate is built here again: scan_en AND the last flop, in front of the port's
# buffer.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
proc is_tie {driver} {
  return [expr {![string match *BTerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}
proc scan_out_input {port scan_enable} {
  global gate_master block
  set net [[$block findBTerm $port] getNet]
  set load ""
  while 1 {
    set driver [driver_of $net]
    if {[string match *BTerm* $driver]} {
      error "$port is driven straight from a port"
    }
    if {[is_tie $driver]} {
      if {$load eq ""} {
        error "$port is tied without a buffer"
      }
      set gate [odb::dbInst_create $block $gate_master ${port}_gate]
      set gated [odb::dbNet_create $block ${port}_gated]
      $load disconnect
      $load connect $gated
      [$gate findITerm Y] connect $gated
      [$gate findITerm A] connect $scan_enable
      set box [[$load getInst] getBBox]
      $gate setLocation [$box xMin] [$box yMin]
      $gate setPlacementStatus PLACED
      return [list [$gate findITerm B] [$driver getInst]]
    }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set load [$inst findITerm A]
      set net [$load getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [driver_of [$iterm getNet]]
      if {[is_tie $source]} {
        return [list $iterm [$source getInst]]
      }
    }
    error "$port: [$inst getName] has no tie-low input"
  }
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $reports/6_stitch.txt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
dict for {clock chains} $plan {
  set ordered [snake [dict get $flops $clock]]
  set total [llength $ordered]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set end [expr {($index + 1) * $total / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    if {![llength $members]} {
      error "chain $chain on $clock is empty"
    }

    # The last flop must not be a synchronizer stage.
    set last [expr {[llength $members] - 1}]
    set swap $last
    while {$swap >= 0 && [in_sync [[lindex $members $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "chain $chain holds only synchronizer flops"
    }
    if {$swap != $last} {
      set moved [lindex $members $swap]
      set members [linsert [lreplace $members $swap $swap] end $moved]
    }

    # The scan input gets a buffer at its port.
    set port [$block findBTerm scan_in\[$chain\]]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block scan_in\[$chain\]]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    set box [$port getBBox]
    $buffer setLocation [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [$buffer_master getWidth], [$box xMin]))}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    set previous $buffered
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of [$inst findITerm QN]]
    }
    set scan_enable [[[lindex $members end] findITerm SE] getNet]
    lassign [scan_out_input scan_out\[$chain\] $scan_enable] gate_input tie
    $gate_input disconnect
    $gate_input connect $previous
    set tie_net [[$tie findITerm L] getNet]
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    puts $report [format "%-6d %-8s %6d  %-40s %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
global_connect

# TIMING CHECK
read_constraints $::env(SDC_SHIFT)
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated flop untimed here. The check therefore runs with
# scan_en free; sign-off holds it.
unset_case_analysis [get_ports scan_en]
setup_parasitics
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked logic in shift mode"
}
check_exceptions
report_worst_slack -max
report_worst_slack -min

save_checkpoint 6_stitch.odb
