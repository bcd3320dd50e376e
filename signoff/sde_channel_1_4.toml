# Release 1.4: the partition with the power patches, laid out again by its own scripts with the
# release's overlay, on the same limits and port budgets as the partition.
include = "signoff/sde_channel.limits.toml"
design = "designs/sde_channel_1_4.json"

[files]
synth = "build/sde_channel_1_4/synth.v"
def = "build/sde_channel_1_4/final.def"
gds = "build/sde_channel_1_4/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sde_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sde_channel_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# PORTS
# One budget set for all eight placements: half the core period outside, in both modes.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus is 32 bits wide, and no channel register holds more than 28 written bits (PL_DATA)"

# THE TOP'S VIEW OF THE PARTITION
# The top keeps its layout, so the ports, pins, pin order and outline are those of the release 1.3
# partition. The macros' places and the supply pins are the project's own checks (make power-pins).
[frozen]
start = "build/sde_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER GOAL
# The standard cells' dynamic power at the workload: internal plus switching of every instance but
# the RAMs. The run's leakage figure holds the RAMs' Liberty leakage, 9 x 128.9 uW, a constant of the
# stand-in views. Release 1.3 gives 20.767 mW by the same formula (runs/power-baseline.rst).
[[goal]]
figure = "cell_dynamic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw - (leakage_power_mw - 1.1601)"
max = 17.652

[[goal]]
figure = "power_mw"
max = 77.428
