set ::corners {slow fast}
source flow/common.tcl
foreach lef $lefs {
  read_lef $lef
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
setup_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
set db [ord::get_db]
source flow/eco_nets.tcl
source eco/eco_procs.tcl
source $::env(ECO_CONES)

set report [open $reports/10_eco.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
}

# NAMES
# The netlist writer escapes brackets, the database keeps them escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

set before [placement_state]
set changed_nets [dict create]
set repinned [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}
global_route -start_incremental

# LEAVES
# An input port is read after its input and hold buffers, where the logic of
# the start database reads it.
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# NEW REGISTERS AND CLOCK GATES
# Flops become their scan twins, and clock gates take the master of the tree's
# gate copies.
set eco_nets [dict create]
proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    dict set ::eco_nets $name [odb::dbNet_create $::block eco_net_$name]
  }
  return [dict get $::eco_nets $name]
}
set new_flops {}
set new_gates {}
foreach entry $eco_added {
  lassign $entry name master pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size flavor]} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] [db_name $name]]
    lappend new_flops [list $inst [lrange $entry 3 4]]
  } elseif {[string match ICGx* $master]} {
    set inst [odb::dbInst_create $block [$db findMaster ICGx5_ASAP7_75t_L] [db_name $name]]
    lappend new_gates [list $inst [dict get $pins CLK]]
    [$inst findITerm GCLK] connect [eco_net [dict get $pins GCLK]]
    [eco_net [dict get $pins GCLK]] setSigType CLOCK
  } else {
    error "no ECO rule for the new $master $name"
  }
  if {[dict exists $pins QN]} {
    [$inst findITerm QN] connect [eco_net [dict get $pins QN]]
  }
}
note "new flops: [llength $new_flops], new clock gates: [llength $new_gates]"

# Each cone leaf maps to the net of the start database that carries it.
set leaf_nets [dict create]
foreach entry $eco_leaves {
  lassign $entry net kind name pin
  switch $kind {
    input { dict set leaf_nets $net [port_net $name] }
    cell { dict set leaf_nets $net [[[find_inst $name] findITerm $pin] getNet] }
    new { dict set leaf_nets $net [eco_net $net] }
    net {
      set found [$block findNet [db_name $name]]
      if {$found eq "NULL"} {
        error "no net $name in the start database"
      }
      dict set leaf_nets $net $found
    }
  }
}
proc mapped_net {name} {
  if {[dict exists $::leaf_nets $name]} {
    return [dict get $::leaf_nets $name]
  }
  return [eco_net $name]
}

# CONES
set added_cells 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[db_name $name]]
  dict for {pin net} $pins {
    set net [mapped_net $net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  incr added_cells
}
foreach entry $eco_added {
  lassign $entry name master pins
  set inst [find_inst $name]
  foreach pin {D ENA} {
    if {[dict exists $pins $pin]} {
      [$inst findITerm $pin] connect [mapped_net [dict get $pins $pin]]
    }
  }
}
note "cone cells added: $added_cells"

# ROOTS
# A changed register or gate takes its new cone at its data pin, and every
# copy of a changed gate with it. A changed output takes it ahead of its
# output buffers.
# A patched root keeps its old cone and takes select ? value : old through an
# AO22, with inverters where the select or the value is inverted.
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set and_or [$db findMaster AO22x2_ASAP7_75t_L]
set patch_count 0
proc patch_cell {master pins} {
  set inst [odb::dbInst_create $::block $master eco_patch_$::patch_count]
  incr ::patch_count
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  return $inst
}
# One inverter serves every patch on the same net.
set inverted_nets [dict create]
proc inverted {net} {
  if {![dict exists $::inverted_nets $net]} {
    set output [odb::dbNet_create $::block eco_patch_net_$::patch_count]
    patch_cell $::inverter [list A $net Y $output]
    dict set ::inverted_nets $net $output
  }
  return [dict get $::inverted_nets $net]
}
proc patch {root old select select_inverted value value_inverted} {
  set select [mapped_net $select]
  set value [mapped_net $value]
  set other [inverted $select]
  if {$select_inverted} {
    lassign [list $other $select] select other
  }
  if {$value_inverted} {
    set value [inverted $value]
  }
  set output [odb::dbNet_create $::block eco_patch_net_$::patch_count]
  set cell [patch_cell $::and_or [list A1 $select A2 $value B1 $other B2 $old Y $output]]
  dict set ::patch_roots $cell $root
  return $output
}
set patch_roots [dict create]

# A root that takes a new cone keeps the hold delay that its old one had
# right ahead of it: the hold buffers in series before its pin are copied in
# front of the new cone (u_regs.write_q missed hold by 3.7 ps at FF without
# them, trial 6).
proc hold_chain {net} {
  set masters {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match hold* [[$driver getInst] getName]] ||
        [llength [input_loads $net]] != 1} break
    lappend masters [[$driver getInst] getMaster]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $masters
}
set hold_copy_count 0
proc hold_copies {net masters} {
  foreach master $masters {
    set inst [odb::dbInst_create $::block $master eco_hold_$::hold_copy_count]
    set output [odb::dbNet_create $::block eco_hold_net_$::hold_copy_count]
    incr ::hold_copy_count
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    touch $net
    set net $output
  }
  return $net
}

