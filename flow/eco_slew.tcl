source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# TRANSITION ECO ALONG THE ROUTED WIRES
# On the threshold-swap stage's database (run signoff-eco-vt) the worst transitions sit on nets
# that the router led far round the congested corner of the L and round the SRAMs' blocked lower
# layers: 97 nets route at more than 2.5 times the half-perimeter of their pins (make
# report-detours). A repair that plans on Steiner trees does not see those wires. This stage
# reads the wire of each net over its transition limit as a tree, from its driver, and puts
# repeaters on it so that no repeater drives more than a set length of the old wire; each
# repeater stands on a point of the old route, where the router had found room. Every other
# cell stays where it is, and only the changed nets (and, as in the hold ECO, the nets on scan
# pins) are routed again.
# ECO_SLEW_TRIAL stops the stage after legalization, for a trial.
load_stage eco_vt
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_cmd_units -time ps -capacitance fF
set_routing_layers -signal M2-M7 -clock M5-M7
set_flow_dont_use
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $build_dir/eco_vt/eco_vt.spef
}
# Routed nets keep the extraction's parasitics; new nets are estimated from their placement.
est::set_parasitics_src placement

proc timing_line {corner} {
  return [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [timing_line $corner]
}

# SETTINGS
# A transition margin below the specification's data limit: the extraction of this stage and the
# sign-off command's differ by a few picoseconds, and a repeater's own net is estimated here.
# The length is of routed wire that one driver may carry: at SS the routed nets of run
# signoff-eco-vt gave about 0.008 ps per um squared on M2 and M3 (net41765: 226.7 um, 429 ps),
# so 70 um keeps a data net near 40 ps of wire transition.
set data_limit [expr {$grade_max_transition_data - 10}]
set data_length_um 70
set data_buffer BUFx4_ASAP7_75t_L
# Clock leaf nets are read at SS_eol against the clock limit itself, which the sign-off command
# applies at TT, where transitions are shorter. A leaf repeater takes its driver's master, or
# this one behind a clock gate.
set clock_limit $grade_max_transition_clock
set clock_length_um 45
set clock_buffer BUFx12_ASAP7_75t_L

# NETS OVER THE LIMIT
# The SDC's data limit, lowered by the margin, is set again and the timer lists the pins over it
# at both loaded corners.
set_max_transition $data_limit -data_path [all_clocks]
set_max_transition $data_limit [current_design]
report_to slew_before.rpt report_check_types -max_slew -violators -digits 1

# The report names a pin as the timer prints it; the database escapes brackets in names.
proc db_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# The clock nets are found from each clock's source through buffers, inverters and the clock
# pins of clock gates, as in the clock tree check (flow/check_clocks.tcl); a leaf net drives no
# further tree cell. Repeaters on every tree net over the clock limit (run eco-slew-trial-clocks:
# 165 repeaters on 101 nets, 97 of them on 56 clock nets, trunk and gate nets among them) moved
# the clock arrivals of whole branches, and the estimated worst slack fell from -0.4 to -41.6 ps
# for setup at SS_eol and from +10.0 to -16.4 ps for hold at FF_eol. On leaf nets alone (run
# eco-slew-trial-leaves: 26 repeaters on 14 leaf nets) it stayed at -0.4 ps and fell to +7.9 ps,
# and no register clock pin stayed over 50 ps at SS_eol. Leaf nets over the clock limit therefore
# get repeaters of their driver's master, 45 um of wire apart; other tree nets are left to the
# tree. The SDC's clock-path limit does not reach the tree's pins in this session (the timer gave
# them the data limit), so the leaf nets' transitions are read pin by pin.
proc clock_nets {} {
  set nets [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet [get_full_name $source]]
      if {$net ne ""} {
        lappend queue $net
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $nets [$db_net getName]]} {
      continue
    }
    set leaf 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin is_clock]
          || [get_property $master is_buffer] || [get_property $master is_inverter]} {
        set leaf 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend queue $next
          }
        }
      }
    }
    dict set nets [$db_net getName] [list $db_net $leaf]
  }
  return $nets
}
set clock_nets [clock_nets]
if {[dict size $clock_nets] < 100} {
  utl::error FLW 189 "only [dict size $clock_nets] clock nets found"
}

