fcs: false-color and moire suppression
======================================

The design
----------

``fcs`` is the false-color and moire suppression unit of the ISP, one instance
per camera pipe, hardened as one flat ASAP7 macro. It takes a 48-bit pixel
stream from demosaic at one pixel per cycle of ``pix_clk`` (1.125 GHz), finds
pixels whose chroma is aliased, replaces their Cb and Cr by a filtered value
blended in by a confidence, and passes a 36-bit stream to the tone stage. Y
leaves delayed and unchanged. The settings are written over AHB-Lite on the
fabric clock ``hclk`` (400 MHz), which is asynchronous to ``pix_clk``.

The block works on a vertical stripe of ``STRIPE_WIDTH`` pixels (even, 8 to
1,024) and ``FRAME_HEIGHT`` lines (5 to 8,191). For every pixel it builds a 5x5
window from a four-line buffer of six ``fakeram_256x128`` macros, and from it:

- one aliasing detector per direction (``NUM_DIRECTIONS``, 2 to 8, default 2,
  the count nearest 50,000 cells at the first synthesis),
- a windowed high-frequency chroma measure,
- a confidence, mapped through a 16-point curve to an alpha of 0 to 32,
- a replacement value, either a 5-tap median along the direction of the lowest
  Y gradient or a separable 1-4-6-4-1 low-pass,
- the blend of the replacement with the original chroma.

All arithmetic is integer. Where a formula rounds, it rounds half up, written
``(v + 2^(n-1)) >>> n`` with an arithmetic shift. The plain shifts of ``var_d``,
``chroma`` and ``level`` truncate. The output is bit-exact to the reference
model in ``model/``.

Ports
-----

============== ===== ====== ==================================================
port           dir   bits   function
============== ===== ====== ==================================================
``pix_clk``    in    1      pixel clock
``pix_rst_n``  in    1      pixel-domain reset, asserted low, asynchronous
``in_valid``   in    1      input pixel valid
``in_ready``   out   1      input pixel accepted when both are high
``in_raw``     in    12     raw Bayer sample, unsigned
``in_y``       in    12     Y, unsigned
``in_cb``      in    12     Cb, two's complement
``in_cr``      in    12     Cr, two's complement
``in_sof``     in    1      first pixel of a frame
``in_eol``     in    1      last pixel of a line
``in_edge``    in    2      stripe-edge flags, sampled at a line's first pixel
``out_valid``  out   1      output pixel valid
``out_ready``  in    1      output pixel taken when both are high
``out_y``      out   12     Y of the centre pixel, unchanged
``out_cb``     out   12     corrected Cb
``out_cr``     out   12     corrected Cr
``out_sof``    out   1      first pixel of an output frame
``out_eol``    out   1      last pixel of an output line
``out_edge``   out   2      ``in_edge`` of the input line with the same row
``hclk``       in    1      fabric clock
``hresetn``    in    1      fabric reset, asserted low, synchronous to ``hclk``
``hsel``       in    1      AHB-Lite slave select
``haddr``      in    8      byte address
``htrans``     in    2      transfer type
``hwrite``     in    1      write
``hsize``      in    3      transfer size; only 3'b010 (32 bits) is legal
``hwdata``     in    32     write data
``hready``     in    1      previous transfer complete
``hrdata``     out   32     read data
``hreadyout``  out   1      slave ready
``hresp``      out   1      1 for ERROR
``irq``        out   1      interrupt, active high, level
``scan_en``    in    1      scan shift enable
``test_mode``  in    1      bypasses the pixel reset synchronizer
``scan_in``    in    16     scan chain inputs
``scan_out``   out   16     scan chain outputs, forced low while ``scan_en`` is low
============== ===== ====== ==================================================

The pixel stream
----------------

A pixel is accepted at a rising edge of ``pix_clk`` where ``in_valid`` and
``in_ready`` are both high. A frame is a sequence of lines of ``STRIPE_WIDTH``
pixels that starts with a pixel carrying ``in_sof``. Pixels are counted by a
column counter and a row counter. The line structure follows ``STRIPE_WIDTH``
alone; ``in_eol`` is only checked.

An output pixel is taken where ``out_valid`` and ``out_ready`` are both high.
While ``out_valid`` is high and ``out_ready`` low, the output holds. Output pixels
leave in raster order, exactly ``STRIPE_WIDTH`` per line and one line for each
complete input line of the frame. ``out_sof`` marks row 0, column 0, and
``out_eol`` marks column ``STRIPE_WIDTH - 1``, both made from the output
counters. ``out_edge`` is the ``in_edge`` value sampled at column 0 of the input
line with the same row number; a line FIFO of four entries carries it.

We write ``W`` for the frame's ``STRIPE_WIDTH``, ``H`` for its ``FRAME_HEIGHT``,
``P = W/2`` for its number of column pairs, ``I[r][c]`` for input pixel (row
``r``, column ``c``) and ``O[r][c]`` for output pixel (r, c).

Line buffer
-----------

Word layout
~~~~~~~~~~~

