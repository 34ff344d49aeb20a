Closure pass on the RTL of 4157067
==================================

This pass took the routed layout of 2039ba2 (``route_first``) through the
misses that its sign-off left, one class at a time. Every stage ran on 8
threads from committed files. The RTL changed where a failing check or a
timing report named the RTL as the cause, and the flow changed everywhere
else. The layout that was signed off is the detailed route of the flow at
d7d932f with ``ECO_REPAIR=0`` (no repair after detailed routing), run by
``make signoff`` from a clean clone, with the stages up to detailed routing
taken from the run's own build folder, whose content hashes matched.

Run times at 8 threads: synthesis 1.6 minutes, placement 6.7, clock tree 3.0,
global route 10.4, detailed route 44. The final ``make signoff`` took 29
minutes: the final stage, GDS and views, ``signoff run`` (15 minutes, SIGNOFF
OPEN, 25 passed; open: slack, clocks, electrical) and the own checks, which
ended ``9 passed, 0 failed`` (floorplan with the slice counts, scan shift and
its broken netlist, four-state reset on the RTL, on the final netlist and on
the broken RTL, views read-back and its broken LEF).

Clock tree
----------

The SRAM clock pins had hung on the nearest register leaf, up to 23 um away,
and those leaves reached 129 ps at TT. The clock ports drove 124 ps of wire
to the tree's root at SS. The tree stage now places a BUFx16f at each clock
pin once the tree is built, and a buffer beside each SRAM clock pin in the
channel that its pins face (``reports/8_sram_clocks.txt``). That buffer is
the leaf buffer's own cell (BUFx8) on the leaf's parent net, so the macro is
clocked at the level of the registers that take its read data.

The pixel clock's latency spread at SS, over every clock pin it reaches, went
from 154 to 429 ps (the SRAM of bank 0, column 0, last) to 268 to 402 ps. The
largest arrival is now a write register of the line buffer, not an SRAM.
Port skew at SS fell from 43.8 ps (limit 44.45) to 23.0 ps.

=========== ======== ============================ ==========================
clock       corner   latency, min to max (ps)     skew in latency report (ps)
=========== ======== ============================ ==========================
pix_clk     SS       268 to 402                   135
pix_clk     FF       167 to 257                   90
hclk        SS       217 to 292                   75
=========== ======== ============================ ==========================

The latency report reads every clock pin, clock gates and their subtrees
included, so its skew is wider than sign-off's skew between registers that
share a path. The fast corner's hclk figures were not read.

The clock-pin slew check still fails: 17 of 9,470 pins at 86.7 ps at TT, the
worst ``u_frame.column_pixel_q[7]/CLK``, against 52 at 129 ps before. These
are register pins of one leaf in the frame control, not SRAM leaves. Their
cause was not found in this pass.

Setup at SS
-----------

The ``out_ready`` path missed by 2.2 ps because ``out_ready`` fanned out to
the enables of both skid registers. The tail register is now written on
every arrival into a busy buffer (it is read only at a count of two, and no
pixel arrives at a count of two), and ``out_ready`` picks between two
prepared head enables. That path is off the list.

Global-route timing on 2039ba2's flow read -55.8 ps, every failing endpoint
a chroma Laplacian, with operands from the operand fence about 40 um west.
A timing-driven second placement pass (flow 0e5d864) left it at -52.6 ps
(TNS -697 ps). The worst path:

::

   u_window.operand_q[541]/QN  12.40 fF  141 ps slew  103 ps
   ...
   u_chroma.laplacian_q[4][13]/D  slack -52.59 ps

The chroma unit now registers the 21 window positions that it reads (504
bits) in a stage of its own and gives up one of its three delay stages, so
the latency is unchanged (2 lines + 21 cycles). Global-route timing then read
-23.4 ps on one endpoint, the enable of the settings bank's clock gate, and
every chroma path met.

========================= ============= =============== ============
stage                     setup SS      TNS SS          hold FF
========================= ============= =============== ============
global route, 2039ba2     -55.8 ps      -1,094 ps       -6.1 ps
global route, 90ca7aa     -52.6 ps      -697 ps         +4.6 ps
global route, 4157067     -23.4 ps      -23.4 ps        -8.8 ps
detailed route            -2.9 ps       -5.8 ps         -7.4 ps
========================= ============= =============== ============

