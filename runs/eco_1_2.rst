ECO for revision 0x11: how the patch was brought into the 1.1 layout
====================================================================

Release 1.2 adds ALPHA_OVERRIDE (0x28) as an ECO on the routed database of
release 1.1 (``build/fcs/final.odb``). The RTL patch (``eco/1_rtl.patch``)
adds 22 registers and clock gates and changes 14 existing ones: the settings
register ``u_regs.override_q`` (7 flops) with its clock gate, 7 bits of the
settings bank, the copy in ``u_confidence`` (7 flops), the curve stage's
``curve_alpha_q`` and ``curve_next_q``, the AHB decode and response registers
and the read data. This record gives the trials that decided the ECO flow
(``eco/netlist_cones.py``, ``eco/eco.tcl``). All trials ran on the release
1.1 build's final database, at 4 to 7 threads.

Finding the changed roots
-------------------------

The patched RTL is synthesized by the flow's own script. ABC maps the whole
design again, so the patched netlist has 54,740 cells against 54,796, and
1,416 of the roots (register and gate inputs, output ports) have a fan-in cone
of another structure. Each of them was proved equal or different by SAT in
Yosys (``equiv_simple``), with the register outputs and ports of both
netlists as shared inputs.

========================================= ============ ========= ==========
proof                                     equal        different undecided
========================================= ============ ========= ==========
groups of 12, 60 s each                   1,350        18        48
groups of 4, 600 s each                   1,392        24        0
========================================= ============ ========= ==========

The first run took an undecided root as unchanged. Among the 48 were the six
bits of ``curve_next_q``, which the patch does change, so that rule was
wrong: an undecided root now takes its new cone. With groups of four and a
600 s limit every root was decided, in 5.6 minutes at 7 jobs. The slowest
groups are the detector squares, at about 5 minutes each. One run of the
whole set in a single process took 27 minutes.

Size of the cones
-----------------

The 24 changed and 23 new roots first took their whole cones from the
patched netlist, back to register outputs and ports.

=========================================================== ========== =======
cones                                                       cone cells patches
=========================================================== ========== =======
whole cones, nets reused by structure                       1,318      0
nets also reused by value over 1,024 patterns               987        0
changed roots patched ahead of their old cone, value reuse  81         19
patched roots, nets reused by structure only (the ECO)      124        19
=========================================================== ========== =======

- The curve stage's two registers brought 625 and 599 cells, since ABC had
  merged the segment comparators into the new alpha logic and no net of the
  old comparators survived in the new cone. The read data brought 214.
- The patch search found that each ``curve_alpha_q`` and ``curve_next_q``
  bit is ``override ? alpha : old``, and each changed ``hrdata`` bit
  ``address 0x28 ? field : old``. Each now takes an ``AO22`` and one or two
  inverters in front of its old logic.
- A candidate patch is proved by ABC (``iprove``) before it is taken. In the
  first search, over 1,024 patterns, ``hrdata[2]`` picked
  ``u_regs.gen_curve[0].knot_q[2]`` in place of ``u_regs.override_q[2]``:
  the select is high in only 16 of 1,024 patterns, and the two registers
  agreed on all 16. The proof found it. The search now uses 4,096 patterns,
  needs the select high in at least 32 of them, and tries the four cheapest
  candidates in turn; all 19 patches were proved at the first candidate.
- Reuse by value was dropped after sign-off's ``equiv`` check failed 17
  registers on the placed ECO of trial 4: the new settings bank bits and the
  AHB response registers. Their cones read net ``_28833_`` of the 1.1
  database in place of the buffered pixel reset. That net is the reset ANDed
  with a condition of five frame registers, and the two agreed on all 4,096
  random patterns. With reuse by structure only (trial 5), ``equiv`` passed:
  77 of 77 outputs and 9,491 of 9,491 registers proved equal to the patched
  synthesis.

Trials on the routed layout
---------------------------

=========== ======================================= ====================== =========================
trial       change                                  result                 cause and fix
=========== ======================================= ====================== =========================
1           whole cones (1,402), neighbours 1 um    5,359 nets bared,      stopped in routing for
                                                    40 um placement move   memory
2           value reuse (987), neighbours 0.5 um    3,339 nets bared       stopped in routing
3           patches, value reuse (81)               DRT-1231 on            a kept chain flop's SI
                                                    ``bank_q[533]/SI``     moved to a new net: the
                                                    after 2 iterations     nets within 1 um of every
                                                                           kept cell with a moved pin
                                                                           now lose their wires
5           placed only, structure reuse (124)      DPL-0036 on 3 new      fill is cleared within
                                                    flops                  3 or 6 um where 1.5 um
                                                                           is not enough
6           the same, routed at 6 threads           0 violations in        see below
                                                    22 minutes
=========== ======================================= ====================== =========================

Trial 6 was extracted and timed with the flow's scripts:

- Setup at SS read -248.6 ps from ``u_regs.override_q`` into the settings
  bank. The SDC's settings crossing names each settings register, and the
  new one was missing, so the path was timed as a synchronous crossing. The
  constraints are now patched in the copy (``eco/4_constraints.patch``) and
  the ECO's flow and sign-off read the patched SDC.
- Setup at SS then read -43.1 ps at ``curve_next_q[3]``. The ``AO22`` of the
  patch stood at the centre of its nets, with 5.1 fF on its old input and
  4.9 fF on its output, and took 60.5 ps. Patches now stand at their root
  pins, as ``AO22x2``.
- 42 pins broke the slew limit, worst 467.8 ps at SS: the patch select
  drove 12 patches and an inverter for each, and a new flop drove a chain
  flop 80 um away. One inverter now serves each select, and a new flop
  drives a chain flop more than 20 um away through a ``BUFx4f``.
- Hold at FF read -3.7 ps at ``u_regs.write_q``, whose new cone lost the
  hold buffers of the old one. The repair round fixes it.
- The repair round held every start cell with odb's dont-touch, and stopped
  with RSZ-3006: the resizer cannot buffer a net whose loads are held. It
  now repairs freely with small margins and gives every start cell its own
  master back before legalization (10 cells in trial 6).
