source flow/common.tcl
load_checkpoint 1_synth.v
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set report [open $reports/2_floorplan.txt w]
proc note {text} {
  puts $::report $text
  puts $text
}

# MACRO ROW
# Per macro column: bank 0 mirrored with its pins east, an 8 um channel, bank 1
# with its pins west. Back-to-back macros of neighbouring columns keep a 2 um
# gap, which the two 1 um halos fill.
set macro_width 16.72
set macro_height 84.0
set halo 1.0
set channel 8.0
set gap 2.0
set input_strip 6.0
set columns 3
set macro_names {}
for {set column 0} {$column < $columns} {incr column} {
  foreach bank {0 1} {
    lappend macro_names [[find_macro $bank $column] getName]
  }
}
if {[llength [macros]] != 2 * $columns} {
  error "the netlist holds [llength [macros]] $macro_master instances, not [expr {2 * $columns}]"
}
set row_width [expr {$input_strip + 2 * $columns * $macro_width + $columns * $channel + ($columns - 1) * $gap}]
set blocked [expr {2 * $columns * ($macro_width + 2 * $halo) * ($macro_height + $halo)}]

# CORE SIZE
# The outline is fixed at the RTL freeze (fcs: false-color and moire
# suppression, RTL freeze): a core of
# 219.672 x 110.160 um inside a die of 223.992 x 114.480 um. The stage fails
# when the cells to place, counting every flop at the area of its scan twin,
# take more than the specification's starting utilization of the area that
# macros and halos leave free.
set core_width 219.672
set core_height 110.160
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
set scan_area [dict create]
foreach size {1 2 3} {
  set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
  dict set scan_area DFFHQNx${size}_ASAP7_75t_L [expr {[to_um [$scan getWidth]] * [to_um [$scan getHeight]]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_area [$master getName]]} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [dict get $scan_area [$master getName]] - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth}]
set utilization $::env(UTILIZATION)
set free [expr {$core_width * $core_height - $blocked}]
set starting [expr {$placed_area / $free}]
note "Standard cells after synthesis: [format %.1f $cell_area] um2"
note "Scan growth of $flop_count flops to SDFH: [format %.1f $scan_growth] um2"
note "Cells to place: [format %.1f $placed_area] um2"
note "Macros with halos: 6 x ([format %.2f $macro_width] + 2 x $halo) x ($macro_height + $halo) = [format %.1f $blocked] um2"
note "Core, fixed at the RTL freeze: [format %.3f $core_width] x [format %.3f $core_height] um, [format %.1f $free] um2 free of macros and halos"
note "Starting utilization of the free area: [format %.1f [expr {100 * $starting}]]%, limit [format %.1f [expr {100 * $utilization}]]%"
note "Macro row from the west edge: [format %.2f $row_width] um, datapath region [format %.2f [expr {$core_width - $row_width - $halo}]] um wide"
if {$starting > $utilization} {
  error "the cells take [format %.1f [expr {100 * $starting}]]% of the free core area, more than the starting utilization of [format %.1f [expr {100 * $utilization}]]%: they no longer fit the frozen outline"
}

# OUTLINE
# The core sits 2.16 um inside the die, a multiple of both the row height and
# the M4 pitch, so macros flush with its south edge keep their pins on track.
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]

# MACROS
set x [expr {$core_x + $input_strip}]
for {set column 0} {$column < $columns} {incr column} {
  place_macro -macro_name [[find_macro 0 $column] getName] -location [list $x $core_y] -orientation MY
  set x [expr {$x + $macro_width + $channel}]
  place_macro -macro_name [[find_macro 1 $column] getName] -location [list $x $core_y] -orientation R0
  set x [expr {$x + $macro_width + $gap}]
}
foreach inst [macros] {
  $inst setPlacementStatus LOCKED
}
set macro_east [expr {$x - $gap}]
note "Macros:"
foreach name $macro_names {
  set box [[$block findInst $name] getBBox]
  note [format "  %-32s %-3s x %7.3f to %7.3f, y %6.3f to %6.3f" $name [[$block findInst $name] getOrient] \
    [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]] [to_um [$box yMax]]]
}

