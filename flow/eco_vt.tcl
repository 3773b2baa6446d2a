source [file join [file dirname [info script]] common.tcl]

# THRESHOLD SWAPS ON THE HOLD ECO'S DATABASE
# After the hold ECO (run eco-hold-estimates) a few register paths missed setup at SS_eol by up
# to 9.6 ps on its extraction. As in the ECO stage (flow/eco.tcl), this session only finds the
# threshold swaps, since the resizer drops the wires of every net on a cell that it touches;
# flow/eco_vt_apply.tcl makes them on the routed database, where a swap between the L and SL
# twins of a cell keeps its outline, pins and wires.
load_stage eco_hold
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF
set_flow_dont_use
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $build_dir/eco_hold/eco_hold.spef
}
set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap

# Only changes between the L and SL twins of one cell are kept; any other change is counted
# and left out.
proc vt_twin {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {} base
  return $base
}
set swaps {}
set dropped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 170 "the repair added cell $name"
  }
  set old [dict get $masters $name]
  set master [[$inst getMaster] getName]
  if {$old ne $master} {
    if {[vt_twin $old] eq [vt_twin $master]} {
      lappend swaps [list $name $old $master]
    } else {
      lappend dropped [list $name $old $master]
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 171 "the repair removed cells"
}
set stream [open $stage_dir/swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
set stream [open $stage_dir/eco_vt.rpt w]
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
puts [exec cat $stage_dir/eco_vt.rpt]
