Release 1.1
===========

Release 1.1 rebuilds the layout of the frozen RTL (4157067) with the outline
of the RTL freeze, a fixed pin plan, a clock tree designed for the
floorplan, and Liberty views that bound the block. It is commit f2e7805,
tagged v1.1, and it is signed off.

The release run
---------------

``make signoff`` ran in a clean clone of f2e7805 with an empty build
folder, at the default 8 threads, with the defaults ``ECO_REPAIR=1`` and
``ECO_ROUTE=full``. No stage came from another build. It ended:

::

   SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ended ``11 passed, 0 failed``:

- The floorplan check found 1,056, 816 and 240 registers inside the
  window, operand and detector fences.
- The scan shift passed on all 16 chains.
- The four-state reset passed on the RTL and the final netlist.
- The views read-back passed at both corners, with 217 pins at their
  planned places. No port's Liberty read more than 0.6 ps better than the
  block (hold at ``scan_in[14]``, SS).
- The three broken inputs of the read-back failed as they should: a renamed
  pin, the ``out_ready`` arc 10 ps faster, and ``out_valid`` moved one
  track.

``signoff run signoff/fcs.toml --release -j 7`` on the same build, with an
output folder of its own, ended:

::

   SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 25 minutes and ran alongside the end of the own checks. The build
took 2 h 44 min from the empty folder to the end of the own checks. Peak
memory was 22.1 GB, in the route of the ECO's second round.
``runs/signoff.csv`` is the record that ``scripts/signoff.sh`` wrote in
this build.

The routed database of this build is byte for byte the one of the candidate
build below (the same ``10_drt.odb``), so the candidate's figures up to
detailed routing hold for the release.

Global route
------------

The tree was judged at global routing before detailed routing started:

===================== ============ ============ ============
(flow, GR parasitics) setup SS     hold SS      hold FF
===================== ============ ============ ============
release 1.0           -23.4 ps     +8.9 ps      -8.8 ps
release 1.1           0.0 ps       +16.5 ps     +3.7 ps
===================== ============ ============ ============

No layer overflowed. In 1.0 the settings bank's gate enable was the worst
path, because the gate's clock came about 160 ps ahead of its leaves. With a
gate copy per cluster, the worst enable (``u_regs.u_pixel.u_bank_gate``
copies) has +30.5 ps at global routing.

The clock tree
--------------

The tree stage copied the 56 gates of the RTL into 834 ``ICGx5`` (up to 20
registers in a 12 um box each), hung the 363 ungated registers on 40
``BUFx6f`` balance buffers and the six SRAMs on ``BUFx6f`` buffers beside
their pins, and built the tree on the port nets with 105 buffers (95
``BUFx12f``, 10 ``BUFx16f``) and a ``BUFx16f`` at each clock pin. One lone
gate copy got a leaf of its own. No leaf was more than 15 um from its sinks.
Every register of ``pix_clk`` is seven cells from its pin, and every
register of ``hclk`` five.

Register arrivals on the final layout, from ``flow/clock_report.tcl``
(early, and late with the 5% derate):

========= ====== ================================ ================================
clock     corner release 1.1                      release 1.0
========= ====== ================================ ================================
pix_clk   SS     early 190.0 to 244.0 (53.9),     early 268.7 to 341.5 (72.8),
                 late 222.6 to 294.1 (71.5)       late 317.3 to 399.7 (82.4)
pix_clk   FF     early 120.5 to 155.9 (35.4),     early 167.6 to 212.6 (45.0),
                 late 141.1 to 185.9 (44.7)       late 195.5 to 247.5 (51.9)
hclk      SS     early 165.7 to 181.8 (16.1),     early 217.0 to 245.5 (28.6),
                 late 199.6 to 220.5 (20.9)       late 252.7 to 292.0 (39.3)
hclk      FF     early 109.2 to 119.2 (10.1),     early 137.3 to 154.1 (16.9),
                 late 129.6 to 141.9 (12.3)       late 158.9 to 181.8 (22.8)
========= ====== ================================ ================================

All figures in ps, the spread in parentheses. The mean early arrival of
``pix_clk`` at SS fell from 309.4 to 226.7 ps. The aim of a spread under
about 60 ps at SS holds for the early arrivals (53.9 ps) and is missed by
11.5 ps for the late ones (71.5 ps). The earliest register is
``u_linebuf.capture_q``, alone on its balance buffer, so the buffer drives
one pin; the latest sit behind gate copies of the window fence.

