# ECO PROCEDURES

# Master and place of every instance.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Cells whose master and place have not changed are locked around
# legalization, so that only new, resized and moved cells move.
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

# The signal and clock nets of an instance, supplies left out.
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

# Instances within a margin of an instance, found by row.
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

# The nets of every new, resized or moved cell, and the signal nets of every
# cell within the margin (um) of it, lose their wires: a kept wire beside a
# changed cell can leave a pin there without an access point (DRT-1231). A
# neighbour's clock net keeps its wires, so that the skew that hold was
# repaired against stays. Returns the counts of changed cells and of nets.
proc remove_changed_wires {before margin} {
  index_rows
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list $master {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach net [signal_nets $inst] {
      dict set nets [$net getName] $net
    }
    foreach near [neighbours $inst [to_dbu $margin]] {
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
  return [list [llength $changed] $destroyed]
}

# Decap and fillers of every flavor close the rows again.
proc place_fill {} {
  global fill_masters
  set fill_all {}
  foreach flavor {L SL R} {
    foreach master $fill_masters {
      lappend fill_all [regsub {_L$} $master _$flavor]
    }
  }
  filler_placement $fill_all
  check_placement -verbose
}

# Detailed routing that must end routed and clean. A pin left without an
# access point stops the router: the nets of its cell and of the cells within
# 1 um lose their wires, and the route runs again, for at most four rounds.
proc route_with_retries {drc log} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]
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
      set handle [open $log a]
      puts $handle "round $round: DRT-1231 on $pin, wires of $removed nets around it removed"
      close $handle
    }
  }
  if {![design_is_routed]} {
    error "nets left unrouted after the route"
  }
  set violations 0
  if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    error "the route ended with $violations violations ($drc)"
  }
}

# Repair stops with RSZ-0074 where the global route that the incremental
# router builds from a routed net's wires misses some of its pins (seen on
# net9896, 1 of 5 pins). The router builds a fresh route for a net without
# wires, so the nets on the paths to repair lose their wires before the
# incremental router starts. A net that fails all the same loses its wires,
# the incremental router starts again, and the repair runs again, for at
# most 10 nets. The calling script defines note, which writes its report.
proc path_nets {side slack_max} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
    # The pins run from the endpoint back to the clock source. The data part
    # ends at the launching register's clock pin.
    foreach pin [[$path path] pins] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {NULL {}}} continue
      if {[[$iterm getMTerm] getName] in {CLK clk}} break
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}
proc repair {args} {
  for {set round 0} {$round < 10} {incr round} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {RSZ-0074\].*net '([^']+)'} "$output\n$message" -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "RSZ-0074 on $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    global_route -start_incremental
    note "RSZ-0074 on $name: its wires removed, incremental routing started again, repair run again"
  }
  error "RSZ-0074 on 10 nets"
}
