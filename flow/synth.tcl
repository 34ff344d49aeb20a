yosys -import

set top $::env(TOP)
set out $::env(BUILD)
set reports $::env(REPORTS)
set platform $::env(PLATFORM_DIR)
set period_ps $::env(SYNTH_PERIOD_PS)

# LIBRARIES
# LVT only: flops and clock buffers take the first flavor, and SLVT comes
# later from timing repair.
set liberty {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend liberty $sequential
set macro_lib $platform/lib/NLDM/fakeram_256x128.lib

# DFFHQx4 has no scan twin, and the platform bars the x1p and xp sizes.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

foreach lib [concat $liberty [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Cells of the other flavors that the RTL may instantiate (the clock gate)
foreach flavor {RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

# RTL
set includes {}
foreach directory [split $::env(RTL_INCLUDES)] {
  lappend includes -I$directory
}
foreach file [split $::env(RTL_FILES)] {
  read_verilog -defer -sv {*}$includes $file
}
hierarchy -check -top $top

# COARSE AND FINE
# The stock adder map (FAx1, HAxp5) is left out, and the carry chains take the
# Kogge-Stone map, because the full adders are slow at 889 ps.
synth -top $top -run :coarse
yosys proc
opt_expr
opt_clean
opt_dff -nodffe -nosdff

# SELECT COPIES
# The window keeps one copy of each select register for every 48-bit group
# it steers, which opt_merge would fold back into one register with 240
# loads. The copies are kept once their constant bits are gone.
foreach register {row_select_q column_select_q} {
  setattr -set keep 1 w:$register %ci1 t:\$dff %i
}
synth -top $top -run coarse: -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
# Flops are named after the register they drive before opt -purge drops
# the register wires that alias a module port.
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}
opt -purge

# MAPPING
dfflibmap -liberty $sequential {*}$dont_use
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $period_ps
opt_clean -purge

# CELL COUNT PER UNIT
lappend liberty_args -liberty $macro_lib -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
tee -o $reports/1_synth_units.txt stat -top $top {*}$liberty_args
tee -q -o $reports/1_synth_units.json stat -json -top $top {*}$liberty_args

# Every instance path of every module, so that later stages can find wrappers
# in the flat netlist.
write_verilog -noattr $out/1_synth_hier.v
set children {}
set module ""
set handle [open $out/1_synth_hier.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+(\S+)\s*\(} $line -> module]} {
    dict set children $module {}
  } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type cell]} {
    dict lappend children $module $type $cell
  }
}
close $handle
file delete $out/1_synth_hier.v

proc list_instances {children module prefix handle} {
  foreach {type cell} [dict get $children $module] {
    if {![dict exists $children $type]} continue
    set path [expr {$prefix eq "" ? $cell : "$prefix.$cell"}]
    set name [regsub {^\\?\$paramod\S*?\\([A-Za-z_][A-Za-z0-9_]*)\\.*$} $type {\1}]
    puts $handle "[string trimleft $name \\] [string map {\\ {}} $path]"
    list_instances $children $type $path $handle
  }
}
set handle [open $out/1_synth_instances.txt w]
list_instances $children $top "" $handle
close $handle

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -o $reports/1_synth_check.txt check -assert -mapped
tee -o $reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
