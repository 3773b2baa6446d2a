source [file join [file dirname [info script]] common.tcl]

# TIMING AND TRANSITIONS AFTER THE PORT ECO
# A session of its own on the saved database: extraction drops the router's patches, so it
# never runs in a session that writes the database.
read_kit_lefs
read_db $stage_dir/dme.odb
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco_port.spef
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $stage_dir/eco_port.spef
}
set stream [open $stage_dir/eco_port.rpt a]
foreach corner {SS_eol FF_eol} {
  report_to setup_$corner.rpt report_checks -path_delay max -corner $corner -group_path_count 5 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  report_to hold_$corner.rpt report_checks -path_delay min -corner $corner -group_path_count 5 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  puts $stream [format "after %s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
# Transitions against the specification's limits, on this extraction.
report_to slew_after.rpt report_check_types -max_slew -violators -digits 1
set over 0
set report [open $stage_dir/slew_after.rpt r]
while {[gets $report line] >= 0} {
  if {[string match *VIOLATED* $line]} {
    incr over
  }
}
close $report
puts $stream "after pins_over_transition_limits $over"
report_to skew_after.rpt report_clock_skew -digits 1
close $stream
puts [exec cat $stage_dir/eco_port.rpt]
