source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set database $build_dir/final/$top.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  set database $::env(DATABASE)
}
read_kit_lefs
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Parasitics of a view come from the extracted SPEF of its process corner. Before routing,
# VIEW_PARASITICS=placement gives trial views from placement estimates instead.
proc read_view_parasitics {corner} {
  global build_dir top
  if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
    set_kit_rc
    estimate_parasitics -placement
    return
  }
  set process [lindex [split $corner _] 0]
  set spef $build_dir/views/spef_$process/${top}_$process.spef
  if {![file exists $spef]} {
    utl::error FLW 80 "no parasitics for $corner at $spef (make views-spef writes them)"
  }
  read_spef $spef
}

# LEF ABSTRACT
# The abstract writer sizes the macro and its blocked layers to the bounding box, which
# would close the notch that the replication DMA sits in. Each blocked layer is cut back
# to the L, in rectangles of the die polygon.
proc polygon_rectangles {} {
  global block
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set corners {}
  for {set i 0} {$i < $count} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  set levels [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
  set rectangles {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $corners $i] x0 y0
      lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
      if {$x0 == $x1 && min($y0, $y1) <= $bottom && max($y0, $y1) >= $top} {
        lappend crossings $x0
      }
    }
    set crossings [lsort -integer $crossings]
    foreach {left right} $crossings {
      set merged 0
      for {set r 0} {$r < [llength $rectangles]} {incr r} {
        lassign [lindex $rectangles $r] x0 y0 x1 y1
        if {$x0 == $left && $x1 == $right && $y1 == $bottom} {
          lset rectangles $r [list $x0 $y0 $x1 $top]
          set merged 1
        }
      }
      if {!$merged} {
        lappend rectangles [list $left $bottom $right $top]
      }
    }
  }
  return $rectangles
}

