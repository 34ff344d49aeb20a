First global route: overflow at the replace fence
=================================================

The first clock tree and global route ran on the placed database of
``placement_first`` with ``hresetn`` moved north (flow commit 2da8fd6, RTL of
59600a8, 8 threads). The replace unit's 1,425 registers then stood in an
exclusive fence of 13.6 x 75.9 um at x = 170.2 to 183.8 um, and its logic east
of it. Layer adjustments were 0.40 on M2, 0.30 on M3 and 0.20 on M4 to M7.

Global routing did not converge. After two iterations the overflow was 998,
all on the horizontal layers, and 50 iterations (27 minutes) left 71:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        326151   160104     49.09%        2 /  0 / 12
   M4        447483   193160     43.17%        4 /  0 / 34
   M6        464621   110970     23.88%        5 /  0 / 25
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing GCell of the two-iteration report lies at x = 180 to 184 um,
from y = 0 to 75 um, along the east edge of the replace fence. Its sources are
replace operands, medians and register outputs. The fence gathered the unit's
registers into a column with its logic to the east, so every register net
crossed that one edge, and the edge has only M2, M4 and M6 to cross on. The
vertical layers were at 0.7 to 36% usage.

The replace registers are no longer fenced, so they are placed with their
logic. The window, operand and detector fences stay, since their nets run east
in the order of the SRAM pins. The adjustments became 0.30, 0.25 and 0.15.

================================ ============ ============
figure                           fenced       unfenced
================================ ============ ============
HPWL after detailed placement    334,407 um   280,467 um
global route overflow            71 (failed)  see ``route_first``
================================ ============ ============

Not checked in this run: detailed routing, which was not started.
