Routed ECO on the layout of 4157067
===================================

The sign-off run of ``closure_first`` left the routed layout of the RTL at
4157067 (flow d7d932f) open on four classes: setup at SS by 2.9 ps, hold by
up to 7.4 ps, the clock-pin slew of one frame-control leaf (86.7 ps at TT on
17 pins) and pin slew on 55 pins at SS. Every one of them was left by the
routed ECO, whose route had failed four times. This record covers the ECO
attempts that followed, on the same detailed route (``10_drt.odb`` of the
build folder, whose content hashes matched). Every stage ran on 8 threads.
Slack figures marked "flow" come from the flow's own extraction
(``flow/extract.tcl``, ``reports/10_eco.txt``); the others come from
sign-off.

Causes read on the routed database
----------------------------------

- Clock-pin slew: the 17 registers of ``clknet_3_0_0_u_frame.stage_clk`` lie
  in the 8 um channel between the SRAMs of column 0 (x = 26 to 30 um), and
  the tree builder put their leaf buffer, a BUFx12f, north of the macro row
  at (61.2, 87.2) um, 61.8 um from their centre, beside the other seven
  leaves of that clock gate. The wire, not the load, made the slew. Four
  leaves in all were over 15 um from their registers.
- Pin slew: the worst pins are loads of buffers from placement repair
  (``place9687``, a BUFx3 with 25 loads, and ``place9707``, a BUFx5 with 43).
  Global-route parasitics put ``_91259_/B2`` at 300 ps; the route put it at
  369 ps, 23% more, beyond the 20% margin of the global-route repair.
- Hold: the misses are scan paths whose capture clock arrives up to 47 ps
  after the launch clock (``u_window.operand_q[375]`` to ``[373]``). The
  global-route stage's hold repair met its 5 ps margin, but after the
  legalization and incremental route that follow it the stage ended at
  -8.8 ps at FF (``reports/9_grt.txt``), and detailed routing left -7.4 ps.
  A trial with the leaves moved in the tree stage, a 12 ps hold margin at
  global route and a last slew repair (build b4, 6 threads, not kept) ended
  that stage at -11.5 ps at FF and -24.4 ps of setup, so the fix went into
  the routed ECO.

Attempts
--------

1. Moved every buffer of the tree over 15 um from the centre of its sinks:
   47, the buffers at the clock pins, trunk and delay buffers among them.
   Stopped by hand in the route, since it undid the tree stage's pin
   buffers. The test is now on leaves only: nets whose every sink is a
   register or clock-gate clock pin.
2. Four leaves moved, slew, setup (5 ps margin) and hold (8 ps margin)
   repaired, 968 cells changed, and every signal and clock wire removed and
   routed again from the global route (detailed route 41 minutes, 0
   violations; stage 46 minutes, 24.2 GB). The estimate before the route read
   setup +6.7 ps and hold +8.0 ps (flow). After it: setup -5.0 ps at SS (TNS
   -6.1 ps) on ``u_confidence.curve_alpha_q[1]``, hold -4.5 ps at FF (TNS
   -19.6 ps) on scan paths from ``u_frame.column_pixel_q``, the registers of
   the moved leaf, to the line buffer's write registers (flow). Routing
   every wire again moved slack by up to 12 ps from the estimate.
3. A second round on the database of attempt 2 stopped in setup repair with
   ``RSZ-0074 Failed to build tree from global routes for pin 'place9896/Y'
   and net 'net9896' ... found route to 1 pins, expected 5``, also after a
   fresh ``global_route``. Without incremental routing, ``repair_timing``
   crashed (signal 11 in ``GlobalRouter::addDirtyNet`` under
   ``swapMaster``) or stopped with EST-0104. A probe that removed that net's
   wires before incremental routing started went through (6 cells resized,
   25 hold buffers).
4. Attempt 2's repair with a hold margin of 10 ps, and the route limited to
   the nets of the changed cells and the signal nets of every cell within
   1 um of them; neighbours' clock nets keep their wires. 1,726 cells
   changed, 32,314 nets routed again, 0 violations (stage 59 minutes, 25.0
   GB). After it: setup +6.2 ps at SS, hold +10.2 ps at SS and -1.8 ps at FF
   (TNS -3.3 ps), no slew violation (flow). This is the first round of the
   flow (``flow/eco.tcl``).
