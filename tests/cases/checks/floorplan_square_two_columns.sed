# ------------------------------------------------------------------
# floorplan_square_two_columns.sed
# Square case with its banks in two columns at the west
# ------------------------------------------------------------------

# bank 0 in the west column, bank 1 in the east one, rows A, B, C from north
s/^\(    - g_slope\\\[0\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 20000 200000 )/
s/^\(    - g_slope\\\[0\\\]\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 200000 )/
s/^\(    - g_slope\\\[1\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 20000 104000 )/
s/^\(    - g_slope\\\[1\\\]\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 104000 )/
s/^\(    - g_slope\\\[2\\\]\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 20000 8000 )/
s/^\(    - g_slope\\\[2\\\]\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 8000 )/

# the bank blockage over both columns, full height
s/^    - PLACEMENT RECT ( 14000 103000 ) ( 252500 296000 ) ;$/    - PLACEMENT RECT ( 14000 5600 ) ( 172500 296000 ) ;/
