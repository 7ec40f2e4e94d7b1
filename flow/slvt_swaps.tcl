# SETUP BY THRESHOLD VOLTAGE
# Sourced by the global-route stage (a margin for the routed wires) and by
# the repair on the routed database. A cell and its SLVT twin share one
# footprint and pin layout, so a swap needs no new wire and no move, and
# parasitics stay valid. On each setup path at the slow corner whose slack is
# under the given bound, the combinational cells between the launch and the
# capture register are swapped; the registers, the clock gates and the tree
# keep their cells, so skew and the registers' hold do not move.
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# The LVT twin of an SLVT cell, for swaps that are taken back.
proc lvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# The data cells of a path, from the capture register back to the launch.
proc data_cells {end} {
  set cells {}
  set pins [[$end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      break
    }
    dict set cells [$inst getName] $inst
  }
  return [dict values $cells]
}

# Swaps the data cells of every path under slack_max_ps at the setup corner,
# round by round, until no path is under it, no cell is left to swap, or
# max_swaps cells have been swapped. Returns the swapped count, the rounds
# and the swapped instances. With estimated parasitics (estimate set to
# -global_routing or -placement), a swap drops the estimate of the swapped
# cell's nets, and they are timed without wires until the next estimate: the
# global-route stage of grt_pass10_d20 read +50.6 ps setup and -22.4 ps hold
# after its swaps, and +25.8 and +6.5 ps once estimated again. The estimate is
# therefore made again after every round. Parasitics read from a SPEF file
# survive a swap, and estimate is then empty.
proc swap_failing_paths {label {slack_max_ps 0} {max_swaps -1} {paths_per_round 500} {estimate {}}} {
  set swapped 0
  set rounds 0
  set cells {}
  set capped 0
  while {$rounds < 50 && !$capped} {
    incr rounds
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -group_path_count $paths_per_round \
      -endpoint_path_count 1 -slack_max $slack_max_ps]
    if {[llength $ends] == 0} {
      break
    }
    set this_round 0
    foreach end $ends {
      foreach inst [data_cells $end] {
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        if {$max_swaps >= 0 && $swapped + $this_round >= $max_swaps} {
          set capped 1
          break
        }
        $inst swapMaster $twin
        lappend cells $inst
        incr this_round
      }
      if {$capped} {
        break
      }
    }
    puts "$label setup round $rounds: [llength $ends] endpoints under $slack_max_ps ps,\
      $this_round cells swapped to SLVT"
    incr swapped $this_round
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    if {$this_round == 0} {
      break
    }
  }
  if {$capped} {
    puts "$label: stopped at the cap of $max_swaps swaps"
  }
  puts "$label: swapped $swapped cells to SLVT in $rounds rounds"
  return [list $swapped $rounds $cells]
}
