source flow/common.tcl
load_checkpoint 10_eco_split.odb

# NAMES
# The scan_out gates and their nets were named with plain brackets
# (scan_out[8]_gate), which readers of the parasitics take for a bus bit of
# another object. They become scan_out_gate_8 and scan_out_gated_8.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_out\[(\d+)\]_gate$} [$inst getName] -> bit]} {
    $inst rename scan_out_gate_$bit
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^scan_out\[(\d+)\]_gated$} [$net getName] -> bit]} {
    $net rename scan_out_gated_$bit
  }
}

# OUTPUTS
# Written before any extraction, which would drop the router's patches.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
write_def $build/final.def
save_checkpoint final.odb
