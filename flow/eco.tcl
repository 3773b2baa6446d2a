source [file join [file dirname [info script]] common.tcl]

set started [clock seconds]
file delete $stage_dir/drc.rpt

# ROUTED DATABASE
# ECO_DB names the routed database that this round starts from (flow/eco_rounds.py sets it: the
# routing stage's for the first round, the round before's for the next; flow/eco_check.tcl reads
# it too). The router's marker report is read from beside it.
set from_db $build_dir/drt/dme.odb
if {[info exists ::env(ECO_DB)]} {
  set from_db $::env(ECO_DB)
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

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same extraction. Nets
# that the repairs make or change are estimated from their placement. The SDC measures the
# clock arrivals, so it is read after the extraction.
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $stage_dir/routed.spef
}

# PORT BUDGETS PER CORNER
# The sign-off command counts each port budget from the register nearest the mean clock arrival
# at one corner, while at_mean_arrival in this two-corner session would pick one register near
# both means, and OpenSTA keeps one reference pin for each port and clock edge. Every budget
# therefore counts from the register that the sign-off takes at SS_eol (as the sessions of
# flow/eco_check.tcl found it), so setup at SS_eol reads as there. Each hold budget is moved by
# the difference between the early FF_eol arrivals of the two corners' registers, so hold at
# FF_eol reads as there too.
set ::eco_references [dict create]
foreach corner {SS_eol FF_eol} {
  set stream [open $stage_dir/reference_before_$corner.txt r]
  while {[gets $stream line] >= 0} {
    lassign $line clock pin
    dict set ::eco_references $corner $clock $pin
  }
  close $stream
}
set ::eco_shifts [dict create]
proc ::eco_port_delay {command pin edge clock clock_edge reference source network side add delay} {
  if {$reference eq "NULL"} {
    return [::sta::eco_$command $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
  }
  set name [::sta::get_name $clock]
  set setup_pin [::get_pins [dict get $::eco_references SS_eol $name]]
  if {![dict exists $::eco_shifts $name]} {
    set hold_pin [::get_pins [dict get $::eco_references FF_eol $name]]
    ::sta::worst_slack_cmd min
    set early {}
    foreach register [list $hold_pin $setup_pin] {
      set arrivals [::clock_arrival::edges [lindex [$register vertices] 0] rise min]
      lappend early [dict get $arrivals [list $name FF_eol rise]]
    }
    dict set ::eco_shifts $name [expr {[lindex $early 0] - [lindex $early 1]}]
  }
  set shift [dict get $::eco_shifts $name]
  if {$command eq "set_output_delay_cmd"} {
    set shift [expr {-$shift}]
  }
  set sides [expr {$side in {max min} ? [list $side] : {max min}}]
  foreach part $sides {
    set value [expr {$part eq "min" ? $delay + $shift : $delay}]
    ::sta::eco_$command $pin $edge $clock $clock_edge $setup_pin $source $network $part $add $value
  }
}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::eco_$command
  proc ::sta::$command {args} "::eco_port_delay $command {*}\$args"
}
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
est::set_parasitics_src placement
foreach {clock shift} $::eco_shifts {
  utl::info FLW 270 [format "%s hold budgets moved by %.1f ps for the FF_eol register" $clock [sta::time_sta_ui $shift]]
}

# FIXED CELLS AND NETS
# The clock tree is never edited after the tree stage. Its clock gates stay free, since their
# enables are data pins that the repairs must be able to buffer; the dont-use list keeps their
# masters, and the check after routing compares the whole tree with the routing stage's.
set tree_nets {}
set tree_cells {}
set stream [open $stage_dir/clock_tree.txt r]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    net {lappend tree_nets [get_nets [lindex $line 1]]}
    cell {lappend tree_cells [get_cells [lindex $line 1]]}
  }
}
close $stream
set_dont_touch $tree_nets
set_dont_touch $tree_cells
set ::clock_pins [dict create]
foreach pin [get_pins -of_objects $tree_nets] {
  dict set ::clock_pins [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set ::clock_pins [get_full_name $source] 1
  }
}

