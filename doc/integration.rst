fcs integration notes
=====================

``fcs`` is handed to chip integration as a hard macro for one camera pipe of
the ISP. The chip carries two instances. Each takes the 48-bit pixel stream
from demosaic on its west edge and passes the 36-bit corrected stream east
to the tone stage, at one pixel per cycle of ``pix_clk`` (1.125 GHz). An
output pixel leaves two lines and 21 cycles after its input, within the
bound of two lines and 36 cycles. The settings are written over an AHB-Lite
slave on ``hclk`` (400 MHz). What the ports do is specified in
the fcs interface, and the design in the specification (fcs: false-color and
moire suppression).

The released macro is release 1.2 (revision 0x11). It adds ALPHA_OVERRIDE,
holds BUSY while a taken ``sof`` waits in the input register, and holds
PENDING across a pixel reset during a commit. Release 1.2 is a layout of its
own, built from the RTL, and its replacement datapath registers also stand
in bit-slice columns. The figures below come from its release run and from
the flow reports and the views of that build. Where a figure comes from an
earlier layout, the text names it.

The release run was one ``make signoff`` from an empty build folder at 8
threads, in a clean clone of 6026075. A fix of the flow and the sign-off
configuration (27e0021), which adds the third ECO round and puts the
override register in the settings crossing list, was then pulled, and
``make signoff`` ran again in the same build from the third ECO round on.
That round's stage (``10_eco_split``) was taken from a trial build whose
input hashes matched. The sign-off of that second run ended SIGNOFF PASS
(28 checks passed), and our own checks passed, 12 of 12
(``runs/release_1_2.rst``). The read-back of the views is recorded in
``runs/views_readback.rst``.

Release 1.1 (f2e7805) has the same outline and pin plan, so a top built on
1.1 takes release 1.2's views without a change of floorplan. Placement,
clock tree and routing are new, and so is every measured figure, so such a
top must take release 1.2's Liberty, LEF, netlist and SPEF, together with
its GDS and hand-off SDC.

Release 1.0 (708f83e) is 223.560 x 114.480 um, with its pins where the pin
placer put them, and its Liberty views were written by
``write_timing_model`` alone and read 10 to 60 ps optimistic at the ports.
A top planned on release 1.0 must take the outline and pins that releases
1.1 and 1.2 share, and release 1.2's views.

Views
-----

``make views`` writes the views under ``build/fcs/views/``, and ``make
views-check`` reads them back.

=================== ================================================ ==============================
view                file                                             made by
=================== ================================================ ==============================
layout              ``fcs.gds``                                      the GDS step, from the final DEF
abstract            ``fcs.lef``                                      ``write_abstract_lef``
timing, SS and FF   ``fcs_slow.lib``, ``fcs_fast.lib`` (late)        ``flow/views.tcl``, func mode
timing, SS and FF   ``fcs_slow_early.lib``, ``fcs_fast_early.lib``   ``flow/views.tcl``, func mode
netlist             ``fcs.v``                                        the final stage
parasitics          ``fcs.spef``                                     OpenRCX on the final database
constraints, func   ``fcs_func_slow.sdc``, ``fcs_func_fast.sdc``     ``flow/handoff_sdc.tcl``
constraints, shift  ``fcs_shift_slow.sdc``, ``fcs_shift_fast.sdc``   ``flow/handoff_sdc.tcl``
slice placement     ``flow/slices.tcl``                              this repository
=================== ================================================ ==============================

- The Liberty views hold func-mode arcs only. The scan ports, ``scan_en``
  and ``test_mode`` have no arcs, and shift mode must be timed from the
  netlist and SPEF.
- The supplies are ``pg_pin`` groups in the Liberty.
- The GDS holds its own copies of the ASAP7 standard cells of the kit's
  220121a release, so a chip GDS that holds the same cells must use that
  release. The six SRAMs are empty cells, because the kit has no layout for
  ``fakeram_256x128``. The bit-slice fences are placement data and are not
  streamed.

Timing views
~~~~~~~~~~~~

Each corner has two Liberty files with the same pins and input arcs. The
late file gives every output its latest delay from the clock pin and the
early file its earliest, so a top must read the late file as its max
library and the early file as its min library (``read_liberty -max`` and
``-min`` in OpenSTA, or the late and early library sets of other tools).
Read alone, the late file is right for setup and optimistic for hold at the
outputs.

