source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# PORT REGISTERS AND ONE DATA DRIVER, ON THE ROUTED DATABASE
# Run signoff-eco-data-vt left two misses that a cell mends and the clock reroute
# (flow/eco_clock.tcl) does not need to carry: four port registers clocked 51.2 ps before the
# mean arrival against 50 ps, and one data pin at 80.3 ps behind a driver that already has the
# SLVT master. This stage takes the port-register and driver sections of the clock reroute
# alone, with its hold buffers, on the database of the threshold swaps for data transitions: the
# clock nets above the leaves keep their routes. Its timing is estimated as there, from
# placement for the changed nets in a copy of the last extraction, and only the changed nets and
# the nets on scan pins are routed again. The procedures below are copies of the clock
# reroute's, which keeps its own so that its result is not made again.
load_stage eco_data_vt
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_cmd_units -time ps -capacitance fF
set_routing_layers -signal M2-M7 -clock M5-M7
set_flow_dont_use
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc

proc timing_line {corner} {
  return [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# PARASITICS
# Every net keeps the extraction of the threshold-swap stage except the nets that this stage
# adds or changes, which take their placement estimate (clock nets at the clock wire's M5 values): the estimate of every net is written out, and those nets'
# sections replace theirs in a copy of the extraction. The extraction escapes dots and brackets
# with a backslash, the database brackets only, so names are compared without backslashes.
# Reads the sections of the nets named in 'wanted' (names without backslashes) from the
# estimator's SPEF file, which names nets and pins without a name map, in ps, fF and kohm.
proc spef_sections {path wanted} {
  set stream [open $path r]
  set sections [dict create]
  set current ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> name]} {
      set current ""
      set plain [string map {\\ {}} $name]
      if {[dict exists $wanted $plain]} {
        set current $plain
      }
    }
    if {$current ne ""} {
      dict lappend sections $current $line
    }
    if {$line eq "*END"} {
      set current ""
    }
  }
  close $stream
  return $sections
}

# One section in the extraction's units (ns, pF, ohm): capacitances in fF and resistances in
# kohm are scaled, names stay as they are.
proc spef_section_scaled {lines} {
  set out {}
  set part ""
  foreach line $lines {
    set fields [split $line " "]
    if {[string match {\*D_NET *} $line]} {
      lset fields end [expr {[lindex $fields end] * 1e-3}]
    } elseif {[string match {\**} $line]} {
      set part [lindex $fields 0]
    } elseif {[llength $fields] >= 3 && $part eq "*CAP"} {
      lset fields end [expr {[lindex $fields end] * 1e-3}]
    } elseif {[llength $fields] >= 4 && $part eq "*RES"} {
      lset fields end [expr {[lindex $fields end] * 1e3}]
    }
    lappend out [join $fields " "]
  }
  return $out
}


# Estimates every net, merges the sections of the nets named in 'replaced' into a copy of the
# extraction in place of theirs, and reads the copy at both corners. With two corners the
# estimator writes a file for each; their wires are the same, since the layers' resistance and
# capacitance do not change with the corner.
proc read_merged_parasitics {tag replaced} {
  global stage_dir build_dir
  foreach old [glob -nocomplain $stage_dir/estimated_$tag*.spef] {
    file delete $old
  }
  estimate_parasitics -placement -spef_file $stage_dir/estimated_$tag.spef
  set estimate_files [lsort [glob -nocomplain $stage_dir/estimated_$tag*.spef]]
  if {![llength $estimate_files]} {
    utl::error FLW 218 "the estimator wrote no parasitics file"
  }
  set estimate_file [lindex $estimate_files 0]
  set head [open $estimate_file r]
  set units {}
  while {[gets $head line] >= 0 && ![string match {\*PORTS*} $line]} {
    if {[regexp {^\*(T|C|R)_UNIT (.*)$} $line -> kind unit]} {
      lappend units $kind $unit
    }
  }
  close $head
  if {$units ne {T {1 PS} C {1 FF} R {1 KOHM}}} {
    utl::error FLW 220 "the estimator's SPEF units are $units, not ps, fF and kohm"
  }
  set estimated_sections [spef_sections $estimate_file $replaced]
  if {[dict size $estimated_sections] != [dict size $replaced]} {
    utl::error FLW 217 "[dict size $estimated_sections] of [dict size $replaced] nets found in the estimate"
  }
  set source [open $build_dir/eco_data_vt/eco_data_vt.spef r]
  set merged [open $stage_dir/merged_$tag.spef w]
  set names [dict create]
  set extraction_units {}
  set section header
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [string match {\*D_NET *} $line]} {
      set section nets
      dict for {name lines} $estimated_sections {
        foreach entry [spef_section_scaled $lines] {
          puts $merged $entry
        }
        puts $merged ""
      }
    }
    if {$section eq "header" && [regexp {^\*(T|C|R)_UNIT (.*)$} $line -> kind unit]} {
      lappend extraction_units $kind $unit
    }
    if {$section eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    }
    if {$section eq "nets"} {
      if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
        set skip [expr {[dict exists $names $index] && [dict exists $replaced [dict get $names $index]]}]
        incr dropped $skip
      }
      if {!$skip} {
        puts $merged $line
      }
      if {$skip && $line eq "*END"} {
        set skip 0
      }
    } else {
      puts $merged $line
    }
  }
  close $source
  close $merged
  if {$extraction_units ne {T {1 NS} C {1 PF} R {1 OHM}}} {
    utl::error FLW 221 "the extraction's SPEF units are $extraction_units, not ns, pF and ohm"
  }
  foreach corner {SS_eol FF_eol} {
    read_spef -corner $corner $stage_dir/merged_$tag.spef
  }
  # The arrivals are searched once here; a path iterator alone does not start the search.
  foreach corner {SS_eol FF_eol} {
    sta::worst_slack -max -corner $corner
    sta::worst_slack -min -corner $corner
  }
  return $dropped
}

