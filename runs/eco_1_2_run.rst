The ALPHA_OVERRIDE ECO on the 1.1 layout: its release run
=========================================================

Release 1.2 adds the ALPHA_OVERRIDE setting (revision 0x11) as an ECO on the
routed database of release 1.1. The ECO flow and the trials that shaped it
are in ``eco_1_2.rst``; the repeatable tree stage in ``tree_repeat.rst``; the
stand-alone hand-off SDC in ``views_readback.rst``.

The release run
---------------

The run was made in a clean clone with an empty build folder
(``/var/cache/fcs-rel12``), at 8 threads, and went in four parts:

- ``make gds`` at 81ece51 built release 1.1's stages. Its detailed routing
  was stopped 34 minutes in by a stray ``kill`` meant for an ECO trial, and
  the same command, started again, went on from the saved global-route
  database.
- After a pull to d58aff9, which changes only ECO files, ``make signoff``
  ran release 1.1's sign-off and the ECO side by side. The ECO's cone
  proofs ran with a 60 s limit, took 32 roots as changed and brought 883
  cone cells, so the ECO was stopped at its routing stage.
- After a pull to 19433f2 (a 1,200 s proof limit), ``make signoff-eco``
  built the ECO from its cones stage on, while release 1.1's part of ``make
  signoff`` ran on. Its route ended with 157 violations in the register
  block and the stage stopped.
- After a pull to 80cb278 (neighbours within 1 um, a route that ends with
  violations goes again around them, hold buffers carried over), ``make
  signoff-eco`` ran the ECO stage again.

So this is not one uninterrupted ``make signoff``. Every stage's inputs were
the committed files of its commit, and make reran exactly the stages whose
inputs had changed.

Release 1.1 rebuilt
-------------------

The stages up to the tree gave the release databases byte for byte
(``7_dpl.odb`` 639c835a..., ``8_cts.odb`` 46943fed...). ``10_drt.odb`` and
``final.odb`` differ in bytes from the 1.1 release build's, but the DEF
written from ``10_drt.odb`` and the final DEF and netlist are identical to
the release build's, so the routed layout is the same. ``9_grt.odb`` also
differs in bytes from build to build (four builds, four checksums) with the
same instances and connections; this was seen and not traced.

Release 1.1 sign-off in the release run
---------------------------------------

``signoff run signoff/fcs.toml --record`` on the rebuilt 1.1 layout ended
``SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` in 1,611 s, and the own checks ended 12 passed, 0
failed, ``views-check-sdc-broken`` among them. The figures equal release
1.1's: setup +9.5 / +151.0 / +210.4 ps and hold +17.1 / +11.5 / +5.1 ps at
SS / TT / FF, IR drop 2.31%, power 59.7 mW.

The ECO in the release run
--------------------------

================================================ =========================
step                                             figure
================================================ =========================
synthesis of the patched RTL                     117.6 s
cones and proofs (8 jobs, 1,200 s limit)         414.9 s
roots proved equal / different / undecided      1,392 / 24 / 0
new registers and gates                          21 flops, 1 clock gate
cone cells, patches, hold buffers copied         124, 19, 1
dead cells removed                               22
scan buffers ahead of far chain flops            6
pix_clk / hclk chains                            636 or 637 / 289 or 290
fill and decap cleared for the new cells         2,337
nets bared before routing                        92 with changed pins,
                                                 2,671 around new cells,
                                                 702 around re-pinned cells
================================================ =========================

The first route (19433f2, neighbours within 0.5 um) stopped once with
DRT-1231 on ``u_regs.u_pixel.bank_q[533]/SI``, ran again, and ended after 64
iterations with 157 violations: 51 end-of-line keep-outs, 37 metal
spacings, 20 shorts and the rest, in the register block at x 30 to 70 um,
y 90 to 110 um, where the new AHB decode, the override registers and their
gate sit among the settings registers. The second (80cb278, neighbours within 1 um) met the same DRT-1231 and
ended with 165 violations in the same place. A second round, with the 5,707
nets around the violations bared, ended again at 165, and the third and last
round was still running (6,130 violations after its first iteration) when
these records were written:

==================== =====
violation            count
==================== =====
end-of-line keep-out 56
recheck              47
metal spacing        27
short                24
end-of-line spacing  8
cut spacing table    3
==================== =====

Most name nets of the 1.1 layout (``net10500``, ``net10494``, ``net10473``,
settings nets) beside each other, not the new cells. The bared nets keep the
guides that global routing gave them in release 1.1, through the same
crowded channels, so the detailed router has no other way to go; the 165
did not move between rounds. A fresh global route of the bared nets, or the
full signal route that ended clean in 1.1's own ECO, is the next step. There
was no time left in the session for either, so the ECO layout has no final
database, GDS or views, and none of the ECO's layout checks ran in the
release run. Release 1.2 is not signed off and is not tagged.

What stands open
----------------

- The local route in the register block: 165 violations after two rounds.
  The new cells there sit among the settings registers, the AHB decode and
  the read-data buffers, the densest part of the north strip. A full route,
  which ended clean in 1.1's ECO in 36 minutes, would miss the aim of
  routing under 5% of the nets.
- DRT-1231 on ``u_regs.u_pixel.bank_q[533]/SI`` in every routed trial since
  the patches, whatever was bared around it; the retry gets past it. Its
  cause was not traced.
- Nets bared in the first round: 3,465, 6.0% of 57,876, above the aim of 5%,
  and 5,707 more in each later round.
- The repair round, final database, views and every layout check of the
  ECO configuration (timing, slew, IR drop, DRC, LVS, frozen, goals) did not
  run in the release run. Trial 6 of the flow, routed clean, had setup
  -43.1 ps at SS, hold -3.7 ps at FF and 42 slew pins before the fixes that
  the release run carries (``eco_1_2.rst``); those fixes were not measured
  on a routed layout.
