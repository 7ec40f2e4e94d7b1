# BUFFER TREES FROM LOGIC MAPPING
#
# abc builds each high-fanout net into a tree of buffers that it has sized
# for its load, but it chooses which sink hangs on which buffer without
# knowing where the sinks will be placed. After global placement each leaf
# buffer then drives sinks spread over the whole area of its tree: on
# place_spread_d20 the 7,690 nets that abc's buffers drive had a median
# fanout of 10 and a median half-perimeter of 23.5 um, and held 242,082 um of
# the placement's 680,648 um of half-perimeter wire.
#
# regroup_buffer_trees keeps every buffer, its size and the tree's shape, and
# deals the sinks out again by location. All buffers of one tree carry the
# same signal, since only non-inverting buffers are followed, so moving a
# sink from one of the tree's nets to another leaves the logic as it is.
# Each net keeps its number of sinks, so that abc's sizing still matches its
# load. The sinks of the tree's buffer-driven nets are split by recursive
# bisection along the wider side of their spread, and the nets are taken in
# the tree's depth-first order, so that the sinks of one subtree stay
# together. Each buffer is then moved to the middle of its loads, the
# deepest first. The root net's own sinks stay where they are, since abc put
# its most critical sinks there.

namespace eval buffer_trees {
  variable moved_sinks 0
  variable moved_buffers 0
}

# An abc buffer: a non-inverting buffer with yosys's numbered instance name.
proc buffer_trees::is_tree_buffer {inst} {
  if {![regexp {^_[0-9]+_$} [$inst getName]]} {
    return 0
  }
  return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_trees::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_trees::iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Splits sinks (lists of {iterm x y}) over the nets in order, each net
# getting as many as its capacity.
proc buffer_trees::bisect {sinks nets capacities result_var} {
  upvar $result_var result
  if {[llength $nets] == 1} {
    lappend result [list [lindex $nets 0] $sinks]
    return
  }
  set half [expr {[llength $nets] / 2}]
  set first 0
  foreach capacity [lrange $capacities 0 [expr {$half - 1}]] {
    incr first $capacity
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  bisect [lrange $sorted 0 [expr {$first - 1}]] [lrange $nets 0 [expr {$half - 1}]] \
    [lrange $capacities 0 [expr {$half - 1}]] result
  bisect [lrange $sorted $first end] [lrange $nets $half end] \
    [lrange $capacities $half end] result
}

proc buffer_trees::regroup_tree {root_net} {
  variable moved_sinks
  variable moved_buffers
  # Depth-first walk from the root over the tree's buffers.
  set order [dict create]
  set level_sinks [dict create]
  set depth [dict create]
  set stack [list [list $root_net 0]]
  set sinks {}
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net level
    set stack [lrange $stack 0 end-1]
    set children {}
    set own 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set child [output_net $inst]
        if {$child ne "NULL"} {
          lappend children $child
          dict set depth $inst [expr {$level + 1}]
        }
      } elseif {$net ne $root_net} {
        lassign [iterm_xy $iterm] x y
        lappend sinks [list $iterm $x $y]
        incr own
      }
    }
    if {$net ne $root_net} {
      # A net with a port on it keeps its sinks.
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      if {$own > 0} {
        dict lappend order $level $net $own
        dict lappend level_sinks $level {*}[lrange $sinks end-[expr {$own - 1}] end]
      }
    }
    foreach child [lreverse $children] {
      lappend stack [list $child [expr {$level + 1}]]
    }
  }
  # Sinks change nets only among the nets of one depth, so that each sink
  # keeps the number of buffers that abc put ahead of it.
  set groups {}
  dict for {level pairs} $order {
    if {[llength $pairs] < 4} {
      continue
    }
    set nets {}
    set capacities {}
    foreach {net capacity} $pairs {
      lappend nets $net
      lappend capacities $capacity
    }
    bisect [dict get $level_sinks $level] $nets $capacities groups
  }
  if {[llength $groups] == 0} {
    return 0
  }
  foreach group $groups {
    lassign $group net members
    foreach member $members {
      set iterm [lindex $member 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved_sinks
      }
    }
  }
  # Buffers move to the middle of their loads, the deepest first.
  foreach {inst level} [lsort -stride 2 -index 1 -integer -decreasing $depth] {
    set net [output_net $inst]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    incr moved_buffers
  }
  return 1
}

# Regroups every tree whose root is driven by anything but one of its
# buffers, and returns {trees sinks buffers}.
proc regroup_buffer_trees {} {
  set buffer_trees::moved_sinks 0
  set buffer_trees::moved_buffers 0
  set block [ord::get_db_block]
  set trees 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set has_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[buffer_trees::is_tree_buffer [$iterm getInst]]} {
        set has_buffer 1
      }
    }
    if {!$has_buffer || ($driver ne "" && [buffer_trees::is_tree_buffer $driver])} {
      continue
    }
    incr trees [buffer_trees::regroup_tree $net]
  }
  return [list $trees $buffer_trees::moved_sinks $buffer_trees::moved_buffers]
}

