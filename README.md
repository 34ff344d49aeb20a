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
the plan [doc/design_review.rst](doc/design_review.rst). The routed layout
of release 1.1 is drawn in `runs/fcs_routed_1_1.png` and
`runs/fcs_density_1_1.png`, and that of release 1.0 in `runs/fcs_routed.png`;
`make pictures` drew them from the GDS.

## Targets and results

Release 1.1 (tag v1.1, commit f2e7805) is the signed-off release. It changes
the floorplan, pins, clock tree and hand-off views of release 1.0 (tag v1.0,
commit 708f83e) on the same RTL (4157067). The 1.1 column comes from its
release run, `make signoff` in a clean clone with an empty build folder at
8 threads (`runs/release_1_1.rst`); the 1.0 column from the 1.0 release run
(`runs/release_1_0.rst`). Timing is from sign-off's own extraction, in both
modes at SS, TT and FF. Figures that rest on the SRAM's typical-only Liberty
are estimates.

| target | specification | 1.1 | 1.0 | 1.1 status |
|---|---|---|---|---|
| pixel clock | 889 ps at SS | setup +9.5 ps at SS (a detector gradient), +151 ps at TT, +210 ps at FF | +9.4 ps at SS | met |
| fabric clock | 2.5 ns at SS | met | met | met |
| hold, func and shift | met at every corner | +17.1 / +11.5 / +5.1 ps at SS / TT / FF (FF: a detector operand register) | +12.5 / +10.9 / +4.9 ps at SS / TT / FF | met |
| clock-pin slew | at most 60 ps at TT | 33.0 ps, 0 of 9,470 clock pins over | 40.7 ps | met |
| port skew | 44.45 ps for `pix_clk` | 29.2 ps at SS | 23.5 ps at SS | met |
| slew | Liberty's 320 ps | 0 pins over; worst 293.8 ps at SS | 0 pins over | met |
| throughput | 1 pixel per cycle | 1.0 | 1.0 | met |
| latency | at most 2 lines + 36 cycles | 2 lines + 21 cycles | the same | met |
| static IR drop | at most 3% per rail | VDD 2.31% (16.1 mV), VSS 1.24% (8.65 mV) | VDD 1.98%, VSS 0.94% | met |
| power | estimate | 59.7 mW in the workload at TT (clock tree 7.4, SRAMs 19.1, leakage 0.9) | 60.6 mW (clock tree 7.6) | |
| outline | die at most 25,643 um2 | die 223.992 x 114.480 um (25,643 um2), fixed at the RTL freeze; 55.8% starting utilization | 223.560 x 114.480 um | met |
| size | about 50,000 cells | 54,790 synthesized cells | the same | met |
| routing | no violation | 0 router violations, DRC and LVS pass | the same | met |
| scan | 16 chains, 14 on pix_clk, 2 on hclk | 14 x 635 or 636 and 2 x 286 flops, shift simulation passes on all 16 | the same | met |
| mutants and coverage | 26 of 30, 14 of 20 control; 90% | 30 of 30, 18 of 20; 99.4% / 98.9% | 30 of 30, 18 of 20; 99.4% / 98.9% | met |

Clock latency at the register clock pins, at SS from the flow's report on
the final layout (early arrival, late arrival with the 5% derate):

| clock | 1.1 early | 1.1 late | 1.0 early | 1.0 late |
|---|---|---|---|---|
| `pix_clk` | 190.0 to 244.0 ps, mean 226.7 | 222.6 to 294.1 ps, mean 272.0 | 268.7 to 341.5 ps, mean 309.4 | 317.3 to 399.7 ps, mean 365.9 |
| `hclk` | 165.7 to 181.8 ps, mean 173.3 | 199.6 to 220.5 ps, mean 209.2 | 217.0 to 245.5 ps, mean 235.2 | 252.7 to 292.0 ps, mean 279.8 |

## Status

