include = "signoff/fcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fcs/1_synth.v"
odb = "build/fcs/final.odb"
gds = "build/fcs/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
