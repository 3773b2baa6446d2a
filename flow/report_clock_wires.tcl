set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [file normalize [setting CHECK_OUT $root_dir/build/checks/clock_wires]]
file mkdir $out_dir
set ::env(STAGE_DIR) $out_dir
set ::env(FLOW_THREADS) [setting FLOW_THREADS 1]
source $flow_dir/common.tcl

set database [file normalize [setting CHECK_DB $root_dir/build/flow/final/dme.odb]]
set sdc [file normalize [setting CHECK_SDC $root_dir/constraints/func.sdc]]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set lowest_trunk_layer [lindex $grade_clock_layers 0]
set low_layers [lrange $layers 0 [expr {[lsearch $layers $lowest_trunk_layer] - 1}]]

# Pin access is wire that lies wholly inside the box of a pin of its own net grown by 1 um on
# every side. That takes in the landing pads of the via stack onto the pin and the short jog to
# it; a segment that leaves the grown box counts in full as wire beyond access. Vias add no
# length. flow/check_clocks.tcl grants 3 um, and only below M5.
set pin_access_um 1.0

if {![file exists $database]} {
  puts "FAIL input: $database does not exist"
  exit 1
}
if {![file exists $sdc]} {
  puts "FAIL input: $sdc does not exist"
  exit 1
}

set failures {}

# DESIGN
# The Liberty arcs tell which cells pass the clock on and which take it; the constraints give
# the clock sources.
set ::env(SIGNOFF_CORNER) SS
suppress_message STA 1212
read_kit_lefs
read_db $database
read_kit_libs SS
read_constraints $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN ROLES
# An input pin passes the clock on when its cell has a combinational arc from it (buffers,
# inverters, clock gates); it takes the clock when a register arc or a timing check starts
# from it (flip-flop and SRAM clock pins). Anything else is a stray load.
proc pin_role {master_name pin_name} {
  global roles
  if {[info exists roles($master_name)]} {
    return [expr {[dict exists $roles($master_name) $pin_name] ? [dict get $roles($master_name) $pin_name] : "stray"}]
  }
  set found [dict create]
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell ne ""} {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL"} {
        continue
      }
      set from [[$arcs from] bus_name]
      set role [$arcs role]
      if {$role eq "combinational"} {
        dict set found $from pass
      } elseif {$role in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}
                && !([dict exists $found $from] && [dict get $found $from] eq "pass")} {
        dict set found $from sink
      }
    }
  }
  set roles($master_name) $found
  return [pin_role $master_name $pin_name]
}

# CLOCK TREE
# From each clock's source port through every cell that passes the clock on. A net that drives
# only such cells is trunk, one that drives only clock pins is leaf, and one that drives both is
# mixed, which breaks the tree rule: a net above the final buffer level feeds no clock pin.
proc clock_nets {clock} {
  global block
  set nets [dict create]
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend ::failures "tree: [get_full_name $clock] has its source on [get_full_name $source], which is no connected port"
      continue
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $nets $name]} {
      continue
    }
    set passes 0
    set sinks 0
    set strays {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set role [pin_role [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
      if {$role eq "sink"} {
        incr sinks
      } elseif {$role eq "stray"} {
        lappend strays [$iterm getName]
      } else {
        incr passes
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend strays [$bterm getName]
      }
    }
    set class [expr {$passes && $sinks ? "mixed" : ($passes ? "trunk" : "leaf")}]
    dict set nets $name [dict create class $class strays $strays]
  }
  return $nets
}

# WIRE BY LAYER
proc pin_boxes {net} {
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

proc at_pin {x0 y0 x1 y1 pins} {
  global pin_access_um dbu
  set margin [expr {round($pin_access_um * $dbu)}]
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 - $margin && $y0 >= $py0 - $margin && $x1 <= $px1 + $margin && $y1 <= $py1 + $margin} {
      return 1
    }
  }
  return 0
}

# Adds a rectangle's length, the long side less the short one: a routed segment runs half its
# width past both ends, and a guide reaches from the middle of its first global-routing cell to
# the middle of its last.
proc add_length {lengths_var layer x0 y0 x1 y1 pins} {
  global dbu
  upvar $lengths_var lengths
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set length [expr {double(max($width, $height) - min($width, $height)) / $dbu}]
  set kind [expr {[at_pin $x0 $y0 $x1 $y1 $pins] ? "access" : "beyond"}]
  dict set lengths $layer,$kind [expr {([dict exists $lengths $layer,$kind] ? [dict get $lengths $layer,$kind] : 0.0) + $length}]
}

# Routed wires where the net has them, its global-routing guides where it has none.
proc net_lengths {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return [list none {}]
  }
  set pins [pin_boxes $net]
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
        add_length lengths [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $pins
      }
    }
    return [list wire $lengths]
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    foreach guide $guides {
      set box [$guide getBox]
      add_length lengths [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins
    }
    return [list guide $lengths]
  }
  return [list none {}]
}