The buffer holds four lines of a stripe. A word holds column pair ``k``
(columns ``2k`` and ``2k+1``) of four lines, 2 x 4 x 48 = 384 bits, so the buffer
is three macros wide and two deep, 512 words in all.

- A 48-bit pixel is ``{raw, y, cb, cr}``, with ``raw`` in bits 47:36.
- The word's eight pixels are numbered ``s = 2*l + h``, where ``l`` (0 to 3) is the
  line slot, 0 the oldest, and ``h`` (0, 1) the column in the pair.
- Macro column ``m`` (0 to 2) holds bits ``[16m+15:16m]`` of each of the eight
  pixels, pixel ``s`` at macro bits ``[16s+15:16s]``. A shift by one line at a
  write therefore stays inside each macro.
- Bank 0 holds pairs 0 to 255 and bank 1 pairs 256 to 511. The macro address is
  ``k[7:0]`` and the bank ``k[8]``. One bank is accessed in a cycle, all three
  macro columns together.

Schedule
~~~~~~~~

Let line ``r`` be the line being received. Each word of pair ``k`` holds lines
``r-4`` to ``r-1`` (slots 0 to 3) before the pair's write.

- When even column ``2k`` is accepted, the word of pair ``k+1`` is read. At the
  last pair (``k = P-1``) the read is of pair 0, the prefetch for the next line.
- When odd column ``2k+1`` is accepted, pair ``k`` is written with lines ``r-3``
  to ``r``: slots 1 to 3 of the read word move to slots 0 to 2, and the two
  accepted pixels go to slot 3.
- At full rate, reads and writes therefore alternate cycles, and a read and a
  write never meet in one cycle.
- A read is captured in the cycle after it is issued, into one of two read
  registers. A toggle picks the register, flips on every read (the prefetch
  included), and its value travels with the pair to the window load and to the
  write. Pair parity would fail for every width with ``P`` odd (10, 514, 1,022),
  where the prefetch of pair 0 lands on the register that still holds the last
  pair.
- An SRAM access is issued only in a cycle in which the input stage advances,
  under the same registered advance that drives the clock gates, so a stall
  never overwrites read data that the halted window still needs.

Flush lines and the padding of a partial line (below) read and write like
ordinary lines, with the newest stored line (slot 3) standing in for the pixels
that are not there.

Window and borders
------------------

The window holds five columns of five lines, 1,200 bits. Its newest column is
the accepted column ``c`` of line ``r`` (from the input register) with column
``c`` of lines ``r-4`` to ``r-1`` (from the read register). The window only
shifts. Border replication is done by multiplexers in front of the operand
registers, which hold the 5x5 operands ``X[i][j]``, ``i`` and ``j`` from -2 to 2,
of the output pixel being computed:

    ``X[i][j] = E[clamp(R + i, 0, L - 1)][clamp(C + j, 0, W - 1)]``

where (R, C) is the output pixel, ``L`` the number of complete lines of its
frame, and ``E`` the frame's input image. The one exception is the padded
partial line of an early ``sof`` (below). The multiplexers are driven by the
output row and column counters, so they clamp at the top and bottom at once for
any height from one line.

The Bayer phase of a position is ``phase(r, c) = CFA_PHASE ^ {r[0], c[0]}``
(two bits), with 0 for R, 1 for Gr, 2 for Gb and 3 for B. ``CFA_PHASE`` 0 is
RGGB, 1 GRBG, 2 GBRG and 3 BGGR. The phase of operand ``X[i][j]`` is that of its
nominal position ``(R + i, C + j)``, before clamping.

Line and frame ends
-------------------

Trailing shifts
~~~~~~~~~~~~~~~

Output (R, C) is computed on the shift that brings input column ``C + 2`` of
line ``R + 2`` into the window. The last two outputs of a line, ``C = W-2`` and
``W-1``, are computed on the two shifts that follow the line's last column.
These trailing shifts are the next line's first two pixels when the input runs
on, or phantom shifts when the input pauses: in a cycle in which the pipeline
advances, no pixel is accepted and a trailing shift is owed, a phantom shift is
made. Once a new line has started, no phantom shift is inserted. Neither kind
accesses the SRAM by itself. A shift that is neither trailing nor brings column
2 or later of a line makes no output.

Flush lines
~~~~~~~~~~~

A frame of ``L`` complete lines owes ``min(L, 2)`` flush lines after its last
line, which produce its last output rows: rows ``L-2`` and ``L-1``, or row 0
alone for ``L = 1``. The next frame's first lines carry them, the way the next
line's first pixels carry the trailing shifts, so back-to-back frames run at one
pixel per cycle: new row 0 reads the old lines ``L-4`` to ``L-1``, and new row 1
reads ``L-3`` to ``L-1`` and new row 0. Rows 0 and 1 of a frame make no output
of their own, so the carried flush fills them.

When the input pauses with flush lines owed, phantom flush lines run: ``W``
columns at the full rate of the pipeline, with SRAM reads and writes as for an
ordinary line and slot 3 of the read word as the new line. A phantom flush line
that has started always completes. A pixel with ``in_sof`` that arrives in the
middle of one waits (``in_ready`` low) until it ends, and its frame then carries
whatever flush line is still owed.