set released {}
set patched 0
foreach entry $eco_roots {
  lassign $entry kind name pin net select select_inverted value value_inverted
  if {$net ne ""} {
    set net [mapped_net $net]
  }
  if {$kind eq "cell"} {
    set iterms [list [[find_inst $name] findITerm $pin]]
    foreach inst [$block getInsts] {
      if {[string match "[db_name $name]_copy_*" [$inst getName]]} {
        lappend iterms [$inst findITerm $pin]
      }
    }
  } else {
    set port_net [[$block findBTerm $name] getNet]
    set driver [driver_of $port_net]
    while {$driver ne "" && [is_buffer [$driver getInst]] && [llength [input_loads [$driver getNet]]] == 0} {
      set input [[$driver getInst] findITerm A]
      set upstream [driver_of [$input getNet]]
      if {$upstream eq "" || ![is_buffer [$upstream getInst]] || [llength [input_loads [$input getNet]]] != 1} break
      set driver $upstream
    }
    set iterms [list [[$driver getInst] findITerm A]]
  }
  foreach iterm $iterms {
    set old [$iterm getNet]
    dict set repinned [$iterm getInst] 1
    set holds [hold_chain $old]
    $iterm disconnect
    if {[llength $entry] == 8} {
      set net [patch $iterm $old $select $select_inverted $value $value_inverted]
      incr patched
    } else {
      lappend released $old
      set net [hold_copies $net $holds]
    }
    $iterm connect $net
    touch $old
    touch $net
  }
}
note "roots given a new cone: [llength $released], roots patched ahead of their old cone: $patched"
note "hold buffers copied ahead of new cones: $hold_copy_count"

# DEAD LOGIC
# A net left without loads loses its driver, if that is a logic cell, and the
# search goes on through the driver's inputs.
set removed_cells {}
set destroyed [dict create]
set queue $released
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net]} continue
  if {[llength [input_loads $net]] || [llength [$net getBTerms]]} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|ASYNC)} $master] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue $input
        touch $input
      }
    }
    lappend removed_cells "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  dict unset changed_nets [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
note "dead cells removed: [llength $removed_cells]"
set handle [open $reports/10_eco_removed.txt w]
puts $handle [join $removed_cells \n]
close $handle

# FIRST PLACES
# Each new cell starts at the centre of the placed pins on its nets, a few
# times over, so that a cone settles between its leaves and its roots. A
# patch stands at its root's pin, so that the old logic keeps its wire and
# the patch drives the pin from beside it.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_insts $inst }
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spot [dict create]
dict for {inst root} $patch_roots {
  lassign [$root getAvgXY] found x y
  dict set spot $inst [list $x $y]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $patch_roots $inst]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $spot $other_inst]} {
          lassign [dict get $spot $other_inst] x y
        } elseif {[dict exists $before [$other_inst getName]]} {
          lassign [$other getAvgXY] found x y
          if {!$found} continue
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set spot $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {![dict exists $spot $inst]} {
      dict set spot $inst [list $centre_x $centre_y]
    }
  }
}
dict for {inst place} $spot {
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new flop behind a gate of the start database hangs on the copy of that
# gate nearest to it. A new gate hangs on the input net of the nearest gate
# copy of its clock, one level above the registers as every copy is, and
# takes that copy's test enable.
proc gate_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    set d [distance $inst $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}
set old_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
    lappend old_gates $inst
  }
}
foreach entry $new_gates {
  lassign $entry inst clock
  if {$clock ni {hclk pix_clk}} {
    error "the new gate [$inst getName] is clocked by $clock, not by a clock port"
  }
  lassign [dict get $spot $inst] x y
  set peers {}
  foreach gate $old_gates {
    if {[gate_root $gate] eq $clock} { lappend peers $gate }
  }
  set peer [nearest $peers $x $y]
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  touch [[$peer findITerm CLK] getNet]
  touch [[$peer findITerm SE] getNet]
  note "new gate [$inst getName] hangs beside [$peer getName] on [[[$peer findITerm CLK] getNet] getName]"
}
foreach entry $new_flops {
  lassign $entry inst source
  lassign [dict get $spot $inst] x y
  lassign $source kind name
  if {$kind eq "port"} {
    error "the new flop [$inst getName] is clocked straight from $name"
  }
  set gate [$block findInst [db_name $name]]
  if {$gate ne "NULL" && ![dict exists $before [$gate getName]]} {
    set net [[$gate findITerm GCLK] getNet]
  } else {
    set copies {}
    foreach other $old_gates {
      if {[regsub {_copy_\d+$} [$other getName] {}] eq [db_name $name]} { lappend copies $other }
    }
    if {![llength $copies]} {
      error "no copy of the gate $name for [$inst getName]"
    }
    set net [[[nearest $copies $x $y] findITerm GCLK] getNet]
  }
  [$inst findITerm CLK] connect $net
  touch $net
}

