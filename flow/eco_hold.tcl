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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQNx3* DHL* DLL*}

set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $from_spef
}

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

# HOLD REPAIR
# Hold gives no setup back: a buffer that would cost setup is left out and its endpoint
# stays in the report. The margin covers the difference between this extraction and the
# sign-off command's per-process ones.
remove_fillers
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
# Transitions first: the routed wires load some data nets far more than their global routes
# did (run signoff-second-pass: 600 pins over the 80 ps limit at SS, up to 467 ps).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10

# Only new and resized cells move in legalization.
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 150 "transition and hold repair added $added cells and resized $resized"
detailed_placement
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

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
# The router can stop on a pin without access point on a net that the ECO left alone (run
# eco-hold-second-pass: DRT-1231 on a scan enable pin, 26 minutes in). That net loses its wires
# too and the routing starts again, at most three times. The pin is read from the stage's log,
# since the error's message holds only its number.
proc pin_without_access {} {
  global stage_dir
  set stream [open $stage_dir/log.txt r]
  set pin ""
  while {[gets $stream line] >= 0} {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $stream
  return $pin
}
set attempts 0
set cleared {}
while {[catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]} {
  incr attempts
  set pin [pin_without_access]
  if {$attempts >= 3 || ![string match *DRT-1231* $message] || $pin eq "" || $pin in $cleared} {
    utl::error FLW 156 "detailed routing of the ECO stopped: $message"
  }
  lappend cleared $pin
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
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 158 "the pin $pin of the router's error has no routed net"
  }
  utl::info FLW 159 "pin $pin without access point: net [$net getName] is routed again"
  odb::dbWire_destroy [$net getWire]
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
puts $stream "changed_nets $changed"
puts $stream "rerouted_violation_nets $rerouted"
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