``in_ready`` leaves a register and cannot see ``in_sof``. At frame ends it is
low in two cases only:

- while a phantom flush line or the padding of a partial line (below) runs,
  whatever pixel is offered,
- at a ``sof`` whose frame has another ``STRIPE_WIDTH`` than the owed flush
  lines, which all run as phantom lines at the old width first.

Early sof
~~~~~~~~~

A ``sof`` after ``L`` complete lines, ``L < H``, ends the frame there and sets
``EARLY_SOF`` in STATUS. The frame's output is exactly its ``L`` complete lines.

A pixel with ``in_sof`` is always column 0 of line 0, so a ``sof`` that comes in
mid-line, after ``j`` pixels (1 to ``W-1``) of line ``L``, leaves a partial
line. The partial line is padded: ``in_ready`` is low while its remaining
``W - j`` columns run as in a phantom flush line, each taking slot 3, which is
line ``L-1``. With the output not stalled this takes exactly ``W - j`` cycles.
A partial line of a frame with no complete line (``L = 0``) is padded in the
same way and gives no output. The padded line makes no output row of its own and is not counted
in ``L``, but it stays in the line buffer, and an output row computed during it
takes it as row ``R + 2`` without clamping:

- ``E[L][c] = I[L][c]`` for ``c < j`` and ``E[L][c] = I[L-1][c]`` for ``c >= j``,
- output row ``L - 2`` (for ``L >= 2``) reads row ``L`` from ``E`` at ``i = +2``;
  every other operand of the frame is clamped to rows 0 to ``L - 1``.

A frame owes flush lines for the output rows that are still to be computed:

=============================== ===================== ======================
frame end                       flush lines owed      rows they compute
=============================== ===================== ======================
``L`` lines, ``L >= 2``         2                     ``L-2``, ``L-1``
``L`` lines, ``L = 1``          1                     0
partial line, ``L >= 2``        1                     ``L-1``
partial line, ``L = 1``         1                     0
``L = 0``                       0                     none
=============================== ===================== ======================

At most two flush lines are ever owed. When two frames owe them (a full frame,
then a ``sof`` after one line), they run in frame order. A frame with no
complete line gives no output, no FRAME_COUNT step and no FRAME_DONE.

In every case the source row of an operand is found at a fixed place: an output
row computed during the ``n``-th line since the frame's ``sof`` (padded and flush
lines included, from 0) finds source row ``s`` at window row ``n - s``, where 0
is the input line and 1 to 4 are slots 3 down to 0.

Pixels outside a frame
~~~~~~~~~~~~~~~~~~~~~~

A pixel that arrives when no frame is open (before the first ``sof``, or after
``H`` lines) is accepted and dropped, and sets ``EXTRA_LINE``. For the flush
logic a dropped pixel counts as a pause. An ``in_eol`` on any column but
``W - 1``, or a missing one there, sets ``EOL_MISMATCH`` and changes nothing else.
Only pixels of an open frame are checked.

Arithmetic
----------

The operands are the 25 pixels ``X[i][j]`` with fields ``raw`` (unsigned),
``y`` (unsigned), ``cb`` and ``cr`` (signed), all 12 bits.

Directions
~~~~~~~~~~

Each direction ``d`` has five taps ``t[d][k]``, ``k`` = 0 to 4, given as
(row, column) offsets. Ties in a choice go to the lowest ``d``.

=== ================= ============================================================
d   name              taps k = 0 .. 4
=== ================= ============================================================
0   horizontal        (0,-2) (0,-1) (0,0) (0,1) (0,2)
1   vertical          (-2,0) (-1,0) (0,0) (1,0) (2,0)
2   diagonal          (-2,-2) (-1,-1) (0,0) (1,1) (2,2)
3   anti-diagonal     (-2,2) (-1,1) (0,0) (1,-1) (2,-2)
4   near horizontal   (-1,-2) (0,-1) (0,0) (0,1) (1,2)
5   near vertical     (-2,-1) (-1,0) (0,0) (1,0) (2,1)
6   near vertical     (-2,1) (-1,0) (0,0) (1,0) (2,-1)
7   near horizontal   (1,-2) (0,-1) (0,0) (0,1) (-1,2)
=== ================= ============================================================

Detector, one per direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the taps of direction ``d``, with ``x_k`` the operand at ``t[d][k]``:

- colour difference ``e_k = x_k.raw - x_k.y`` (13 bits, signed),
- green sign ``g_k`` = +1 if the tap's phase is Gr, -1 if Gb, 0 otherwise,
- Y gradient ``grad_d = 2*|y_1 - y_3| + |y_0 - y_2| + |y_2 - y_4|`` (14 bits),
- green disparity ``disp_d = |sum_k g_k * e_k|`` (15 bits),
- colour-difference variance ``var_d = (5 * sum_k e_k^2 - (sum_k e_k)^2) >> 13``
  (the bracket is 0 to 419,225,625, so ``var_d`` is 16 bits), over the five
  taps of the direction whatever their Bayer phases (two for directions 0 to 3,
  three for 4 to 7),
