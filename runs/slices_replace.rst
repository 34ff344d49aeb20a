Replacement registers in bit-slice columns
==========================================

Until this run the slice script fenced only the window, operand and detector
operand registers. The replace unit's registers had been fenced once, as one
column of 1,425 registers with the unit's logic east of it, and that global
route overflowed along the fence's east edge (``congestion_first``), so the
group was dropped and the registers were placed freely.

Cause and fix
-------------

In the single column every register net crossed the one east edge, on M2,
M4 and M6 only. The unit is a pipeline, so we now give each stage a column
of its own and centre each column at the median x of its registers after the
free global placement pass. The logic between two stages then stays where
the placer wants it, on both sides of a column, and the register nets cross
both edges of four columns instead of one edge.

================ =========== ================================================
column           registers   members
================ =========== ================================================
replace_operand  600         ``operand_q``
replace_tap      376         ``column_q``, ``tap_q``
replace_select   196         ``chosen_q``, ``lowpass_q``, ``lowest_q``,
                             ``highest_q``
replace_result   241         ``median_q``, ``take_median_q``,
                             ``replacement_q``
================ =========== ================================================

The settings copies of the unit (``mode_q``, ``select_ratio_q``,
``switch_q``) are no datapath registers and stay free. The columns span the
SRAM data pins (y 2.16 to 78.03 um) like the other three. The floorplan check
counts every group.

Trials
------

Three builds of the RTL of 89df271 ran from the same scan database to global
route at 4 threads: the three old groups only (``unfenced``), the four
columns at the old register fill of 0.55, and the four columns at a fill of
0.40. The release build at 8 threads gave the same fences, placement and
tree-stage figures as the 0.55 trial.

=============================== ============ ============ ============
figure                          unfenced     fill 0.55    fill 0.40
=============================== ============ ============ ============
replace_operand x (um)          free         179.4-185.0  178.1-186.3
replace_tap x (um)              free         199.8-204.0  199.2-204.7
replace_select x (um)           free         207.0-209.8  207.7-210.5
replace_result x (um)           free         213.3-216.1  213.5-217.7
HPWL after detailed placement   263,899 um   287,988 um   293,450 um
tree stage setup / hold (SS)    +1.1 / +2.0  +0.4 / +2.9  +1.1 / +1.2
global route overflow           0            0            0
global route usage              18.24%       19.53%       20.04%
global route wirelength         415,762 um   441,250 um   450,005 um
after global route repair, SS   0.0 / +8.7   -0.4 / +11.0 +0.3 / +9.9
setup / hold (ps)
hold at FF (ps)                 +4.7         +1.5         +3.4
=============================== ============ ============ ============

Global route at the fill of 0.55, from the final congestion report::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        389755   173154     44.43%        0 /  0 /  0
   M3        586029   180672     30.83%        0 /  0 /  0
   M4        506528   136622     26.97%        0 /  0 /  0
   M6        475859    62210     13.07%        0 /  0 /  0

The fill of 0.55 has the shorter wires and was kept. The fences cost 9% of
HPWL and 6% of global-route wire against the free placement, and about 3 ps
of hold at FF after global route repair.
