# SCAN CHAINS BY CLOCK LEAF
# Neighbours in a chain that hang on one leaf net share their whole clock path, so the
# derates cancel on the shift path between them and it needs no hold buffers. The chains
# are cut again from the flip-flops ordered by leaf net, the leaf nets by location.

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

proc reorder_clean_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc reorder_synchronizer_first {inst} {
  return [regexp {sync[^.]*\.first} [reorder_clean_name $inst]]
}

# Serpentine order of {x y item} entries over horizontal bands.
proc reorder_serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  # lsort is stable, so the rows keep the order within them.
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

proc scan_successor {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set found [scan_successor [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A chain starts behind its port buffer, which placement inserts before the chains are re-cut.
proc reorder_head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc reorder_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set band [expr {round(20.0 * [$block getDbUnitsPerMicron])}]

  # Each chain's flip-flops, from scan_in through SI and QN. Port and repair buffers may
  # stand between a link's driver and its scan input.
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set next [scan_successor $net]] ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if {[llength $flops] < 2} {
      utl::error FLW 114 "scan chain $chain has [llength $flops] flip-flops"
    }
    lappend chains $flops
  }

  # The reg_clk chain keeps its own flip-flops; the core_clk chains share theirs out again.
  set groups [list [lindex $chains 0] [concat {*}[lrange $chains 1 end]]]
  set ordered_groups {}
  foreach flops $groups {
    set leaves [dict create]
    foreach inst $flops {
      lassign [$inst getLocation] x y
      dict lappend leaves [clock_leaf $inst] [list $x $y $inst]
    }
    set leaf_entries {}
    dict for {leaf members} $leaves {
      set count [llength $members]
      set x [expr {[::tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / $count}]
      set y [expr {[::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / $count}]
      lappend leaf_entries [list $x $y [reorder_serpentine $members $band]]
    }
    lappend ordered_groups [concat {*}[reorder_serpentine $leaf_entries $band]]
  }
  set new_chains [list [lindex $ordered_groups 0]]
  set core_flops [lindex $ordered_groups 1]
  set core_count [llength $core_flops]
  set start 0
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    set end [expr {($core_count * $chain) / ($chain_count - 1)}]
    lappend new_chains [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
  }

  # STITCHING
  set moved 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $new_chains $chain]
    if {[reorder_synchronizer_first [lindex $flops end]]} {
      set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    }
    if {[reorder_synchronizer_first [lindex $flops end]]} {
      utl::error FLW 110 "scan chain $chain ends on a synchronizer's first stage"
    }
    set old_last [lindex [lindex $chains $chain] end]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      utl::error FLW 111 "scan_out_buffer_$chain missing"
    }

    set net [reorder_head_net $block $chain]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $net} {
        $scan_input disconnect
        $scan_input connect $net
        incr moved
      }
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[reorder_clean_name $inst]"]
        $output connect $net
      }
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect [[[lindex $flops end] findITerm QN] getNet]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    lset new_chains $chain $flops
  }

  # Links and buffers that now drive nothing belonged to the old chains.
  set removed 1
  while {$removed} {
    set removed 0
    foreach net [$block getNets] {
      if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
        continue
      }
      set driver [[lindex $iterms 0] getInst]
      if {[string match scan_link_* [$net getName]]} {
        [lindex $iterms 0] disconnect
        odb::dbNet_destroy $net
        incr removed
      } elseif {[string match BUF* [[$driver getMaster] getName]]} {
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }

  set report [open $::stage_dir/scan_chains.rpt w]
  puts $report [format "%-6s %-9s %6s %8s  %s" chain clock length leaves "first / last"]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $new_chains $chain]
    set leaves [llength [lsort -unique [lmap inst $flops {clock_leaf $inst}]]]
    puts $report [format "%-6d %-9s %6d %8d  %s / %s" $chain [expr {$chain == 0 ? "reg_clk" : "core_clk"}] \
      [llength $flops] $leaves [reorder_clean_name [lindex $flops 0]] [reorder_clean_name [lindex $flops end]]]
  }
  close $report
  utl::info FLW 112 "$moved scan inputs reconnected"

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      utl::error FLW 113 "[reorder_clean_name $inst] has an open scan input"
    }
  }
}