# BUFFER PILES
# The upper buffers of a large tree have their loads spread over the core,
# so the middles of their loads meet near the core's middle, and the
# regrouping stacks them there: on place_regroup_d20 the densest 6 x 4 um
# tile held 77 of abc's buffers, and the detailed route's last markers lay
# over that pile (runs/pass8.rst). spread_tree_buffers caps the number of
# abc buffers in each tile at a multiple of the mean over the tiles that no
# macro covers (twice the mean, as the global placement stage calls it).
# From a tile over the cap, the buffers whose loads spread widest leave
# first, since a few microns cost them least wire; each goes to the nearest
# tile with room. Returns {densest_before densest_after moved cap}.
proc spread_tree_buffers {{tile_w_um 6.0} {tile_h_um 4.0} {cap_factor 3.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_w [expr {round($tile_w_um * $dbu)}]
  set tile_h [expr {round($tile_h_um * $dbu)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0) / $tile_w}]
  set rows [expr {([$core yMax] - $y0) / $tile_h}]
  # Tiles that a macro covers at their middle take no buffer.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set open [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set cx [expr {$x0 + $i * $tile_w + $tile_w / 2}]
      set cy [expr {$y0 + $j * $tile_h + $tile_h / 2}]
      set free 1
      foreach box $macros {
        if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict set open "$i $j" {}
      }
    }
  }
  # The abc buffers by tile, each with the half-perimeter of its loads.
  set count 0
  foreach inst [$block getInsts] {
    if {![buffer_trees::is_tree_buffer $inst]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set i [expr {min($columns - 1, max(0, ($cx - $x0) / $tile_w))}]
    set j [expr {min($rows - 1, max(0, ($cy - $y0) / $tile_h))}]
    set net [buffer_trees::output_net $inst]
    set spread 0
    if {$net ne "NULL"} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [buffer_trees::iterm_xy $iterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      }
    }
    dict lappend tiles "$i $j" [list $inst $spread]
    incr count
  }
  if {$count == 0} {
    error "spread_tree_buffers: no abc buffer found"
  }
  set cap [expr {max(1, int(ceil($cap_factor * $count / double([dict size $open]))))}]
  set before 0
  dict for {key members} $tiles {
    set before [expr {max($before, [llength $members])}]
  }
  # Full tiles, fullest first; their excess buffers go by decreasing spread.
  set excess {}
  set load [dict create]
  dict for {key members} $tiles {
    dict set load $key [llength $members]
    if {[llength $members] > $cap} {
      set sorted [lsort -integer -index 1 -decreasing $members]
      foreach member [lrange $sorted 0 end-$cap] {
        lappend excess [list [lindex $member 0] $key]
      }
      dict set load $key $cap
    }
  }
  set moved 0
  foreach item $excess {
    lassign $item inst key
    lassign $key i j
    set best ""
    for {set radius 1} {$radius < max($columns, $rows) && $best eq ""} {incr radius} {
      set best_distance {}
      for {set di -$radius} {$di <= $radius} {incr di} {
        for {set dj -$radius} {$dj <= $radius} {incr dj} {
          if {max(abs($di), abs($dj)) != $radius} {
            continue
          }
          set other "[expr {$i + $di}] [expr {$j + $dj}]"
          if {![dict exists $open $other]} {
            continue
          }
          set used [expr {[dict exists $load $other] ? [dict get $load $other] : 0}]
          if {$used >= $cap} {
            continue
          }
          set distance [expr {hypot($di * $tile_w, $dj * $tile_h)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "spread_tree_buffers: no tile with room for [$inst getName]"
    }
    set used [expr {[dict exists $load $best] ? [dict get $load $best] : 0}]
    dict set load $best [expr {$used + 1}]
    lassign $best bi bj
    # Buffers that arrive in one tile are laid out over it in a grid of
    # slots, so that the legalizer does not stack them again.
    set slot_x [expr {$used % 4}]
    set slot_y [expr {($used / 4) % 4}]
    set master [$inst getMaster]
    set x [expr {$x0 + $bi * $tile_w + ($slot_x * 2 + 1) * $tile_w / 8 - [$master getWidth] / 2}]
    set y [expr {$y0 + $bj * $tile_h + ($slot_y * 2 + 1) * $tile_h / 8 - [$master getHeight] / 2}]
    $inst setLocation $x $y
    incr moved
  }
  set after 0
  dict for {key used} $load {
    set after [expr {max($after, $used)}]
  }
  return [list $before $after $moved $cap]
}
