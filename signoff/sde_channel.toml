include = "signoff/sde_channel.limits.toml"
design = "designs/sde_channel.json"

[files]
synth = "build/sde_channel/synth.v"
def = "build/sde_channel/final.def"
gds = "build/sde_channel/final.gds"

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