- aliasing score ``score_d = min(65535, max(0, disp_d - DISPARITY_FLOOR) +
  max(0, var_d - VARIANCE_FLOOR))`` (16 bits).

Chroma measure
~~~~~~~~~~~~~~

For each of the nine positions ``(i, j)`` with ``|i|, |j| <= 1`` and each of Cb
and Cr, a Laplacian ``lap(i, j) = 4*X[i][j] - X[i-1][j] - X[i+1][j] - X[i][j-1]
- X[i][j+1]`` (16 bits, signed, at most 16,380 in magnitude). The measure is
``chroma = (sum over the 18 Laplacians of |lap|) >> 4`` (15 bits).

Confidence and curve
~~~~~~~~~~~~~~~~~~~~

- ``sum = CHROMA_GAIN * chroma + sum_d DIR_GAIN[d] * score_d`` (28 bits),
- ``level = min(65535, sum >> 6)``; a gain of 64 is unity,
- knot ``n`` (0 to 15) has position ``x_n``, alpha ``a_n`` and ramp shift ``s_n``
  from ``CURVE[n]``,
- if ``level < x_0`` the alpha is ``a_0``; otherwise ``n`` is the largest index
  with ``x_n <= level``, and if ``n = 15`` the alpha is ``a_15``,
- otherwise, with ``delta = min(level - x_n, 2^s_n)``,
  ``alpha = a_n + (((a_(n+1) - a_n) * delta + ((1 << s_n) >> 1)) >>> s_n)``,
  which ramps from ``a_n`` to ``a_(n+1)`` over ``2^s_n`` steps from ``x_n`` and
  then holds ``a_(n+1)`` up to ``x_(n+1)``,
- ``CTRL.BYPASS`` and ``ALPHA_OVERRIDE`` can replace this alpha, as the table
  in fcs interface (Alpha override) gives.

Only the curve segment step reads BYPASS, the override and the curve, on the
pixel in the level register. Its stage group copies the three together when
the first pixel of new settings enters that register (Commit below), and the
segment's alpha, next alpha and ramp shift then travel with the pixel through
the ramp and alpha steps. Every output pixel is therefore blended with the
alpha of its own frame's settings.

Replacement
~~~~~~~~~~~

- Direction choice: ``best`` is the ``d`` with the lowest ``grad_d``, ties to the
  lowest ``d``; ``gmin`` and ``gmax`` are the lowest and highest ``grad_d``.
- Median: the median of the five Cb values at the taps of ``best``, and the same
  for Cr, compared as signed numbers.
- Low-pass, separable and normalized once: ``v_j = X[-2][j] + 4*X[-1][j] +
  6*X[0][j] + 4*X[1][j] + X[2][j]`` for each column ``j``, then
  ``lowpass = (v_-2 + 4*v_-1 + 6*v_0 + 4*v_1 + v_2 + 128) >>> 8``, for Cb and for
  Cr (the sum is 20 bits, signed).
- Choice by ``CTRL.MODE``: 1 takes the median, 2 the low-pass, and 0 or 3 (auto)
  the median where ``gmin * SELECT_RATIO < gmax * 16`` and the low-pass
  elsewhere. ``SELECT_RATIO`` is unsigned with four fraction bits.

Blend
~~~~~

For Cb and for Cr, with ``new`` the replacement and ``orig`` the centre operand
``X[0][0]``:

    ``out = sat12((alpha * new + (32 - alpha) * orig + 16) >>> 5)``

where ``sat12`` saturates to -2,048 to 2,047. ``out_y`` is ``X[0][0].y``.

Pipeline and latency
--------------------

Output (R, C) needs input (R + 2, C + 2), which reaches the input register two
line periods and two cycles after input (R, C). The latency bound of two lines
plus 36 cycles, input register to output register, therefore leaves at most 34
stages between them.

As built, 19 stages lie between the input register and the output register:

====== =========================================================================
stages step
====== =========================================================================
2      SRAM access stage, then window column 4 with the registered read data
1      border multiplexers into the operand registers (datapath stage 0)
2      detector taps, colour differences and Y gradient (``LAT_GRAD``)
4      squares, sums, variance, floors, score; chroma measure (``LAT_SCORE``)
7      gains, sum, level, curve segment, ramp step, alpha (``LAT_ALPHA``);
       low-pass, direction choice, tap select and median run alongside
2      blend: difference, weighted sum, rounding and saturation (``LAT_OUT``)
1      output register
====== =========================================================================

The measured latency is two lines plus 21 cycles, so 15 stages of the bound
remain in reserve for timing repair. A stage holds about 680 ps of logic at SS
in LVT (889 ps less 27 ps of uncertainty, about 65 ps clock to output, 20 ps
setup, 30 ps of local skew and the 5% derate), about 20 gate levels.

The pipeline advances as a whole. The advance is a register computed from the
occupancy of a two-entry skid buffer in ``fcs_output``; it fans out through the
stage clock gates, and the skid buffer takes the pixels already in flight when
it falls. ``out_ready`` acts on the output register and the occupancy count in
its own cycle, as the handshake needs. ``in_ready`` comes from a register.

