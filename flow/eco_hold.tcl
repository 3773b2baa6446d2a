source [file join [file dirname [info script]] common.tcl]

# TRANSITION AND HOLD ECO ON THE ROUTED DATABASE
# Transition repair and hold buffers on the routed database of the ECO stage, legalized with
# every other cell held in place, and only the nets whose pins changed routed again; every
# other wire stays.
# The parasitics come from the ECO stage's own extraction: extraction in this session would
# drop the router's patches from the wires that the router keeps (run eco-routed).
# ECO_HOLD_DB and ECO_HOLD_SPEF name another database and extraction, for a trial.
set from_db $build_dir/eco/dme.odb
set from_spef $build_dir/eco/eco.spef
if {[info exists ::env(ECO_HOLD_DB)]} {
  set from_db $::env(ECO_HOLD_DB)
}
if {[info exists ::env(ECO_HOLD_SPEF)]} {
  set from_spef $::env(ECO_HOLD_SPEF)
}
read_kit_lefs
read_db $from_db
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF
set_routing_layers -signal M2-M7 -clock M5-M7
set_flow_dont_use

set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $from_spef
}
# Routed nets keep the extraction's parasitics, and the nets that the repairs below create or
# change get parasitics from their placement. With no source set (run eco-hold-scan-nets,
# EST-0027) the resizer fell back on wire-load models, chose its transition buffers blind to
# the wires, and setup at SS_eol fell from +0.2 ps to -55.4 ps once they were routed. (Estimating
# every net from its placement before reading the extraction stops the resizer, EST-0104.)
est::set_parasitics_src placement

set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_to hold_before.rpt report_checks -path_delay min -corner FF_eol -group_path_count 10 \
  -sort_by_slack -fields {slew cap fanout} -digits 1

# NET SIGNATURES
# A net whose pins change or move loses its wires and is routed again. A pin is known by its
# cell, its name and its shape's box.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# PORT BUDGET MARGINS
# The port budgets count from the clock pin of one register near the mean clock arrival
# (at_mean_arrival), and which register that is depends on the session: this two-corner session
# and the sign-off command, one corner at a time on its own extraction, chose registers whose
# clock arrivals differ. On the routed database of the second pass the two read the hold of
# s_axis_tdata[55] into u_loader.in_beat[55] 36.5 ps apart at FF_eol (+18.4 here, -18.0 in run
# signoff-second-pass) and the setup of s_axis_tready 57 ps apart at SS_eol (+19.8 here, -37.1
# there). Registers that an input reaches within port_hold_margin of a hold miss therefore get
# that much more hold uncertainty in this session, and the cells on the paths to an output
# within port_setup_margin of a setup miss take their SLVT twins, which keep the outline and the
# pins, so that their wires stay.
set port_hold_margin 40
set port_setup_margin 60
set eco_setup_margin 10
set port_ends [find_timing_paths -from [all_inputs] -path_delay min -corner FF_eol \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_hold_margin]
set port_clock_pins {}
foreach path_end $port_ends {
  foreach pin [get_pins -of_objects [[$path_end pin] instance]] {
    if {[get_property $pin is_register_clock]} {
      lappend port_clock_pins $pin
    }
  }
}
if {[llength $port_clock_pins]} {
  set_clock_uncertainty -hold [expr {$grade_hold_uncertainty + $port_hold_margin}] $port_clock_pins
}
utl::info FLW 160 "[llength $port_clock_pins] registers behind inputs get $port_hold_margin ps more hold uncertainty"