proc write_lef_view {} {
  global stage_dir top
  set raw $stage_dir/$top.bounding_box.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set lines [lmap rectangle [polygon_rectangles] {
    lassign $rectangle x0 y0 x1 y1
    format "     RECT  %s %s %s %s ;" [um $x0] [um $y0] [um $x1] [um $y1]
  }]
  set input [open $raw r]
  set output [open $stage_dir/$top.lef w]
  set in_obstruction 0
  set layers 0
  while {[gets $input line] >= 0} {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      incr layers
    } elseif {$in_obstruction && $word eq "RECT"} {
      if {[incr rectangles_of_layer($layers)] > 1} {
        utl::error FLW 81 "the abstract writer gave more than one obstruction on a layer; expected one bounding box"
      }
      puts $output [join $lines \n]
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $raw
  if {$layers == 0} {
    utl::error FLW 82 "the abstract has no obstructions"
  }
  puts "views: $layers blocked layers cut back to [llength $lines] rectangles of the L"
}

# NETLIST
# The plain netlist leaves out the cells without a Liberty view (taps and fill), as
# simulation and timing expect. The netlist with supplies keeps every cell for LVS.
proc write_netlist_view {} {
  global stage_dir top block
  read_kit_libs SS
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: left out of the plain netlist: [lsort $physical]"
  write_verilog -remove_cells $physical $stage_dir/$top.v
  write_verilog -include_pwr_gnd $stage_dir/${top}_pg.v
}

# CONSTRAINTS
# Each mode's files, as sign-off reads them (signoff/dme.toml).
proc signoff_modes {} {
  global root_dir
  set modes [dict create]
  set stream [open $root_dir/signoff/dme.toml r]
  set name ""
  set in_mode 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      set in_mode [expr {$line eq {[[mode]]}}]
      set name ""
    } elseif {$in_mode && [regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
    } elseif {$in_mode && [regexp {^sdc\s*=\s*\[(.*)\]\s*$} $line -> list]} {
      dict set modes $name [regexp -all -inline {[^", ]+} $list]
    }
  }
  close $stream
  if {![dict size $modes] || [dict exists $modes ""]} {
    utl::error FLW 300 "no mode with a name and SDC files in signoff/dme.toml"
  }
  return $modes
}

# Each session reads one mode at one corner in a process of its own, since OpenSTA keeps every
# constraint once read. A session that fails leaves no result.
proc run_sdc_sessions {names} {
  global stage_dir thread_count
  file mkdir $stage_dir/sessions
  foreach name $names {
    file delete $stage_dir/sessions/$name.result
  }
  set script [file normalize [info script]]
  set runner "VIEW=sdc_session SDC_SESSION=\$0 FLOW_THREADS=1 openroad -no_init -no_splash -exit $script > $stage_dir/sessions/\$0.log 2>&1"
  # At most four sessions of about 2 GB each at once.
  set jobs [expr {max(1, min($thread_count, 4))}]
  catch {exec printf {%s\n} {*}$names | xargs -P $jobs -n 1 sh -c $runner}
  set results [dict create]
  foreach name $names {
    if {![file exists $stage_dir/sessions/$name.result]} {
      utl::error FLW 301 "SDC session $name did not finish, see $stage_dir/sessions/$name.log"
    }
    set stream [open $stage_dir/sessions/$name.result r]
    dict set results $name [read $stream]
    close $stream
  }
  return $results
}

# A source session reads the mode's files as sign-off does, after the extracted wires and with
# the tree built, and notes every file sourced on the way. An anchored session reads them with
# the reference registers of the table below, and a written session reads the view.
proc sdc_session {name} {
  global stage_dir root_dir top
  lassign [split $name .] kind mode corner
  set ::env(SIGNOFF_CORNER) $corner
  suppress_message STA 1212
  read_kit_libs [lindex [split $corner _] 0]
  read_view_parasitics $corner
  set ::clock_tree_built 1
  set result [dict create]
  if {$kind in {source anchored}} {
    set ::sourced {}
    set ::anchors {}
    if {$kind eq "anchored"} {
      set stream [open $stage_dir/sessions/references.txt r]
      set ::anchors [dict get [read $stream] $corner]
      close $stream
    }
    rename ::source ::views_source
    proc ::source {args} {
      lappend ::sourced [list [file normalize [info script]] [file normalize [lindex $args end]]]
      uplevel 1 [list ::views_source {*}$args]
      # An anchored session takes the reference registers from the table, not from the helper.
      if {[dict size $::anchors] && [info procs ::at_mean_arrival] ne ""} {
        proc ::at_mean_arrival {clock} {
          return [list -clock $clock -reference_pin [get_pins [dict get $::anchors $clock]]]
        }
      }
    }
    cd $root_dir
    foreach file [dict get [signoff_modes] $mode] {
      read_constraints $root_dir/$file
    }
    rename ::source {}
    rename ::views_source ::source
    dict set result sourced $::sourced
  } else {
    read_constraints [sdc_view_dir]/${top}_$mode.sdc
  }

  # TIMING AS SIGN-OFF READS IT
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set_cmd_units -time ps -capacitance fF
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
    dict set result $side [list [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
      [sta::endpoint_violation_count $side] $endpoint]
  }

  # Registers left without a rising clock edge.
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] in {"" -INF}} {
      incr unclocked
    }
  }
  dict set result unclocked $unclocked

  # The constraints as the timer holds them, and the registers that the port budgets count from.
  set held $stage_dir/sessions/$name.sdc
  write_sdc -no_timestamp -digits 6 $held
  set stream [open $held r]
  set references [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $stream
  dict set result references [dict map {clock pins} $references {dict keys $pins}]

  set stream [open $stage_dir/sessions/$name.result w]
  puts $stream $result
  close $stream
}

proc sdc_view_dir {} {
  global stage_dir
  if {[info exists ::env(SDC_VIEW_DIR)] && $::env(SDC_VIEW_DIR) ne ""} {
    return [file normalize $::env(SDC_VIEW_DIR)]
  }
  return $stage_dir
}

proc sdc_commands {file} {
  set stream [open $file r]
  set commands {}
  set command ""
  while {[gets $stream line] >= 0} {
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
      lappend commands $command
      set command ""
    }
  }
  close $stream
  if {$command ne ""} {
    lappend commands $command
  }
  return $commands
}

# build/ is a link out of the repository, so its files are named by the link.
proc repository_path {file} {
  global root_dir
  foreach {prefix name} [list [file dirname [file normalize $root_dir/build/flow]]/ build/ [file normalize $root_dir]/ ""] {
    if {[string first $prefix $file] == 0} {
      return $name[string range $file [string length $prefix] end]
    }
  }
  return $file
}

