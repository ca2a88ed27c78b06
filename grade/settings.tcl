# Layout settings of the 950 MHz grade

# Clock tree limits
# 5% of the 1.052 ns period
set port_offset_limit_ps 52.6
