source flow/common.tcl
load_checkpoint 10_eco.odb

# OUTPUTS
# Written before any extraction, which would drop the router's patches.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
write_def $build/final.def
save_checkpoint final.odb
