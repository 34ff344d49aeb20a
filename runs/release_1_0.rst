Release 1.0
===========

Release 1.0 of ``fcs`` is commit 708f83e: the RTL of 4157067, the flow of
ce7a4e1 with its two-round routed ECO, and an empty ``signoff/pending``.

The run
-------

``make signoff BUILD=<build folder> THREADS=8`` from a clean clone of
708f83e. The stages up to the views were taken from the build folder, whose
content hashes matched the clone's files, so none of them ran again; the run
itself was ``signoff run signoff/fcs.toml -j 8 --record`` and the own checks.

``signoff run`` took 923 s and ended::

   SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks, in the same command, ended ``9 passed, 0 failed``: the
floorplan check (1,056, 816 and 240 registers inside the window, operand
and detector fences), the scan shift on all 16 chains and its broken
netlist, the four-state reset on the RTL, on the final netlist and on the
broken RTL, and the views read-back and its broken LEF. The whole command
took 22 minutes.

Stage times of that build folder, at 8 threads (from its logs):

==================== ======== =========== ==================== ======== ===========
stage                minutes  peak (GB)   stage                minutes  peak (GB)
==================== ======== =========== ==================== ======== ===========
synthesis            1.6      0.3         detailed route       44.2     22.2
floorplan, grid,     0.7      1.0         ECO, first round     59.8     25.0
scan flops                                (with extraction)
placement            6.7      0.9         ECO, second round    31.1     23.8
stitch, detailed     0.6      0.8         final, extraction,   4.2      1.8
placement                                 timing, clocks
clock tree           3.0      1.5         GDS                  0.1      0.7
global route         10.4     2.3         views (two corners)  1.9      1.3
==================== ======== =========== ==================== ======== ===========

From an empty build folder the flow takes about 2 hours 45 minutes to the
views, and ``make signoff`` about 25 minutes more.

What is not applicable or not checked
-------------------------------------

- ``frozen``, ``rebuilt``, ``faults``: the configuration lists none.
  ``antenna``: the kit has no antenna rules. ``levels``: the block holds no
  hardened block. ``record``: the figures were written to
  ``runs/signoff.csv`` and not compared with an earlier record.
- ``rtl`` rests on 20,000 random cycles for 280 of 29,543 compare points
  (detector squares), not on proof, and compares with ``scan_en`` at 0.
- ``crossings`` did not search mode ``shift``.
- ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins and no device was extracted. The SRAMs have no layout
  in the GDS.
- ``drc`` ran the deck's 258 rules; the markers of the 16 stock classes
  were not counted against the block.
- Every figure that touches the SRAM rests on its typical-only Liberty
  with a 10% derate, and is an estimate: the SRAM paths' timing, power and
  IR drop.

The release bars
----------------

``signoff run signoff/fcs.toml --release -j 7`` on the same build, with its
own output folder, took 18 minutes and ended::

   SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. With ``--release`` the ``record``
check compared the run's 22 figures with ``runs/signoff.csv`` and passed.