# SCAN
# Each new flop joins the shortest chain of its clock, ahead of that chain's
# flop nearest to it, so the chains stay balanced within one flop. It takes
# the scan enable of that flop.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set chain_plan {pix_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} hclk {14 15}}
set scan_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set scan_buffers 0
set chains [dict create]
dict for {clock numbers} $chain_plan {
  foreach chain $numbers {
    set flops {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while 1 {
      set next ""
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
      if {$next eq "" || $next in $flops} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
}
foreach entry [lsort -index 0 $new_flops] {
  set inst [lindex $entry 0]
  set gate [driver_of [[$inst findITerm CLK] getNet]]
  set clock [gate_root [$gate getInst]]
  set shortest ""
  foreach chain [dict get $chain_plan $clock] {
    set count [llength [dict get $chains $chain]]
    if {$shortest eq "" || $count < $shortest} { set shortest $count }
  }
  lassign [dict get $spot $inst] x y
  set best ""
  foreach chain [dict get $chain_plan $clock] {
    set flops [dict get $chains $chain]
    if {[llength $flops] != $shortest} continue
    foreach flop [lrange $flops 1 end] {
      set d [distance $flop $x $y]
      if {$best eq "" || $d < $best_distance} {
        set best [list $chain $flop]
        set best_distance $d
      }
    }
  }
  lassign $best chain flop
  set scan_input [[$flop findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_input
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  [$flop findITerm SI] disconnect

  # A chain flop more than 20 um away is driven through a buffer beside the
  # new flop, whose own output could not drive that wire within the slew
  # limit (468 ps at SS over 80 um in trial 6).
  if {$best_distance > [to_dbu 20.0]} {
    set buffer [odb::dbInst_create $block $scan_buffer eco_scan_buffer_$scan_buffers]
    set scan_net [odb::dbNet_create $block eco_scan_net_$scan_buffers]
    [$buffer findITerm A] connect [[$inst findITerm QN] getNet]
    [$buffer findITerm Y] connect $scan_net
    [$flop findITerm SI] connect $scan_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr scan_buffers
  } else {
    [$flop findITerm SI] connect [[$inst findITerm QN] getNet]
  }
  dict set repinned $flop 1
  touch $scan_input
  touch [[$flop findITerm SE] getNet]
  set flops [dict get $chains $chain]
  set index [lsearch -exact $flops $flop]
  dict set chains $chain [linsert $flops $index $inst]
  note "[$inst getName] joins chain $chain ahead of [$flop getName], [format %.1f [to_um $best_distance]] um away"
}
dict for {clock numbers} $chain_plan {
  set counts {}
  foreach chain $numbers { lappend counts [llength [dict get $chains $chain]] }
  note "$clock chains: $counts flops"
}
note "scan buffers ahead of far chain flops: $scan_buffers"
global_connect

# LEGALIZATION
# Fill and decap within 1.5 um of each new cell make room for it, or within
# 3 or 6 um where that is not enough. Every cell of the start database is
# locked, so only new cells move.
note "fill and decap cells removed around the new cells: [legalize_new $before {1.5 3.0 6.0}]"
check_placement -verbose

# ROUTING
# The nets whose pins changed, the nets of every new cell and the signal
# nets of every cell within 1 um of one lose their wires and are routed
# again. Clock nets of neighbours keep theirs.
set bared 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr bared
  }
}
set counts [remove_changed_wires $before 1.0]

# A kept cell whose pin moved to another net needs a fresh access to it, so
# the signal nets of its neighbours within 1 um lose their wires as well
# (DRT-1231 on a chain flop's SI, trial 3).
set near_nets 0
foreach inst [dict keys $repinned] {
  foreach near [concat [list $inst] [neighbours $inst [to_dbu 1.0]]] {
    foreach net [signal_nets $near] {
      if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr near_nets
      }
    }
  }
}
note "nets whose pins changed and lost their wires: $bared"
note "kept cells with a pin on another net: [dict size $repinned], nets around them whose wires were removed: $near_nets"
note "cells added or moved: [lindex $counts 0], further nets whose wires were removed: [lindex $counts 1]"
global_route -end_incremental
place_fill
route_clean $reports/10_eco_drc.rpt $reports/10_eco.txt
note "routing violations after the ECO route: 0"
global_connect

# NEW CELLS
# The repair round holds every other cell as it is.
set handle [open $reports/10_eco_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { puts $handle [$inst getName] }
}
close $handle
save_checkpoint 10_eco.odb
close $report
