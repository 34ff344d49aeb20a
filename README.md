# fcs: false-color and moire suppression

`fcs` is the false-color and moire suppression unit of a smartphone ISP, one
instance per camera pipe, hardened as one flat ASAP7 macro. It takes a 48-bit
Bayer/Y/Cb/Cr stream from demosaic at one pixel per cycle of a 1.125 GHz pixel
clock, detects aliased chroma with directional detectors and a windowed chroma
measure over a 5x5 window, and blends a directional median or a 1-4-6-4-1
low-pass into Cb and Cr by a confidence. Y passes delayed and unchanged. A
four-line buffer of six `fakeram_256x128` macros feeds the window, and the
settings are written over AHB-Lite on a 400 MHz fabric clock.

![routed layout](runs/fcs_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), and the reviews of the plan
[doc/design_review.rst](doc/design_review.rst). The RTL is frozen (see
"RTL freeze" in the specification).

## Targets and results

Measured on the routed layout of the RTL frozen at 2039ba2, by the full
`signoff run` recorded in `runs/route_first.rst`, with the flow of 2ff649e.
Timing is from sign-off's own extraction, in both modes at SS, TT and FF.
Figures that rest on the SRAM's typical-only Liberty are estimates.

| target | specification | measured | status |
|---|---|---|---|
| pixel clock | 889 ps at SS | setup -2.2 ps (8 endpoints, TNS -9.4 ps, an `out_ready` input path); +80.0 ps at TT, +118.8 ps at FF | open |
| fabric clock | 2.5 ns at SS | +11.1 ps at SS (`hresetn` to `hresp`, input to output in one period) | met |
| hold, func | met at every corner | +2.2 ps at FF, +5.9 ps at TT, +9.2 ps at SS | met |
| hold, shift | met at every corner | removal -12.0 ps at FF on the two clear pins of the pixel reset synchronizer; every other hold met | open |
| clock-pin slew | at most 60 ps at TT | 129 ps on 52 of 8,900 clock pins, the leaves that also carry an SRAM clock pin | open |
| slew | Liberty's 320 ps | 194 pins over at SS, worst 482 ps (`u_window.row_select_q`) | open |
| throughput | 1 pixel per cycle | 1.0 (`FIGURE pixels_per_cycle`) | met |
| latency | at most 2 lines + 36 cycles | 2 lines + 21 cycles (2,069 at 1,024 pixels a line) | met |
| static IR drop | at most 3% per rail | 1.85% (13.0 mV), fed over the M9 pins | met |
| power | estimate | 59.9 mW in the workload at TT (SRAMs 19.1, clock 7.1, leakage 0.9) | |
| SLVT share | at most 25% of cells | 1.3% (829 of 63,370) | met |
| starting utilization | 56% of the free area | 55.9% (core 219.672 x 110.160 um) | met |
| size | about 50,000 cells | 55,720 synthesized cells at NUM_DIRECTIONS 2 (52,293 without buffers and ties); 63,370 placed | met |
| routing | no violation | 0 router violations, 0 DRC markers beyond the stock classes, LVS clean | met |
| scan | 16 chains, 14 on pix_clk, 2 on hclk | 14 x 594 or 595 and 2 x 285 or 286 flops; the shift simulation of the final netlist passes on all 16 | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | met |
| coverage | 90% lines and branches | 99.4% lines, 98.8% branches | met |


## Status

The design is **not signed off**. The full `signoff run` of the routed
layout ends SIGNOFF OPEN, with these misses in `signoff/pending`: setup at SS
by 2.2 ps, the removal check of the pixel reset synchronizer in shift mode,
the clock-pin slew of the register leaves that carry the SRAM clocks, and
pin slew. Every other check passes, among them gatesim, equiv, rtl,
crossings, drc, lvs, routing, power and ir. Our own four-state reset check
passes on the RTL and fails on the final netlist, where `in_ready` stays
unknown after both resets; this is listed below and not settled.

Known weaknesses:
- The own four-state check of the final netlist sees `in_ready` unknown after
  reset, while the RTL check is clean. Snapshots of the netlist simulation
  show the pixel-side handshake registers cleared during reset, and the hclk
  side's request toggle `u_regs.request_q` known at the restart edge and
  unknown two cycles later: it toggles on `answer`, which reads
  `pending_last_q`, a register without reset that still holds the unknown
  from before the restart. The unknown then circulates through the toggle
  comparison on both sides. In silicon `pending_last_q` holds 0 or 1 and the
  request toggles once, one cycle apart, so we take this for a simulation
  unknown rather than a functional fault; a reset of `pending_last_q` would
  remove it and needs an RTL change after the freeze.
- The SRAM clock pins hang on register leaves with up to 23 um of wire, which
  slows those leaves' edges. A buffer beside each SRAM pin would take the
  load off; the clock-tree stage does not place one yet.
- In shift mode `pix_rst_n` is timed as a plain input, and its path to the
  reset synchronizer's clear pins misses removal by about 12 ps.
- Setup at SS is within a few ps of zero on the chroma Laplacians and on the
  `out_ready` input path. The datapath uses 15 of the 30 stages the latency
  bound allows.
- The routed wire density peaks at x = 158 to 173 um, over the operand and
  detector fences and just east of them: 81% in the fullest 2 um tile,
  against a median of 26% (`runs/fcs_density.png`).
- `rtl` rests on random runs for 281 of 27,713 compare points (detector
  squares), not on proof.
- Two control mutants survive (103, 108); both are unreachable with resets of
  the minimum length.


The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Own checks

`make signoff` runs these after the `signoff` command, on the final layout:

| check | what it does | seen to fail by |
|---|---|---|
| scan shift | Icarus simulation of the final netlist in shift mode: a pattern through each of the 16 chains, checked at every `scan_out` with the inversion that the chain's SDFH count gives; chain lengths traced from the netlist | `make scan-shift-broken`: two SI nets swapped, chains 2 and 5 must fail |
| four-state reset | Icarus simulation from an all-X state with both resets at their minimum length; no control output may be X or Z afterwards. Runs on the RTL (also in CI) and on the final netlist | `make reset-x-broken`: the reset of `out_valid`'s register removed |
| floorplan and layout | `scripts/floorplan_check.tcl` on the final database: starting utilization, macro places and keep-outs, slice registers inside their fences, density, pin sides, routing layers, supply connections, chains, SLVT share at most 25% | the SLVT share on a database with a third of its LVT cells swapped (`runs/own_checks.rst`) |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed; the clock-pin slew limit of the `signoff` command applies.

## Tools

The project needs these tools on the machine, where they are not installed by
`.ci/run`: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3.11. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's unit tests, the check of the generated cases, the lock, design, bench, coverage and mutants sign-off checks, the four-state reset check and its broken input, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-directions` | the same bench at NUM_DIRECTIONS 2 to 8 |
| `make report` | synthesis, floorplan, power grid, scan flops, placement with bit-slice fences, chain stitching, placed timing and picture |
| `make gds` | clock tree, global and detailed routing, the routed ECO, extraction, netlist, DEF and GDS |
| `make views` | the hand-off views under `build/fcs/views/`: GDS, LEF, a Liberty view per corner, netlist, SPEF and the SDC of both modes |
| `make signoff` | everything above, then `signoff run` in both modes and the own checks |
| `python3 tests/cases/gen.py` | regenerates the test cases with the reference model |

Build output goes under `build/` and every stage reruns only when the
content of its inputs changes. Stages run on 8 threads (`THREADS`), which is
part of each stage's inputs, so results repeat exactly.
