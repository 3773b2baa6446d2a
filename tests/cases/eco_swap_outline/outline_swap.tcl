# Writes a swap list whose one entry changes a cell's outline: a BUFx2 of the routed
# database becomes a BUFx4, which is wider. The ECO stage must refuse it.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set found ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    set found $inst
    break
  }
}
if {$found eq ""} {
  error "no BUFx2_ASAP7_75t_L on [set ::env(ECO_DB)]"
}
set stream [open $::env(ECO_SWAPS) w]
puts $stream [list [$found getName] BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L]
close $stream
