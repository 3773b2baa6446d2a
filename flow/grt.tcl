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

# PINS INSIDE THE DIE
# The floorplan centres each pin on the die edge, so half of it lies outside. Before routing
# each pin is moved inward by that half, along its own track.
proc inside_die {x y} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [$points size]
  set inside 0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    if {([$a getY] > $y) != ([$b getY] > $y)} {
      set crossing [expr {[$a getX] + double($y - [$a getY]) * ([$b getX] - [$a getX]) / ([$b getY] - [$a getY])}]
      if {$x < $crossing} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

set moved_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      set centre_x [expr {($x0 + $x1) / 2}]
      set centre_y [expr {($y0 + $y1) / 2}]
      if {[inside_die [expr {$x0 + 1}] $centre_y] && [inside_die [expr {$x1 - 1}] $centre_y] &&
          [inside_die $centre_x [expr {$y0 + 1}]] && [inside_die $centre_x [expr {$y1 - 1}]]} {
        continue
      }
      if {$width > $height} {
        set centre_x [expr {$centre_x - ([inside_die [expr {$x1 - 1}] $centre_y] ? -$width / 2 : $width / 2)}]
      } else {
        set centre_y [expr {$centre_y - ([inside_die $centre_x [expr {$y1 - 1}]] ? -$height / 2 : $height / 2)}]
      }
      set dbu [$block getDbUnitsPerMicron]
      place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] \
        -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
        -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] -placed_status
      incr moved_pins
    }
  }
}
utl::info FLW 120 "$moved_pins pins moved inside the die"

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
