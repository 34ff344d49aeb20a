Read-back of the hand-off views
===============================

We read the hand-off views back as an integrator would, with ``make
views-check``, on the views of the routed layout of the RTL frozen at 2039ba2
(flow of 2ff649e), the layout that the full sign-off run of
``route_first.rst`` judged. The database and its views were copied out of the
build folder before the next flow run, and the copy's ``final.odb`` and
``fcs.gds`` have the digests that the sign-off report lists as its inputs.
The Liberty views were written again from that copy by ``flow/views.tcl``
after the change below (one session a corner, 64 and 75 s, 1.3 GB), and the
other views are those of ``make views``.

::

   make views-check BUILD=<copy of build/fcs>
   make views-check-broken BUILD=<copy of build/fcs>

The check reads the LEF and one Liberty view into a fresh OpenROAD session,
once a corner, with a wrapper that holds one instance of ``fcs`` on top
ports of the same names. It takes every command of ``constraints/func.sdc``
that names only ports and clocks, with clocks propagated, and counts each
port budget from the arrival at the block's clock pin plus the middle of the
insertion delay that the Liberty gives. It then compares the GDS with the
LEF in KLayout, and the LEF's pins and obstructions with the floorplan. The
whole check takes about 8 s.

Supply pins in the Liberty
--------------------------

The first read-back failed the pin comparison in both corners:

::

   FAIL supply pin VSS of the LEF is a signal input in the Liberty
   FAIL supply pin VDD of the LEF is a signal input in the Liberty

``write_timing_model`` writes the supply ports as plain inputs with no
capacitance, which a top level would see as two unconnected signal inputs.
``flow/views.tcl`` now rewrites them as ``pg_pin`` groups, with a
``voltage_map`` at the library's nominal voltage. Apart from those lines the
new Liberty files are the same as before.

A stray layer in the GDS
------------------------

::

   FAIL layer 31/0 (3 shapes) is no layer of the kit

The three shapes are the bit-slice fences. The DEF reader of the GDS step
makes the DEF's regions (``produce-regions`` in the platform's ``.lyt``) on a
layer that the layer map does not name, and it was given the number 31/0,
which the kit does not use. We streamed the same DEF again with a run-time
copy of the technology file that has ``produce-regions`` set to false (8 s).
An XOR of the two GDS files, layer by layer, differs on 31/0 alone, and the
read-back of that GDS passes. The GDS step itself is not changed here, so
``make views-check`` on the views of the present flow still fails on this
layer.

Port timing from the Liberty
----------------------------

Every signal port reaches a check or is reached from a clock, except
``scan_en`` and ``test_mode`` (held by case analysis), the constant outputs
and unread inputs that ``signoff/fcs.toml`` allows, and ``scan_out``, which
is forced low in func mode. The Liberty views are written in func mode only,
so they hold no shift-mode arc.

To judge the numbers we also timed the port paths of the block itself, from
the same ``final.odb`` with ``final.spef`` and ``constraints/func.sdc``, one
corner a session. The table gives the worst port path per clock, in ps:

========= ======= ======== =============================== ================= ==================
clock     check   corner   path                            block, extracted  Liberty read-back
========= ======= ======== =============================== ================= ==================
pix_clk   setup   SS       ``out_ready`` in                -0.3              +59.8
pix_clk   hold    SS       ``scan_in[13]`` in              +25.0             +65.4
hclk      setup   SS       ``hresetn`` to ``hresp``        +11.1             +21.3
hclk      hold    SS       ``hwdata[5]`` in                +37.1             +56.3
pix_clk   setup   FF       ``out_ready`` in                +153.4            +172.7
pix_clk   hold    FF       ``scan_in[13]`` in (block),     +7.1              +35.5
                           ``out_cr[0]`` out (Liberty)
hclk      setup   FF       ``hresetn`` to ``hresp``        +118.8            +118.3
hclk      hold    FF       ``hwdata[5]`` in                +10.1             +24.1
========= ======= ======== =============================== ================= ==================

The sign-off run's own extraction gave -2.2 ps on the ``out_ready`` path.
The Liberty views read 10 to 60 ps more slack than the block, for two
reasons:

- The timing model carries no derate. Written from the same session with and
  without the SDC's ``set_timing_derate`` lines, the two Liberty files are
  the same byte for byte, so the 5% on the cells inside the block is lost.
  On the ``hresetn`` to ``hresp`` arc, where the clock reference cancels, this
  alone gives the 10 ps at SS.
- The clock reference differs. The block's budgets count from the mean clock
  arrival at its registers, which the sign-off run measured at 344 ps for
  ``pix_clk`` and 268 ps for ``hclk`` at SS (198 and 160 ps at FF), port
  driver and derates included. The Liberty only gives the spread of the
  insertion delay (222 to 339 ps for ``pix_clk`` at SS), and the read-back
  takes its middle. For the ``out_ready`` path the outside edge then falls
  36 ps earlier than in the block's own timing.

The top level should therefore keep the block's margins at the ports, or
time the ports flat from the netlist and SPEF.

Layout views
------------

::

   ok   signal pins on their sides and layers: 54 west on M4, 42 east on M4, 84 north on M5, 37 south on M5
   ok   obstructions cover the outline on M1 to M7
   note obstructions also on LVTN, LVTP, M8, M9, RVTN, RVTP, SLVTN, SLVTP
   ok   supply pin VDD (power): 20 straps on M9
   ok   supply pin VSS (ground): 21 straps on M9
   ok   bounding box 223.992 x 114.480 um equals the LEF SIZE
   ok   219 labels equal the LEF pins, each on its LEF shape, every LEF pin shape drawn as a pin
   note 6 instances of cells without layout: fakeram_256x128

The abstract obstructs M8 and M9 over the whole outline as well, M9 under
its own supply pins included. The six SRAMs are empty cells in the GDS,
since the kit has no layout for them.

Summary
-------

==================== ================== ===================== ======================
part                 views of 2ff649e   Liberty written again GDS streamed without
                                                              regions as well
==================== ================== ===================== ======================
timing, SS           FAIL (4)           PASS                  PASS
timing, FF           FAIL (4)           PASS                  PASS
layout               FAIL (1)           FAIL (1)              PASS
==================== ================== ===================== ======================

The check was seen to fail on a bad input: ``make views-check-broken`` reads
a LEF copy with ``out_eol`` renamed to ``out_eop`` and passes only if the
check fails on that pin. It did:

::

   FAIL LEF pin out_eop (output) has no Liberty pin
   FAIL Liberty pin out_eol (output) has no LEF pin
   FAIL 1 ports without a timed path: out_eop
   FAIL LEF pin out_eop has no label in the GDS
   FAIL GDS label out_eol is no pin of the LEF
   views-check-broken: failed as expected on out_eol

Not checked: the netlist and SPEF views were not read back on their own
(the block timing above read the database with ``final.spef``, of which
``fcs.spef`` is a copy), nor was the shift SDC. The SRAM's Liberty is typical
only, so every path through an SRAM in these views is an estimate.
