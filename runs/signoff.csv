name,figure,value
sde_channel,bench_encode_bits_per_cycle,11.9051
sde_channel,bench_encode_ideal_bits_per_cycle,12
sde_channel,bench_stream_bits_per_cycle,16
sde_channel,cell_area_um2,6686.93
sde_channel,core_area_um2,20351.8
sde_channel,die_area_um2,21000
sde_channel,encode_rate_ratio,0.992092
sde_channel,excepted_endpoints,0
sde_channel,exceptions,4
sde_channel,hold_slack_ns,0.009813
sde_channel,period_ns,0.909
sde_channel,power_mw,76.9804
sde_channel,setup_slack_ns,0.032404
sde_channel,synth_cells,35212
sde_channel,timed_endpoints,37664
sde_channel,wire_length_um,400075
