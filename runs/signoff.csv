name,figure,value
sde_channel,bench_encode_bits_per_cycle,11.9051
sde_channel,bench_encode_ideal_bits_per_cycle,12
sde_channel,bench_stream_bits_per_cycle,16
sde_channel,cell_area_um2,6701.84
sde_channel,core_area_um2,20351.8
sde_channel,die_area_um2,21000
sde_channel,encode_rate_ratio,0.992092
sde_channel,excepted_endpoints,0
sde_channel,exceptions,4
sde_channel,hold_slack_ns,0.004493
sde_channel,period_ns,0.909
sde_channel,power_mw,77.4288
sde_channel,setup_slack_ns,0.027458
sde_channel,synth_cells,35212
sde_channel,timed_endpoints,37664
sde_channel,wire_length_um,368450
sde_channel_1_4,bench_encode_bits_per_cycle,11.9051
sde_channel_1_4,bench_encode_ideal_bits_per_cycle,12
sde_channel_1_4,bench_stream_bits_per_cycle,16
sde_channel_1_4,cell_area_um2,6822.11
sde_channel_1_4,cell_dynamic_power_mw,16.8251
sde_channel_1_4,core_area_um2,20351.8
sde_channel_1_4,die_area_um2,21000
sde_channel_1_4,encode_rate_ratio,0.992092
sde_channel_1_4,excepted_endpoints,0
sde_channel_1_4,exceptions,4
sde_channel_1_4,hold_slack_ns,0.000916
sde_channel_1_4,period_ns,0.909
sde_channel_1_4,power_mw,73.4852
sde_channel_1_4,setup_slack_ns,0.020856
sde_channel_1_4,synth_cells,35261
sde_channel_1_4,timed_endpoints,37778
sde_channel_1_4,wire_length_um,386068
sde_top,bench_encode_bits_per_cycle,11.863
sde_top,bench_encode_ideal_bits_per_cycle,12
sde_top,bench_stream_bits_per_cycle,16
sde_top,bench_trigger_latency_cycles,9
sde_top,bench_trigger_latency_spread_cycles,0
sde_top,cell_area_um2,4520.18
sde_top,core_area_um2,247519
sde_top,die_area_um2,252102
sde_top,die_aspect_ratio,1.99985
sde_top,excepted_endpoints,4336
sde_top,exceptions,16
sde_top,hold_slack_ns,0.010485
sde_top,max_delays_ns,10.909
sde_top,period_ns,0.909
sde_top,power_mw,634.25
sde_top,setup_slack_ns,0.015709
sde_top,synth_cells,19124
sde_top,timed_endpoints,27021
sde_top,wire_length_um,702393
sde_top_1_3,bench_encode_bits_per_cycle,11.863
sde_top_1_3,bench_encode_ideal_bits_per_cycle,12
sde_top_1_3,bench_stream_bits_per_cycle,16
sde_top_1_3,bench_trigger_delay_latency_ch0_cycles,9
sde_top_1_3,bench_trigger_delay_latency_ch1_cycles,10
sde_top_1_3,bench_trigger_delay_latency_ch2_cycles,11
sde_top_1_3,bench_trigger_delay_latency_ch3_cycles,12
sde_top_1_3,bench_trigger_delay_latency_ch4_cycles,13
sde_top_1_3,bench_trigger_delay_latency_ch5_cycles,14
sde_top_1_3,bench_trigger_delay_latency_ch6_cycles,15
sde_top_1_3,bench_trigger_delay_latency_ch7_cycles,15
sde_top_1_3,bench_trigger_delay_offset_error_cycles,0
sde_top_1_3,bench_trigger_latency_cycles,9
sde_top_1_3,bench_trigger_latency_spread_cycles,0
sde_top_1_3,cell_area_um2,4581.84
sde_top_1_3,core_area_um2,247519
sde_top_1_3,die_area_um2,252102
sde_top_1_3,die_aspect_ratio,1.99985
sde_top_1_3,excepted_endpoints,4480
sde_top_1_3,exceptions,16
sde_top_1_3,hold_slack_ns,0.010485
sde_top_1_3,max_delays_ns,10.909
sde_top_1_3,period_ns,0.909
sde_top_1_3,power_mw,634.391
sde_top_1_3,setup_slack_ns,0.015004
sde_top_1_3,synth_cells,19394
sde_top_1_3,timed_endpoints,27309
sde_top_1_3,wire_length_um,714327
sde_top_1_3_1,bench_encode_bits_per_cycle,11.863
sde_top_1_3_1,bench_encode_ideal_bits_per_cycle,12
sde_top_1_3_1,bench_stream_bits_per_cycle,16
sde_top_1_3_1,bench_trigger_delay_latency_ch0_cycles,9
sde_top_1_3_1,bench_trigger_delay_latency_ch1_cycles,10
sde_top_1_3_1,bench_trigger_delay_latency_ch2_cycles,11
sde_top_1_3_1,bench_trigger_delay_latency_ch3_cycles,12
sde_top_1_3_1,bench_trigger_delay_latency_ch4_cycles,13
sde_top_1_3_1,bench_trigger_delay_latency_ch5_cycles,14
sde_top_1_3_1,bench_trigger_delay_latency_ch6_cycles,15
sde_top_1_3_1,bench_trigger_delay_latency_ch7_cycles,15
sde_top_1_3_1,bench_trigger_delay_offset_error_cycles,0
sde_top_1_3_1,bench_trigger_latency_cycles,9
sde_top_1_3_1,bench_trigger_latency_spread_cycles,0
sde_top_1_3_1,cell_area_um2,4752.64
sde_top_1_3_1,core_area_um2,247519
sde_top_1_3_1,die_area_um2,252102
sde_top_1_3_1,die_aspect_ratio,1.99985
sde_top_1_3_1,excepted_endpoints,4640
sde_top_1_3_1,exceptions,16
sde_top_1_3_1,hold_slack_ns,0.010118
sde_top_1_3_1,max_delays_ns,10.909
sde_top_1_3_1,period_ns,0.909
sde_top_1_3_1,power_mw,634.685
sde_top_1_3_1,setup_slack_ns,0.016252
sde_top_1_3_1,synth_cells,19718
sde_top_1_3_1,timed_endpoints,27629
sde_top_1_3_1,wire_length_um,714394
sde_top_trig_delay,bench_encode_bits_per_cycle,11.863
sde_top_trig_delay,bench_encode_ideal_bits_per_cycle,12
sde_top_trig_delay,bench_stream_bits_per_cycle,16
sde_top_trig_delay,bench_trigger_delay_latency_ch0_cycles,9
sde_top_trig_delay,bench_trigger_delay_latency_ch1_cycles,10
sde_top_trig_delay,bench_trigger_delay_latency_ch2_cycles,11
sde_top_trig_delay,bench_trigger_delay_latency_ch3_cycles,12
sde_top_trig_delay,bench_trigger_delay_latency_ch4_cycles,13
sde_top_trig_delay,bench_trigger_delay_latency_ch5_cycles,14
sde_top_trig_delay,bench_trigger_delay_latency_ch6_cycles,15
sde_top_trig_delay,bench_trigger_delay_latency_ch7_cycles,15
sde_top_trig_delay,bench_trigger_delay_offset_error_cycles,0
sde_top_trig_delay,bench_trigger_latency_cycles,9
sde_top_trig_delay,bench_trigger_latency_spread_cycles,0
sde_top_trig_delay,cell_area_um2,4581.84
sde_top_trig_delay,core_area_um2,247519
sde_top_trig_delay,die_area_um2,252102
sde_top_trig_delay,die_aspect_ratio,1.99985
sde_top_trig_delay,excepted_endpoints,4480
sde_top_trig_delay,exceptions,16
sde_top_trig_delay,hold_slack_ns,0.010485
sde_top_trig_delay,max_delays_ns,10.909
sde_top_trig_delay,period_ns,0.909
sde_top_trig_delay,power_mw,634.391
sde_top_trig_delay,setup_slack_ns,0.015004
sde_top_trig_delay,synth_cells,19394
sde_top_trig_delay,timed_endpoints,27309
sde_top_trig_delay,wire_length_um,714327