The routed ECO
--------------

Detailed routing took 33.4 minutes and ended with 0 violations. The flow's
extraction then read setup +1.8 ps at SS, hold +5.1 ps at SS and +0.8 ps at
FF, 50 pins over the slew limit and no far clock leaf.

The first round:

- removed the wires of 80 nets on the paths to repair, before the
  incremental router started;
- swapped the two drivers of the slew-limited nets for buffers two sizes up,
  and repaired setup at SS to +3.6 ps and hold at FF to +3.1 ps (3 ps
  margins), 21 cells changed in all;
- removed the wires of every signal net (57,876), kept the clock wires, and
  routed them again in 35.9 minutes, ending with 0 violations.

Its layout read setup +1.8 ps at SS, hold +4.4 ps at SS and +1.8 ps at FF,
and no slew or capacitance violation. The second round repairs below 3 ps
of setup or 2 ps of hold, so it ran:

- it removed the wires of 723 nets on the paths to repair first;
- it repaired with 8 ps of setup margin and 6 ps of hold margin, which
  changed 345 cells and gave setup +8.9 ps and hold +6.0 ps at FF before
  routing;
- it routed the nets of the changed cells and of the cells within 1 um of
  them (11,201 nets) in 29.3 minutes, ending with 0 violations.

The final layout read setup +9.5 ps at SS, hold +17.1 ps at SS and +5.1 ps
at FF in the flow.

The ECO changed 366 cells, 0.62% of the 58,737 placed cells, which meets
the aim of under 1%. It misses the aim of routing a small share of the
nets, since its first round routes every signal net again.

The slice region sets this. Its rows are full, and the four slew-limited
nets lie there: ``place9487``, ``place9488``, ``place9495`` and
``place9496``, ``BUFx2`` and ``BUFx3`` into 37 to 40 loads each over about
20 x 30 um. Every first-round route that kept the other nets' wires stopped
with violations there (below).

Swapping the drivers for their SLVT twins, which keeps the routing, only
lowers the worst slew from 372.9 to 343.1 ps, so the wire, not the driver,
sets it. Splitting those nets before detailed routing would let the first
round stay local. That needs a rebuild from placement, and was not tried.

Before the release run
----------------------

The candidate build (``make final THREADS=8`` in a clean clone of b7486b2,
with 9627615 and 5466662 pulled in before its ECO ran again) read the
figures above at detailed routing. Its ECO ran three times with a local
route:

=========================================== ============= ============ ========================================
margins                                     cells changed nets routed  result
                                                          again
=========================================== ============= ============ ========================================
1.0's: slew 15%, setup 5 ps, hold 10 ps     2,100         32,617       stopped before its route
hold 5 ps                                   180           6,643        three DRT-1231 retries, then 1,840
                                                                       violations after 64 iterations (74 min)
drivers resized, 3 ps margins               20            923          one DRT-1231 retry, then 417
                                                                       violations (41 min)
=========================================== ============= ============ ========================================

Most of the violations lay at x 150 to 170 um, y 10 to 60 um, on the nets
of the slew-limited buffers. ``make signoff ECO_REPAIR=0`` on that routed
database ended ``SIGNOFF FAIL fcs (not signed off): 27 passed; failed:
electrical``: 50 pins over 320 ps at SS (worst 372.9 ps) and 3 at TT, with
setup +1.8 ps and hold +0.8 ps at FF.

Three runs led to the release run:

- A trial on a copy of that routed database, at 7 threads: the third
  attempt's repair, then every signal net's wires removed and the clock
  nets' kept. The route ended with 0 violations in 40.5 minutes, with setup
  +4.4 ps, hold +4.7 ps at SS and +2.4 ps at FF, and no slew violation in
  the flow's timing. This became ``ECO_ROUTE=full``.
- ``make signoff ECO_REPAIR=1 ECO_ROUTE=full`` on the candidate build at
  4246fb1 (the ECO onward): the route ended with 0 violations in 37 minutes,
  and ``signoff run`` failed only on the four pending slew rows, under which
  nothing failed any more. The defaults changed to these settings (5c111e2)
  and the rows were removed (f2e7805).
