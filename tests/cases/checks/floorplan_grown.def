VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_grown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 112500 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1350 1890 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1350 2160 N DO 320 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1350 1350 ) FS ;
END COMPONENTS
PINS 2 ;
- tx_tvalid + NET tx_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 20000 10000 ) N ;
- out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 0 10000 ) N ;
END PINS
NETS 2 ;
- tx_tvalid ( PIN tx_tvalid ) ( u_buffer A ) + USE SIGNAL ;
- out_tvalid ( PIN out_tvalid ) ( u_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
