Own checks seen to fail
=======================

The scan shift and reset checks passed on a netlist written from the placed
database of 59600a8: 16 chains, lengths from the netlist equal to the lengths
measured in simulation, 1,155 to 1,431 bits checked per chain, no X after the
flush; no control output unknown in 540 samples after both resets. The
four-state run holds ``in_valid`` low and never enables the block, so it does
not see the block take pixels.

Each check of our own was then run once on a bad input, and failed there.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - result
   * - scan shift (``make scan-shift-broken``)
     - the same netlist with the SI nets of
       ``u_linebuf.gen_column[1].buffer1_q[56]`` and ``u_window.window_q[666]``
       swapped
     - chains 2 and 5 traced from the wrong ``scan_in``, 272 mismatches on
       each, ``SCAN SHIFT FAIL: 2 of 16 chains``
   * - four-state reset (``make reset-x-broken``)
     - ``fcs_output.v`` without the reset of ``output_valid_q``
     - ``first unknown: out_valid at 47.170 ns``, ``RESET X FAIL``
   * - SLVT share (floorplan check)
     - the placed database of 2039ba2 with every third LVT cell swapped to
       its SLVT twin
     - ``FAIL SLVT cells 18578 of 55435 (33.5%), at most 25%``
   * - slice counts (floorplan check)
     - the placed database of the chroma-stage RTL (4157067) with
       ``u_window.window_q[0]`` moved to (200, 60) um, outside its fence
     - ``FAIL slice group window 1055 of 1056 registers inside
       slice_window``; the operand (816) and detector (240) groups pass
   * - slice counts with the replacement columns (floorplan check)
     - the release 1.2 final database with ``u_replace.tap_q[10][0]`` moved
       from (200.2, 62.6) to (60, 100) um, outside its column
     - ``FAIL slice group replace_tap 375 of 376 registers inside
       slice_replace_tap``; the six other groups pass. The moved cell left
       its rail, so the two grid checks failed as well
   * - views read-back (``make views-check-broken``)
     - a LEF copy with ``out_eol`` renamed to ``out_eop``
     - both timing sessions fail on that pin (``runs/views_readback.rst``)
