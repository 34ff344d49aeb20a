set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set out $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set sdc $::env(SDC_FUNC)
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
foreach file $libraries {
  read_liberty $file
}
read_verilog $views/fcs.v
link_design fcs
read_spef $views/fcs.spef
set ::clock_tree_built 1
read_sdc $sdc

# REFERENCE ARRIVALS
# The budgets count from a register near the mean clock arrival, its late
# arrival for setup and its early arrival for hold.
file mkdir $out
set report [open $out/block_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "FAIL no reference register for $name"
    exit 1
  }
  set pin [lindex $words [expr {$index + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $report "reference $name $early $late"
  puts [format "Reference of %-8s %s, early %.1f ps, late %.1f ps, mean %.1f ps" $name [get_full_name $pin] \
    $early $late [mean_clock_arrival $name]]
}

# SLACK PER PORT
# Taken from the worst path, since an unread input still carries a slack
# of its own.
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
puts "VIEWS BLOCK DONE ($corner)"
