Read-back of the hand-off views
===============================

We read the hand-off views back as an integrator would, with ``make
views-check``. The Liberty views of release 1.0 read 10 to 60 ps more slack
at the ports than the block's own timing, and this record follows how they
were rebuilt so that no port reads better than the block. Every figure
below comes from the routed layout of release 1.0 (RTL at 4157067, flow
ce7a4e1), whose ``final.odb``, ``final.spef``, ``final.v`` and ``final.gds``
were read in place and never rebuilt.

::

   make views-check BUILD=<folder with the release layout>
   make views-check-arc-broken BUILD=<same folder>
   make views-check-pins-broken VIEWS=<folder with a LEF moved into the plan>

How the check compares
----------------------

For each corner the check runs two sessions. The first times the block
itself from ``fcs.v`` and ``fcs.spef`` with ``constraints/func.sdc``, with
the kit's cell Liberty of that corner and clocks propagated, as sign-off
does. It records the worst setup and hold slack of every port and the
arrivals of the register that the budgets count from. The second reads the
LEF and the two Liberty files of the corner around one instance, takes
every SDC command that names only ports and clocks, and counts each budget
from the same register's arrival: the late one for ``-max`` and the early
one for ``-min``, as OpenSTA does with a reference pin. A port fails where
the Liberty reads more than 2 ps more slack than the block.

The first version of the check counted from the middle of the Liberty's
insertion delay instead. At SS that point lay 23 ps before the block's mean
arrival for ``pix_clk``, which hid part of the error below.

Views written by ``write_timing_model`` alone
---------------------------------------------

With the views of the release build (the late file also read as the early
one), 186 ports failed at each corner:

::

   out_ready    slow        30.9      64.5      58.3      76.7  FAIL setup +33.6 ps
   hrdata[13]   slow       558.6     567.0     140.2     685.8  FAIL hold +545.6 ps
   FAIL 186 ports where the Liberty reads more slack than the block at slow

Reading the arcs against the block's paths gave three causes:

- No derate. The ``out_ready`` setup arc was -27.9 ps. The block's own path
  from the pin to ``u_output.output_flags_q[3]`` gives -0.1 ps with the 5%
  derates: 259.7 ps of data and 23.0 ps of setup time against 282.8 ps of
  capture latency. The 28 ps are the derates on the data path and the
  capture clock.
- One delay per output. ``hrdata[13]`` leaves through the read multiplexer,
  whose earliest path is over 500 ps shorter than its latest. The model
  writer gives only the latest, which a top also uses for hold.
- The clock port's driver. The model is written without ``set_driving_cell``
  (a model written with it counts the driver into every arc), so its clock
  tree starts from an ideal edge at the pin. In the block the tree starts
  behind the driver's slope, about 4 ps later, which made every input hold
  arc about 4 ps optimistic.

The fix
-------

``flow/views.tcl`` now keeps the model only for its pins, capacitances and
output slews, and replaces every delay and constraint with one measured in
the block:

- with the SDC's derates, late for setup and early for hold,
- with the port drivers in place for their slopes, and their own delays
  taken off (the earliest arrival at the pins each port net drives),
- with the output delays at each load of the model's index, the latest in
  ``fcs_CORNER.lib`` and the earliest in ``fcs_CORNER_early.lib``,
- with 8 ps added to every setup arc and taken from every early output
  delay. The remaining errors came from the top's driver seeing the model's
  lumped pin capacitance: before the margin, ``out_ready`` read 5.8 ps
  better at SS, its data driver 3.9 ps faster and its clock driver 1.9 ps
  slower than in the block.
- ``pix_rst_n``, bounded by ``set_max_delay -ignore_clock_latency``, gets an
  arc without clock latency and with the 27 ps setup uncertainty of
  ``pix_clk``. Without the uncertainty it read 20.4 ps better at SS and
  28.1 ps at FF.

Each corner's two files take about 55 s in one session (1.3 GB at SS).

Results
-------

