source [file join [file dirname [info script]] common.tcl]

load_stage drt
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF
set_flow_dont_use

set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $stage_dir/routed.spef
}
report_to timing_before.rpt report_checks -path_delay max -group_path_count 5 -digits 1
set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# SETUP BY THRESHOLD SWAPS
# Detailed routing of the whole design again after a repair with sizing and hold buffers gave
# far worse clock leaf nets and timing (run eco-full), and routing only the changed nets broke
# on guides that miss pins (run eco-routed). The routed database therefore takes threshold
# swaps only; hold and slew misses stay for the next placement and routing. The resizer loses
# the wires of the nets on each cell it swaps, so this session only finds the swaps, and
# flow/eco_apply.tcl makes them on the routed database, where a swap keeps the wires.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap

# The resizer also sizes a few cells in this sequence (two on the routed database of the second
# pass). A new size changes the cell's outline or pins, so only changes between the L and SL
# twins of one cell are kept; the others are counted in the report and left out.
proc vt_twin {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {} base
  return $base
}
set swaps {}
set dropped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 136 "the repair added cell $name"
  }
  set old [dict get $masters $name]
  if {$old ne $master} {
    if {[vt_twin $old] eq [vt_twin $master]} {
      lappend swaps [list $name $old $master]
    } else {
      lappend dropped [list $name $old $master]
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 137 "the repair removed cells"
}
set stream [open $stage_dir/swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream

set stream [open $stage_dir/eco.rpt w]
puts $stream "swaps [llength $swaps]"
puts $stream "sizings_left_out [llength $dropped]"
foreach change $dropped {
  puts $stream "left_out $change"
}
foreach line $before {
  puts $stream "before $line"
}
foreach corner {SS_eol FF_eol} {
  puts $stream [format "estimate %s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $stream
puts [exec cat $stage_dir/eco.rpt]