5. The second round (``flow/eco_local.tcl``): the nets on the paths to
   repair (53) lose their wires before incremental routing starts, then
   setup is repaired with an 8 ps margin and hold with 6 ps. 2 cells
   resized and 12 hold buffers, 14 cells changed, 411 nets routed again.
   The estimate read setup +9.4 ps at SS and hold +7.3 ps at FF (flow).
   Three runs before it stopped on errors of the script (path pins read
   from the wrong object) and changed nothing.
   The stage ran 31 minutes (23.8 GB), its route ending with 0 violations.
   The flow's extraction then read setup +9.4 ps at SS and hold +17.5 ps at
   SS and +6.9 ps at FF, within 0.4 ps of the estimate.

Sign-off
--------

``make signoff`` from a clean clone of ce7a4e1, with the stages up to the
second ECO round taken from the build folder whose content hashes matched,
ran the final stage, GDS, views, ``signoff run`` (966 s) and the own checks
in 29 minutes. It ended SIGNOFF FAIL for one reason only: every row of
``signoff/pending`` now had nothing failing under it ("remove the row"), in
slack, clocks and electrical. The own checks ended ``8 passed, 1 failed``,
the failure being that verdict. With the list emptied (708f83e), the same
command from a fresh clean clone is the release run (``release_1_0.rst``).

================================ ======================= =====================
item                             before (closure_first)  after (ce7a4e1)
================================ ======================= =====================
setup, func, SS                  -2.9 ps, 3 endpoints    +9.4 ps
setup, func, TT / FF             +140 / +196 ps          +140 / +196 ps
hold, func, SS / TT / FF         -7.4 / -4.3 / -7.4 ps   +12.5 / +10.9 / +4.9 ps
hold, shift, SS / TT / FF        the same misses         +12.5 / +10.9 / +4.9 ps
removal, shift, SS / TT / FF     pass                    +125.9 / +84.8 / +64.8 ps
clock-pin slew, TT               86.7 ps on 17 pins      40.7 ps, 0 over 60
port skew, pix_clk, SS           23.0 ps                 23.5 ps
pin slew, SS / TT / FF           55 / 28 / 42 pins over  0; worst 272 / 254 / 259 ps
IR drop, VDD / VSS               2.86% / 0.94%           1.98% / 0.94%
power, workload, TT              60.3 mW                 60.6 mW
cell area                        8,788.6 um2             8,917.3 um2
================================ ======================= =====================

The worst setup path at SS is now
``gen_direction[0].u_detector.difference_q[2][3]`` to ``square_q[2][23]``;
the worst hold at FF ``scan_in[7]`` to ``u_window.operand_q[860]/SI``. The
worst VDD drop moved from a cell north of the macro row to
``u_frame.toggle_q`` at (52.9, 87.2) um, 13.9 mV.

Clock latency and skew on the final layout, from the flow's report
(``reports/11_clocks_slow.txt`` and ``11_clocks_fast.txt``) over every clock
pin, clock gates and SRAMs included:

=========== ======== ============================ =====================
clock       corner   latency, min to max (ps)     spread, rise (ps)
=========== ======== ============================ =====================
pix_clk     SS       268.7 to 399.7               131.0
pix_clk     FF       167.6 to 247.5               79.9
hclk        SS       217.0 to 292.0               75.0
hclk        FF       137.3 to 181.8               44.5
=========== ======== ============================ =====================

Left alone
----------

- The tree stage still puts leaves far from their registers; the ECO moves
  them. Doing it in the tree stage would need a new detailed route.
- ``flow/eco.tcl`` keeps its own copies of procedures that
  ``flow/eco_nets.tcl`` also holds, since changing it would rerun the
  59-minute first round.
- The Makefile's content hashes include the build folder's path, so a build
  in another folder reruns every stage.
- The first round routes about half the nets again, since the hold margin
  of 10 ps added many buffers; its route took 59 minutes.
