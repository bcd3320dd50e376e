VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sde_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 153000 142560 ) ;
COMPONENTS 6 ;
    - g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 35046 99360 ) E ;
    - g_bank\[1\].u_bank.u_ram fakeram_256x64 + FIXED ( 140000 99360 ) N ;
    - u_playlist.u_ram fakeram7_64x28 + FIXED ( 2000 130000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - chain_second SDFHx1_ASAP7_75t_L + PLACED ( 21350 20000 ) N ;
    - unscanned DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1000 ) ( 60 1000 )
        + FIXED ( 76500 1000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3996 142518 ) N ;
    - bs_data[0] + NET bs_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40012 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 20000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71012 42 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - first_q ( chain_first QN ) ( unscanned D )
      + ROUTED M7 ( 20000 20000 ) ( 30000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_second QN ) ;
END NETS
END DESIGN
