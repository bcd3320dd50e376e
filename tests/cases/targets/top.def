VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 48 ;
    - u_ch0 sde_channel + PLACED ( 5000 35000 ) N ;
    - u_ch1 sde_channel + PLACED ( 35000 35000 ) N ;
    - u_ch2 sde_channel + PLACED ( 65000 35000 ) N ;
    - u_ch3 sde_channel + PLACED ( 95000 35000 ) N ;
    - u_ch4 sde_channel + PLACED ( 5000 15000 ) FS ;
    - u_ch5 sde_channel + PLACED ( 35000 15000 ) FS ;
    - u_ch6 sde_channel + PLACED ( 65000 15000 ) FS ;
    - u_ch7 sde_channel + PLACED ( 95000 15000 ) FS ;
    - g_lane\[0\].u_bs_station_a.q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 30000 ) N ;
    - g_lane\[1\].u_bs_station_a.q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3080 30000 ) N ;
    - g_lane\[2\].u_bs_station_a.q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4160 30000 ) N ;
    - g_lane\[3\].u_bs_station_a.q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5240 30000 ) N ;
    - g_lane\[4\].u_bs_station_a.q\[4\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6320 30000 ) N ;
    - g_lane\[5\].u_bs_station_a.q\[5\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7400 30000 ) N ;
    - g_lane\[6\].u_bs_station_a.q\[6\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8480 30000 ) N ;
    - g_lane\[7\].u_bs_station_a.q\[7\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9560 30000 ) N ;
    - g_lane\[0\].u_bs_station_a.q\[8\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10640 30000 ) N ;
    - g_lane\[1\].u_bs_station_a.q\[9\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11720 30000 ) N ;
    - g_lane\[2\].u_bs_station_a.q\[10\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12800 30000 ) N ;
    - g_lane\[3\].u_bs_station_a.q\[11\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13880 30000 ) N ;
    - g_lane\[4\].u_bs_station_a.q\[12\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14960 30000 ) N ;
    - g_lane\[5\].u_bs_station_a.q\[13\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16040 30000 ) N ;
    - g_lane\[6\].u_bs_station_a.q\[14\] DFFHQNx1_ASAP7_75t_L + PLACED ( 17120 30000 ) N ;
    - g_lane\[7\].u_bs_station_a.q\[15\] DFFHQNx1_ASAP7_75t_L + PLACED ( 18200 30000 ) N ;
    - g_lane\[0\].u_bs_station_a.q\[16\] DFFHQNx1_ASAP7_75t_L + PLACED ( 19280 30000 ) N ;
    - g_lane\[1\].u_bs_station_a.q\[17\] DFFHQNx1_ASAP7_75t_L + PLACED ( 20360 30000 ) N ;
    - g_lane\[2\].u_bs_station_a.q\[18\] DFFHQNx1_ASAP7_75t_L + PLACED ( 21440 30000 ) N ;
    - g_lane\[3\].u_bs_station_a.q\[19\] DFFHQNx1_ASAP7_75t_L + PLACED ( 22520 30000 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 2000 30270 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2270 30270 ) FS ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 2540 30270 ) FS ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 2810 30270 ) FS ;
    - input4 BUFx2_ASAP7_75t_R + PLACED ( 3080 30270 ) FS ;
    - input5 BUFx2_ASAP7_75t_R + PLACED ( 3350 30270 ) FS ;
    - input6 BUFx2_ASAP7_75t_R + PLACED ( 3620 30270 ) FS ;
    - input7 BUFx2_ASAP7_75t_R + PLACED ( 3890 30270 ) FS ;
    - input8 BUFx2_ASAP7_75t_R + PLACED ( 4160 30270 ) FS ;
    - input9 BUFx2_ASAP7_75t_R + PLACED ( 4430 30270 ) FS ;
    - input10 BUFx2_ASAP7_75t_R + PLACED ( 4700 30270 ) FS ;
    - input11 BUFx2_ASAP7_75t_R + PLACED ( 4970 30270 ) FS ;
    - input12 BUFx2_ASAP7_75t_R + PLACED ( 5240 30270 ) FS ;
    - input13 BUFx2_ASAP7_75t_R + PLACED ( 5510 30270 ) FS ;
    - input14 BUFx2_ASAP7_75t_R + PLACED ( 5780 30270 ) FS ;
    - input15 BUFx2_ASAP7_75t_R + PLACED ( 6050 30270 ) FS ;
    - input16 BUFx2_ASAP7_75t_R + PLACED ( 6320 30270 ) FS ;
    - input17 BUFx2_ASAP7_75t_R + PLACED ( 6590 30270 ) FS ;
    - input18 BUFx2_ASAP7_75t_R + PLACED ( 6860 30270 ) FS ;
    - input19 BUFx2_ASAP7_75t_R + PLACED ( 7130 30270 ) FS ;
END COMPONENTS
END DESIGN
