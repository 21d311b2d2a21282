VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pallene_rvs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW core_rows asap7sc7p5t 1080 1080 N DO 500 BY 66 STEP 54 270 ;
COMPONENTS 22 ;
    - g_lane\[0\].u_lane.mul_low_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - g_lane\[0\].u_lane.mul_low_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - g_lane\[0\].u_lane.mul_low_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - g_lane\[0\].u_lane.mul_low_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - g_lane\[0\].u_lane.mul_low_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_apb_regs.value_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - u_apb_regs.value_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1350 ) FS ;
    - u_core_reset.first_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - u_core_reset.second_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
    - spare_lane0_00_tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 1620 ) N ;
    - spare_lane0_00_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 3000 1620 ) N ;
    - spare_lane0_00_SDFHx1_0 SDFHx2_ASAP7_75t_R + PLACED ( 4000 1620 ) N ;
    - spare_lane0_01_tie TIELOx1_ASAP7_75t_L + PLACED ( 12000 1620 ) N ;
    - spare_lane0_01_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 13000 1620 ) N ;
    - spare_lane0_01_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 14000 1620 ) N ;
    - spare_apb_00_tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 1890 ) FS ;
    - spare_apb_00_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 3000 1890 ) FS ;
    - spare_apb_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1890 ) FS ;
    - spare_apb_01_tie TIELOx1_ASAP7_75t_L + PLACED ( 12000 1890 ) FS ;
    - spare_apb_01_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 14000 1890 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
