set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set out $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set sdc $views/fcs_func_$corner.sdc
set pvt [dict get {slow SS fast FF} $corner]
set lef $views/fcs.lef
set liberty $views/fcs_$corner.lib
set early_liberty $views/fcs_${corner}_early.lib
set driver_liberty [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_*.lib*]
foreach file [list $lef $liberty $early_liberty $sdc $platform/lef/asap7_tech_1x_201209.lef {*}$driver_liberty] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
if {![llength $driver_liberty]} {
  puts "FAIL no RVT buffer Liberty at $pvt for the port drivers"
  exit 1
}
file mkdir $out

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "ok   $text"
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
read_liberty -max $liberty
read_liberty -min $early_liberty
foreach file $driver_liberty {
  read_liberty $file
}
set master [[ord::get_db] findMaster fcs]
set cell [get_lib_cells -quiet fcs_$corner/fcs]
if {$master eq "NULL" || [llength $cell] != 1} {
  puts "FAIL the LEF or the Liberty has no cell fcs"
  exit 1
}
set handle [open $liberty]
set liberty_text [read $handle]
close $handle

# PINS, LEF AGAINST LIBERTY
# Signal pins must match by name and direction. Supply pins of the LEF must
# be pg_pin groups of the Liberty, which OpenSTA keeps out of its port list.
set lef_pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$mterm getName] $type
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set liberty_pins [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} continue
  dict set liberty_pins [get_name $port] [get_property $port direction]
}
set mismatches 0
dict for {name direction} $lef_pins {
  if {![dict exists $liberty_pins $name]} {
    fail "LEF pin $name ($direction) has no Liberty pin"
    incr mismatches
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    fail "pin $name is $direction in the LEF and [dict get $liberty_pins $name] in the Liberty"
    incr mismatches
  }
}
dict for {name direction} $liberty_pins {
  if {[dict exists $supplies $name]} {
    fail "supply pin $name of the LEF is a signal $direction in the Liberty"
    incr mismatches
  } elseif {![dict exists $lef_pins $name]} {
    fail "Liberty pin $name ($direction) has no LEF pin"
    incr mismatches
  }
}
dict for {name type} $supplies {
  set expected [dict get {POWER primary_power GROUND primary_ground} $type]
  set start [string first "pg_pin(\"$name\")" $liberty_text]
  set group [string range $liberty_text $start [string first "\n    \}" $liberty_text $start]]
  if {$start < 0 || ![regexp "pg_type\\s*:\\s*$expected" $group]} {
    fail "LEF supply pin $name has no pg_pin of type $expected in the Liberty"
    incr mismatches
  }
}
if {!$mismatches} {
  pass "[dict size $lef_pins] signal pins match by name and direction, supplies [dict keys $supplies] are pg_pins"
}

# WRAPPER
# One instance of the block, every signal pin on a top port of the same
# name, buses rebuilt from the bit names of the LEF.
set buses [dict create]
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  set indices [dict get $buses $name]
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $bus_direction $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $out/fcs_wrapper.v
set handle [open $wrapper w]
puts $handle "module fcs_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  fcs u_fcs (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design fcs_wrapper

