# CLOCK NET SPLITTING
# A clock net whose sinks see more than the limit is split between its driver and clones of
# it, each beside its share of the sinks and fed from the driver's own input, so the sinks
# keep their level in the tree. A net with too few sinks gets a stronger driver instead.

# The timer keeps its clock network from before edits made through the database, so new
# buffers would show no arrival until it is told that the netlist changed. That also drops the
# constraints' clocks, derates and driving cells, so the part of the functional SDC before its
# port budgets is read again each time. The port budgets themselves cannot be read twice in
# one session (a reference pin's input delay cannot be replaced) and the tree needs none.
set ::clock_parasitics placement
proc refresh_clock_timing {} {
  set clock_part $::stage_dir/func_clocks.sdc
  if {![file exists $clock_part]} {
    set stream [open $::root_dir/constraints/func.sdc r]
    set text [read $stream]
    close $stream
    set cut [string first "# PORT BUDGETS" $text]
    if {$cut < 0} {
      utl::error FLW 129 "constraints/func.sdc has no PORT BUDGETS section to cut at"
    }
    set text [string map [list {[file dirname [info script]]} $::root_dir/constraints] [string range $text 0 $cut-1]]
    set stream [open $clock_part w]
    puts $stream $text
    close $stream
  }
  sta::network_changed
  uplevel #0 [list read_constraints $clock_part]
  estimate_parasitics -$::clock_parasitics
  if {![llength [all_clocks]]} {
    utl::error FLW 127 "the timer has no clock after the netlist edits"
  }
}

proc clock_net_slews {limit} {
  set found {}
  foreach inst [concat [lindex [clock_tree_nets core_clk] 1] [lindex [clock_tree_nets reg_clk] 1]] {
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max_rise]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend found [list $inst $net $worst]
    }
  }
  return $found
}

proc split_clock_net {inst net parts} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $sinks] < 2 * $parts} {
    set parts [expr {max(1, [llength $sinks] / 2)}]
  }
  # Too few sinks to share out: a stronger driver is all that is left.
  if {$parts < 2} {
    set strongest [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    if {[[$inst getMaster] getName] ne [$strongest getName]} {
      $inst swapMaster $strongest
      return 1
    }
    return 0
  }

  # Split along the longer side of the sinks' box into equal shares.
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set share [expr {int(ceil([llength $sinks] / double($parts)))}]

  set input_net [[$inst findITerm A] getNet]
  set master [$inst getMaster]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $sinks [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    if {![llength $members]} {
      continue
    }
    # The buffer goes beside the member nearest the members' centre, which always lies in a
    # row; the centre itself can fall inside a macro.
    set centre_x [expr {[::tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / double([llength $members])}]
    set centre_y [expr {[::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members])}]
    set nearest [lindex $members 0]
    foreach member $members {
      if {abs([lindex $member 0] - $centre_x) + abs([lindex $member 1] - $centre_y) <
          abs([lindex $nearest 0] - $centre_x) + abs([lindex $nearest 1] - $centre_y)} {
        set nearest $member
      }
    }
    lassign [[[lindex $nearest 2] getInst] getLocation] x y
    if {$part == 0} {
      $inst setLocation $x $y
      continue
    }
    set index [incr ::clock_split_count]
    set clone [odb::dbInst_create $block $master clkbuf_split_$index]
    set clone_net [odb::dbNet_create $block clknet_split_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  return 1
}

proc repair_clock_slew {limit passes} {
  if {![info exists ::clock_split_count]} {
    set ::clock_split_count 0
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    refresh_clock_timing
    set violators [clock_net_slews $limit]
    utl::info FLW 86 "clock slew pass $pass: [llength $violators] clock nets over $limit ps"
    if {![llength $violators]} {
      break
    }
    foreach violator $violators {
      lassign $violator inst net worst
      set parts [expr {min(4, max(2, int(ceil($worst / $limit))))}]
      split_clock_net $inst $net $parts
    }
    detailed_placement -max_displacement {100 20}
  }
  refresh_clock_timing
  foreach violator [clock_net_slews $limit] {
    lassign $violator inst net worst
    utl::warn FLW 87 [format "clock net %s still has %.1f ps at a sink" [$net getName] $worst]
  }
}

# LONG CLOCK WIRES
# The tree builder puts its root buffer at the centre of its sinks, 150 um from the port
# buffer, and a split clone can land 100 um from its driver. Each sink farther than the
# given length from its driver is fed through repeaters spaced at most that length apart
# along an L from the driver. Latency balancing later evens out the branches that this delays.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_long_clock_wires {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_length * $dbu}]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

  set far {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[$driver_inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && ![string match ICG* [[$driver_inst getMaster] getName]] &&
        ![string match clkbuf* [$driver_inst getName]] && ![string match delaybuf* [$driver_inst getName]]} {
      continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_centre $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $net $driver_x $driver_y $iterm $x $y]
      }
    }
  }

  set added 0
  foreach entry $far {
    lassign $entry net driver_x driver_y iterm sink_x sink_y
    set run_x [expr {abs($sink_x - $driver_x)}]
    set distance [expr {$run_x + abs($sink_y - $driver_y)}]
    set segments [expr {int(ceil($distance / double($limit)))}]
    set feed $net
    for {set step 1} {$step < $segments} {incr step} {
      set along [expr {$distance * $step / double($segments)}]
      if {$along <= $run_x} {
        set x [expr {$driver_x + ($sink_x > $driver_x ? 1 : -1) * $along}]
        set y $driver_y
      } else {
        set x $sink_x
        set y [expr {$driver_y + ($sink_y > $driver_y ? 1 : -1) * ($along - $run_x)}]
      }
      set index [incr ::clock_repeat_count]
      set buffer [odb::dbInst_create $block $master clkbuf_repeat_$index]
      set output [odb::dbNet_create $block clknet_repeat_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set feed $output
      incr added
    }
    $iterm disconnect
    $iterm connect $feed
  }
  utl::info FLW 90 "[llength $far] clock sinks beyond $max_length um from their driver, $added repeaters added"
}

# TREE SLEWS
# After the gates moved up and the feeds and delay cells came in, each tree net over the limit
# at a sink gets a stronger driver (a gate the next size up, a buffer a BUFx24), and a BUFx24
# that still misses shares its sinks with a clone. The fixed trunk cells stay as placed.
proc tree_slew_violators {limit} {
  set found {}
  foreach port {core_clk reg_clk} {
    foreach inst [lindex [clock_tree_nets $port] 1] {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set output [[tree_output $inst] getNet]
      set worst 0.0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $limit} {
        lappend found [list $inst $output $worst]
      }
    }
  }
  return $found
}

proc strengthen_tree_nets {violators} {
  set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  foreach violator $violators {
    lassign $violator inst net worst
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$master ne [$strong_gate getName]} {
        $inst swapMaster $strong_gate
      }
    } elseif {$master ne [$strong_buffer getName]} {
      $inst swapMaster $strong_buffer
    } else {
      split_clock_net $inst $net 2
    }
  }
}
