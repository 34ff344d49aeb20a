First synthesis and the direction count
=======================================

The whole RTL was synthesized at three direction counts with the flow's
Yosys script (``flow/synth.tcl``, LVT at SS, 889 ps), with only the
``NUM_DIRECTIONS`` parameter of ``fcs`` changed. Counts are of the flat
netlist (``1_synth.v``) and, in the second column, without the buffers and tie
cells that synthesis inserts.

=============== ============ =========================== ===================
NUM_DIRECTIONS  cells        cells, buffers and ties out cell area (um2)
=============== ============ =========================== ===================
2               54,304       50,943                      7,316
3               63,222       59,463                      8,511
4               71,911       67,765                      9,611
=============== ============ =========================== ===================

Cell area leaves out the six macros (8,256 um2). Each direction costs about
8,800 cells, most of it in its detector (about 6,500 cells, with 524 flops) and
the rest in the confidence sums and the replacement unit's tap select.

Per unit at ``NUM_DIRECTIONS`` 2, before flattening:

================= ======
unit              cells
================= ======
fcs_window        11,567
fcs_replace       8,409
fcs_chroma        6,883
fcs_detector, d 1 6,537
fcs_detector, d 0 6,504
fcs_confidence    5,810
fcs_linebuf       4,687
fcs_regs          1,985
fcs_blend         1,727
fcs_frame         1,279
fcs_delay         1,227
fcs_output        688
================= ======

Decision: ``NUM_DIRECTIONS`` is set to 2, the count nearest 50,000 cells.
Horizontal and vertical are the two directions kept. The bench and the
generated cases follow the default; ``make bench-directions`` still runs the
bench at every count from 2 to 8.

The counts came from the RTL of the commit that sets the default to 2, synthesized
in a scratch folder at each count; the flow's own synthesis report gives the
count of the default build.
