set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [file normalize [setting CHECK_OUT $root_dir/build/checks/clocks]]
file mkdir $out_dir/sessions
set ::env(STAGE_DIR) $out_dir
set ::env(FLOW_THREADS) [setting FLOW_THREADS 1]
source $flow_dir/common.tcl

set database [file normalize [setting CHECK_DB $root_dir/build/flow/final/dme.odb]]
set spef_path [setting CHECK_SPEF ""]

# CHECK_SPEF is a folder of CORNER.spef files, or a path in which the word CORNER stands
# for the corner's name.
# An end-of-life corner has the wires of its fresh corner, so it reads that corner's file.
proc spef_file {corner} {
  global spef_path
  set process [lindex [split $corner _] 0]
  if {[string first CORNER $spef_path] >= 0} {
    return [string map [list CORNER $process] $spef_path]
  }
  return $spef_path/$process.spef
}

set modes [setting CHECK_MODES {func scan_shift}]
set corners [setting CHECK_CORNERS $grade_corners]
set skew_corners [setting CHECK_SKEW_CORNERS {SS_eol FF}]
set slew_limit [setting CLOCK_SLEW_PS $grade_max_transition_clock]
set skew_limit [setting CLOCK_SKEW_PS 80]
set lowest_trunk_layer [setting CLOCK_TRUNK_LAYER [lindex $grade_clock_layers 0]]
set highest_clock_layer [lindex $grade_clock_layers end]
# A wire below the trunk layers is taken as pin access when it lies wholly within this
# distance of a pin of its own net, which covers the via stack and the short jog onto the pin.
set pin_access_um [setting PIN_ACCESS_UM 3.0]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# CLOCK TREE
# Walks each clock from its source port through buffers, inverters and clock gates. A
# clock pin of any other cell is a sink, and a clock that reaches any other pin is an error,
# since the tree could then not be measured whole.
proc clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

proc clock_tree {clock} {
  set tree [dict create ports {} pins {} sinks {} nets {} strays {}]
  set queue {}
  foreach source [get_property $clock sources] {
    dict lappend tree ports $source
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      dict lappend tree strays "[get_full_name $source] (no net)"
      continue
    }
    lappend queue $net
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [[sta::sta_to_db_net $net] getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set trunk 0
    foreach pin [get_pins -of_objects $net] {
      dict lappend tree pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[clock_gate $cell] && [get_property $pin is_clock]
          || [get_property $master is_buffer] || [get_property $master is_inverter]} {
        set trunk 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend queue $next
          }
        }
      } elseif {[get_property $pin is_clock] && ![clock_gate $cell]} {
        dict lappend tree sinks $pin
      } else {
        dict lappend tree strays [get_full_name $pin]
      }
    }
    dict set tree nets $name $trunk
  }
  return $tree
}

proc slew_of {object} {
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    return 0.0
  }
  return $slew
}