Registers
---------

AHB-Lite, 32 bits, zero wait states. A transfer is taken where ``hsel``,
``hready`` and ``htrans[1]`` are high. A transfer with ``hsize`` other than
3'b010, with ``haddr[1:0]`` not 0, or to an unmapped word gets the two-cycle
ERROR response and changes nothing. IDLE and BUSY transfers get OKAY.

The settings (CTRL, STRIPE_WIDTH, FRAME_HEIGHT, ALPHA_OVERRIDE, CHROMA_GAIN,
SELECT_RATIO, DISPARITY_FLOOR, VARIANCE_FLOOR, DIR_GAIN, CURVE) are written in the ``hclk``
domain and used by the pixel domain only after a commit or a pixel reset
(fcs interface, Resets). Fields not listed read as 0 and ignore writes.

====== =============== ====== =================================================== ============
offset name            access fields                                              reset
====== =============== ====== =================================================== ============
0x00   ID              RO     [31:16] 0x0FC5, [15:8] revision 0x11, [7:0]         0x0FC511nn
                              ``NUM_DIRECTIONS``
0x04   CTRL            RW     [0] ENABLE, [1] BYPASS, [3:2] CFA_PHASE,            0
                              [5:4] MODE (0 auto, 1 median, 2 low-pass, 3 auto)
0x08   COMMIT          RW     write [0] = 1 commits; reads [0] PENDING            0
0x0C   STATUS          RW     [15:0] FRAME_COUNT (RO), [16] BUSY (RO),            0
                              [24] EARLY_SOF, [25] EXTRA_LINE, [26] EOL_MISMATCH
                              (sticky, write 1 to clear)
0x10   IRQ_ENABLE      RW     [0] FRAME_DONE, [1] ERROR                           0
0x14   IRQ_STATUS      RW     [0] FRAME_DONE, [1] ERROR (sticky, write 1 to       0
                              clear)
0x20   STRIPE_WIDTH    RW     [10:0], even, 8 to 1,024                            1,024
0x24   FRAME_HEIGHT    RW     [12:0], 5 to 8,191                                  4,320
0x28   ALPHA_OVERRIDE  RW     [5:0] ALPHA (0 to 32), [8] ENABLE                   0
0x30   CHROMA_GAIN     RW     [7:0]                                               64
0x34   SELECT_RATIO    RW     [7:0], four fraction bits                           32
0x38   DISPARITY_FLOOR RW     [15:0]                                              64
0x3C   VARIANCE_FLOOR  RW     [15:0]                                              64
0x40   DIR_GAIN[0..7]  RW     [7:0]; entries at or past ``NUM_DIRECTIONS`` read   64
                              as 0 and ignore writes (OKAY)
0x80   CURVE[0..15]    RW     [15:0] position, [21:16] alpha (0 to 32),           see below
                              [27:24] ramp shift
====== =============== ====== =================================================== ============

- A write takes the field's bits first. STRIPE_WIDTH then stores the value
  with bit 0 cleared and clamped to 8 to 1,024, FRAME_HEIGHT is clamped to 5 to
  8,191, and a CURVE alpha or an ALPHA_OVERRIDE.ALPHA above 32 is stored as 32.
  Reads return the stored value.
- CURVE[n] resets to position ``1024*n``, alpha ``min(32, 3*n)`` and ramp shift 10.
- FRAME_COUNT counts frames whose last output pixel has been taken, and wraps.
  A pixel reset drops the events still on their way to the ``hclk`` domain, so
  a frame whose last pixel was taken in the 10 pixel cycles before ``pix_rst_n``
  is asserted may go uncounted.
  BUSY is high while a frame is in progress (Commit below). It is read
  through a synchronizer that the fabric reset does not clear, so a fabric
  reset alone leaves BUSY as the pixel side shows it.
- EOL_MISMATCH and EXTRA_LINE are flagged at the edge at which the pipeline
  takes their pixel from the input register, and EARLY_SOF at the first
  advance with its ``sof`` there. An output stall delays both, and a ``sof``
  stays in the input register while a partial line is padded, while owed
  flush lines run at the old width, and while a commit that clears ENABLE
  holds it.
- IRQ_STATUS.FRAME_DONE is set with each FRAME_COUNT step. IRQ_STATUS.ERROR is
  set by every error event, also while its STATUS bit is already set. ``irq``
  is the OR of IRQ_STATUS and IRQ_ENABLE bit by bit.
- Each event reaches STATUS and IRQ_STATUS within 5 pixel cycles plus 4
  ``hclk`` cycles of the ``pix_clk`` edge that takes the frame's last output
  pixel or flags the error. BUSY follows the state it shows within 3 pixel
  cycles plus 2 ``hclk`` cycles. BUSY and FRAME_COUNT cross separately, so a
  read can show BUSY 0 before FRAME_COUNT has counted the frame.
