# Keep-out strips for router markers against the die's outline, used by the ECO stage
# (flow/eco.tcl) around its detailed route.
#
# The notch is one obstruction on every layer. The router takes an obstruction as wide metal,
# and the kit's spacing table keeps wide metal 72 nm from any other M4 shape. In run
# drt-fourth-pass a net ran in the last M5 track beside the notch's west edge and ended on a via
# whose M4 enclosure came 67 nm from that edge (net48318, Metal Spacing on M4, 2 markers). Round
# 1 of run eco-fourth-pass routed the net afresh and drew the same. The router keeps to its
# global routing guides, which give it no other track there.
#
# For each marker of the round before that lies against an edge of the outline polygon, the
# round draws an obstruction on the marker's layer and the routing layers directly above and
# below it (within the signal layers): a strip inside the die along that edge, depth_um deep,
# reaching margin_um beyond the marker each way along the edge. The router then keeps the net
# clear of the edge. The strips are removed after the detailed route; the router's marker report
# is written with them in place, so a shape too near a strip is a marker too. A strip over a pin
# shape on any layer is not drawn, and the round says so.

# Markers from a router report: a list of {layer xmin ymin xmax ymax sources} in dbu.
proc read_router_markers {path dbu} {
  set markers {}
  set sources {}
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> words]} {
      set sources $words
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $sources]
      set sources {}
    } elseif {[regexp {bbox} $line]} {
      utl::error FLW 274 "outline keep-out: unparsed marker line in $path: $line"
    }
  }
  close $stream
  return $markers
}

# The edges of the die polygon, each {x0 y0 x1 y1} with x0 <= x1 and y0 <= y1.
proc outline_edges {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    if {[$a getX] == [$b getX] && [$a getY] == [$b getY]} {
      continue
    }
    lappend edges [list [expr {min([$a getX], [$b getX])}] [expr {min([$a getY], [$b getY])}] \
      [expr {max([$a getX], [$b getX])}] [expr {max([$a getY], [$b getY])}]]
  }
  return $edges
}

# Point in the die polygon (even-odd rule on its vertical edges).
proc inside_outline {edges x y} {
  set inside 0
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $x0 > $x && $y0 <= $y && $y < $y1} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# The strips for the markers, each {layer xmin ymin xmax ymax net}, in dbu. A marker is against
# the outline when it names an obstruction among its sources and one of its sides lies within
# touch_um of an outline edge that it faces along.
proc outline_keepout_strips {block markers {depth_um 0.3} {margin_um 3.0} {touch_um 0.01}} {
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {round($depth_um * $dbu)}]
  set margin [expr {round($margin_um * $dbu)}]
  set touch [expr {round($touch_um * $dbu)}]
  set edges [outline_edges $block]
  set signal_layers {M2 M3 M4 M5 M6 M7}
  set strips {}
  foreach marker $markers {
    lassign $marker layer mx0 my0 mx1 my1 sources
    if {[string first obstruction $sources] < 0} {
      continue
    }
    set net ""
    regexp {net:(\S+)} $sources -> net
    set index [lsearch $signal_layers $layer]
    if {$index < 0} {
      continue
    }
    set layers [lrange $signal_layers [expr {max(0, $index - 1)}] [expr {$index + 1}]]
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1
      set box {}
      if {$ex0 == $ex1 && $my1 >= $ey0 && $my0 <= $ey1
          && (abs($mx1 - $ex0) <= $touch || abs($mx0 - $ex0) <= $touch)} {
        set y0 [expr {max($ey0, $my0 - $margin)}]
        set y1 [expr {min($ey1, $my1 + $margin)}]
        set middle [expr {($y0 + $y1) / 2}]
        if {[inside_outline $edges [expr {$ex0 - 1}] $middle]} {
          set box [list [expr {$ex0 - $depth}] $y0 $ex0 $y1]
        } else {
          set box [list $ex0 $y0 [expr {$ex0 + $depth}] $y1]
        }
      } elseif {$ey0 == $ey1 && $mx1 >= $ex0 && $mx0 <= $ex1
                && (abs($my1 - $ey0) <= $touch || abs($my0 - $ey0) <= $touch)} {
        set x0 [expr {max($ex0, $mx0 - $margin)}]
        set x1 [expr {min($ex1, $mx1 + $margin)}]
        set middle [expr {($x0 + $x1) / 2}]
        if {[inside_outline $edges $middle [expr {$ey0 - 1}]]} {
          set box [list $x0 [expr {$ey0 - $depth}] $x1 $ey0]
        } else {
          set box [list $x0 $ey0 $x1 [expr {$ey0 + $depth}]]
        }
      }
      if {$box eq ""} {
        continue
      }
      foreach name $layers {
        set strip [list $name {*}$box $net]
        if {$strip ni $strips} {
          lappend strips $strip
        }
      }
    }
  }
  return $strips
}

# Draws the strips that cover no pin shape on any layer, since a strip beside a pin's layer would
# bar the vias onto it; returns the obstructions drawn.
proc draw_outline_keepouts {block strips} {
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set drawn {}
  foreach strip $strips {
    lassign $strip name x0 y0 x1 y1 net
    set covered ""
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] < $x1 && [$box xMax] > $x0
              && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set covered [$bterm getName]
          }
        }
      }
    }
    set where [format "%s (%.3f, %.3f) to (%.3f, %.3f) um" $name [expr {double($x0) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    if {$covered ne ""} {
      utl::warn FLW 275 "outline keep-out for $net not drawn on $where: it would cover pin $covered"
      continue
    }
    utl::info FLW 273 "outline keep-out for $net on $where"
    lappend drawn [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
  }
  return $drawn
}
