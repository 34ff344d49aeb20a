include = "signoff/fcs.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# UNUSED BUS BITS
# No register has a field in bits 22, 23 or 28 to 31, and NONSEQ and SEQ
# transfers are treated alike.
[[allow]]
what = "constant_output"
names = ["hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has a field in bits 28 to 31, which read as 0"

[[allow]]
what = "unread_input"
names = ["hwdata[22]", "hwdata[23]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable field in these bits"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are answered alike, so only htrans[1] is read"

# CROSSINGS
# The settings are frozen while a request is in flight, and the settings bank
# and the input side load them only in the cycle that starts a copy, which
# the synchronized request and frozen level arm.
[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_q", "u_regs.override_q", "u_regs.stripe_width_q", "u_regs.frame_height_q", "u_regs.chroma_gain_q",
  "u_regs.select_ratio_q", "u_regs.disp_floor_q", "u_regs.var_floor_q",
  "u_regs.gen_dir_gain[*].gen_stored.gain_q", "u_regs.gen_curve[*].knot_q"]
reason = "settings held while the request is in flight, loaded at a copy that the synchronized request and frozen level arm"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.frozen_q", "u_regs.u_pixel.acknowledge_q", "u_regs.u_pixel.copying_q",
  "u_regs.u_pixel.reload_q", "u_regs.u_pixel.event_toggle_q", "u_frame.busy_q"]
reason = "request, acknowledge and event toggles and the frozen, copying, reload and busy levels, each through an fcs_sync"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.reset_stage1_q", "u_pix_reset_sync.reset_stage2_q"]
reason = "the pixel reset is asserted at once and released through fcs_reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and the chains are stitched after placement"

# SCAN PORTS IN FUNC
# The locked limits budget every port in shift; in func the scan ports are
# idle but still timed, and get the same 30% of the pixel period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.267]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.267]

# FROZEN LAYOUT
# The ECO starts from release 1.1's final database. Its ports, pins, outline,
# placement and clock tree stay as they are, with these exceptions: the 22
# cells that the new AHB decode and response cones leave dead are removed,
# and the 21 new flops and the new clock gate join the clock tree.
[frozen]
start = "build/fcs/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_80571_", "_80572_", "_80573_", "_80574_", "_80575_", "_80578_", "_80579_", "_80581_", "_80583_",
  "_80586_", "_80587_", "_80588_", "_80589_", "_80590_", "_80591_", "_80592_", "_80677_", "_80764_",
  "_80816_", "_80817_", "hold12496", "hold12497", "u_regs.override_q*", "u_regs.u_gate_override.u_cell",
  "u_regs.u_pixel.bank_q[558]*", "u_regs.u_pixel.bank_q[559]*", "u_regs.u_pixel.bank_q[560]*",
  "u_regs.u_pixel.bank_q[561]*", "u_regs.u_pixel.bank_q[562]*", "u_regs.u_pixel.bank_q[563]*",
  "u_regs.u_pixel.bank_q[564]*", "u_confidence.override_q*", "u_confidence.override_alpha_q*"]
reason = "dead cells of the replaced AHB decode logic leave; the new ALPHA_OVERRIDE flops and their clock gate are new sinks and a new gate of the tree"

# ECO TARGETS
# Derived in the specification (ECO for revision 0x11) from the patch's
# synthesized size: 22 flops and gates, 124 cone cells and 45 patch cells,
# and up to one repair buffer for each.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2900

[[goal]]
figure = "cells_resized"
max = 0
