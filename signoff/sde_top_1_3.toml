# Release 1.3: the released top, on the layout of release 1.2, fed at the bumps' landings as the
# integration notes require of the chip. The limits are the top's; the design is the patched RTL.
include = ["signoff/sde_top.limits.toml", "signoff/sde_top_1_3.power.toml", "signoff/sde_top_trig_delay.frozen.toml"]
design = "eco/trig_delay/design.json"

[files]
synth = "build/trig_delay/synth.v"
def = "build/trig_delay/final.def"
gds = "build/trig_delay/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sde_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sde_top_shift.sdc"]

[[macro]]
name = "sde_channel"
lef = "build/sde_top/views/sde_channel.lef"
gds = "build/sde_channel/final.gds"
lib = { slow = "build/sde_top/views/sde_channel_slow.lib", typical = "build/sde_top/views/sde_channel_typical.lib", fast = "build/sde_top/views/sde_channel_fast.lib" }
report = "build/signoff/sde_channel/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# PORTS
# Every port is driven by a four-times buffer and loads 5 fF, as the partition's ports are.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# The fabric reset is the AHB bus reset, released on a clk_fabric edge and budgeted as the register
# port's inputs.
[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func"]
input_pct = [0, 45]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's own scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.u_sync.stage_q"]
modes = ["func"]
reason = "the core reset pin asserts at once and is released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift mode test_mode drives the core reset from its pin past the synchronizer, and the tester holds the pin through a shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.core_ack", "u_cdc.core_busy", "u_cdc.core_up", "u_reg.irq"]
reason = "the register request, its acknowledge, the core's busy and out-of-reset levels and the interrupt level each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_addr", "u_cdc.req_write", "u_cdc.req_wdata"]
to = ["u_cdc.c_addr", "u_cdc.c_write", "u_cdc.c_wdata"]
reason = "the request's address, direction and data stay stable from before the request toggles until its acknowledge returns, and the core side captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.resp_data"]
to = ["u_cdc.f_rdata"]
reason = "the read data stays stable from before the acknowledge toggles, and the fabric side captures it on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register port treats NONSEQ and SEQ transfers alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# ECO TARGETS
# The specification's Release 1.2 section derives them.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_moved"
max = 10

# Channel c's latency at 9 + d_c, from trig_in with d_c = c written on every channel (7 is stored
# as 6), and no trigger of any delay round off its 9 + d_c.
[[goal]]
figure = "bench_trigger_delay_offset_error_cycles"
max = 0

[[goal]]
figure = "bench_trigger_delay_latency_ch0_cycles"
min = 9
max = 9

[[goal]]
figure = "bench_trigger_delay_latency_ch1_cycles"
min = 10
max = 10

[[goal]]
figure = "bench_trigger_delay_latency_ch2_cycles"
min = 11
max = 11

[[goal]]
figure = "bench_trigger_delay_latency_ch3_cycles"
min = 12
max = 12

[[goal]]
figure = "bench_trigger_delay_latency_ch4_cycles"
min = 13
max = 13

[[goal]]
figure = "bench_trigger_delay_latency_ch5_cycles"
min = 14
max = 14

[[goal]]
figure = "bench_trigger_delay_latency_ch6_cycles"
min = 15
max = 15

[[goal]]
figure = "bench_trigger_delay_latency_ch7_cycles"
min = 15
max = 15