- The figures for FRAME_COUNT, STATUS, BUSY, PENDING and ``in_ready`` in this
  section hold at the rated clocks for any delay of the crossing paths, and of
  the path from ``pix_rst_n`` to its synchronizer, up to their bound D of one
  pixel period (Resets below).
- With ``CTRL.ENABLE`` clear in the pixel domain, ``in_ready`` is low. Owed flush
  lines still run as phantom lines.
- ID and the read-only fields ignore writes, with OKAY.

Commit
~~~~~~

Writing COMMIT with bit 0 set raises PENDING and a toggle request to the pixel
domain. While PENDING is high the settings are frozen. The writes that are
refused meanwhile, and around the COMMIT write itself, are listed in fcs
interface (Requests that meet).

The pixel domain holds a settings bank, a copy of the whole settings word. A
copy starts when a ``sof`` leaves the input register to start its frame, or at
once while no frame is in progress. A ``sof`` still waiting in the input
register when a commit is armed (while a partial line is padded, while owed
flush lines run at the old width, or behind a stall) therefore takes the new
settings, or is held there if the commit clears ENABLE (below). No frame is in
progress once no accepted ``sof`` waits in the input register and every frame
that has started has closed (after FRAME_HEIGHT lines, or at the next
``sof``), has run its flush lines and has had its last output pixel taken,
which is the state that STATUS.BUSY shows. A ``sof`` held by a commit that
clears ENABLE does not count. The bank and the input side (counters, ENABLE,
width and height) take the frozen registers at the end of the cycle in which
the copy starts, which never waits for the pipeline to advance. The
acknowledge toggles at the same edge. PENDING falls once the acknowledge has
matched the request in the ``hclk`` domain for two cycles with no reload from
the pixel side, so it stays high across a pixel reset during a commit. PENDING
can therefore fall before the frame that uses the new settings has reached
the later stages, or, after a copy made while idle, before that frame starts.

The request toggles at the ``hclk`` edge that ends the COMMIT data phase, and
``frozen`` rises one ``hclk`` cycle later. The request is armed in the pixel
domain at the fourth ``pix_clk`` edge after that rise, or at the fifth or
sixth where the crossing delay (up to D) or the synchronizer takes an edge
more, because ``frozen``'s two synchronizer stages, the pixel side's armed
register and the frame control's view of it take one edge each. A ``sof``
accepted at the third of those edges or earlier (within 2.5 ns plus three
pixel periods, 5.1 ns, of the end of the data phase in ``func``) keeps the old
settings. One accepted at the sixth edge or later (more than 2.5 ns plus five
pixel periods, 7.0 ns, after it) takes the new settings, and one accepted at
the fourth or fifth takes either, always as a whole set. This holds when no
earlier copy is still switching (below) and the pipeline advances in the cycle
after the ``sof`` is accepted. A stall there can only move the ``sof`` to the new settings. While
no frame is in progress, PENDING falls within 5 ``hclk`` cycles plus 7 pixel
cycles of the end of the COMMIT data phase.

A frame bit travels with every output pixel in the pipeline. Each later stage
group copies the settings it uses from the bank when the first output pixel of
the new settings reaches it. That is the first output pixel of the frame whose
``sof`` started the copy or, if that frame has no complete line, of the next
frame that has one. The tail of the old frame, including the rows that the new
frame's first lines carry, therefore finishes on the old settings. After a copy
made while idle, all groups copy from the bank in the next cycle. A copy that
was started at a ``sof`` is also finished at once when the pipeline is empty
and no row of an older frame is owed.

New settings take effect with the frame whose ``sof`` started the copy, or with
the first frame after a copy made while idle. No copy starts again until every
group has switched, which is when the first output pixel of the new settings
reaches the output stage or the copy is finished at once. A COMMIT written
before then stays PENDING and is taken at the first ``sof`` after the switch,
or at once if no frame is in progress.

A frame whose output rows wait for the next frame's lines (a frame ended early
with fewer than three lines) can hold the switch until the next ``sof``
arrives, so a COMMIT written during it is taken one frame later. Software must
then send the next frame without waiting for PENDING to fall.

A commit that clears ``CTRL.ENABLE`` is never copied at a ``sof``, since that
would start a frame with ENABLE clear. Once it is armed, ``in_ready`` falls as
soon as no frame is open. A ``sof`` accepted right after the last pixel of the
open frame, or one that ends that frame early, is held in the input register,
and a later one waits at the port. The flush lines that the ended frame owes
run as phantom lines on its own settings, and the copy is made once no frame
is in progress. A held ``sof`` starts its frame with the next commit that sets
ENABLE, which is copied at that ``sof``.

Resets
~~~~~~

``pix_rst_n`` is asserted at once and released through ``fcs_reset_sync``
(two stages); ``test_mode`` bypasses the synchronizer. ``hresetn`` is used as a
synchronous reset, because AHB-Lite releases it synchronously to ``hclk``, so the
first address phase after reset is taken. ``hreadyout`` and ``hresp`` come
from registers, which give OKAY from the first ``hclk`` edge with ``hresetn``
low.
Every flop but the reset synchronizer's has a synchronous reset or none.

