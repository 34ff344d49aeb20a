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
# The core is sized for the starting utilization of the area that macros and
# halos leave free, counting every flop at the area of its scan twin.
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
set aspect $::env(ASPECT)
set core_area [expr {$placed_area / $utilization + $blocked}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_height [expr {ceil($core_height / ($row_height * 2)) * $row_height * 2}]
set core_width [expr {ceil($core_area / $core_height / ($site_width * 4)) * $site_width * 4}]
if {$core_height < $macro_height + $halo + 10.0} {
  error "core height [format %.2f $core_height] um leaves no strip north of the macros"
}
if {$core_width < $row_width + 40.0} {
  error "core width [format %.2f $core_width] um leaves no datapath region east of the macros"
}
set free [expr {$core_width * $core_height - $blocked}]
note "Standard cells after synthesis: [format %.1f $cell_area] um2"
note "Scan growth of $flop_count flops to SDFH: [format %.1f $scan_growth] um2"
note "Cells to place: [format %.1f $placed_area] um2"
note "Macros with halos: 6 x ([format %.2f $macro_width] + 2 x $halo) x ($macro_height + $halo) = [format %.1f $blocked] um2"
note "Core for [format %.0f [expr {$utilization * 100}]]% of the free area at $aspect:1: [format %.1f $placed_area] / $utilization + [format %.1f $blocked] = [format %.1f $core_area] um2"
note "Core, rounded to two rows and four sites: [format %.2f $core_width] x [format %.2f $core_height] um"
note "Starting utilization of the free area: [format %.1f [expr {100 * $placed_area / $free}]]%"
note "Macro row from the west edge: [format %.2f $row_width] um, datapath region [format %.2f [expr {$core_width - $row_width - $halo}]] um wide"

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
# Pixel input west, pixel output east, AHB north above the register block,
# with the fabric reset, and clocks, the pixel reset and scan south, east of
# the macros.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [[ord::get_db_block] getBTerms]
    foreach bterm $found {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}
set west [port_names {in_*}]
set east [port_names {out_*}]
set north [port_names {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* irq}]
set response [port_names {hreadyout hresetn hresp}]
set south [port_names {pix_clk hclk pix_rst_n scan_en test_mode scan_in* scan_out*}]
set sides [llength [concat $west $east $north $response $south]]
if {$sides != [llength [$block getBTerms]]} {
  error "$sides ports have a side, the block has [llength [$block getBTerms]]"
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:[format %.2f $margin]-[format %.2f [expr {$core_x + $row_width}]]
# hreadyout, hresp and hresetn stand side by side, next to the bus pins.
set_io_pin_constraint -pin_names $response -region top:[format %.2f $margin]-[format %.2f [expr {$core_x + $row_width}]] \
  -group -order
set_io_pin_constraint -pin_names $south -region bottom:[format %.2f [expr {$macro_east + $halo + 4}]]-[format %.2f [expr {$die_width - 4}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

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
