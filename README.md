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
of release 1.2 is drawn in `runs/fcs_routed.png` and `runs/fcs_density.png`,
and that of release 1.1 in `runs/fcs_routed_1_1.png` and
`runs/fcs_density_1_1.png`; `make pictures` drew them from the GDS.

## Targets and results

Release 1.2 (revision 0x11) is a new layout of the RTL with ALPHA_OVERRIDE
and the BUSY and PENDING mends, with the replacement registers in bit-slice
columns. It keeps the outline and pin plan of release 1.1 (tag v1.1, commit
f2e7805). The 1.2 column comes from its release run, `make signoff` in a
clean clone at 8 threads (`runs/release_1_2.rst`); the 1.1 column from the
1.1 release run (`runs/release_1_1.rst`). Timing is from sign-off's own
extraction, in both modes at SS, TT and FF. Figures that rest on the SRAM's
typical-only Liberty are estimates.

| target | specification | 1.2 | 1.1 | 1.2 status |
|---|---|---|---|---|
| pixel clock | 889 ps at SS | setup +2.9 ps at SS (the curve position after the level register), +165.0 ps at TT, +218.7 ps at FF | +9.5 ps at SS | met |
| fabric clock | 2.5 ns at SS | met | met | met |
| hold, func and shift | met at every corner | +15.1 / +9.2 / +4.5 ps at SS / TT / FF (FF: a chroma register into a window scan input) | +17.1 / +11.5 / +5.1 ps | met |
| clock-pin slew | at most 60 ps at TT | 31.9 ps, 0 of 9,492 clock pins over | 33.0 ps | met |
| port skew | 44.45 ps for `pix_clk` | 34.9 ps at SS | 29.2 ps at SS | met |
| slew | Liberty's 320 ps | 0 pins over; worst 277.5 ps at SS | 0 pins over; worst 293.8 ps | met |
| throughput | 1 pixel per cycle | 1.0 | 1.0 | met |
| latency | at most 2 lines + 36 cycles | 2 lines + 21 cycles | the same | met |
| static IR drop | at most 3% per rail | VDD 0.97% (6.79 mV), VSS 1.29% (9.05 mV) | VDD 2.31%, VSS 1.24% | met |
| power | estimate | 60.1 mW in the workload at TT (clock tree 7.3, SRAMs 19.1, leakage 0.9) | 59.7 mW (clock tree 7.4) | |
| outline | die at most 25,643 um2 | die 223.992 x 114.480 um (25,643 um2), fixed at the RTL freeze; 55.7% starting utilization | the same; 55.8% | met |
| size | about 50,000 cells | 54,783 synthesized cells | 54,790 | met |
| bit slices | window, operand, detector operand and replacement datapath registers in slice columns after routing, timing closed | all 3,525 in their seven columns on the final database | 2,112 in three columns; the replacement registers placed freely | met |
| routing | no violation | 0 router violations, DRC and LVS pass | the same | met |
| scan | 16 chains, 14 on pix_clk, 2 on hclk | 14 x 636 or 637 and 2 x 290 flops, shift simulation passes on all 16 | 14 x 635 or 636 and 2 x 286 | met |
| mutants and coverage | 26 of 30, 14 of 20 control; 90% | 30 of 30, 19 of 20; 99.4% / 98.9% | 30 of 30, 18 of 20; 99.4% / 98.9% | met |

## Status

Release 1.2 is **signed off** and is the released layout: commit 27e0021,
tagged v1.2.
`make signoff` in its release run ended `SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the own
checks at 12 passed, 0 failed, and `signoff
run signoff/fcs.toml --release` on the same build ended `SIGNOFF PASS fcs:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. The run went in two parts in
one build folder: the first part's sign-off failed on the slew of one net
and on the crossing list, and the second ran from the ECO stage on with the
fix (`runs/release_1_2.rst`). `signoff/pending` is empty.

What 1.2 changes:
- ALPHA_OVERRIDE (0x28): with its ENABLE set in a frame's settings, every
  pixel of that frame is blended with its ALPHA in place of the curve's
  alpha; BYPASS still gives 0. The ID revision is 0x11 (fcs interface,
  Alpha override).
- BUSY stays high while a sof that was taken waits in the input register,
  unless a commit that clears ENABLE holds it.
- A COMMIT stays pending across a pixel reset for both values of the request
  toggle: PENDING stays high, and setting writes are refused, until the
  pixel side has copied the settings.
- The replace unit's 1,413 datapath registers stand in four bit-slice
  columns, one per pipeline stage, each centred on its registers' free
  placement (`runs/slices_replace.rst`). The floorplan check counts every
  group on the final database.
