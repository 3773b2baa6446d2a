source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_db $build_dir/cts/tree.odb
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF
set_routing_layers -signal M2-M7 -clock M5-M7
set_flow_dont_use

# Port budgets count from the mean clock arrival once the clocks propagate.
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
estimate_parasitics -placement

report_to clock_skew_before.rpt report_clock_skew -digits 1
report_to timing_before.rpt report_worst_slack -max -digits 1

# The tree is finished: repairs leave its cells and nets alone.
source $flow_dir/clock_tree.tcl
set tree_objects {}
foreach port {core_clk reg_clk} {
  lassign [clock_tree_nets $port] nets cells
  foreach net $nets {
    lappend tree_objects [get_nets [$net getName]]
  }
  # Clock gates stay free, since their enables are data pins that repair may buffer.
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_objects [get_cells [$inst getName]]
    }
  }
}
set_dont_touch $tree_objects
check_clock_net_rule

# TIMING REPAIR
# The SRAMs' inputs need about 50 ps of hold at the fast corner; the margin keeps the
# routed design clear of the hold uncertainty.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold repair gives no setup back: with setup misses allowed it padded the output stream's
# ready input ahead of its fanout and cost those paths up to 110 ps at the slow corner.
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
# global_connect leaves dont-touch cells alone, so the tree's cells are freed for it; the
# global routing stage marks the tree again for its own repairs.
unset_dont_touch $tree_objects
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
check_constraints
foreach corner {SS_eol FF_eol} {
  report_to setup_$corner.rpt report_checks -path_delay max -corner $corner -group_path_count 5 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  report_to hold_$corner.rpt report_checks -path_delay min -corner $corner -group_path_count 5 \
    -sort_by_slack -digits 1
}
report_to clock_skew.rpt report_clock_skew -digits 1
report_to design_rules.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

set stream [open $stage_dir/cts.rpt w]
foreach corner {SS_eol FF_eol} {
  puts $stream [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
set tree_cells 0
foreach port {core_clk reg_clk} {
  incr tree_cells [llength [lindex [clock_tree_nets $port] 1]]
}
puts $stream "clock_tree_cells $tree_cells"
puts $stream "cells [llength [$block getInsts]]"
close $stream
puts [exec cat $stage_dir/cts.rpt]

write_boxes $stage_dir/boxes.txt
save_stage
