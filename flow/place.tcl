source [file join [file dirname [info script]] common.tcl]

load_stage pdn
suppress_message STA 1212
read_kit_libs SS
set_kit_rc
# The clock tree will run on M5 to M7, whose resistance is far below the platform's estimate.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Signals stay below M8, which carries only the power grid; the clock trunk is kept to M5 to M7.
set_routing_layers -signal M1-M7 -clock M5-M7

# The platform's fractional and hold-only sizes, the clock gates, and the flip-flops
# without a scan twin stay out of repair.
set_flow_dont_use

read_constraints $root_dir/constraints/func.sdc
check_constraints 1

# GLOBAL PLACEMENT
# Timing-driven placement takes most of this stage's time. PLACE_TIMING_DRIVEN=0 leaves
# it out for a quick check of the floorplan and constraints.
set placement_mode -timing_driven
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
  set placement_mode -disable_timing_driven
}
# The hub below the notch drew the trunk clock nets, which have only M6 for their horizontal
# runs, into detours of up to five times their length at a target density of 0.62 (run
# grt-third-pass), and routability-driven placement alone inflated the cells there by 0.34%
# and left 19 (run grt-third-pass-routability). A lower target density spreads the hub.
global_placement $placement_mode -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
write_db $stage_dir/global.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
# Buffers that timing-driven placement drops over a macro or into the notch can lie
# 50 um from the nearest row, beyond the legalizer's default reach. A failed run leaves
# its database for inspection.
if {[catch {detailed_placement -max_displacement {2000 400}} message]} {
  write_db $stage_dir/failed.odb
  utl::error FLW 70 "detailed placement failed ($message), database in $stage_dir/failed.odb"
}
optimize_mirroring

# Legalization moves cells off the spots that repair sized them for, so a second pass
# clears the slew and load misses it leaves.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement -incremental
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
  write_db $stage_dir/failed.odb
  utl::error FLW 71 "placement check failed ($message), see $stage_dir/check_placement.rpt"
}
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

# The stitched chains and port buffers must leave every endpoint constrained.
estimate_parasitics -placement
check_constraints

# REPORTS
set_cmd_units -time ps -capacitance fF
proc core_l_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set area 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set area [expr {$area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($area) / 2.0 / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set core_area [core_l_area]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set stream [open $stage_dir/place.rpt w]
puts $stream "corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : {SS_eol}}]"
puts $stream [format "setup_wns_ps %.1f" [sta::time_sta_ui [expr {min(0.0, $worst)}]]]
puts $stream [format "setup_tns_ps %.1f" [sta::time_sta_ui $total]]
puts $stream [format "worst_slack_ps %.1f" [sta::time_sta_ui $worst]]
puts $stream [format "cells %d" $cell_count]
puts $stream [format "slvt_pct %.1f" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
puts $stream [format "cell_area_um2 %.1f" $cell_area]
puts $stream [format "macro_area_um2 %.1f" $macro_area]
puts $stream [format "core_area_um2 %.1f" $core_area]
puts $stream [format "utilization_pct %.1f" $utilization]
close $stream
puts [exec cat $stage_dir/place.rpt]

report_to paths.rpt report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1
report_to endpoints.rpt report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
report_to paths_hold.rpt report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
report_to design_rules.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to clocks.rpt report_clock_properties

write_boxes $stage_dir/boxes.txt
save_stage
