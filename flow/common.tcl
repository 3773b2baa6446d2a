set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir $root_dir/build/flow
set stage_dir $::env(STAGE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set top dme

set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

source $build_dir/grade/grade.tcl

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# KIT VIEWS
proc read_kit_lefs {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

proc kit_libs {process} {
  global platform macro_masters
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
  return $libs
}

# Each corner name is a process (SS, TT, FF) with an optional _eol; the
# end-of-life corners differ only by the derates that the SDC applies.
proc read_kit_libs {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [kit_libs [lindex [split $corner _] 0]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [kit_libs [lindex [split [lindex $corners 0] _] 0]] {
      read_liberty $lib
    }
  }
}

proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

proc load_stage {name} {
  global build_dir
  read_kit_lefs
  read_db $build_dir/$name/dme.odb
}

proc save_stage {} {
  global stage_dir top
  write_db $stage_dir/$top.odb
}

# CELL CHOICE
# Repair and the tree never take the x1p and xp sizes, the clock gates (the flow sizes them
# itself), flops without a scan twin or with the wrong polarity, or latches.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQNx3* DHL* DLL*}

proc set_flow_dont_use {} {
  set_dont_use $::flow_dont_use
}

# CONSTRAINTS
# Any warning while the SDC is read fails the stage, so a name that matches
# nothing stops the flow.
proc read_constraints {sdc} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id msg} {
    lappend ::sdc_warnings "STA-$id $msg"
    ::sta::sta_warn_lenient $id $msg
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  if {[llength $::sdc_warnings]} {
    utl::error FLW 2 "$sdc gave [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like fail the stage. Before
# the chains are stitched the open scan inputs are expected and left out.
proc check_constraints {{open_scan_inputs 0}} {
  global stage_dir
  set report $stage_dir/check_setup.rpt
  set_cmd_units -time ps -capacitance fF
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $report
  set stream [open $report r]
  set problems {}
  while {[gets $stream line] >= 0} {
    if {[string match "Warning: There are *" $line] || [string trim $line] eq ""} {
      continue
    }
    if {$open_scan_inputs && [string match "*/SI" [string trim $line]]} {
      continue
    }
    lappend problems [string trim $line]
  }
  close $stream
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    utl::error FLW 3 "check_setup found [llength $problems] problems, see $report"
  }
}

# Every instance's supply pins must sit on VDD or VSS.
proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$iterm getName]
      }
    }
  }
  if {[llength $unconnected]} {
    utl::error FLW 31 "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
  }
}

# REPORTS
proc report_to {file args} {
  global stage_dir
  {*}$args > $stage_dir/$file
}

# One line per die outline, macro, cell, blockage and pin, in um, for the layout picture.
proc write_boxes {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set stream [open $file w]
  set points [[$block getDieAreaPolygon] getPoints]
  set line die
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    append line " [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]"
  }
  puts $stream $line
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $stream "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    puts $stream "blockage [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set grow 0.4
        puts $stream "pin [expr {[$box xMin] / $dbu - $grow}] [expr {[$box yMin] / $dbu - $grow}] [expr {[$box xMax] / $dbu + $grow}] [expr {[$box yMax] / $dbu + $grow}]"
      }
    }
  }
  close $stream
}