set violating_nets [dict create]
set violating_pins 0
set left_clock_pins 0
set leaf_nets [dict create]
dict for {name item} $clock_nets {
  lassign $item net leaf
  if {!$leaf} {
    continue
  }
  set over 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 188 "no timing pin for [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 188 "no transition at [$iterm getName]"
    }
    if {$slew > $clock_limit} {
      incr over
    }
  }
  if {$over} {
    dict set leaf_nets $name 1
    dict set violating_nets $name $net
    incr violating_pins $over
  }
}
utl::info FLW 187 "[dict size $leaf_nets] clock leaf nets over the clock limit"
set stream [open $stage_dir/slew_before.rpt r]
while {[gets $stream line] >= 0} {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [lindex $line 0]
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 190 "the pin $pin over its transition limit is not in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 191 "the pin $pin over its transition limit has no net"
  }
  if {[dict exists $clock_nets [$net getName]]} {
    if {![dict exists $leaf_nets [$net getName]]} {
      incr left_clock_pins
    }
    continue
  }
  incr violating_pins
  dict set violating_nets [$net getName] $net
}
close $stream
utl::info FLW 192 "[dict size $violating_nets] data nets with $violating_pins pins over the transition limit less the margin; $left_clock_pins pins of other clock nets left to the tree"

# ROUTED WIRE AS A GRAPH
# Nodes are the points of the wire in database units; an edge is a straight piece on one layer.
# A point that lies inside another piece of the same layer splits it, and a via joins its two
# layers at one point.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layers [dict create]
  set junctions [dict create]
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch -- $op {
      0 {
        set previous ""
      }
      1 - 2 {
        set junction [$decoder getJunctionValue]
        set previous [expr {[dict exists $junctions $junction] ? [dict get $junctions $junction] : ""}]
      }
      4 - 5 {
        set point [$decoder getPoint]
        set key "[lindex $point 0],[lindex $point 1]"
        set layer [[$decoder getLayer] getName]
        dict lappend layers $key $layer
        dict set junctions [$decoder getJunctionId] $key
        if {$previous ne "" && $previous ne $key} {
          lappend segments [list $layer $previous $key]
        }
        set previous $key
      }
      6 - 7 {
        if {$previous ne ""} {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          dict lappend layers $previous [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        }
      }
      default {
      }
    }
  }
  # Split each piece at the points of its layer that lie inside it.
  set edges {}
  foreach segment $segments {
    lassign $segment layer a b
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    set inner {}
    dict for {key key_layers} $layers {
      if {$key eq $a || $key eq $b || $layer ni $key_layers} {
        continue
      }
      lassign [split $key ,] x y
      if {($ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by)) ||
          ($ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx))} {
        lappend inner [list [expr {abs($x - $ax) + abs($y - $ay)}] $key]
      }
    }
    set chain [list $a]
    foreach item [lsort -integer -index 0 $inner] {
      lappend chain [lindex $item 1]
    }
    lappend chain $b
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      lappend edges [list [lindex $chain $i] [lindex $chain [expr {$i + 1}]]]
    }
  }
  set graph [dict create]
  foreach key [dict keys $layers] {
    dict set graph $key {}
  }
  foreach edge $edges {
    lassign $edge a b
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    dict lappend graph $a [list $b $length]
    dict lappend graph $b [list $a $length]
  }
  return $graph
}

