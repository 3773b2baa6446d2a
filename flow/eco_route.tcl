# ROUTING OF AN ECO ON THE ROUTED DATABASE
# Procedures for an ECO stage that changes cells and nets between 'global_route
# -start_incremental' and the end of routing. They are those of the hold ECO (flow/eco_hold.tcl),
# where the same steps stand inline; that stage keeps its copy so that its result, which later
# stages build on, is not made again.

# A net whose pins change or move loses its wires and is routed again. A pin is known by its
# cell, its name and its shape's box.
proc eco_net_signature {net} {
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

proc eco_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signatures [$net getName] [eco_net_signature $net]
    }
  }
  return $signatures
}

# Destroys the wires of every net that is new or whose pins changed; returns their count.
proc eco_clear_changed {signatures} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [eco_net_signature $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}

# Every stop of the router on a pin without access point so far was on a scan pin (SE or SI) of
# a routed flip-flop whose net the ECO had left alone (run eco-hold-precleared). A net that is
# routed afresh gets its access points, so every net on a scan pin loses its wires.
proc eco_clear_scan_nets {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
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
        incr count
      }
    }
  }
  return $count
}

proc eco_pins_without_access {log} {
  set stream [open $log r]
  set pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

proc eco_pin_net {pin} {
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
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 158 "the pin $pin of the router's error has no net"
  }
  return $net
}

# Detailed routing of the nets without wires. The router can stop on a pin without access point
# on a net that the ECO left alone (run eco-hold-second-pass: DRT-1231); the nets of every such
# pin lose their wires too and the routing starts again, at most five times. The pins are read
# from the stage's log, since the error's message holds only its number; an attempt that names
# no new pin stops the stage. Returns the pins so cleared.
proc eco_detailed_route {drc_report log} {
  set cleared {}
  set attempts 0
  while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    incr attempts
    set fresh {}
    foreach pin [eco_pins_without_access $log] {
      if {$pin ni $cleared} {
        lappend fresh $pin
      }
    }
    if {$attempts >= 5 || ![string match *DRT-1231* $message] || ![llength $fresh]} {
      utl::error FLW 156 "detailed routing of the ECO stopped: $message"
    }
    foreach pin $fresh {
      lappend cleared $pin
      set net [eco_pin_net $pin]
      utl::info FLW 159 "pin $pin without access point: net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $cleared
}

proc eco_drc_count {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report r]
    while {[gets $stream line] >= 0} {
      if {[string match violation* $line]} {
        incr violations
      }
    }
    close $stream
  }
  return $violations
}
