# A clock uncertainty of most of the period, so that every loop misses setup and the report must fail.
set_clock_uncertainty -setup 1.000 [get_clocks clk]
