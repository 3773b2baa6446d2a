# TEST CONTROLS
set test_inputs [get_ports {test_mode scan_en}]
if {$mode eq "func"} {
  # test_mode and scan_en are static in functional operation. They are left free of case
  # analysis so that the flow also repairs the shift paths, and are bounded like asynchronous
  # inputs. A zero delay on core_clk gives the timer a start for the bound, which replaces it.
  set_input_delay 0 -clock core_clk $test_inputs
  set_max_delay 40000 -ignore_clock_latency -from $test_inputs
  # Static test controls have no hold relation to either clock.
  set_false_path -hold -from $test_inputs
}

# SCAN CHAINS
# Chain 0 holds the reg_clk flip-flops and chains 1 to 7 the core_clk ones.
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$mode eq "func"} {
  # The chains shift only under scan_en, so their ports are static in functional operation
  # and get only a loose bound. Each port is still timed against its chain's clock, and the
  # inputs arrive at the mean clock arrival as in shift mode, so that the flow's hold
  # repair, which sees only this mode, covers the first flip-flop of every chain.
  set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports scan_in[0]]
  set_input_delay {*}[at_mean_arrival core_clk] 0 $core_chain_inputs
  set_max_delay 40000 -ignore_clock_latency -from $scan_inputs
  set_output_delay 0 -clock reg_clk [get_ports scan_out[0]]
  set_output_delay 0 -clock core_clk $core_chain_outputs
  set_max_delay 40000 -ignore_clock_latency -to $scan_outputs
  # Static scan outputs have no hold relation to the tester.
  set_false_path -hold -to $scan_outputs
} else {
  set outside [at_mean_arrival reg_clk]
  set_input_delay {*}$outside -max 3000 [get_ports scan_in[0]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in[0]]
  set_output_delay {*}$outside -max 3000 [get_ports scan_out[0]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out[0]]

  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 3000 $core_chain_inputs
  set_input_delay {*}$outside -min 0 $core_chain_inputs
  set_output_delay {*}$outside -max 3000 $core_chain_outputs
  set_output_delay {*}$outside -min 0 $core_chain_outputs
}