proc length_of {lengths layer kind} {
  return [expr {[dict exists $lengths $layer,$kind] ? [dict get $lengths $layer,$kind] : 0.0}]
}

# MEASURE
set totals [dict create]
set sources [dict create wire 0 guide 0 none 0]
set detail [open $out_dir/clock_wires_by_net.rpt w]
puts $detail "Wire beyond pin access by layer in um, then pin access on all layers; source is wire (routed) or guide (global route)"
puts $detail [format "%-8s %-6s %-6s %s %8s  %s" clock class source [join [lmap layer $layers {format %7s $layer}] ""] access net]
set clock_count 0
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  incr clock_count
  set nets [clock_nets $clock]
  if {![dict size $nets]} {
    lappend failures "tree: $clock_name reaches no net"
  }
  dict for {name figures} $nets {
    set class [dict get $figures class]
    foreach stray [dict get $figures strays] {
      lappend failures "tree: $clock_name net $name reaches $stray, which neither passes nor takes the clock"
    }
    if {$class eq "mixed"} {
      lappend failures "tree: $clock_name net $name drives both clock pins and clock cells (mixed)"
    }
    lassign [net_lengths $name] source lengths
    dict incr sources $source
    if {$source eq "none"} {
      lappend failures "read: $clock_name net $name has neither routed wire nor guides"
      puts $detail [format "%-8s %-6s %-6s  %s" $clock_name $class none $name]
      continue
    }
    set row ""
    set access 0.0
    set low 0.0
    set low_text {}
    foreach layer $layers {
      set beyond [length_of $lengths $layer beyond]
      set access [expr {$access + [length_of $lengths $layer access]}]
      append row [format %7.1f $beyond]
      foreach kind {beyond access} {
        set key [list $clock_name $class $kind $layer]
        dict set totals {*}$key [expr {([dict exists $totals {*}$key] ? [dict get $totals {*}$key] : 0.0) + [length_of $lengths $layer $kind]}]
      }
      if {$layer in $::low_layers && $beyond > 0.0005} {
        set low [expr {$low + $beyond}]
        lappend low_text [format "%s %.3f" $layer $beyond]
      }
    }
    puts $detail [format "%-8s %-6s %-6s %s %8.1f  %s" $clock_name $class $source $row $access $name]
    if {$class ne "leaf" && $low > 0.0} {
      lappend failures [format "layers: %s %s net %s has %.3f um below %s beyond pin access (%s, from %s)" \
        $clock_name $class $name $low $lowest_trunk_layer [join $low_text {, }] $source]
    }
  }
}
close $detail
if {!$clock_count} {
  lappend failures "tree: $sdc defines no clock"
}

# REPORT
set report [open $out_dir/clock_wires.rpt w]
puts $report "Clock wire length by layer in um"
puts $report "Database: $database"
puts $report "Nets read from routed wire: [dict get $sources wire], from global-routing guides: [dict get $sources guide], unread: [dict get $sources none]"
puts $report "Pin access: wire wholly within $pin_access_um um of a pin of its own net (the via stack's pads and the jog onto the pin)"
puts $report "Trunk nets drive only buffers, inverters and clock gates; leaf nets only flip-flop and SRAM clock pins; mixed nets both"
puts $report ""
puts $report [format "%-8s %-6s %-14s %s %9s" clock class wire [join [lmap layer $layers {format %8s $layer}] ""] total]
dict for {clock_name classes} $totals {
  foreach class {trunk mixed leaf} {
    if {![dict exists $classes $class]} {
      continue
    }
    foreach kind {beyond access} label {"beyond access" "pin access"} {
      set values [lmap layer $layers {dict get $classes $class $kind $layer}]
      puts $report [format "%-8s %-6s %-14s %s %9.1f" $clock_name $class $label \
        [join [lmap value $values {format %8.1f $value}] ""] [tcl::mathop::+ {*}$values]]
    }
  }
}
puts $report ""
foreach line $failures {
  puts $report "FAIL $line"
}
if {[llength $failures]} {
  set low [llength [lsearch -all $failures "layers: *"]]
  set mixed [llength [lsearch -all $failures "tree: *(mixed)"]]
  set tree [expr {[llength [lsearch -all $failures "tree: *"]] - $mixed}]
  set unread [llength [lsearch -all $failures "read: *"]]
  set verdict "FAIL clock wires: $low trunk or mixed nets with wire below $lowest_trunk_layer beyond pin access,\
    $mixed mixed nets, $tree other tree faults, $unread unread nets"
} else {
  set verdict "PASS clock wires: no trunk wire below $lowest_trunk_layer beyond pin access, no mixed net, every net read"
}
puts $report $verdict
close $report
puts [exec cat $out_dir/clock_wires.rpt]
if {[llength $failures]} {
  exit 1
}