``write_timing_model`` gives the pins, their capacitances and the output
slews, but its delays leave out several parts of the block's own timing.
``flow/views.tcl`` therefore measures every arc again in the block, with
``final.spef`` and the SDC, and writes the measured values into the model:

- Derates. The model writer ignores ``set_timing_derate``, so the 5% on
  every cell and net (10% on the SRAMs) was lost. Every arc is now measured
  with the derates, late for setup arcs and late outputs, early for hold
  arcs and early outputs. A top that derates the block's arcs again counts
  the 5% twice on the outputs, which is pessimistic. Input arcs are checks,
  which ``set_timing_derate`` does not scale, so the derates could not be
  left to the top.
- Output delays for hold. A Liberty arc has one delay for setup and hold.
  The model writer takes the latest path, and the earliest path to the same
  output can be several hundred ps shorter (``hrdata``), so the single file
  was optimistic for hold. The early file carries the earliest delays.
- Port drivers. The SDC's ``set_driving_cell`` is kept out of the model,
  since the model writer would count the clock port's driver into every arc.
  The arcs are measured with the ``BUFx2_ASAP7_75t_R`` drivers in place, for
  their slews, and the drivers' own delays are taken off, so the top adds
  its own.
- Driver margin. A top drives each pin into the lumped capacitance of the
  Liberty, where the block's driver sees the port net. On the release 1.0
  layout this made data pins up to 3.9 ps faster and the clock pin up to 1.9 ps
  slower at the top than in the block, in favour of input setup and output
  hold. Every setup arc is raised and every early output delay lowered by
  8 ps to cover it.
- Clock uncertainty is left to the top, except on ``pix_rst_n``. Its path is
  bounded by ``set_max_delay -ignore_clock_latency``, so its arc holds no
  clock latency and carries the 27 ps of ``pix_clk`` in case the top leaves
  the uncertainty off such a path.
- Clock reference. The budgets count from a register near the mean clock
  arrival, which no Liberty arc can carry. The top must balance its port
  registers to the mean arrival in the table under Clocks.

The read-back times the block itself from ``fcs.v`` and ``fcs.spef`` with
the hand-off SDC of each mode, one corner a session, and the Liberty files
around one instance with the port and clock commands of the func-mode
hand-off SDC. It prints both slacks for every port and corner, and fails where
the Liberty reads more than 2 ps better than the block in setup or hold. On
the release 1.2 layout no port's Liberty reads more than 0.7 ps better than
the block, and the closest are input holds at SS. The figures of the views'
derivation are in ``runs/views_readback.rst``.

Hand-off SDC
~~~~~~~~~~~~

The constraints of ``constraints/`` count every port budget from the mean
clock arrival at the block's registers. They find that arrival when they
are read, with a script of the sign-off tool's installation, and use the
register nearest to it as the ``-reference_pin`` of each port delay. An
integrator without that tool cannot read them, and read with a top's
netlist they would take the mean over the top's registers.

The hand-off SDC is written out with numbers instead, one file for each
mode and corner. ``flow/handoff_sdc.tcl`` reads the committed SDC with the
script on the final database and SPEF, one corner a session as sign-off
does, and notes the register that the script picks for each clock. Every
port delay then becomes a plain number from the ideal clock edge at the
block's clock pin, ahead of the port driver that the file sets:

- an input delay is the budget plus the clock arrival at that register,
- an output delay is the budget less that arrival,
- ``-max`` takes the late arrival and ``-min`` the early one, which is how
  OpenSTA counts a reference pin, with no pessimism removal.

The rest of the file is the committed SDC, with the clocks propagated and
the script's ``source`` line removed. Its header names the reference
registers and their arrivals. A single file cannot serve both corners,
because the arrival differs by 62 to 105 ps between SS and FF, and between
early and late by 38 to 46 ps at SS. We wrote no reference pins into the
file either, since a top that reads the Liberty views has no inner pins to
name.

=========== ====== =================================================== ======== ========
clock       corner reference register                                    early    late
=========== ====== =================================================== ======== ========
``pix_clk`` SS     ``u_regs.u_pixel.bank_q[526]``                      230.0 ps 275.6 ps
``hclk``    SS     ``u_regs.error_first_q``                            191.9 ps 229.9 ps
``pix_clk`` FF     ``u_regs.u_pixel.bank_q[492]``                      144.2 ps 170.3 ps
``hclk``    FF     ``u_regs.var_floor_q[7]``                           129.4 ps 152.0 ps
=========== ====== =================================================== ======== ========

