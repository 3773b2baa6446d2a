source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# CLOCK NETS ABOVE THE LEAVES ROUTED AGAIN
# On the database of run signoff-eco-slew, 18 of the 27 pins over the transition limit are
# inputs of clock buffers and gates above the leaves, and 121 of the tree's nets there have wire
# below M5. Their wires follow the guides of the routing stage's global route, which took them
# three to four times round their pins' half-perimeter (clknet_0_core_clk_trunk: 56.7 um of
# half-perimeter, 214.8 um of wire, down to the south edge of the middle SRAM row and back): the
# global router's congestion passes, with every signal net competing for M5 to M7 over the
# SRAMs, ripped the clock nets up and led them round. In an incremental session on the routed
# database the global router starts from an empty grid and routes only the nets marked as
# changed, so a net routed again here gets guides along its pins' shortest tree on M5 to M7,
# and the detailed router fits it among the routed wires.
# This stage takes every clock net above the leaves (all its loads are buffers, inverters or
# clock gates) whose routed wire is both longer than a set multiple of its half-perimeter and
# longer than it by a set length, and routes it again. The detours were part of the tree's
# balance, so where a net's loads come out earlier on the direct route, a chain of buffers at
# its driver gives the delay back, and endpoints that the chains' rounding leaves near a hold
# miss get hold buffers; every other cell stays where it is. As in the transition ECO, the nets
# on scan pins are routed afresh too. The timing of the changed nets is estimated from placement
# throughout, in a copy of the last extraction.
# The stage starts from the database of the threshold swaps for data transitions, and mends the
# two other misses of run signoff-eco-data-vt that need a cell: port registers clocked too
# early get a clock buffer of their own, and a data pin over the transition limit whose driver
# already has the SLVT master gets a stronger driver.
# ECO_CLOCK_TRIAL stops the stage after the new guides, with the timing estimated on them.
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

# SETTINGS
# A net of two or three pins routes at its half-perimeter, and a tree of up to 13 loads at up to
# about 1.4 times it (run signoff-eco-slew: the median clock net above the leaves is at 1.1).
set detour_ratio 1.5
set detour_excess_um 15
set tree_masters {BUF* INV* ICG* HB*}

# LENGTH OF A ROUTED WIRE
# The sum of the wire's segments in um, vias not counted, as in the clock layer check: each
# segment is a rectangle extended by half its width at both ends, so its length is the long side
# less the short one. -1 for a net without wire.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set total 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      incr total [expr {max($width, $height) - min($width, $height)}]
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# NETS TO ROUTE AGAIN
set chosen {}
set chosen_lines {}
set above_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set tree 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    set matched 0
    foreach pattern $tree_masters {
      if {[string match $pattern [$master getName]]} {
        set matched 1
      }
    }
    if {[$master isBlock] || !$matched} {
      set tree 0
    }
  }
  if {!$loads || !$tree} {
    continue
  }
  incr above_leaves
  set length [routed_length $net]
  if {$length < 0} {
    utl::error FLW 207 "clock net [$net getName] has no wire on the routed database"
  }
  set span [half_perimeter $net]
  if {$length > $detour_ratio * $span && $length - $span > $detour_excess_um} {
    lappend chosen $net
    lappend chosen_lines [format "%s loads %d half_perimeter_um %.1f routed_um %.1f" [$net getName] $loads \
      $span $length]
  }
}
utl::info FLW 208 "[llength $chosen] of $above_leaves clock nets above the leaves to route again"
if {![llength $chosen]} {
  utl::error FLW 209 "no clock net above the leaves routes beyond the detour limits"
}

