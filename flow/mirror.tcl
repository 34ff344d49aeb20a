# MIRRORING
# optimize_mirroring flips cells greedily, visiting the nets from the largest
# box down, and keeps every flip that does not lengthen the cell's nets. Nets
# with equal boxes come in the order of a hash table keyed by their
# addresses, and a flip can depend on the flips before it. A cell can then
# come out either way from the same database. This is the same pass with
# equal boxes taken in net id order.
proc mirror_cells {} {
  set block [ord::get_db_block]

  # Net boxes
  # Supply, special and high-fanout nets are left out, as in the tool.
  set nets {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial] || [$net getITermCount] > 100} continue
    set ::mirror_counted($net) 1
    set box [$net getTermBBox]
    lappend nets [list $net [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $box -delete
  }
  set nets [lsort -integer -decreasing -index 1 $nets]

  # Candidates
  # A movable core cell with a pin on the edge of a net box.
  set candidates {}
  foreach entry $nets {
    lassign $entry net length x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)]} continue
      if {![string match CORE* [[$inst getMaster] getType]]} continue
      if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }
  unset nets

  # Flips
  # A flip that leaves the length equal is kept, as in the tool.
  set flipped {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach inst $candidates {
    set before [mirror_net_length $inst]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $flipped $orient]
    $inst setLocation $x $y
    if {[mirror_net_length $inst] > $before} {
      $inst setOrient $orient
      $inst setLocation $x $y
    } else {
      incr mirrored
    }
  }
  array unset ::mirror_counted
  puts "Mirrored $mirrored of [llength $candidates] candidate cells"
}

proc mirror_net_length {inst} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists ::mirror_counted($net)]} continue
    set box [$net getTermBBox]
    incr length [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    $box -delete
  }
  return $length
}
