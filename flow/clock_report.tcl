set ::corners [list $::env(CORNER)]
source flow/common.tcl
load_checkpoint final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $build/final.spef

# CLOCK LATENCY AND SKEW
# One corner a session, since the latency report reads the first corner
# loaded. Every clock pin that a clock reaches counts, SRAM clock pins and
# clock gates included.
sta::redirect_file_begin $reports/11_clocks_$::env(CORNER).txt
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end
