source flow/common.tcl
load_checkpoint 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# RESET SYNCHRONIZER
# Its flops keep their asynchronous clear and stay off the chains.
set reset_sync {}
set handle [open $build/1_synth_instances.txt]
while {[gets $handle line] >= 0} {
  lassign $line module path
  if {$module eq "fcs_reset_sync"} {
    lappend reset_sync $path.
  }
}
close $handle
if {![llength $reset_sync]} {
  error "no fcs_reset_sync instance in the netlist"
}
proc in_reset_sync {name} {
  set name [string map {\\ {}} $name]
  foreach prefix $::reset_sync {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# SWAP
# SDFH has the pins of DFFHQN plus SE and SI, and also only QN, so the data
# path is unchanged. odb keeps no pin map between the two masters, so each
# flop is rebuilt under its own name with its nets. Until the chains are
# stitched after placement, each scan input is looped back from its own
# output, so that it is a constrained endpoint and pulls on nothing.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFASRHQN|DFFHQ|DFFLQ)x(\d)_ASAP7_75t_(L|SL)$} $name -> kind size flavor]} continue
  if {[in_reset_sync [$inst getName]]} {
    incr kept
    continue
  }
  if {$kind ni {DFFHQN DFFLQN}} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set scan_name [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]x${size}_ASAP7_75t_$flavor
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan master $scan_name for [$inst getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  dict incr swapped "$name -> $scan_name"
}
global_connect

set handle [open $reports/4_scan.txt w]
dict for {pair count} $swapped {
  puts $handle "$pair: $count"
}
puts $handle "Flops kept in fcs_reset_sync: $kept"
close $handle
save_checkpoint 4_scan.odb
