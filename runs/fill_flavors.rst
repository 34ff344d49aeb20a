First detailed route: lost to the fill
======================================

The second layout pass (RTL of 7f65787 with the settings bank, flow of
2da8fd6 with the replace fence removed, 8 threads) was the first to reach
detailed routing. Global routing had no overflow. Detailed routing converged
in 45 minutes:

::

   [INFO DRT-0199]   Number of violations = 20696.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3495.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 2645.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 5)

The stage then placed decap and fill after routing, offering LVT masters only,
and stopped before it saved the routed database:

::

   [ERROR DPL-0050] No fillers found for SLVTN.

A gap between cells takes fill of its neighbours' implant, and the repair had
made some cells SLVT. The fill now offers the L, SL and R masters, and goes in
before detailed routing, so the router keeps its wires clear of the decap
cells. On the globally routed database of this pass the new fill placed
63,999 cells and ``check_placement`` passed. The pass was not rerouted: the
next pass carried an RTL change as well.

Two more faults of the stages after routing were found while it ran, from
the sign-off documentation, and fixed before any sign-off run:
``extract_parasitics`` drops the router's patches from the database in
memory, so the final database, DEF and netlist are now written before any
extraction, and extraction runs in a session of its own.