The figures come from the flow's own extraction. Sign-off read the same
-2.9 ps at SS on three ``u_confidence.curve`` endpoints, whose paths run
through long chains of LVT AO222 cells.

Routed ECO
----------

Four attempts to repair the routed database failed:

- The first stopped 8 minutes into the route with ``DRT-1231 Pin
  u_frame.column_pixel_q[21]/SE does not have access point``, a scan enable
  net that the slew repair had rebuffered.
- The second removed that net's wires and routed again, met DRT-1231 on
  ``u_regs.disp_floor_q[9]/SI``, and its third round ran all 64 iterations
  at 1,245 violations (659 metal spacing, 249 end-of-line keep-out, 242
  shorts). The stage saved that database; it now fails on any violation.
- The third ran ``pin_access`` before the route and stopped with the same
  DRT-1231 on ``column_pixel_q[21]/SE``.
- The fourth repaired setup by flavor swaps alone (``repair_timing
  -sequence vt_swap``, three cells to SLVT, +3.6 ps in the flow's timing) and
  routed nothing. Its full sign-off run (flow 58f4a6b) failed routing, lvs
  and parasitics: 9 nets of the swapped cells open, ``net9885`` first, so
  ``swapMaster`` on the routed database disturbed their wires.

The ECO now defaults to ``ECO_REPAIR=0``, which keeps the routed database as
it is; ``ECO_REPAIR=1`` runs the full repair. The sign-off layout has no
repair after detailed routing.

Removal in shift mode
---------------------

In shift mode ``test_mode`` passes ``pix_rst_n`` straight to the clear pins
of the pixel reset synchronizer, with no hold budget at the port. Four
BUFx2 now stand ahead of the two clear pins, placed by the tree stage beside
the first stage. The removal checks pass at every corner, against -10.6 to
-12.0 ps before.

Pin slew
--------

``u_window.row_select_q[24]/D`` at 482 ps was driven by the block's one
TIELO cell, which synthesis had shared by 30 pins across the die. The detail
stage now gives every load its own tie cell (139 TIELO and 24 TIEHI). The
select registers drove 240 gates a bit; the window now keeps a copy of each
select for every 48-bit group it steers (70 row and 50 column flops, the
bits that no clamp reaches left out), kept apart in synthesis. Repair runs
with 25% slew margin after placement and 20% after global routing.

=================== ===================== =====================
corner              before (2039ba2)      after
=================== ===================== =====================
SS                  194 pins, 482 ps      55 pins, 369 ps
TT                  101 pins, 490 ps      28 pins, 344 ps
FF                  104 pins, 503 ps      42 pins, 353 ps
=================== ===================== =====================

The pins left over are inputs of the operand multiplexers (``_91259_/B2``
and the like), on nets that the routed ECO would have repaired. The ECO's
own count on the routed database was 70.

Four-state reset on the netlist
-------------------------------

The reset of ``u_regs.pending_last_q`` alone did not clear the unknown on
the synthesized netlist: at the restart edge the register took ``pending``
of a request not yet loaded, and ``answer`` toggled ``request_q`` to unknown
(traced in a VCD of the netlist run). Held high while ``hold_q`` is set, it
passes on the RTL, on the synthesized netlist and on the final netlist.

Bus response
------------

``hreadyout`` and ``hresp`` come from registers, so no bus input reaches a
bus output through logic. The bench checks the response at every hclk edge,
and a fabric reset in each cycle of an ERROR.

Not done
--------

- Hold after detailed routing: 5 endpoints at FF and 1 at SS and TT miss by
  up to 7.4 ps, all on scan paths (``QN`` to ``SI`` of a neighbour, and
  ``scan_in[12]`` to its first flop), which the failed ECO route would have
  buffered. A script that swapped their drivers to RVT crashed OpenROAD
  (signal 11) and was not finished.
- The clock-pin slew of one frame-control leaf.