# ROWS AND KEEP-OUTS
# Rows are cut 1 um around every macro, so the 2 um gaps between back-to-back
# macros hold no row at all.
cut_rows -endcap_master $tap_master -halo_width_x $halo -halo_width_y $halo

# PINS
# Every pin has its place in flow/pin_plan.csv, derived in the integration
# notes (Pin plan): pixel input west at the input stage, pixel output east at the
# output unit, AHB-Lite north over the register block, and the clocks, the
# pixel reset and scan south, with each clock's tree rooted at its pin. Each
# pin is placed on its track and fixed. A port that the plan leaves out, or a
# plan entry that is no port, stops the flow.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
proc expand_order {order} {
  set names {}
  foreach item $order {
    if {[regexp {^([A-Za-z_0-9]+)\[([0-9]+):([0-9]+)\]$} $item found base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {1} {incr bit $step} {
        lappend names "${base}\[$bit\]"
        if {$bit == $last} break
      }
    } else {
      lappend names $item
    }
  }
  return $names
}
set plan [open flow/pin_plan.csv]
set placed [dict create]
set groups 0
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string match group,* $line] || [string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "pin plan line has [llength $fields] fields, not 6: $line"
  }
  lassign $fields group edge layer first pitch order
  set position $first
  foreach name [expand_order $order] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin plan group '$group' names $name, which is no port"
    }
    if {[dict exists $placed $name]} {
      error "pin plan places $name twice"
    }
    switch $edge {
      west  { set location [list 0.042 $position];                 set size {0.084 0.024} }
      east  { set location [list [expr {$die_width - 0.042}] $position]; set size {0.084 0.024} }
      south { set location [list $position 0.042];                 set size {0.024 0.084} }
      north { set location [list $position [expr {$die_height - 0.042}]]; set size {0.024 0.084} }
      default { error "pin plan group '$group' has edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $name [list $edge $layer {*}$location]
    set position [expr {$position + $pitch}]
  }
  incr groups
}
close $plan
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
note "Pins placed from the plan: [dict size $placed] in $groups groups, fixed"
foreach name [dict keys $placed] {
  set box [[$block findBTerm $name] getBBox]
  lassign [dict get $placed $name] edge layer x y
  if {abs([to_um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) > 0.001 || abs([to_um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y) > 0.001} {
    error "pin $name landed at ([to_um [$box xMin]], [to_um [$box yMin]]), off its planned place ($x, $y)"
  }
}

# TAPS
# The tap tool serves the long rows. Rows in the channels and the input strip
# are 5 to 6 um long, and every row is checked here: wherever a stretch of a
# row lies farther than 25 um from a tap, taps are added in that stretch.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  lassign [$inst getLocation] tap_x tap_y
  dict lappend taps_by_y $tap_y [expr {$tap_x + $tap_width / 2}]
}
set reach [to_dbu 25]
set site [to_dbu $site_width]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach tap_x [dict get $taps_by_y [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x <= [$box xMax]} {
        lappend taps $tap_x
      }
    }
  }
  set edges [concat [list [expr {[$box xMin] - $reach}]] [lsort -integer $taps] [list [expr {[$box xMax] + $reach}]]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}]]
    set right [lindex $edges $i]
    set count [expr {int(ceil(double($right - $left) / (2 * $reach))) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set tap_x [expr {$left + $k * ($right - $left) / ($count + 1) - $tap_width / 2}]
      set tap_x [expr {max([$box xMin], min([$box xMax] - $tap_width, $tap_x))}]
      set tap_x [expr {[$box xMin] + (($tap_x - [$box xMin]) / $site) * $site}]
      set inst [odb::dbInst_create $block $tap [format "TAP_added_%d" $added]]
      $inst setOrient [$row getOrient]
      $inst setLocation $tap_x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
}
note "Taps added by script: $added"

# CHECKS
# A macro that is off the core, off the grid or on another macro stops the flow.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set m4_pitch [to_dbu 0.048]
set m4_offset [to_dbu 0.012]
foreach inst [macros] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {([$box yMin] + [to_dbu 0.060] - $m4_offset) % $m4_pitch} {
    error "macro [$inst getName] has its M4 pins off the tracks"
  }
  foreach other [macros] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

close $report
save_checkpoint 2_floorplan.odb