# Writes out a file with each sourced file in place of its source command. The file that
# defines at_mean_arrival gives way to the table of the registers that it chose, and commands
# that only find the sourced files are left out.
proc flatten_constraints {file calls locators table} {
  set targets [expr {[dict exists $calls $file] ? [dict get $calls $file] : {}}]
  set text ""
  set index 0
  foreach command [sdc_commands $file] {
    set trimmed [string trim $command]
    if {[regexp {^source\s} $trimmed]} {
      set target [lindex $targets $index]
      incr index
      if {$target eq ""} {
        utl::error FLW 302 "[repository_path $file]: a source command that the session did not run"
      }
      set stream [open $target r]
      set helper [regexp {(?n)^proc at_mean_arrival } [read $stream]]
      close $stream
      if {$helper} {
        append text $table
      } else {
        append text "# [repository_path $target]\n" [flatten_constraints $target $calls $locators $table] \
          "# end of [repository_path $target]\n\n"
      }
      continue
    }
    if {[regexp {\[info script\]} $trimmed]
        || [lsearch -exact $locators [lindex [regexp -inline {^set\s+(\w+)} $trimmed] 1]] >= 0
        || [llength [lmap variable $locators {if {[string first "\$$variable" $trimmed] < 0} continue; set variable}]]} {
      continue
    }
    append text $command
  }
  if {$index != [llength $targets]} {
    utl::error FLW 303 "[repository_path $file] sourced [llength $targets] files, $index of them by plain source commands"
  }
  return $text
}

proc reference_table {references note} {
  set lines {}
  dict for {corner clocks} $references {
    lappend lines "  $corner [list $clocks]"
  }
  return "# The stream and scan port budgets count from the mean clock arrival at the block's registers.
# Sign-off ties each budget to the register whose clock arrival is nearest that mean at the
# corner timed (-reference_pin on its clock pin), so the budget moves with the routed tree. The
# register differs by corner, not by mode. Those below were chosen on the routed block with its
# extracted wires, and a new tree needs them chosen again.
${note}set mean_arrival_reference {
[join $lines \n]
}
proc at_mean_arrival {clock} {
  upvar 1 corner corner mean_arrival_reference references
  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$references \$corner \$clock\]\]\]
}
"
}

# REFERENCE REGISTERS
# The registers are taken from the main mode, the first of signoff/dme.toml, where every
# register is clocked. While scan_en is 1 the kit's clock gate models stop the rising clock edge
# at every gate (their enabled conditional arc disables the unconditional one), so in scan_shift
# the timer leaves the gated flip-flops unclocked and would take the mean over the rest. Sign-off
# times the gates without that condition and finds the main mode's registers. A mode that clocks
# every register must find them too.
proc reference_registers {modes corners results} {
  set main [lindex [dict keys $modes] 0]
  set table [dict create]
  foreach corner $corners {
    set result [dict get $results source.$main.$corner]
    if {[dict get $result unclocked]} {
      utl::error FLW 308 "$main $corner leaves [dict get $result unclocked] registers without a rising clock edge"
    }
    dict for {clock pins} [dict get $result references] {
      if {[llength $pins] != 1} {
        utl::error FLW 304 "$main $corner: the budgets on $clock count from [llength $pins] registers, [join $pins {, }]"
      }
      dict set table $corner $clock [lindex $pins 0]
    }
  }
  foreach mode [lrange [dict keys $modes] 1 end] {
    foreach corner $corners {
      set result [dict get $results source.$mode.$corner]
      dict for {clock pins} [dict get $result references] {
        if {![dict exists $table $corner $clock]} {
          utl::error FLW 309 "$mode $corner counts budgets on $clock, which $main does not"
        }
        if {![dict get $result unclocked] && $pins ne [list [dict get $table $corner $clock]]} {
          utl::error FLW 309 "$mode $corner clocks every register and counts the $clock budgets from [join $pins {, }], $main from [dict get $table $corner $clock]"
        }
      }
    }
  }
  return $table
}

# A mode whose own session picked other registers than the table.
proc anchored {result references} {
  dict for {clock pins} [dict get $result references] {
    if {$pins ne [list [dict get $references $clock]]} {
      return 1
    }
  }
  return 0
}

