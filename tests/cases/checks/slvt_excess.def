VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pallene_rvs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW core_rows asap7sc7p5t 1080 1080 N DO 500 BY 66 STEP 54 270 ;
COMPONENTS 12 ;
    - u_lane.mul_low_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_lane.mul_low_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - _000001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - _000002_ INVx1_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - _000003_ NAND2xp5_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - _000004_ NAND2xp5_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
    - _000005_ INVx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - _000006_ INVx1_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
    - _000007_ BUFx2_ASAP7_75t_R + PLACED ( 10000 1350 ) FS ;
    - _000008_ BUFx2_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
