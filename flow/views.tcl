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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fcs.lef
}