The registers and arrivals above come from ``flow/handoff_sdc.tcl`` on the
release 1.2 build. They are the same registers that sign-off picked in its
release run, in both modes, and both modes share them. With the pixel input
budget of 355 ps, for example, ``fcs_func_slow.sdc`` sets an input delay of
630.647 ps for ``-max`` and 229.976 ps for ``-min``.

A top applies the files in one of two ways:

- To time the block itself, read the kit's libraries of one corner,
  ``fcs.v`` and ``fcs.spef``, then the file of that corner and mode, one
  corner a session. On the release layout this gave every port the slack
  that the committed SDC with the script gives, within 0.001 ps.
- A top that reads the Liberty views gets the block's checks from their
  arcs, which are measured from the clock pin, and applies none of the port
  delays to the instance, whose pins are no ports of the top. It takes the
  clocks, uncertainties and the mode's case analysis (``scan_en`` and
  ``test_mode``) from the file, and balances its own port registers to the
  mean arrival under Clocks. The port delays remain the block's budgets at
  its pins, for the top's own planning. The read-back loads the port and
  clock commands of the func files onto a wrapper around one instance to
  check the views against the block.

The kit's ICG cells pass the clock to ``GCLK`` only ``when`` ``ENA`` or
``SE`` is high, and OpenSTA then passes no rising edge through a gate whose
``SE`` is held high, as ``scan_en`` is in shift mode. Every gated register
is then untimed. Sign-off reads that arc without the condition, and the
generator and the read-back read run-time copies of the sequential
libraries without it. An integrator who times shift mode in OpenSTA must do
the same. There is no file for TT, as there is no TT Liberty view.

Pin plan
--------

The die is 223.992 x 114.480 um, fixed at the RTL freeze, with its origin at
the lower left corner and the core 2.16 um inside it. Every signal pin is
placed from ``flow/pin_plan.csv`` and fixed. A group's pins follow its order
from the first pin at a constant pitch, ``NAME[A:B]`` standing for bits A
to B in that order.

=============== ===== ===== ======================= ========== ===================================================
group           edge  layer first pin (centre)      pitch (um) order
=============== ===== ===== ======================= ========== ===================================================
pixel input     west  M4    ``in_valid``, y 84.012  -0.960     ``in_valid``, ``in_ready``, ``in_sof``,
                                                               ``in_eol``, ``in_edge[0:1]``, ``in_raw[0:11]``,
                                                               ``in_y[0:11]``, ``in_cb[0:11]``, ``in_cr[0:11]``
pixel output    east  M4    ``out_valid``, y 98.028 -0.960     ``out_valid``, ``out_ready``, ``out_sof``,
                                                               ``out_eol``, ``out_edge[0:1]``, ``out_y[0:11]``,
                                                               ``out_cb[0:11]``, ``out_cr[0:11]``
AHB-Lite        north M5    ``hresetn``, x 4.044    +0.960     ``hresetn``, ``hsel``, ``hready``,
                                                               ``htrans[0:1]``, ``hwrite``, ``hsize[0:2]``,
                                                               ``haddr[0:7]``, ``hwdata[0:31]``,
                                                               ``hrdata[0:31]``, ``hreadyout``, ``hresp``, ``irq``
clocks and test south M5    ``pix_clk``, x 150.012  +0.960     ``pix_clk``, ``hclk``, ``pix_rst_n``,
                                                               ``test_mode``, ``scan_en``, ``scan_in[0:15]``,
                                                               ``scan_out[0:15]``
=============== ===== ===== ======================= ========== ===================================================

Pins on the west and east edges are 0.084 x 0.024 um on M4, and those on
the north and south edges 0.024 x 0.084 um on M5. Each is centred 0.042 um
inside its edge, so it touches the die boundary (x 0.042 and 223.950 um,
y 0.042 and 114.438 um).

We derived the plan from the data flow:

- The pixel input enters on the west edge, where the input stage sits in
  the input strip. The 54 pins run south from y 84.012 to 33.132 um, with
  ``in_valid`` and ``in_ready`` first and then the fields in bit order, so
  the handshake is shortest and the bits of each field stay together.
- The pixel output leaves on the east edge beside the output unit. The 42
  pins run south from y 98.028 to 58.668 um, with ``out_valid`` and
  ``out_ready`` first. In release 1.2 the output registers sit near the
  north-east corner, at y 88.6 to 106.1 um in the final DEF, so they face
  the north end of the pin band and reach above it.