# The edge on which a sink captures, from its clock-to-output arc.
proc active_edge {pin} {
  set edge rise
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set arc_edge [$edges next]
      if {[$arc_edge role] eq "Reg Clk to Q"} {
        set edge [expr {[[lindex [$arc_edge timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
      }
    }
    $edges finish
  }
  return $edge
}

# Late latency of the clock's own edge at a sink, in ps; empty when the clock never arrives.
proc sink_latency {pin clock_name} {
  set clock [sta::find_clock $clock_name]
  set latency ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator [active_edge $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock_name} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
    if {$latency eq "" || $time > $latency} {
      set latency $time
    }
  }
  $paths finish
  return $latency
}

# ONE MODE AND CORNER
proc load_design {corner} {
  global database spef_path
  suppress_message STA 1212
  read_kit_lefs
  read_db $database
  read_kit_libs $corner
  set_kit_rc
  if {$spef_path ne ""} {
    read_spef [spef_file $corner]
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

proc measure_session {mode corner} {
  global root_dir skew_corners
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $corner
  load_design $corner
  read_constraints $root_dir/constraints/$mode.sdc
  set_cmd_units -time ps -capacitance fF
  sta::worst_slack_cmd max

  # TREE AND SLEW
  set result [dict create mode $mode corner $corner]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![$clock is_propagated]} {
      dict lappend result problems "$name is not propagated"
      continue
    }
    set tree [clock_tree $clock]
    foreach stray [dict get $tree strays] {
      dict lappend result problems "$name reaches $stray, which is neither a buffer, inverter, gate nor clock pin"
    }
    set slews {}
    foreach object [concat [dict get $tree ports] [dict get $tree pins]] {
      lappend slews [list [get_full_name $object] [slew_of $object]]
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set untimed [lsearch -all -inline -real -index 1 $slews 0.0]
    dict set result slew $name [dict create pins [llength $slews] worst [lindex $slews 0] \
      values [lmap item $slews {lindex $item 1}] top [lrange $slews 0 19] untimed [lrange $untimed 0 19] \
      untimed_count [llength $untimed]]

    # Skew is read in func mode only. With scan_en held at 1, OpenSTA passes no edge through the
    # kit's clock gate models, so gated sinks have no latency in this session's shift mode; the
    # sign-off command times them (21,012 shift-mode hold endpoints against 21,079 in func), and
    # the tree is the same in both modes, so the func reading stands for both.
    if {$mode eq "func" && $corner in $skew_corners} {
      set latencies {}
      set missing {}
      foreach sink [dict get $tree sinks] {
        set latency [sink_latency $sink $name]
        if {$latency eq ""} {
          lappend missing [get_full_name $sink]
        } else {
          lappend latencies [list [get_full_name $sink] $latency]
        }
      }
      set latencies [lsort -real -index 1 $latencies]
      dict set result skew $name [dict create sinks [llength [dict get $tree sinks]] \
        earliest [lindex $latencies 0] latest [lindex $latencies end] \
        missing [lrange $missing 0 19] missing_count [llength $missing]]
    }
  }
  return $result
}

# CLOCK WIRES BY LAYER
proc pin_boxes {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc near_pin {box pins margin} {
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 - $margin && $y0 >= $py0 - $margin && $x1 <= $px1 + $margin && $y1 <= $py1 + $margin} {
      return 1
    }
  }
  return 0
}

# Length by layer of a routed net in um, split into pin access and the rest below the
# trunk layers. Each segment is a rectangle extended by half its width at both ends, so its
# length is the long side less the short one.
proc wire_lengths {net_name low_layers high_layers} {
  global pin_access_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set margin [expr {round($pin_access_um * $dbu)}]
  set pins [pin_boxes $net_name]
  set lengths [dict create]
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
      set layer [[$path_shape cget -layer] getName]
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      set length [expr {double(max($width, $height) - min($width, $height)) / $dbu}]
      set kind wire
      if {$layer in $high_layers} {
        set kind high
      } elseif {$layer in $low_layers} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set kind [expr {[near_pin $box $pins $margin] ? "access" : "low"}]
      }
      if {![dict exists $lengths $layer,$kind]} {
        dict set lengths $layer,$kind 0.0
      }
      dict set lengths $layer,$kind [expr {[dict get $lengths $layer,$kind] + $length}]
    }
  }
  return $lengths
}

proc layer_session {} {
  global root_dir layers lowest_trunk_layer highest_clock_layer
  set corner [lindex $::grade_corners 0]
  set ::env(SIGNOFF_CORNER) $corner
  suppress_message STA 1212
  read_kit_lefs
  read_db $::database
  read_kit_libs $corner
  read_constraints $root_dir/constraints/func.sdc

  set low_layers [lrange $layers 0 [expr {[lsearch $layers $lowest_trunk_layer] - 1}]]
  set high_layers [lrange $layers [expr {[lsearch $layers $highest_clock_layer] + 1}] end]
  set result [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set tree [clock_tree $clock]
    dict for {net trunk} [dict get $tree nets] {
      dict set result nets $net [dict create clock $name trunk $trunk lengths [wire_lengths $net $low_layers $high_layers]]
    }
  }
  return $result
}