proc timing_line {corner} {
  return [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# PARASITICS
# Every net keeps the extraction of the threshold-swap stage except the chosen nets and the
# nets that this stage adds, which take their placement estimate, at the clock wire's M5 values,
# which their new guides follow: the estimate of every net is written out, and those nets'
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

# The clock input of a net's driver: the input pin of the driving cell where a clock arrives.
proc driver_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set pin [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
          if {[clock_arrival $pin] ne ""} {
            return $pin
          }
        }
      }
    }
  }
  utl::error FLW 231 "no clock arrives at the driver of [$net getName]"
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Timing on the routed wires first, with the clock's arrival at each load of the chosen nets.
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $build_dir/eco_data_vt/eco_data_vt.spef
}
set before {}
foreach corner {SS_eol FF_eol} {
  lappend before [timing_line $corner]
}
report_to skew_before.rpt report_clock_skew -digits 1
set routed_arrival [dict create]
set reference_pins {}
set reference_arrivals {}
foreach net $chosen {
  set pin [driver_clock_pin $net]
  lappend reference_pins $pin
  lappend reference_arrivals [clock_arrival $pin]
  foreach pin [load_pins $net] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      utl::error FLW 222 "no clock arrives at [get_full_name $pin] on the routed wires"
    }
    dict set routed_arrival [get_full_name $pin] $arrival
  }
}

set replaced [dict create]
foreach net $chosen {
  dict set replaced [string map {\\ {}} [$net getName]] 1
}
set dropped [read_merged_parasitics direct $replaced]
if {$dropped != [llength $chosen]} {
  utl::error FLW 210 "$dropped of [llength $chosen] chosen nets found in the extraction"
}

# How much earlier each chosen net's loads are clocked on its direct route, the least over its
# loads, in ps. Each load's arrival counts from the arrival at the clock input of the net's
# first driver, so that a net inside another chosen net's branch counts only its own gain.
proc earlier_by {net reference_pin reference_arrival} {
  global routed_arrival
  set least ""
  set now_reference [clock_arrival $reference_pin]
  foreach pin [load_pins $net] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      set tags {}
      foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
          lappend tags [[$paths next] tag]
        }
        $paths finish
      }
      utl::error FLW 223 "no clock arrives at [get_full_name $pin] on the estimate; its tags: $tags"
    }
    set gain [expr {[dict get $routed_arrival [get_full_name $pin]] - $reference_arrival \
      - ($arrival - $now_reference)}]
    if {$least eq "" || $gain < $least} {
      set least $gain
    }
  }
  return $least
}
set direct {}
foreach corner {SS_eol FF_eol} {
  lappend direct [timing_line $corner]
}
set gains [dict create]
foreach net $chosen pin $reference_pins arrival $reference_arrivals {
  dict set gains [$net getName] [earlier_by $net $pin $arrival]
}

# DELAY BUFFERS
# A detour was part of the tree's balance: with the direct routes alone, about 7,000 of the
# 9,800 register clock pins came 45 to 128 ps earlier and the rest stayed (a trial of this
# stage), and setup fell to -33.7 ps at SS_eol. Where a net's loads are
# all clocked more than the tolerance earlier on the direct route, a chain of buffers between
# its driver and the net gives that delay back. The buffers stand at the driver and take its
# master, or the tree's buffer behind a clock gate. A first chain counts a nominal delay a
# buffer; the delay that each buffer of it gives on the estimate then sets the final count, the
# one that leaves the least difference from the routed arrival (a trial of this stage: 17.6 to
# 27.8 ps a buffer).
set tolerance_ps 8
set nominal_buffer_delay_ps 25
set clock_buffer BUFx12_ASAP7_75t_L
remove_fillers
# The global router's incremental session opens before any change, so that it sees the new nets.
global_route -start_incremental
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set chosen_loads {}
foreach net $chosen {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lappend chosen_loads $loads
}

