First routed layout and full sign-off run
=========================================

The third layout pass ran the frozen RTL of 2039ba2 through every stage on 8
threads: clock tree, global route, detailed route, the routed ECO, extraction
and GDS, then ``make views`` and ``scripts/signoff.sh``. Run times: placement
7 minutes, clock tree 4, global route 15, detailed route 52, ECO 36 (most of
it in the incremental detailed route), sign-off 19.

Global routing had no overflow (20.3% of the resources used), and detailed
routing converged to 0 violations in 7 iterations. The routed wire density
per 2 um tile (``runs/fcs_density.png``) has a median of 26%, a 90th
percentile of 47% and a maximum of 81%, over the operand and detector fences
and just east of them. Timing by stage, func mode,
flow parasitics:

=================== =========== =========== ========== ==========
stage               setup SS    TNS SS      hold FF    hold SS
=================== =========== =========== ========== ==========
placed, ideal       -7.5 ps     -42.6 ps    +10.6 ps
clock tree          -7.9 ps     -58.1 ps    -3.8 ps (worst corner)
global route        -55.8 ps    -1,094 ps   -6.1 ps    -7.4 ps
detailed route      -57.4 ps    -606 ps     -2.0 ps    +6.9 ps
routed ECO          -1.0 ps     -1.0 ps     +2.2 ps    +9.2 ps
=================== =========== =========== ========== ==========

Setup fell by about 50 ps between the tree and global routing on the chroma
Laplacians, whose operands come from the operand fence about 40 um west. The
ECO read the routed database's SPEF, resized 30 cells (20 by Vt), added 9 hold
buffers and routed the touched nets again. Hold repair had stopped short
there before with RSZ-0064; the ECO now also puts a buffer before any hold
endpoint that repair leaves.

The sign-off run then gave SIGNOFF FAIL only because rows of the old pending
list had nothing under them; the misses were:

::

   fail setup/func/SS: -0.002218 ns, out_ready to u_output.skid_tail_q[13]; 8 of 18660 endpoints miss
   fail removal/shift/SS: -0.010568 ns, pix_rst_n to u_pix_reset_sync.reset_stage2_q/RESETN
   fail slew/func/TT: 129.07 ps (at most 60), u_linebuf.capture_buffer_q/CLK; 52 of 8900 pins over
   fail slew/func/SS: 194 pins over; worst u_window.row_select_q[24]/D 0.4817 ns (at most 0.32)

They stand in ``signoff/pending``, and a second full run on the same layout
with that list ended ``SIGNOFF OPEN fcs (not signed off): 25 passed; open:
slack, clocks, electrical``. An earlier sign-off run on the database
before the ECO also found that the power and IR checks could not read the
parasitics of the ``scan_out[N]_gate`` instances, named with plain brackets by
the stitch stage; the final stage renames them.

Own checks on this layout: the scan shift simulation of the final netlist
passes on all 16 chains (594 or 595, and 285 or 286 flops), the floorplan
check passes (datapath density 59.5% without fill, SLVT 1.3%), and the
four-state reset check fails on the final netlist with ``in_ready`` unknown
in 523 of 540 samples after both resets, while it passes on the RTL. The
unknown comes in through ``u_regs.pending_last_q``, which has no reset (see
the README's known weaknesses).

Not done in this run: the clock-pin slew and removal fixes, which need a
buffer beside each SRAM clock pin and a delay on the pixel reset's path to
the synchronizer; and the reset of ``pending_last_q``.
