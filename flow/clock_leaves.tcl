# CLOCK LEAVES
# Leaf drivers whose sinks' centre lies more than a limit away. A leaf net is
# one whose every sink is a register or clock-gate clock pin, and its driver
# is a buffer. Trunk, delay and port buffers, and the buffers beside the SRAM
# clock pins, never count.
proc far_clock_leaves {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || [[$iterm getMTerm] getName] ne "CLK" ||
          [regexp {^(BUF|INV|CKINV|HB)} [$sink_master getName]]} {
        set sinks -1
        break
      }
      lassign [$iterm getAvgXY] ok x y
      incr sinks
      incr sum_x $x
      incr sum_y $y
    }
    if {$driver eq "" || $sinks <= 0} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    lassign [$driver getAvgXY] ok x y
    set distance [to_um [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    if {$distance > $limit} {
      lappend found [list $inst $net $sinks $centre_x $centre_y $distance]
    }
  }
  return $found
}

# Moves each far leaf to its sinks' centre, less half its size.
proc move_far_leaves {limit handle} {
  set moved 0
  foreach leaf [far_clock_leaves $limit] {
    lassign $leaf inst net sinks centre_x centre_y distance
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    puts $handle [format "clock leaf %s (%s, %d sinks) was %.1f um from their centre, moved there" \
      [$inst getName] [[$inst getMaster] getName] $sinks $distance]
    incr moved
  }
  return $moved
}
