VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eca_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141048 212220 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2592 BY 1 STEP 54 0 ;
ROW ROW_781 asap7sc7p5t 540 211410 FS DO 2592 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_ram_0 fakeram_256x128 + FIXED ( 1728 127440 ) FN ;
    - u_ram_1 fakeram_256x128 + FIXED ( 53136 127440 ) N ;
    - u_ram_2 fakeram_256x128 + FIXED ( 71280 127440 ) N ;
    - u_ram_3 fakeram_256x128 + FIXED ( 122688 127440 ) N ;
    - u_ram_4 fakeram_256x128 + FIXED ( 1728 2160 ) FN ;
    - u_ram_5 fakeram_256x128 + FIXED ( 53136 2160 ) N ;
    - u_ram_6 fakeram_256x128 + FIXED ( 71280 127440 ) FN ;
    - u_ram_7 fakeram_256x128 + FIXED ( 122688 2160 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
    - loose_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 100270 ) FS ;
    - near_ram INVx1_ASAP7_75t_R + PLACED ( 19000 130000 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 141048 106116 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 90012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 110016 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 90492 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 110656 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 90972 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 111296 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 91452 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 111936 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 91932 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 112576 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 92412 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 113216 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 92892 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 113856 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 93372 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 114496 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -200 -200 ) ( 200 200 )
        + PLACED ( 70000 212020 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -144 -144 ) ( 144 144 )
        + PLACED ( 70000 200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_ram_0 VDD ) ( u_ram_1 VDD ) ( u_ram_2 VDD ) ( u_ram_3 VDD ) ( u_ram_4 VDD ) ( u_ram_5 VDD ) ( u_ram_6 VDD )
      + ROUTED M7 400 + SHAPE STRIPE ( 70000 0 ) ( 70000 212220 ) + USE POWER ;
    - VSS ( PIN VSS ) ( u_ram_0 VSS ) ( u_ram_1 VSS ) ( u_ram_2 VSS ) ( u_ram_3 VSS ) ( u_ram_4 VSS ) ( u_ram_5 VSS ) ( u_ram_6 VSS ) ( u_ram_7 VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 200 ) ( 141048 200 ) + USE GROUND ;
END SPECIALNETS
NETS 18 ;
    - clk ( PIN clk ) ( plain_q CLK ) ( loose_q CLK ) ;
    - scan_en ( PIN scan_en ) ( loose_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
END NETS
END DESIGN