Release 1.1 is **signed off** and stays the released layout. Its release run,
`make signoff` in a clean clone of f2e7805 with an empty build folder, ended
`SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, with the own checks at 11 passed, 0 failed.
`signoff run --release` on the same build ended `SIGNOFF PASS fcs: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`. The 1.2
release run rebuilt it from an empty folder: the final DEF and netlist equal
the release build's, and its sign-off passed again with the same figures
(`runs/release_1_2.rst`).

Release 1.2 (ALPHA_OVERRIDE, revision 0x11) is an ECO on the 1.1 database
and is **not signed off**; `signoff/pending` lists what stands open. Its
patch, bench, model and constraints pass lock, design, bench, coverage and
mutants on the ECO configuration (`signoff/fcs_eco.toml`), and `equiv`
proved a placed ECO of the same flow equal to the patched synthesis (77
outputs, 9,491 registers). In the release run the ECO's local route ended
with 165 routing violations in the register block (x 30 to 70 um, y 90 to
110 um) after two rounds, so the ECO layout was not finished and none of
its layout checks ran (`runs/release_1_2.rst`).

What 1.1 changes:
- The outline is the one fixed at the RTL freeze, and the floorplan stage
  fails when the cells no longer fit it at 56% starting utilization.
- Every pin is placed from `flow/pin_plan.csv` and fixed. The integration
  notes give the plan as a table, and the views read-back fails on a LEF pin
  off its planned place.
- Each Liberty view is measured again in the block with the SDC's derates,
  late and early, so that no port reads more than 2 ps better than the
  block; the read-back compares every port at each corner.
- The clock tree is built for the floorplan: clock gates copied per cluster
  of 20 registers, ungated registers and SRAMs on balance buffers at the
  same depth, leaves placed by the tree stage. Global routing ended with
  setup met and hold +3.7 ps at FF (1.0: -23.4 and -8.8 ps).
- The routed ECO changes 366 cells (1.0: 1,740), 0.62% of the placed
  cells. Its first round routes every signal net again and keeps the clock
  wires; its second routes only the changed cells' nets and their
  neighbours'.
- The stage hashes leave out the build folder's path, and the ECO scripts
  share one copy of their procedures.

Known weaknesses:
- Release 1.2's ECO route ended with 165 violations in the register block
  in its release run, and its layout checks have not run
  (`signoff/pending`). The bared nets keep their 1.1 global-route guides; a
  fresh global route of them, or a full signal route, was not tried.
- Two serious review findings of release 1.2 (a commit that clears ENABLE
  at a back-to-back sof, a frame with no complete line) rest on a directed
  simulation outside the bench, not on a bench run.
- The ECO's fault copies of the override were made after the bench was
  written, from the patched lines.
- The routed ECO's first round routes every signal net again (57,876
  nets, 35.9 minutes). Every local route in that round stopped with
  violations in the slice region, where four placement repair buffers drive
  37 to 40 loads each. Splitting those nets before detailed routing was not
  tried.
- `pix_clk` late register arrivals spread 71.5 ps at SS, above the aim of
  about 60 ps; the early arrivals spread 53.9 ps. A lone ungated register
  on its own balance buffer is the earliest.
- Hold at FF has 5.1 ps left, on a detector operand register.
- `9_grt.odb`, `10_drt.odb` and `final.odb` differ in bytes between builds
  of the same inputs, with the same cells, connections and DEF. The tree
  stage, whose mirroring step was the cause of a changed layout in 1.1,
  now repeats byte for byte (`runs/tree_repeat.rst`).
- The Liberty views' 8 ps driver margin was derived on one layout at SS, and
  a top that reads only the late file is optimistic for hold at the outputs.
- `rtl` rests on random runs for 277 of 29,543 compare points
  (detector squares), not on proof.
- Two control mutants survive (103, 108); doc/interface.rst gives why no
  port sees them at the minimum reset length.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Release 1.2

Release 1.2 adds ALPHA_OVERRIDE (0x28): with its ENABLE set in a frame's
settings, every pixel of that frame is blended with its ALPHA in place of the
curve's alpha; BYPASS still gives 0, and the ID revision is 0x11. It is an
ECO on the routed database of release 1.1, which make still builds from the
committed RTL and scripts:

- `eco/` holds the RTL, model, bench and constraints patches, which
  `make eco-src` applies to a copy in `build/eco/src/`, and the ECO scripts.
- `eco/netlist_cones.py` finds the roots whose cones changed by SAT proofs
  against the 1.1 synthesis, patches a changed root ahead of its old cone
  where ABC proves `p ? a : old`, and takes whole new cones elsewhere: 124
  cone cells, 19 patches, 21 flops and a clock gate.
- `eco/eco.tcl` brings them into the 1.1 database, removes 22 dead cells,
  puts the new flops on the shortest chains, places only the new cells and
  routes only the changed nets and their neighbours; `eco/eco_repair.tcl`
  repairs what extraction shows without changing any start cell.
- `signoff/fcs_eco.toml` judges the ECO layout with the same limits, a
  `[frozen]` table against 1.1's final database and the ECO's targets as
  goals (derived in the specification, section ECO for revision 0x11).

The review of the change and the triage of its findings are in
`doc/design_review.rst`; the tree stage now repeats byte for byte
(`runs/tree_repeat.rst`); the hand-off SDC stands alone, one file per mode
and corner (`doc/integration.rst`, `runs/views_readback.rst`).

## Release 1.1

Release 1.1 is commit f2e7805, tagged v1.1 (`runs/release_1_1.rst`). `make
signoff` from a clean clone of it ended `SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the own
checks at 11 passed, 0 failed. `signoff run signoff/fcs.toml --release` on
the same build ended `SIGNOFF PASS fcs: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` in 25 minutes. A build from an empty
folder to the end of the own checks took 2 h 44 min at 8 threads, with
22.1 GB of peak memory.

