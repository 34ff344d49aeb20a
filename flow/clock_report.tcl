set ::corners [list $::env(CORNER)]
source flow/common.tcl
load_checkpoint final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $build/final.spef

# CLOCK LATENCY AND SKEW
# One corner a session, since the latency report reads the first corner
# loaded. Every clock pin that a clock reaches counts, SRAM clock pins and
# clock gates included.
sta::redirect_file_begin $reports/11_clocks_$::env(CORNER).txt
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end

# REGISTER ARRIVALS
# Latency at the register clock pins alone, per clock, early and late with
# the SDC's derates: the spread between registers that exchange data,
# without the SRAM and clock-gate pins.
set arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no clock pin on [$inst getName]"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName]/CLK has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend arrivals $clock,early [get_property $pin arrival_min_rise]
  dict lappend arrivals $clock,late [get_property $pin arrival_max_rise]
}
set handle [open $reports/11_clocks_$::env(CORNER).txt a]
puts $handle "\nRegister clock pins, rising arrival ($::env(CORNER) corner, ps)"
puts $handle [format "%-8s %-6s %6s %8s %8s %8s %8s" clock edge pins min mean max spread]
dict for {key values} $arrivals {
  lassign [split $key ,] clock edge
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $handle [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $edge [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $handle