# Estimates of this session: the clock pins are held to the clock limit, the rest to the data
# limit, at the worse corner.
proc figures {label} {
  global grade_max_transition_clock grade_max_transition_data stage_dir
  set over 0
  set stream [open $stage_dir/slew_$label.rpt w]
  foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set limit [expr {[dict exists $::clock_pins [get_full_name $pin]] ? $grade_max_transition_clock : $grade_max_transition_data}]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      puts $stream [format "%.1f %s %s" $slew $limit [get_full_name $pin]]
      incr over
    }
  }
  close $stream
  set lines {}
  foreach corner {SS_eol FF_eol} {
    lappend lines [format "%s %s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" \
      $label $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  lappend lines "$label pins_over_transition_limits $over"
  return $lines
}
set report [list "dont_touch clock_nets [llength $tree_nets] clock_cells [llength $tree_cells]"]
lappend report {*}[figures estimate_before]

# A net whose pins change or move loses its wires. A pin is known by its cell, its name and
# its shape's box.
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
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
set setup_margin 10
set hold_margin 5
remove_fillers
global_route -start_incremental

# REPEATERS ON DETOURED NETS
# The repairs below size their edits on placement estimates, which draw a net straight over a
# macro. A net routed round an SRAM column is far longer than that, and they see no violation on
# it: on the third pass two rounds left g_bank[6]'s read data at 102 ps, on net42502, routed
# 96 um (63 um of it on M3) for a 33 um half-perimeter round u_ref_bank[4] (run
# eco-rounds-third-pass). Each data pin over its limit on the routed extraction whose net is
# routed over twice its half-perimeter, with its loads together, gets a buffer at the middle of
# the routed path from the driver to the pin.
proc wire_graph {wire} {
  set graph [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if {$previous ne "" && $point ne $previous} {
      set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      dict lappend graph $previous [list $point $length]
      dict lappend graph $point [list $previous $length]
    } elseif {![dict exists $graph $point]} {
      dict set graph $point {}
    }
    set previous $point
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best ""
  foreach node [dict keys $graph] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# The point halfway along the shortest wire path between two nodes, or nothing when the wire
# does not join them.
proc wire_midpoint {graph from to} {
  set distance [dict create $from 0]
  set before [dict create]
  set open [list $from]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {$node eq $to} {
      break
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set before $next $node
      }
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $before [lindex $path 0]]]
  }
  set half [expr {[dict get $distance $to] / 2.0}]
  set walked 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$walked + $length >= $half} {
      set share [expr {$length > 0 ? ($half - $walked) / $length : 0.0}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                   [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}] [dict get $distance $to]]
    }
    set walked [expr {$walked + $length}]
  }
  return [list {*}$to [dict get $distance $to]]
}

proc pin_centre_dbu {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set detour_master BUFx6f_ASAP7_75t_L
set detour_ratio 2.0
set detour_load_span_um 15.0
set dbu [$block getDbUnitsPerMicron]
set detoured [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {[dict exists $::clock_pins $name] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $grade_max_transition_data} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $detoured [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      lappend loads [pin_centre_dbu $other]
    }
  }
  if {$driver eq "" || [$net getBTerms] ne ""} {
    continue
  }
  set points [concat $loads [list [pin_centre_dbu $driver]]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load_xs [lmap point $loads {lindex $point 0}]
  set load_ys [lmap point $loads {lindex $point 1}]
  set load_span [expr {max([tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs], [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys]) / double($dbu)}]
  set graph [wire_graph [$net getWire]]
  set routed 0
  dict for {node edges} $graph {
    foreach edge $edges {
      set routed [expr {$routed + [lindex $edge 1]}]
    }
  }
  set routed [expr {$routed / 2.0}]
  if {$routed <= $detour_ratio * $half_perimeter || $load_span > $detour_load_span_um} {
    continue
  }
  lassign [pin_centre_dbu $driver] driver_x driver_y
  lassign [pin_centre_dbu $iterm] pin_x pin_y
  set middle [wire_midpoint $graph [nearest_node $graph $driver_x $driver_y] [nearest_node $graph $pin_x $pin_y]]
  if {![llength $middle]} {
    utl::warn FLW 271 "[$net getName]: its wire does not join its driver to [$iterm getName]; no repeater"
    continue
  }
  lassign $middle x y path
  # Without names of its own the command crashed on its first buffer (signal 11 in makeNewName).
  # A later round finds the names of the earlier ones taken.
  set index [expr {[dict size $detoured] + 1}]
  while {[$block findInst eco_detour_$index] ne "NULL" || [$block findNet eco_detour_net_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $detour_master -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_detour_$index -net_name eco_detour_net_$index
  dict set detoured [$net getName] 1
  utl::info FLW 272 [format "%s: %.1f ps at %s, routed %.1f um for a %.1f um half-perimeter; repeater at (%.1f, %.1f) um, %.1f um along" \
    [$net getName] $slew $name [expr {$routed / double($dbu)}] [expr {$half_perimeter / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$path / 2.0 / $dbu}]]
}
lappend report "detour_repeaters [dict size $detoured]"

repair_design -slew_margin 10 -cap_margin 10
# Buffer removal, the first move of the default sequence, stopped the incremental global router
# on a pin that no route reached (GRT-0703).
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap sizeup buffer"
repair_timing -hold -hold_margin $hold_margin
lappend report {*}[figures estimate_after]
report_to setup_estimate.rpt report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
report_to hold_estimate.rpt report_checks -path_delay min -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 1

# LEGALIZATION
# Only new and resized cells move; every other cell is LOCKED and gets its own status back.
set added 0
set resized 0
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_S?L$} $old {}] eq [regsub {_ASAP7_75t_S?L$} $new {}]} {
      dict set swapped $name 1
    } else {
      incr resized
    }
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    $inst setPlacementStatus [lindex [dict get $places $name] 0]
  }
}
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [lrange [dict get $places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
lappend report "cells_added $added" "cells_resized $resized" "threshold_swaps [dict size $swapped]" "unchanged_cells_moved $moved"

# WIRES TO ROUTE AGAIN
set cleared [dict create]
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
    dict set cleared $name 1
    incr changed
  }
}

