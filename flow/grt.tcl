source [file join [file dirname [info script]] common.tcl]

load_stage cts_repair
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF

# M1 holds the cells' pins, so signals route from M2 up. Clock nets above the leaf level
# take M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7
# The clock nets above the leaves have only M6 for their horizontal runs. With M5 to M7 held
# back by a quarter like the lower layers, the router cleared its overflow at the elbow by
# leading 40 trunk clock nets round it at up to three times their length (run
# grt-third-pass-detours), so the upper layers, which carry few pins, keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
set_flow_dont_use

set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc

source $flow_dir/clock_tree.tcl
source $flow_dir/clock_split.tcl
source $flow_dir/clock_balance.tcl

# GLOBAL ROUTING
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# CLOCK DETOURS
# A trunk net that the router leads far round congestion takes the balance of the tree with
# it, so the stage stops when a trunk net's global route exceeds the shortest tree of its pins
# by more than the allowed ratio (plus one tile at each end for the pin access). The shortest
# tree is the half-perimeter for two pins and the rectilinear spanning tree for more, which
# lies at most half above the Steiner tree.
proc spanning_length {points} {
  set count [llength $points]
  set total 0.0
  set best [lrepeat $count 1e30]
  set inside [lrepeat $count 0]
  lset best 0 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} {
        set next $i
      }
    }
    lset inside $next 1
    set total [expr {$total + [lindex $best $next]}]
    lassign [lindex $points $next] x y
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} {
        continue
      }
      lassign [lindex $points $i] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}

proc trunk_detours {} {
  global stage_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  set spans [dict create]
  foreach port {core_clk reg_clk} {
    foreach net [lindex [clock_tree_nets $port] 0] {
      if {[clock_net_kind $net] ne "trunk" || [$net getBTerms] ne ""} {
        continue
      }
      set points {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
      dict set spans [$net getName] [spanning_length $points]
      lappend names [$net getName]
    }
  }
  # Each line reads "grt: NET LENGTH PINS".
  report_wire_length -net [join $names " "] -global_route -file $stage_dir/clock_wire_length.rpt
  set stream [open $stage_dir/clock_wire_length.rpt r]
  set detours {}
  set read 0
  while {[gets $stream line] >= 0} {
    if {[lindex [split [string trim $line]] 0] ne "grt:"} {
      continue
    }
    set name [lindex [split [string trim $line]] 1]
    if {![dict exists $spans $name]} {
      continue
    }
    incr read
    set length [lindex [split [string trim $line]] 2]
    set span [dict get $spans $name]
    if {$length > 1.3 * $span + 4.0} {
      lappend detours [list $name $length $span]
    }
  }
  close $stream
  if {$read != [dict size $spans]} {
    utl::error FLW 121 "global route lengths read for $read of [dict size $spans] trunk clock nets"
  }
  return $detours
}
# GRT_DETOUR_RATIO relaxes the stop for a trial that is to be routed despite the detours; the
# run record then says so.
set detour_ratio 1.3
if {[info exists ::env(GRT_DETOUR_RATIO)] && $::env(GRT_DETOUR_RATIO) ne ""} {
  set detour_ratio $::env(GRT_DETOUR_RATIO)
}
set stopping 0
foreach detour [trunk_detours] {
  lassign $detour name length span
  utl::warn FLW 122 [format "trunk clock net %s: %.1f um of global route for a %.1f um tree of its pins" $name $length $span]
  if {$length > $detour_ratio * $span + 4.0} {
    incr stopping
  }
}
if {$stopping} {
  utl::error FLW 123 "$stopping trunk clock nets take detours over $detour_ratio times the shortest tree of their pins"
}

# THE TREE ON GLOBAL ROUTES
# The tree was balanced and repaired on placement estimates. Editing it here would need the
# timer told of the edits, which drops the port budgets that the repairs below need (they
# cannot be read twice in one session), so the tree is only measured on the global routes.
estimate_parasitics -global_routing
report_to clock_skew_routed.rpt report_clock_skew -digits 1
set violators [tree_slew_violators 40.0]
foreach violator $violators {
  lassign $violator inst net worst
  utl::warn FLW 126 [format "tree net %s has %.1f ps at a sink on global routes" [$net getName] $worst]
}
set means [lsort -real [lmap leaf [leaf_arrivals] {lindex $leaf 1}]]
utl::info FLW 124 [format "%d tree nets over 40 ps at a sink; leaf means %.1f to %.1f ps, 90th percentile %.1f ps" \
  [llength $violators] [lindex $means 0] [lindex $means end] [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]]
check_clock_net_rule
report_to timing_before.rpt report_worst_slack -max -digits 1

# From here on the tree is not edited.
set tree_cells {}
set tree_nets {}
foreach port {core_clk reg_clk} {
  lassign [clock_tree_nets $port] nets cells
  set tree_nets [concat $tree_nets $nets]
  set tree_cells [concat $tree_cells $cells]
}
set tree_objects [lmap net $tree_nets {get_nets [$net getName]}]
foreach inst $tree_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_objects [get_cells [$inst getName]]
  }
}
set_dont_touch $tree_objects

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
unset_dont_touch $tree_objects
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
