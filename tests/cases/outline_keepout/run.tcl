# The ECO stage's keep-out strips for router markers against the die's outline
# (flow/outline_keepout.tcl), on a block of the project's L outline without cells.
# CASE=against: markers at the notch's west and south edges get strips on their layer and the
# layers beside it, inside the die; a marker between two nets and one against an obstruction
# inside the die get none. CASE=pin: no strip is drawn over a pin, on any layer (FLW-0275).
# CASE=bad: an unparsed marker line stops the round (FLW-0274).
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. flow outline_keepout.tcl]
# The flow's home as flow/stage.py takes it.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $here/block.v
link_design keepout_case
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 323.244 0 323.244 107.730 161.622 107.730 161.622 215.460 0 215.460} \
  -core_area {2.16 2.16 321.084 2.16 321.084 105.57 159.462 105.57 159.462 213.3 2.16 213.3}
source $platform/openRoad/make_tracks.tcl
place_pin -pin_name notch_pin -layer M4 -location {161.502 160.012} -pin_size {0.240 0.024}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc expect {what got want} {
  if {$got ne $want} {
    puts "FAIL $what: got {$got}, want {$want}"
    exit 1
  }
  puts "ok $what"
}

set case $::env(CASE)
set markers [read_router_markers $here/$case.rpt $dbu]
set strips [outline_keepout_strips $block $markers]
if {$case eq "against"} {
  expect "markers read" [llength $markers] 4
  expect "strips" $strips [list \
    {M3 161322 115704 161622 121728 net48318} \
    {M4 161322 115704 161622 121728 net48318} \
    {M5 161322 115704 161622 121728 net48318} \
    {M5 197000 107430 203024 107730 south_net} \
    {M6 197000 107430 203024 107730 south_net} \
    {M7 197000 107430 203024 107730 south_net}]
  set before [llength [$block getObstructions]]
  set drawn [draw_outline_keepouts $block $strips]
  expect "obstructions drawn" [expr {[llength [$block getObstructions]] - $before}] 6
  foreach obstruction $drawn {
    odb::dbObstruction_destroy $obstruction
  }
  expect "obstructions removed" [llength [$block getObstructions]] $before
} elseif {$case eq "pin"} {
  expect "strips" [llength $strips] 3
  set drawn [draw_outline_keepouts $block $strips]
  expect "strips drawn over the M4 pin" [llength $drawn] 0
}
puts "CASE $case PASS"