- AHB-Lite, ``hresetn`` and ``irq`` take the north edge over the register
  block, which sits in the strip north of the SRAM row at its west end.
  The 84 pins span x 4.044 to 83.724 um. In release 1.2 the register
  block's cells lie at x about 2 to 103 um in the final DEF, and its
  ``hclk`` registers at x about 2 to 74 um.
- The clocks, ``pix_rst_n``, ``test_mode``, ``scan_en`` and the scan ports
  take the south edge east of the SRAM row, which ends at x 136.48 um plus
  its 1 um halo. The 37 pins span x 150.012 to 184.572 um, and the clock
  trees are rooted at the ``pix_clk`` and ``hclk`` pins at their west end.

The M4 tracks run at a pitch of 0.048 um from an offset of 0.012 um, and
M5 the same, so every first pin lies on a track and the pitch of 0.960 um
is 20 tracks. The read-back checks every LEF pin against the plan, within
1 nm in its centre and size and on its layer, and fails on a pin that is
off its place or missing from either side. The LEF of release 1.0 was
placed before the plan and fails this check. The LEF of release 1.2 passes,
with all 217 signal pins at their places.

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline, so nothing of the top may be routed across the block. M8 and
M9 carry the block's own power mesh.

Clocks
------

=========== ====== ============= ============= ================= ================
clock       edge   period, func  period, shift setup uncertainty hold uncertainty
=========== ====== ============= ============= ================= ================
``pix_clk`` south  889 ps        10 ns         27 ps             10 ps
``hclk``    south  2.5 ns        10 ns         75 ps             10 ps
=========== ====== ============= ============= ================= ================

In func mode both clocks run at all times at their rated periods of 889 ps
and 2.5 ns, and in shift mode both run at 10 ns. The status crossings and
the minimum reset lengths rely on these periods, and a fabric reset waits
until the pixel side shows that it is not copying, which a stopped
``pix_clk`` can prevent. Other periods and stopped clocks are therefore
outside the specification.

The two clocks are asynchronous. Every crossing between them is inside the
register block, through two-flop synchronizers and settings that are held
while a request is in flight, so the top needs no timed path between the
clocks.

The port budgets count from the mean clock arrival at the block's
registers, so the top must balance its own registers at the ports to that
arrival. The Liberty gives only the spread of the insertion delay behind each
clock pin, from the pin, without the port driver.

=========== ====== ========================= ====================================
clock       corner insertion delay, Liberty  mean arrival at registers, sign-off
=========== ====== ========================= ====================================
``pix_clk`` SS     191 to 288 ps             253 ps
``pix_clk`` TT     no view                   191 ps
``pix_clk`` FF     118 to 181 ps             157 ps
``hclk``    SS     172 to 233 ps             211 ps
``hclk``    TT     no view                   166 ps
``hclk``    FF     117 to 157 ps             141 ps
=========== ====== ========================= ====================================

The insertion delays are the clock-tree arcs of the Liberty views that
``flow/views.tcl`` wrote from the release layout: the earliest arrival of
the rising edge with the early derate to the latest with the late derate,
over the registers of the clock. The mean arrivals come from the release
run, with the ``BUFx2_ASAP7_75t_R`` port driver and the 5% derates. In that
run the registers at the ports sit within 34.9 ps of the mean for
``pix_clk`` and 13.0 ps for ``hclk`` at SS, against limits of 44.45 ps
and 125 ps. The flow's latency report of the same build, which reads every
clock pin with the clock gates and their subtrees, gives 199 to 299 ps for
``pix_clk`` and 179 to 244 ps for ``hclk`` at SS.

Port budgets
------------

Every input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loaded with 5 fF. A budget is the time that the outside of the block
takes, counted from the mean clock arrival above. The minimum delays are 0,
so an input may change from the mean clock arrival on, and an output holds
its value until that arrival.

========= ======== ============ ====== ===========================================================
direction clock    func         shift  ports
========= ======== ============ ====== ===========================================================
in        pix_clk  355 ps       3 ns   ``in_valid``, ``in_raw``, ``in_y``, ``in_cb``, ``in_cr``,
                                       ``in_sof``, ``in_eol``, ``in_edge``
out       pix_clk  440 ps       3 ns   ``in_ready``
in        pix_clk  440 ps       3 ns   ``out_ready``
out       pix_clk  440 ps       3 ns   ``out_valid``, ``out_y``, ``out_cb``, ``out_cr``,
                                       ``out_sof``, ``out_eol``, ``out_edge``
in        hclk     1.1 ns       3 ns   ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
                                       ``hsize``, ``hwdata``, ``hready``