- A third ECO round splits the nets that the wire keeps near the slew limit
  (three nets, 15 buffers).
- The hand-off SDC is one stand-alone file per mode and corner, and the tree
  stage repeats byte for byte (`runs/views_readback.rst`,
  `runs/tree_repeat.rst`).

Known weaknesses:
- Setup at SS has 2.9 ps left (1.1: 9.5 ps), from the confidence level
  register to the curve position.
- Hold at FF has 4.5 ps left.
- The release run went in two parts, and the third ECO round's database was
  copied from a trial build with the same stage digest rather than built in
  the release folder (`runs/release_1_2.rst`).
- The ECO's first round routes every signal net again (57,781 nets, 40
  minutes), as in 1.1.
- `pix_clk` clock latency at SS runs from 198.6 to 298.6 ps in the flow's
  latency report of the final layout (1.1: 190 to 294 ps), against the
  plan's aim of about 60 ps of spread.
- The BUSY test in the bench catches a BUSY that reads 0 for one pixel
  cycle before a waiting sof starts its frame in 4 to 8 of 12 rounds per
  stream, and the PENDING test a PENDING that reads 0 for two `hclk` cycles
  across a pixel reset in 9 of 12 first-COMMIT rounds, since both drops are
  short against the `hclk` reads. The RTL passes all rounds.
- One control mutant survives (the reset of the frozen level's
  synchronizer, stuck at 1), which the fcs interface explains.
- `rtl` rests on random runs for 278 of 29,609 compare points (detector
  squares), not on proof.
- The Liberty views' 8 ps driver margin was derived on the 1.1 layout at SS,
  not again on 1.2, and a top that reads only the late file is optimistic
  for hold at the outputs.
- The pin plan placed the output pins across the output registers' band of
  1.1. In 1.2 those registers sit at the band's north end and above it
  (y 88.6 to 106.1 um), so the pins do not lie beside them all.
- The status and handshake bounds of the specification count the full
  one-period crossing delay of the SDC, so FRAME_COUNT's window at a pixel
  reset is given as 10 pixel cycles, where a simulation of the RTL without
  wire delay lost frames only up to 9.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

## Revision 0x11 as an ECO

Revision 0x11 was first built as an ECO on the routed database of release
1.1 (`runs/eco_1_2.rst`, `runs/eco_1_2_run.rst`). Its local route ended with
165 violations in the register block and it was never signed off. Release
1.2 does not use it. The patches, scripts and sign-off configuration stay in
`eco/`, outside the build and CI; they run at commit 01ddca4, where
`make eco-final` built them.

## Release 1.1

Release 1.1 is commit f2e7805, tagged v1.1 (`runs/release_1_1.rst`). `make
signoff` from a clean clone of it ended `SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the own
checks at 11 passed, 0 failed. `signoff run signoff/fcs.toml --release` on
the same build ended `SIGNOFF PASS fcs: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` in 25 minutes. It stays buildable from
its own commit.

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
| floorplan and layout | `scripts/floorplan_check.tcl` on the final database: starting utilization, macro places and keep-outs, slice registers inside their fences with a count per slice group, density, pin sides, routing layers, supply connections, chains, SLVT share at most 25% | the SLVT share on a database with a third of its LVT cells swapped, a window register moved out of its fence, and a replacement register moved out of its column on the 1.2 layout (`runs/own_checks.rst`) |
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
| `make gds` | clock tree, global and detailed routing, the three rounds of the routed ECO (by default `ECO_REPAIR=1` and `ECO_ROUTE=full`, whose first round routes every signal net again; `ECO_ROUTE=local` routes only the changed cells' nets and their neighbours there, the second round repairs locally, the third splits the nets near the slew limit, and `ECO_REPAIR=0` keeps the routed database in every round), extraction, netlist, DEF and GDS |
| `make views` | the hand-off views under `build/fcs/views/`: GDS, LEF, a late and an early Liberty view per corner, netlist, SPEF and a stand-alone SDC for each mode and corner |
| `make signoff` | everything above, then `signoff run` in both modes and the own checks on the final layout |
| `make views-check` | the read-back of the hand-off views |
| `make floorplan-picture` | the floorplan picture `runs/fcs_floorplan.png` |
| `python3 tests/cases/gen.py` | regenerates the test cases with the reference model |

Build output goes under `build/` and every stage reruns only when the
content of its inputs changes. Stages run on 8 threads (`THREADS`), which is
part of each stage's inputs, so results repeat exactly.