# SESSION
# A child session measures one mode and corner, or the wires, and writes its result as a
# Tcl dict for the driver.
if {[info exists ::env(CHECK_SESSION)]} {
  set session $::env(CHECK_SESSION)
  lassign [split $session .] mode corner
  set script {measure_session $mode $corner}
  if {$session eq "layers"} {
    set script layer_session
  }
  if {[catch $script result]} {
    puts $::errorInfo
    exit 1
  }
  set stream [open $out_dir/sessions/$session.result w]
  puts $stream $result
  close $stream
  exit 0
}

# INPUTS
set failures {}
proc fail {line} {
  lappend ::failures $line
  puts "FAIL $line"
}

if {![file exists $database]} {
  puts "FAIL input: $database does not exist"
  exit 1
}
if {$spef_path ne ""} {
  set spef_path [file normalize $spef_path]
  foreach corner $corners {
    if {![file exists [spef_file $corner]]} {
      puts "FAIL input: [spef_file $corner] does not exist"
      exit 1
    }
  }
}
foreach number [list $slew_limit $skew_limit $pin_access_um] {
  if {![string is double -strict $number]} {
    puts "FAIL input: limit $number is not a number"
    exit 1
  }
}

# SESSIONS IN PARALLEL
# Before detailed routing there are no wires to measure, so CHECK_WIRES=0 leaves the layer
# session out and says so in the report.
set check_wires [setting CHECK_WIRES 1]
set sessions [expr {$check_wires ? {layers} : {}}]
foreach mode $modes {
  foreach corner $corners {
    lappend sessions $mode.$corner
  }
}
foreach session $sessions {
  file delete $out_dir/sessions/$session.result
}
set ::env(CHECK_DB) $database
set ::env(CHECK_SPEF) $spef_path
set ::env(CHECK_OUT) $out_dir
set ::env(FLOW_THREADS) 1
# A session that fails leaves no result, which is reported below.
set runner "CHECK_SESSION=\$0 openroad -no_init -no_splash -exit $flow_dir/[file tail [info script]] > $out_dir/sessions/\$0.log 2>&1"
catch {exec printf {%s\n} {*}$sessions | xargs -P [setting CHECK_JOBS 2] -n 1 sh -c $runner}

set results [dict create]
foreach session $sessions {
  set result_file $out_dir/sessions/$session.result
  if {![file exists $result_file]} {
    fail "session: $session did not finish, see $out_dir/sessions/$session.log"
    continue
  }
  set stream [open $result_file r]
  dict set results $session [read $stream]
  close $stream
}

# SLEW REPORT
set timing_sessions [lsearch -all -inline -not -exact $sessions layers]
if {![llength $timing_sessions]} {
  fail "slew: no mode and corner selected"
}
set report [open $out_dir/slew.rpt w]
puts $report "Clock tree slew at every buffer, inverter, gate and clock pin, limit $slew_limit ps"
puts $report "Parasitics: [expr {$spef_path eq "" ? "estimated from placement" : "SPEF from $spef_path"}]"
puts $report ""
puts $report [format "%-10s %-7s %-8s %6s %6s %9s  %s" mode corner clock pins over worst_ps "worst pin"]
set offenders {}
foreach session $timing_sessions {
  if {![dict exists $results $session]} {
    continue
  }
  set result [dict get $results $session]
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  if {[dict exists $result problems]} {
    foreach problem [dict get $result problems] {
      fail "tree: $mode $corner: $problem"
    }
  }
  if {![dict exists $result slew]} {
    fail "slew: $mode $corner measured no clock tree"
    continue
  }
  dict for {clock figures} [dict get $result slew] {
    set over 0
    foreach value [dict get $figures values] {
      if {$value > $slew_limit} {
        incr over
      }
    }
    lassign [dict get $figures worst] worst_pin worst
    puts $report [format "%-10s %-7s %-8s %6d %6d %9.1f  %s" $mode $corner $clock [dict get $figures pins] $over $worst $worst_pin]
    if {$over} {
      fail [format "slew: %s %s %s: %d pins over %s ps, worst %.1f ps at %s" $mode $corner $clock $over $slew_limit $worst $worst_pin]
      foreach item [dict get $figures top] {
        lassign $item pin value
        if {$value > $slew_limit} {
          lappend offenders [format "%-10s %-7s %9.1f  %s" $mode $corner $value $pin]
        }
      }
    }
    if {[dict get $figures untimed_count]} {
      fail "slew: $mode $corner $clock: [dict get $figures untimed_count] pins have no slew, such as [lindex [dict get $figures untimed] 0 0]"
    }
  }
}
if {[llength $offenders]} {
  puts $report ""
  puts $report "Worst pins over the limit, at most 20 for each clock, mode and corner"
  puts $report [join $offenders \n]
}
close $report

