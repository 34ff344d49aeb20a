set build $::env(BUILD)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_dpl.odb"}]
set scanned [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) : "$build/4_scan.odb"}]
set limits signoff/fcs.limits.toml
foreach file [list $placed $scanned $limits $build/1_synth_instances.txt flow/common.tcl] {
  if {![file exists $file]} {
    error "floorplan check: $file is missing"
  }
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "ok   $text"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}
proc area {box} {
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} { return 0.0 }
  return [expr {[um $dx] * [um $dy]}]
}

# TARGETS
set utilization_target 0.56
set utilization_tolerance 0.015
set datapath_limit 0.75    ;# about 70%, redrawn if over
set halo 1.0
set channel 8.0
set gap 2.0
set input_strip 6.0
set chain_plan {pix_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} hclk {14 15}}

# STARTING UTILIZATION
# Measured on the scan netlist before placement, over the core less the
# macros and their halos, in a session of its own.
set probe [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] floorplan_check_[pid].tcl]
set handle [open $probe w]
puts $handle [string map [list SCANNED $scanned HALO $halo] {
  read_db SCANNED
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set cells 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
      set blocked [expr {$blocked + ($width + 2 * HALO) * ($height + HALO)}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + $width * $height}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $blocked}]
  puts "UTILIZATION [expr {$cells / $free}]"
}]
close $handle
set output [exec openroad -no_init -no_splash -exit $probe 2>@1]
file delete $probe
if {![regexp {UTILIZATION (\S+)} $output -> utilization]} {
  error "floorplan check: no utilization from $scanned"
}
set text [format "starting utilization %.1f%% of the free area (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} { fail $text } else { pass $text }

# PLACED DATABASE
read_db $placed
source flow/macros.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, not 6"
}
set expected_x [expr {[um [$core xMin]] + $input_strip}]
set macro_east 0
set macro_top 0
for {set column 0} {$column < 3} {incr column} {
  foreach bank {0 1} orient {MY R0} {
    if {[catch {find_macro $bank $column} inst]} {
      fail "bank $bank, column $column: $inst"
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set where [format "%s at %.3f %.3f %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    if {[$inst getOrient] ne $orient} {
      fail "$where, orientation should be $orient"
    } elseif {[$box yMin] != [$core yMin]} {
      fail "$where, not flush with the south core edge"
    } elseif {abs([um [$box xMin]] - $expected_x) > 0.001} {
      fail "$where, x should be [format %.3f $expected_x]"
    } elseif {![$inst isFixed]} {
      fail "$where, not fixed"
    } else {
      pass $where
    }
    set expected_x [expr {[um [$box xMax]] + ($bank == 0 ? $channel : $gap)}]
    set macro_east [expr {max($macro_east, [$box xMax])}]
    set macro_top [expr {max($macro_top, [$box yMax])}]
  }
}

# KEEP-OUTS
# No standard cell within a macro's halo, which also covers the gaps.
set intruders 0
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [dbu $halo]}] [$box yMin] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout] > 0} {
      incr intruders
      if {$intruders <= 5} { puts "     [$inst getName] lies in a macro halo" }
    }
  }
}
if {$intruders} { fail "$intruders cells in macro halos" } else { pass "no cell in a macro halo or gap" }

source flow/slices.tcl
set outside [slices::check]
set fenced 0
foreach region [$block getRegions] {
  if {[string match slice_* [$region getName]]} { incr fenced }
}
if {$fenced != [expr {[llength $slices::groups] / 3}]} {
  fail "$fenced slice fences, not [expr {[llength $slices::groups] / 3}]"
} elseif {$outside} {
  fail "$outside slice registers outside their fences"
} else {
  pass "every slice register inside its fence"
}

# SLICE COUNTS
# Every register that a slice group's pattern matches, fenced or not, is
# counted against the region of its group.
foreach {name where patterns} $slices::groups {
  set region [$block findRegion slice_$name]
  if {$region eq "NULL"} {
    fail "slice group $name has no region"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set total 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![slices::matches $inst $patterns] || ![slices::is_register $inst]} continue
    incr total
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      incr inside
    }
  }
  set text [format "slice group %-15s %5d of %5d registers inside slice_%s" $name $inside $total $name]
  if {$total == 0 || $inside != $total} { fail $text } else { pass $text }
}

# SLVT SHARE
# At most a quarter of the standard cells, taps and fill aside, may be SLVT.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set text [format "SLVT cells %d of %d (%.1f%%), at most 25%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} { fail $text } else { pass $text }

# LOCAL DENSITY
# Cell area over the free row area of each region of the floorplan, fill and
# decap aside.
set regions [dict create \
  datapath [list [expr {$macro_east + [dbu $halo]}] [$core yMin] [$core xMax] [$core yMax]] \
  north [list [$core xMin] [expr {$macro_top + [dbu $halo]}] [expr {$macro_east + [dbu $halo]}] [$core yMax]]]
set density [dict create]
dict for {name rect} $regions {
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap [corners [$row getBBox]] $rect]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set used [expr {$used + [overlap [corners [$inst getBBox]] $rect]}]
  }
  dict set density $name [expr {$used / $rows}]
}
set text [format "datapath region density %.1f%% (at most %.0f%%), north strip %.1f%%" \
  [expr {100 * [dict get $density datapath]}] [expr {100 * $datapath_limit}] [expr {100 * [dict get $density north]}]]
