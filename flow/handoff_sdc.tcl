set corner $::env(VIEW_CORNER)
set mode $::env(SDC_MODE)
set source_sdc $::env(SDC_SOURCE)
set ::corners [list $corner]

# ICG CELLS
# The kit's ICG cells pass the clock to GCLK only 'when' ENA or SE is high,
# and OpenSTA then passes no rising edge through a gate whose SE is held at 1,
# so in shift mode every gated register would drop out of the mean. Sign-off
# reads that arc without the condition, and so does this session, from
# run-time copies of the sequential libraries.
proc unconditioned {file folder} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  if {![regsub -all $pattern $text {\1} text]} {
    error "$file: no conditioned clock gate arc"
  }
  file mkdir $folder
  set copy $folder/[file tail $file]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}
rename read_liberty kit_read_liberty
proc read_liberty {args} {
  if {[string match *_SEQ_* [file tail [lindex $args end]]]} {
    lset args end [unconditioned [lindex $args end] $::env(BUILD)/handoff_liberty]
  }
  kit_read_liberty {*}$args
}
source flow/common.tcl
load_checkpoint final.odb
read_spef $build/final.spef
set handoff $build/views/fcs_${mode}_$corner.sdc
set pvt [dict get {slow SS fast FF} $corner]

# REFERENCE REGISTERS
# The SDC is read as sign-off reads it, with the measuring script and the
# tree built. Each reference pin that at_mean_arrival returns is noted.
set references [dict create]
proc note_reference {command code result operation} {
  set index [lsearch -exact $result -reference_pin]
  if {$index >= 0} {
    dict set ::references [lindex $result 1] [get_full_name [lindex $result [expr {$index + 1}]]] 1
  }
}
proc watch_arrival {command code result operation} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave note_reference
  }
}
trace add execution source leave watch_arrival
set ::clock_tree_built 1
read_constraints $source_sdc
trace remove execution source leave watch_arrival

# Input delays with a reference pin count from its late arrival for -max and
# its early arrival for -min, and output delays alike, with no pessimism
# removal. The numbers below take the same arrivals.
set arrivals [dict create]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  if {![dict exists $references $clock]} {
    error "$source_sdc: at_mean_arrival gave no reference register for $clock"
  }
  set pins [dict keys [dict get $references $clock]]
  if {[llength $pins] != 1} {
    error "$source_sdc: $clock has [llength $pins] reference registers: $pins"
  }
  set pin [get_pins [lindex $pins 0]]
  dict set arrivals $clock [list [lindex $pins 0] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [mean_clock_arrival $clock]]
}

# HAND-OFF SDC
# The port delays become numbers, the propagated clocks hold without the tree
# flag, and the source line of the measuring script goes.
set handle [open $source_sdc]
set text [read $handle]
close $handle
set text [regsub -line {^source /opt/signoff/sdc\.tcl\n} $text ""]
set text [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]+)\n\}} \
  $text {\1}]
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\[at_mean_arrival (\w+)\] -(max|min) ([-0-9.]+) (.+)$} \
      $line -> command clock side budget ports]} {
    lassign [dict get $arrivals $clock] pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set delay [expr "$budget $sign $arrival"]
    set line [format "%s -clock %s -%s %.3f %s ;# %s %s %.3f" $command $clock $side $delay $ports $budget $sign $arrival]
  }
  lappend lines $line
}
set text [join $lines \n]
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp -line "^\[^#\]*\\m$word\\M.*$" $text found]} {
    error "$source_sdc: no rule for this line: $found"
  }
}

set header [list "# Times in ps, capacitances in fF." \
  "# Written by flow/handoff_sdc.tcl from $source_sdc for $pvt alone, with the" \
  "# figures of this layout. Port delays count from the clock edge at the block's" \
  "# clock pin. An input delay is the budget plus the clock arrival at the register" \
  "# nearest the mean, an output delay the budget less that arrival, late for -max" \
  "# and early for -min. Read it with the $pvt libraries, fcs.v and fcs.spef." \
  "#" \
  [format "# %-8s %-60s %8s %8s %8s" clock "reference register" early late mean]]
dict for {clock figures} $arrivals {
  lappend header [format "# %-8s %-60s %8.3f %8.3f %8.3f" $clock {*}$figures]
}
set text [regsub {^# Times in ps, capacitances in fF\.\n} $text ""]
set handle [open $handoff.tmp w]
puts -nonewline $handle "[join $header \n]\n$text"
close $handle
file rename -force $handoff.tmp $handoff

# PORT SLACKS WITH THE MEASURING SCRIPT
# The block's own timing with the measuring script, for the read-back to
# compare with the block timed from the hand-off SDC.
set report [open $reports/13_handoff_${mode}_${corner}.txt w]
foreach port [get_ports *] {
  set slacks {}
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
  }
  puts $report "port [get_full_name $port] [join $slacks]"
}
close $report
dict for {clock figures} $arrivals {
  puts [format "%s %s %s: reference %s, early %.3f ps, late %.3f ps, mean %.3f ps" $mode $pvt $clock {*}$figures]
}
