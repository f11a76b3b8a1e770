# A stray exception that takes the running-maximum register of one tile out of timing, which the loop report must
# refuse rather than read as a tile without that loop.
set_false_path -to [get_pins {g_tile\[2\].u_tile/exponent\[*\]_reg/D}]
