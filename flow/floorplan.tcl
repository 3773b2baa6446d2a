source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_kit_libs SS
read_verilog $build_dir/synth/$top.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# AREA
# Every flip-flop but the reset synchronizers' becomes its scan twin, so the logic
# area counts the twin from the start.
set logic_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $name -> size]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_L]
  }
  set logic_area [expr {$logic_area + [master_area $master]}]
}
# OUTLINE
# The outline was fixed at RTL freeze (specification, section Outline): 50% utilization over
# the L from the frozen netlist's cell area, scan twins counted, and the macros. The die is a
# 1.5:1 box without its north-east quarter, and the core is the die shrunk by eight rows, so
# the notch edges keep the same margin.
set die_width 323.244
set die_height 215.460
set row_height 0.27
set site_width 0.054
set margin [expr {8 * $row_height}]

proc l_area {width height margin} {
  return [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4.0}]
}

puts [format "floorplan: logic %.0f um2 (scan twins counted), macros %.0f um2, %.1f%% of the L-shaped core" \
  $logic_area $macro_area [expr {100 * ($logic_area + $macro_area) / [l_area $die_width $die_height $margin]}]]

# MACRO SIZES
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [macro_size fakeram_256x128] ref_width ref_height
lassign [macro_size fakeram_256x64] ring_width ring_height
lassign [macro_size fakeram7_256x32] bucket_width bucket_height
if {$die_height / 2.0 - 2 * $margin < $ref_height + 14.0} {
  utl::error FLW 18 "the south-east arm cannot hold a reference bank with 14 um below it"
}
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_west $margin
set core_south $margin
set core_east [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]
set arm_east [expr {$notch_x - $margin}]
set arm_north [expr {$notch_y - $margin}]
set core_polygon [list $core_west $core_south $core_east $core_south $core_east $arm_north \
  $arm_east $arm_north $arm_east $core_north $core_west $core_north]

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

# NOTCH
# Rows and the power grid follow the polygon, but global placement and the router work
# on the bounding box. A hard placement blockage and an obstruction on every routing
# layer therefore fill the notch.
proc dbu_box {x0 y0 x1 y1} {
  return [list [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
}
set notch_box [dbu_box $arm_east $arm_north $die_width $die_height]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[dbu_box $notch_x $notch_y $die_width $die_height]
  }
}

set core_l_area [l_area $die_width $die_height $margin]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, core %.0f um2 over the L" \
  $die_width $die_height $notch_x $notch_y $core_l_area]

# Macros are found by the wrapper instance that holds them, such as u_ref_bank[3].
proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first "$wrapper." $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "macro query $wrapper matched [llength $found] instances"
  }
  return [lindex $found 0]
}

# Macro pins sit on M4 at one vertical edge, so origins go on the M4 pitch in y.
proc put_macro {wrapper x y orientation} {
  set inst [find_macro $wrapper]
  set x [snap_up $x $::site_width]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $inst
}

proc east_edge {inst} {
  return [um [[$inst getBBox] xMax]]
}

# A face-to-face pair: the west macro is mirrored so that both pin edges face the channel.
# Returns the east edge of the pair as placed.
proc put_pair {west east x y width channel} {
  set inst [put_macro $west $x $y MY]
  set inst [put_macro $east [expr {[east_edge $inst] + $channel}] $y R0]
  return [east_edge $inst]
}

# MACRO REGIONS
# Rows under a macro and its halo are cut. The face-to-face channels stay open to cells,
# since each bank's read data is registered beside it.
set halo 2.16
set ref_channel 16.2
set bucket_channel 12.96
set ring_gap 21.6
set ref_pair_width [expr {2 * $ref_width + $ref_channel}]
set bucket_pair_width [expr {2 * $bucket_width + $bucket_channel}]
set bucket_group_width [expr {2 * $bucket_pair_width}]

# North-west arm: reference banks 0 to 3 against the north edge, the ring against their
# backs with its pins facing the loader and the input stream on the notch edge.
set north_row_y [expr {$core_north - $ref_height}]
set x $core_west
foreach pair {{0 1} {2 3}} {
  lassign $pair west east
  set x [put_pair u_ref_bank\[$west\] u_ref_bank\[$east\] $x $north_row_y $ref_width $ref_channel]
}
set ring_x [expr {$arm_east - $ring_gap - $ring_width}]
if {$ring_x - $x < 14.0} {
  set ring_x $x
}
# The stacked banks keep both halos between them: abutted, the router left a pin of the
# upper bank closer to the lower one than M4 spacing allows.
set ring_stack_gap [expr {2 * $halo}]
put_macro u_ring_bank\[0\] $ring_x [expr {$core_north - $ring_height}] MY
put_macro u_ring_bank\[1\] $ring_x [expr {$core_north - 2 * $ring_height - $ring_stack_gap}] MY

# South-east arm: reference banks 4 to 7 against the east edge, top flush with the notch.
set east_row_y [expr {$arm_north - $ref_height}]
set x [expr {$core_east - 2 * $ref_pair_width - 0.1}]
set south_east_x $x
foreach pair {{4 5} {6 7}} {
  lassign $pair west east
  set x [put_pair u_ref_bank\[$west\] u_ref_bank\[$east\] $x $east_row_y $ref_width $ref_channel]
}

