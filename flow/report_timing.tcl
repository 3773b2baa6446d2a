set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [file normalize [setting CHECK_OUT $root_dir/build/checks/timing]]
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

# The files of each mode are those that sign-off reads, from its configuration.
proc signoff_modes {file} {
  set modes [dict create]
  set stream [open $file r]
  set name ""
  set in_mode 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      set in_mode [expr {$line eq {[[mode]]}}]
      set name ""
    } elseif {$in_mode && [regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
    } elseif {$in_mode && [regexp {^sdc\s*=\s*\[(.*)\]\s*$} $line -> list]} {
      if {$name eq ""} {
        error "$file: a mode's sdc list comes before its name"
      }
      dict set modes $name [regexp -all -inline {[^", ]+} $list]
    }
  }
  close $stream
  return $modes
}

set mode_files [signoff_modes $root_dir/signoff/dme.toml]
set modes [setting CHECK_MODES [dict keys $mode_files]]
set corners [setting CHECK_CORNERS $grade_corners]
set least_slack [setting TIMING_SLACK_PS 0]

# ONE MODE AND CORNER
proc path_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  # With no constrained path the timer gives an infinite slack.
  if {$worst > 1e-3} {
    return {}
  }
  set endpoint ""
  set startpoint ""
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side] $endpoint $startpoint]
}

# The register port's inputs are bounded from their pins, not timed to a clock edge. Each input
# gives its worst path: slack, arrival at the register and bound (the required time plus the
# register's setup), or dashes where it reaches no register. CHECK_EXTRA_SDC names a file read
# after the mode's own, for a bad case.
proc register_input_figures {} {
  set period [get_property [get_clocks reg_clk] period]
  set figures {}
  foreach port [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] {
    set name [get_full_name $port]
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend figures [list $name - - - - - -]
      continue
    }
    set path [lindex $paths 0]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set bound [expr {$required + [sta::time_sta_ui [$path margin]]}]
    set slack [sta::time_sta_ui [$path slack]]
    lappend figures [list $name $slack $arrival $bound [$path is_path_delay] $period \
                       [get_full_name [get_property $path endpoint]]]
  }
  return $figures
}

if {[info exists ::env(CHECK_SESSION)]} {
  lassign [split $::env(CHECK_SESSION) .] mode corner
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $corner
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
  foreach file [dict get $mode_files $mode] {
    read_constraints $root_dir/$file
  }
  if {[setting CHECK_EXTRA_SDC ""] ne ""} {
    read_constraints [setting CHECK_EXTRA_SDC ""]
  }
  set_cmd_units -time ps -capacitance fF

  # Recovery, removal and clock gating checks count in setup and hold, as in sign-off.
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set result [dict create setup [path_figures max] hold [path_figures min] register [register_input_figures]]
  set stream [open $out_dir/sessions/$mode.$corner.result w]
  puts $stream $result
  close $stream
  foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/sessions/$mode.$corner.$name.rpt
  }
  exit 0
}

# INPUTS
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
foreach mode $modes {
  if {![dict exists $mode_files $mode]} {
    puts "FAIL input: signoff/dme.toml has no mode $mode"
    exit 1
  }
}
if {![string is double -strict $least_slack]} {
  puts "FAIL input: slack limit $least_slack is not a number"
  exit 1
}

# SESSIONS IN PARALLEL
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions $mode.$corner
    file delete $out_dir/sessions/$mode.$corner.result
  }
}
set ::env(CHECK_DB) $database
set ::env(CHECK_SPEF) $spef_path
set ::env(CHECK_OUT) $out_dir
set ::env(FLOW_THREADS) 1
set runner "CHECK_SESSION=\$0 openroad -no_init -no_splash -exit $flow_dir/[file tail [info script]] > $out_dir/sessions/\$0.log 2>&1"
# A session that fails leaves no result, which is reported below.
catch {exec printf {%s\n} {*}$sessions | xargs -P [setting CHECK_JOBS 2] -n 1 sh -c $runner}