proc write_sdc_view {} {
  global stage_dir top root_dir grade_corners
  set modes [signoff_modes]
  set names {}
  dict for {mode files} $modes {
    foreach corner $grade_corners {
      lappend names source.$mode.$corner
    }
  }
  set results [run_sdc_sessions $names]
  set references [reference_registers $modes $grade_corners $results]

  dict for {mode files} $modes {
    set calls [dict create]
    set trace ""
    set unclocked {}
    foreach corner $grade_corners {
      set result [dict get $results source.$mode.$corner]
      if {$trace ne "" && [dict get $result sourced] ne $trace} {
        utl::error FLW 305 "$mode: the files sourced at $corner differ from those at [lindex $grade_corners 0]"
      }
      set trace [dict get $result sourced]
      if {[dict get $result unclocked]} {
        lappend unclocked [dict get $result unclocked]
      }
    }
    set note ""
    if {[llength $unclocked]} {
      set note "# In this mode scan_en is held at 1, and the kit's clock gate models then stop the rising clock
# edge at every gate: a timer that reads them unchanged leaves [tcl::mathfunc::max {*}$unclocked] flip-flops unclocked,
# and would choose other registers than sign-off, which times the gates without that condition.
"
    }
    set locators {}
    foreach call $trace {
      lassign $call caller target
      dict lappend calls $caller $target
    }
    dict for {caller targets} $calls {
      foreach command [sdc_commands $caller] {
        if {[regexp {^\s*source\s+(.*)$} $command -> words]} {
          lappend locators {*}[lmap {whole variable} [regexp -all -inline {\$(\w+)} $words] {set variable}]
        }
      }
    }
    set locators [lsort -unique $locators]

    set text "# SETTINGS
# Sign-off reads these constraints on the routed block with the tree built. The corner comes from
# SIGNOFF_CORNER (SS, SS_eol, TT, TT_eol, FF or FF_eol) below, and is SS_eol when that is unset.
set ::clock_tree_built 1

"
    foreach file $files {
      append text "# $file\n" [flatten_constraints [file normalize $root_dir/$file] $calls $locators \
        [reference_table $references $note]] "\n"
    }
    foreach word [concat {{info script}} [lmap variable $locators {string cat \$ $variable}]] {
      if {[string first $word $text] >= 0} {
        utl::error FLW 306 "the written $mode constraints still hold '$word'"
      }
    }
    if {[regexp {(?n)^\s*source\s} $text]} {
      utl::error FLW 306 "the written $mode constraints still source a file"
    }
    set stream [open $stage_dir/${top}_$mode.sdc w]
    puts -nonewline $stream $text
    close $stream
  }
  check_sdc_views $modes $grade_corners $results
}

# The written view must read without a warning and hold exactly the constraints of the sources:
# the timer's own write-out of both and the worst slacks must agree at every corner compared.
# Where a mode's own session picked other reference registers than the table, the view is
# compared with an anchored session, which reads the sources with the table's registers.
proc check_sdc_views {modes corners {results {}}} {
  global stage_dir
  set names {}
  dict for {mode files} $modes {
    foreach corner $corners {
      if {![dict exists $results source.$mode.$corner]} {
        lappend names source.$mode.$corner
      }
    }
  }
  set results [dict merge $results [run_sdc_sessions $names]]
  set references [reference_registers $modes $corners $results]
  set stream [open $stage_dir/sessions/references.txt w]
  puts $stream $references
  close $stream

  set names {}
  set basis [dict create]
  dict for {mode files} $modes {
    foreach corner $corners {
      lappend names written.$mode.$corner
      dict set basis $mode $corner source
      if {[anchored [dict get $results source.$mode.$corner] [dict get $references $corner]]} {
        lappend names anchored.$mode.$corner
        dict set basis $mode $corner anchored
      }
    }
  }
  set results [dict merge $results [run_sdc_sessions $names]]

  set report [open $stage_dir/sdc_check.rpt w]
  puts $report "Written SDC views against the source constraints, worst slack and total negative slack in ps"
  puts $report "View: [sdc_view_dir]"
  puts $report "Registers without a rising clock edge, as read from the sources: [join [lmap name [lsort [dict keys $results]] {
    if {![string match source.* $name]} continue
    string cat [string range $name 7 end] " " [dict get $results $name unclocked]
  }] {, }]"
  puts $report ""
  puts $report [format "%-10s %-7s %-8s %10s %10s %7s %10s %10s %7s  %s" mode corner read setup_wns setup_tns failing hold_wns hold_tns failing constraints]
  set differences {}
  dict for {mode files} $modes {
    foreach corner $corners {
      set kind [dict get $basis $mode $corner]
      set source [dict get $results $kind.$mode.$corner]
      set written [dict get $results written.$mode.$corner]
      set same [expr {[held_constraints $kind.$mode.$corner] eq [held_constraints written.$mode.$corner]}]
      foreach read [list $kind written] result [list $source $written] {
        puts $report [format "%-10s %-7s %-8s %10.3f %10.3f %7d %10.3f %10.3f %7d  %s" $mode $corner $read \
          {*}[lrange [dict get $result max] 0 2] {*}[lrange [dict get $result min] 0 2] [expr {$same ? "same" : "differ"}]]
      }
      if {!$same} {
        lappend differences "$mode $corner: the timer holds other constraints from the view, see $stage_dir/sessions/written.$mode.$corner.sdc"
      }
      foreach side {max min} name {setup hold} {
        if {[lrange [dict get $source $side] 0 2] ne [lrange [dict get $written $side] 0 2]} {
          lappend differences "$mode $corner: $name [join [lrange [dict get $written $side] 0 2] /] from the view, [join [lrange [dict get $source $side] 0 2] /] from the sources"
        }
      }
    }
  }
  puts $report ""
  foreach line $differences {
    puts $report "FAIL $line"
  }
  close $report
  if {[llength $differences]} {
    puts [join $differences \n]
    utl::error FLW 307 "[llength $differences] differences between the written SDC and its sources, see $stage_dir/sdc_check.rpt"
  }
  puts "views: the SDC views read without warnings and time as their sources in [join [dict keys $modes] {, }] at [join $corners {, }]"
}