# Nets of the routing stage's markers.
set marker_nets {}
set stream [open [file dirname $from_db]/drc.rpt r]
while {[gets $stream line] >= 0} {
  foreach word [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $word 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend marker_nets [$net getName]
      dict set cleared [$net getName] 1
    }
  }
}
close $stream

# PIN CONNECTIONS ON THE ROUTER'S TILE EDGES
# The router splits a wire at the edge of its tile and marks the piece that ends inside a pin
# as a pin connection. Where a tile edge crosses the M2 bar of an SDFH scan pin, the piece on
# one side ends on the bar in a tile that holds none of the pin's access points. The routing
# stage never came back to that tile, but the first three iterations of an incremental run
# walk every tile on the same grid, find the pin through that end and stop with DRT-1231 (run
# eco-hold-margins and the others named the same pins, on the grids of the iterations that
# stopped). Those nets are routed afresh, and only they. The grids are those of the router's
# first three iterations: tiles of seven gcells, offset by 0, -2 and -5 gcells.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set origin [lindex $grid_x 0]
set tile [expr {7 * $gcell}]
set edges {}
foreach offset {0 -2 -5} {
  lappend edges [expr {($origin + $offset * $gcell) % $tile}]
}
set edge_pins {}
set edge_nets 0
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set ends {}
  set layer ""
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_codes} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      if {$extension == 0 && ([expr {$x % $tile}] in $edges || [expr {$y % $tile}] in $edges)} {
        lappend ends [list $layer $x $y]
      }
    }
  }
  set hit 0
  foreach end $ends {
    lassign $end layer x y
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        if {$shape_layer eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          lappend edge_pins [list [$net getName] [$iterm getName] [$layer getName] $x $y]
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    dict set cleared [$net getName] 1
    incr edge_nets
  }
}
set stream [open $stage_dir/tile_edge_pins.txt w]
foreach entry $edge_pins {
  puts $stream $entry
}
close $stream
lappend report "changed_nets $changed" "marker_nets [llength $marker_nets]" "tile_edge_pin_nets $edge_nets"

# ROUTING
# The incremental global router takes the wires of further nets; those are counted apart, with
# how many of them touch a cell that only changed its threshold.
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set unwired 0
set router_cleared 0
set on_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
    if {![dict exists $cleared [$net getName]]} {
      incr router_cleared
      foreach iterm [$net getITerms] {
        if {[dict exists $swapped [[$iterm getInst] getName]]} {
          incr on_swaps
          break
        }
      }
    }
  }
}
lappend report "nets_to_route $unwired" "nets_cleared_by_global_route $router_cleared on_threshold_swaps $on_swaps"

proc write_report {report} {
  global stage_dir
  set stream [open $stage_dir/eco.rpt w]
  puts $stream [join $report \n]
  close $stream
  puts [join $report \n]
}

# ECO_TRIAL stops here, before detailed routing, with the database and the report.
if {[info exists ::env(ECO_TRIAL)]} {
  lappend report "trial_seconds [expr {[clock seconds] - $started}]"
  write_report $report
  write_db $stage_dir/trial.odb
  exit
}

# Markers of the round before against the die's outline get keep-out strips for this detailed
# route only (flow/outline_keepout.tcl).
source [file join [file dirname [info script]] outline_keepout.tcl]
set keepouts [draw_outline_keepouts $block [outline_keepout_strips $block \
  [read_router_markers [file dirname $from_db]/drc.rpt $dbu]]]
lappend report "outline_keepouts [llength $keepouts]"

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
write_db $stage_dir/routed.odb

# FILL
# The tree is dont-touch only for this session's repairs; the saved database carries no such
# flag, so that a later round or a check edits it only by its own choice. The supply connection
# below also skips dont-touch cells.
unset_dont_touch $tree_nets
unset_dont_touch $tree_cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

lappend report "cells [llength [$block getInsts]]" "seconds [expr {[clock seconds] - $started}]"
write_report $report

# The database is written before any extraction, which drops the router's patches.
save_stage