# REPORT
set failures {}
set report [open $out_dir/timing.rpt w]
puts $report "Setup and hold in ps, fresh and end-of-life corners, least slack accepted $least_slack ps"
puts $report "Parasitics: [expr {$spef_path eq "" ? "estimated from placement" : "SPEF from $spef_path"}]"
puts $report ""
puts $report "Modes: [join [lmap mode $modes {string cat $mode " (" [join [dict get $mode_files $mode] ", "] ")"}] {, }]"
puts $report ""
puts $report [format "%-10s %-7s %9s %10s %7s %9s %10s %7s" mode corner setup_wns setup_tns failing hold_wns hold_tns failing]
set worst_paths {}
foreach session $sessions {
  lassign [split $session .] mode corner
  set result_file $out_dir/sessions/$mode.$corner.result
  if {![file exists $result_file]} {
    lappend failures "session: $mode $corner did not finish, see $out_dir/sessions/$session.log"
    puts $report [format "%-10s %-7s %s" $mode $corner "not timed"]
    continue
  }
  set stream [open $result_file r]
  set result [read $stream]
  close $stream
  set row [format "%-10s %-7s" $mode $corner]
  foreach side {setup hold} {
    set figures [dict get $result $side]
    if {![llength $figures]} {
      lappend failures "$side: $mode $corner has no constrained path"
      append row [format " %9s %10s %7s" - - -]
      continue
    }
    lassign $figures worst total count endpoint startpoint
    append row [format " %9.1f %10.1f %7d" $worst $total $count]
    lappend worst_paths [format "%-10s %-7s %-5s %9.1f  %s -> %s" $mode $corner $side $worst $startpoint $endpoint]
    if {$worst < $least_slack} {
      lappend failures [format "%s: %s %s worst slack %.1f ps, under %s ps, at %s" $side $mode $corner $worst $least_slack $endpoint]
    }
  }
  puts $report $row
}
puts $report ""
puts $report "Register port inputs: the worst input of each mode and corner against its bound, which may not"
puts $report "exceed one reg_clk period (arrival, bound and slack in ps)"
puts $report [format "%-10s %-7s %6s %9s %9s %9s  %s" mode corner inputs arrival bound slack "input -> register"]
foreach session $sessions {
  lassign [split $session .] mode corner
  set result_file $out_dir/sessions/$mode.$corner.result
  if {![file exists $result_file]} {
    continue
  }
  set stream [open $result_file r]
  set figures [dict get [read $stream] register]
  close $stream
  set worst {}
  set timed 0
  foreach row $figures {
    lassign $row name slack arrival bound path_delay period endpoint
    if {$slack eq "-"} {
      continue
    }
    incr timed
    if {!$path_delay} {
      lappend failures "register inputs: $mode $corner $name is timed to a clock edge, not bounded from its pin"
    } elseif {$bound > $period + 0.05} {
      lappend failures [format "register inputs: %s %s %s is bounded to %.1f ps, over one reg_clk period (%.1f ps)" \
                          $mode $corner $name $bound $period]
    }
    if {![llength $worst] || $slack < [lindex $worst 1]} {
      set worst $row
    }
  }
  if {!$timed} {
    lappend failures "register inputs: $mode $corner has no bounded path from a register input"
    puts $report [format "%-10s %-7s %6s" $mode $corner "0/[llength $figures]"]
    continue
  }
  lassign $worst name slack arrival bound
  puts $report [format "%-10s %-7s %6s %9.1f %9.1f %9.1f  %s -> %s" $mode $corner "$timed/[llength $figures]" \
                  $arrival $bound $slack $name [lindex $worst 6]]
}
puts $report ""
puts $report "Worst path of each mode, corner and side (full paths in sessions/MODE.CORNER.SIDE.rpt)"
puts $report [format "%-10s %-7s %-5s %9s  %s" mode corner side slack "startpoint -> endpoint"]
puts $report [join $worst_paths \n]
puts $report ""
foreach line $failures {
  puts $report "FAIL $line"
}
close $report
puts [exec cat $out_dir/timing.rpt]
if {[llength $failures]} {
  exit 1
}
puts "PASS timing at every corner, report in $out_dir/timing.rpt"
