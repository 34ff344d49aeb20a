set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode $::env(SDC_MODE)
set out $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set sdc $views/fcs_${mode}_$corner.sdc
set pvt [dict get {slow SS fast FF} $corner]

# CELLS AND NETLIST
set libraries {}
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_*.lib.gz]
  }
}
foreach flavor {LVT SLVT RVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${pvt}_nldm_220123.lib
}
lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_*.lib.gz]
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach file [list {*}$libraries $views/fcs.v $views/fcs.spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
if {[llength $libraries] != 13} {
  puts "FAIL [llength $libraries] cell libraries at $pvt, not 13"
  exit 1
}

# ICG CELLS
# The kit's ICG cells pass the clock to GCLK only 'when' ENA or SE is high,
# and OpenSTA then passes no rising edge through a gate whose SE is held at 1,
# which would leave every gated register untimed in shift mode. The
# sequential libraries are read from run-time copies without that condition,
# as sign-off reads them.
file mkdir $out
foreach file $libraries {
  if {[string match *_SEQ_* [file tail $file]]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {![regsub -all $pattern $text {\1} text]} {
      puts "FAIL $file: no conditioned clock gate arc"
      exit 1
    }
    set file $out/[file tail $file]
    set handle [open $file.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $file.[pid] $file
  }
  read_liberty $file
}
read_verilog $views/fcs.v
link_design fcs
read_spef $views/fcs.spef

# HAND-OFF SDC
# Sourcing any file from the SDC is refused, so a copy that still loads the
# measuring script of the sign-off tool fails here.
rename ::source ::block_source
proc ::source {args} {
  error "source [lindex $args end] refused: the hand-off SDC must stand alone"
}
set failed [catch {read_sdc $sdc} message]
rename ::source {}
rename ::block_source ::source
if {$failed} {
  puts "FAIL [file tail $sdc] not read: $message"
  exit 1
}

# SLACK PER PORT
# Taken from the worst path, since an unread input still carries a slack
# of its own.
set slacks [dict create]
set report [open $out/block_${mode}_$corner.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
    dict lappend slacks $name [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
  }
  puts $report "port $name [join [dict get $slacks $name]]"
}
close $report

# AGAINST THE MEASURING SCRIPT
# The views stage times the block with the committed SDC and the measuring
# script, as sign-off does, and keeps each port's slack. The largest
# difference is printed for the record.
set helper [expr {[info exists ::env(HELPER_PORTS)] ? $::env(HELPER_PORTS) : ""}]
if {$helper eq "" || ![file exists $helper]} {
  puts "No port slacks of the measuring script's timing in '$helper' to compare with"
} else {
  set largest 0.0
  set where "no port"
  set compared 0
  set handle [open $helper]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] ne "port" || [lrange $line 2 3] eq {none none}} continue
    set name [lindex $line 1]
    if {![dict exists $slacks $name]} {
      puts "Port $name of the measuring script's timing is no port here"
      set largest inf
      continue
    }
    foreach side {setup hold} theirs [lrange $line 2 3] ours [dict get $slacks $name] {
      if {$theirs eq "none" && $ours eq "none"} continue
      if {$theirs eq "none" || $ours eq "none"} {
        puts "Port $name is timed in $side on one side only: $ours here, $theirs with the measuring script"
        set largest inf
        continue
      }
      incr compared
      set difference [expr {abs($ours - $theirs)}]
      if {$difference > $largest} {
        set largest $difference
        set where "$name $side"
      }
    }
  }
  close $handle
  puts [format "Against the measuring script (%s %s): %d slacks, largest difference %.4f ps (%s)" \
    $mode $corner $compared $largest $where]
}
puts "VIEWS BLOCK DONE ($mode $corner)"