- A pixel reset alone clears the pipeline, the line buffer state, the counters,
  the settings bank and the groups' copies. The pixel side then asks for the
  settings through the request toggle. The ``hclk`` side answers it like a
  COMMIT (PENDING high, writes refused), and ``in_ready`` stays low until the
  copy is done. The copy waits until the ``hclk`` side confirms, through a
  synchronizer, that the settings are frozen. After a pixel reset of at least
  the minimum length, with no fabric reset in progress and ``CTRL.ENABLE``
  set, ``in_ready`` rises within 9 pixel cycles of the release.
- A fabric reset alone clears STATUS (BUSY aside), IRQ_ENABLE, IRQ_STATUS and the AHB state
  at once. The settings and the request keep their values until the pixel side
  has confirmed, through its synchronizer, that it is not copying (or is itself
  in reset). ``copying`` is high only in the cycle after a bank load. A commit
  that the pixel side has not started is then cancelled; one that it has
  started has completed. The settings then take their reset values, and each
  toggle restarts from the synchronized value of the other side's, so no stale
  request survives. Until then PENDING reads 1 and setting writes get ERROR.
  After a reset of the minimum length below, this happens at the first ``hclk``
  edge with ``hresetn`` high, and a transfer whose address phase is taken at
  that edge gets the answer it would get in any later cycle.
- The pixel side keeps running on its settings bank and the groups' copies
  through a fabric reset.
- No port accepts a transfer while the logic behind it is in reset: ``in_ready``
  and ``out_valid`` are gated by the synchronized reset, so they fall as soon as
  ``pix_rst_n`` is asserted.
- Each reset must be held for at least 7 cycles of the slower clock in ``func``
  (17.5 ns) and 11 in ``shift`` (110 ns). This covers the fall of ``frozen``
  into the pixel domain, the last bank load that the pixel side can still start
  before it sees that fall, and the return of ``copying`` and the acknowledge
  through their synchronizers to the hold check, at most 2D + 5 pixel cycles +
  4 ``hclk`` cycles with D the crossing bound (one pixel period in ``func``,
  10 ns in ``shift``).

Crossings
---------

Every crossing is inside ``fcs_regs``. The request, acknowledge and status event
toggles and the ``frozen``, ``copying``, ``reload`` and ``busy`` levels pass
through two-flop synchronizers (``fcs_sync``). ``reload`` is the pixel side's
request after a pixel reset: its acknowledge restarts from 0, and the ``hclk``
side answers ``reload`` with a request toggle, as for a COMMIT. The settings are
held while the request is in flight. They are captured into the settings bank
(``u_regs.u_pixel.bank_q``), and into the input side's width, height and
ENABLE, only at a copy that the synchronized request and ``frozen`` have armed,
as a qualified crossing. The stage groups copy from the bank inside the pixel
domain. Status events (frame done, each error) are toggles in the pixel
domain, counted and made sticky in the ``hclk`` domain.

Scan and clock gating
---------------------

Full scan, 16 chains balanced by flop count: 14 on ``pix_clk`` and 2 on ``hclk``.
No chain crosses a clock, so no lockup latch is needed. The flow swaps flops for
SDFH scan flops after synthesis and stitches the chains by location after global
placement. No chain ends on a synchronizer's first stage, and the reset
synchronizer and the SRAMs are off the chains. ``scan_out`` is forced low while
``scan_en`` is low, so it is constant in ``func``.

``fcs_clock_gate`` wraps the ASAP7 ICG cell. There is one per stage group, with
the stage's advance as enable and ``scan_en`` as test enable. The SRAM clock
pins hang on the register tree, behind no gate. The layout copies each gate
once per cluster of its registers (see Clock trees below), so a gate of the
RTL stands for many cells of the netlist, all with its enable and test enable.

Floorplan and power grid
------------------------

The plan's first estimate was 6,600 um2 of standard cells and a core of about
207 x 104 um. The synthesis of the frozen RTL at two directions gives
7,544 um2, and the SDFH swap of its 8,898 flops adds 649 um2, so 8,193 um2 must
be placed. The six macros with 1 um halos take 6 x 18.72 x 85 = 9,547 um2. At
56% of the free area the core is 8,193 / 0.56 + 9,547 = 24,178 um2, which at
2:1 and rounded to rows and sites is 219.67 x 110.16 um.

- The six macros stand in one row, flush with the south core edge. The two banks
  of one macro column face a channel of about 8 um: the bank-0 macro is mirrored
  (MY, pins east) and the bank-1 macro unmirrored (R0, pins west). The channel
  holds that column's read registers, bank multiplexer, write register and the
  hold buffers of the 2 x 139 macro inputs. Back-to-back macros keep a 2 um
  blocked gap.
- West to east: a 6 um input strip, macro columns 0, 1 and 2, then the datapath
  region.
- The strip north of the macros takes the register block at its west end under
  the AHB pins, and at its east end the confidence unit and the centre-pixel
  delay line, folded west and back. We aim at about 70% density in the datapath
  region at global placement.