# PORT BUDGETS
# Every command of the hand-off SDC that names only ports and clocks is read
# as it stands, with clocks propagated as after a top's clock tree. Its port
# delays already count from the block's reference register. Commands on the
# block's inner pins, cells or library cells, and those that use a variable
# made from them, are left out and listed. Sourcing a file is refused, so an
# SDC that still loads the measuring script fails.
set held_ports {}
proc note_case {command operation} {
  foreach port [lindex $command end] {
    lappend ::held_ports [get_full_name $port]
  }
}
trace add execution set_case_analysis enter note_case
rename ::source ::views_source
proc ::source {args} {
  error "source [lindex $args end] refused: the hand-off SDC must stand alone"
}
set handle [open $sdc]
set text [read $handle]
close $handle
set inner {}
set skipped {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set trimmed [string trim $command]
  set command ""
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
  set uses_inner [regexp {get_pins|get_cells|get_lib_cells|get_nets} $trimmed]
  foreach name $inner {
    if {[string first "\$$name" $trimmed] >= 0} {
      set uses_inner 1
    }
  }
  if {$uses_inner} {
    if {[regexp {^set\s+(\w+)\s} $trimmed -> name]} {
      lappend inner $name
    }
    lappend skipped [lindex [split $trimmed] 0]
    continue
  }
  if {[catch {uplevel #0 $trimmed} message]} {
    fail "[file tail $sdc]: [string range $trimmed 0 60]: $message"
  }
}
rename ::source {}
rename ::views_source ::source
trace remove execution set_case_analysis enter note_case
puts "Left out of [file tail $sdc]: [llength $skipped] commands ([join [lsort -unique $skipped] {, }])"
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  if {![llength [get_lib_pins -quiet -of_objects $cell -filter "name == $clock"]]} {
    fail "clock $clock of the SDC is no pin of the Liberty"
  }
}

# COMPLETENESS
# Every signal port of the wrapper must reach a check, or be reached from a
# clock, unless case analysis holds it or it is one of the constant outputs
# and unread inputs in VIEWS_UNTIMED.
if {![check_setup -verbose -no_clock -multiple_clock -loops]} {
  fail "check_setup found unclocked registers, clock conflicts or loops"
}
set allowed [expr {[info exists ::env(VIEWS_UNTIMED)] ? $::env(VIEWS_UNTIMED) : ""}]
set untimed {}
set held {}
set excused {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    if {[llength [get_clocks -quiet $name]]} continue
    if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]} continue
  } else {
    if {[llength [find_timing_paths -to $port -path_delay max -group_path_count 1]]} continue
  }
  if {$name in $::held_ports} {
    lappend held $name
  } elseif {[llength [lmap pattern $allowed { expr {[string match [string map {[ \\[ ] \\]} $pattern] $name] ? 1 : [continue]} }]]} {
    lappend excused $name
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] ports without a timed path: [lsort -dictionary $untimed]"
} else {
  pass "every signal port is timed but [llength $held] held by case analysis and [llength $excused] constant or unread"
  puts "Untimed: [join [lsort -dictionary [concat $held $excused]] {, }]"
}

# SLACK PER CLOCK
# Each query frees the paths of the previous one, so slacks are read at once.
set report [open $out/timing_$corner.txt w]
puts $report [format "%-8s %-5s %10s %8s  %s" clock check "WNS (ps)" failing "worst path"]
foreach clock $clocks {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      fail "no $check path captured by $clock"
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set failing [llength [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    set line [format "%-8s %-5s %10.1f %8d  %s to %s" $clock $check $slack $failing $start $end]
    puts $line
    puts $report $line
  }
}
close $report
sta::redirect_file_begin $out/paths_$corner.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
sta::redirect_file_end

# BLOCK SLACKS
# The block's own timing, read from the netlist and SPEF of the same views
# with the same SDC, gives each port's slack, which the Liberty cannot give.
set block_file $out/block_func_$corner.txt
if {![file exists $block_file]} {
  puts "FAIL no timing of the block itself in $block_file"
  exit 1
}
set block_slack [dict create]
set handle [open $block_file]
foreach line [split [read $handle] \n] {
  switch [lindex $line 0] {
    port { dict set block_slack [lindex $line 1] [lrange $line 2 3] }
    "" {}
    default {
      puts "FAIL unread line in $block_file: $line"
      exit 1
    }
  }
}
close $handle

# LIBERTY AGAINST THE BLOCK
# Per port, the slack that the Liberty gives may exceed the block's own by
# at most 2 ps, in setup and in hold.
set tolerance 2.0
set optimistic 0
set compare [open $out/ports_$corner.txt w]
set heading [format "%-12s %-6s %9s %9s %9s %9s  %s" port corner "setup blk" "setup lib" "hold blk" "hold lib" verdict]
puts $heading
puts $compare $heading
foreach name [lsort -dictionary [dict keys $block_slack]] {
  if {$name in $clocks} continue
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    fail "port $name of the block is no port of the Liberty"
    continue
  }
  set row [list $name $corner]
  set verdict ok
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} block [dict get $block_slack $name] {
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    lappend row [expr {$block eq "none" ? $block : [format %.1f $block]}] [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
    set check [dict get {max setup min hold} $side]
    if {$block eq "none" && $slack eq "none"} continue
    if {$block eq "none" || $slack eq "none"} {
      set verdict "FAIL $check timed on one side only"
    } elseif {$slack > $block + $tolerance} {
      set verdict [format "FAIL $check %+.1f ps" [expr {$slack - $block}]]
    }
  }
  set line [format "%-12s %-6s %9s %9s %9s %9s  %s" {*}$row $verdict]
  puts $line
  puts $compare $line
  if {$verdict ne "ok"} {
    incr optimistic
    incr ::failures
  }
}
close $compare
if {$optimistic} {
  puts "FAIL $optimistic ports where the Liberty reads more slack than the block at $corner"
} else {
  pass "no port reads more than $tolerance ps more slack from the Liberty than from the block at $corner"
}

if {$failures} {
  puts "VIEWS TIMING FAIL ($corner): $failures"
  exit 1
}
puts "VIEWS TIMING PASS ($corner)"
