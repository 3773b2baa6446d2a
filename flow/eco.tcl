source [file join [file dirname [info script]] common.tcl]

load_stage drt
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQNx3* DHL* DLL*}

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

# NET SIGNATURES
# A net whose pins or cells change or move loses its wires and is routed again. A pin is
# known by its cell, its name and its shape's box, so a cell sized up changes its nets'
# signatures, and a threshold swap, which keeps every pin shape, does not.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# REPAIR
# Setup first, then hold without giving back setup: a hold buffer that would cost setup is
# left out, and the endpoint stays in the report.
remove_fillers
global_route -start_incremental
# No buffer is added or removed to repair setup: the resizer judges both moves on buffer
# trees built from the routing guides, which after detailed routing no longer reach every
# pin of some nets (RSZ-0074 on adding, a crash in the slew estimate on removing, on this
# design). Sizing, threshold swaps and pin swaps remain.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5
detailed_placement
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
utl::info FLW 130 "$changed nets to route again"

# Nets that the routing stage left with a violation are routed again as well.
set drt_drc $root_dir/build/flow/drt/drc.rpt
set rerouted 0
if {[file exists $drt_drc]} {
  set stream [open $drt_drc r]
  while {[gets $stream line] >= 0} {
    foreach word [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $word 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 131 "net [string range $word 4 end] of the routing stage's violations is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  close $stream
}
utl::info FLW 132 "$rerouted nets with a routing violation to route again"

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt \
  -save_guide_updates -verbose 1
write_db $stage_dir/routed.odb
# Rows that hold SLVT cells take the SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins

# TIMING ON THE NEW WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $stage_dir/eco.spef
}
set timing {}
foreach corner {SS_eol FF_eol} {
  report_to setup_$corner.rpt report_checks -path_delay max -corner $corner -group_path_count 5 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  report_to hold_$corner.rpt report_checks -path_delay min -corner $corner -group_path_count 5 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  lappend timing [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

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
set stream [open $stage_dir/eco.rpt w]
puts $stream "changed_nets $changed"
puts $stream "rerouted_violation_nets $rerouted"
puts $stream "drc_violations $violations"
puts $stream "cells [llength [$block getInsts]]"
foreach line $timing {
  puts $stream $line
}
close $stream
puts [exec cat $stage_dir/eco.rpt]

save_stage