# SKEW REPORT
set report [open $out_dir/skew.rpt w]
puts $report "Spread of late clock latency over flip-flop and SRAM clock pins, func mode, limit $skew_limit ps"
puts $report ""
puts $report [format "%-8s %-7s %6s %9s %9s %9s  %s" clock corner sinks min_ps max_ps spread_ps "earliest and latest sink"]
set skew_seen 0
foreach session $timing_sessions {
  if {![dict exists $results $session] || ![dict exists [dict get $results $session] skew]} {
    continue
  }
  set result [dict get $results $session]
  set corner [dict get $result corner]
  dict for {clock figures} [dict get $result skew] {
    incr skew_seen
    if {[dict get $figures missing_count]} {
      fail "skew: $corner $clock: [dict get $figures missing_count] sinks have no clock arrival, such as [lindex [dict get $figures missing] 0]"
    }
    if {![llength [dict get $figures earliest]]} {
      fail "skew: $corner $clock: no sink latency measured"
      continue
    }
    lassign [dict get $figures earliest] early_pin early
    lassign [dict get $figures latest] late_pin late
    set spread [expr {$late - $early}]
    puts $report [format "%-8s %-7s %6d %9.1f %9.1f %9.1f  %s %s" $clock $corner [dict get $figures sinks] $early $late $spread $early_pin $late_pin]
    if {$spread > $skew_limit} {
      fail [format "skew: %s %s: spread %.1f ps over %s ps, from %s to %s" $corner $clock $spread $skew_limit $early_pin $late_pin]
    }
  }
}
close $report
set skew_expected 0
foreach corner $skew_corners {
  if {$corner in $corners && "func" in $modes} {
    if {[dict exists $results func.$corner] && [dict exists [dict get $results func.$corner] slew]} {
      incr skew_expected [dict size [dict get [dict get $results func.$corner] slew]]
    } else {
      incr skew_expected
    }
  }
}
if {$skew_expected == 0} {
  fail "skew: func mode at [join $skew_corners { or }] not selected"
} elseif {$skew_seen < $skew_expected} {
  fail "skew: measured for $skew_seen clock and corner pairs of $skew_expected"
}

