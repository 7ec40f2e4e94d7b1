# VT SWAPS ON THE ROUTED DATABASE
# Registers, clock gates, clock-trim buffers and the drivers of slow edges
# take their SLVT twins, which share footprint and pins, so no wire moves and
# the extracted parasitics stay valid. Each group of swaps that leaves setup
# no better, or hold under its floor, is taken back.

proc worst_setup {} {
  return [sta::worst_slack -max -scene $::setup_corner]
}

# Sign-off checks hold at every corner. At SS an input port's budget counts
# from the tree's mean arrival, so a scan input into a late register can
# miss hold there and pass at FF (pass11: -4.2 ps at SS, +1.6 ps at FF).
proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -scene $::hold_corner], [sta::worst_slack -min -scene $::setup_corner])}]
}

proc swap_to_slvt {insts} {
  set swapped {}
  foreach inst $insts {
    set twin [slvt_twin [$inst getMaster]]
    if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
      $inst swapMaster $twin
      lappend swapped $inst
    }
  }
  return $swapped
}

proc swap_back {insts} {
  foreach inst $insts {
    $inst swapMaster [lvt_twin [$inst getMaster]]
  }
}

# Cells that drive the clock of a sink pin, from the sink up to the port.
proc clock_path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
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
    lappend cells $cell
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc launch_register {end} {
  foreach pin [lrange [[$end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  return ""
}

# REGISTERS AND CLOCK GATES OF FAILING PATHS
# Once every data cell of a failing path is SLVT, its capture register, its
# launch register and the clock gates and trim buffers ahead of the launch
# register are swapped, round by round.
proc swap_failing_registers {label target_ps hold_floor_ps} {
  set kept {}
  for {set round 1} {$round <= 20} {incr round} {
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target_ps]
    if {[llength $ends] == 0} {
      break
    }
    set cells {}
    foreach end $ends {
      set capture [sta::sta_to_db_inst [[$end pin] instance]]
      dict set cells [$capture getName] $capture
      set launch [launch_register $end]
      if {$launch eq ""} {
        continue
      }
      dict set cells [$launch getName] $launch
      set clock [$launch findITerm CLK]
      if {$clock ne "NULL"} {
        foreach cell [clock_path_cells $clock] {
          dict set cells [$cell getName] $cell
        }
      }
    }
    set swapped [swap_to_slvt [dict values $cells]]
    if {[llength $swapped] == 0} {
      puts "$label round $round: [llength $ends] endpoints under $target_ps ps, nothing left to swap"
      break
    }
    set setup_after [worst_setup]
    set hold_after [worst_hold]
    if {$setup_after <= $setup_before || $hold_after < min($hold_before, $hold_floor_ps)} {
      swap_back $swapped
      puts [format "%s round %d: %d cells swapped and taken back (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
        $label $round [llength $swapped] $setup_before $setup_after $hold_before $hold_after]
      break
    }
    lappend kept {*}$swapped
    puts [format "%s round %d: %d endpoints under %.1f ps, %d cells swapped, setup %.1f ps, hold %.1f ps" \
      $label $round [llength $ends] $target_ps [llength $swapped] $setup_after $hold_after]
  }
  return $kept
}

# LATER CAPTURE CLOCK
# What the swaps leave is met by clocking the capture registers later: the
# leaf buffer of each failing capture register takes its LVT twin.
proc delay_failing_captures {label target_ps hold_floor_ps spread_max_ps} {
  set kept {}
  for {set round 1} {$round <= 10} {incr round} {
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target_ps]
    if {[llength $ends] == 0} {
      break
    }
    set leaves {}
    foreach end $ends {
      set capture [sta::sta_to_db_inst [[$end pin] instance]]
      set clock [$capture findITerm CLK]
      if {$clock eq "NULL"} {
        continue
      }
      set leaf [lindex [clock_path_cells $clock] 0]
      if {$leaf ne "" && [lvt_twin [$leaf getMaster]] ne "NULL"} {
        dict set leaves [$leaf getName] $leaf
      }
    }
    set swapped [dict values $leaves]
    if {[llength $swapped] == 0} {
      puts "$label round $round: [llength $ends] endpoints under $target_ps ps, no leaf buffer left to swap"
      break
    }
    swap_back $swapped
    lassign [clock_spread] earliest latest
    set setup_after [worst_setup]
    set hold_after [worst_hold]
    if {$setup_after <= $setup_before || $hold_after < min($hold_before, $hold_floor_ps) ||
        $latest - $earliest > $spread_max_ps} {
      swap_to_slvt $swapped
      puts [format "%s round %d: %d leaf buffers swapped and taken back (setup %.1f to %.1f ps, hold %.1f to %.1f ps, spread %.1f ps)" \
        $label $round [llength $swapped] $setup_before $setup_after $hold_before $hold_after [expr {$latest - $earliest}]]
      break
    }
    lappend kept {*}$swapped
    puts [format "%s round %d: %d endpoints under %.1f ps, %d leaf buffers to LVT, setup %.1f ps, hold %.1f ps" \
      $label $round [llength $ends] $target_ps [llength $swapped] $setup_after $hold_after]
  }
  return $kept
}

# EARLIER CAPTURE CLOCK FOR HOLD
# The LVT clock cells (clock gates and trim buffers) ahead of each register
# whose hold slack is under the floor at either corner take their SLVT
# twins.
proc speed_hold_captures {label hold_floor_ps} {
  set setup_before [worst_setup]
  set hold_before [worst_hold]
  set cells {}
  set ends 0
  foreach corner [list $::setup_corner $::hold_corner] {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_floor_ps] {
      incr ends
      set capture [sta::sta_to_db_inst [[$end pin] instance]]
      set clock [$capture findITerm CLK]
      if {$clock eq "NULL"} {
        continue
      }
      foreach cell [clock_path_cells $clock] {
        dict set cells [$cell getName] $cell
      }
    }
  }
  set swapped [swap_to_slvt [dict values $cells]]
  set setup_after [worst_setup]
  set hold_after [worst_hold]
  if {[llength $swapped] > 0 && ($hold_after <= $hold_before || $setup_after < min($setup_before, 0))} {
    swap_back $swapped
    puts [format "%s: %d clock cells swapped and taken back (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
      $label [llength $swapped] $setup_before $setup_after $hold_before $hold_after]
    return {}
  }
  puts [format "%s: %d hold endpoints under %.1f ps, %d clock cells swapped, hold %.1f to %.1f ps, setup %.1f ps" \
    $label $ends $hold_floor_ps [llength $swapped] $hold_before $hold_after $setup_after]
  return $swapped
}

