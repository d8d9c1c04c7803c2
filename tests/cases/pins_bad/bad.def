# Hand-written top with broken pins, see README.rst
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN b2c_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 879552 551340 ) ;
PINS 27 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -273519 ) ( 272 273519 )
        + FIXED ( 3832 275670 ) N ;
    - lane_clk0 + NET lane_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - lane0_rst_n + NET lane0_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - lane_clk2 + NET lane_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - lane_clk1 + NET lane_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 42 ) N ;
    - lane_clk3 + NET lane_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - lane_clk4 + NET lane_clk4 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - lane_clk5 + NET lane_clk5 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - lane_clk5 + NET lane_clk5 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 42 ) N ;
    - lane_clk6 + NET lane_clk6 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
    - lane_clk7 + NET lane_clk7 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80000 42 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90000 42 ) N ;
    - cpri0_valid + NET cpri0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 551298 ) N ;
    - cpri1_valid + NET cpri1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110000 551298 ) N ;
    - cpri2_valid + NET cpri2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 551298 ) N ;
    - cpri3_valid + NET cpri3_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130000 551298 ) N ;
    - cpri4_valid + NET cpri4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140000 551298 ) N ;
    - cpri5_valid + NET cpri5_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 551298 ) N ;
    - cpri6_valid + NET cpri6_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160000 551298 ) N ;
    - cpri7_valid + NET cpri7_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 170000 551298 ) N ;
    - cpri_clk + NET cpri_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135000 551298 ) N ;
    - cpri3_iq[0] + NET cpri3_iq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130000 551298 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 300000 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 310000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 320000 ) N ;
    - slot_strobe + NET slot_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 400000 300000 ) N ;
END PINS
END DESIGN
