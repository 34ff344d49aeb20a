First placement at NUM_DIRECTIONS 2
===================================

The first complete run of the flow from synthesis to detailed placement on
the full RTL at two directions, as CI runs it (``make report``, 8 threads,
clean checkout of the commit that adds the flow). A second clean run gave the
same figures to the last digit.

Floorplan
---------

From ``build/fcs/reports/2_floorplan.txt``::

    Standard cells after synthesis: 7324.6 um2
    Scan growth of 8413 flops to SDFH: 613.3 um2
    Cells to place: 7937.9 um2
    Macros with halos: 6 x (16.72 + 2 x 1.0) x (84.0 + 1.0) = 9547.2 um2
    Core for 56% of the free area at 2.0:1: 7937.9 / 0.56 + 9547.2 = 23722.1 um2
    Core, rounded to two rows and four sites: 217.51 x 109.08 um
    Starting utilization of the free area: 56.0%

The plan's first estimate was 207 x 104 um at four directions. The datapath
region east of the macros is 82 um wide. After placement and repair the
standard cells take 8,254 um2 (design area 16,510 um2 with the macros).

The floorplan check reports a density of 56.4% in the datapath region and
63.2% in the north strip. The plan aimed at about 70% in the datapath region;
with two directions the datapath is smaller than planned and the placer spreads
it over the region, so the check holds the region to a ceiling (75%) rather
than to 70%.

Timing
------

From ``build/fcs/reports/7_timing.txt`` (SS, func, ideal clocks, placement
parasitics)::

    clock      WNS (ps)     TNS (ps)    failing   hold WNS
    pix_clk        -9.5        -46.4         16       10.6
    hclk            4.3          0.0          0       39.3

Worst slack by stage group: chroma Laplacians -9.5 ps, detector 1 squares
-1.4 ps, confidence partial products -0.6 ps, detector 0 gradient +1.8 ps,
replacement low-pass +6.4 ps, blend +30.5 ps, frame control +32.6 ps, line
buffer +69.0 ps, output +75.5 ps, window +163.6 ps. The hclk figure is the
``hresetn`` to ``hreadyout`` path, which is combinational through the register
block from a south pin to a north pin with 1.1 ns budgets at both ends.

SLVT cells: 178 of 53,985 (0.3%).

What failed on the way
----------------------

- With the bit-slice fences present from the start, global placement diverged
  (GPL-0998) in every trial. The flow now places once without fences, gathers
  the slice registers into their fences in placed order, moves other cells
  out (8,818), and places again.
- A fenced region for the confidence unit in the north strip stopped
  placement (GPL-0305), so the strip is not enforced: the register block sits
  at its west end as planned, and the confidence unit west of its centre.
- Detailed placement failed in one trial with DPL-0017 on a detector operand
  register. Each fence is now sized for its registers at a fill of 55% of its
  register places, plus two sites.

Not checked here: clock tree, routing, hold with a real tree, the shift mode
beyond slew and fanout repair.
