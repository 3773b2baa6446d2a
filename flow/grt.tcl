source [file join [file dirname [info script]] common.tcl]

load_stage cts
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF

# M1 holds the cells' pins, so signals route from M2 up. Clock nets above the leaf level
# take M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_flow_dont_use

set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc

# GLOBAL ROUTING
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_to timing_before.rpt report_worst_slack -max -digits 1

# REPAIR ON ROUTED WIRES
# Each repair is followed by legalization and an incremental reroute of the nets it touched.
# Detailed routing loads nets more than their global routes, so transitions keep a fifth of
# their limit in hand.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# As after the tree, hold repair gives no setup back. With a 20 ps margin it met 8,042
# endpoints and had not finished its first pass after 30 minutes.
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
check_constraints
foreach corner {SS_eol FF_eol} {
  report_to setup_$corner.rpt report_checks -path_delay max -corner $corner -group_path_count 5 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  report_to hold_$corner.rpt report_checks -path_delay min -corner $corner -group_path_count 5 \
    -sort_by_slack -digits 1
}
report_to clock_skew.rpt report_clock_skew -digits 1
report_to design_rules.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $stage_dir/antennas.rpt

set stream [open $stage_dir/grt.rpt w]
foreach corner {SS_eol FF_eol} {
  puts $stream [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
puts $stream "cells [llength [$block getInsts]]"
close $stream
puts [exec cat $stage_dir/grt.rpt]

write_boxes $stage_dir/boxes.txt
save_stage
