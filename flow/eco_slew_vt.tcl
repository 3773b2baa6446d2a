source [file join [file dirname [info script]] common.tcl]

# THRESHOLD SWAPS ON THE TRANSITION ECO'S DATABASE
# On its own extraction the transition ECO (run eco-slew) left two hold misses, -13.0 ps at
# SS_eol into g_bank[7].ext_word[115] and -2.9 ps at FF_eol into g_bank[7].ext_word[22]: both
# registers hang behind a chain of four of its repeaters on one clock leaf net, which now clocks
# them later than the routed detour did. Its setup misses (-3.3 ps at SS_eol) are on the input
# paths from m_axis_tready and one register path. This session finds threshold swaps for both:
# the repeaters on the clock path of each register within the hold margin, and the leaf driver
# ahead of them, take their SLVT twins, so that those registers are clocked earlier; then the
# setup repair swaps thresholds alone on the result. As in the threshold-swap stage after the
# hold ECO (flow/eco_vt.tcl), this session only lists the swaps, since the resizer drops the
# wires of every net on a cell that it touches; flow/eco_slew_vt_apply.tcl makes them on the
# routed database, where a swap between the L and SL twins of a cell keeps its outline, pins and
# wires.
load_stage eco_slew
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set block [ord::get_db_block]
set db [ord::get_db]
set_cmd_units -time ps -capacitance fF
set_flow_dont_use
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $build_dir/eco_slew/eco_slew.spef
}
set hold_margin 8

proc timing_line {corner} {
  return [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [timing_line $corner]
}

proc vt_twin {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {} base
  return $base
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# HOLD: CLOCK REPEATERS
# From the clock pin of each register within the hold margin at either corner, back through the
# transition ECO's repeaters (slew_eco_*) to the buffer that drives the first of them.
set hold_ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $hold_margin]
set hold_cells {}
set hold_lines {}
foreach path_end $hold_ends {
  set cell [get_cells -of_objects [$path_end pin]]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  set pin $clock_pin
  set found {}
  while {1} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {![string match slew_eco_* $name]} {
      if {[llength $found] && [get_property [get_lib_cells -of_objects $inst] is_buffer]} {
        lappend found $name
      }
      break
    }
    lappend found $name
    set pin [get_pins -of_objects $inst -filter "name == A"]
  }
  if {[llength $found]} {
    lappend hold_lines [format "hold_end %s %.1f %s" [get_full_name [$path_end pin]] \
      [sta::time_sta_ui [$path_end slack]] $found]
  }
  foreach name $found {
    if {$name ni $hold_cells} {
      lappend hold_cells $name
    }
  }
}
foreach name $hold_cells {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    continue
  }
  set twin [$db findMaster [vt_twin $master]_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    utl::error FLW 200 "no SLVT twin of $master for $name"
  }
  $inst swapMaster $twin
}
set after_hold {}
foreach corner {SS_eol FF_eol} {
  lappend after_hold [timing_line $corner]
}

# SETUP: THRESHOLD SWAPS
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap

# Only changes between the L and SL twins of one cell are kept; any other change is counted
# and left out.
set swaps {}
set dropped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 201 "the repair added cell $name"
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
  utl::error FLW 202 "the repair removed cells"
}
set stream [open $stage_dir/swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
set stream [open $stage_dir/eco_slew_vt.rpt w]
puts $stream "hold_margin_ps $hold_margin"
foreach line $hold_lines {
  puts $stream $line
}
puts $stream "hold_swaps [llength $hold_cells]"
puts $stream "swaps [llength $swaps]"
puts $stream "sizings_left_out [llength $dropped]"
foreach change $dropped {
  puts $stream "left_out $change"
}
foreach line $before {
  puts $stream "before $line"
}
foreach line $after_hold {
  puts $stream "hold_swapped $line"
}
foreach corner {SS_eol FF_eol} {
  puts $stream "estimate [timing_line $corner]"
}
close $stream
puts [exec cat $stage_dir/eco_slew_vt.rpt]
