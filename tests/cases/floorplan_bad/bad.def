VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN b2c_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ram bad_sram + PLACED ( 9000 2000 ) S ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 8000 2430 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 100 )
        + PLACED ( 3000 5900 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 100 )
        + PLACED ( 4000 5900 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 3000 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 0 12 )
        + PLACED ( 12000 3000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 2000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 2500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 3500 ) N ;
END PINS
NETS 8 ;
    - lane_data[0] ( PIN lane_data[0] ) ( u_flop D ) ;
    - bcast_valid ( PIN bcast_valid ) ( u_inverter A ) ;
    - ring_out_valid ( PIN ring_out_valid ) ( u_inverter Y ) ;
    - debug_out ( PIN debug_out ) ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - flop_q ( u_flop QN ) ( u_flop SI ) ;
END NETS
END DESIGN
