VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pallene_rvs ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
ROW core_rows asap7sc7p5t 2160 2160 N DO 2737 BY 364 STEP 108 540 ;
COMPONENTS 32 ;
    - g_slope\[0\].g_bank\[0\].u_bank.u_macro fakeram7_64x256 + FIXED ( 20000 4000 ) FN ;
    - g_slope\[0\].g_bank\[1\].u_bank.u_macro fakeram7_64x256 + FIXED ( 20000 100000 ) FN ;
    - g_slope\[1\].g_bank\[0\].u_bank.u_macro fakeram7_64x256 + FIXED ( 70000 4001 ) FN ;
    - g_slope\[1\].g_bank\[1\].u_bank.u_macro fakeram7_64x256 + FIXED ( 70000 100000 ) FN ;
    - g_slope\[2\].g_bank\[0\].u_bank.u_macro fakeram7_64x256 + FIXED ( 120000 4000 ) FN ;
    - g_slope\[2\].g_bank\[1\].u_bank.u_macro fakeram7_64x256 + FIXED ( 120000 100000 ) N ;
    - u_egress.u_queue.u_macro fakeram7_128x64 + FIXED ( 250000 10000 ) N ;
    - u_chain0.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 20000 ) N ;
    - u_chain1.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 21080 ) N ;
    - u_chain2.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 22160 ) N ;
    - u_chain3.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 23240 ) N ;
    - u_chain4.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 24320 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 205000 24320 ) N ;
    - u_chain5.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 25400 ) N ;
    - u_chain5.bit_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 25400 ) N ;
    - u_chain5.bit_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 25400 ) N ;
    - u_chain6.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 26480 ) N ;
    - u_chain7.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 27560 ) N ;
    - u_chain8.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 28640 ) N ;
    - u_chain9.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 29720 ) N ;
    - u_chain10.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 30800 ) N ;
    - u_chain11.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 31880 ) N ;
    - u_chain12.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 32960 ) N ;
    - u_chain13.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 34040 ) N ;
    - u_chain14.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 35120 ) N ;
    - u_chain15.bit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 36200 ) N ;
    - u_apb_reset.first_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 37280 ) N ;
    - scan_out_buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 205000 37280 ) N ;
    - u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 190000 20000 ) N ;
    - u_core_reset.first_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 180000 20000 ) N ;
    - u_core_reset.second_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 180000 21080 ) N ;
    - u_loose.spare_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 180000 30000 ) N ;
END COMPONENTS
PINS 51 ;
    - s_axis_a_tdata[0] + NET s_axis_a_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 100000 ) N ;
    - s_axis_a_tdata[1] + NET s_axis_a_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 100400 ) N ;
    - s_axis_a_tdata[2] + NET s_axis_a_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 100800 ) N ;
    - s_axis_a_tdata[3] + NET s_axis_a_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 101200 ) N ;
    - s_axis_a_tdata[4] + NET s_axis_a_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 101600 ) N ;
    - s_axis_a_tdata[5] + NET s_axis_a_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 102000 ) N ;
    - s_axis_a_tdata[6] + NET s_axis_a_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 102400 ) N ;
    - s_axis_a_tdata[7] + NET s_axis_a_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 102800 ) N ;
    - s_axis_b_tdata[0] + NET s_axis_b_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 160000 ) N ;
    - s_axis_c_tdata[0] + NET s_axis_c_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 40000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -48 ) ( 240 48 )
        + FIXED ( 0 120000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 10000 0 ) N ;
    - clk_apb + NET clk_apb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 12000 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 14000 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 16000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 18000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 22000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 24000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 26000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 28000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 30000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 32000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 34000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 36000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 38000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 40000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 42000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 44000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 46000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 48000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 50000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 52000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 54000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 56000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 58000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 60000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 62000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 64000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 66000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 68000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 70000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 72000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 74000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 76000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 78000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 80000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 82000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 84000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 86000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 240 )
        + FIXED ( 88000 0 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 14000 -2000 ) ( 92500 103600 ) ;
    - PLACEMENT RECT ( 14000 94000 ) ( 92500 199600 ) ;
    - PLACEMENT RECT ( 64000 -1999 ) ( 142500 103601 ) ;
    - PLACEMENT RECT ( 114000 -2000 ) ( 192500 103600 ) ;
    - PLACEMENT RECT ( 114000 94000 ) ( 192500 199600 ) ;
    - PLACEMENT RECT ( 244000 4000 ) ( 289440 59200 ) ;
