# Bit-slice fences of the fcs datapath. Source it in an OpenROAD session that
# holds the placed or floorplanned fcs database, before global placement.

namespace eval slices {
  # SLICE GROUPS, WEST TO EAST
  # The window, operand and detector columns stand side by side east of the
  # macros. Each replacement column is centred where the free placement put
  # its registers, so the logic between two stages keeps room on both sides
  # of it and the register nets cross both fence edges, not one.
  variable groups {
    window          packed {*u_window.window_q*}
    operand         packed {*u_window.operand_q*}
    detector        packed {*u_detector*.operand_q*}
    replace_operand placed {*u_replace.operand_q*}
    replace_tap     placed {*u_replace.column_q* *u_replace.tap_q*}
    replace_select  placed {*u_replace.chosen_q* *u_replace.lowpass_q* *u_replace.lowest_q* *u_replace.highest_q*}
    replace_result  placed {*u_replace.median_q* *u_replace.take_median_q* *u_replace.replacement_q*}
  }
  variable fill 0.55         ;# registers over register places in a fence
  variable clearance 3.0     ;# um east of the macro halo, and between fences
  variable halo 1.0
  variable macro_master fakeram_256x128

  proc um {value} {
    return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
  }

  proc dbu {value} {
    return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
  }

  proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  }

  proc matches {inst patterns} {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        return 1
      }
    }
    return 0
  }

  proc create {} {
    variable groups
    variable fill
    variable clearance
    variable halo
    variable macro_master
    set block [ord::get_db_block]

    # MACRO PINS
    # The fences span the read and write data pins of the macros, so that
    # their rows follow the pin order and the read data run east.
    set pin_low ""
    set pin_high ""
    set row_east ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $macro_master} continue
      set east [[$inst getBBox] xMax]
      set row_east [expr {$row_east eq "" ? $east : max($row_east, $east)}]
      foreach iterm [$inst getITerms] {
        if {![regexp {^(rd_out|wd_in)\[} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
        set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
      }
    }
    if {$row_east eq ""} {
      error "slices: no $macro_master macro in the database"
    }
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set core [$block getCoreArea]
    set low [expr {[$core yMin] + (($pin_low - [$core yMin]) / $row_height) * $row_height}]
    set high [expr {[$core yMin] + (($pin_high - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set height [um [expr {$high - $low}]]

    # REGISTERS AND FENCES
    # Fence edges sit on the site grid of the rows east of the macros, which
    # start at the macro halo.
    set x [expr {$row_east + [dbu [expr {$halo + $clearance}]]}]
    set origin ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] >= $low && [$box yMin] < $high} {
        set origin [$box xMin]
        break
      }
    }
    if {$origin eq ""} {
      error "slices: no row east of the macros"
    }
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    set table {}
    set taken {}
    foreach {name where patterns} $groups {
      set members {}
      set area 0.0
      foreach inst [$block getInsts] {
        if {![matches $inst $patterns] || ![is_register $inst]} continue
        if {[dict exists $taken [$inst getName]]} continue
        dict set taken [$inst getName] $name
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
      if {![llength $members]} {
        error "slices: no register matches $patterns"
      }
      # Registers per row at the fill, whole registers only, plus two sites
      # for a tap cell in the row.
      set widest 0
      foreach inst $members {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
      }
      set rows [expr {($high - $low) / $row_height}]
      set per_row [expr {int(ceil([llength $members] / ($rows * $fill)))}]
      set width [expr {int(ceil(double($per_row * $widest) / $site_width) + 2) * $site_width}]
      if {$where eq "placed"} {
        set centres {}
        foreach inst $members {
          set box [$inst getBBox]
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set centre [lindex [lsort -integer $centres] [expr {[llength $centres] / 2}]]
        set west [expr {$centre - $width / 2}]
        set west [expr {$origin + (($west - $origin + $site_width / 2) / $site_width) * $site_width}]
        set x [expr {max($x, min($west, [$core xMax] - $width))}]
      }
      if {$x + $width > [$core xMax]} {
        error "slices: the $name fence runs past the east core edge"
      }
      set region [odb::dbRegion_create $block slice_$name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region $x $low [expr {$x + $width}] $high
      set group [odb::dbGroup_create $region slice_$name]
      foreach inst $members {
        $group addInst $inst
      }
      lappend table [list $name [llength $members] $area [um $x] [um $low] [um [expr {$x + $width}]] [um $high]]
      set x [expr {$x + $width + [dbu $clearance]}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    }
    return $table
  }

  proc report {table {handle stdout}} {
    puts $handle [format "%-10s %8s %10s   %s" slice registers "area um2" "fence x0 y0 x1 y1 (um)"]
    foreach entry $table {
      lassign $entry name count area x0 y0 x1 y1
      puts $handle [format "%-10s %8d %10.1f   %.3f %.3f %.3f %.3f" $name $count $area $x0 $y0 $x1 $y1]
    }
  }

  # Moves the registers of a placed database into their fences, keeping their
  # order in x and in y, spread evenly over the box. Legalization follows.
  proc gather {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
      if {![string match slice_* [$region getName]]} continue
      set box [lindex [$region getBoundaries] 0]
      set members {}
      foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
      }
      set count [llength $members]
      foreach axis {x y} {
        set keyed {}
        foreach inst $members {
          lassign [$inst getLocation] x y
          lappend keyed [list [set $axis] $inst]
        }
        set rank 0
        foreach entry [lsort -integer -index 0 $keyed] {
          set inst [lindex $entry 1]
          set master [$inst getMaster]
          if {$axis eq "x"} {
            set span [expr {[$box xMax] - [$box xMin] - [$master getWidth]}]
            dict set place $inst x [expr {[$box xMin] + $span * $rank / max(1, $count - 1)}]
          } else {
            set span [expr {[$box yMax] - [$box yMin] - [$master getHeight]}]
            dict set place $inst y [expr {[$box yMin] + $span * $rank / max(1, $count - 1)}]
          }
          incr rank
        }
      }
      foreach inst $members {
        $inst setLocation [dict get $place $inst x] [dict get $place $inst y]
      }
    }
  }

  # Cells that are not members of an exclusive fence are moved to its nearer
  # side, so that legalization finds room for them close by.
  proc evict {} {
    set block [ord::get_db_block]
    set moved 0
    foreach region [$block getRegions] {
      if {![string match slice_* [$region getName]]} continue
      set box [lindex [$region getBoundaries] 0]
      foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        set cell [$inst getBBox]
        set middle [expr {([$cell xMin] + [$cell xMax]) / 2}]
        if {$middle <= [$box xMin] || $middle >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        if {$middle - [$box xMin] < [$box xMax] - $middle} {
          set x [expr {[$box xMin] - [$cell getDX]}]
        } else {
          set x [$box xMax]
        }
        $inst setLocation $x [$cell yMin]
        incr moved
      }
    }
    return $moved
  }

  # Used after routing: every fenced register must still lie inside its box.
  proc check {} {
    set block [ord::get_db_block]
    set outside 0
    foreach region [$block getRegions] {
      if {![string match slice_* [$region getName]]} continue
      set box [lindex [$region getBoundaries] 0]
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          set cell [$inst getBBox]
          if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
              [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            puts "slices: [$inst getName] lies outside [$region getName]"
            incr outside
          }
        }
      }
    }
    return $outside
  }
}
