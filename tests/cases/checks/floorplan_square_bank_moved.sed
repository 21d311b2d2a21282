# ------------------------------------------------------------------
# floorplan_square_bank_moved.sed
# Square case with bank B0 moved 5 um east of its column
# ------------------------------------------------------------------

# three columns at the north edge, or two at the west
s/^\(    - g_slope\\\[1\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( 100000 200000 )/\1 ( 110000 200000 )/
s/^\(    - g_slope\\\[1\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( 20000 104000 )/\1 ( 30000 104000 )/