# The node of a pin: the wire's nearest point to the centre of the pin's shapes; it must lie
# within the pin's box, widened by a tenth of a micron.
proc pin_node {graph iterm} {
  global dbu
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set slack [expr {$dbu / 10}]
  set best ""
  set best_distance 0
  foreach key [dict keys $graph] {
    lassign [split $key ,] x y
    if {$x < [$box xMin] - $slack || $x > [$box xMax] + $slack || $y < [$box yMin] - $slack ||
        $y > [$box yMax] + $slack} {
      continue
    }
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# Shortest paths from the driver's node over the wire; returns parents and distances.
proc wire_tree {graph root} {
  set distance [dict create $root 0]
  set parent [dict create $root ""]
  set open [list $root]
  while {[llength $open]} {
    set best_index 0
    set best [lindex $open 0]
    for {set i 1} {$i < [llength $open]} {incr i} {
      if {[dict get $distance [lindex $open $i]] < [dict get $distance $best]} {
        set best [lindex $open $i]
        set best_index $i
      }
    }
    set open [lreplace $open $best_index $best_index]
    foreach item [dict get $graph $best] {
      lassign $item next length
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $best
      }
    }
  }
  return [list $parent $distance]
}

# REPEATER PLAN
# The tree is rooted at the driver's node, and pieces longer than a quarter of the length get
# inner points, so that a repeater can stand within any long piece. Bottom-up, a node carries the
# wire below it up to the next repeaters and sinks. Where the wire that a node would carry
# exceeds the length, repeaters go on its heaviest children until it does not; a repeater
# drives the sinks and repeaters below it. Returns the repeaters' nodes, each node's parent and
# each node's place in database units.
proc plan_repeaters {graph driver_node sink_nodes length_dbu} {
  lassign [wire_tree $graph $driver_node] parent distance
  foreach node $sink_nodes {
    if {![dict exists $distance $node]} {
      return -code error "pin node $node not reached from the driver"
    }
  }
  set step [expr {max(1, $length_dbu / 4)}]
  set up [dict create]
  set place [dict create]
  set children [dict create]
  set piece [dict create]
  dict for {node above} $parent {
    lassign [split $node ,] x y
    dict set place $node [list $x $y]
    if {$above eq ""} {
      continue
    }
    lassign [split $above ,] ax ay
    set length [expr {abs($x - $ax) + abs($y - $ay)}]
    set parts [expr {max(1, int(ceil(double($length) / $step)))}]
    set lower $node
    set lower_xy [list $x $y]
    for {set i 1} {$i < $parts} {incr i} {
      set ix [expr {$x + ($ax - $x) * $i / $parts}]
      set iy [expr {$y + ($ay - $y) * $i / $parts}]
      set inner "$node/$i"
      dict set place $inner [list $ix $iy]
      dict set up $lower $inner
      dict lappend children $inner $lower
      dict set piece $lower [expr {abs([lindex $lower_xy 0] - $ix) + abs([lindex $lower_xy 1] - $iy)}]
      set lower $inner
      set lower_xy [list $ix $iy]
    }
    dict set up $lower $above
    dict lappend children $above $lower
    dict set piece $lower [expr {abs([lindex $lower_xy 0] - $ax) + abs([lindex $lower_xy 1] - $ay)}]
  }
  # Children come after their parent in a walk from the root; the walk is taken backwards.
  set order {}
  set stack [list $driver_node]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    if {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
    }
  }
  set load [dict create]
  set has_sink [dict create]
  set repeaters {}
  foreach node [lreverse $order] {
    set below [expr {$node in $sink_nodes}]
    set carried {}
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        if {![dict get $has_sink $child]} {
          continue
        }
        set below 1
        lappend carried [list $child [expr {[dict get $load $child] + [dict get $piece $child]}]]
      }
    }
    set carried [lsort -real -decreasing -index 1 $carried]
    set total 0
    foreach item $carried {
      set total [expr {$total + [lindex $item 1]}]
    }
    for {set i 0} {$i < [llength $carried] && $total > $length_dbu} {incr i} {
      lassign [lindex $carried $i] child through
      if {[dict get $load $child] == 0} {
        continue
      }
      lappend repeaters $child
      set total [expr {$total - $through + [dict get $piece $child]}]
    }
    dict set has_sink $node $below
    dict set load $node $total
  }
  return [list $repeaters $up $place]
}

# The repeater that drives a node: the first repeater at or above it, or the net's driver.
proc owner {node up repeaters strict} {
  if {$strict} {
    if {![dict exists $up $node]} {
      return ""
    }
    set node [dict get $up $node]
  }
  while {1} {
    if {$node in $repeaters} {
      return $node
    }
    if {![dict exists $up $node]} {
      return ""
    }
    set node [dict get $up $node]
  }
}

# THE ECO
set signatures [eco_signatures]
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

set plan_lines {}
set skipped {}
set created 0
set buffered_nets 0
set new_cells {}
foreach name [lsort [dict keys $violating_nets]] {
  set net [dict get $violating_nets $name]
  set length_dbu [expr {round($data_length_um * $dbu)}]
  set master [$db findMaster $data_buffer]
  if {[dict exists $leaf_nets $name]} {
    set length_dbu [expr {round($clock_length_um * $dbu)}]
    set master [$db findMaster $clock_buffer]
  }
  set graph [wire_graph $net]
  if {![dict size $graph]} {
    utl::error FLW 193 "net $name over its transition limit has no wire"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    } else {
      set driver $bterm
    }
  }
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    lappend skipped "$name: driven by a port"
    continue
  }
  if {[dict exists $leaf_nets $name] && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL)$} [[[$driver getInst] getMaster] getName]]} {
    set master [[$driver getInst] getMaster]
  }
  set driver_node [pin_node $graph $driver]
  if {$driver_node eq ""} {
    utl::error FLW 194 "net $name: no point of the wire on its driver [$driver getName]"
  }
  set sink_nodes {}
  set sink_of [dict create]
  foreach sink $sinks {
    set node [pin_node $graph $sink]
    if {$node eq ""} {
      utl::error FLW 194 "net $name: no point of the wire on its pin [$sink getName]"
    }
    lappend sink_nodes $node
    dict lappend sink_of $node $sink
  }
  if {[catch {plan_repeaters $graph $driver_node $sink_nodes $length_dbu} result]} {
    utl::error FLW 195 "net $name: $result"
  }
  lassign $result repeaters up place
  if {![llength $repeaters]} {
    lappend skipped "$name: no repeater needed at [expr {$length_dbu / $dbu}] um a driver"
    continue
  }
  incr buffered_nets
  # One cell and one net for each repeater, centred on its point.
  set cells [dict create]
  set nets [dict create]
  foreach node $repeaters {
    incr created
    set cell_name "slew_eco_$created"
    set inst [odb::dbInst_create $block $master $cell_name]
    lassign [dict get $place $node] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "slew_eco_net_$created"]
    $new_net setSigType [$net getSigType]
    [$inst findITerm Y] connect $new_net
    dict set cells $node $inst
    dict set nets $node $new_net
    lappend new_cells $inst
  }
  foreach node $repeaters {
    set above [owner $node $up $repeaters 1]
    set feed [expr {$above eq "" ? $net : [dict get $nets $above]}]
    [[dict get $cells $node] findITerm A] connect $feed
  }
  dict for {node pins} $sink_of {
    set above [owner $node $up $repeaters 0]
    if {$above eq ""} {
      continue
    }
    foreach sink $pins {
      $sink disconnect
      $sink connect [dict get $nets $above]
    }
  }
  lappend plan_lines [format "%s %s sinks %d repeaters %d %s" $name \
    [expr {[dict exists $leaf_nets $name] ? "clock_leaf" : "data"}] [llength $sinks] [llength $repeaters] \
    [$master getName]]
}
utl::info FLW 196 "$created repeaters on $buffered_nets nets; [llength $skipped] nets left as they are"