END BLOCKAGES
NETS 68 ;
    - clk_core ( u_chain0.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain4.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain5.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain5.bit_q\[1\]$_DFF_P_ CLK ) ( u_chain5.bit_q\[2\]$_DFF_P_ CLK ) ( u_chain6.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain7.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain8.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain9.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain10.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain11.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain12.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain13.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain14.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain15.bit_q\[0\]$_DFF_P_ CLK ) ( u_gate.u_cell CLK ) ( u_core_reset.first_q$_DFF_P_ CLK ) ( u_core_reset.second_q$_DFF_P_ CLK ) ( u_loose.spare_q$_DFF_P_ CLK ) ( PIN clk_core ) + ROUTED M2 ( 10000 240 ) ( 10000 20000 ) VIA23 NEW M3 ( 10000 20000 ) ( 180000 20000 ) + USE SIGNAL ;
    - scan_en ( u_chain0.bit_q\[0\]$_DFF_P_ SE ) ( u_chain1.bit_q\[0\]$_DFF_P_ SE ) ( u_chain2.bit_q\[0\]$_DFF_P_ SE ) ( u_chain3.bit_q\[0\]$_DFF_P_ SE ) ( u_chain4.bit_q\[0\]$_DFF_P_ SE ) ( u_chain5.bit_q\[0\]$_DFF_P_ SE ) ( u_chain5.bit_q\[1\]$_DFF_P_ SE ) ( u_chain5.bit_q\[2\]$_DFF_P_ SE ) ( u_chain6.bit_q\[0\]$_DFF_P_ SE ) ( u_chain7.bit_q\[0\]$_DFF_P_ SE ) ( u_chain8.bit_q\[0\]$_DFF_P_ SE ) ( u_chain9.bit_q\[0\]$_DFF_P_ SE ) ( u_chain10.bit_q\[0\]$_DFF_P_ SE ) ( u_chain11.bit_q\[0\]$_DFF_P_ SE ) ( u_chain12.bit_q\[0\]$_DFF_P_ SE ) ( u_chain13.bit_q\[0\]$_DFF_P_ SE ) ( u_chain14.bit_q\[0\]$_DFF_P_ SE ) ( u_chain15.bit_q\[0\]$_DFF_P_ SE ) ( u_apb_reset.first_q$_DFF_P_ SE ) ( u_gate.u_cell SE ) ( u_loose.spare_q$_DFF_P_ SE ) ( PIN scan_en ) + ROUTED M7 ( 18000 240 ) ( 18000 30000 ) VIA78 NEW M8 ( 18000 30000 ) ( 190000 30000 ) + USE SIGNAL ;
    - scan_in[0] ( u_chain0.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_0_0 ( u_chain0.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[0] ) + USE SIGNAL ;
    - q_0_0 ( u_chain0.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - gated_clk ( u_chain1.bit_q\[0\]$_DFF_P_ CLK ) ( u_chain2.bit_q\[0\]$_DFF_P_ CLK ) ( u_gate.u_cell GCLK ) + USE SIGNAL ;
    - scan_in[1] ( u_chain1.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_1_0 ( u_chain1.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[1] ) + USE SIGNAL ;
    - q_1_0 ( u_chain1.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( u_chain2.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_2_0 ( u_chain2.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[2] ) + USE SIGNAL ;
    - q_2_0 ( u_chain2.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - clk_apb ( u_chain3.bit_q\[0\]$_DFF_P_ CLK ) ( u_apb_reset.first_q$_DFF_P_ CLK ) ( PIN clk_apb ) + USE SIGNAL ;
    - scan_in[3] ( u_chain3.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_3_0 ( u_chain3.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[3] ) + USE SIGNAL ;
    - q_3_0 ( u_chain3.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( u_chain4.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_4_0 ( u_chain4.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[4] ) + USE SIGNAL ;
    - q_4_0 ( u_chain4.bit_q\[0\]$_DFF_P_ QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out_net_4 ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( u_chain5.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_5_0 ( u_chain5.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[5] ) + USE SIGNAL ;
    - q_5_0 ( u_chain5.bit_q\[0\]$_DFF_P_ QN ) ( u_chain5.bit_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_5_1 ( u_chain5.bit_q\[1\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[5] ) + USE SIGNAL ;
    - q_5_1 ( u_chain5.bit_q\[1\]$_DFF_P_ QN ) ( u_chain5.bit_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_5_2 ( u_chain5.bit_q\[2\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[5] ) + USE SIGNAL ;
    - q_5_2 ( u_chain5.bit_q\[2\]$_DFF_P_ QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( u_chain6.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_6_0 ( u_chain6.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[6] ) + USE SIGNAL ;
    - q_6_0 ( u_chain6.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( u_chain7.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_7_0 ( u_chain7.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[7] ) + USE SIGNAL ;
    - q_7_0 ( u_chain7.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( u_chain8.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_8_0 ( u_chain8.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[0] ) + USE SIGNAL ;
    - q_8_0 ( u_chain8.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( u_chain9.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_9_0 ( u_chain9.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[1] ) + USE SIGNAL ;
    - q_9_0 ( u_chain9.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( u_chain10.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_10_0 ( u_chain10.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[2] ) + USE SIGNAL ;
    - q_10_0 ( u_chain10.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( u_chain11.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_11_0 ( u_chain11.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[3] ) + USE SIGNAL ;
    - q_11_0 ( u_chain11.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( u_chain12.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_12_0 ( u_chain12.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[4] ) + USE SIGNAL ;
    - q_12_0 ( u_chain12.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( u_chain13.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_13_0 ( u_chain13.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[5] ) + USE SIGNAL ;
    - q_13_0 ( u_chain13.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( u_chain14.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_14_0 ( u_chain14.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[6] ) + USE SIGNAL ;
    - q_14_0 ( u_chain14.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( u_chain15.bit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - data_15_0 ( u_chain15.bit_q\[0\]$_DFF_P_ D ) ( PIN s_axis_a_tdata[7] ) + USE SIGNAL ;
    - q_15_0 ( u_chain15.bit_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( u_apb_reset.first_q$_DFF_P_ SI ) + USE SIGNAL ;
    - data_16_0 ( u_apb_reset.first_q$_DFF_P_ D ) ( PIN s_axis_a_tdata[0] ) + USE SIGNAL ;
    - q_16_0 ( u_apb_reset.first_q$_DFF_P_ QN ) ( scan_out_buffer_16 A ) + USE SIGNAL ;
    - scan_out_net_16 ( scan_out_buffer_16 Y ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - gate_enable ( u_gate.u_cell ENA ) ( PIN apb_psel ) + USE SIGNAL ;
    - rst_core_n ( u_core_reset.first_q$_DFF_P_ D ) ( PIN rst_core_n ) + USE SIGNAL ;
    - sync_mid ( u_core_reset.first_q$_DFF_P_ QN ) ( u_core_reset.second_q$_DFF_P_ D ) + USE SIGNAL ;
    - sync_out ( u_core_reset.second_q$_DFF_P_ QN ) ( PIN m_axis_tvalid ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - s_axis_b_tdata[0] ( PIN s_axis_b_tdata[0] ) + USE SIGNAL ;
    - s_axis_c_tdata[0] ( PIN s_axis_c_tdata[0] ) + USE SIGNAL ;
END NETS
END DESIGN