# Latest arrival of a clock's rising edge at a pin, in ps; empty where no clock arrives.
proc clock_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match {*(clock prop)*} [$path tag]]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# Timing on the routed wires first.
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $build_dir/eco_data_vt/eco_data_vt.spef
}
set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [timing_line $corner]
}
remove_fillers
# The global router's incremental session opens before any change, so that it sees the new nets.
global_route -start_incremental
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Only the new and resized cells move in legalization; they keep one site clear on each side, as
# in the transition ECO.
proc legalize_delay_buffers {report} {
  global block masters status stage_dir
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend new_cells $inst
    } elseif {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set padded {}
  foreach inst $new_cells {
    lappend padded [sta::find_instance [$inst getName]]
  }
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement -verbose -report_file_name $stage_dir/$report
  return $new_cells
}

# The nets of the new clock buffers, their leaf nets and the resized drivers' nets take the
# estimate.
proc chain_nets {} {
  return $::extra_nets
}

# PORT REGISTERS CLOCKED EARLY
# The stream ports' budgets count from the mean clock arrival at the registers of core_clk, and
# the specification holds each register on a port's path within 5% of the period of that mean
# (the sign-off command takes the mean over every register clock pin of the clock). In run
# signoff-eco-data-vt four port registers (u_out_fifo.marker_head, on two leaf buffers) were
# clocked 51.2 ps before the mean, and the libraries hold no slower threshold for their leaf
# buffers. Every port register clocked more than the margin's distance before the mean gets its
# clock through a small buffer of its own leaf net, one buffer for each leaf net's group, at the
# group's centre: a buffer's delay and no more, since it only has to come within the limit.
# The arrivals are those of the routed wires here; the margin is the clock reroute's, which
# reads them on its estimate.
set port_skew_limit_ps [expr {0.05 * 1000.0}]
set port_skew_margin_ps 10
set port_skew_buffer BUFx2_ASAP7_75t_L
set port_inputs [get_ports {s_axis_* m_axis_*} -filter "direction == input"]
set port_outputs [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
set port_clock_pins [dict create]
set port_ends {}
foreach path_end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] {
  lappend port_ends [$path_end pin]
}
foreach path_end [find_timing_paths -to $port_outputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] {
  set start [[$path_end path] start_path]
  lappend port_ends [$start pin]
}
foreach pin $port_ends {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
# The mean counts every flip-flop clock pin of core_clk; the SRAMs' clock pins are left out.
set core_sink_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend core_sink_pins $pin
  }
}
proc port_skew_lines {tag} {
  global port_clock_pins core_sink_pins
  set total 0.0
  foreach pin $core_sink_pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      utl::error FLW 244 "no clock arrives at the register pin [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $core_sink_pins]}]
  set arrivals [dict create]
  dict for {name pin} $port_clock_pins {
    dict set arrivals $name [clock_arrival $pin]
  }
  set earliest ""
  set latest ""
  dict for {name arrival} $arrivals {
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $name $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $name $arrival]
    }
  }
  return [list $mean $arrivals [format "%s clock_pins %d port_registers %d mean_ps %.1f earliest %s %.1f latest %s %.1f" $tag \
    [llength $core_sink_pins] [dict size $arrivals] $mean [lindex $earliest 0] [expr {[lindex $earliest 1] - $mean}] [lindex $latest 0] \
    [expr {[lindex $latest 1] - $mean}]]]
}
if {![dict size $port_clock_pins]} {
  utl::error FLW 245 "no register on a stream port's path"
}
lassign [port_skew_lines before] port_mean port_arrivals port_line
set port_lines [list $port_line]
set port_groups [dict create]
dict for {name arrival} $port_arrivals {
  if {$port_mean - $arrival > $port_skew_limit_ps - $port_skew_margin_ps} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 246 "no cell for the port register pin $name"
    }
    set iterm [$inst findITerm CLK]
    dict lappend port_groups [[$iterm getNet] getName] $iterm
    lappend port_lines [format "early %s by_ps %.1f" $name [expr {$port_mean - $arrival}]]
  }
}
set extra_nets [dict create]
set port_buffer_count 0
dict for {leaf iterms} $port_groups {
  set leaf_net [$block findNet $leaf]
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  incr port_buffer_count
  set buffer [odb::dbInst_create $block [$db findMaster $port_skew_buffer] "clock_port_eco_$port_buffer_count"]
  $buffer setLocation [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "clock_port_eco_net_$port_buffer_count"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set extra_nets [string map {\\ {}} $leaf] 1
  dict set extra_nets [$new_net getName] 1
  lappend port_lines [format "buffer %s leaf %s registers %d" [$buffer getName] $leaf [llength $iterms]]
}

# DATA PINS OVER THE TRANSITION LIMIT BEHIND SLVT DRIVERS
# A driver that already has the SLVT master takes the next drive strength of its cell, since no
# threshold swap is left to it (run signoff-eco-data-vt: wire56553/A at 80.3 ps behind
# wire56554, a BUFx2 on 12 fF of wire). It moves in legalization, and its nets are routed again.
set data_margin_ps 3
set data_limit_ps [expr {$grade_max_transition_data - $data_margin_ps}]
set next_drive [dict create BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 \
  INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6]
proc db_iterm_of {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
set_max_transition $data_limit_ps -data_path [all_clocks]
set_max_transition $data_limit_ps [current_design]
report_to slew_data_before.rpt report_check_types -max_slew -violators -digits 1
set_max_transition $grade_max_transition_data -data_path [all_clocks]
set_max_transition $grade_max_transition_data [current_design]
set resize_lines {}
set resized {}
set stream [open $stage_dir/slew_data_before.rpt r]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set iterm [db_iterm_of $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 247 "no pin $pin_name from the transition report"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || $driver in $resized} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_SL$} $master -> base] || ![dict exists $next_drive $base]} {
    lappend resize_lines "left $pin_name $slew driver [$driver getName] $master"
    continue
  }
  set bigger [$db findMaster [dict get $next_drive $base]_ASAP7_75t_SL]
  if {$bigger eq "NULL"} {
    utl::error FLW 248 "no master [dict get $next_drive $base]_ASAP7_75t_SL for [$driver getName]"
  }
  $driver swapMaster $bigger
  lappend resized $driver
  # The cell may move in legalization, so it counts as new there, and its nets are routed again.
  dict unset masters [$driver getName]
  foreach driver_iterm [$driver getITerms] {
    set driver_net [$driver_iterm getNet]
    if {$driver_net ne "NULL" && [$driver_net getSigType] ni {POWER GROUND}} {
      dict set extra_nets [string map {\\ {}} [$driver_net getName]] 1
    }
  }
  lappend resize_lines "resize $pin_name $slew driver [$driver getName] $master [$bigger getName]"
}
close $stream

