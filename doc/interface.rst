fcs interface
=============

This note gives what is seen at the ports and registers of ``fcs``, fully
enough to verify the block from. The arithmetic behind the output values is in
the specification (fcs: false-color and moire suppression, section Arithmetic), and the reference
model in ``model/`` computes them.

Pixel input
-----------

- A pixel is accepted at a rising edge of ``pix_clk`` where ``in_valid`` and
  ``in_ready`` are both high. ``in_ready`` leaves a register, so it never depends
  on ``in_valid`` in the same cycle. The source may raise or drop ``in_valid`` in
  any cycle.
- ``in_sof`` on an accepted pixel starts a frame, and that pixel is column 0 of
  line 0. Lines are counted by ``STRIPE_WIDTH`` alone. ``in_eol`` is only checked.
- ``in_edge`` is sampled on column 0 of every line and is ignored on the other
  columns.
- With full-rate input and no output stall, ``in_ready`` stays high across line
  and frame ends, so back-to-back frames run at one pixel per cycle.

``in_ready`` is low:

- while ``pix_rst_n`` is asserted, and after its release until the pixel domain
  has copied the settings,
- while ``CTRL.ENABLE`` is clear in the pixel domain, and while a commit that
  clears it is armed and no frame is open (specification, section Commit),
- while the output is stalled and the skid buffer is full,
- while a phantom flush line or the padding of a partial line runs, whatever
  pixel is offered,
- at a ``sof`` that waits for the owed flush lines to run at the old width (the
  new frame has another STRIPE_WIDTH).

Pixel output
------------

- An output pixel is taken where ``out_valid`` and ``out_ready`` are both high.
  While ``out_valid`` is high and ``out_ready`` low, all outputs hold.
- ``out_valid`` and all outputs leave registers. ``out_ready`` is registered at
  the east edge, so the output stops one cycle after ``out_ready`` falls at the
  latest, and the pixels already in flight wait in the skid buffer.
- Each frame gives exactly one output line for each of its complete input
  lines, ``STRIPE_WIDTH`` pixels each, in raster order. ``out_sof`` is high on
  row 0, column 0, ``out_eol`` on the last column of every line, and
  ``out_edge`` carries the ``in_edge`` of the input line with the same row.
- Output (r, c) is produced after input (r+2, c+2) has been accepted, or after
  the flush that replaces it. The latency from the input register to the output
  register is at most two input line periods plus 36 cycles.

Frame rules as seen at the ports
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - outcome
   * - ``sof`` after exactly FRAME_HEIGHT lines
     - normal frame end; the next frame carries the flush
   * - input pauses with flush lines owed
     - phantom flush lines run; output continues
   * - ``sof`` during a phantom flush line
     - ``in_ready`` low until that line ends; the new frame carries any flush
       line still owed
   * - ``sof`` with another STRIPE_WIDTH
     - ``in_ready`` low until every owed flush line has run at the old width;
       then the new width applies
   * - ``sof`` after L < FRAME_HEIGHT lines
     - frame ends with L output lines; EARLY_SOF set
   * - ``sof`` in mid-line
     - ``in_ready`` low while the partial line is padded; the partial line
       gives no output line; EARLY_SOF set
   * - pixel after FRAME_HEIGHT lines, or before the first ``sof``
     - accepted and dropped; EXTRA_LINE set
   * - ``in_eol`` on the wrong column, or missing
     - EOL_MISMATCH set; nothing else changes
   * - a stall at any point of a line end
     - output values and order unchanged; trailing and phantom shifts wait for
       the pipeline to advance

The output values of every case follow the specification's formula for the
operands, with the padded partial line of an early ``sof`` as its one exception.
Whether a trailing shift or a flush line is carried by the next input or made
as a phantom never changes an output value.

AHB-Lite slave
--------------

- A transfer is taken where ``hsel``, ``hready`` and ``htrans[1]`` are high in
  the address phase. Zero wait states: an OKAY transfer completes in its first
  data-phase cycle.
- ERROR is the two-cycle response: ``hreadyout`` low with ``hresp`` high, then
  ``hreadyout`` high with ``hresp`` high. A transfer that gets ERROR changes
  nothing.
- ERROR is given for ``hsize`` other than 3'b010, ``haddr[1:0]`` not 0, an
  unmapped word, and the writes that a commit refuses (Requests that meet).
- IDLE and BUSY transfers get OKAY and do nothing.
- ``hreadyout`` and ``hresp`` leave registers, and ``hrdata`` is selected from
  registers by the registered address. No bus input therefore reaches a bus
  output through logic in ``func``, and the response changes only at ``hclk``
  edges.
- From the first ``hclk`` edge at which ``hresetn`` is low, the response is
  OKAY (``hreadyout`` high, ``hresp`` low). This holds also where the reset
  cuts an ERROR short, and the response stays OKAY until the first transfer
  after the reset. The first address phase after ``hresetn`` rises is taken.

