source [file join [file dirname [info script]] common.tcl]

load_stage place
suppress_message STA 1212
# Setup binds at the slow end-of-life corner and hold at the fast one. Both carry the same
# end-of-life derates, which bound the fresh corners.
read_kit_libs {SS_eol FF_eol}
set_kit_rc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_cmd_units -time ps -capacitance fF

# M1 holds the cells' pins. Only nets that drive no clock pin directly take the clock
# layers, so the tree's leaf nets may use the lower ones.
set_routing_layers -signal M2-M7 -clock M5-M7
set_flow_dont_use

read_constraints $root_dir/constraints/func.sdc

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own and clocks them well before
# the flip-flops. They come off the clock net here and are hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {[$net getName] ne "core_clk"} {
    utl::error FLW 80 "[$inst getName] is clocked from [$net getName], not core_clk"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
utl::info FLW 81 "[llength $macro_clock_pins] SRAM clock pins taken off core_clk"

# CLOCK TREES
# SLVT is kept for timing repair, so the tree is built in LVT. The dummy loads are left
# out because the tree builder picks inverters that the kit's LEF does not have.
set_dont_use *_ASAP7_75t_SL
# CLOCK GATES
# ICGx1 cannot drive a gated tree's first buffers within the clock slew limit.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 85 "$gates clock gates resized to [$gate_master getName]"
source $flow_dir/clock_gate_clone.tcl
clone_clock_gates 40.0 8

# CLOCK PORT BUFFERS
# The outside driver reaches only a buffer beside each clock pin, which drives the trunk.
set port_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach port {core_clk reg_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_master clkbuf_port_$port]
  set trunk [odb::dbNet_create $block ${port}_trunk]
  $trunk setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 1 * $dbu}] [expr {[$box yMin]}]
  $buffer setPlacementStatus PLACED
}
detailed_placement -max_displacement {100 20}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 30 -dont_use_dummy_load
unset_dont_use *_ASAP7_75t_SL

# Port budgets count from the mean clock arrival once the clocks propagate.
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
# The tree builder leaves leaf nets whose far sinks exceed the clock slew limit.
source $flow_dir/clock_split.tcl
set ::clock_repeat_count 0
repair_clock_slew 40 6
repeat_long_clock_wires 50.0
repair_clock_slew 40 3

# SRAM LEAF BUFFERS
# Each SRAM clock pin gets a leaf buffer of its own beside it. Its feed starts at the pin of
# the core_clk tree whose arrival, plus the delay of the feed, comes nearest the median
# flip-flop arrival, and it is repeated every 60 um to keep the clock slew limit.
set segment_length 60.0
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc um_point {point} {
  global dbu
  return [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flip-flop arrivals give the target.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > 0} {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 84 [format "median flip-flop clock arrival %.1f ps over %d flip-flops" $target [llength $arrivals]]

# Tap candidates: the inputs of the core_clk register tree's buffers.
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk*regs* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  lappend taps [list [$input getNet] {*}[um_point [$inst getLocation]] $arrival]
}
if {![llength $taps]} {
  utl::error FLW 82 "no core_clk register tree buffers found"
}

# A feed of n segments costs a buffer delay and a wire delay per segment, and one more
# buffer beside the pin. The figures are those of the kit's BUFx12 on M5 at the slow corner.
proc feed_delay {distance} {
  global segment_length
  set segments [expr {max(1, int(ceil($distance / $segment_length)))}]
  set length [expr {$distance / $segments}]
  return [expr {$segments * (48.0 + 0.004 * $length * $length) + 48.0}]
}

set index 0
foreach iterm $macro_clock_pins {
  lassign [um_point [pin_center $iterm]] pin_x pin_y
  set best ""
  set best_error 0
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set error [expr {abs($arrival + [feed_delay $distance] - $target) + 0.05 * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  lassign $best net tap_x tap_y arrival
  set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
  set segments [expr {max(1, int(ceil($distance / $segment_length)))}]

  # Buffers along an L from the tap to the pin, the last one beside the pin.
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x * $dbu > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set end_x [expr {[$macro_box xMax] / double($dbu) + 1.0}]
  } else {
    set end_x [expr {[$macro_box xMin] / double($dbu) - 1.0 - [$leaf_master getWidth] / double($dbu)}]
  }
  set driver_net $net
  for {set step 0} {$step <= $segments} {incr step} {
    set fraction [expr {double($step) / $segments}]
    set along [expr {$fraction * $distance}]
    set run_x [expr {abs($end_x - $tap_x)}]
    if {$along <= $run_x} {
      set x [expr {$tap_x + ($end_x > $tap_x ? 1 : -1) * $along}]
      set y $tap_y
    } else {
      set x $end_x
      set y [expr {$tap_y + ($pin_y > $tap_y ? 1 : -1) * ($along - $run_x)}]
    }
    if {$step == $segments} {
      set master $leaf_master
      set x $end_x
      set y $pin_y
    } elseif {$step == 0} {
      set master $feed_master
    } else {
      set master $repeater_master
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sram_${index}_$step]
    set output [odb::dbNet_create $block clknet_sram_${index}_$step]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set driver_net $output
  }
  $iterm connect $driver_net
  utl::info FLW 83 [format "%s fed from %s (%.1f ps) over %.1f um in %d segments" \
    [[$iterm getInst] getName] [$net getName] $arrival $distance $segments]
  incr index
}
detailed_placement -max_displacement {200 40}

# LATENCY BALANCING
source $flow_dir/clock_balance.tcl
balance_clock_latency 0.9 10 22 5

# SCAN CHAINS
source $flow_dir/scan_reorder.tcl
reorder_scan_chains 8
detailed_placement -max_displacement {100 20}

# The timer is told of every netlist edit above, which costs it the constraints' clocks, so
# timing repair runs in a session of its own on the written tree.
write_db $stage_dir/tree.odb
