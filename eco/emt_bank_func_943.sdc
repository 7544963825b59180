set ::PERIOD 943
source constraints/emt_bank_func.sdc

# The specification's limit holds setup uncertainty at 29.4 ps at least, which
# is above 3% of 943 ps.
set_clock_uncertainty -setup 29.4 [get_clocks clk]
