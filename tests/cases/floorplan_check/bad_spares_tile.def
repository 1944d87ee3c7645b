# Tile layout with faulty spare cells: accumulate_0 lacks its XOR2, an inverter of control_0
# has an open input, and a flop of control_0 takes its clock from a logic cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - stall_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - g_column\[0\].u_column.u_accumulator.result_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - spare_control_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - spare_control_0_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) N ;
    - spare_control_0_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - spare_control_0_INVx1_1 INVx1_ASAP7_75t_R + PLACED ( 1242 1620 ) FS ;
    - spare_control_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 1404 1620 ) FS ;
    - spare_control_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 1728 1620 ) FS ;
    - spare_control_0_AOI21x1_0 AOI21x1_ASAP7_75t_R + PLACED ( 2052 1620 ) FS ;
    - spare_control_0_OAI21x1_0 OAI21x1_ASAP7_75t_R + PLACED ( 2484 1620 ) FS ;
    - spare_control_0_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 2916 1620 ) FS ;
    - spare_control_0_HB1xp67_0 HB1xp67_ASAP7_75t_R + PLACED ( 3564 1620 ) FS ;
    - spare_control_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - spare_accumulate_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - spare_accumulate_0_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1350 ) N ;
    - spare_accumulate_0_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 6480 1620 ) FS ;
    - spare_accumulate_0_INVx1_1 INVx1_ASAP7_75t_R + PLACED ( 6642 1620 ) FS ;
    - spare_accumulate_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 6804 1620 ) FS ;
    - spare_accumulate_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 7128 1620 ) FS ;
    - spare_accumulate_0_AOI21x1_0 AOI21x1_ASAP7_75t_R + PLACED ( 7452 1620 ) FS ;
    - spare_accumulate_0_OAI21x1_0 OAI21x1_ASAP7_75t_R + PLACED ( 7884 1620 ) FS ;
    - spare_accumulate_0_HB1xp67_0 HB1xp67_ASAP7_75t_R + PLACED ( 8316 1620 ) FS ;
    - spare_accumulate_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 9180 1350 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 9990 1080 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 6012 96 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( stall_q CLK ) ( g_column\[0\].u_column.u_accumulator.result_q\[0\] CLK ) ( spare_control_0_SDFHx1_0 CLK )
      ( spare_accumulate_0_SDFHx1_0 CLK ) ( spare_accumulate_0_SDFHx1_1 CLK ) + USE SIGNAL ;
    - gated ( gate_0 Y ) ( spare_control_0_SDFHx1_1 CLK ) + USE SIGNAL ;
    - spare_control_0_tie_0 ( spare_control_0_TIELOx1_0 L ) ( spare_control_0_SDFHx1_0 D ) ( spare_control_0_SDFHx1_0 SE )
      ( spare_control_0_SDFHx1_0 SI ) ( spare_control_0_SDFHx1_1 D ) ( spare_control_0_SDFHx1_1 SE ) ( spare_control_0_SDFHx1_1 SI )
      ( spare_control_0_INVx1_1 A ) ( spare_control_0_NAND2x1_0 A ) ( spare_control_0_NAND2x1_0 B )
      ( spare_control_0_NOR2x1_0 A ) ( spare_control_0_NOR2x1_0 B ) ( spare_control_0_AOI21x1_0 A1 ) ( spare_control_0_AOI21x1_0 A2 )
      ( spare_control_0_AOI21x1_0 B ) ( spare_control_0_OAI21x1_0 A1 ) ( spare_control_0_OAI21x1_0 A2 ) ( spare_control_0_OAI21x1_0 B )
      ( spare_control_0_XOR2x1_0 A ) ( spare_control_0_XOR2x1_0 B ) ( spare_control_0_HB1xp67_0 A ) + USE SIGNAL ;
    - spare_accumulate_0_tie_0 ( spare_accumulate_0_TIELOx1_0 L ) ( spare_accumulate_0_SDFHx1_0 D ) ( spare_accumulate_0_SDFHx1_0 SE )
      ( spare_accumulate_0_SDFHx1_0 SI ) ( spare_accumulate_0_SDFHx1_1 D ) ( spare_accumulate_0_SDFHx1_1 SE ) ( spare_accumulate_0_SDFHx1_1 SI )
      ( spare_accumulate_0_INVx1_0 A ) ( spare_accumulate_0_INVx1_1 A ) ( spare_accumulate_0_NAND2x1_0 A ) ( spare_accumulate_0_NAND2x1_0 B )
      ( spare_accumulate_0_NOR2x1_0 A ) ( spare_accumulate_0_NOR2x1_0 B ) ( spare_accumulate_0_AOI21x1_0 A1 ) ( spare_accumulate_0_AOI21x1_0 A2 )
      ( spare_accumulate_0_AOI21x1_0 B ) ( spare_accumulate_0_OAI21x1_0 A1 ) ( spare_accumulate_0_OAI21x1_0 A2 ) ( spare_accumulate_0_OAI21x1_0 B )
      ( spare_accumulate_0_HB1xp67_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
