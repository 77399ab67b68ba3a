VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - state_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - invert INVx1_ASAP7_75t_SL + PLACED ( 2268 1080 ) N ;
    - combine NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - select NAND2xp5_ASAP7_75t_R + PLACED ( 1674 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 1500 50 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -72 ) ( 500 72 )
        + FIXED ( 1900 1500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -72 ) ( 500 72 )
        + FIXED ( 1900 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 2700 1080 )
      NEW M3 120 + SHAPE STRIPE ( 2000 1080 ) ( 2000 1620 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 2700 1350 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1500 ) ( 2700 1500 ) ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 1500 50 ) ( * 1300 ) VIA45
      NEW M4 ( 1500 1300 ) ( 1450 * ) VIA34
      NEW M3 ( 1450 1300 ) ( * 1400 ) VIA23
      NEW M2 ( 1450 1400 ) ( 1430 * ) VIA12 ;
    - clock_leaf ( clock_buffer Y ) ( state_q CLK ) + USE CLOCK
      + ROUTED M2 ( 1500 1400 ) ( * 1200 ) VIA23
      NEW M3 ( 1500 1200 ) ( 1300 * ) ;
    - state ( state_q QN ) ( invert A ) ( combine A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1150 ) ( 2300 * ) VIA23
      NEW M6 ( 2300 1150 ) ( * 1300 ) VIA67
      NEW M7 ( 2300 1300 ) ( 1150 * ) ;
END NETS
END DESIGN
