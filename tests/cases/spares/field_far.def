VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_pool ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59940 59940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 1070 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - ring ( 1080 1080 ) ( 2700 58860 ) ;
END REGIONS
COMPONENTS 47 ;
    - u_macro fakeram_256x64 + FIXED ( 20000 12000 ) N ;
    - clk_port_buffer BUFx2_ASAP7_75t_L + PLACED ( 8100 31320 ) N ;
    - scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( 8100 30240 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1620 45900 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1620 46440 ) N ;
    - u_core.u_gate ICGx1_ASAP7_75t_L + PLACED ( 6480 29160 ) N ;
    - u_core.a_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 4968 30240 ) N ;
    - u_core.b_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5400 31320 ) N ;
    - u_core.g0 NAND2x1_ASAP7_75t_L + PLACED ( 7020 30780 ) FS ;
    - u_ring.s_q SDFHx1_ASAP7_75t_L + PLACED ( 1620 3240 ) N ;
    - u_band.gated_q SDFHx1_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
    - u_band.r_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - u_band.r_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 4860 2700 ) N ;
    - u_band.r_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7560 2700 ) N ;
    - u_band.r_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 10260 2700 ) N ;
    - u_band.r_q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 12960 2700 ) N ;
    - u_band.r_q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 15660 2700 ) N ;
    - u_band.r_q\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 18360 2700 ) N ;
    - u_band.r_q\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 21060 2700 ) N ;
    - u_band.r_q\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 23760 2700 ) N ;
    - u_band.r_q\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 26460 2700 ) N ;
    - u_band.r_q\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 29160 2700 ) N ;
    - u_band.r_q\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 31860 2700 ) N ;
    - u_band.r_q\[12\] SDFHx1_ASAP7_75t_L + PLACED ( 34560 2700 ) N ;
    - u_band.r_q\[13\] SDFHx1_ASAP7_75t_L + PLACED ( 37260 2700 ) N ;
    - u_band.r_q\[14\] SDFHx1_ASAP7_75t_L + PLACED ( 39960 2700 ) N ;
    - u_band.r_q\[15\] SDFHx1_ASAP7_75t_L + PLACED ( 42660 2700 ) N ;
    - u_band.r_q\[16\] SDFHx1_ASAP7_75t_L + PLACED ( 45360 2700 ) N ;
    - u_band.r_q\[17\] SDFHx1_ASAP7_75t_L + PLACED ( 48060 2700 ) N ;
    - u_band.r_q\[18\] SDFHx1_ASAP7_75t_L + PLACED ( 50760 2700 ) N ;
    - u_band.r_q\[19\] SDFHx1_ASAP7_75t_L + PLACED ( 53460 2700 ) N ;
    - u_band.r_q\[20\] SDFHx1_ASAP7_75t_L + PLACED ( 56160 2700 ) N ;
    - spare_core_INVx1_1 INVx1_ASAP7_75t_L + PLACED ( 6480 31320 ) N ;
    - spare_core_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 6480 31860 ) N ;
    - spare_core_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 3780 32400 ) N ;
    - spare_core_SDFHx1_2 SDFHx1_ASAP7_75t_L + PLACED ( 3780 30240 ) N ;
    - spare_core_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 7290 31320 ) N ;
    - spare_reserve_1_BUFx4_1 BUFx4_ASAP7_75t_L + PLACED ( 5130 5670 ) FS ;
    - spare_reserve_1_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 6480 5670 ) FS ;
    - spare_reserve_1_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 5130 6210 ) FS ;
    - spare_reserve_2_BUFx4_1 BUFx4_ASAP7_75t_L + PLACED ( 53460 5670 ) FS ;
    - spare_reserve_2_SDFHx1_1 SDFHx2_ASAP7_75t_L + PLACED ( 51840 5670 ) FS ;
    - spare_reserve_2_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 53460 6210 ) FS ;
    - spare_field_1_BUFx4_1 BUFx4_ASAP7_75t_L + PLACED ( 5940 30240 ) N ;
    - spare_field_1_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 7290 30240 ) N ;
    - spare_field_2_BUFx4_1 BUFx4_ASAP7_75t_L + PLACED ( 50220 52920 ) N ;
    - spare_field_2_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 51570 52920 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 23 ;
    - clk ( PIN clk ) ( clk_port_buffer A ) + USE CLOCK ;
    - clk_buffered ( clk_port_buffer Y ) ( u_core.u_gate CLK ) ( u_core.b_q\[0\] CLK ) ( spare_core_SDFHx1_1 CLK )
      ( spare_core_SDFHx1_2 CLK ) ( spare_reserve_1_SDFHx1_1 CLK ) ( spare_reserve_2_SDFHx1_1 CLK ) ( u_ring.s_q CLK )
      ( u_band.r_q\[0\] CLK ) ( u_band.r_q\[1\] CLK ) ( u_band.r_q\[2\] CLK ) ( u_band.r_q\[3\] CLK ) ( u_band.r_q\[4\] CLK ) ( u_band.r_q\[5\] CLK ) ( u_band.r_q\[6\] CLK ) ( u_band.r_q\[7\] CLK ) ( u_band.r_q\[8\] CLK ) ( u_band.r_q\[9\] CLK ) ( u_band.r_q\[10\] CLK ) ( u_band.r_q\[11\] CLK ) ( u_band.r_q\[12\] CLK ) ( u_band.r_q\[13\] CLK ) ( u_band.r_q\[14\] CLK ) ( u_band.r_q\[15\] CLK ) ( u_band.r_q\[16\] CLK ) ( u_band.r_q\[17\] CLK ) ( u_band.r_q\[18\] CLK ) ( u_band.r_q\[19\] CLK ) ( u_band.r_q\[20\] CLK ) + USE CLOCK ;
    - gclk ( u_core.u_gate GCLK ) ( u_core.a_q\[0\] CLK ) ( u_band.gated_q CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_core.u_gate ENA ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_core.b_q\[0\] D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_core.g0 Y ) ( u_core.a_q\[0\] D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buffer Y ) ( u_core.u_gate SE ) ( u_core.a_q\[0\] SE ) ( u_core.b_q\[0\] SE )
      ( spare_core_SDFHx1_1 SE ) ( spare_core_SDFHx1_2 SE ) ( spare_reserve_1_SDFHx1_1 SE ) ( spare_reserve_2_SDFHx1_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_core_SDFHx1_1 SI ) + USE SIGNAL ;
    - scan_0_1 ( spare_core_SDFHx1_1 QN ) ( spare_reserve_1_SDFHx1_1 SI ) + USE SIGNAL ;
    - scan_0_2 ( spare_reserve_1_SDFHx1_1 QN ) ( u_core.a_q\[0\] SI ) + USE SIGNAL ;
    - a_qn ( u_core.a_q\[0\] QN ) ( u_core.g0 A ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( spare_core_SDFHx1_2 SI ) + USE SIGNAL ;
    - scan_1_1 ( spare_core_SDFHx1_2 QN ) ( spare_reserve_2_SDFHx1_1 SI ) + USE SIGNAL ;
    - scan_1_2 ( spare_reserve_2_SDFHx1_1 QN ) ( u_core.b_q\[0\] SI ) + USE SIGNAL ;
    - b_qn ( u_core.b_q\[0\] QN ) ( u_core.g0 B ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - spare_core_tie_1_low ( spare_core_tie_1 L ) ( spare_core_INVx1_1 A ) ( spare_core_NAND2x1_1 A ) ( spare_core_NAND2x1_1 B )
      ( spare_core_SDFHx1_1 D ) ( spare_core_SDFHx1_2 D ) + USE SIGNAL ;
    - spare_reserve_1_tie_1_low ( spare_reserve_1_tie_1 L ) ( spare_reserve_1_BUFx4_1 A ) ( spare_reserve_1_SDFHx1_1 D ) + USE SIGNAL ;
    - spare_reserve_2_tie_1_low ( spare_reserve_2_tie_1 L ) ( spare_reserve_2_BUFx4_1 A ) ( spare_reserve_2_SDFHx1_1 D ) + USE SIGNAL ;
    - spare_field_1_tie_1_low ( spare_field_1_tie_1 L ) ( spare_field_1_BUFx4_1 A ) + USE SIGNAL ;
    - spare_field_2_tie_1_low ( spare_field_2_tie_1 L ) ( spare_field_2_BUFx4_1 A ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - ring u_ring.s_q + REGION ring ;
END GROUPS
END DESIGN
