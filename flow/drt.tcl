set ::corners {slow fast}
source flow/common.tcl
load_checkpoint 9_grt.odb
set block [ord::get_db_block]

# FILL
# Decap first where it fits, then fillers close every gap in the rows. They go
# in before detailed routing, which then keeps its wires clear of them. A gap
# takes fill of its neighbours' implant, so every flavor is offered.
set fill_all {}
foreach flavor {L SL R} {
  foreach master $fill_masters {
    lappend fill_all [regsub {_L$} $master _$flavor]
  }
}
filler_placement $fill_all
check_placement -verbose

# DETAILED ROUTING
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
detailed_route -output_drc $reports/10_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}

# RECORD
set violations 0
if {[file exists $reports/10_drc.rpt]} {
  set handle [open $reports/10_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
set handle [open $reports/10_drt.txt w]
puts $handle "routing violations after detailed routing: $violations"
close $handle

global_connect
save_checkpoint 10_drt.odb
