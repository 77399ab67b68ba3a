VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 191520 ) ;
ROW ROW_0 asap7sc7p5t 396000 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_port0 fhr_port + FIXED ( 20000 99360 ) N ;
    - u_port1 fhr_port + FIXED ( 124320 99360 ) N ;
    - u_port2 fhr_port + FIXED ( 228640 99360 ) N ;
    - u_port3 fhr_port + FIXED ( 332960 99360 ) N ;
    - u_port4 fhr_port + FIXED ( 457280 99360 ) N ;
    - u_port5 fhr_port + FIXED ( 561600 99360 ) N ;
    - u_port6 fhr_port + FIXED ( 665920 99360 ) N ;
    - u_port7 fhr_port + FIXED ( 770240 99360 ) N ;
    - u_column0.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 40000 10800 ) FN ;
    - u_column0.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 84928 10800 ) N ;
    - u_column1.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 129856 10800 ) FN ;
    - u_column1.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 174784 10800 ) N ;
    - u_column2.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 219712 10800 ) FN ;
    - u_column2.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 264640 10800 ) N ;
    - u_column3.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 309568 10800 ) FN ;
    - u_column3.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 354496 10800 ) N ;
    - u_column4.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 399424 10800 ) FN ;
    - u_column4.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 444352 10800 ) N ;
    - u_column5.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 489280 10800 ) FN ;
    - u_column5.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 542530 10800 ) N ;
    - u_column6.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 587458 10800 ) FN ;
    - u_column6.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 632386 10800 ) N ;
    - u_column7.u_pair.u_sram_a fakeram7_256x256 + FIXED ( 677314 10800 ) FN ;
    - u_column7.u_pair.u_sram_b fakeram7_256x256 + FIXED ( 722242 10800 ) N ;
    - u_ingest.stage_q DFFHQNx1_ASAP7_75t_R + PLACED ( 400000 2160 ) N ;
    - u_ingest.decode NAND2x1_ASAP7_75t_SL + PLACED ( 402000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 398000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - ingest_tvalid + NET ingest_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 400000 50 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -963 ) ( 272 963 )
        + FIXED ( 450000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -963 ) ( 272 963 )
        + FIXED ( 455000 100000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 396000 2160 ) ( 406800 2160 )
      NEW M7 544 + SHAPE STRIPE ( 450000 0 ) ( 450000 191520 )
      NEW M8 544 + SHAPE STRIPE ( 0 150000 ) ( 900000 150000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 396000 2430 ) ( 406800 2430 )
      NEW M7 544 + SHAPE STRIPE ( 455000 0 ) ( 455000 191520 )
      NEW M5 120 + SHAPE STRIPE ( 41000 12000 ) ( 41000 90000 )
      NEW M6 288 + SHAPE STRIPE ( 41000 50000 ) ( 70000 50000 ) ;
END SPECIALNETS
NETS 1 ;
    - ingest_tvalid ( PIN ingest_tvalid ) ( u_ingest.stage_q D ) + USE SIGNAL
      + ROUTED M5 ( 400000 50 ) ( * 2300 ) VIA45
      NEW M4 ( 400000 2300 ) ( 400300 * )
      NEW M7 ( 400300 2300 ) ( * 150000 ) VIA78
      NEW M8 ( 400300 150000 ) ( 400600 * ) ;
END NETS
END DESIGN
