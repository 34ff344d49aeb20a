Release 1.1 candidate
=====================

Release 1.1 rebuilds the layout of the frozen RTL (4157067) with the outline
of the RTL freeze, a fixed pin plan, a clock tree designed for the
floorplan, and Liberty views that bound the block. The candidate is not
released: its layout misses the pin slew limit on four nets, and release 1.0
stays the signed-off release.

The run
-------

``make final THREADS=8`` started in a clean clone of b7486b2 with an empty
build folder. Two later commits changed only ``flow/eco.tcl`` (9627615 and
5466662) and were pulled into the clone before the ECO stage ran again, so
every stage up to detailed routing ran once from the same inputs as at
5466662. After the third ECO attempt failed, ``make signoff ECO_REPAIR=0
THREADS=8`` in the same clone took the routed database through the final
stage, the views, ``signoff run`` and the own checks. The clone's
``scripts/signoff.sh`` wrote ``runs/signoff.csv`` there; that record is not
committed, and the committed one stays release 1.0's.

``signoff run`` (23 minutes) ended as below. The clone held no
``signoff/pending``. The four failing items are the rows of the list
committed since.

::

   SIGNOFF FAIL fcs (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ended ``10 passed, 1 failed``, the failure being the
``signoff`` step's verdict. The floorplan check found 1,056, 816 and 240
registers inside the window, operand and detector fences; the scan shift
passed on all 16 chains; the four-state reset passed on the RTL and the
final netlist. The views read-back passed at both corners: 217 pins at
their planned places, and no port whose Liberty reads more than 0.6 ps
better than the block (hold at ``hsize[0]``, SS). Its three broken inputs
(a renamed pin, the ``out_ready`` arc 10 ps faster, ``out_valid`` moved one
track) failed as they should.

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
pix_clk   SS     early 189.6 to 243.1 (53.5),     early 268.7 to 341.5 (72.8),
                 late 222.1 to 293.1 (71.0)       late 317.3 to 399.7 (82.4)
pix_clk   FF     early 119.9 to 155.3 (35.4),     early 167.6 to 212.6 (45.0),
                 late 140.6 to 185.2 (44.6)       late 195.5 to 247.5 (51.9)
hclk      SS     early 166.2 to 182.6 (16.4),     early 217.0 to 245.5 (28.6),
                 late 200.1 to 221.4 (21.3)       late 252.7 to 292.0 (39.3)
hclk      FF     early 109.5 to 120.1 (10.6),     early 137.3 to 154.1 (16.9),
                 late 129.8 to 142.8 (13.0)       late 158.9 to 181.8 (22.8)
========= ====== ================================ ================================

All figures in ps, the spread in parentheses. The mean early arrival of
``pix_clk`` at SS fell from 309.4 to 226.3 ps. The aim of a spread under
about 60 ps at SS holds for the early arrivals (53.5 ps) and is missed by
11 ps for the late ones (71.0 ps). The earliest register is
``u_linebuf.capture_q``, alone on its balance buffer, so the buffer drives
one pin; the latest sit behind gate copies of the window fence.

The routed ECO
--------------

Detailed routing took 33.3 minutes and ended with 0 violations. The flow's
extraction then read setup +1.8 ps at SS, hold +5.1 ps at SS and +0.8 ps at
FF, 50 pins over the slew limit and no far clock leaf. The ECO ran three
times:

1. With the margins of release 1.0 (slew and capacitance 15%, setup 5 ps,
   hold 10 ps) the repair changed 2,100 cells and removed the wires of
   32,617 nets. 2,272 endpoints lay within 10 ps of a hold miss at FF, 182
   within 5 ps and 20 within 3 ps. The run was stopped before its route, and
   the hold margin cut to 5 ps.
2. With a 5 ps hold margin: 180 cells changed, 6,643 nets. The route stopped
   three times on DRT-1231 (a pin without an access point), removed the
   wires around it each time, and the last route ended at 1,840 violations
   after 64 iterations (74 minutes, 23.7 GB). Most lay at x 150 to 170 um,
   y 10 to 60 um, in the slice region, on the nets of the slew-limited
   buffers.
3. With the violating drivers swapped for buffers two sizes up and 3 ps
   margins: 20 cells changed, 923 nets. The route stopped once on DRT-1231
   and then ended at 417 violations in the same region (41 minutes, 23.3 GB).

The slew misses come from four placement repair buffers (``place9487``,
``place9488``, ``place9495``, ``place9496``, ``BUFx2`` and ``BUFx3``) that
drive 37 to 40 loads each over about 20 x 30 um. Swapping them for their
SLVT twins, which keeps the routing, lowers the worst slew from 372.9 to
343.1 ps, so the wire, not the driver, sets it. The fix needs those nets
split before detailed routing, or a full route after the ECO.

A fourth trial ran outside the build, on a copy of the routed database at
7 threads: the repair of attempt 3 (20 cells), then every signal net's wires
removed and the clock nets' kept. Its route ended with 0 violations in 40.5
minutes (22.6 GB). The flow's extraction then read setup +4.4 ps at SS, hold
+4.7 ps at SS and +2.4 ps at FF, and no slew or capacitance violation. That
route is now ``ECO_ROUTE=full`` (with ``ECO_REPAIR=1``); it has not been
through sign-off, and a build at 8 threads will not repeat the trial
exactly.

Sign-off
--------

Against release 1.0 (its release run), from ``report.json``:

============================== ======================== ========================
figure                         release 1.1 candidate    release 1.0
============================== ======================== ========================
setup, func, SS / TT / FF      +1.8 / +146.3 / +205.3   +9.4 / +140.3 / +195.8
hold, func, SS / TT / FF       +4.4 / +6.7 / +0.8       +12.5 / +10.9 / +4.9
setup, shift, SS               +3,653                   +3,604
hold, shift, SS / TT / FF      +4.4 / +6.7 / +0.8       +12.5 / +10.9 / +4.9
mean arrival, pix_clk, SS/FF   249.0 / 154.4            337.7 / 210.5
mean arrival, hclk, SS/FF      192.2 / 125.4            257.5 / 160.6
clock skew (sign-off)          62.2                     77.6
clock-pin slew, TT             33.4                     40.7
port skew, pix_clk, SS         29.7                     23.5
pin slew over 320 ps, SS / TT  50 / 3 pins              0 / 0
IR drop, VDD / VSS             2.30% / 1.24%            1.98% / 0.94%
power, workload, TT            59.6 mW                  60.6 mW
clock-tree power               7.36 mW                  7.61 mW
cell area                      8,723.7 um2              8,917.3 um2
placed cells                   58,376                   62,424
ECO cells changed              none (ECO not kept)      1,726 + 14
ECO nets routed again          none (ECO not kept)      32,314 + 411
============================== ======================== ========================

Slack, skew and slew in ps. The worst setup path at SS runs from
``u_confidence.level_q[0]`` to ``u_confidence.curve_shift_q[2]``; the worst
hold at FF from ``u_linebuf.gen_column[0].write_low_q[0]`` to the SRAM's
``wd_in[96]``. The worst VDD drop sits at a clock load cell at (101.5,
87.2) um.

Stage times of the clean build at 8 threads, and peak memory:

==================== ======== ========= ==================== ======== =========
stage                minutes  peak (GB) stage                minutes  peak (GB)
==================== ======== ========= ==================== ======== =========
synthesis            1.8      0.3       detailed route       33.3     21.5
floorplan, grid,     0.8      1.0       ECO, attempt 2       73.6     23.7
scan flops                              ECO, attempt 3       41.2     23.3
placement            6.6      0.9       final, extraction,   4.0      1.8
stitch, detailed     0.6      0.7       timing, clocks
placement                               views (two corners)  1.4      1.2
clock tree           3.6      1.4       ``signoff run``      23.1
global route         11.3     2.3
==================== ======== ========= ==================== ======== =========

Release 1.0 took 44.2 minutes in detailed routing and 59.8 and 31.1 minutes
in its two ECO rounds (25.0 GB at most).

What is open or not checked
---------------------------

- Pin slew, 50 pins at SS and 3 at TT in both modes (``signoff/pending``).
- The ECO did not route clean, so the layout carries no ECO at all and the
  aim of a small ECO is not measured.
- ``rtl`` rests on random cycles for 280 compare points; ``crossings`` did
  not search mode ``shift``; the SRAM figures are estimates on its
  typical-only Liberty.
- ``signoff run --release`` was not run, since the candidate is not
  released.