set new_cells [legalize_delay_buffers check_placement_port.rpt]
set replaced [chain_nets]
read_merged_parasitics port $replaced
lassign [port_skew_lines after] port_mean port_arrivals port_line
lappend port_lines $port_line
set ported {}
foreach corner {SS_eol FF_eol} {
  lappend ported [timing_line $corner]
  utl::info FLW 249 "with the port and transition changes, estimated: [lindex $ported end]"
}

# HOLD BUFFERS
# The port registers' clock buffers clock them later, which takes hold from the paths into them
# (the clock reroute's estimate: -2.0 ps on u_out_fifo.output_valid's scan input). Each endpoint
# within the hold margin at either corner gets a chain of buffers
# in front of its pin, at its cell, as many as the miss needs at the buffer's delay at FF_eol,
# where its setup slack at SS_eol holds each at the buffer's delay there.
set hold_margin_ps 5
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffer_ff_ps 9
set hold_buffer_ss_ps 16
set setup_margin_ps 5
set hold_lines {}
set hold_plans {}
# The path search runs over both corners at once. Every endpoint's pin and slack are read before
# any other query, since a pin's slack query searches again and leaves the path ends behind
# (a trial stopped with a segmentation fault on the second path end).
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin_ps] {
  lappend hold_ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}
foreach end $hold_ends {
  lassign $end pin slack
  set name [get_full_name $pin]
  set count [expr {int(ceil(($hold_margin_ps - $slack) / double($hold_buffer_ff_ps)))}]
  set setup [get_property $pin slack_max]
  if {$setup < $count * $hold_buffer_ss_ps + $setup_margin_ps} {
    lappend hold_lines [format "left %s hold_ps %.1f setup_ps %.1f" $name $slack $setup]
    continue
  }
  dict set hold_plans $name $count
  lappend hold_lines [format "buffer %s hold_ps %.1f setup_ps %.1f buffers %d" $name $slack $setup $count]
}
set hold_master [$db findMaster $hold_buffer]
set hold_count 0
dict for {name count} $hold_plans {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 234 "no cell for the hold endpoint $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  set feed $net
  for {set i 0} {$i < $count} {incr i} {
    incr hold_count
    set buffer [odb::dbInst_create $block $hold_master "hold_eco_$hold_count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block "hold_eco_net_$hold_count"]
    [$buffer findITerm Y] connect $feed
  }
  $iterm connect $feed
}
utl::info FLW 235 "$hold_count hold buffers in front of [dict size $hold_plans] endpoints"
if {$hold_count} {
  set new_cells [legalize_delay_buffers check_placement_hold.rpt]
  set replaced [chain_nets]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set replaced [string map {\\ {}} [$net getName]] 1
      }
    }
  }
  read_merged_parasitics held $replaced
}
set held {}
foreach corner {SS_eol FF_eol} {
  lappend held [timing_line $corner]
  utl::info FLW 236 "with the hold buffers, estimated: [lindex $held end]"
}
report_to slew_estimated.rpt report_check_types -max_slew -violators -digits 1
report_to skew_estimated.rpt report_clock_skew -digits 1

