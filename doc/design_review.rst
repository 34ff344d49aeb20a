Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case.
The table keeps the failing case, its severity, what was done, and the
testbench run or flow step that covers it. Bench runs are named by their
``+test`` plusarg. A covering run that does not yet pass is listed in
``tb/pending`` or ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - STRIPE_WIDTH 10: the read of pair 4 and the end-of-line prefetch of
       pair 0 both land in read register 0 when the register is chosen by pair
       parity. Every width with STRIPE_WIDTH/2 odd fails.
     - serious
     - A toggle that flips on every read, the prefetch included, chooses the
       read register, and its value travels with the pair to the window load
       and the write.
     - ``widths`` (8, 10, 514, 1,022)
   * - R2
     - A COMMIT during frame n with frames back to back: the last pixels of
       frame n, still in the pipeline at frame n+1's sof, leave with the new
       settings.
     - serious
     - A frame bit travels with every output pixel; each stage group copies its
       settings when the first pixel of the next frame reaches it, and the
       acknowledge follows the last group.
     - ``commits``
   * - R3
     - An even column in the input register when the registered stall rises:
       its read overwrites the read register that the halted window still needs.
     - serious
     - An SRAM access is issued only in a cycle in which the input stage
       advances, under the registered advance that drives the clock gates.
     - ``stalls`` (random and a stall started in each cycle of a pair)
   * - R4
     - Full-rate stripes with no vertical blanking: a flush that holds in_ready
       low for 2W+2 cycles at each frame end gives about 0.91 pixels per cycle.
     - serious
     - The next frame's first two lines carry the owed flush lines; phantom
       flush lines run only while the input pauses.
     - ``workload`` (FIGURE pixels_per_cycle), ``blanking``
   * - R5
     - The stripe-edge flags of output (r, c) are not in the 384-bit line buffer
       word, and per-pixel storage would take about 4,100 flops.
     - serious
     - out_sof and out_eol come from the output counters; in_edge is defined per
       line and reaches the output through a line FIFO.
     - ``edge``
   * - R6
     - Core 207 x 104 um with the macro row about 136 um wide: the datapath
       region east of it would sit near 79% before growth from scan to routing.
     - serious
     - Narrow channels, and the north strip takes the register block, the
       confidence unit and the folded delay line; target about 70% in the
       datapath region at global placement.
     - floorplan check (density per region)
   * - R7
     - M5 and M7 are both vertical, so no via joins them: the rails, the M5
       straps and the SRAM supply pins float from the M9 pins.
     - serious
     - Horizontal M6 straps join M5 and M7.
     - floorplan check (check_power_grid on each net); sign-off grid and ir
   * - R8
     - pix_rst_n pulses while the CURVE registers are being written: the pixel
       side reloads a mix of old and new words.
     - serious
     - After its reset the pixel side asks for the settings through the request
       toggle; the hclk side answers it like a COMMIT and refuses writes, and
       in_ready stays low until the copy is done.
     - ``resets``
   * - R9
     - hresetn falls while a COMMIT is pending: the settings take their reset
       values while the pixel side may still copy them, and the toggles can
       leave a request that nobody made.
     - serious
     - Settings and request are kept until the pixel side confirms it is not
       copying; each toggle restarts from the synchronized value of the other
       side's; the minimum reset length covers the round trip.
     - ``resets`` (hresetn in each cycle of a commit crossing)
   * - R10
     - A two-flop synchronizer on hresetn keeps the slave in reset for the first
       address phase after the release, so the first write is lost.
     - serious
     - hresetn is used as a synchronous reset with the AHB input budget, and
       hreadyout is high during reset.
     - ``registers`` (a write and a read in the first cycle after hresetn rises)
   * - R11
     - FRAME_HEIGHT 5: a read-only first flush line leaves the words unshifted,
       and the second flush line builds output row 4 around row 3.
     - moderate
     - Flush lines write back like ordinary lines, with the newest stored line as
       their new line.
     - ``heights`` (heights 5 and 6)
   * - R12
     - sof, one complete line, sof: two flush lines would output rows -1 and 0;
       heights of 3 or less need clamping at the top and bottom at once.
     - moderate
     - A frame ended early outputs exactly its complete lines; the flush owed
       follows the table of the specification; the border multiplexers clamp at
       both ends.
     - ``heights`` (early sof after 1, 2, 3 lines and in mid-line)
   * - R13
     - The SRAM power would count twice, once from its Liberty (about 3.03 mW
       with the clock running) and once more from a macro power setting.
     - moderate
     - No macro power setting; the documents state that the 3 mW comes from the
       Liberty with the clock running.
     - sign-off power figures for the macros
   * - R14
     - The planned size in the limits (100,000 cells) is twice the estimate.
     - none
     - No change: the limit is a ceiling, the size is set by NUM_DIRECTIONS at the
       first synthesis, and the outline follows the measured cell area.
     - first synthesis cell count, in ``runs/``
   * - R15
     - The stage table summed to 27 while the text said 30.
     - minor
     - The text says 27, with 7 stages in reserve against the bound of 34.
     - ``workload`` (FIGURE latency_cycles)

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each held for the plan as written. Four were already handled by the design as
built, and each now has a directed test; the fabric reset case needed a change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A COMMIT reaching the pixel domain in line 1 of frame N: the input side
       copies at N+1's sof, while the later groups would copy at N's first
       output pixel, so N is received at the old width but leaves at the new
       one with the new gains.
     - serious
     - Already handled. A copy starts only at an accepted sof, and its switch
       bit travels with that frame's first output pixel, so each group switches
       on the frame that started the copy.
     - ``commits`` (case ``commit_timing``: 20 landing points in line 1 and
       while the first pixel passes the groups)
   * - S2
     - An early sof after ``j`` pixels of line ``L``: row ``L-2`` is already
       partly computed from the partial line, and the next frame's column 0
       would enter at once with the line buffer pairs holding different lines.
     - serious
     - Already handled. The partial line is padded with line ``L-1`` while
       ``in_ready`` is low for ``W - j`` cycles, row ``L-2`` reads the padded
       line, row ``L-1`` clamps. The specification now also gives the padding
       time and the case ``L = 0``.
     - ``frames`` (cases ``early_wide`` and ``early_narrow``, every ``j`` at
       widths 8 and 10)
   * - S3
     - A fabric reset while a committed frame is still switching its groups:
       the settings must hold until the last group has copied, which can take
       any time, so no minimum reset length is safe.
     - serious
     - A pixel-domain settings bank takes the whole settings word in one
       cycle at the copy's start, and the groups copy from it. The fabric reset
       waits only for that load, and the minimum reset length is 7 cycles of
       the slower clock in ``func``. No new copy starts until every group has
       switched.
     - ``resets`` (both seeds: hresetn at the minimum with the frame held by a
       paused input or a stalled output, then registers at reset values and a
       new COMMIT)
   * - S4
     - A pixel reset while ``out_ready`` holds the pipeline stalled: the
       pipeline clock gates stay closed, so the synchronous resets of the
       pipeline flops see no edge, and old pixels leave after the reset.
     - serious
     - Already handled. The registered advance resets to 1, so every stage
       gate opens at the first edge of the reset.
     - ``resets`` (pipeline full and stalled, pixel reset at the minimum with
       ``out_ready`` low, and from power-up)
   * - S5
     - A three-entry ``in_edge`` FIFO read at the output: at width 8 six lines
       are live, and at wide stripes four, so rows take another line's flags.
     - moderate
     - Already handled. The FIFO has four entries, is read when a row's first
       result leaves the window, and the flags travel with each pixel.
     - ``edge`` (cases ``edge_narrow`` and ``edge_wide``, a different
       ``in_edge`` on every line)

