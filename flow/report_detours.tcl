# ROUTED LENGTH AGAINST HALF-PERIMETER
# For every signal and clock net whose pins lie at least 10 um apart (half-perimeter of the pin centres),
# the routed wire length from the database's wires. Writes one line a net (name, type, driver,
# pins, half-perimeter um, routed um) to CHECK_OUT/detours.txt and a summary to CHECK_OUT/detours.rpt:
# the median, 90th and 99th percentile of routed over half-perimeter, and the nets above 2.5.
# A net over 10 um with no wire fails the report, and so does a database with no routed net.
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_db $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set block [ord::get_db_block]

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return -1
  }
  # Opcodes of dbWireDecoder: 4 POINT, 5 POINT_EXT, 12 END_DECODE.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0.0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] && [lindex $previous 0] eq $layer} {
        set total [expr {$total + (abs([lindex $point 0] - [lindex $previous 1])
                                   + abs([lindex $point 1] - [lindex $previous 2])) / 1000.0}]
      }
      set previous [list $layer {*}[lrange $point 0 1]]
    } else {
      set previous {}
    }
  }
  return $total
}

set stream [open $out_dir/detours.txt w]
set ratios {}
set over {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    continue
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  set driver ""
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set x0 [expr {min($x0, $cx)}]; set x1 [expr {max($x1, $cx)}]
    set y0 [expr {min($y0, $cy)}]; set y1 [expr {max($y1, $cy)}]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set hpwl [expr {$x1 - $x0 + $y1 - $y0}]
  if {$hpwl < 10} {
    continue
  }
  set length [routed_length $net]
  if {$length <= 0} {
    incr unrouted
    continue
  }
  set ratio [expr {$length / $hpwl}]
  lappend ratios $ratio
  if {$ratio > 2.5} {
    lappend over [list [$net getName] $ratio]
  }
  puts $stream [format "%s %s %s %d %.1f %.1f" [$net getName] [$net getSigType] $driver \
    [llength $iterms] $hpwl $length]
}
close $stream
set ratios [lsort -real $ratios]
set count [llength $ratios]
if {$count == 0} {
  utl::error FLW 180 "no routed signal or clock net over 10 um in $::env(CHECK_DB)"
}
proc quantile {sorted q} {
  return [lindex $sorted [expr {int($q * ([llength $sorted] - 1))}]]
}
set stream [open $out_dir/detours.rpt w]
puts $stream [format "nets %d median %.2f p90 %.2f p99 %.2f over_2.5 %d unrouted %d" $count \
  [quantile $ratios 0.5] [quantile $ratios 0.9] [quantile $ratios 0.99] [llength $over] $unrouted]
foreach item [lsort -real -decreasing -index 1 $over] {
  puts $stream [format "over %s %.2f" {*}$item]
}
close $stream
puts [exec head -30 $out_dir/detours.rpt]
if {$unrouted} {
  utl::error FLW 181 "$unrouted signal or clock nets over 10 um have no wire"
}
