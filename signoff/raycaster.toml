# Raycaster sign-off configuration

include = "signoff/raycaster.limits.toml"
design = "design.json"

[files]
synth = "build/raycaster/1_synth.v"
odb = "build/raycaster/6_final.odb"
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

# Clock-domain crossings, one entry each once the synthesized names are known:
#   command request, fabric to core, sync_bit
#   shadow copy, fabric to core, qualified by the synchronized request
#   command acknowledge, core to fabric, sync_bit
#   status bits (frame valid, rays in flight, fill error), core to fabric, sync_bit each
#   snapshot request and acknowledge, both ways, sync_bit each
#   counter snapshot, core to fabric, qualified by the synchronized acknowledge
#   core reset for STATUS bit 4, core to fabric, sync_bit

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the chains stitched after placement"