- A clean build of 5c111e2: its clock tree database differed from the
  candidate's in one cell's orientation (``_77755_``, R0 against MY) from
  the same inputs, so its routed layout differed too (setup +1.4 ps, hold
  +0.2 ps at FF, 52 slew pins). After two slew rounds, its ECO stopped
  with RSZ-0074 in setup repair, on ``net9733``, whose global route built
  from its wires reached 1 of its 16 pins. Why that net's route missed its
  pins was not traced. The ECO now bares
  the nets on the paths to repair before the incremental router starts, and
  a repair call that stops on RSZ-0074 bares that net and runs again
  (38a40d1). With that commit and f2e7805 pulled in, ``make signoff`` in the
  same clone (the ECO onward) ended ``SIGNOFF PASS fcs: 28 passed``, with the
  own checks at 11 passed, 0 failed, setup +4.2 ps at SS and hold +2.5 ps
  at FF, and ``signoff run --release`` on it ended ``SIGNOFF PASS fcs: 29
  passed``. That build is not the release, since it ran in two parts; the
  release run above started from an empty folder and ran once.

Sign-off
--------

Against release 1.0 (its release run), from ``report.json``:

============================== ======================== ========================
figure                         release 1.1              release 1.0
============================== ======================== ========================
setup, func, SS / TT / FF      +9.5 / +151.0 / +210.4   +9.4 / +140.3 / +195.8
hold, func, SS / TT / FF       +17.1 / +11.5 / +5.1     +12.5 / +10.9 / +4.9
setup, shift, SS               +3,653                   +3,604
hold, shift, SS / TT / FF      +17.1 / +11.5 / +5.1     +12.5 / +10.9 / +4.9
mean arrival, pix_clk, SS/FF   249.3 / 154.7            337.7 / 210.5
mean arrival, hclk, SS/FF      191.2 / 124.6            257.5 / 160.6
clock skew (sign-off)          62.7                     77.6
clock-pin slew, TT             33.0                     40.7
port skew, pix_clk, SS         29.2                     23.5
pin slew over 320 ps           0 (worst 293.8 at SS)    0
IR drop, VDD / VSS             2.31% / 1.24%            1.98% / 0.94%
power, workload, TT            59.7 mW                  60.6 mW
clock-tree power               7.36 mW                  7.61 mW
cell area                      8,750.1 um2              8,917.3 um2
placed cells                   58,737                   62,424
ECO cells changed              21 + 345                 1,726 + 14
ECO nets routed again          57,876 (every signal     32,314 + 411
                               net) + 11,201
============================== ======================== ========================

Slack, skew and slew in ps. The worst setup path at SS runs from
``gen_direction[1].u_detector.operand_q[4]`` to ``grad_q[11]`` of the same
detector; the worst hold at FF from ``u_window.operand_q[696]`` to
``gen_direction[0].u_detector.operand_q[96]``. The worst VDD drop sits at
the clock-tree load cell ``clkload16`` at (101.5, 87.2) um.

Stage times of the release build at 8 threads, and peak memory:

==================== ======== ========= ==================== ======== =========
stage                minutes  peak (GB) stage                minutes  peak (GB)
==================== ======== ========= ==================== ======== =========
synthesis            1.5      0.3       detailed route       33.4     20.4
floorplan, grid,     0.7      1.0       ECO, first round     36.3     21.8
scan flops                              ECO, second round    29.7     22.1
placement            5.4      0.9       final, extraction,   3.8      1.7
stitch, detailed     0.6      0.7       timing, clocks
placement                               GDS and views        1.6      1.2
clock tree           3.6      1.4       ``signoff run``      22.5
global route         10.6     2.2       own checks           13.6
==================== ======== ========= ==================== ======== =========

Release 1.0 took 44.2 minutes in detailed routing and 59.8 and 31.1 minutes
in its two ECO rounds (25.0 GB at most).

What is open or not checked
---------------------------

- The ECO's first round routes every signal net again (above).
- ``pix_clk`` late register arrivals spread 71.5 ps at SS, over the aim of
  about 60 ps.
- Hold at FF has 5.1 ps left.
- One of three builds of the same inputs gave a clock tree database that
  differed in one cell's orientation, so a stage does not always repeat
  exactly at a fixed thread count. The release build repeated the
  candidate's routed database exactly.
- ``rtl`` rests on random cycles for 277 compare points; ``crossings`` did
  not search mode ``shift``; the SRAM figures are estimates on its
  typical-only Liberty.