- In the datapath region the window, operand, detector operand and replacement
  datapath registers stand in bit-slice columns whose row order follows the
  SRAM data pins, so read data run east without crossing. ``flow/slices.tcl``
  finds them by name, takes each column's box from the macro pin positions,
  and fences them. The window, operand and detector columns stand side by side
  east of the macros. The replace unit has one column for each pipeline stage
  (operands, low-pass columns and taps, chosen taps and bounds, median and
  replacement delay), centred at the median x that the free placement gave its
  registers, so that the logic between two stages lies on both sides of a
  column. In one column with the logic east of it, every register net crossed
  that column's east edge, and global routing overflowed the horizontal layers
  there.
- Signals use M1 to M7, with pins on M4 at the west and east edges and on M5 at
  the north and south edges. Every pin has a fixed place from the pin plan
  (fcs integration notes, Pin plan). The pixel input is on the west edge at
  the input strip, the pixel output on the east edge at the output unit, and
  the AHB-Lite pins with ``hresetn`` and ``irq`` on the north edge over the
  register block. The clocks, ``pix_rst_n``, ``scan_en``, ``test_mode`` and
  the scan ports are on the south edge, east of the macros, where the clock
  trees start. Power uses M1 and M2 rails, vertical M5 straps
  (also over each macro to its M4 supply pins), horizontal M6 straps that join
  M5 to M7, vertical M7 straps, and an M8 and M9 mesh with the supply pins on M9.
- Static IR drop is at most 3% per rail. Each SRAM counts at 3 mW, which is what
  its Liberty gives with its clock running (1.345 pJ per edge at 1.125 GHz); the
  SRAM clocks are behind no gate, so this holds in every workload.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section. The outline is then
fixed:

======================== ========== =========== ============
                         width (um) height (um) area (um2)
======================== ========== =========== ============
die                      223.992    114.480     25,643
core                     219.672    110.160     24,199
======================== ========== =========== ============

The starting utilization is measured on the scan netlist before placement, as
a share of the core area that macros and halos leave free. The floorplan stage
fails above 56%; the release run of release 1.2 measured 55.7%.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, given in its commit.

Clock trees
-----------

Each clock is one tree from its pin. Every register sits one cell below a leaf
of the tree, behind a clock gate copy or a balance buffer, and each SRAM clock
pin behind a buffer of its own at the same depth.

- The root buffer (``BUFx16f``) stands at the clock pin on the south edge. It
  drives the trunk to the tree's first branch point at the centre of the
  clock's sinks. For ``pix_clk`` that point lies in the channel of macro
  column 2 (x 112 to 120 um), about 56 um north of the macro row's south edge
  and 37 um west of the pin, where the macro row meets the datapath region.
  For ``hclk`` it lies in the register block, and a repeater splits the
  trunk.
- Below the branch point the tree builder lays an H-tree of ``BUFx12f`` and
  ``BUFx16f`` over the whole core, the north strip included, three levels for
  ``pix_clk``. The ``hclk`` root drives its leaves directly. No buffer is
  placed over a macro.
- The leaves are ``BUFx12f``, one for each cluster of up to 16 gate copies
  within 20 um. The tree builder gives a lone gate copy no leaf, so each gate
  copy on a branch net gets one of its own, and every register of a clock
  sits at the same depth.
- Each clock gate of the RTL is copied once for every cluster of up to 20 of
  its registers within a 12 um box, and each copy (``ICGx5``) stands at its
  cluster's centre. The 57 gates of the RTL become 861 cells. A gate's clock
  then arrives one cell ahead of its registers, and an enable loses only that
  cell's delay and the skew between leaves. With one gate for each group, as
  in release 1.0, a gate's clock arrived about 160 ps ahead of its registers,
  and the settings bank's enable was the worst path at global routing. The
  enables reach the copies through the buffer trees that timing repair
  builds.
- The ungated registers (300 on ``pix_clk``, 63 on ``hclk``) are clustered in
  the same way. Each cluster gets a ``BUFx6f`` at its centre, driven from the
  input net of the nearest gate copy of the same clock, so it is clocked at
  the gates' depth. A ``BUFx6f`` into 20 registers has about the delay of an
  ``ICGx5`` into 20.
- Each SRAM gets a ``BUFx6f`` beside its clock pin, driven from the input net
  of the nearest gate copy or balance buffer of ``pix_clk``.
- A leaf that legalization moves more than 15 um from its sinks goes back to
  their centre in the tree stage.

At the slow corner the stages of a ``pix_clk`` path take about 8 ps at the
pin, 25 ps in the root buffer, 45 to 50 ps over the trunk, 26 to 43 ps for
each H-tree level, 38 to 46 ps in the leaf and 39 to 46 ps in the gate copy.
On the placed tree (placement parasitics) that gives 245 to 307 ps at the
registers, with a mean of 289 ps, and 224 to 243 ps for ``hclk``. The trunk
and the leaf and gate stages are the largest parts. Port budgets count from
the mean clock arrival at the block's registers, as the integration notes
(Clocks) state, so the tree's latency does not come out of them. The figures
that the final layout gives are in the release record.
