Release 1.2: revision 0x11 laid out anew
========================================

Release 1.2 carries ALPHA_OVERRIDE (revision 0x11), the BUSY and PENDING
mends of the register handshake, and the replacement registers in bit-slice
columns. The columns move registers, so the release is a new layout from the
RTL and not an ECO on release 1.1. It keeps 1.1's outline and pin plan.

The run
-------

``make signoff`` ran at 8 threads in a clean clone of 6026075 with an empty
build folder (``/var/cache/fcs-rel12``), in two parts:

- The first part built every stage to the views and ran sign-off. It ended
  ``SIGNOFF FAIL fcs (not signed off): 26 passed; failed: crossings,
  electrical``, with the own checks at 11 passed and 1 failed (the verdict).
  The bench and record commits that landed meanwhile (065ad3b, 17a56e6)
  were pulled before sign-off; they change no stage input.
- 27e0021 added the third ECO round (``10_eco_split``) and the override
  register to the settings crossing. After a pull, ``make signoff`` ran
  again from that round on. The round's database came from a trial build
  of the same stage inputs (the same digest) and was copied in, which saved
  its 22 minutes; make then reran final, GDS, views, sign-off and own checks.

The second part's sign-off ended ``SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` in 1,543 s,
and the own checks ended 12 passed, 0 failed. ``signoff run signoff/fcs.toml --release``
on the same build, with its own output folder, ended ``SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 33 minutes at 6 jobs, run beside the own checks.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 27e0021 in
about 22 minutes of steps (8 passed, 0 failed), run beside the release run's
own checks. The commits after 27e0021 change only documents and records.
Release 1.2 is tagged v1.2 at 27e0021.

What the first sign-off found
-----------------------------

``electrical`` failed on one net in both modes::

   fail slew/func/SS: 14 pins over; worst place10114/A 0.3276 ns (at most 0.32)
   fail slew/func/FF: 41 pins over; worst place10114/A 0.3576 ns (at most 0.32)

All of these pins are on ``net14878``, the last stage of the tree that
repair built for the settings bank's reset: a ``BUFx24`` into 123 ``AND2``
inputs over 28 x 17 um of the register block. The first ECO round had already
resized that buffer to the largest size, so the wire set the slew. The new
round splits every net with a pin over 288 ps at the flow's extraction into
clusters of at most 24 loads, each behind a ``BUFx12f`` at its centre:

=============== ====== ==========
net             loads  clusters
=============== ====== ==========
``net14878``    123    8
``net12117``    55     4
``net12163``    49     3
=============== ====== ==========

The 15 buffers were placed alone, and 972 nets (their own and those of cells
within 1 um) were routed again, ending with 0 violations in 22 minutes.

``crossings`` failed on ``u_regs.override_q``, which reaches the settings
bank like every setting but was missing from the configuration's list of
qualified settings. The ECO configuration of revision 0x11 had it.

Stages
------

=============================== ======== ============ ===============================
stage                           minutes  peak (GB)    result
=============================== ======== ============ ===============================
synthesis                       1.8      0.3          54,783 cells, 9,492 registers
floorplan, grid, scan flops     0.7      1.0
placement with seven fences     7.2      0.9
stitch, detailed placement      1.1      0.8
clock tree                      3.6      1.5          setup +0.4 ps, hold +2.9 ps
global route and repair         11.5     2.3          0 overflow; setup -0.4 ps at
                                                      SS, hold +1.5 ps at FF
detailed route                  35.4     20.8         0 violations
ECO, first round                40.3     22.2         21 cells; every signal net
                                                      routed again, 0 violations
ECO, second round               30.0     22.2         297 cells (294 hold buffers);
                                                      9,493 nets, 0 violations
ECO, third round                21.9     22.2         15 buffers; 972 nets,
                                                      0 violations
final, extraction, clocks       2.5      1.8          setup +2.9 ps at SS, hold
                                                      +4.5 ps at FF (flow)
=============================== ======== ============ ===============================

The flow's timing at each step is in the stage reports (``8_cts.txt``,
``9_grt.txt``, ``10_eco.txt``, ``10_eco_local.txt``, ``10_eco_split.txt`` and
``11_final.txt`` under ``build/fcs/reports``). After detailed routing the flow
read setup -8.8 ps at SS, hold -6.6 ps at FF and 126 slew pins; the first
round's repair took that to +4.3 ps and +3.0 ps before its route.

Sign-off figures
----------------

From the second part's ``report.json``:

================================== ==================================== ==========================
figure                             1.2                                  1.1
================================== ==================================== ==========================
setup, func, SS / TT / FF          +2.9 / +165.0 / +218.7 ps            +9.5 / +151.0 / +210.4 ps
hold, both modes, SS / TT / FF     +15.1 / +9.2 / +4.5 ps               +17.1 / +11.5 / +5.1 ps
mean clock arrival at SS,          252.8 / 210.9 ps                     249.3 / 191.2 ps
pix_clk / hclk
port skew, pix_clk at SS           34.9 ps                              29.2 ps
clock-pin slew at TT               31.9 ps                              33.0 ps
worst pin slew                     277.5 ps at SS, 0 pins over          293.8 ps, 0 over
IR drop, VDD / VSS                 0.97% / 1.29%                        2.31% / 1.24%
power in the workload at TT        60.1 mW (clock tree 7.3, SRAMs       59.7 mW (clock tree 7.4)
                                   19.1, leakage 0.9)
placed cells, cell area            58,730, 8,771 um2                    8,750 um2
routed wire                        350,211 um, 607,523 vias
mutants, control mutants           30 of 30, 19 of 20                   30 of 30, 18 of 20
================================== ==================================== ==========================

The worst setup path runs from ``u_confidence.level_q[3]`` to
``u_confidence.curve_position_q[5]``; the worst hold at FF from
``u_chroma.cb_q[1][4]`` to the scan input of ``u_window.row_select_q[106]``.
The worst VSS drop sits at ``clkbuf_leaf_41_pix_clk`` at (138.1, 52.9) um and
the worst VDD drop at ``place11523`` at (104.7, 87.2) um.

The floorplan check on the final database found every one of the 3,525
slice registers in its column (window 1,056, operand 816, detector 240,
replace_operand 600, replace_tap 376, replace_select 196, replace_result
241), 55.7% starting utilization, 0.9% SLVT cells (522 of 58,730), and
chains of 636 or 637 flops on ``pix_clk`` and 290 on ``hclk``.

What is open or not checked
---------------------------

- Setup at SS has 2.9 ps left and hold at FF 4.5 ps.
- The run went in two parts, and the third ECO round's database came from a
  trial build with the same digest.
- The ECO's first round routes every signal net again, as in 1.1.
- The placed picture (``fcs_placed.png``) was drawn by ``make report`` on
  this build after sign-off; the stage reran nothing else.
