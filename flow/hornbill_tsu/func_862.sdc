source [file join [file dirname [info script]] func.sdc]

# CLK_CAP AT 862.5 MHZ
# Only the capture clock is redefined. The port delays and bounds of func.sdc stay in ps as set for
# 1204.70 ps, so every port keeps a larger share of this period than its budget asks.
create_clock -name clk_cap -period 1159.42 [get_ports clk_cap]
set_clock_uncertainty -setup 36.2 [get_clocks clk_cap]             ;# specification floor, above 3% (34.8)