if {[dict get $density datapath] > $datapath_limit} { fail $text } else { pass $text }

# PIN SIDES AND LAYERS
set sides {
  left   M4 {in_*}
  right  M4 {out_*}
  top    M5 {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq hresetn}
  bottom M5 {pix_clk hclk pix_rst_n scan_en test_mode scan_in* scan_out*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set side ""
  if {[$box xMin] == [$die xMin]} { set side left }
  if {[$box xMax] == [$die xMax]} { set side right }
  if {[$box yMax] == [$die yMax]} { set side top }
  if {[$box yMin] == [$die yMin]} { set side bottom }
  set wanted ""
  foreach {edge pin_layer patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
        set wanted_layer $pin_layer
      }
    }
  }
  if {$wanted eq "" || $side ne $wanted || $layer ne $wanted_layer} {
    puts "     $name on $side $layer"
    incr misplaced
  } elseif {$side eq "bottom" && [$box xMin] < $macro_east} {
    puts "     $name lies under the macros"
    incr misplaced
  } elseif {$side eq "top" && [$box xMax] > $macro_east} {
    puts "     $name lies east of the register block"
    incr misplaced
  }
}
if {$misplaced} { fail "$misplaced ports off their side or layer" } else { pass "every port on its side and layer" }

# ROUTING LAYERS
# Signals up to M7, supplies up to M9 with the block's supply pins there.
set top_layer ""
set top_supply ""
set handle [open $limits]
while {[gets $handle line] >= 0} {
  regexp {^top_layer\s*=\s*"(\S+)"} $line -> top_layer
  regexp {^top_supply_layer\s*=\s*"(\S+)"} $line -> top_supply
}
close $handle
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
set flow_layer ""
set handle [open flow/common.tcl]
while {[gets $handle line] >= 0} {
  regexp {^set signal_top_layer (\S+)} $line -> flow_layer
}
close $handle
if {$flow_layer ne $top_layer} {
  fail "the flow routes signals up to '$flow_layer', the specification's top layer is $top_layer"
} elseif {$high} {
  fail "$high signal pin shapes above $top_layer"
} else {
  pass "signal pins and routing layers up to $top_layer"
}
foreach net {VDD VSS} {
  set pins 0
  set net_object [$block findNet $net]
  foreach swire [$net_object getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $top_supply} { incr pins }
    }
  }
  if {!$pins} {
    fail "$net has no wire on $top_supply"
  }
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    pass "check_power_grid $net"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { fail "$floating supply pins unconnected" } else { pass "every supply pin connected" }

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to the gate
# that drives its scan_out port.
set syncs {}
set reset_syncs {}
set handle [open $build/1_synth_instances.txt]
while {[gets $handle line] >= 0} {
  lassign $line module path
  if {$module eq "fcs_sync"} { lappend syncs $path. }
  if {$module eq "fcs_reset_sync"} { lappend reset_syncs $path. }
}
close $handle
proc under {name prefixes} {
  set name [string map {\\ {}} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc clock_root {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [clock_root [[$inst findITerm $input] getNet]]
  }
  return ""
}
set on_chain [dict create]
dict for {clock chains} $chain_plan {
  set counts {}
  foreach chain $chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set count 0
    set last ""
    set broken ""
    while 1 {
      set next ""
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      if {[dict exists $on_chain [$next getName]]} {
        set broken "[$next getName] is on two chains"
        break
      }
      dict set on_chain [$next getName] $chain
      if {[clock_root [[$next findITerm CLK] getNet]] ne $clock} {
        set broken "[$next getName] is not on $clock"
      }
      incr count
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set ends 0
    if {$last ne ""} {
      foreach iterm [loads_through_buffers [[$last findITerm QN] getNet]] {
        set gate [$iterm getInst]
        set output [lindex [lmap term [$gate getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set net [$output getNet]
          while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
            set buffer [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}] 0]
            if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} break
            set net [[$buffer findITerm Y] getNet]
          }
          foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set ends 1 }
          }
        }
      }
    }
    if {$broken ne ""} {
      fail "chain $chain: $broken"
    } elseif {!$count || !$ends} {
      fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    } elseif {[under [$last getName] $syncs]} {
      fail "chain $chain ends on the synchronizer flop [$last getName]"
    }
    lappend counts $count
  }
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  set text "$clock chains [join $chains ,]: [join $counts { }] flops"
  if {$spread > 1} { fail "$text, not balanced" } else { pass $text }
}
set scan_flops 0
set missing 0
set reset_on_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { incr missing }
  } elseif {[regexp {^DFF} $master] && ![under [$inst getName] $reset_syncs]} {
    fail "[$inst getName] is a $master outside the reset synchronizer"
  }
}
foreach name [dict keys $on_chain] {
  if {[under $name $reset_syncs]} { incr reset_on_chain }
}
if {$missing || $reset_on_chain} {
  fail "$missing scan flops off the chains, $reset_on_chain reset synchronizer flops on them"
} else {
  pass "all $scan_flops scan flops on the chains, the reset synchronizer off them"
}

if {$failures} {
  error "floorplan check: $failures failures"
}
puts "floorplan check passed"
