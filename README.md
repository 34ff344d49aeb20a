# fcs: false-color and moire suppression

`fcs` is the false-color and moire suppression unit of a smartphone ISP, one
instance per camera pipe, hardened as one flat ASAP7 macro. It takes a 48-bit
Bayer/Y/Cb/Cr stream from demosaic at one pixel per cycle of a 1.125 GHz pixel
clock, detects aliased chroma with directional detectors and a windowed chroma
measure over a 5x5 window, and blends a directional median or a 1-4-6-4-1
low-pass into Cb and Cr by a confidence. Y passes delayed and unchanged. A
four-line buffer of six `fakeram_256x128` macros feeds the window, and the
settings are written over AHB-Lite on a 400 MHz fabric clock.

![floorplan](runs/fcs_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the notes for chip
integration [doc/integration.rst](doc/integration.rst), and the reviews of
the plan [doc/design_review.rst](doc/design_review.rst). The routed layout is
drawn in `runs/fcs_routed.png`.

## Targets and results

Measured on the routed layout of the RTL at 4157067 with the flow of d7d932f
(`ECO_REPAIR=0`, no repair after detailed routing), by the full `signoff run`
recorded in
`runs/closure_first.rst`. Timing is from sign-off's own extraction, in both
modes at SS, TT and FF. Figures that rest on the SRAM's typical-only Liberty
are estimates.

| target | specification | measured | status |
|---|---|---|---|
| pixel clock | 889 ps at SS | setup -2.9 ps at SS on 3 endpoints (TNS -5.8 ps, `u_confidence` curve position); +140 ps at TT, +196 ps at FF | open |
| fabric clock | 2.5 ns at SS | met (the 3 setup misses are on `pix_clk`); `hreadyout` and `hresp` leave registers | met |
| hold, func | met at every corner | -7.4 ps at SS and FF, -4.3 ps at TT, on 1 to 5 endpoints (`scan_in[12]` and `QN` to `SI` scan paths, and one SRAM chip enable at -0.7 ps at FF) | open |
| hold, shift | met at every corner | the same scan endpoints; the removal checks of the reset synchronizer pass | open |
| clock-pin slew | at most 60 ps at TT | 86.7 ps on 17 of 9,470 clock pins, one frame-control leaf | open |
| port skew | 44.45 ps for `pix_clk` | 23.0 ps at SS | met |
| slew | Liberty's 320 ps | 55 pins over at SS, worst 369 ps (operand multiplexer inputs) | open |
| throughput | 1 pixel per cycle | 1.0 (`FIGURE pixels_per_cycle`) | met |
| latency | at most 2 lines + 36 cycles | 2 lines + 21 cycles (2,069 at 1,024 pixels a line) | met |
| static IR drop | at most 3% per rail | VDD 2.86% (20.0 mV), VSS 0.94% (6.61 mV), fed over the M9 pins | met |
| power | estimate | 60.3 mW in the workload at TT (SRAMs 19.1, clock tree 7.6, leakage 0.9) | |
| outline | die at most 25,643 um2 | die 223.560 x 114.480 um (25,593 um2), core 219.24 x 110.16 um at 55.9% starting utilization; the core follows the synthesized area by the 56% rule, which fell with the select and reset changes | met |
| size | about 50,000 cells | 54,790 synthesized cells at NUM_DIRECTIONS 2 | met |
| routing | no violation | 0 router violations, 0 DRC markers beyond the stock classes, LVS clean | met |
| scan | 16 chains, 14 on pix_clk, 2 on hclk | 14 x 635 or 636 and 2 x 286 flops; the shift simulation of the final netlist passes on all 16 | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | met |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | met |

## Status

The design is **not signed off**. The full `signoff run` of the routed
layout ends SIGNOFF OPEN (25 passed; open: slack, clocks, electrical), with
the misses listed in `signoff/pending`: hold
on a few scan paths by up to 7.4 ps, the clock-pin slew of one frame-control
leaf, pin slew on 55 operand multiplexer inputs, and setup at SS by 2.9 ps.
The routed ECO repairs such misses, and on this layout four ECO attempts
failed (`runs/closure_first.rst`), so the layout carries no repair after
detailed routing. Every other check passes, among them
gatesim, equiv, rtl, crossings, drc, lvs, routing, power and ir. Our own
checks pass: the four-state reset check on the RTL and on the final netlist,
the scan shift, the floorplan check with every slice register in its region,
and the read-back of the views.

Known weaknesses:
- The routed ECO stops with DRT-1231 on scan pins that its repair touched,
  also after `pin_access`, and flavor swaps without a route left 9 nets
  open. The ECO defaults to no repair (`ECO_REPAIR=0`); `ECO_REPAIR=1` runs
  the full repair.
- The clock-pin slew of one leaf in the frame control is over the limit, and
  its cause was not found.
- The settings bank's clock gate enable was the worst path at global route
  (-23.4 ps), since the gate's clock comes about 160 ps before the leaves'.
- IR drop on VDD is 2.86% against the 3% budget, at a cell just north of the
  macro row, and leaves the top little of the budget.
- On the 2039ba2 layout the routed wire density peaked over the operand and
  detector fences; `runs/fcs_density.png` is redrawn from this layout and was
  not read again.
- `rtl` rests on random runs for 280 of 29,543 compare points (detector
  squares), not on proof.
- Two control mutants survive (103, 108); doc/interface.rst gives why no
  port sees them at the minimum reset length.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Own checks

`make signoff` runs these after the `signoff` command, on the final layout:

| check | what it does | seen to fail by |
|---|---|---|
| scan shift | Icarus simulation of the final netlist in shift mode: a pattern through each of the 16 chains, checked at every `scan_out` with the inversion that the chain's SDFH count gives; chain lengths traced from the netlist | `make scan-shift-broken`: two SI nets swapped, chains 2 and 5 must fail |
| four-state reset | Icarus simulation from an all-X state with both resets at their minimum length; no control output may be X or Z afterwards. Runs on the RTL (also in CI) and on the final netlist | `make reset-x-broken`: the reset of `out_valid`'s register removed |
| floorplan and layout | `scripts/floorplan_check.tcl` on the final database: starting utilization, macro places and keep-outs, slice registers inside their fences with a count per slice group, density, pin sides, routing layers, supply connections, chains, SLVT share at most 25% | the SLVT share on a database with a third of its LVT cells swapped and a window register moved out of its fence (`runs/own_checks.rst`) |
| views read-back | the LEF and each Liberty in a fresh OpenROAD session around one instance, timed with the port budgets; the GDS in KLayout against the LEF's size, pins and layers; pin sides, obstructions and supply pins of the LEF | `make views-check-broken`: a LEF with one pin renamed |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed; the clock-pin slew limit of the `signoff` command applies.

## Tools

The project needs these tools on the machine, where they are not installed by
`.ci/run`: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout and Python 3.11. `.ci/run` installs make, Python, git,
Tcl, GNU time and Debian's Icarus Verilog, which the newer one on the path
overrides. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's unit tests, the check of the generated cases, the lock, design, bench, coverage and mutants sign-off checks, the four-state reset check and its broken input, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-directions` | the same bench at NUM_DIRECTIONS 2 to 8 |
| `make report` | synthesis, floorplan, power grid, scan flops, placement with bit-slice fences, chain stitching, placed timing and picture |
| `make gds` | clock tree, global and detailed routing, the routed ECO (`ECO_REPAIR=0`, the default: none; `1`: the full repair), extraction, netlist, DEF and GDS |
| `make views` | the hand-off views under `build/fcs/views/`: GDS, LEF, a Liberty view per corner, netlist, SPEF and the SDC of both modes |
| `make signoff` | everything above, then `signoff run` in both modes and the own checks, the views read-back among them |
| `make views-check` | the read-back of the hand-off views |
| `make floorplan-picture` | the floorplan picture `runs/fcs_floorplan.png` |
| `python3 tests/cases/gen.py` | regenerates the test cases with the reference model |

Build output goes under `build/` and every stage reruns only when the
content of its inputs changes. Stages run on 8 threads (`THREADS`), which is
part of each stage's inputs, so results repeat exactly.
