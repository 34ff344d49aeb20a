# ECO PROCEDURES

# Fill and decap within a margin (um) of the given instances leave, so that
# legalization can place them without moving any other cell.
proc clear_fill_near {insts margin} {
  global row_height
  set block [ord::get_db_block]
  set pitch [to_dbu $row_height]
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      dict lappend fill_rows [expr {[[$inst getBBox] yMin] / $pitch}] $inst
    }
  }
  set margin [to_dbu $margin]
  set removed [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    for {set row [expr {([$box yMin] - $margin) / $pitch}]} {$row <= ([$box yMax] + $margin) / $pitch} {incr row} {
      if {![dict exists $fill_rows $row]} continue
      foreach fill [dict get $fill_rows $row] {
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] >= [$box xMin] - $margin && [$fill_box xMin] <= [$box xMax] + $margin} {
          dict set removed $fill 1
        }
      }
    }
  }
  foreach fill [dict keys $removed] {
    odb::dbInst_destroy $fill
  }
  return [dict size $removed]
}

# Instances that are not in a placement state taken earlier.
proc new_instances {before} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Legalization with only the new cells free. Where it fails for want of
# room, fill within a wider margin (um) of the new cells leaves, and it runs
# again. Returns the fill cells removed.
proc legalize_new {before margins} {
  set removed 0
  foreach margin $margins {
    incr removed [clear_fill_near [new_instances $before] $margin]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      return $removed
    }
    puts "legalization failed with fill cleared within $margin um: $message"
  }
  error "the new cells found no place with fill cleared within [lindex $margins end] um"
}

# The net of every pin, by instance.
proc pin_nets_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] $nets
  }
  return $state
}

# A kept cell whose pin moved to another net needs a fresh access to it: the
# signal nets of its neighbours within the margin (um) lose their wires too,
# or the router can stop with DRT-1231 on that pin. Needs index_rows.
proc bare_around_repinned {before_nets margin} {
  set bared 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_nets $name]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    if {$nets eq [dict get $before_nets $name]} continue
    incr count
    foreach near [concat [list $inst] [neighbours $inst [to_dbu $margin]]] {
      foreach net [signal_nets $near] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr bared
        }
      }
    }
  }
  return [list $count $bared]
}

# Detailed routing that must end clean. A route that ends with violations
# (157 in the register block in the first release run) goes again, for at
# most two more rounds, after the nets named in the violations and the
# signal nets of every cell within 2 um of one lose their wires.
proc route_clean {drc log} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    if {![catch {route_with_retries $drc $log} message]} return
    if {$round == 3 || ![regexp {the route ended with (\d+) violations} $message -> count]} {
      error $message
    }
    index_rows
    set pitch [to_dbu $::row_height]
    set handle [open $drc]
    set text [read $handle]
    close $handle
    set nets [dict create]
    set margin [to_dbu 2.0]
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
      set left [expr {[to_dbu $x0] - $margin}]
      set right [expr {[to_dbu $x1] + $margin}]
      set bottom [expr {[to_dbu $y0] - $margin}]
      set top [expr {[to_dbu $y1] + $margin}]
      for {set row [expr {$bottom / $pitch}]} {$row * $pitch <= $top} {incr row} {
        if {![dict exists $::rows $row]} continue
        foreach inst [dict get $::rows $row] {
          set cell [$inst getBBox]
          if {[$cell xMax] < $left || [$cell xMin] > $right} continue
          foreach net [signal_nets $inst] {
            if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
    set bared 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr bared
      }
    }
    set handle [open $log a]
    puts $handle "route round $round ended with $count violations: wires of $bared nets around them removed"
    close $handle
  }
}
