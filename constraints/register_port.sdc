# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# A zero delay on reg_clk gives the timer a start for the bounds below, which replace it.
set_input_delay 0 -clock reg_clk $register_inputs
set_output_delay 0 -clock reg_clk $register_outputs

# The register port's master shares no clock with the block, so the pins are bounded instead of
# timed. reg_req enters a two-flop synchronizer on reg_clk, and the front end loads reg_we,
# reg_addr and reg_wdata at the reg_clk edge after the second stage shows reg_req high: no sooner
# than two reg_clk periods after reg_req reaches the first stage, whatever reg_req's own path.
# The master may change those inputs together with reg_req, so each register input is bounded to
# one reg_clk period from its pin. The data then settle at least one period, less the access
# registers' setup, before that capture.
set_max_delay $reg_clk_period -ignore_clock_latency -from $register_inputs
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from $register_inputs
# reg_ack and reg_rdata are read by an asynchronous master under the four-phase handshake, which
# samples reg_rdata at least 40 ns after reg_ack rises (interface specification, Register
# handshake), so both are bounded to 40 ns.
set_max_delay 40000 -ignore_clock_latency -to $register_outputs
# Asynchronous outputs have no hold relation to the master.
set_false_path -hold -to $register_outputs
