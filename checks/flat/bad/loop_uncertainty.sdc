# A setup uncertainty of most of the period (ps, as the kit's units are), so that every loop misses setup and the
# report must fail.
set_clock_uncertainty -setup 1000 [get_clocks clk]