The register map, fields, reset values and write rules are in the
specification, section Registers.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write to a setting while PENDING
     - ERROR; the setting keeps its value
   * - write to COMMIT while PENDING, with bit 0 set or clear
     - ERROR; the pending commit goes on unchanged
   * - write to a setting or to COMMIT in the cycle after a write to COMMIT
       with bit 0 set (address phase meets its data phase)
     - ERROR; the COMMIT is taken
   * - write to COMMIT with bit 0 clear while PENDING is low
     - OKAY and nothing changes; a setting write that meets its data phase is
       taken
   * - COMMIT write that meets an accepted ``sof``
     - the frame keeps the old settings or takes the new ones as a whole set,
       by the edge count in the specification, section Commit
   * - pixel reset during a commit
     - the pixel side starts over: after its reset it asks for the settings,
       PENDING stays high, and it copies the hclk registers once they are
       frozen; PENDING then falls
   * - fabric reset during a commit not yet started by the pixel side
     - the commit is cancelled; the settings take their reset values once the
       pixel side confirms it is not copying; PENDING falls
   * - fabric reset during a commit that the pixel side has started
     - the commit completes with the committed values; then the settings take
       their reset values
   * - AHB access in the first cycle after hresetn rises
     - taken normally
   * - ``sof`` during a phantom flush line
     - see Frame rules
   * - change of STRIPE_WIDTH between frames
     - see Frame rules
   * - stall at a line end
     - see Frame rules
   * - read in the cycle after a write to the same register (address phase
       meets its data phase)
     - the read returns the value that the write stored
   * - COMMIT write that meets a pixel reset
     - order free: the COMMIT is either refused (ERROR), or taken and served by
       the copy that follows the reset, which copies the newest settings;
       PENDING falls after that copy
   * - DIR_GAIN past NUM_DIRECTIONS written while PENDING
     - ERROR, like every setting
   * - STATUS write 1 to clear in the same cycle as a new event of that bit
     - the new event wins: the bit stays set
   * - IRQ_STATUS write 1 to clear with a new event
     - the new event wins: the bit stays set

Alpha override
--------------

Revision 0x11 adds ALPHA_OVERRIDE at 0x28 (in revision 0x10, release 1.1, the
word is unmapped and gets ERROR). It is a setting like CTRL, and the pixel
domain takes it in the same copy and for the same frames as the CURVE and
``CTRL.BYPASS`` values. After a fabric reset alone the register reads 0 while
frames keep the override of the last copy, and after a pixel reset alone the
pixel domain copies the register's value again (Resets).

========================================== ==================================================
settings of the output pixel's frame       alpha of the blend
========================================== ==================================================
``CTRL.BYPASS`` set                        0, whatever ALPHA_OVERRIDE holds
BYPASS clear, ALPHA_OVERRIDE.ENABLE set    ALPHA_OVERRIDE.ALPHA (0 to 32)
BYPASS clear, ALPHA_OVERRIDE.ENABLE clear  the curve's alpha
========================================== ==================================================

- ALPHA 0 gives ``out = orig`` and ALPHA 32 gives ``out = new``, the selected
  replacement (median or low-pass by ``CTRL.MODE``). The blend formula,
  rounding and saturation are unchanged, and ``out_y``, throughput and latency
  do not depend on the override.
- With ALPHA_OVERRIDE.ENABLE clear in the settings of the output pixel's
  frame, every pixel output equals that of revision 0x10 for the same input and
  settings. At the AHB port only ID and the word 0x28 differ.

Resets
------

- ``pix_rst_n`` is asserted asynchronously and released through a two-stage
  synchronizer. While it is asserted, and until the first settings copy after
  it, ``in_ready`` and ``out_valid`` are low. Frames in flight are lost. The
  register block is not reset by it. The copy after a pixel reset takes the
  ``hclk`` registers as they stand, so settings written since the last COMMIT
  take effect without one.
- ``hresetn`` is synchronous to ``hclk``. It resets STATUS, IRQ_ENABLE,
  IRQ_STATUS and the AHB state at the first ``hclk`` edge. The settings take
  their reset values as described above. The pixel stream is not disturbed:
  the pixel side runs on its own copy of the settings.
- Each reset must be held low for at least 7 cycles of the slower clock in
  ``func`` (17.5 ns) and 11 in ``shift`` (110 ns).

Two parts of the reset logic cannot be seen at the ports, so the testbench
has no test for them. The pixel side's armed level (``u_regs.u_pixel.armed_q``)
is computed only from registers that the first edge of a pixel reset clears,
and the reset synchronizer holds the reset for at least two edges, so the level
is low from the second edge whether it has a reset or not. After a fabric
reset, PENDING reads 1 and setting and COMMIT writes get ERROR while the hold
waits for ``copying`` to return low. A reset of the minimum length outlasts
that wait, so the hold ends at the first edge with ``hresetn`` high and never
refuses a transfer by itself.

Test ports
----------

``scan_en`` and ``test_mode`` must be held low in functional operation.
``scan_out`` is low while ``scan_en`` is low.
