source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set case $::env(CLOCK_WIRE_CASE)
set case_dir [file dirname [file normalize [info script]]]
read_kit_lefs
read_kit_libs SS
read_verilog $case_dir/tree.v
link_design tree
initialize_floorplan -die_area {0 0 80 40} -core_area {0 0 80 40} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT
proc place {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
place root 2.0 10.8
place left 20.0 5.4
place right 20.0 16.2
place gate 20.0 27.0
place first 40.0 2.7
place second 40.0 8.1
place third 40.0 16.2
place fourth 40.0 27.0
place_pin -pin_name clk -layer M5 -location {0.5 11.0} -pin_size {0.2 0.2}

# A clock net that also feeds a buffer's input besides its flip-flops.
if {$case eq "mixed"} {
  set spare [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare]
  place spare 40.0 5.4
  [$spare findITerm A] connect [$block findNet clk_left]
}

# WIRES
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc climb {encoder from to} {
  for {set level $from} {$level < $to} {incr level} {
    $encoder addTechVia [$::tech findVia VIA$level[expr {$level + 1}]]
  }
}

proc descend {encoder from to} {
  for {set level $from} {$level > $to} {incr level -1} {
    $encoder addTechVia [$::tech findVia VIA[expr {$level - 1}]$level]
  }
}

# From the driver up a via stack with a 0.4 um jog on M2, across on the given layer and along
# on the one above it, and down a via stack onto each load pin.
proc route {net_name driver loads layer} {
  set net [$::block findNet $net_name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  lassign $driver x0 y0
  set jog [expr {round(0.4 * $::dbu)}]
  set low [string range $layer 1 end]
  set high [expr {$low + 1}]
  foreach load $loads {
    lassign [centre $load] x1 y1
    $encoder newPath [$::tech findLayer M1] ROUTED
    $encoder addPoint $x0 $y0
    climb $encoder 1 2
    $encoder addPoint [expr {$x0 + $jog}] $y0
    climb $encoder 2 $low
    $encoder addPoint $x1 $y0
    climb $encoder $low $high
    $encoder addPoint $x1 $y1
    descend $encoder $high 1
  }
  $encoder end
}

proc guide {net_name layer x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set layer [$::tech findLayer $layer]
  odb::dbGuide_create [$::block findNet $net_name] $layer $layer $box 0
}

proc pin {name} {
  lassign [split $name /] inst term
  return [[$::block findInst $inst] findITerm $term]
}

set port [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$port getBoxes] 0]
route clk [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] [list [pin root/A]] M5
route clk_trunk [centre [pin root/Y]] [list [pin left/A] [pin right/A] [pin gate/CLK]] \
  [expr {$case eq "trunk_low" ? "M3" : "M5"}]
route clk_left [centre [pin left/Y]] [concat [list [pin first/CLK] [pin second/CLK]] \
  [expr {$case eq "mixed" ? [list [pin spare/A]] : {}}]] M2

# The right leaf has only global-routing guides, as a net that detailed routing left out.
guide clk_right M2 20.0 16.0 40.6 16.6
guide clk_right M3 40.0 16.0 40.6 16.6

if {$case ne "unread"} {
  route clk_gated [centre [pin gate/GCLK]] [list [pin fourth/CLK]] M2
}

write_db $::env(STAGE_DIR)/$case.odb
