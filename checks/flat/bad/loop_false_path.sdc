# A stray exception that takes every accumulate register of one tile out of timing, which the loop report must
# refuse rather than read as a tile without a loop.
set_false_path -to [get_pins {g_tile\[5\].u_tile/u_real_accumulate/*_reg/D g_tile\[5\].u_tile/u_imag_accumulate/*_reg/D}]
