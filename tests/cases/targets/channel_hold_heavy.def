VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sde_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 580 ;
    - u_engine.state_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_engine.state_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1350 1080 ) N ;
    - u_engine.state_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_engine.state_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
    - u_engine.state_q\[4\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_engine.state_q\[5\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - u_engine.state_q\[6\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_engine.state_q\[7\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2970 1080 ) N ;
    - u_engine.state_q\[8\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_engine.state_q\[9\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 1080 ) N ;
    - u_engine.state_q\[10\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - u_engine.state_q\[11\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4050 1080 ) N ;
    - u_engine.state_q\[12\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_engine.state_q\[13\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4590 1080 ) N ;
    - u_engine.state_q\[14\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - u_engine.state_q\[15\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5130 1080 ) N ;
    - u_engine.state_q\[16\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_engine.state_q\[17\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5670 1080 ) N ;
    - u_engine.state_q\[18\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - u_engine.state_q\[19\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6210 1080 ) N ;
    - u_engine.state_q\[20\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_engine.state_q\[21\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6750 1080 ) N ;
    - u_engine.state_q\[22\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
    - u_engine.state_q\[23\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7290 1080 ) N ;
    - u_engine.state_q\[24\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_engine.state_q\[25\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7830 1080 ) N ;
    - u_engine.state_q\[26\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
    - u_engine.state_q\[27\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8370 1080 ) N ;
    - u_engine.state_q\[28\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_engine.state_q\[29\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8910 1080 ) N ;
    - u_engine.state_q\[30\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 1080 ) N ;
    - u_engine.state_q\[31\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9450 1080 ) N ;
    - u_engine.state_q\[32\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - u_engine.state_q\[33\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 1080 ) N ;
    - u_engine.state_q\[34\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 1080 ) N ;
    - u_engine.state_q\[35\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10530 1080 ) N ;
    - u_engine.state_q\[36\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_engine.state_q\[37\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11070 1080 ) N ;
    - u_engine.state_q\[38\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11340 1080 ) N ;
    - u_engine.state_q\[39\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11610 1080 ) N ;
    - u_engine.state_q\[40\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - u_engine.state_q\[41\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12150 1080 ) N ;
    - u_engine.state_q\[42\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12420 1080 ) N ;
    - u_engine.state_q\[43\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12690 1080 ) N ;
    - u_engine.state_q\[44\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
    - u_engine.state_q\[45\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13230 1080 ) N ;
    - u_engine.state_q\[46\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13500 1080 ) N ;
    - u_engine.state_q\[47\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13770 1080 ) N ;
    - u_engine.state_q\[48\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - u_engine.state_q\[49\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14310 1080 ) N ;
    - u_engine.state_q\[50\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14580 1080 ) N ;
    - u_engine.state_q\[51\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14850 1080 ) N ;
    - u_engine.state_q\[52\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1080 ) N ;
    - u_engine.state_q\[53\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15390 1080 ) N ;
    - u_engine.state_q\[54\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1080 ) N ;
    - u_engine.state_q\[55\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15930 1080 ) N ;
    - u_engine.state_q\[56\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
    - u_engine.state_q\[57\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16470 1080 ) N ;
    - u_engine.state_q\[58\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16740 1080 ) N ;
    - u_engine.state_q\[59\] DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 1080 ) N ;
    - u_engine.state_q\[60\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_engine.state_q\[61\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1350 1350 ) N ;
    - u_engine.state_q\[62\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1350 ) N ;
    - u_engine.state_q\[63\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1890 1350 ) N ;
    - u_engine.state_q\[64\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - u_engine.state_q\[65\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2430 1350 ) N ;
    - u_engine.state_q\[66\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
    - u_engine.state_q\[67\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2970 1350 ) N ;
    - u_engine.state_q\[68\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - u_engine.state_q\[69\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 1350 ) N ;
    - u_engine.state_q\[70\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
    - u_engine.state_q\[71\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4050 1350 ) N ;
    - u_engine.state_q\[72\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - u_engine.state_q\[73\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4590 1350 ) N ;
    - u_engine.state_q\[74\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1350 ) N ;
    - u_engine.state_q\[75\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5130 1350 ) N ;
    - u_engine.state_q\[76\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
    - u_engine.state_q\[77\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5670 1350 ) N ;
    - u_engine.state_q\[78\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5940 1350 ) N ;
    - u_engine.state_q\[79\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6210 1350 ) N ;
    - u_engine.state_q\[80\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1350 ) N ;
    - u_engine.state_q\[81\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6750 1350 ) N ;
    - u_engine.state_q\[82\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1350 ) N ;
    - u_engine.state_q\[83\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7290 1350 ) N ;
    - u_engine.state_q\[84\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1350 ) N ;
    - u_engine.state_q\[85\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7830 1350 ) N ;
    - u_engine.state_q\[86\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1350 ) N ;
    - u_engine.state_q\[87\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8370 1350 ) N ;
    - u_engine.state_q\[88\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1350 ) N ;
    - u_engine.state_q\[89\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8910 1350 ) N ;
    - u_engine.state_q\[90\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 1350 ) N ;
    - u_engine.state_q\[91\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9450 1350 ) N ;
    - u_engine.state_q\[92\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1350 ) N ;
    - u_engine.state_q\[93\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 1350 ) N ;
    - u_engine.state_q\[94\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 1350 ) N ;
    - u_engine.state_q\[95\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10530 1350 ) N ;
    - u_engine.state_q\[96\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1350 ) N ;
    - u_engine.state_q\[97\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11070 1350 ) N ;
    - u_engine.state_q\[98\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11340 1350 ) N ;
    - u_engine.state_q\[99\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11610 1350 ) N ;
    - u_engine.state_q\[100\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1350 ) N ;
    - u_engine.state_q\[101\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12150 1350 ) N ;
    - u_engine.state_q\[102\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12420 1350 ) N ;
    - u_engine.state_q\[103\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12690 1350 ) N ;
    - u_engine.state_q\[104\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1350 ) N ;
    - u_engine.state_q\[105\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13230 1350 ) N ;
    - u_engine.state_q\[106\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13500 1350 ) N ;
    - u_engine.state_q\[107\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13770 1350 ) N ;
    - u_engine.state_q\[108\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1350 ) N ;
    - u_engine.state_q\[109\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14310 1350 ) N ;
    - u_engine.state_q\[110\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14580 1350 ) N ;
    - u_engine.state_q\[111\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14850 1350 ) N ;
    - u_engine.state_q\[112\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1350 ) N ;
    - u_engine.state_q\[113\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15390 1350 ) N ;
    - u_engine.state_q\[114\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1350 ) N ;
    - u_engine.state_q\[115\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15930 1350 ) N ;
    - u_engine.state_q\[116\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1350 ) N ;
    - u_engine.state_q\[117\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16470 1350 ) N ;
    - u_engine.state_q\[118\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16740 1350 ) N ;
    - u_engine.state_q\[119\] DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 1350 ) N ;
    - u_engine.state_q\[120\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_engine.state_q\[121\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1350 1620 ) N ;
    - u_engine.state_q\[122\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1620 ) N ;
    - u_engine.state_q\[123\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1890 1620 ) N ;
    - u_engine.state_q\[124\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - u_engine.state_q\[125\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2430 1620 ) N ;
    - u_engine.state_q\[126\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - u_engine.state_q\[127\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2970 1620 ) N ;
    - u_engine.state_q\[128\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - u_engine.state_q\[129\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 1620 ) N ;
    - u_engine.state_q\[130\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
    - u_engine.state_q\[131\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4050 1620 ) N ;
    - u_engine.state_q\[132\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - u_engine.state_q\[133\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4590 1620 ) N ;
    - u_engine.state_q\[134\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1620 ) N ;
    - u_engine.state_q\[135\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5130 1620 ) N ;
    - u_engine.state_q\[136\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - u_engine.state_q\[137\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5670 1620 ) N ;
    - u_engine.state_q\[138\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5940 1620 ) N ;
    - u_engine.state_q\[139\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6210 1620 ) N ;
    - u_engine.state_q\[140\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1620 ) N ;
    - u_engine.state_q\[141\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6750 1620 ) N ;
    - u_engine.state_q\[142\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1620 ) N ;
    - u_engine.state_q\[143\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7290 1620 ) N ;
    - u_engine.state_q\[144\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1620 ) N ;
    - u_engine.state_q\[145\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7830 1620 ) N ;
    - u_engine.state_q\[146\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1620 ) N ;
    - u_engine.state_q\[147\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8370 1620 ) N ;
    - u_engine.state_q\[148\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
    - u_engine.state_q\[149\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8910 1620 ) N ;
    - u_engine.state_q\[150\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 1620 ) N ;
    - u_engine.state_q\[151\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9450 1620 ) N ;
    - u_engine.state_q\[152\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1620 ) N ;
    - u_engine.state_q\[153\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 1620 ) N ;
    - u_engine.state_q\[154\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 1620 ) N ;
    - u_engine.state_q\[155\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10530 1620 ) N ;
    - u_engine.state_q\[156\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1620 ) N ;
    - u_engine.state_q\[157\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11070 1620 ) N ;
    - u_engine.state_q\[158\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11340 1620 ) N ;
    - u_engine.state_q\[159\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11610 1620 ) N ;
    - u_engine.state_q\[160\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1620 ) N ;
    - u_engine.state_q\[161\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12150 1620 ) N ;
    - u_engine.state_q\[162\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12420 1620 ) N ;
    - u_engine.state_q\[163\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12690 1620 ) N ;
    - u_engine.state_q\[164\] DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1620 ) N ;
    - u_engine.state_q\[165\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13230 1620 ) N ;
    - u_engine.state_q\[166\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13500 1620 ) N ;
    - u_engine.state_q\[167\] DFFHQNx1_ASAP7_75t_L + PLACED ( 13770 1620 ) N ;
    - u_engine.state_q\[168\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1620 ) N ;
    - u_engine.state_q\[169\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14310 1620 ) N ;
    - u_engine.state_q\[170\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14580 1620 ) N ;
    - u_engine.state_q\[171\] DFFHQNx1_ASAP7_75t_L + PLACED ( 14850 1620 ) N ;
    - u_engine.state_q\[172\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1620 ) N ;
    - u_engine.state_q\[173\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15390 1620 ) N ;
    - u_engine.state_q\[174\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1620 ) N ;
    - u_engine.state_q\[175\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15930 1620 ) N ;
    - u_engine.state_q\[176\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1620 ) N ;
    - u_engine.state_q\[177\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16470 1620 ) N ;
    - u_engine.state_q\[178\] DFFHQNx1_ASAP7_75t_L + PLACED ( 16740 1620 ) N ;
    - u_engine.state_q\[179\] DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 1620 ) N ;
    - u_engine.state_q\[180\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - u_engine.state_q\[181\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1350 1890 ) N ;
    - u_engine.state_q\[182\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1890 ) N ;
    - u_engine.state_q\[183\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1890 1890 ) N ;
    - u_engine.state_q\[184\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - u_engine.state_q\[185\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2430 1890 ) N ;
    - u_engine.state_q\[186\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1890 ) N ;
    - u_engine.state_q\[187\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2970 1890 ) N ;
    - u_engine.state_q\[188\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1890 ) N ;
    - u_engine.state_q\[189\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 1890 ) N ;
    - u_engine.state_q\[190\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1890 ) N ;
    - u_engine.state_q\[191\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4050 1890 ) N ;
    - u_engine.state_q\[192\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
    - u_engine.state_q\[193\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4590 1890 ) N ;
    - u_engine.state_q\[194\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1890 ) N ;
    - u_engine.state_q\[195\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5130 1890 ) N ;
    - u_engine.state_q\[196\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1890 ) N ;
    - u_engine.state_q\[197\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5670 1890 ) N ;
    - u_engine.state_q\[198\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5940 1890 ) N ;
    - u_engine.state_q\[199\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6210 1890 ) N ;
    - u_engine.state_q\[200\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1890 ) N ;
    - u_engine.state_q\[201\] DFFHQNx1_ASAP7_75t_L + PLACED ( 6750 1890 ) N ;
    - u_engine.state_q\[202\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1890 ) N ;
    - u_engine.state_q\[203\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7290 1890 ) N ;
    - u_engine.state_q\[204\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1890 ) N ;
    - u_engine.state_q\[205\] DFFHQNx1_ASAP7_75t_L + PLACED ( 7830 1890 ) N ;
    - u_engine.state_q\[206\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1890 ) N ;
    - u_engine.state_q\[207\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8370 1890 ) N ;
    - u_engine.state_q\[208\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1890 ) N ;
    - u_engine.state_q\[209\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8910 1890 ) N ;
    - u_engine.state_q\[210\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 1890 ) N ;
    - u_engine.state_q\[211\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9450 1890 ) N ;
    - u_engine.state_q\[212\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1890 ) N ;
    - u_engine.state_q\[213\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 1890 ) N ;
    - u_engine.state_q\[214\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 1890 ) N ;
    - u_engine.state_q\[215\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10530 1890 ) N ;
    - u_engine.state_q\[216\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1890 ) N ;
    - u_engine.state_q\[217\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11070 1890 ) N ;
    - u_engine.state_q\[218\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11340 1890 ) N ;
    - u_engine.state_q\[219\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11610 1890 ) N ;
    - rebuffer0 BUFx2_ASAP7_75t_SL + PLACED ( 11880 1890 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + PLACED ( 12150 1890 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_SL + PLACED ( 12420 1890 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_SL + PLACED ( 12690 1890 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_SL + PLACED ( 12960 1890 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_SL + PLACED ( 13230 1890 ) N ;
    - rebuffer6 BUFx2_ASAP7_75t_SL + PLACED ( 13500 1890 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_SL + PLACED ( 13770 1890 ) N ;
    - rebuffer8 BUFx2_ASAP7_75t_SL + PLACED ( 14040 1890 ) N ;
    - rebuffer9 BUFx2_ASAP7_75t_SL + PLACED ( 14310 1890 ) N ;
    - rebuffer10 BUFx2_ASAP7_75t_SL + PLACED ( 14580 1890 ) N ;
    - rebuffer11 BUFx2_ASAP7_75t_SL + PLACED ( 14850 1890 ) N ;
    - rebuffer12 BUFx2_ASAP7_75t_SL + PLACED ( 15120 1890 ) N ;
    - rebuffer13 BUFx2_ASAP7_75t_SL + PLACED ( 15390 1890 ) N ;
    - rebuffer14 BUFx2_ASAP7_75t_SL + PLACED ( 15660 1890 ) N ;
    - rebuffer15 BUFx2_ASAP7_75t_SL + PLACED ( 15930 1890 ) N ;
    - rebuffer16 BUFx2_ASAP7_75t_SL + PLACED ( 16200 1890 ) N ;
    - rebuffer17 BUFx2_ASAP7_75t_SL + PLACED ( 16470 1890 ) N ;
    - rebuffer18 BUFx2_ASAP7_75t_SL + PLACED ( 16740 1890 ) N ;
    - rebuffer19 BUFx2_ASAP7_75t_SL + PLACED ( 17010 1890 ) N ;
    - rebuffer20 BUFx2_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - rebuffer21 BUFx2_ASAP7_75t_SL + PLACED ( 1350 2160 ) N ;
    - rebuffer22 BUFx2_ASAP7_75t_SL + PLACED ( 1620 2160 ) N ;
    - rebuffer23 BUFx2_ASAP7_75t_SL + PLACED ( 1890 2160 ) N ;
    - rebuffer24 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - rebuffer25 BUFx2_ASAP7_75t_SL + PLACED ( 2430 2160 ) N ;
    - rebuffer26 BUFx2_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - rebuffer27 BUFx2_ASAP7_75t_SL + PLACED ( 2970 2160 ) N ;
    - rebuffer28 BUFx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - rebuffer29 BUFx2_ASAP7_75t_SL + PLACED ( 3510 2160 ) N ;
    - rebuffer30 BUFx2_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - rebuffer31 BUFx2_ASAP7_75t_SL + PLACED ( 4050 2160 ) N ;
    - rebuffer32 BUFx2_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - rebuffer33 BUFx2_ASAP7_75t_SL + PLACED ( 4590 2160 ) N ;
    - rebuffer34 BUFx2_ASAP7_75t_SL + PLACED ( 4860 2160 ) N ;
    - rebuffer35 BUFx2_ASAP7_75t_SL + PLACED ( 5130 2160 ) N ;
    - rebuffer36 BUFx2_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - rebuffer37 BUFx2_ASAP7_75t_SL + PLACED ( 5670 2160 ) N ;
    - rebuffer38 BUFx2_ASAP7_75t_SL + PLACED ( 5940 2160 ) N ;
    - rebuffer39 BUFx2_ASAP7_75t_SL + PLACED ( 6210 2160 ) N ;
    - rebuffer40 BUFx2_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - rebuffer41 BUFx2_ASAP7_75t_SL + PLACED ( 6750 2160 ) N ;
    - rebuffer42 BUFx2_ASAP7_75t_SL + PLACED ( 7020 2160 ) N ;
    - rebuffer43 BUFx2_ASAP7_75t_SL + PLACED ( 7290 2160 ) N ;
    - rebuffer44 BUFx2_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - rebuffer45 BUFx2_ASAP7_75t_SL + PLACED ( 7830 2160 ) N ;
    - rebuffer46 BUFx2_ASAP7_75t_SL + PLACED ( 8100 2160 ) N ;
    - rebuffer47 BUFx2_ASAP7_75t_SL + PLACED ( 8370 2160 ) N ;
    - rebuffer48 BUFx2_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - rebuffer49 BUFx2_ASAP7_75t_SL + PLACED ( 8910 2160 ) N ;
    - rebuffer50 BUFx2_ASAP7_75t_SL + PLACED ( 9180 2160 ) N ;
    - rebuffer51 BUFx2_ASAP7_75t_SL + PLACED ( 9450 2160 ) N ;
    - rebuffer52 BUFx2_ASAP7_75t_SL + PLACED ( 9720 2160 ) N ;
    - rebuffer53 BUFx2_ASAP7_75t_SL + PLACED ( 9990 2160 ) N ;
    - rebuffer54 BUFx2_ASAP7_75t_SL + PLACED ( 10260 2160 ) N ;
    - rebuffer55 BUFx2_ASAP7_75t_SL + PLACED ( 10530 2160 ) N ;
    - rebuffer56 BUFx2_ASAP7_75t_SL + PLACED ( 10800 2160 ) N ;
    - rebuffer57 BUFx2_ASAP7_75t_SL + PLACED ( 11070 2160 ) N ;
    - rebuffer58 BUFx2_ASAP7_75t_SL + PLACED ( 11340 2160 ) N ;
    - rebuffer59 BUFx2_ASAP7_75t_SL + PLACED ( 11610 2160 ) N ;
    - rebuffer60 BUFx2_ASAP7_75t_SL + PLACED ( 11880 2160 ) N ;
    - rebuffer61 BUFx2_ASAP7_75t_SL + PLACED ( 12150 2160 ) N ;
    - rebuffer62 BUFx2_ASAP7_75t_SL + PLACED ( 12420 2160 ) N ;
    - rebuffer63 BUFx2_ASAP7_75t_SL + PLACED ( 12690 2160 ) N ;
    - rebuffer64 BUFx2_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
    - rebuffer65 BUFx2_ASAP7_75t_SL + PLACED ( 13230 2160 ) N ;
    - rebuffer66 BUFx2_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - rebuffer67 BUFx2_ASAP7_75t_SL + PLACED ( 13770 2160 ) N ;
    - rebuffer68 BUFx2_ASAP7_75t_SL + PLACED ( 14040 2160 ) N ;
    - rebuffer69 BUFx2_ASAP7_75t_SL + PLACED ( 14310 2160 ) N ;
    - rebuffer70 BUFx2_ASAP7_75t_SL + PLACED ( 14580 2160 ) N ;
    - rebuffer71 BUFx2_ASAP7_75t_SL + PLACED ( 14850 2160 ) N ;
    - rebuffer72 BUFx2_ASAP7_75t_SL + PLACED ( 15120 2160 ) N ;
    - rebuffer73 BUFx2_ASAP7_75t_SL + PLACED ( 15390 2160 ) N ;
    - rebuffer74 BUFx2_ASAP7_75t_SL + PLACED ( 15660 2160 ) N ;
    - rebuffer75 BUFx2_ASAP7_75t_SL + PLACED ( 15930 2160 ) N ;
    - rebuffer76 BUFx2_ASAP7_75t_SL + PLACED ( 16200 2160 ) N ;
    - rebuffer77 BUFx2_ASAP7_75t_SL + PLACED ( 16470 2160 ) N ;
    - rebuffer78 BUFx2_ASAP7_75t_SL + PLACED ( 16740 2160 ) N ;
    - rebuffer79 BUFx2_ASAP7_75t_SL + PLACED ( 17010 2160 ) N ;
    - rebuffer80 BUFx2_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - rebuffer81 BUFx2_ASAP7_75t_R + PLACED ( 1350 2430 ) N ;
    - rebuffer82 BUFx2_ASAP7_75t_R + PLACED ( 1620 2430 ) N ;
    - rebuffer83 BUFx2_ASAP7_75t_R + PLACED ( 1890 2430 ) N ;
    - rebuffer84 BUFx2_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - rebuffer85 BUFx2_ASAP7_75t_R + PLACED ( 2430 2430 ) N ;
    - rebuffer86 BUFx2_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - rebuffer87 BUFx2_ASAP7_75t_R + PLACED ( 2970 2430 ) N ;
    - rebuffer88 BUFx2_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - rebuffer89 BUFx2_ASAP7_75t_R + PLACED ( 3510 2430 ) N ;
    - rebuffer90 BUFx2_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - rebuffer91 BUFx2_ASAP7_75t_R + PLACED ( 4050 2430 ) N ;
    - rebuffer92 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - rebuffer93 BUFx2_ASAP7_75t_R + PLACED ( 4590 2430 ) N ;
    - rebuffer94 BUFx2_ASAP7_75t_R + PLACED ( 4860 2430 ) N ;
    - rebuffer95 BUFx2_ASAP7_75t_R + PLACED ( 5130 2430 ) N ;
    - rebuffer96 BUFx2_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - rebuffer97 BUFx2_ASAP7_75t_R + PLACED ( 5670 2430 ) N ;
    - rebuffer98 BUFx2_ASAP7_75t_R + PLACED ( 5940 2430 ) N ;
    - rebuffer99 BUFx2_ASAP7_75t_R + PLACED ( 6210 2430 ) N ;
    - rebuffer100 BUFx2_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - rebuffer101 BUFx2_ASAP7_75t_R + PLACED ( 6750 2430 ) N ;
    - rebuffer102 BUFx2_ASAP7_75t_R + PLACED ( 7020 2430 ) N ;
    - rebuffer103 BUFx2_ASAP7_75t_R + PLACED ( 7290 2430 ) N ;
    - rebuffer104 BUFx2_ASAP7_75t_R + PLACED ( 7560 2430 ) N ;
    - rebuffer105 BUFx2_ASAP7_75t_R + PLACED ( 7830 2430 ) N ;
    - rebuffer106 BUFx2_ASAP7_75t_R + PLACED ( 8100 2430 ) N ;
    - rebuffer107 BUFx2_ASAP7_75t_R + PLACED ( 8370 2430 ) N ;
    - rebuffer108 BUFx2_ASAP7_75t_R + PLACED ( 8640 2430 ) N ;
    - rebuffer109 BUFx2_ASAP7_75t_R + PLACED ( 8910 2430 ) N ;
    - rebuffer110 BUFx2_ASAP7_75t_R + PLACED ( 9180 2430 ) N ;
    - rebuffer111 BUFx2_ASAP7_75t_R + PLACED ( 9450 2430 ) N ;
    - rebuffer112 BUFx2_ASAP7_75t_R + PLACED ( 9720 2430 ) N ;
    - rebuffer113 BUFx2_ASAP7_75t_R + PLACED ( 9990 2430 ) N ;
    - rebuffer114 BUFx2_ASAP7_75t_R + PLACED ( 10260 2430 ) N ;
    - rebuffer115 BUFx2_ASAP7_75t_R + PLACED ( 10530 2430 ) N ;
    - rebuffer116 BUFx2_ASAP7_75t_R + PLACED ( 10800 2430 ) N ;
    - rebuffer117 BUFx2_ASAP7_75t_R + PLACED ( 11070 2430 ) N ;
    - rebuffer118 BUFx2_ASAP7_75t_R + PLACED ( 11340 2430 ) N ;
    - rebuffer119 BUFx2_ASAP7_75t_R + PLACED ( 11610 2430 ) N ;
    - rebuffer120 BUFx2_ASAP7_75t_R + PLACED ( 11880 2430 ) N ;
    - rebuffer121 BUFx2_ASAP7_75t_R + PLACED ( 12150 2430 ) N ;
    - rebuffer122 BUFx2_ASAP7_75t_R + PLACED ( 12420 2430 ) N ;
    - rebuffer123 BUFx2_ASAP7_75t_R + PLACED ( 12690 2430 ) N ;
    - rebuffer124 BUFx2_ASAP7_75t_R + PLACED ( 12960 2430 ) N ;
    - rebuffer125 BUFx2_ASAP7_75t_R + PLACED ( 13230 2430 ) N ;
    - rebuffer126 BUFx2_ASAP7_75t_R + PLACED ( 13500 2430 ) N ;
    - rebuffer127 BUFx2_ASAP7_75t_R + PLACED ( 13770 2430 ) N ;
    - rebuffer128 BUFx2_ASAP7_75t_R + PLACED ( 14040 2430 ) N ;
    - rebuffer129 BUFx2_ASAP7_75t_R + PLACED ( 14310 2430 ) N ;
    - rebuffer130 BUFx2_ASAP7_75t_R + PLACED ( 14580 2430 ) N ;
    - rebuffer131 BUFx2_ASAP7_75t_R + PLACED ( 14850 2430 ) N ;
    - rebuffer132 BUFx2_ASAP7_75t_R + PLACED ( 15120 2430 ) N ;
    - rebuffer133 BUFx2_ASAP7_75t_R + PLACED ( 15390 2430 ) N ;
    - rebuffer134 BUFx2_ASAP7_75t_R + PLACED ( 15660 2430 ) N ;
    - rebuffer135 BUFx2_ASAP7_75t_R + PLACED ( 15930 2430 ) N ;
    - rebuffer136 BUFx2_ASAP7_75t_R + PLACED ( 16200 2430 ) N ;
    - rebuffer137 BUFx2_ASAP7_75t_R + PLACED ( 16470 2430 ) N ;
    - rebuffer138 BUFx2_ASAP7_75t_R + PLACED ( 16740 2430 ) N ;
    - rebuffer139 BUFx2_ASAP7_75t_R + PLACED ( 17010 2430 ) N ;
    - rebuffer140 BUFx2_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - rebuffer141 BUFx2_ASAP7_75t_R + PLACED ( 1350 2700 ) N ;
    - rebuffer142 BUFx2_ASAP7_75t_R + PLACED ( 1620 2700 ) N ;
    - rebuffer143 BUFx2_ASAP7_75t_R + PLACED ( 1890 2700 ) N ;
    - rebuffer144 BUFx2_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - rebuffer145 BUFx2_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
    - rebuffer146 BUFx2_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - rebuffer147 BUFx2_ASAP7_75t_R + PLACED ( 2970 2700 ) N ;
    - rebuffer148 BUFx2_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - rebuffer149 BUFx2_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - rebuffer150 BUFx2_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - rebuffer151 BUFx2_ASAP7_75t_R + PLACED ( 4050 2700 ) N ;
    - rebuffer152 BUFx2_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - rebuffer153 BUFx2_ASAP7_75t_R + PLACED ( 4590 2700 ) N ;
    - rebuffer154 BUFx2_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - rebuffer155 BUFx2_ASAP7_75t_R + PLACED ( 5130 2700 ) N ;
    - rebuffer156 BUFx2_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - rebuffer157 BUFx2_ASAP7_75t_R + PLACED ( 5670 2700 ) N ;
    - rebuffer158 BUFx2_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - rebuffer159 BUFx2_ASAP7_75t_R + PLACED ( 6210 2700 ) N ;
    - rebuffer160 BUFx2_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - rebuffer161 BUFx2_ASAP7_75t_R + PLACED ( 6750 2700 ) N ;
    - rebuffer162 BUFx2_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - rebuffer163 BUFx2_ASAP7_75t_R + PLACED ( 7290 2700 ) N ;
    - rebuffer164 BUFx2_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - rebuffer165 BUFx2_ASAP7_75t_R + PLACED ( 7830 2700 ) N ;
    - rebuffer166 BUFx2_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
    - rebuffer167 BUFx2_ASAP7_75t_R + PLACED ( 8370 2700 ) N ;
    - rebuffer168 BUFx2_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
    - rebuffer169 BUFx2_ASAP7_75t_R + PLACED ( 8910 2700 ) N ;
    - rebuffer170 BUFx2_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
    - rebuffer171 BUFx2_ASAP7_75t_R + PLACED ( 9450 2700 ) N ;
    - rebuffer172 BUFx2_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
    - rebuffer173 BUFx2_ASAP7_75t_R + PLACED ( 9990 2700 ) N ;
    - rebuffer174 BUFx2_ASAP7_75t_R + PLACED ( 10260 2700 ) N ;
    - rebuffer175 BUFx2_ASAP7_75t_R + PLACED ( 10530 2700 ) N ;
    - rebuffer176 BUFx2_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - rebuffer177 BUFx2_ASAP7_75t_R + PLACED ( 11070 2700 ) N ;
    - rebuffer178 BUFx2_ASAP7_75t_R + PLACED ( 11340 2700 ) N ;
    - rebuffer179 BUFx2_ASAP7_75t_R + PLACED ( 11610 2700 ) N ;
    - rebuffer180 BUFx2_ASAP7_75t_R + PLACED ( 11880 2700 ) N ;
    - rebuffer181 BUFx2_ASAP7_75t_R + PLACED ( 12150 2700 ) N ;
    - rebuffer182 BUFx2_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
    - rebuffer183 BUFx2_ASAP7_75t_R + PLACED ( 12690 2700 ) N ;
    - rebuffer184 BUFx2_ASAP7_75t_R + PLACED ( 12960 2700 ) N ;
    - rebuffer185 BUFx2_ASAP7_75t_R + PLACED ( 13230 2700 ) N ;
    - rebuffer186 BUFx2_ASAP7_75t_R + PLACED ( 13500 2700 ) N ;
    - rebuffer187 BUFx2_ASAP7_75t_R + PLACED ( 13770 2700 ) N ;
    - rebuffer188 BUFx2_ASAP7_75t_R + PLACED ( 14040 2700 ) N ;
    - rebuffer189 BUFx2_ASAP7_75t_R + PLACED ( 14310 2700 ) N ;
    - rebuffer190 BUFx2_ASAP7_75t_R + PLACED ( 14580 2700 ) N ;
    - rebuffer191 BUFx2_ASAP7_75t_R + PLACED ( 14850 2700 ) N ;
    - rebuffer192 BUFx2_ASAP7_75t_R + PLACED ( 15120 2700 ) N ;
    - rebuffer193 BUFx2_ASAP7_75t_R + PLACED ( 15390 2700 ) N ;
    - rebuffer194 BUFx2_ASAP7_75t_R + PLACED ( 15660 2700 ) N ;
    - rebuffer195 BUFx2_ASAP7_75t_R + PLACED ( 15930 2700 ) N ;
    - rebuffer196 BUFx2_ASAP7_75t_R + PLACED ( 16200 2700 ) N ;
    - rebuffer197 BUFx2_ASAP7_75t_R + PLACED ( 16470 2700 ) N ;
    - rebuffer198 BUFx2_ASAP7_75t_R + PLACED ( 16740 2700 ) N ;
    - rebuffer199 BUFx2_ASAP7_75t_R + PLACED ( 17010 2700 ) N ;
    - rebuffer200 BUFx2_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - rebuffer201 BUFx2_ASAP7_75t_R + PLACED ( 1350 2970 ) N ;
    - rebuffer202 BUFx2_ASAP7_75t_R + PLACED ( 1620 2970 ) N ;
    - rebuffer203 BUFx2_ASAP7_75t_R + PLACED ( 1890 2970 ) N ;
    - rebuffer204 BUFx2_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - rebuffer205 BUFx2_ASAP7_75t_R + PLACED ( 2430 2970 ) N ;
    - rebuffer206 BUFx2_ASAP7_75t_R + PLACED ( 2700 2970 ) N ;
    - rebuffer207 BUFx2_ASAP7_75t_R + PLACED ( 2970 2970 ) N ;
    - rebuffer208 BUFx2_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - rebuffer209 BUFx2_ASAP7_75t_R + PLACED ( 3510 2970 ) N ;
    - rebuffer210 BUFx2_ASAP7_75t_R + PLACED ( 3780 2970 ) N ;
    - rebuffer211 BUFx2_ASAP7_75t_R + PLACED ( 4050 2970 ) N ;
    - rebuffer212 BUFx2_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - rebuffer213 BUFx2_ASAP7_75t_R + PLACED ( 4590 2970 ) N ;
    - rebuffer214 BUFx2_ASAP7_75t_R + PLACED ( 4860 2970 ) N ;
    - rebuffer215 BUFx2_ASAP7_75t_R + PLACED ( 5130 2970 ) N ;
    - rebuffer216 BUFx2_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - rebuffer217 BUFx2_ASAP7_75t_R + PLACED ( 5670 2970 ) N ;
    - rebuffer218 BUFx2_ASAP7_75t_R + PLACED ( 5940 2970 ) N ;
    - rebuffer219 BUFx2_ASAP7_75t_R + PLACED ( 6210 2970 ) N ;
    - rebuffer220 BUFx2_ASAP7_75t_R + PLACED ( 6480 2970 ) N ;
    - rebuffer221 BUFx2_ASAP7_75t_R + PLACED ( 6750 2970 ) N ;
    - rebuffer222 BUFx2_ASAP7_75t_R + PLACED ( 7020 2970 ) N ;
    - rebuffer223 BUFx2_ASAP7_75t_R + PLACED ( 7290 2970 ) N ;
    - rebuffer224 BUFx2_ASAP7_75t_R + PLACED ( 7560 2970 ) N ;
    - rebuffer225 BUFx2_ASAP7_75t_R + PLACED ( 7830 2970 ) N ;
    - rebuffer226 BUFx2_ASAP7_75t_R + PLACED ( 8100 2970 ) N ;
    - rebuffer227 BUFx2_ASAP7_75t_R + PLACED ( 8370 2970 ) N ;
    - rebuffer228 BUFx2_ASAP7_75t_R + PLACED ( 8640 2970 ) N ;
    - rebuffer229 BUFx2_ASAP7_75t_R + PLACED ( 8910 2970 ) N ;
    - hold230 BUFx2_ASAP7_75t_R + PLACED ( 9180 2970 ) N ;
    - hold231 BUFx2_ASAP7_75t_R + PLACED ( 9450 2970 ) N ;
    - hold232 BUFx2_ASAP7_75t_R + PLACED ( 9720 2970 ) N ;
    - hold233 BUFx2_ASAP7_75t_R + PLACED ( 9990 2970 ) N ;
    - hold234 BUFx2_ASAP7_75t_R + PLACED ( 10260 2970 ) N ;
    - hold235 BUFx2_ASAP7_75t_R + PLACED ( 10530 2970 ) N ;
    - hold236 BUFx2_ASAP7_75t_R + PLACED ( 10800 2970 ) N ;
    - hold237 BUFx2_ASAP7_75t_R + PLACED ( 11070 2970 ) N ;
    - hold238 BUFx2_ASAP7_75t_R + PLACED ( 11340 2970 ) N ;
    - hold239 BUFx2_ASAP7_75t_R + PLACED ( 11610 2970 ) N ;
    - hold240 BUFx2_ASAP7_75t_R + PLACED ( 11880 2970 ) N ;
    - hold241 BUFx2_ASAP7_75t_R + PLACED ( 12150 2970 ) N ;
    - hold242 BUFx2_ASAP7_75t_R + PLACED ( 12420 2970 ) N ;
    - hold243 BUFx2_ASAP7_75t_R + PLACED ( 12690 2970 ) N ;
    - hold244 BUFx2_ASAP7_75t_R + PLACED ( 12960 2970 ) N ;
    - hold245 BUFx2_ASAP7_75t_R + PLACED ( 13230 2970 ) N ;
    - hold246 BUFx2_ASAP7_75t_R + PLACED ( 13500 2970 ) N ;
    - hold247 BUFx2_ASAP7_75t_R + PLACED ( 13770 2970 ) N ;
    - hold248 BUFx2_ASAP7_75t_R + PLACED ( 14040 2970 ) N ;
    - hold249 BUFx2_ASAP7_75t_R + PLACED ( 14310 2970 ) N ;
    - hold250 BUFx2_ASAP7_75t_R + PLACED ( 14580 2970 ) N ;
    - hold251 BUFx2_ASAP7_75t_R + PLACED ( 14850 2970 ) N ;
    - hold252 BUFx2_ASAP7_75t_R + PLACED ( 15120 2970 ) N ;
    - hold253 BUFx2_ASAP7_75t_R + PLACED ( 15390 2970 ) N ;
    - hold254 BUFx2_ASAP7_75t_R + PLACED ( 15660 2970 ) N ;
    - hold255 BUFx2_ASAP7_75t_R + PLACED ( 15930 2970 ) N ;
    - hold256 BUFx2_ASAP7_75t_R + PLACED ( 16200 2970 ) N ;
    - hold257 BUFx2_ASAP7_75t_R + PLACED ( 16470 2970 ) N ;
    - hold258 BUFx2_ASAP7_75t_R + PLACED ( 16740 2970 ) N ;
    - hold259 BUFx2_ASAP7_75t_R + PLACED ( 17010 2970 ) N ;
    - hold260 BUFx2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - hold261 BUFx2_ASAP7_75t_R + PLACED ( 1350 3240 ) N ;
    - hold262 BUFx2_ASAP7_75t_R + PLACED ( 1620 3240 ) N ;
    - hold263 BUFx2_ASAP7_75t_R + PLACED ( 1890 3240 ) N ;
    - hold264 BUFx2_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - hold265 BUFx2_ASAP7_75t_R + PLACED ( 2430 3240 ) N ;
    - hold266 BUFx2_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - hold267 BUFx2_ASAP7_75t_R + PLACED ( 2970 3240 ) N ;
    - hold268 BUFx2_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - hold269 BUFx2_ASAP7_75t_R + PLACED ( 3510 3240 ) N ;
    - hold270 BUFx2_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - hold271 BUFx2_ASAP7_75t_R + PLACED ( 4050 3240 ) N ;
    - hold272 BUFx2_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - hold273 BUFx2_ASAP7_75t_R + PLACED ( 4590 3240 ) N ;
    - hold274 BUFx2_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - hold275 BUFx2_ASAP7_75t_R + PLACED ( 5130 3240 ) N ;
    - hold276 BUFx2_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - hold277 BUFx2_ASAP7_75t_R + PLACED ( 5670 3240 ) N ;
    - hold278 BUFx2_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
    - hold279 BUFx2_ASAP7_75t_R + PLACED ( 6210 3240 ) N ;
    - hold280 BUFx2_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - hold281 BUFx2_ASAP7_75t_R + PLACED ( 6750 3240 ) N ;
    - hold282 BUFx2_ASAP7_75t_R + PLACED ( 7020 3240 ) N ;
    - hold283 BUFx2_ASAP7_75t_R + PLACED ( 7290 3240 ) N ;
    - hold284 BUFx2_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
    - hold285 BUFx2_ASAP7_75t_R + PLACED ( 7830 3240 ) N ;
    - hold286 BUFx2_ASAP7_75t_R + PLACED ( 8100 3240 ) N ;
    - hold287 BUFx2_ASAP7_75t_R + PLACED ( 8370 3240 ) N ;
    - hold288 BUFx2_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - hold289 BUFx2_ASAP7_75t_R + PLACED ( 8910 3240 ) N ;
    - hold290 BUFx2_ASAP7_75t_R + PLACED ( 9180 3240 ) N ;
    - hold291 BUFx2_ASAP7_75t_R + PLACED ( 9450 3240 ) N ;
    - hold292 BUFx2_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
    - hold293 BUFx2_ASAP7_75t_R + PLACED ( 9990 3240 ) N ;
    - hold294 BUFx2_ASAP7_75t_R + PLACED ( 10260 3240 ) N ;
    - hold295 BUFx2_ASAP7_75t_R + PLACED ( 10530 3240 ) N ;
    - hold296 BUFx2_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - hold297 BUFx2_ASAP7_75t_R + PLACED ( 11070 3240 ) N ;
    - hold298 BUFx2_ASAP7_75t_R + PLACED ( 11340 3240 ) N ;
    - hold299 BUFx2_ASAP7_75t_R + PLACED ( 11610 3240 ) N ;
    - hold300 BUFx2_ASAP7_75t_R + PLACED ( 11880 3240 ) N ;
    - hold301 BUFx2_ASAP7_75t_R + PLACED ( 12150 3240 ) N ;
    - hold302 BUFx2_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - hold303 BUFx2_ASAP7_75t_R + PLACED ( 12690 3240 ) N ;
    - hold304 BUFx2_ASAP7_75t_R + PLACED ( 12960 3240 ) N ;
    - hold305 BUFx2_ASAP7_75t_R + PLACED ( 13230 3240 ) N ;
    - hold306 BUFx2_ASAP7_75t_R + PLACED ( 13500 3240 ) N ;
    - hold307 BUFx2_ASAP7_75t_R + PLACED ( 13770 3240 ) N ;
    - hold308 BUFx2_ASAP7_75t_R + PLACED ( 14040 3240 ) N ;
    - hold309 BUFx2_ASAP7_75t_R + PLACED ( 14310 3240 ) N ;
    - hold310 BUFx2_ASAP7_75t_R + PLACED ( 14580 3240 ) N ;
    - hold311 BUFx2_ASAP7_75t_R + PLACED ( 14850 3240 ) N ;
    - hold312 BUFx2_ASAP7_75t_R + PLACED ( 15120 3240 ) N ;
    - hold313 BUFx2_ASAP7_75t_R + PLACED ( 15390 3240 ) N ;
    - hold314 BUFx2_ASAP7_75t_R + PLACED ( 15660 3240 ) N ;
    - hold315 BUFx2_ASAP7_75t_R + PLACED ( 15930 3240 ) N ;
    - hold316 BUFx2_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
    - hold317 BUFx2_ASAP7_75t_R + PLACED ( 16470 3240 ) N ;
    - hold318 BUFx2_ASAP7_75t_R + PLACED ( 16740 3240 ) N ;
    - hold319 BUFx2_ASAP7_75t_R + PLACED ( 17010 3240 ) N ;
    - hold320 BUFx2_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - hold321 BUFx2_ASAP7_75t_R + PLACED ( 1350 3510 ) N ;
    - hold322 BUFx2_ASAP7_75t_R + PLACED ( 1620 3510 ) N ;
    - hold323 BUFx2_ASAP7_75t_R + PLACED ( 1890 3510 ) N ;
    - hold324 BUFx2_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - hold325 BUFx2_ASAP7_75t_R + PLACED ( 2430 3510 ) N ;
    - hold326 BUFx2_ASAP7_75t_R + PLACED ( 2700 3510 ) N ;
    - hold327 BUFx2_ASAP7_75t_R + PLACED ( 2970 3510 ) N ;
    - hold328 BUFx2_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - hold329 BUFx2_ASAP7_75t_R + PLACED ( 3510 3510 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + PLACED ( 3780 3510 ) N ;
    - TAP_TAPCELL_ROW_1 TAPCELL_ASAP7_75t_L + PLACED ( 4050 3510 ) N ;
    - TAP_TAPCELL_ROW_2 TAPCELL_ASAP7_75t_L + PLACED ( 4320 3510 ) N ;
    - TAP_TAPCELL_ROW_3 TAPCELL_ASAP7_75t_L + PLACED ( 4590 3510 ) N ;
    - TAP_TAPCELL_ROW_4 TAPCELL_ASAP7_75t_L + PLACED ( 4860 3510 ) N ;
    - TAP_TAPCELL_ROW_5 TAPCELL_ASAP7_75t_L + PLACED ( 5130 3510 ) N ;
    - TAP_TAPCELL_ROW_6 TAPCELL_ASAP7_75t_L + PLACED ( 5400 3510 ) N ;
    - TAP_TAPCELL_ROW_7 TAPCELL_ASAP7_75t_L + PLACED ( 5670 3510 ) N ;
    - TAP_TAPCELL_ROW_8 TAPCELL_ASAP7_75t_L + PLACED ( 5940 3510 ) N ;
    - TAP_TAPCELL_ROW_9 TAPCELL_ASAP7_75t_L + PLACED ( 6210 3510 ) N ;
    - TAP_TAPCELL_ROW_10 TAPCELL_ASAP7_75t_L + PLACED ( 6480 3510 ) N ;
    - TAP_TAPCELL_ROW_11 TAPCELL_ASAP7_75t_L + PLACED ( 6750 3510 ) N ;
    - TAP_TAPCELL_ROW_12 TAPCELL_ASAP7_75t_L + PLACED ( 7020 3510 ) N ;
    - TAP_TAPCELL_ROW_13 TAPCELL_ASAP7_75t_L + PLACED ( 7290 3510 ) N ;
    - TAP_TAPCELL_ROW_14 TAPCELL_ASAP7_75t_L + PLACED ( 7560 3510 ) N ;
    - TAP_TAPCELL_ROW_15 TAPCELL_ASAP7_75t_L + PLACED ( 7830 3510 ) N ;
    - TAP_TAPCELL_ROW_16 TAPCELL_ASAP7_75t_L + PLACED ( 8100 3510 ) N ;
    - TAP_TAPCELL_ROW_17 TAPCELL_ASAP7_75t_L + PLACED ( 8370 3510 ) N ;
    - TAP_TAPCELL_ROW_18 TAPCELL_ASAP7_75t_L + PLACED ( 8640 3510 ) N ;
    - TAP_TAPCELL_ROW_19 TAPCELL_ASAP7_75t_L + PLACED ( 8910 3510 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 9180 3510 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 9450 3510 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 9720 3510 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + PLACED ( 9990 3510 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + PLACED ( 10260 3510 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + PLACED ( 10530 3510 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_R + PLACED ( 10800 3510 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R + PLACED ( 11070 3510 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_R + PLACED ( 11340 3510 ) N ;
    - FILLER_0_9 FILLER_ASAP7_75t_R + PLACED ( 11610 3510 ) N ;
END COMPONENTS
END DESIGN