# GUIDES
# The global router routes again only a net whose pins moved or changed: the clock buffers'
# nets are new and their leaf nets lost pins, while each resized driver's nets lose their wire
# and one load in a first incremental round and get the load back in a second.
set taken {}
set plain_nets [dict create]
foreach net [$block getNets] {
  dict set plain_nets [string map {\\ {}} [$net getName]] $net
}
foreach name [dict keys $replaced] {
  if {![dict exists $plain_nets $name]} {
    utl::error FLW 228 "no net $name to route again"
  }
  set net [dict get $plain_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The resized drivers' nets keep their pins, so they take the same two rounds.
set retraced {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $retraced} {
      lappend retraced $net
    }
  }
}
foreach net $retraced {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      lappend taken [list $iterm $net]
      break
    }
  }
}
global_route -end_incremental
global_route -start_incremental
foreach pair $taken {
  lassign $pair iterm net
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt


set stream [open $stage_dir/eco_port.rpt w]
foreach line $before {
  puts $stream "before $line"
}
foreach line $port_lines {
  puts $stream "port_skew $line"
}
foreach line $resize_lines {
  puts $stream "transition $line"
}
foreach line $ported {
  puts $stream "ported $line"
}
foreach line $hold_lines {
  puts $stream "hold $line"
}
foreach line $held {
  puts $stream "held $line"
}
close $stream

if {[info exists ::env(ECO_PORT_TRIAL)]} {
  puts [exec cat $stage_dir/eco_port.rpt]
  utl::error FLW 256 "trial stop after the new guides (ECO_PORT_TRIAL)"
}

# DETAILED ROUTING
set scan_nets [eco_clear_scan_nets]
utl::info FLW 257 "[dict size $replaced] changed nets and $scan_nets nets on scan pins to route again"
set cleared [eco_detailed_route $stage_dir/drc.rpt $stage_dir/log.txt]
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
  utl::error FLW 258 "antenna violations after the port ECO, see $stage_dir/antennas.rpt"
}
write_db $stage_dir/routed.odb
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $stage_dir/check_placement_filled.rpt

set stream [open $stage_dir/eco_port.rpt a]
puts $stream "rerouted_scan_nets $scan_nets"
puts $stream "nets_cleared_for_pin_access [llength $cleared]"
puts $stream "drc_violations [eco_drc_count $stage_dir/drc.rpt]"
puts $stream "cells [llength [$block getInsts]]"
close $stream
puts [exec cat $stage_dir/eco_port.rpt]

# The database is written before extraction, which drops the router's patches.
save_stage