out       hclk     1.1 ns       3 ns   ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
in        pix_clk  267 ps       3 ns   ``scan_in[0]`` to ``scan_in[13]``
out       pix_clk  267 ps       3 ns   ``scan_out[0]`` to ``scan_out[13]``
in        hclk     267 ps       3 ns   ``scan_in[14]``, ``scan_in[15]``
out       hclk     267 ps       3 ns   ``scan_out[14]``, ``scan_out[15]``
in        pix_clk  held at 0    3 ns   ``scan_en``, ``test_mode``
in        none     889 ps, max  3 ns   ``pix_rst_n``
========= ======== ============ ====== ===========================================================

In shift mode every port gets 30% of the 10 ns period on the clock of its
interface. ``pix_rst_n`` is asserted without a clock, and in func mode only
its path to the reset synchronizer is bounded, by one pixel period with no
hold check. In shift mode ``pix_rst_n``, ``scan_en`` and ``test_mode`` are
timed on ``pix_clk``. ``hreadyout`` and ``hresp`` leave registers and
``hrdata`` is selected by the registered address, so no bus input reaches a
bus output through logic.

Resets
------

``pix_rst_n`` resets the pixel domain. It is asserted at once and released
through a two-stage synchronizer on ``pix_clk``. ``hresetn`` resets the
fabric side and is used as a synchronous reset, since AHB-Lite releases it
synchronously to ``hclk``. It has the AHB input budget. The first address
phase after ``hresetn`` rises is taken.

Each reset must be held low for at least 7 cycles of the slower clock in
func mode (17.5 ns) and 11 in shift mode (110 ns).

- A pixel reset alone clears the pipeline, the line-buffer state, the
  counters and the pixel side's settings bank. Frames in flight are lost,
  and ``in_ready`` and ``out_valid`` fall at once. After the release the
  pixel side asks for the settings again, PENDING reads 1 and setting writes
  get ERROR until the copy is done, and ``in_ready`` stays low until then.
  A frame that ended just before the reset may go uncounted in FRAME_COUNT,
  as the specification (Registers) states.
- A fabric reset alone clears STATUS (BUSY aside), IRQ_ENABLE, IRQ_STATUS and the AHB
  state at the first ``hclk`` edge. The settings take their reset values once
  the pixel side has confirmed that it is not copying them. The pixel stream
  is not disturbed, because the pixel side runs on its own copy of the
  settings. The ``hclk`` registers then hold reset values, so software
  writes the settings again before its next COMMIT.

Power grid and IR drop
----------------------

The supply pins are vertical M9 straps across the core, 1.6 um wide at a
pitch of 10.8 um for each net: 20 for ``VDD`` (x = 6.96 um + n x 10.8 um)
and 21 for ``VSS`` (x = 3.36 um + n x 10.8 um). Inside, the grid runs from the
M1 and M2 rails through vertical M5 straps, horizontal M6 straps that join M5
to M7, vertical M7 straps and an M8 and M9 mesh. M5 straps over each SRAM
take its M4 supply bars up.

The grid is joined from above M9. The top feeds every M9 strap through V9
from its own pad-layer straps or bumps, and draws no M8 or M9 over the
block, which the abstract obstructs.

The specification allows a static drop of 3% per rail, with each SRAM taken
at 3 mW, which is what its Liberty gives with its clock running (1.345 pJ
per edge at 1.125 GHz). The SRAM clocks are behind no clock gate, so this
holds in every workload. Since the drops of the two levels add, the 3% is
shared between the block and the top.

==== ========================= =============================
rail block's drop (release)    left for the top of the 3%
==== ========================= =============================
VDD  0.97% (6.79 mV)           2.03%
VSS  1.29% (9.05 mV)           1.71%
==== ========================= =============================

The drops come from the release run. The worst VDD drop is at the
repair buffer ``place11523``, just north of the SRAM row (x 104.7 um,
y 87.2 um). The worst VSS drop is at the clock-tree leaf
``clkbuf_leaf_41_pix_clk``, just east of the SRAM row (x 138.1 um,
y 52.9 um). Release 1.0 had a VDD drop of 1.98% at ``u_frame.toggle_q``
(x 52.9 um, y 87.2 um). The block's figures take every M9 strap as an ideal
supply along its whole length, so a top that feeds the straps at a few
points adds more drop on M9 itself.

Power
-----