# The write-out of a session, less its header.
proc held_constraints {name} {
  global stage_dir
  set stream [open $stage_dir/sessions/$name.sdc r]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^#}]
  close $stream
  return $lines
}

# TIMING MODEL
# write_timing_model counts the clock ports' driving cell into every arc, so the model is
# written with drivers on the data ports only.
proc read_model_constraints {} {
  global root_dir
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    set data_ports [all_inputs -no_clocks]
    set ports {}
    foreach port [lindex $args end] {
      if {[lsearch -exact $data_ports $port] >= 0} {
        lappend ports $port
      }
    }
    ::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  set failed [catch {read_constraints $root_dir/constraints/func.sdc} message]
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }
}

# The SRAMs have a typical view only. An arc whose path starts at an SRAM (its read data) or
# ends on one (its setup and hold) is noted with the macro, for each timing group and edge.
proc note_sram {group pin edge} {
  set cell [get_cells -quiet -of_objects $pin]
  set macro ""
  if {$cell ne "" && [[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    set macro [get_full_name $cell]
  }
  dict set ::sram_arcs $group $edge $macro
}

# The model writer sets the SDC's derates aside, so its arcs are those of a fresh corner.
# Each arc is therefore timed again as the writer times it, with and without the derates,
# and the model is moved by the difference. The writer's own arc must agree with the
# underated one, which shows that the same paths were found.
proc model_arcs {combinational} {
  set arcs [dict create]
  set clocks [dict create]
  foreach clock [all_clocks] {
    dict set clocks [get_full_name [lindex [get_property $clock sources] 0]] $clock
  }
  set clock_ports [dict keys $clocks]
  set data_inputs [all_inputs -no_clocks]

  # Clock ports: insertion delay to the registers, latest and earliest, from each edge.
  dict for {clock_port clock} $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    foreach edge {rise fall} edge_time [lmap time [$clock waveform] {sta::time_sta_ui $time}] {
      foreach {kind extreme} {max_clock_tree_path max min_clock_tree_path min} {
        set values [lsearch -all -inline -not -exact [lmap pin $pins {get_property $pin arrival_${extreme}_$edge}] ""]
        if {[llength $values]} {
          dict set arcs [list $clock_port {} $kind cell_$edge] [list [expr {[tcl::mathfunc::$extreme {*}$values] - $edge_time}] 0]
        }
      }
    }
  }

  # Outputs: latest arrival from the clocks, with no outside load and no input arrivals.
  foreach port $data_inputs {
    unset_input_delay $port
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival ne ""} {
        foreach clock_port $clock_ports {
          dict set arcs [list $name $clock_port rising_edge cell_$edge] [list $arrival 0]
        }
        # The latest of the worst paths of each group is the one that sets the arrival.
        set latest ""
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -unconstrained -group_path_count 1] {
          if {$latest eq "" || [$path_end data_arrival_time] > [$latest data_arrival_time]} {
            set latest $path_end
          }
        }
        if {$latest ne ""} {
          note_sram [list $name rising_edge] [get_property $latest startpoint] $edge
        }
      }
    }
  }

  # Inputs: an unclocked arrival at zero, as the writer sets it, gives the setup and hold
  # margins against each clock and the delays to outputs. A margin that ends in a
  # set_max_delay bound is marked, since the writer counts those ends its own way.
  sta::set_use_default_arrival_clock 1
  foreach port $data_inputs {
    set_input_delay 0 $port
  }
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end is_output_delay] || [$path_end target_clk] eq "NULL"} {
          continue
        }
        set clock_port [get_full_name [lindex [get_property [$path_end target_clk] sources] 0]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set check [sta::time_sta_ui [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
          set kind setup_rising
          set margin [expr {$arrival - $latency + $check}]
        } else {
          set kind hold_rising
          set margin [expr {$latency - $arrival + $check}]
        }
        set key [list $name $clock_port $kind ${edge}_constraint]
        set bounded [$path_end is_path_delay]
        if {![dict exists $arcs $key] || $margin > [lindex [dict get $arcs $key] 0]} {
          note_sram [list $name $clock_port $kind] [get_property $path_end endpoint] $edge
        }
        if {[dict exists $arcs $key]} {
          lassign [dict get $arcs $key] worst marked
          set margin [expr {max($worst, $margin)}]
          set bounded [expr {$bounded || $marked}]
        }
        dict set arcs $key [list $margin $bounded]
      }
    }
  }
  foreach {output input} $combinational {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $output] \
                          -path_delay max -unconstrained -group_path_count 1] {
        dict set arcs [list $output $input combinational cell_$edge] [list [sta::time_sta_ui [$path_end data_arrival_time]] 0]
      }
    }
  }
  foreach port $data_inputs {
    unset_input_delay $port
  }
  sta::set_use_default_arrival_clock 0
  return $arcs
}