# LAYER REPORT
if {[dict exists $results layers]} {
  set nets [dict get [dict get $results layers] nets]
  set totals [dict create]
  set unrouted {}
  set layer_failures {}
  set detail [open $out_dir/layers_by_net.rpt w]
  puts $detail [format "%-8s %-5s %s  %s" clock class [join [lmap layer $layers {format %7s $layer}] ""] net]
  dict for {net figures} $nets {
    set clock [dict get $figures clock]
    set class [expr {[dict get $figures trunk] ? "trunk" : "leaf"}]
    set lengths [dict get $figures lengths]
    if {![dict size $lengths]} {
      lappend unrouted $net
      continue
    }
    set row {}
    set low 0.0
    set low_text {}
    foreach layer $layers {
      set sum 0.0
      foreach kind {wire access low high} {
        if {[dict exists $lengths $layer,$kind]} {
          set length [dict get $lengths $layer,$kind]
          set sum [expr {$sum + $length}]
          set key [list $clock $class $layer,$kind]
          set before [expr {[dict exists $totals {*}$key] ? [dict get $totals {*}$key] : 0.0}]
          dict set totals {*}$key [expr {$before + $length}]
        }
      }
      append row [format %7.1f $sum]
      if {[dict exists $lengths $layer,low] && [dict get $lengths $layer,low] > 0.0} {
        set low [expr {$low + [dict get $lengths $layer,low]}]
        lappend low_text [format "%s %.1f" $layer [dict get $lengths $layer,low]]
      }
    }
    puts $detail [format "%-8s %-5s %s  %s" $clock $class $row $net]
    set high 0.0
    foreach layer $layers {
      if {[dict exists $lengths $layer,high]} {
        set high [expr {$high + [dict get $lengths $layer,high]}]
      }
    }
    if {$high > 0.0} {
      set line [format "layers: clock net %s has %.1f um above %s, where only power may run" $net $high $highest_clock_layer]
      fail $line
      lappend layer_failures $line
    }
    if {$class eq "trunk" && $low > 0.0} {
      set line [format "layers: trunk net %s has %.1f um below %s beyond pin access (%s)" $net $low $lowest_trunk_layer [join $low_text {, }]]
      fail $line
      lappend layer_failures $line
    }
  }
  close $detail
  if {[llength $unrouted]} {
    fail "layers: [llength $unrouted] of [dict size $nets] clock nets have no routed wire, such as [lindex $unrouted 0]"
  }

  set report [open $out_dir/layers.rpt w]
  puts $report "Clock wire length by layer in um, from the routed wires"
  puts $report "Pin access: wire below $lowest_trunk_layer wholly within $pin_access_um um of a pin of its own net"
  puts $report "Trunk nets drive another clock buffer, inverter or gate, leaf nets only clock pins"
  puts $report ""
  puts $report [format "%-8s %-16s %s" clock class [join [lmap layer $layers {format %8s $layer}] ""]]
  dict for {clock classes} $totals {
    foreach class {trunk leaf} {
      if {![dict exists $classes $class]} {
        continue
      }
      set sums [dict get $classes $class]
      set all {}
      set access {}
      set low {}
      foreach layer $layers {
        set values [lmap kind {wire access low high} {expr {[dict exists $sums $layer,$kind] ? [dict get $sums $layer,$kind] : 0.0}}]
        lappend all [format %8.1f [tcl::mathop::+ {*}$values]]
        lappend access [format %8.1f [lindex $values 1]]
        lappend low [format %8.1f [lindex $values 2]]
      }
      puts $report [format "%-8s %-16s %s" $clock $class [join $all ""]]
      if {$class eq "trunk"} {
        puts $report [format "%-8s %-16s %s" "" "  pin access" [join $access ""]]
        puts $report [format "%-8s %-16s %s" "" "  beyond access" [join $low ""]]
      }
    }
  }
  puts $report ""
  puts $report "Clock nets: [dict size $nets], unrouted: [llength $unrouted]"
  foreach line $layer_failures {
    puts $report "FAIL $line"
  }
  close $report
}

# VERDICT
set summary [open $out_dir/summary.rpt w]
if {[llength $failures]} {
  puts $summary [join [lmap line $failures {string cat "FAIL " $line}] \n]
} else {
  puts $summary "PASS clock slew, skew[expr {$check_wires ? { and layers} : {}}]"
}
if {!$check_wires} {
  puts $summary "NOT CHECKED clock layers: no routed wires read (CHECK_WIRES=0)"
}
close $summary
if {[llength $failures]} {
  exit 1
}
puts "PASS clock slew, skew[expr {$check_wires ? { and layers} : { (layers not checked)}}], reports in $out_dir"
