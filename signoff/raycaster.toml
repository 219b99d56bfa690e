# Raycaster sign-off configuration

include = "signoff/raycaster.limits.toml"
design = "design.json"

[vars]
odb = "build/raycaster/6_final.odb"

[files]
synth = "build/raycaster/1_synth.v"
odb = "$odb"
gds = "build/raycaster/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/raycaster.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/raycaster.sdc"]

# SRAM macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# Ports and bounds
[timing]
max_delay_ns = 1.0

# Shift mode keeps the functional port budgets, and the scan ports get a fifth of their
# clock's period in every mode.
[[timing.port]]
name = ["ray_*", "hit_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin asserts a two-flop reset_sync asynchronously and is released through it"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["req", "snap_req"]
reason = "command and snapshot requests are levels of the four-phase handshakes, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["ack", "snap_ack", "status_frame_valid", "status_rays", "status_fill_error", "rst_core"]
reason = "acknowledges and status bits are single core flops read by the fabric as levels"

[[crossing]]
scheme = "qualified"
from = ["shadow_*"]
reason = "the shadow copy is written only at command issue and holds while the request is high; the core loads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot"]
reason = "the counter snapshot holds while the snapshot acknowledge is high; the fabric loads it under the synchronized acknowledge"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]"]
reason = "every burst starts on a 1 KiB boundary, because both base addresses are 1 KiB aligned"

[[allow]]
what = "constant_output"
names = ["axi_arlen[0]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "the only burst lengths are 64 beats (ARLEN 63) for bricks and fine codes and 2 beats (ARLEN 1) for coarse codes"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word addressed, and SEQ and NONSEQ transfers are handled alike"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "beats are counted against ARLEN, and OKAY and EXOKAY are both good responses"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the chains stitched after placement"
