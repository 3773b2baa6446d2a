# Spoils a copy of the ECO stage's good database for its limits: the worst setup path at SS_eol
# and the clock net of the worst hold endpoint at FF_eol are listed for heavy wires, one net on
# that path loses its wires, and one clock-tree cell takes its threshold twin.
source flow/common.tcl
set good $::env(ECO_GOOD)
suppress_message STA 1212
read_kit_libs {SS_eol FF_eol}
read_kit_lefs
read_db $good/dme.odb
foreach corner {SS_eol FF_eol} {
  read_spef -corner $corner $good/dme.spef
}
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
set block [ord::get_db_block]

# The path ends come one for each path group; the worst is taken.
proc worst_end {delay corner} {
  set ends [find_timing_paths -path_delay $delay -corner $corner]
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set heavy {}
set setup_end [worst_end max SS_eol]
foreach pin [[$setup_end path] pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![sta::is_clock $pin]} {
    lappend heavy [[$iterm getNet] getName]
  }
}
set heavy [lsort -unique $heavy]
set unrouted ""
foreach name $heavy {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set unrouted $net
    break
  }
}
if {$unrouted eq ""} {
  error "no routed net on the worst setup path: $heavy"
}
odb::dbWire_destroy [$unrouted getWire]

set hold_end [worst_end min FF_eol]
foreach pin [get_pins -of_objects [[$hold_end pin] instance]] {
  if {[get_property $pin is_register_clock]} {
    lappend heavy [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
}

set stream [open $good/clock_tree.txt r]
set swapped ""
while {$swapped eq "" && [gets $stream line] >= 0} {
  if {[lindex $line 0] ne "cell" || ![string match *_ASAP7_75t_L [lindex $line 2]]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} [lindex $line 2] _SL]]
  if {$twin ne "NULL"} {
    set inst [sta::sta_to_db_inst [get_cells [lindex $line 1]]]
    # The ECO stage saves its database with the tree still dont-touch.
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    set swapped [$inst getName]
  }
}
close $stream
if {$swapped eq ""} {
  error "no clock-tree cell with a threshold twin in $good/clock_tree.txt"
}

set stream [open $stage_dir/heavy_nets.txt w]
puts $stream [join $heavy \n]
close $stream
puts "heavy nets [llength $heavy], unrouted [$unrouted getName], clock cell on its twin $swapped"
write_db $stage_dir/dme.odb