Worst ports, slack in ps, Liberty minus block (a positive difference is
optimistic):

======= ====== ============== =========== =========== ===========
corner  check  port           block       before      after
======= ====== ============== =========== =========== ===========
SS      setup  ``pix_rst_n``  684.7       +294.5      -14.6
SS      setup  ``hresetn``    623.9       +34.1       -5.5
SS      setup  ``out_ready``  30.9        +33.6       -2.2
SS      setup  ``in_valid``   96.2        +33.2       -5.4
SS      hold   ``hrdata[13]`` 140.2       +545.6      -24.9
SS      hold   ``out_valid``  148.1       +98.9       -30.4
SS      hold   ``in_y[4]``    53.5        +5.0        +0.7
FF      setup  ``pix_rst_n``  772.3       +184.5      -6.9
FF      setup  ``in_valid``   293.8       +18.7       -6.7
FF      setup  ``out_ready``  195.8       +17.5       -3.8
FF      hold   ``hrdata[13]`` 68.0        +303.3      -18.5
FF      hold   ``scan_in[7]`` 4.9         +24.4       +0.5
======= ====== ============== =========== =========== ===========

After the fix no port reads more than 0.7 ps better than the block, and
the timing part passes at both corners (``VIEWS TIMING PASS (slow)`` and
``(fast)``). The closest are the input holds (+0.5 to +0.7 ps), where the
top's pin capacitance and the block's port net still differ. The outputs
read 9 to 54 ps worse in setup and 17 to 33 ps worse in hold, because the
read-back applies the SDC's derate to the Liberty's output arcs again.
The layout part of the same run fails on the pin plan (below).

The check was seen to fail on a bad input. ``make
views-check-arc-broken`` makes the ``out_ready`` setup arc of a copy of the
SS file 10 ps faster and passes only if the check fails on that port
alone, at SS and in setup:

::

   out_ready    slow        30.9      38.7      58.3      55.8  FAIL setup +7.8 ps
   FAIL 1 ports where the Liberty reads more slack than the block at slow
   VIEWS TIMING FAIL (slow): 1
   views-check-arc-broken: failed as expected on out_ready

Pin plan
--------

The read-back now checks every LEF pin against ``flow/pin_plan.csv``. The
LEF of release 1.0 was placed before the plan and fails it on all 217
signal pins and on the die width (223.560 um for 223.992 um):

::

   FAIL macro SIZE 223.56 BY 114.48, not the fixed die 223.992 BY 114.48
   FAIL pin haddr[0] on M5 centred at (108.108, 114.438), 0.024 x 0.084 um, planned on M5 at (12.684, 114.438)

To see the check pass, we moved every signal pin of a copy of that LEF to
its planned place by script and set its size to the fixed die. The plan
check then passed (``ok   217 signal pins at their planned places and
layers: 54 west, 42 east, 84 north, 37 south``), while the comparison with
the GDS and the obstructions failed, as they must for such a copy. ``make
views-check-pins-broken`` on that copy moves ``out_valid`` one M4 track
north:

::

   FAIL pin out_valid on M4 centred at (223.950, 98.076), 0.084 x 0.024 um, planned on M4 at (223.950, 98.028)
   views-check-pins-broken: failed as expected on out_valid

The pass case on a real layout waits for the first layout placed from the
plan.

Stand-alone hand-off SDC
------------------------

Up to release 1.1 the hand-off SDC was a copy of ``constraints/func.sdc`` and
``constraints/shift.sdc``, which source the sign-off tool's measuring script.
``flow/handoff_sdc.tcl`` now writes one file for each mode and corner, with
every port delay as a number (``doc/integration.rst``, Hand-off SDC). The
read-back times the block from ``fcs.v`` and ``fcs.spef`` with these files in
both modes, and reads the func files onto the Liberty wrapper, with
``source`` refused in every session. We ran it on the release 1.1 build (the
release run of ``runs/release_1_1.rst``), whose final database, SPEF,
netlist, GDS and views were copied unchanged into a scratch build folder:

