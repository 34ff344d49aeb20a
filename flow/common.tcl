set build $::env(BUILD)
set reports $::env(REPORTS)
set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set threads $::env(THREADS)
set_thread_count $threads

# LIBRARIES
# The slow corner alone up to placement. From the clock tree on, a stage sets
# ::corners to {slow fast} before sourcing this file, so that hold is repaired
# at the fast corner. LVT is the default flavor and SLVT is there for repair.
# RVT is loaded for the port drivers and for the clock gate cell that the RTL
# instantiates, and is barred from repair. The SRAM has one typical view,
# which serves both corners.
if {![info exists ::corners]} {
  set ::corners {slow}
}
proc library_files {corner} {
  global platform
  set pvt [dict get {slow SS fast FF} $corner]
  set files {}
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_*.lib.gz]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${pvt}_nldm_220123.lib
  }
  lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_*.lib.gz]
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${pvt}_nldm_220123.lib
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  return $files
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

suppress_message STA 1212
if {[llength $::corners] == 1} {
  foreach lib [library_files [lindex $::corners 0]] {
    read_liberty $lib
  }
} else {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [library_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform bars the x1p and xp sizes, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

# Signals stay on M7 and below, supplies go up to M9.
set signal_bottom_layer M2
set signal_top_layer M7
set clock_bottom_layer M4

set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set macro_master fakeram_256x128
set tap_master TAPCELL_ASAP7_75t_L
set row_height 0.27
set site_width 0.054

proc load_checkpoint {name} {
  global build lefs top
  foreach lef $lefs {
    read_lef $lef
  }
  if {[file extension $name] eq ".v"} {
    read_verilog $build/$name
    link_design $top
  } else {
    read_db $build/$name
  }
}

proc save_checkpoint {name} {
  global build
  write_db $build/$name.tmp
  file rename -force $build/$name.tmp $build/$name
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

source flow/macros.tcl

# CONSTRAINTS
# Every object query in the SDC must match something, and every exception must
# match a path. OpenSTA only warns on an empty query, so the queries and the
# exceptions are traced while the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set exception_commands {set_max_delay set_false_path set_multicycle_path}
proc trace_query {command code result operation} {
  if {![llength $result]} {
    lappend ::empty_queries $command
  }
}
proc trace_exception {command operation} {
  lappend ::exceptions $command
}
proc read_constraints {file} {
  set ::empty_queries {}
  set ::exceptions {}
  foreach query $::queries {
    trace add execution ::$query leave trace_query
  }
  foreach command $::exception_commands {
    trace add execution ::$command enter trace_exception
  }
  set failed [catch {uplevel #0 [list read_sdc $file]} message]
  foreach query $::queries {
    trace remove execution ::$query leave trace_query
  }
  foreach command $::exception_commands {
    trace remove execution ::$command enter trace_exception
  }
  if {$failed} {
    error "$file: $message"
  }
  foreach command $::empty_queries {
    puts "ERROR: $file: $command matches nothing"
  }
  if {[llength $::empty_queries]} {
    error "$file: [llength $::empty_queries] queries match nothing"
  }
}

# A false path on one side is checked for a path on the other side, which it
# leaves in place.
proc check_exceptions {} {
  set empty 0
  foreach exception $::exceptions {
    set command [lindex $exception 0]
    set arguments [lrange $exception 1 end]
    set selection {}
    set side max
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$word in {-from -to -through}} {
        lappend selection $word [lindex $arguments [incr i]]
      } elseif {$word eq "-setup" && $command eq "set_false_path"} {
        set side min
      }
    }
    if {![llength [find_timing_paths {*}$selection -path_delay $side -group_path_count 1]]} {
      puts "ERROR: no path for [string range $exception 0 200]"
      incr empty
    }
  }
  if {$empty} {
    error "$empty timing exceptions match no path"
  }
  puts "All [llength $::exceptions] timing exceptions match paths."
}

proc setup_parasitics {} {
  global platform
  source $platform/setRC.tcl
}
