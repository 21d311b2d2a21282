VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pallene_rvs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW core_rows asap7sc7p5t 1080 1080 N DO 500 BY 66 STEP 54 270 ;
COMPONENTS 23 ;
    - g_lane\[0\].u_lane.mul_low_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_broadcast.pair_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - fanout_buffer BUFx4_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - next_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - _000000_ NAND2xp5_ASAP7_75t_R + PLACED ( 10000 1350 ) FS ;
    - _000001_ NAND2xp5_ASAP7_75t_R + PLACED ( 10500 1350 ) FS ;
    - _000002_ NAND2xp5_ASAP7_75t_R + PLACED ( 11000 1350 ) FS ;
    - _000003_ NAND2xp5_ASAP7_75t_R + PLACED ( 11500 1350 ) FS ;
    - _000004_ NAND2xp5_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
    - _000005_ NAND2xp5_ASAP7_75t_R + PLACED ( 12500 1350 ) FS ;
    - _000006_ NAND2xp5_ASAP7_75t_R + PLACED ( 13000 1350 ) FS ;
    - _000007_ NAND2xp5_ASAP7_75t_R + PLACED ( 13500 1350 ) FS ;
    - _000008_ NAND2xp5_ASAP7_75t_R + PLACED ( 14000 1350 ) FS ;
    - _000009_ NAND2xp5_ASAP7_75t_R + PLACED ( 14500 1350 ) FS ;
    - _000010_ NAND2xp5_ASAP7_75t_R + PLACED ( 15000 1350 ) FS ;
    - _000011_ NAND2xp5_ASAP7_75t_R + PLACED ( 15500 1350 ) FS ;
    - _000012_ NAND2xp5_ASAP7_75t_R + PLACED ( 16000 1350 ) FS ;
    - _000013_ NAND2xp5_ASAP7_75t_R + PLACED ( 16500 1350 ) FS ;
    - _000014_ NAND2xp5_ASAP7_75t_R + PLACED ( 17000 1350 ) FS ;
    - _000015_ NAND2xp5_ASAP7_75t_R + PLACED ( 17500 1350 ) FS ;
    - _000016_ NAND2xp5_ASAP7_75t_R + PLACED ( 18000 1350 ) FS ;
    - _000017_ NAND2xp5_ASAP7_75t_R + PLACED ( 18500 1350 ) FS ;
    - _000018_ NAND2xp5_ASAP7_75t_R + PLACED ( 19000 1350 ) FS ;
END COMPONENTS
NETS 3 ;
    - wide_q ( g_lane\[0\].u_lane.mul_low_q\[0\]$_DFF_P_ QN ) ( fanout_buffer A ) ( next_q$_DFF_P_ SI ) + USE SIGNAL ;
    - wide_buffered ( fanout_buffer Y ) ( _000000_ A ) ( _000001_ A ) ( _000002_ A ) ( _000003_ A ) ( _000004_ A ) ( _000005_ A ) ( _000006_ A ) ( _000007_ A ) ( _000008_ A ) ( _000009_ A ) ( _000010_ A ) ( _000011_ A ) ( _000012_ A ) ( _000013_ A ) ( _000014_ A ) ( _000015_ A ) ( _000016_ A ) ( _000017_ A ) ( _000018_ A ) + USE SIGNAL ;
    - narrow_q ( u_broadcast.pair_q\[0\]$_DFF_P_ QN ) ( _000000_ B ) ( _000001_ B ) ( _000002_ B ) + USE SIGNAL ;
END NETS
END DESIGN