::

   make views BUILD=<scratch folder>   (the four hand-off SDC rules; the release's Liberty views kept)
   make views-check BUILD=<scratch folder>
   make views-check-sdc-broken BUILD=<scratch folder>

Each generator session took 68 to 95 s with 1.2 GB of peak memory. The
registers it noted are the ones in sign-off's own SDC of the release run,
for both modes at SS and FF. Two details had to follow sign-off for that:

- The measuring script finds the SRAMs through the OpenROAD database. The
  read-back times the block in ``sta``, where the script counts the six SRAM
  clock pins as registers. In the release 1.1 read-back, which ran the
  script there, ``pix_clk`` counted at SS from ``u_confidence.curve_q[379]``
  (late 271.396 ps) in place of ``gen_direction[1].u_detector.operand_q[75]``
  (271.775 ps), and the block's port slacks were up to 0.39 ps off at SS and
  0.14 ps at FF. The generator runs in OpenROAD on ``final.odb``.
- In shift mode ``scan_en`` holds every ICG's ``SE`` high, and with the
  kit's sequential libraries OpenSTA passes no edge through the gate, whose
  ``CLK`` to ``GCLK`` arc has a ``when`` condition. Our first shift-mode
  sessions took the mean over the ungated registers only (248.607 ps at SS,
  from ``u_frame.current_row_q[3]``). With run-time copies of the libraries
  without that condition, as sign-off reads them, shift mode picks the
  registers of func mode, and the read-back times the gated registers too.

The views stage also keeps each port's slack with the committed SDC and
the script. The read-back compares it with the block's slack from the
hand-off SDC:

====== ====== ================ ================== ====================
mode   corner slacks compared  largest difference at
====== ====== ================ ================== ====================
func   SS     371              0.0005 ps          ``out_cb[7]`` setup
shift  SS     404              0.0009 ps          ``hready`` setup
func   FF     371              0.0004 ps          ``hresetn`` setup
shift  FF     404              0.0009 ps          ``haddr[6]`` setup
====== ====== ================ ================== ====================

The differences are the rounding of the figures to 0.001 ps. The read-back
passed on every part:

====== ====== ========================= ========================= =====================
mode   corner worst port setup          worst port hold           Liberty against block
====== ====== ========================= ========================= =====================
func   SS     41.1 ps (``out_ready``)   25.1 ps (``scan_in[12]``) +0.6 ps at most, PASS
func   FF     210.4 ps (``out_ready``)  5.4 ps (``in_valid``)     +0.4 ps at most, PASS
shift  SS     3653.3 ps (``out_valid``) 25.1 ps (``scan_in[12]``) no Liberty view
shift  FF     3797.8 ps (``out_valid``) 5.4 ps (``in_valid``)     no Liberty view
====== ====== ========================= ========================= =====================

``make views-check-sdc-broken`` adds ``source /opt/signoff/sdc.tcl`` as the
second line of a copy of each hand-off SDC. Every session failed on it:

::

   FAIL fcs_func_slow.sdc not read: Error: fcs_func_slow.sdc, 2 source /opt/signoff/sdc.tcl refused: the hand-off SDC must stand alone
   FAIL fcs_func_slow.sdc: source /opt/signoff/sdc.tcl: source /opt/signoff/sdc.tcl refused: the hand-off SDC must stand alone
   views-check-sdc-broken: failed as expected on the source line

The three other broken targets ran on the same build and failed as
expected.

Not checked
-----------

- The views were not read by another vendor's timer, so the use of the
  early file as a min library was seen in OpenSTA only.
- The margin of 8 ps was derived at SS on one layout. A layout whose port
  nets are longer can need more, which the read-back will show.
- Shift mode is read back from the netlist and SPEF only, since the Liberty
  views hold func arcs.
- The hand-off SDC files were read by OpenSTA only, and the comparison is
  with the script on ``final.spef``, not with sign-off's own extraction.
- The SRAM's Liberty is typical only, so every path through an SRAM in
  these views is an estimate.