# Chains by net name: the driver's pin, the buffers' master and the chain's cells and nets.
set chains [dict create]
set delay_count 0
proc build_chain {net count} {
  global chains delay_count block
  lassign [dict get $chains [$net getName]] driver master
  lassign [[$driver getInst] getLocation] x y
  $driver disconnect
  set feed ""
  set cells {}
  set nets {}
  for {set i 0} {$i < $count} {incr i} {
    incr delay_count
    set inst [odb::dbInst_create $block $master "clock_delay_eco_$delay_count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "clock_delay_eco_net_$delay_count"]
    $new_net setSigType CLOCK
    if {$feed eq ""} {
      $driver connect $new_net
    } else {
      [$feed findITerm Y] connect $new_net
    }
    [$inst findITerm A] connect $new_net
    set feed $inst
    lappend cells $inst
    lappend nets $new_net
  }
  if {$feed eq ""} {
    $driver connect $net
  } else {
    [$feed findITerm Y] connect $net
  }
  dict set chains [$net getName] [list $driver $master $cells $nets]
}
proc remove_chain {net} {
  global chains
  lassign [dict get $chains [$net getName]] driver master cells nets
  $driver disconnect
  [[lindex $cells end] findITerm Y] disconnect
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach chain_net $nets {
    odb::dbNet_destroy $chain_net
  }
  $driver connect $net
  dict set chains [$net getName] [list $driver $master {} {}]
}

set first_counts [dict create]
foreach net $chosen {
  set gain [dict get $gains [$net getName]]
  set count [expr {$gain > $tolerance_ps ? int(round($gain / double($nominal_buffer_delay_ps))) : 0}]
  if {$count < 1} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 224 "chosen net [$net getName] has no driver"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $master]} {
    set master $clock_buffer
  }
  dict set chains [$net getName] [list $driver [$db findMaster $master] {} {}]
  build_chain $net $count
  dict set first_counts [$net getName] $count
}

# Only the delay buffers move in legalization; they keep one site clear on each side, as in the
# transition ECO. The chains are legalized before each estimate.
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

# The chosen nets and every net of a chain take the estimate.
proc chain_nets {} {
  global chains chosen
  set names [dict create]
  foreach net $chosen {
    dict set names [string map {\\ {}} [$net getName]] 1
  }
  dict for {name chain} $chains {
    foreach chain_net [lindex $chain 3] {
      dict set names [$chain_net getName] 1
    }
  }
  # The port registers' clock buffers and the resized drivers add their nets once made.
  if {[info exists ::extra_nets]} {
    dict for {name value} $::extra_nets {
      dict set names $name 1
    }
  }
  return $names
}
legalize_delay_buffers check_placement_first.rpt
read_merged_parasitics first [chain_nets]
# Every chain's delay is read before any chain changes, since the timer is not asked again until
# the new chains' estimate is read.
set delay_lines {}
set final_counts [dict create]
foreach net $chosen pin $reference_pins arrival $reference_arrivals {
  set name [$net getName]
  if {![dict exists $first_counts $name]} {
    continue
  }
  set gain [dict get $gains $name]
  set first [dict get $first_counts $name]
  set residual [earlier_by $net $pin $arrival]
  set per_buffer [expr {($gain - $residual) / double($first)}]
  if {$per_buffer <= 0} {
    utl::error FLW 232 "the delay buffers on $name give no delay on the estimate"
  }
  set count [expr {int(round($gain / $per_buffer))}]
  dict set final_counts $name $count
  lappend delay_lines [format "%s earlier_ps %.1f first_buffers %d residual_ps %.1f per_buffer_ps %.1f buffers %d master %s" \
    $name $gain $first $residual $per_buffer $count [[lindex [dict get $chains $name] 1] getName]]
}
foreach net $chosen {
  set name [$net getName]
  if {![dict exists $final_counts $name]} {
    continue
  }
  remove_chain $net
  if {[dict get $final_counts $name] > 0} {
    build_chain $net [dict get $final_counts $name]
  }
}
set new_cells [legalize_delay_buffers check_placement.rpt]
utl::info FLW 226 "[llength $new_cells] delay buffers on [llength $delay_lines] nets"
# Each chosen net still drives its own loads.
foreach net $chosen loads $chosen_loads {
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      utl::error FLW 227 "a load of [$net getName] left it with the delay buffers"
    }
  }
}

