# One corner per session: with both loaded, the fast view would take the slow
# clock-to-output delays.
set corner $::env(VIEW_CORNER)
set ::corners [list $corner]
source flow/common.tcl
load_checkpoint final.odb
set views $build/views

# The timing view counts the driving cell of the clock port into every arc,
# so it is written from a copy of the SDC without set_driving_cell.
set ::clock_tree_built 1
read_constraints $views/fcs_views.sdc
read_spef $build/final.spef

write_timing_model -library_name fcs_$corner -cell_name fcs $views/fcs_$corner.lib

# SUPPLY PINS
# write_timing_model gives the supply ports as plain signal inputs, which a
# top would see as unconnected inputs. They are rewritten as pg_pin groups at
# the library's nominal voltage.
set handle [open $views/fcs_$corner.lib]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  error "fcs_$corner.lib: no nom_voltage"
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
    error "fcs_$corner.lib: no input pin $name to rewrite"
  }
  set text [string map [list $signal $supply] $text]
  append maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text
set handle [open $views/fcs_$corner.lib w]
puts -nonewline $handle $text
close $handle

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fcs.lef
}
