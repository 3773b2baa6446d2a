# A bad case for the register port check of flow/report_timing.tcl: the register inputs bounded
# to 40 ns, as before the bound of one reg_clk period, for reg_wdata[3] alone.
set_max_delay 40000 -ignore_clock_latency -from [get_ports {reg_wdata[3]}]
