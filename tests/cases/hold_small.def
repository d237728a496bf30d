VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecmp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 1296 1350 ) FS ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1296 1620 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3888 1080 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4104 1080 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3888 1350 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4104 1350 ) FS ;
    - hold5 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3888 1620 ) N ;
    - hold6 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4104 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - hdr_data[0] ( PIN hdr_data[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( r0 D ) + USE SIGNAL ;
    - wr_data[0] ( PIN wr_data[0] ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold3 Y ) ( r1 D ) + USE SIGNAL ;
    - net4 ( r0 QN ) ( hold4 A ) + USE SIGNAL ;
    - res_data[0] ( hold4 Y ) ( PIN res_data[0] ) + USE SIGNAL ;
    - net5 ( r1 QN ) ( hold5 A ) ( u_and A ) + USE SIGNAL ;
    - net6 ( hold5 Y ) ( r0 SI ) + USE SIGNAL ;
    - net7 ( r2 QN ) ( u_and B ) + USE SIGNAL ;
    - net8 ( u_and Y )
      ( hold6 A ) + USE SIGNAL ;
    - net9 ( hold6 Y ) ( r2 D ) + USE SIGNAL ;
END NETS
END DESIGN