proc write_liberty_view {} {
  global stage_dir top grade_derate
  set corner $::env(SIGNOFF_CORNER)
  read_kit_libs [lindex [split $corner _] 0]
  # The port budgets are read in their form before the tree, without reference pins: the
  # writer replaces them with its own arrivals, and OpenSTA can't unset a delay that has one.
  read_model_constraints
  set_propagated_clock [all_clocks]
  read_view_parasitics $corner
  set_cmd_units -time ps -capacitance fF

  set fresh_model $stage_dir/${top}_$corner.fresh.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $fresh_model

  # Combinational arcs are timed for the pairs that the writer found only.
  set combinational {}
  set stream [open $fresh_model r]
  set pin ""
  while {[gets $stream line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin : "([^"]+)"} $line -> related
    if {[regexp {^\s*timing_type : combinational} $line]} {
      lappend combinational $pin $related
    }
  }
  close $stream

  set_load 0 [all_outputs]
  set ::sram_arcs [dict create]
  set derated [model_arcs $combinational]
  set sram_arcs $::sram_arcs
  unset_timing_derate
  set fresh [model_arcs $combinational]
  set cell_late [dict get $grade_derate $corner cell_late]

  # SRAM ARCS
  set sram_groups [dict create]
  dict for {group edges} $sram_arcs {
    set macros [lsort -unique [lsearch -all -inline -not -exact [dict values $edges] ""]]
    if {[llength $macros]} {
      dict set sram_groups $group $macros
    }
  }
  set sram_pins [lsort -unique [lmap group [dict keys $sram_groups] {lindex $group 0}]]
  if {[llength $sram_pins]} {
    set library_comment "[dict size $sram_groups] timing groups on [llength $sram_pins] pins rest on the SRAMs' typical-only model\
      with the SRAM derates, each marked by a comment"
  } else {
    set library_comment "No arc of this model has its worst path start or end at an SRAM"
  }

  set input [open $fresh_model r]
  set output [open $stage_dir/${top}_$corner.lib w]
  set report [open $stage_dir/arcs.rpt w]
  puts $report [format "%-24s %-12s %-20s %-16s %10s %10s %10s %s" pin related type table writer fresh derated note]
  set worst_disagreement 0.0
  set worst_bound 0.0
  set worst_offset 0.0
  set falling {}
  set unmatched {}
  set pin ""
  set related ""
  set kind ""
  set table ""
  while {[gets $input line] >= 0} {
    set trimmed [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $trimmed -> pin]} {
      set related ""
    } elseif {[regexp {^timing\(\)} $trimmed]} {
      set related ""
      set kind ""
      set table ""
    } elseif {[regexp {^related_pin : "([^"]+)"} $trimmed -> related]} {
    } elseif {[regexp {^timing_type : (\w+)} $trimmed -> kind]} {
      set group [expr {$kind eq "rising_edge" ? [list $pin rising_edge] : [list $pin $related $kind]}]
      if {[dict exists $sram_groups $group]} {
        set macros [dict get $sram_groups $group]
        set what [expr {$kind eq "rising_edge" ? "read data of" : "a check at"}]
        puts $output $line
        regexp {^\s*} $line indent
        set line "$indent/* typical-only SRAM model: the worst path is $what [join $macros {, }] */"
      }
    } elseif {[regexp {^comment\s*:} $trimmed]} {
      set line [regsub {:.*$} $line ": \"$library_comment\";"]
    } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $trimmed -> table]} {
    } elseif {[regexp {^values\("([^"]+)"\)} $trimmed -> values] && $table ne "" && ![string match *_transition $table]} {
      set key [list $pin $related $kind $table]
      set values [split [string map {" " ""} $values] ,]
      if {![dict exists $fresh $key] || ![dict exists $derated $key]} {
        lappend unmatched $key
      } else {
        lassign [dict get $fresh $key] before bounded
        lassign [dict get $derated $key] after
        set writer [lindex $values 0]
        if {[string match cell_* $table] && [llength $values] > 1} {
          # A load table holds the arrival plus the output driver's own change with load,
          # which takes the cell derate. The fresh arrival is timed at no load, below the first
          # entry. On long routed output wires the writer's first entry came out up to 4.5 ps
          # under the fresh arrival at no load (run route-fill), so the table keeps only the
          # writer's change with load and is anchored on the fresh arrival: the change from no
          # load to the first entry is the larger of the writer's and of its first step, which
          # errs late. The writer's offset is reported; a table that falls with load fails.
          lassign $values first second
          set writer $first
          set step [expr {$second - $first}]
          set offset [expr {max($first - $before, $step)}]
          set worst_offset [expr {max($worst_offset, abs($first - $before - $step))}]
          for {set i 1} {$i < [llength $values]} {incr i} {
            if {[lindex $values $i] < [lindex $values [expr {$i - 1}]]} {
              lappend falling [list $pin $related $kind $table]
            }
          }
          set disagreement 0.0
          set values [lmap value $values {expr {$after + $cell_late * ($value - $first + $offset)}}]
        } else {
          set disagreement [expr {abs($writer - $before)}]
          if {$bounded} {
            set worst_bound [expr {max($worst_bound, $disagreement)}]
            set disagreement 0.0
          }
          set values [lmap value $values {expr {$value + $after - $before}}]
        }
        set worst_disagreement [expr {max($worst_disagreement, $disagreement)}]
        puts $report [format "%-24s %-12s %-20s %-16s %10.2f %10.2f %10.2f %s" $pin [expr {$related eq "" ? "-" : $related}] \
                        $kind $table $writer $before $after [expr {$bounded ? "bounded" : ""}]]
        set line [regsub {values\("[^"]+"\)} $line "values(\"[join [lmap value $values {format %.5f $value}] ,]\")"]
      }
    }
    puts $output $line
  }
  close $input
  close $output
  close $report
  puts "views: writer against fresh timing, worst disagreement [format %.2f $worst_disagreement] ps,\
    [format %.2f $worst_bound] ps on inputs bounded by set_max_delay, which take the change alone,\
    [format %.2f $worst_offset] ps between the writer's change from no load to the first load and its first step"
  if {[llength $falling]} {
    utl::error FLW 86 "[llength $falling] load tables of the writer fall with load, first [lindex $falling 0]"
  }
  if {[llength $unmatched]} {
    utl::error FLW 83 "[llength $unmatched] arcs of the model were not timed again, first [lindex $unmatched 0]"
  }
  if {$worst_disagreement > 1.0} {
    utl::error FLW 84 "the model writer and the fresh timing disagree by [format %.2f $worst_disagreement] ps, see $stage_dir/arcs.rpt"
  }
  puts "views: $library_comment"
  dict for {group macros} $sram_groups {
    puts "views: typical-only SRAM model under [join $group { }]: [join $macros {, }]"
  }

  # The model against the block's own timing, in a session of its own.
  set ::env(LIBERTY_MODEL) $stage_dir/${top}_$corner.lib
  set ::env(VIEW) liberty_check
  if {[catch {exec openroad -no_init -no_splash -exit [file normalize [info script]] >@ stdout 2>@ stderr}]} {
    utl::error FLW 310 "the model of $corner does not time as the block, see $stage_dir/model_check.rpt"
  }
}

# The stream ports carry the budgets that the chip must meet, so each of their arcs in the
# model is timed again on the routed block at the model's corner, with the model's drivers and
# no clock uncertainty: an input's setup and hold from its slack at a zero input delay, an
# output's arrival from its slack at a zero output delay and at two loads of the model's grid
# (2.88 and 5.76 fF, around the constraints' 4 fF). A model value more than 2% from the
# block's fails.
proc check_model_arcs {model} {
  global stage_dir
  set corner $::env(SIGNOFF_CORNER)
  suppress_message STA 1212
  read_kit_libs [lindex [split $corner _] 0]
  read_model_constraints
  set_propagated_clock [all_clocks]
  read_view_parasitics $corner
  set_cmd_units -time ps -capacitance fF
  set_clock_uncertainty 0 [all_clocks]
  set clock [get_clocks core_clk]
  set period [sta::time_sta_ui [$clock period]]
  set inputs [get_ports {s_axis_* m_axis_*} -filter "direction == input"]
  set outputs [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    utl::error FLW 311 "no stream ports to compare"
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # MODEL
  set tables [dict create]
  set stream [open $model r]
  set pin ""
  while {[gets $stream line] >= 0} {
    set trimmed [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $trimmed -> pin]} {
    } elseif {[regexp {^timing\(\)} $trimmed]} {
      set related ""
      set kind ""
      set loads {}
    } elseif {[regexp {^related_pin : "([^"]+)"} $trimmed -> related]} {
    } elseif {[regexp {^timing_type : (\w+)} $trimmed -> kind]} {
    } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $trimmed -> table]} {
    } elseif {[regexp {^index_1\("([^"]+)"\)} $trimmed -> index]} {
      set loads [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^values\("([^"]+)"\)} $trimmed -> values] && $related eq "core_clk" && ![string match *_transition $table]} {
      dict set tables [list $pin $kind $table] [list $loads [split [string map {" " ""} $values] ,]]
    }
  }
  close $stream

  # BLOCK
  set rows {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side kind} {max setup_rising min hold_rising} {
        set worst ""
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
            continue
          }
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          continue
        }
        set block_value [expr {$side eq "max" ? $period - $worst : -$worst}]
        lappend rows [list $name $kind ${edge}_constraint {} $block_value]
      }
    }
  }
  # Outputs are timed from the registers alone, as the model has them.
  foreach port [all_inputs -no_clocks] {
    unset_input_delay $port
  }
  foreach load {2.88 5.76} {
    set_load $load $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set worst ""
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
          if {![$path_end is_path_delay] && ($worst eq "" || [$path_end slack] < $worst)} {
            set worst [$path_end slack]
          }
        }
        if {$worst ne ""} {
          lappend rows [list $name rising_edge cell_$edge $load [expr {$period - [sta::time_sta_ui $worst]}]]
        }
      }
    }
  }

  # COMPARE
  set report [open $stage_dir/model_check.rpt w]
  puts $report "Stream port arcs of $model against the routed block at $corner, in ps"
  puts $report ""
  puts $report [format "%-20s %-13s %-16s %6s %10s %10s %8s" pin type table load_fF model block diff_pct]
  set failures {}
  set compared 0
  set timed [dict create]
  foreach row $rows {
    lassign $row name kind table load block_value
    set key [list $name $kind $table]
    dict set timed $key 1
    if {![dict exists $tables $key]} {
      lappend failures "$name $kind $table: the block has the arc, the model has not"
      continue
    }
    lassign [dict get $tables $key] loads values
    set model_value [lindex $values 0]
    if {$load ne ""} {
      set index [lsearch -exact -real $loads $load]
      if {$index < 0} {
        lappend failures "$name $kind $table: the model's table has no $load fF entry"
        continue
      }
      set model_value [lindex $values $index]
    }
    set difference [expr {abs($model_value - $block_value) / max(abs($block_value), 1e-9) * 100.0}]
    incr compared
    puts $report [format "%-20s %-13s %-16s %6s %10.2f %10.2f %8.2f" $name $kind $table $load $model_value $block_value $difference]
    if {$difference > 2.0} {
      lappend failures [format "%s %s %s%s: model %.2f ps, block %.2f ps, %.2f%% apart" $name $kind $table \
        [expr {$load eq "" ? "" : " at $load fF"}] $model_value $block_value $difference]
    }
  }
  set stream_ports [lmap port [concat $inputs $outputs] {get_full_name $port}]
  foreach key [dict keys $tables] {
    lassign $key name kind table
    if {$name in $stream_ports && $kind in {setup_rising hold_rising rising_edge} && ![dict exists $timed $key]} {
      lappend failures "$name $kind $table: the model has the arc, the block times no such path"
    }
  }
  puts $report ""
  foreach line $failures {
    puts $report "FAIL $line"
  }
  close $report
  if {$compared == 0} {
    utl::error FLW 312 "no arc of the model was compared"
  }
  if {[llength $failures]} {
    puts [join [lrange $failures 0 9] \n]
    utl::error FLW 313 "[llength $failures] of [llength $rows] stream port arcs differ from the block, see $stage_dir/model_check.rpt"
  }
  puts "views: $compared stream port arcs of the model within 2% of the block's own timing at $corner"
}

# VIEWS
switch $view {
  lef { write_lef_view }
  netlist { write_netlist_view }
  sdc { write_sdc_view }
  sdc_session { sdc_session $::env(SDC_SESSION) }
  sdc_check { check_sdc_views [signoff_modes] $::env(SIGNOFF_CORNER) }
  liberty { write_liberty_view }
  liberty_check { check_model_arcs $::env(LIBERTY_MODEL) }
  default { utl::error FLW 85 "unknown view $view, expected lef, netlist, sdc or liberty" }
}
