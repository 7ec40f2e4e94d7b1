# CLOCK TRIM
# The tree builder balances gated and free branches by buffer levels, so the
# registers behind a clock gate and some leaf clusters arrive early. Each such
# group is delayed at its root (the gate's clock pin, or the leaf buffer's
# input) by delay buffers until its mean arrival at the setup corner lies
# within half a buffer of the target. This narrows the skew and clocks the
# gates later, which the gates' enable paths need.
#
# A group is delayed only as far as the paths that its registers launch can
# afford, less a margin for the routed wires. On route_d20 the trim delayed
# refresh_issue_reg, whose paths into the window were the worst of the
# routed block, by 35 to 42 ps.

# Returns {root pin -> list of sink pins}, where the root is the nearest
# clock gate above a sink, else the sink's leaf driver.
proc clock_groups {} {
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [$iterm getNet]
    set root ""
    set first ""
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set input [$cell findITerm A]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set root [$cell findITerm CLK]
        break
      }
      if {$input eq "NULL"} {
        break
      }
      if {$first eq ""} {
        set first $input
      }
      set net [$input getNet]
    }
    if {$root eq ""} {
      set root $first
    }
    if {$root eq ""} {
      continue
    }
    dict lappend groups [[$root getInst] getName]/[[$root getMTerm] getName] [get_full_name $pin]
  }
  return $groups
}

# Worst setup slack of the paths launched by the group's registers.
proc launch_slack {pins} {
  set worst ""
  foreach name $pins {
    set cell [get_cells -of_objects [get_pins $name]]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc group_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Puts one delay buffer ahead of the named instance pin, at the pin's cell.
proc insert_clock_delay {pin_name cell} {
  global clock_trim_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  set load [$inst findITerm $term_name]
  set net [$load getNet]
  incr clock_trim_count
  set buffer [odb::dbInst_create $block $master clock_trim_$clock_trim_count]
  set delayed [odb::dbNet_create $block clock_trim_$clock_trim_count]
  $delayed setSigType CLOCK
  $load disconnect
  $load connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

set clock_trim_count 0

# The target is the given quantile of the group arrivals, weighted by sinks,
# before any trim. Each pass puts ahead of every early group as many
# buffers as its distance from the target calls for, then measures again.
proc trim_clock_tree {cell step_ps passes quantile launch_margin_ps} {
  set inserted 0
  set target ""
  set allowed {}
  set limited 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set means {}
    set total 0
    dict for {root pins} [clock_groups] {
      lappend means [list [group_arrival $pins] [llength $pins] $root]
      incr total [llength $pins]
      if {$pass == 0} {
        set slack [launch_slack $pins]
        if {$slack eq ""} {
          set budget $passes
        } else {
          set budget [expr {max(0, int(floor(($slack - $launch_margin_ps) / $step_ps)))}]
        }
        dict set allowed $root $budget
      }
    }
    set means [lsort -real -index 0 $means]
    if {$target eq ""} {
      set count 0
      foreach entry $means {
        incr count [lindex $entry 1]
        if {$count >= $quantile * $total} {
          set target [lindex $entry 0]
          break
        }
      }
    }
    set moved 0
    foreach entry $means {
      lassign $entry mean size root
      set buffers [expr {int(($target - $mean) / $step_ps + 0.5)}]
      if {![dict exists $allowed $root]} {
        set buffers 0
      } elseif {$buffers > [dict get $allowed $root]} {
        set buffers [dict get $allowed $root]
        incr limited
      }
      if {$buffers > 0} {
        dict incr allowed $root [expr {-$buffers}]
      }
      for {set k 0} {$k < $buffers} {incr k} {
        insert_clock_delay $root $cell
        incr inserted
      }
      if {$buffers > 0} {
        incr moved
      }
    }
    puts [format "clock trim pass %d: target %.1f ps, earliest group %.1f ps, %d of %d groups delayed, %d held back by their launch slack" \
      $pass $target [lindex $means 0 0] $moved [llength $means] $limited]
    set limited 0
    if {$moved == 0} {
      break
    }
  }
  return $inserted
}