Review of the pin plan and the clock trees
------------------------------------------

The pin plan and the clock trees of release 1.1 changed the floorplan and the
clocking of the plan, so they were reviewed in the same way, from the
requirements and the revised plan alone, by working concrete cases. Fifteen
cases were worked. Nine held as written, among them the enable into a far
gate copy, hold at an SRAM input, the scan shift through a gate copy and the
AHB pins. The two serious findings rest on a reading of the port budgets that
the plan did not rule out, and the plan now states the rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Pixel output budget: counted from the clock edge at the pin, an output
       register 310 ps (325.5 ps derated) down the tree keeps about 28 ps of
       the 889 - 440 - 27 = 422 ps for clock-to-output and wire, so any logic
       after it fails.
     - serious
     - The budgets count from the mean clock arrival at the block's
       registers (``at_mean_arrival`` in the SDC), so the tree's latency is
       not taken from them, only a register's distance from the mean. The
       plan's Clock trees section now says so. No RTL change.
     - ``slack`` and ``clocks`` of the 1.1 candidate and release runs, per
       port, and the views read-back (``runs/release_1_1.rst``)
   * - T2
     - ``in_ready`` (west) and ``out_valid`` (east) are both gated by the one
       synchronized pixel reset, 224 um apart, so the release path to one of
       them misses its 440 ps output budget by 72 to 104 ps.
     - serious
     - Same reading as T1: counted from the mean arrival, the budget leaves
       the release path about 420 ps after the register's clock, and
       sign-off times both outputs. No RTL change.
     - ``slack`` of the 1.1 candidate and release runs (``in_ready``,
       ``out_valid``)
   * - T3
     - "The nearest gate copy" does not name the clock, so a pixel
       synchronizer in the register block could hang on an ``hclk`` copy.
     - minor
     - The tree stage takes only gate copies whose tree starts at the same
       clock port, and the plan now says "of the same clock".
     - ``crossings`` and ``clocks`` of the 1.1 candidate and release runs
   * - T4
     - The plan put the first ``pix_clk`` branch point in three places that
       disagree, one of them over a macro.
     - minor
     - The plan gives the point in the column-2 channel (x 112 to 120 um)
       and says that the H-tree covers the north strip.
     - ``runs/release_1_1.rst`` (tree structure)
   * - T5
     - Gate copies stand at cluster centres inside the slice fences, which
       they are not members of.
     - minor
     - Legalization moves the copies out of the fences, and the floorplan
       check still finds every slice register inside its fence.
     - ``layout`` step of ``make signoff`` (slice counts)
   * - T6
     - A flop behind a closed gate misses its synchronous reset.
     - minor
     - Already handled (S4): the registered advance resets to 1, so every
       stage gate opens at the first edge of a reset. The gate copies carry
       the same enable.
     - ``resets`` and the four-state reset check on the final netlist