# South-west corner: two groups of two bucket pairs under the arm boundary, with logic
# between the groups to spread their power, the second group nearer the elbow.
set bucket_y [expr {$arm_north - $bucket_height}]
set bucket_group_gap 21.6
set x $core_west
foreach group {{0 1 2 3} {4 5 6 7}} {
  foreach {west east} $group {
    set x [put_pair u_bucket_bank\[$west\] u_bucket_bank\[$east\] $x $bucket_y $bucket_width $bucket_channel]
  }
  set x [expr {$x + $bucket_group_gap}]
}

# Output FIFO on the south edge, pins toward the encoder at the elbow.
set fifo_x [expr {$core_west + $bucket_group_width + $bucket_group_gap / 2.0 - $ring_width / 2.0}]
put_macro u_out_fifo_ram $fifo_x $core_south MY

# MACRO RULES
# Only R0 and MY keep the M4 pins on a vertical edge. Each macro lies inside the core,
# apart from the others, and flush with a core edge or at least 14 um from it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 19} {
  utl::error FLW 11 "expected 19 macros, found [llength $macros]"
}

proc edge_gaps {box} {
  global core_west core_south core_east core_north arm_east arm_north
  lassign $box x0 y0 x1 y1
  set gaps [list [expr {$x0 - $core_west}] [expr {$y0 - $core_south}]]
  if {$y0 < $arm_north} {
    lappend gaps [expr {$core_east - $x1}]
  }
  if {$x0 < $arm_east} {
    lappend gaps [expr {$core_north - $y1}]
  }
  if {$y1 > $arm_north && $x1 <= $arm_east + 1e-3} {
    lappend gaps [expr {$arm_east - $x1}]
  }
  if {$x1 > $arm_east && $y1 <= $arm_north + 1e-3} {
    lappend gaps [expr {$arm_north - $y1}]
  }
  return $gaps
}

set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    utl::error FLW 12 "$name has orientation $orientation"
  }
  set bbox [$inst getBBox]
  set box [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  lassign $box x0 y0 x1 y1
  if {$x1 > $arm_east + 1e-3 && $y1 > $arm_north + 1e-3} {
    utl::error FLW 13 "$name reaches into the notch"
  }
  foreach gap [edge_gaps $box] {
    if {$gap < -1e-3 || ($gap > 0.3 && $gap < 14.0)} {
      utl::error FLW 14 [format "%s lies %.2f um from a core edge" $name $gap]
    }
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-3 && $ox0 < $x1 - 1e-3 && $y0 < $oy1 - 1e-3 && $oy0 < $y1 - 1e-3} {
      utl::error FLW 15 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name {*}$box]
  puts [format "macro %-32s %-3s %9.3f %9.3f" $name $orientation $x0 $y0]
}

# PINS
# Pins go on the tracks of the layer that leaves their edge: M4 on vertical edges, M5 on
# the south edge. Each interface is spread evenly over its stretch of edge, and each pin lies
# inside the die with one side on the edge. They are FIRM, so no later step moves them.
proc bus_ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names layer edge fixed inward from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch < 0.192} {
    utl::error FLW 16 "[llength $names] pins do not fit between $from and $to um"
  }
  set position [expr {$from + $pitch / 2.0}]
  set depth 0.24
  set centre [expr {$fixed + $inward * $depth / 2.0}]
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list $centre $track] -pin_size [list $depth 0.024] -placed_status
    } else {
      place_pin -pin_name $name -layer $layer -location [list $track $centre] -pin_size [list 0.024 $depth] -placed_status
    }
    foreach bpin [[$::block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
    set position [expr {$position + $pitch}]
  }
}

set west_pins {}
foreach pattern {scan_out* scan_in* scan_en test_mode reg_rdata* reg_ack reg_wdata* reg_addr* reg_we reg_req
                 reg_rst_n reg_clk core_rst_n core_clk} {
  set west_pins [concat $west_pins [bus_ports $pattern]]
}
set west_top [expr {$bucket_y - 4.0}]
spread_pins $west_pins M4 vertical 0 1 [expr {$west_top - 0.5 * [llength $west_pins]}] $west_top

set output_pins [bus_ports m_axis_*]
set fifo_centre [expr {$fifo_x + $ring_width / 2.0}]
set half_span [expr {0.25 * [llength $output_pins]}]
spread_pins $output_pins M5 horizontal 0 1 [expr {$fifo_centre - $half_span}] [expr {$fifo_centre + $half_span}]

set input_pins [bus_ports s_axis_*]
set ring_centre [expr {$core_north - $ring_height}]
set half_span [expr {0.25 * [llength $input_pins]}]
spread_pins $input_pins M4 vertical $notch_x -1 [expr {$ring_centre - $half_span}] [expr {$ring_centre + $half_span}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 17 "ports without a pin: $unplaced"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# REPORT
set stream [open $stage_dir/floorplan.rpt w]
puts $stream [format "die_width_um %.3f" $die_width]
puts $stream [format "die_height_um %.3f" $die_height]
puts $stream [format "notch_width_um %.3f" [expr {$die_width - $notch_x}]]
puts $stream [format "notch_height_um %.3f" [expr {$die_height - $notch_y}]]
puts $stream [format "core_area_um2 %.1f" $core_l_area]
puts $stream [format "logic_area_um2 %.1f" $logic_area]
puts $stream [format "macro_area_um2 %.1f" $macro_area]
puts $stream [format "target_utilization_pct %.1f" [expr {100 * ($logic_area + $macro_area) / $core_l_area}]]
foreach box $boxes {
  puts $stream [format "macro %s %.3f %.3f %.3f %.3f" {*}$box]
}
close $stream

save_stage
