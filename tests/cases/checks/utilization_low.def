VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pallene_rvs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152000 102000 ) ;
ROW core_rows asap7sc7p5t 1080 1080 N DO 2778 BY 370 STEP 54 270 ;
COMPONENTS 6 ;
    - g_slope\[0\].g_bank\[0\].u_bank.u_macro fakeram7_64x256 + FIXED ( 20000 4000 ) FN ;
    - g_slope\[0\].g_bank\[1\].u_bank.u_macro fakeram7_64x256 + FIXED ( 20000 52000 ) FN ;
    - u_egress.u_queue.u_macro fakeram7_128x64 + FIXED ( 120000 70000 ) N ;
    - u_lane.mul_low_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_lane.mul_low_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + UNPLACED ;
    - _000001_ NAND2xp5_ASAP7_75t_R + UNPLACED ;
END COMPONENTS
END DESIGN