Review of the alpha override
----------------------------

ALPHA_OVERRIDE (revision 0x11, release 1.2) adds a setting and a path into
the blend, so the revised specification was reviewed in the same way, from
the requirements and the specification alone. Twenty-eight cases were
worked, among them commits at frame boundaries, ALPHA 0 and 32 through the
blend, BYPASS with the override, each reset during a commit and the new
setting's crossing. Seventeen held as written and eleven findings were
raised. Each finding was then run against the RTL
with a directed simulation of the reviewer's exact case, on release 1.1 and
on the patched RTL. None is a fault of the design: the three serious ones are
commit rules of release 1.1 that the specification did not state exactly, and
it now does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - "No frame is in progress" was not defined. A commit armed just after
       the last pixel of a frame, with the input paused, could be read as a
       copy made at once, so the tail of that frame and its flush lines would
       take the new alpha source.
     - serious
     - The RTL copies only once every started frame is closed, its flush
       lines have run and its last output pixel is taken (the state that
       STATUS.BUSY shows); all 40 pixels of the reviewer's frame kept the old
       set. The Commit section now defines the term.
     - the directed simulation of the case (outside the bench); ``commits``
       switches the override between frames with late commits and blanking
   * - A2
     - A commit that clears CTRL.ENABLE, taken at a back-to-back sof, could
       strand the flush rows of the frame before and leave the next commit
       pending for ever.
     - serious
     - Such a commit never starts a frame at a sof: the sof waits at the
       input, the owed rows run as phantom flush lines on the old settings,
       and the copy is made when idle. 120 directed runs with the commit
       swept across the sof gave every output and no hang, on 1.1 and on the
       patched RTL. The Commit section now states this.
     - the directed simulation only: no bench run clears ENABLE by a commit
       at a back-to-back sof
   * - A3
     - After a frame with no complete line, a commit written while frames run
       back to back could stay PENDING until the input pauses.
     - serious
     - The groups switch on the first output pixel of the new settings, from
       the copying frame or, where it has no complete line, from the next
       frame that has one, and the next copy is armed from there. PENDING
       fell about 37 pixel cycles after the commit. The Commit section now
       says so.
     - the directed simulation only
   * - A4
     - No bound was given for a COMMIT that meets a sof, so a testbench could
       not tell a late copy from a lost one.
     - minor
     - The specification, section Commit, gives the edges at which the copy
       is armed and their derivation, and fcs interface, Requests that meet,
       has a row for it.
     - the directed simulation (252 runs); the sweep of commit times in
       ``commits`` checks that each frame takes one whole set, not the bound
   * - A5 to A11
     - Wording: a read right after a write, the bit-exact claim, the reset
       values, an unqualified ENABLE, a COMMIT write with bit 0 clear, the
       switch point and repeated rules.
     - minor
     - Each rule is stated once, in the specification or in the interface
       notes, with the exact outcome.
     - ``registers``, ``resets``, ``modes``
