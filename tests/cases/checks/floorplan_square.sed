# ------------------------------------------------------------------
# floorplan_square.sed
# Good floorplan case made square, banks three columns north
# ------------------------------------------------------------------

# die 150 um square, core rows to 148.77 um
s/^DIEAREA ( 0 0 ) ( 300000 200000 ) ;$/DIEAREA ( 0 0 ) ( 300000 300000 ) ;/
s/^\(ROW core_rows asap7sc7p5t 2160 2160 N DO 2737 BY\) 364 /\1 547 /

# one column a slope at the north edge, bank 0 above bank 1
s/^\(    - g_slope\\\[0\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 20000 200000 )/
s/^\(    - g_slope\\\[0\\\]\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 20000 105440 )/
s/^\(    - g_slope\\\[1\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 200000 )/
s/^\(    - g_slope\\\[1\\\]\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 105440 )/
s/^\(    - g_slope\\\[2\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 180000 200000 )/
s/^\(    - g_slope\\\[2\\\]\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 180000 105440 )/

# queue in the north-east corner
s/^\(    - u_egress\.u_queue\.u_macro fakeram7_128x64 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 260000 250000 )/

# one blockage over the bank columns and one over the queue, each wider
# than the keep-outs
/^BLOCKAGES 7 ;$/,/^END BLOCKAGES$/c\
BLOCKAGES 2 ;\
    - PLACEMENT RECT ( 14000 103000 ) ( 252500 296000 ) ;\
    - PLACEMENT RECT ( 254000 247600 ) ( 299440 297600 ) ;\
END BLOCKAGES
