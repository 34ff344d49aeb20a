set ::corners {slow fast}
source flow/common.tcl
load_checkpoint final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach corner $::corners {
  read_spef -corner $corner $build/final.spef
}

# TIMING
# Functional mode on the extracted layout; one SPEF serves both corners, since
# the kit has one set of extraction rules.
set handle [open $reports/11_final.txt w]
puts $handle "Functional mode, extracted parasitics"
foreach corner $::corners {
  puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $handle
sta::redirect_file_begin $reports/11_paths.txt
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew cap fanout}
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