proc vt_twin {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {} base
  return $base
}
remove_fillers
global_route -start_incremental
set port_swaps {}
set output_ends [find_timing_paths -to [all_outputs] -path_delay max -corner SS_eol \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_setup_margin]
foreach path_end $output_ends {
  # The data path begins after the launching register; the clock path before it stays as it is.
  # The path lists its pins from the endpoint back.
  set data {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
      set data {}
    } elseif {[get_property $pin direction] eq "output"} {
      lappend data $inst
    }
  }
  foreach inst $data {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [vt_twin $master]_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    lappend port_swaps "[$inst getName] $master [$twin getName] [get_full_name [$path_end pin]] [format %.1f [sta::time_sta_ui [$path_end slack]]]"
  }
}
utl::info FLW 161 "[llength $output_ends] output paths within $port_setup_margin ps of a setup miss: [llength $port_swaps] cells take their SLVT twins"
foreach corner {SS_eol FF_eol} {
  lappend before [format "%s margins setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# HOLD REPAIR
# Hold gives no setup back: a buffer that would cost setup is left out and its endpoint
# stays in the report. The margin covers the difference between this extraction and the
# sign-off command's per-process ones.
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
# Transitions first: the routed wires load some data nets far more than their global routes
# did (run signoff-second-pass: 600 pins over the 80 ps limit at SS, up to 467 ps).
repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired before hold, with a margin for the difference between the estimated wires of
# the changed nets and their routes; hold repair then gives no setup back. The repair swaps
# thresholds, sizes up and buffers; its default sequence, which removes buffers first, stopped
# the incremental global router on a pin that no route reached (GRT-0703).
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap sizeup buffer"
repair_timing -hold -hold_margin 10
set after_repair {}
foreach corner {SS_eol FF_eol} {
  lappend after_repair [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_to slew_after_repair.rpt report_check_types -max_slew -max_capacitance -violators -digits 1
foreach line $after_repair {
  utl::info FLW 166 "after repair, estimated: $line"
}

# Only new and resized cells move in legalization. They keep one site clear on each side, so
# that no new cell narrows the pin access of a routed neighbour. (This did not cure the router's
# stop on a pin without access point below: that pin stopped it with and without the padding.)
set added 0
set resized 0
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    lappend moving $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    lappend moving $inst
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 150 "transition and hold repair added $added cells and resized $resized"
set padded {}
foreach inst $moving {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    utl::error FLW 163 "no timing instance for the cell [$inst getName]"
  }
  lappend padded $cell
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 151 "$changed nets to route again"
# ECO_HOLD_TRIAL stops the stage here, after the repairs and their legalization, for a trial.
if {[info exists ::env(ECO_HOLD_TRIAL)]} {
  foreach corner {SS_eol FF_eol} {
    utl::info FLW 167 [format "trial, legalized: %s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" \
      $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  report_to trial_setup.rpt report_checks -path_delay max -corner SS_eol -group_path_count 5 \
    -fields {slew cap fanout} -digits 1
  report_to trial_slew.rpt report_check_types -max_slew -violators -digits 1
  utl::error FLW 168 "trial stop after the repairs (ECO_HOLD_TRIAL)"
}

# Nets that the routing stage left with a violation are routed again as well.
# ECO_HOLD_DRC names another violation report, for a trial.
set drt_drc $build_dir/drt/drc.rpt
if {[info exists ::env(ECO_HOLD_DRC)]} {
  set drt_drc $::env(ECO_HOLD_DRC)
}
if {![file exists $drt_drc]} {
  utl::error FLW 153 "no violation report of the routing stage at $drt_drc"
}
set rerouted 0
set stream [open $drt_drc r]
while {[gets $stream line] >= 0} {
  foreach word [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $word 4 end]]
    if {$net eq "NULL"} {
      utl::error FLW 154 "net [string range $word 4 end] of the routing stage's violations is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
close $stream
utl::info FLW 155 "$rerouted nets with a routing violation to route again"

# Every stop of the router on a pin without access point so far was on a scan pin (SE or SI) of
# a routed flip-flop whose net the ECO had left alone, found when a later iteration ripped that
# net up (run eco-hold-precleared: two SI pins in the third iteration, after three other such
# pins had been cleared ahead of it). A net that is routed afresh gets its access points, so
# every net on a scan pin loses its wires and is routed again.
set scan_nets 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr scan_nets
    }
  }
}
utl::info FLW 165 "$scan_nets nets on scan pins to route again"

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
# The router can stop on a pin without access point on a net that the ECO left alone (run
# eco-hold-second-pass: DRT-1231 on a scan enable pin, 26 minutes in; run eco-hold-margins: in
# the first and the third iteration). The nets of every such pin lose their wires too and the
# routing starts again, at most five times. The pins are read from the stage's log, since the
# error's message holds only its number; an attempt that names no new pin stops the stage.
proc pins_without_access {} {
  global stage_dir
  set stream [open $stage_dir/log.txt r]
  set pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}
proc pin_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 157 "no cell for the pin $pin of the router's error"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 162 "no pin $pin for the router's error"
  }
  return [$iterm getNet]
}
# Pins that stopped earlier runs of this stage on the same database lose their nets' wires
# before the first attempt (run eco-hold-margins: the first pin in the first iteration of every
# run, the other two in the third iteration after the first had been cleared).
set cleared {
  {u_encoder_core.u_compare.queue\[1\]\[121\]$_DFFE_PP_/SE}
  {u_encoder.g_entry\[1\].entry\[74\]$_DFF_P_/SI}
  {u_encoder.g_buffer\[1\].u_literal_buffer.storage\[2\]\[49\]$_DFFE_PP_/SE}
}
foreach pin $cleared {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    utl::error FLW 158 "the pin $pin of the router's error has no net"
  }
  utl::info FLW 164 "pin $pin without access point in an earlier run: net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set attempts 0
while {[catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]} {
  incr attempts
  set fresh {}
  foreach pin [pins_without_access] {
    if {$pin ni $cleared} {
      lappend fresh $pin
    }
  }
  if {$attempts >= 5 || ![string match *DRT-1231* $message] || ![llength $fresh]} {
    utl::error FLW 156 "detailed routing of the ECO stopped: $message"
  }
  foreach pin $fresh {
    lappend cleared $pin
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      utl::error FLW 158 "the pin $pin of the router's error has no net"
    }
    utl::info FLW 159 "pin $pin without access point: net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
  utl::error FLW 152 "antenna violations after the hold ECO, see $stage_dir/antennas.rpt"
}
write_db $stage_dir/routed.odb
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set stream [open $stage_dir/drc.rpt r]
  while {[gets $stream line] >= 0} {
    if {[string match violation* $line]} {
      incr violations
    }
  }
  close $stream
}
set stream [open $stage_dir/eco_hold.rpt w]
puts $stream "added $added"
puts $stream "resized $resized"
puts $stream "port_hold_registers [llength $port_clock_pins]"
puts $stream "port_setup_paths [llength $output_ends]"
puts $stream "port_slvt_swaps [llength $port_swaps]"
foreach line $port_swaps {
  puts $stream "port_swap $line"
}
puts $stream "changed_nets $changed"
puts $stream "rerouted_violation_nets $rerouted"
puts $stream "rerouted_scan_nets $scan_nets"
puts $stream "drc_violations $violations"
puts $stream "nets_cleared_for_pin_access [llength $cleared]"
puts $stream "cells [llength [$block getInsts]]"
foreach line $before {
  puts $stream "before $line"
}
close $stream
puts [exec cat $stage_dir/eco_hold.rpt]

# The database is written before extraction, which drops the router's patches.
save_stage
