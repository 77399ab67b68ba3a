VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20034 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 331 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_core_clock_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_port_clock_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - stray SDFHx1_ASAP7_75t_R + PLACED ( 9000 1350 ) FS ;
    - port_flop SDFHx1_ASAP7_75t_R + PLACED ( 15000 1350 ) FS ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 5000 50 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 100 24 )
        + PLACED ( 19934 1500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 100 24 )
        + PLACED ( 100 1800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 100 24 )
        + PLACED ( 19934 1800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 2000 50 ) N ;
    - port_clk_25 + NET port_clk_25 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 10000 2650 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -72 ) ( 500 72 )
        + FIXED ( 10000 1500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -72 ) ( 500 72 )
        + FIXED ( 10000 2000 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_core_clock_mux.u_cell A1 ) ;
    - port_clk_25 ( PIN port_clk_25 ) ( u_port_clock_mux.u_cell A1 ) ;
    - core_clock ( u_core_clock_mux.u_cell Y ) ( first CLK ) ( second CLK ) ( stray CLK ) ;
    - port_clock ( u_port_clock_mux.u_cell Y ) ( port_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - link_0 ( first QN ) ( port_flop SI ) ;
    - link_1 ( port_flop QN ) ( second SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
END NETS
END DESIGN