set replaced [chain_nets]
read_merged_parasitics delayed $replaced
set estimated {}
foreach corner {SS_eol FF_eol} {
  lappend estimated [timing_line $corner]
  utl::info FLW 211 "with the delay buffers, estimated: [lindex $estimated end]"
}
set residual_lines {}
foreach net $chosen pin $reference_pins arrival $reference_arrivals {
  lappend residual_lines [format "%s earlier_ps %.1f" [$net getName] [earlier_by $net $pin $arrival]]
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
# The arrivals are those of this estimate, with the delay buffers in. The margin covers the
# estimate's error: with the delay buffers, an earlier run of this stage read those registers
# 44.5 ps before the mean, where the routed wires had given 51.2 ps.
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
# A chain's length is set in whole buffers, so a branch can come out up to half a buffer earlier
# or later than on its routed detour; the estimate with the chains then reads a few hold misses
# (one trial of this stage: -16.7 ps at SS_eol and -6.2 ps at FF_eol, on a scan input behind
# 12 hold buffers). Each endpoint within the hold margin at either corner gets a chain of buffers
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
# The global router routes again only a net whose pins moved or changed, so each chosen net
# loses its wire and one load in a first incremental round and gets the load back in a second.
# In such a session the global router starts from an empty grid, and routes along the pins'
# shortest tree. The delay buffers' nets are new and routed in the first round, which opened
# before they were made.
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
set retraced $chosen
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

# Guide length: the long side of each guide box on M2 to M7.
set guide_lines {}
foreach net $chosen {
  set total 0.0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer eq "M1"} {
      continue
    }
    set box [$guide getBox]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set total [expr {$total + max($width, $height) - min($width, $height)}]
  }
  lappend guide_lines [format "%s guide_um %.1f half_perimeter_um %.1f" [$net getName] $total [half_perimeter $net]]
}

set stream [open $stage_dir/eco_clock.rpt w]
puts $stream "detour_limits ratio $detour_ratio excess_um $detour_excess_um"
puts $stream "clock_nets_above_leaves $above_leaves"
puts $stream "chosen_nets [llength $chosen]"
foreach line $chosen_lines {
  puts $stream "chosen $line"
}
puts $stream "delay tolerance_ps $tolerance_ps nominal_buffer_delay_ps $nominal_buffer_delay_ps buffers [llength $new_cells]"
foreach line $delay_lines {
  puts $stream "delayed $line"
}
foreach line $residual_lines {
  puts $stream "residual $line"
}
foreach line $guide_lines {
  puts $stream "guides $line"
}
foreach line $before {
  puts $stream "before $line"
}
foreach line $direct {
  puts $stream "direct $line"
}
foreach line $estimated {
  puts $stream "estimated $line"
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

if {[info exists ::env(ECO_CLOCK_TRIAL)]} {
  report_to trial_setup.rpt report_checks -path_delay max -corner SS_eol -group_path_count 5 \
    -fields {slew cap fanout} -digits 1
  report_to trial_hold.rpt report_checks -path_delay min -corner FF_eol -group_path_count 5 \
    -fields {slew cap fanout} -digits 1
  puts [exec cat $stage_dir/eco_clock.rpt]
  utl::error FLW 213 "trial stop after the delay buffers and the new guides (ECO_CLOCK_TRIAL)"
}

# DETAILED ROUTING
set scan_nets [eco_clear_scan_nets]
utl::info FLW 214 "[llength $chosen] clock nets, [llength $new_cells] delay buffers' nets and $scan_nets nets on scan pins to route again"
set cleared [eco_detailed_route $stage_dir/drc.rpt $stage_dir/log.txt]
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
  utl::error FLW 215 "antenna violations after the clock reroute, see $stage_dir/antennas.rpt"
}
write_db $stage_dir/routed.odb
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $stage_dir/check_placement_filled.rpt

set stream [open $stage_dir/eco_clock.rpt a]
puts $stream "rerouted_scan_nets $scan_nets"
puts $stream "nets_cleared_for_pin_access [llength $cleared]"
puts $stream "drc_violations [eco_drc_count $stage_dir/drc.rpt]"
puts $stream "cells [llength [$block getInsts]]"
foreach net $chosen {
  puts $stream [format "routed %s routed_um %.1f half_perimeter_um %.1f" [$net getName] [routed_length $net] \
    [half_perimeter $net]]
}
close $stream
puts [exec cat $stage_dir/eco_clock.rpt]

# The database is written before extraction, which drops the router's patches.
save_stage