# DRIVERS OF SLOW EDGES
# Every pin over its slew or capacitance limit at the setup corner has its
# net's driver swapped.
proc limit_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -scene $::setup_corner
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$count > 0 && [llength $pins] == 0} {
    error "$count slew and capacitance violations counted, none read from the report"
  }
  return [lsort -unique $pins]
}

proc pin_driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    return [sta::sta_to_db_inst [$pin instance]]
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [sta::sta_to_db_inst [$driver instance]]
  }
  return ""
}

proc swap_slow_edge_drivers {label hold_floor_ps} {
  set hold_before [worst_hold]
  set drivers {}
  foreach pin [limit_violators] {
    set driver [pin_driver $pin]
    if {$driver ne ""} {
      dict set drivers [$driver getName] $driver
    }
  }
  set swapped [swap_to_slvt [dict values $drivers]]
  if {[worst_hold] < min($hold_before, $hold_floor_ps)} {
    swap_back $swapped
    puts "$label: [llength $swapped] drivers swapped and taken back for hold"
    return {}
  }
  puts "$label: [llength $swapped] of [dict size $drivers] drivers swapped,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"
  return $swapped
}

# LATE CLOCK SINKS
# The tree's spread is measured at the setup corner over the sinks that the
# clock check reads (scripts/clock_latency.tcl): every register clock pin
# except the clock gates', and the register files' clock pins. Clock cells
# without SLVT (the trim's delay buffers and the clock gates) ahead of each
# sink later than the earliest sink plus the bound take their twins.
proc clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {[string match fakeregfile* [get_property $inst ref_name]]} {
      lappend sinks {*}[get_pins -of_objects $inst -filter "is_clock == 1"]
    }
  }
  return $sinks
}

proc clock_spread {} {
  set earliest ""
  set latest ""
  set arrivals {}
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals [list $pin $arrival]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest $arrivals]
}

proc speed_late_clock_sinks {label bound_ps hold_floor_ps} {
  set setup_before [worst_setup]
  set hold_before [worst_hold]
  lassign [clock_spread] earliest latest arrivals
  set cells {}
  set late 0
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival <= $earliest + $bound_ps} {
      continue
    }
    incr late
    foreach cell [clock_path_cells [sta::sta_to_db_pin $pin]] {
      dict set cells [$cell getName] $cell
    }
  }
  set swapped [swap_to_slvt [dict values $cells]]
  lassign [clock_spread] earliest_after latest_after
  set setup_after [worst_setup]
  set hold_after [worst_hold]
  if {[llength $swapped] > 0 && ($setup_after < min($setup_before, 0) ||
      $hold_after < min($hold_before, $hold_floor_ps) || $latest_after >= $latest)} {
    swap_back $swapped
    puts [format "%s: %d clock cells swapped and taken back (spread %.1f ps, setup %.1f ps, hold %.1f ps)" \
      $label [llength $swapped] [expr {$latest_after - $earliest_after}] $setup_after $hold_after]
    return {}
  }
  puts [format "%s: %d sinks later than %.1f ps after the earliest, %d clock cells swapped, spread %.1f to %.1f ps" \
    $label $late $bound_ps [llength $swapped] [expr {$latest - $earliest}] [expr {$latest_after - $earliest_after}]]
  return $swapped
}
