source flow/common.tcl
load_checkpoint 7_dpl.odb
read_constraints $::env(SDC_FUNC)
setup_parasitics
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $reports/7_timing.txt.tmp w]

# SLACK PER CLOCK
# Slow corner, functional mode, with scan flops, clock gates, derates and
# uncertainty, and ideal clocks before the tree.
puts $report [format "%-8s %10s %12s %10s %10s" clock "WNS (ps)" "TNS (ps)" failing "hold WNS"]
# Each query frees the paths of the previous one, so slacks are read at once.
foreach clock {pix_clk hclk} {
  set worst [[lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
    incr failing
  }
  set hold [[lindex [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] 0] slack]
  puts $report [format "%-8s %10.1f %12.1f %10d %10.1f" $clock [sta::time_sta_ui $worst] \
    [sta::time_sta_ui $total] $failing [sta::time_sta_ui $hold]]
}

# WORST PATH PER STAGE GROUP
# A stage group is a unit instance of the top level, and its paths are those
# that end in it.
set paths {}
set handle [open $build/1_synth_instances.txt]
while {[gets $handle line] >= 0} {
  lappend paths [lindex $line 1]
}
close $handle
set units {}
foreach path $paths {
  set parent [join [lrange [split $path .] 0 end-1] .]
  while {$parent ne "" && $parent ni $paths} {
    set parent [join [lrange [split $parent .] 0 end-1] .]
  }
  if {$parent eq ""} {
    lappend units $path
  }
}
set members [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach unit $units {
    if {[string first $unit. $name] == 0} {
      dict lappend members $unit $cell
      break
    }
  }
}
set groups {}
foreach unit $units {
  if {[dict exists $members $unit]} {
    set group [string map {[ _ ] _ . _} $unit]
    group_path -name $group -to [dict get $members $unit]
    lappend groups $unit $group
  }
}
puts $report ""
puts $report [format "%-28s %10s  %s" "stage group" "slack (ps)" "worst endpoint"]
foreach {unit group} [concat $groups {pix_clk pix_clk hclk hclk}] {
  set path [lindex [find_timing_paths -path_group $group -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  puts $report [format "%-28s %10.1f  %s" $unit [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report ""
puts $report [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report

set handle [open $reports/7_paths.txt w]
puts $handle [report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}]
close $handle

# LAYOUT PICTURE
# Boxes of macros, fences and the cells of each unit go to klayout, which
# draws the picture.
set handle [open $build/7_layout.txt w]
set die [$block getDieArea]
puts $handle "die [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle "region [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set kind other
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    foreach unit $units {
      if {[string first $unit. $name] == 0} {
        set kind [regsub {\[\d+\]} [lindex [split $unit .] end] {}]
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $handle "$kind [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
}
close $handle
file mkdir $::env(RUNS)
exec klayout -zz -r flow/layout_image.py -rd boxes=$build/7_layout.txt -rd image=$::env(RUNS)/fcs_placed.png

file rename -force $reports/7_timing.txt.tmp $reports/7_timing.txt