In the testbench's sustained workload (one pixel per cycle for 24.3 us),
the release run gives 60.1 mW at TT for one instance, so about 120 mW
for the two. Activity comes from a simulation without cell delays, so
glitch power is left out.

===================== ==========
part                  power (mW)
===================== ==========
SRAMs (six)           19.1
clock tree            7.3
registers             17.3
other logic           16.4
total                 60.1
===================== ==========

Leakage is 0.9 mW of the total at TT.

Scan and test mode
------------------

Every flop but the reset synchronizer's is on one of 16 chains. The SRAMs
are off the chains. ``scan_en`` high shifts every chain by one bit at each
clock edge, and also enables every clock gate. ``test_mode`` high bypasses
the pixel reset synchronizer, so that ``pix_rst_n`` acts on the pixel domain
directly. Both must be held low in functional operation, and ``scan_out`` is
low while ``scan_en`` is low.

The scan flops (``SDFHx1``) have an inverting output, so a chain of odd
length delivers its data inverted at ``scan_out``. The chains are stitched
by location after placement, so their lengths can change with each layout.

======== ================ ========================================= ================
clock    flops (1.2)      chains                                    data at scan_out
======== ================ ========================================= ================
pix_clk  636              0, 1, 3, 5, 7, 8, 10, 12                  as shifted in
pix_clk  637              2, 4, 6, 9, 11, 13                        inverted
hclk     290              14, 15                                    as shifted in
======== ================ ========================================= ================

The shift simulation of the final netlist of the release layout passes on
all 16 chains. No test patterns are made, and capture with ``test_mode`` high
is not timed as a mode of its own.

Two instances in the ISP
------------------------

The two instances are the same macro, each with its own clocks, resets, AHB
slave and ``irq``. They share nothing, and both read the same ID register,
so software tells them apart by their base addresses. Each instance keeps
demosaic on its west edge and the tone stage to its east, so it may be
placed as R0 or MX (north and south edges swapped), but not mirrored about
its vertical axis. The line buffer is inside each instance, and its six
SRAMs count in that instance's power and IR figures.

Slice placement script
----------------------

``flow/slices.tcl`` places the window, operand, detector operand and
replacement datapath registers in bit-slice columns in line with the SRAM
data pins. The replace unit has one column for each of its four pipeline
stages, each centred where the first, free global placement put that
stage's registers. The script finds the registers by name and the SRAMs by
master, so it runs on any database of the block. Its procedures are called in order in ``flow/place.tcl``, between the
first and second global placement passes:

- ``slices::create`` makes one exclusive fence per group, with each box taken
  from the SRAM pin positions, and returns the table that
  ``slices::report`` prints,
- ``slices::gather`` moves the fenced registers into their boxes in their
  placed order,
- ``slices::evict`` moves other cells out of the boxes,
- ``slices::check``, after routing, returns the number of fenced registers
  outside their box.

On the release layout the seven fences hold these registers, and the
floorplan check finds every one inside its fence on the final database:

=================== =========
slice group         registers
=================== =========
``window``          1,056
``operand``         816
``detector``        240
``replace_operand`` 600
``replace_tap``     376
``replace_select``  196
``replace_result``  241
=================== =========

To run the script again, rebuild placement with ``make place``, which
starts from the scan database (``build/fcs/4_scan.odb``), or source it in
an OpenROAD session that holds a placed database and call the procedures
above before a global placement with ``-skip_initial_place``. The database
must be placed, because the replace columns are centred on their
registers' placed positions. The floorplan check in ``make signoff`` runs
``slices::check`` on the final database.

Sign-off, and estimates
-----------------------

The sign-off of the release 1.2 run ended SIGNOFF PASS with an empty
pending list, and our own checks passed (``runs/release_1_2.rst``). In func
mode the worst setup slack is +2.9 ps at SS, +165 ps at TT and +219 ps at
FF. In both modes the worst hold slack is +15.1 ps at SS, +9.2 ps at TT
and +4.5 ps at FF. The FF hold figure leaves a top little room for clock
skew of its own at the block's ports.

Every figure that rests on the SRAM's typical-only Liberty is an estimate:

- the power of the workload and of the SRAMs, and the IR drop,
- the timing of every path into and out of an SRAM at SS and FF, which uses
  the typical view with a 10% derate,
- the Liberty views of the block, where such paths reach a port.

The SRAM layout is not in the GDS, so DRC and LVS cover the block without the
inside of the SRAMs. The IR figures assume ideal supplies on the M9 straps,
and the read-back of the views compares them with each other and with the
block's own timing, not with a chip.