## Release 1.0

Release 1.0 is commit 708f83e, tagged v1.0 (`runs/release_1_0.rst`). `make
signoff` from a clean clone of it ended `SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the own
checks at 9 passed, 0 failed. `signoff run signoff/fcs.toml --release` on
the same build ended `SIGNOFF PASS fcs: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`. It stays buildable from its own commit.
Its outline, pins and views differ from release 1.1's.

## Own checks

`make signoff` runs these after the `signoff` command, on the final layout:

| check | what it does | seen to fail by |
|---|---|---|
| scan shift | Icarus simulation of the final netlist in shift mode: a pattern through each of the 16 chains, checked at every `scan_out` with the inversion that the chain's SDFH count gives; chain lengths traced from the netlist | `make scan-shift-broken`: two SI nets swapped, chains 2 and 5 must fail |
| four-state reset | Icarus simulation from an all-X state with both resets at their minimum length; no control output may be X or Z afterwards. Runs on the RTL (also in CI) and on the final netlist | `make reset-x-broken`: the reset of `out_valid`'s register removed |
| floorplan and layout | `scripts/floorplan_check.tcl` on the final database: starting utilization, macro places and keep-outs, slice registers inside their fences with a count per slice group, density, pin sides, routing layers, supply connections, chains, SLVT share at most 25% | the SLVT share on a database with a third of its LVT cells swapped and a window register moved out of its fence (`runs/own_checks.rst`) |
| views read-back | the block timed from the hand-off netlist, SPEF and stand-alone hand-off SDC (read with `source` refused), and the LEF with each corner's late and early Liberty around one instance, with the same port budgets: fails where the Liberty reads more than 2 ps better than the block at any port; the GDS in KLayout against the LEF; every LEF pin at its place in the pin plan | `make views-check-broken` (a pin renamed), `make views-check-arc-broken` (the `out_ready` setup arc 10 ps faster), `make views-check-pins-broken` (`out_valid` moved one track), `make views-check-sdc-broken` (a hand-off SDC that still sources the measuring script) |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed; the clock-pin slew limit of the `signoff` command applies.

## Tools

The project needs these tools on the machine, where they are not installed by
`.ci/run`: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout and Python 3.11. `.ci/run` installs make, Python, git,
Tcl, GNU time and Debian's Icarus Verilog, which the newer one on the
path overrides. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's unit tests, the check of the generated cases, the lock, design, bench, coverage and mutants sign-off checks, the four-state reset check on the RTL and its broken input, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-directions` | the same bench at NUM_DIRECTIONS 2 to 8 |
| `make report` | synthesis, floorplan, power grid, scan flops, placement with the seven bit-slice fences, chain stitching, placed timing and picture |
| `make gds` | clock tree, global and detailed routing, the two rounds of the routed ECO (by default `ECO_REPAIR=1` and `ECO_ROUTE=full`, which routes every signal net again; `ECO_ROUTE=local` routes only the changed cells' nets and their neighbours, and `ECO_REPAIR=0` keeps the routed database), extraction, netlist, DEF and GDS |
| `make views` | the hand-off views under `build/fcs/views/`: GDS, LEF, a late and an early Liberty view per corner, netlist, SPEF and a stand-alone SDC for each mode and corner |
| `make signoff` | everything above, then `signoff run` in both modes and the own checks on the final layout |
| `make views-check` | the read-back of the hand-off views |
| `make floorplan-picture` | the floorplan picture `runs/fcs_floorplan.png` |
| `python3 tests/cases/gen.py` | regenerates the test cases with the reference model |

Build output goes under `build/` and every stage reruns only when the
content of its inputs changes. Stages run on 8 threads (`THREADS`), which is
part of each stage's inputs, so results repeat exactly.
