# One corner per session: with both loaded, the fast view would take the slow
# clock-to-output delays.
set corner $::env(VIEW_CORNER)
set ::corners [list $corner]
source flow/common.tcl
load_checkpoint final.odb
set views $build/views
set liberty $views/fcs_$corner.lib

# A model has no register to count a port budget from, and OpenSTA cannot
# replace an input delay that has a reference pin. The budgets are read
# against the bare clock here, and every port delay is replaced below.
proc plain_arrival {command code result operation} {
  proc ::at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}
trace add execution source leave plain_arrival

# Setup uncertainty per clock, which a top may leave off the arc of a path
# under set_max_delay -ignore_clock_latency.
set uncertainty [dict create]
proc note_uncertainty {command operation} {
  set arguments [lrange $command 1 end]
  set index [lsearch -exact $arguments -setup]
  if {$index >= 0} {
    foreach clock [lindex $arguments end] {
      dict set ::uncertainty [get_name $clock] [lindex $arguments [expr {$index + 1}]]
    }
  }
}
trace add execution set_clock_uncertainty enter note_uncertainty

# The timing view counts the driving cell of the clock port into every arc,
# so it is written from a copy of the SDC without set_driving_cell.
set ::clock_tree_built 1
read_constraints $views/fcs_views.sdc
read_spef $build/final.spef
trace remove execution source leave plain_arrival
trace remove execution set_clock_uncertainty enter note_uncertainty

write_timing_model -library_name fcs_$corner -cell_name fcs $liberty.model

# ARCS OF THE MODEL
# write_timing_model takes no timing derate and gives each output one arc,
# which a top uses for hold as well as setup. The model is kept for its pins,
# capacitances and slews, and every arc is measured again below with the
# SDC's derates, late for setup and early for hold.
set handle [open $liberty.model]
set model [split [read $handle] \n]
close $handle
set arcs [dict create]
set related [dict create]
set loads {}
set pin ""
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    dict set related $pin $clock
  }
  regexp {timing_type\s*:\s*(\w+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    dict set arcs $pin $type $edge 1
  }
  if {![llength $loads] && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
    set loads [lmap value [split $index ,] { string trim $value }]
  }
}
if {![dict size $related] || ![llength $loads]} {
  error "$liberty.model: no clocked pin or no load index"
}
foreach line [lsearch -all -inline -regexp $model {timing_type}] {
  regexp {timing_type\s*:\s*(\w+);} $line -> type
  if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
    error "$liberty.model: arc type $type is not measured here"
  }
}

# Port drivers as in the SDC, so that every pin and the clock trees see
# their own slews. The drivers' delays are taken off below, since a top
# adds its own.
set handle [open $::env(SDC_FUNC)]
foreach line [split [read $handle] \n] {
  if {[string match set_driving_cell* $line]} {
    eval $line
  }
}
close $handle

# The clock uncertainty is left to the top.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
dict for {pin clock} $related {
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Driver delay at a port: the earliest arrival at the pins that its net
# drives inside the block.
proc driver {port side edge} {
  set name [get_full_name $port]
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    set time [get_property $load arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no $side $edge arrival behind port $name"
  }
  return [tcl::mathfunc::min {*}$times]
}

# A top drives each pin into the lumped capacitance of the model, where the
# block's driver sees the port net. The difference can make the data pin
# faster and the clock pin slower at the top, which favours input setup and
# output hold there. Setup arcs are raised and early output delays lowered
# by this margin to cover it.
set driver_margin 8.0

# A setup arc is the data delay from the pin plus the setup time, less the
# early capture latency from the clock pin. A hold arc is the hold time plus
# the late capture latency, less the early data delay. A path under
# set_max_delay -ignore_clock_latency (pix_rst_n) keeps no latency.
set values [dict create]
set inputs [lmap {pin clock} $related {
  if {[get_property [get_ports $pin] direction] ne "input"} continue
  set pin
}]
foreach pin $inputs {
  set port [get_ports $pin]
  set clock [dict get $related $pin]
  set clock_port [get_ports $clock]
  foreach {type side} {setup_rising max hold_rising min} {
    if {![dict exists $arcs $pin $type]} continue
    foreach edge [dict keys [dict get $arcs $pin $type]] {
      set worst ""
      set found {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[get_name [$end target_clk]] ne $clock} continue
        set capture [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
        lappend found [lmap time [list [$end data_arrival_time] [$end margin] $capture] { sta::time_sta_ui $time }]
      }
      foreach times $found {
        lassign $times arrival margin capture
        set data [expr {$arrival - [driver $port $side $edge]}]
        if {$side eq "max" && $capture == 0.0} {
          set value [expr {$data + $margin + [dict get $uncertainty $clock] + $driver_margin}]
        } elseif {$side eq "max"} {
          set value [expr {$data + $margin - ($capture - [driver $clock_port min rise]) + $driver_margin}]
        } else {
          set value [expr {$margin + ($capture - [driver $clock_port max rise]) - $data}]
        }
        set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
      }
      if {$worst eq ""} {
        error "$pin: no $side path to a register on $clock for its $type arc"
      }
      dict set values $pin $type $edge $worst
    }
  }
}

# Output delays from the clock pin, late and early, at each load of the
# model's index.
set outputs [lmap {pin clock} $related {
  if {[get_property [get_ports $pin] direction] ne "output"} continue
  set pin
}]
foreach load $loads {
  set_load $load [get_ports $outputs]
  foreach pin $outputs {
    set port [get_ports $pin]
    set clock_port [get_ports [dict get $related $pin]]
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
        if {[llength $ends] != 1} {
          error "$pin: [llength $ends] $side paths at load $load"
        }
        set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        set delay [expr {$arrival - [driver $clock_port $side rise] - ($side eq "min" ? $driver_margin : 0.0)}]
        set delays [expr {[dict exists $values $pin $side $edge] ? [dict get $values $pin $side $edge] : {}}]
        dict set values $pin $side $edge [linsert $delays end $delay]
      }
    }
  }
}

