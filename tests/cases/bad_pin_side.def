VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 27 ;
    - u_bank fakeregfile_128x64 + FIXED ( 1080 13000 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 16200 20250 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 20520 20250 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24840 20250 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 29160 20250 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 33480 20250 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 37800 20250 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 42120 20250 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 46440 20250 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 16200 22950 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 20520 22950 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 24840 22950 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 29160 22950 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 33480 22950 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 37800 22950 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 42120 22950 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 46440 22950 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 16200 25650 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 20520 25650 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 24840 25650 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 29160 25650 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 33480 25650 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 37800 25650 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 42120 25650 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 46440 25650 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 12000 60000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 14000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 16000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 30000 60000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -28000 -144 ) ( 28000 144 ) + FIXED ( 30000 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -28000 -144 ) ( 28000 144 ) + FIXED ( 30000 8100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + ROUTED M1 18 ( 1080 1080 ) ( 58920 1098 ) NEW M5 18 ( 20000 1080 ) ( 20120 58920 ) NEW M6 18 ( 1080 5256 ) ( 58920 5544 ) + USE POWER ;
    - VSS ( PIN VSS ) + ROUTED M1 18 ( 1080 1080 ) ( 58920 1098 ) NEW M5 18 ( 20000 1080 ) ( 20120 58920 ) NEW M6 18 ( 1080 5256 ) ( 58920 5544 ) + USE GROUND ;
END SPECIALNETS
NETS 28 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_en_tree ( enable_buffer Y ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) ( flop_16 SE ) ( flop_17 SE ) ( flop_18 SE ) ( flop_19 SE ) ( flop_20 SE ) ( flop_21 SE ) ( flop_22 SE ) ( flop_23 SE ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - q_0 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - q_1 ( flop_1 QN ) ( flop_2 SI ) + USE SIGNAL ;
    - q_2 ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - q_3 ( flop_3 QN ) ( flop_4 SI ) + USE SIGNAL ;
    - q_4 ( flop_4 QN ) ( flop_5 SI ) + USE SIGNAL ;
    - q_5 ( flop_5 QN ) ( flop_6 SI ) + USE SIGNAL ;
    - q_6 ( flop_6 QN ) ( flop_7 SI ) + USE SIGNAL ;
    - q_7 ( flop_7 QN ) ( flop_8 SI ) + USE SIGNAL ;
    - q_8 ( flop_8 QN ) ( flop_9 SI ) + USE SIGNAL ;
    - q_9 ( flop_9 QN ) ( flop_10 SI ) + USE SIGNAL ;
    - q_10 ( flop_10 QN ) ( flop_11 SI ) + USE SIGNAL ;
    - q_11 ( flop_11 QN ) ( flop_12 SI ) + USE SIGNAL ;
    - q_12 ( flop_12 QN ) ( flop_13 SI ) + USE SIGNAL ;
    - q_13 ( flop_13 QN ) ( flop_14 SI ) + USE SIGNAL ;
    - q_14 ( flop_14 QN ) ( flop_15 SI ) + USE SIGNAL ;
    - q_15 ( flop_15 QN ) ( flop_16 SI ) + USE SIGNAL ;
    - q_16 ( flop_16 QN ) ( flop_17 SI ) + USE SIGNAL ;
    - q_17 ( flop_17 QN ) ( flop_18 SI ) + USE SIGNAL ;
    - q_18 ( flop_18 QN ) ( flop_19 SI ) + USE SIGNAL ;
    - q_19 ( flop_19 QN ) ( flop_20 SI ) + USE SIGNAL ;
    - q_20 ( flop_20 QN ) ( flop_21 SI ) + USE SIGNAL ;
    - q_21 ( flop_21 QN ) ( flop_22 SI ) + USE SIGNAL ;
    - q_22 ( flop_22 QN ) ( flop_23 SI ) + USE SIGNAL ;
    - q_last ( flop_23 QN ) ( PIN scan_out[0] ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
