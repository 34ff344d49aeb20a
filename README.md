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
the plan [doc/design_review.rst](doc/design_review.rst). The routed layout of
release 1.0 is drawn in `runs/fcs_routed.png`.

## Targets and results

Measured by the release run: `make signoff` from a clean clone of 708f83e,
on the layout of the RTL at 4157067 with the two-round routed ECO of flow
ce7a4e1 (`runs/release_1_0.rst`, `runs/closure_eco.rst`). Timing is from
sign-off's own extraction, in both modes at SS, TT and FF. Figures that rest
on the SRAM's typical-only Liberty are estimates.

| target | specification | measured | status |
|---|---|---|---|
| pixel clock | 889 ps at SS | setup +9.4 ps at SS (`u_detector` squares), +140 ps at TT, +196 ps at FF | met |
| fabric clock | 2.5 ns at SS | met; `hreadyout` and `hresp` leave registers | met |
| hold, func | met at every corner | +12.5 ps at SS, +10.9 ps at TT, +4.9 ps at FF (`scan_in[7]` to its first flop) | met |
| hold, shift | met at every corner | the same figures; removal at the reset synchronizer +64.8 ps at FF | met |
| clock-pin slew | at most 60 ps at TT | 40.7 ps, 0 of 9,470 clock pins over | met |
| port skew | 44.45 ps for `pix_clk` | 23.5 ps at SS | met |
| slew | Liberty's 320 ps | 0 pins over; worst 272 ps at SS | met |
| throughput | 1 pixel per cycle | 1.0 (`FIGURE pixels_per_cycle`) | met |
| latency | at most 2 lines + 36 cycles | 2 lines + 21 cycles (2,069 at 1,024 pixels a line) | met |
| static IR drop | at most 3% per rail | VDD 1.98% (13.9 mV), VSS 0.94% (6.61 mV), fed over the M9 pins | met |
| power | estimate | 60.6 mW in the workload at TT (SRAMs 19.1, clock tree 7.6, leakage 0.9) | |
| outline | die at most 25,643 um2 | die 223.560 x 114.480 um (25,593 um2), core 219.24 x 110.16 um at 55.9% starting utilization | met |
| size | about 50,000 cells | 54,790 synthesized cells at NUM_DIRECTIONS 2 | met |
| routing | no violation | 0 router violations, 0 DRC markers beyond the stock classes, LVS clean | met |
| scan | 16 chains, 14 on pix_clk, 2 on hclk | 14 x 635 or 636 and 2 x 286 flops; the shift simulation of the final netlist passes on all 16 | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | met |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | met |

## Status

The design is **signed off**: the release run ended SIGNOFF PASS with an
empty pending list, and every own check passed. The routed ECO that closed
it runs in two rounds (`flow/eco.tcl`, `flow/eco_local.tcl`): the first
moves clock leaves beside their registers and repairs slew, setup and hold,
the second repairs what the first round's route left; each routes again
only the nets of the changed cells and of their neighbours.

Known weaknesses:
- Hold at FF has 4.9 ps, on a path from a scan input port, so a top that
  adds clock skew at the ports eats into it.
- The tree stage leaves some clock leaves far from their registers, and the
  ECO moves them after detailed routing. The first ECO round changes 1,726
  cells and routes about half the nets again (59 minutes).
- The flow's content hashes include the build folder's path: a build in
  another folder reruns every stage.
- The settings bank's clock gate enable was the worst path at global route
  (-23.4 ps), since the gate's clock comes about 160 ps before the leaves'.
- The Liberty views read 10 to 60 ps more port slack than the block itself
  (no derate in the model), and their insertion delays in
  doc/integration.rst were read on the layout before the ECO.
- `rtl` rests on random runs for 280 of 29,543 compare points (detector
  squares), not on proof.
- Two control mutants survive (103, 108); doc/interface.rst gives why no
  port sees them at the minimum reset length.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Release 1.0

Release 1.0 is commit 708f83e (`runs/release_1_0.rst`). `make signoff`
from a clean clone of it ended `SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the own
checks at 9 passed, 0 failed; its figures are those of the table above.
`signoff run signoff/fcs.toml --release` on the same build ended
`SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`.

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
| `make gds` | clock tree, global and detailed routing, the two rounds of the routed ECO (`ECO_REPAIR=1`, the default; `0` keeps the routed database), extraction, netlist, DEF and GDS |
| `make views` | the hand-off views under `build/fcs/views/`: GDS, LEF, a Liberty view per corner, netlist, SPEF and the SDC of both modes |
| `make signoff` | everything above, then `signoff run` in both modes and the own checks, the views read-back among them |
| `make views-check` | the read-back of the hand-off views |
| `make floorplan-picture` | the floorplan picture `runs/fcs_floorplan.png` |
| `python3 tests/cases/gen.py` | regenerates the test cases with the reference model |

Build output goes under `build/` and every stage reruns only when the
content of its inputs changes. Stages run on 8 threads (`THREADS`), which is
part of each stage's inputs, so results repeat exactly.