# Insertion delay from each clock pin to its registers. The arrival behind
# the clock port holds the edge's own time as well.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set clock_port [get_ports $name]
  foreach side {min max} {
    foreach edge {rise fall} {
      set times {}
      set edge_time [driver $clock_port $side $edge]
      foreach sink [all_registers -clock $name -clock_pins] {
        set time [get_property $sink arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} {
          lappend times [expr {$time - $edge_time}]
        }
      }
      if {![llength $times]} {
        error "no register clock pin on $name"
      }
      dict set values $name ${side}_clock_tree_path $edge [tcl::mathfunc::$side {*}$times]
    }
  }
}

# LIBERTY
# The model's text is kept and only its delay and constraint values are
# replaced. A Liberty arc has one delay for setup and hold alike, so each
# corner gets two files: fcs_CORNER.lib with the late output delays, for
# setup, and fcs_CORNER_early.lib with the early ones, for hold. A top reads
# them as its max and min libraries.
proc rewrite {lines pin key} {
  global values
  set table ""
  set out {}
  foreach line $lines {
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> table
    if {[regexp {^(\s*)values\(} $line -> indent] && $table ni {rise_transition fall_transition}} {
      set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
      if {![dict exists $values $pin $key $edge]} {
        error "no measured $key $edge value for pin $pin"
      }
      set numbers [lmap number [dict get $values $pin $key $edge] { format %.5f $number }]
      set line "${indent}values(\"[join $numbers ,]\");"
    }
    lappend out $line
  }
  return $out
}
proc library {model side} {
  set text {}
  set group {}
  set pin ""
  foreach line $model {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend text $line
      continue
    }
    lappend group $line
    if {$line ne "      \}"} continue
    regexp {timing_type\s*:\s*(\w+);} [join $group \n] -> type
    lappend text {*}[rewrite $group $pin [expr {$type eq "rising_edge" ? $side : $type}]]
    set group {}
  }
  return [join $text \n]
}
file delete $liberty.model

# SUPPLY PINS
# write_timing_model gives the supply ports as plain signal inputs, which a
# top would see as unconnected inputs. They are rewritten as pg_pin groups at
# the library's nominal voltage.
foreach {file side} [list $liberty max $views/fcs_${corner}_early.lib min] {
  set text [library $model $side]
  set name [file rootname [file tail $file]]
  if {![regsub {^library \(fcs_\w+\)} $text "library ($name)" text]} {
    error "$liberty.model: no library group"
  }
  if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
    error "[file tail $file]: no nom_voltage"
  }
  set maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
      POWER { set type primary_power }
      GROUND { set type primary_ground }
      default { continue }
    }
    set name [$bterm getName]
    set signal "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set supply "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
    if {[string first $signal $text] < 0} {
      error "[file tail $file]: no input pin $name to rewrite"
    }
    set text [string map [list $signal $supply] $text]
    append maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
  }
  regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fcs.lef
}
