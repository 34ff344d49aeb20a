# fcs: false-color and moire suppression

`fcs` is the false-color and moire suppression unit of a smartphone ISP, one
instance per camera pipe, hardened as one flat ASAP7 macro. It takes a 48-bit
Bayer/Y/Cb/Cr stream from demosaic at one pixel per cycle of a 1.125 GHz pixel
clock, detects aliased chroma with directional detectors and a windowed chroma
measure over a 5x5 window, and blends a directional median or a 1-4-6-4-1
low-pass into Cb and Cr by a confidence. Y passes delayed and unchanged. A
four-line buffer of six `fakeram_256x128` macros feeds the window, and the
settings are written over AHB-Lite on a 400 MHz fabric clock.

![placed layout](runs/fcs_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Measured at commit 990bb53 in a clean checkout, by `make ci` (records in
`runs/`). Placed figures are at SS, ideal clocks, placement
parasitics: they are not sign-off figures. Figures that rest on the SRAM's
typical-only Liberty are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.0 (`FIGURE pixels_per_cycle`) | bench, workload |
| latency, input to output register | at most 2 lines + 36 cycles | 2 lines + 21 cycles (2,069 at 1,024 pixels a line) | bench, workload |
| pixel clock setup at SS | 889 ps met | WNS -9.5 ps, TNS -46.4 ps, placed | `runs/placement_first.rst` |
| fabric clock setup at SS | 2.5 ns met | WNS +4.3 ps, placed | `runs/placement_first.rst` |
| hold at FF | met | not measured yet (no clock tree) | |
| starting utilization | 56% of the free area | 56.0% (core 217.51 x 109.08 um) | `runs/placement_first.rst` |
| SLVT share | at most 25% of cells | 0.3% (178 of 53,985), placed | `runs/placement_first.rst` |
| size | about 50,000 cells | 54,304 cells at NUM_DIRECTIONS 2 (50,943 without buffers and ties) | `runs/synth_size.rst` |
| static IR drop | at most 3% per rail | not measured yet | |
| scan | 16 chains, 14 on pix_clk, 2 on hclk | 14 x 560 or 561 and 2 x 285 or 286 flops, placed | floorplan check |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | CI sign-off run |
| coverage | 90% lines and branches | passes | CI sign-off run |

## Status

The design is **not signed off**. Synthesis, floorplan, power grid, scan
flops, bit-slice fences, chain stitching and detailed placement run on the
full design; the testbench passes all twelve runs, and the lock, design, bench,
coverage and mutants checks of `signoff` pass. The clock tree, routing, GDS,
hold repair and the full `signoff run` have not been done yet: each open check
stands in `signoff/pending`. The RTL is not frozen.

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

Known weaknesses:
- Placed pix_clk slack is -9.5 ps in the chroma Laplacians and near zero in the
  detectors and the confidence unit; the pipeline uses 19 of the 34 stages
  that the latency bound allows, so stages are still to be had there.
- `hresetn` reaches `hreadyout` and `hresp` through logic only, with 4.3 ps of
  slack across the block, from a south pin to north pins.
- The north strip is not fenced; the confidence unit is placed west of the
  strip's centre rather than at its east end.
- The datapath region sits at 56% density against the plan's 70%, because two
  directions make the datapath smaller than planned.
- Three control mutants survive: one changes only a timing that the
  specification leaves free, and two (lost resets on two flags) show nothing
  at the ports in any run tried.

## Tools

The project needs these tools on the machine, where they are not installed by
`.ci/run`: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3.11. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's unit tests, the check of the generated cases, the lock, design, bench, coverage and mutants sign-off checks, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-directions` | the same bench at NUM_DIRECTIONS 2 to 8 |
| `make place` | synthesis, floorplan, power grid, scan flops, global placement with bit-slice fences |
| `make report` | chain stitching, detailed placement, placed timing and the layout picture |
| `make check`, `make early` | the floorplan check, and `signoff run --early` on the placed database |
| `python3 tests/cases/gen.py` | regenerates the test cases with the reference model |

Build output goes under `build/` and every stage reruns only when the
content of its inputs changes.