# Only the repeaters move in legalization; they keep one site clear on each side, as in the hold
# ECO.
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set wanted [dict create]
set padded {}
foreach inst $new_cells {
  dict set wanted [$inst getName] [$inst getLocation]
  lappend padded [sta::find_instance [$inst getName]]
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
set moves {}
foreach inst $new_cells {
  lassign [dict get $wanted [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
set moves [lsort -real $moves]
set move_line [format "legalization moves in um: median %.2f worst %.2f" \
  [expr {[llength $moves] ? [lindex $moves [expr {[llength $moves] / 2}]] : 0}] \
  [expr {[llength $moves] ? [lindex $moves end] : 0}]]
utl::info FLW 197 $move_line

set after_repair {}
foreach corner {SS_eol FF_eol} {
  lappend after_repair [timing_line $corner]
  utl::info FLW 198 "after the repeaters, estimated: [lindex $after_repair end]"
}
report_to slew_estimated.rpt report_check_types -max_slew -violators -digits 1

set stream [open $stage_dir/eco_slew.rpt w]
puts $stream "limits_ps data $data_limit clock_leaf $clock_limit"
puts $stream "lengths_um data $data_length_um clock_leaf $clock_length_um"
puts $stream "clock_leaf_nets [dict size $leaf_nets]"
puts $stream "violating_nets [dict size $violating_nets]"
puts $stream "violating_pins $violating_pins"
puts $stream "repeaters $created"
puts $stream "buffered_nets $buffered_nets"
puts $stream $move_line
puts $stream "clock_pins_left $left_clock_pins"
foreach line $plan_lines {
  puts $stream "net $line"
}
foreach line $skipped {
  puts $stream "left $line"
}
foreach line $before {
  puts $stream "before $line"
}
foreach line $after_repair {
  puts $stream "estimated $line"
}
close $stream

if {[info exists ::env(ECO_SLEW_TRIAL)]} {
  report_to trial_setup.rpt report_checks -path_delay max -corner SS_eol -group_path_count 5 \
    -fields {slew cap fanout} -digits 1
  report_to trial_hold.rpt report_checks -path_delay min -corner FF_eol -group_path_count 5 \
    -fields {slew cap fanout} -digits 1
  utl::error FLW 199 "trial stop after the repeaters and their legalization (ECO_SLEW_TRIAL)"
}

# ROUTING OF THE CHANGED NETS
set changed [eco_clear_changed $signatures]
set scan_nets [eco_clear_scan_nets]
utl::info FLW 151 "$changed changed nets and $scan_nets nets on scan pins to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set cleared [eco_detailed_route $stage_dir/drc.rpt $stage_dir/log.txt]
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
  utl::error FLW 152 "antenna violations after the transition ECO, see $stage_dir/antennas.rpt"
}
write_db $stage_dir/routed.odb
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

set stream [open $stage_dir/eco_slew.rpt a]
puts $stream "changed_nets $changed"
puts $stream "rerouted_scan_nets $scan_nets"
puts $stream "nets_cleared_for_pin_access [llength $cleared]"
puts $stream "drc_violations [eco_drc_count $stage_dir/drc.rpt]"
puts $stream "cells [llength [$block getInsts]]"
close $stream
puts [exec cat $stage_dir/eco_slew.rpt]

# The database is written before extraction, which drops the router's patches.
save_stage
