source flow/settings.tcl
source flow/report.tcl
source flow/route_retry.tcl

set build build/kigoma
set reports $build/reports/route_repair
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/5_route.odb
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc
set_kit_padding
set block [ord::get_db_block]
set db [ord::get_db]

# NET NAMES
# The tree trim names each delay buffer's output net after the buffer. A
# SPEF file then reads the net's inner nodes (clock_trim_285:12) as pins of
# the instance of that name, and route_cap_d20's extraction lost those
# nets' parasitics with STA-1652 warnings. Every net that shares a name with
# an instance takes a suffix before the extraction, as in the final stage,
# and the extraction reads the renamed database.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets"

# PARASITICS FROM THE ROUTED WIRES
# The kit has one RC set, so the routed wires are extracted once with its
# rules and read into both corners. Extraction runs in a session of its own
# (flow/extract.tcl), because it drops the router's patches from the
# database in memory.
proc extract_routed {db name} {
  set spef $::reports/$name.spef
  file delete $spef
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash \
    -threads $::env(NUM_THREADS) -exit flow/extract.tcl > $::reports/extract_$name.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $db wrote no $spef"
  }
  foreach corner [list $::setup_corner $::hold_corner] {
    read_spef -corner $corner $spef
  }
}
# The extraction reads the database from disk, so it reads the renamed one.
write_db $build/5_2_named.odb
extract_routed $build/5_2_named.odb routed
puts "before repair:"
file mkdir $reports/before
set before [report_stage_timing $reports/before]

# SETUP BY THRESHOLD VOLTAGE
# A cell and its SLVT twin share one footprint and pin layout, so a swap
# needs no new wire and the extracted parasitics stay valid. On each failing
# setup path at the slow corner, the combinational cells between the launch
# and the capture register are swapped; the registers, the clock gates and
# the tree keep their cells, so skew and the registers' hold do not move.
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [$::db findMaster $twin]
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

proc swap_failing_paths {label} {
  set swapped 0
  set rounds 0
  while {$rounds < 50} {
    incr rounds
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max 0]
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
        $inst swapMaster $twin
        incr this_round
      }
    }
    puts "$label setup round $rounds: [llength $ends] failing endpoints, $this_round cells swapped to SLVT"
    incr swapped $this_round
    if {$this_round == 0} {
      break
    }
  }
  puts "$label: swapped $swapped cells to SLVT in $rounds rounds"
  return [list $swapped $rounds]
}
lassign [swap_failing_paths "first swaps"] swapped rounds

proc write_net_list {path nets} {
  set out [open $path w]
  puts $out [join [lsort [dict keys $nets]] \n]
  close $out
}

# OUTPUT PORT BUFFERS
# Every output port is driven through a buffer at its pin (flow/place.tcl).
# The clock-tree stage's scan reorder (connect_scan_chains in
# flow/scan_stitch.tcl) connects each scan_out port straight to its chain's
# last flop and drops that buffer, which sign-off's electrical check found on
# the 16 scan_out ports of route_cap_d20's route. Each output port that a
# logic cell drives (not a buffer, not a tie cell) gets its buffer back here,
# inside the core next to its pin; its two nets are then routed with the
# repair's.
proc unbuffered_outputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $cell] && ![string match TIE* $cell]} {
          lappend ports $bterm
        }
      }
    }
  }
  return $ports
}

proc buffer_output_port {block bterm cell} {
  set master [[ord::get_db] findMaster $cell]
  set net [$bterm getNet]
  set plain [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master port_buffer_$plain]
  set out [odb::dbNet_create $block port_buffer_${plain}_net]
  $bterm disconnect
  $bterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# REPAIR WITH NEW WIRES
# What the swaps leave goes to the resizer: slew and capacitance, then setup
# without its buffer-removal move, then hold at the fast corner. Its setup
# repair crashed on the routed database of route_d20 inside the unbuffer move
# (signal 11 after RSZ-0075 makeBufferedNet failures; runs/route_d20.rst),
# which -skip_buffer_removal leaves out. Only the nets whose pins it adds,
# resizes or moves lose their wires and are routed again; every other net
# keeps its detailed route.
set setup_wns [sta::worst_slack -max -scene $setup_corner]
set hold_wns [sta::worst_slack -min -scene $hold_corner]
set slew_pins [sta::max_slew_violation_count]
puts [format "after the swaps: setup %.1f ps at %s, hold %.1f ps at %s, %d pins over their slew limit" \
  $setup_wns $setup_corner $hold_wns $hold_corner $slew_pins]
set unbuffered [unbuffered_outputs $block]
puts "[llength $unbuffered] output ports driven without a buffer"
set rerouted 0
if {$setup_wns < 0 || $hold_wns < 0 || $slew_pins > 0 || [llength $unbuffered] > 0} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  foreach bterm $unbuffered {
    buffer_output_port $block $bterm $port_buffer_cell
  }
  if {[llength [unbuffered_outputs $block]] > 0} {
    error "output ports still without a buffer: [join [lmap b [unbuffered_outputs $block] {$b getName}] {, }]"
  }
  repair_design
  if {$setup_wns < 0} {
    repair_timing -setup -skip_buffer_removal -skip_last_gasp -max_iterations 200
  }
  repair_timing -hold -hold_margin 2
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
  global_route -end_incremental
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  # As in the route stage, a negative ROUTE_END_ITERATION routes to the end.
  set last_iteration {}
  if {$::env(ROUTE_END_ITERATION) >= 0} {
    set last_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
  }

  # REROUTE LIMIT
  # The router's iterations 0 to 2 visit the whole block however few nets
  # have lost their wires, and the repair iterations after them take up
  # every violation that the route stage left. The stage therefore stops
  # when the repair has touched more than 5% of the signal nets, which is a
  # full route, and it says how much is routed again.
  set signal_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr signal_nets
    }
  }
  write_net_list $reports/rerouted_nets.txt $touched
  if {$rerouted > 0.05 * $signal_nets} {
    error "the repair touched $rerouted of $signal_nets signal nets, more than 5%, which would be a full route"
  }
  puts "routing $rerouted of $signal_nets signal nets again (listed in rerouted_nets.txt);\
    iterations 0 to 2 visit the whole block"

  # Nets whose pins DRT-1231 names lose their wires too (flow/route_retry.tcl).
  foreach net [route_with_retries $block [list -output_drc $reports/drc.rpt -verbose 1 {*}$last_iteration]] {
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr rerouted
    }
  }
  write_net_list $reports/rerouted_nets.txt $touched
  write_db $build/5_2_rerouted.odb

  # The new wires are extracted, and the paths that they leave failing get
  # SLVT twins once more.
  extract_routed $build/5_2_rerouted.odb rerouted
  lassign [swap_failing_paths "second swaps"] swapped_again rounds_again
  incr swapped $swapped_again
  incr rounds $rounds_again
}

check_antennas -report_file $reports/antennas.rpt
check_placement -verbose
write_db $build/5_2_repair.odb

# REPORTS
puts "after repair:"
file mkdir $reports/after
set after [report_stage_timing $reports/after]
set out [open $reports/repair.txt w]
puts $out [format "before: setup %.1f ps TNS %.1f ps at %s, hold %.1f ps TNS %.1f ps at %s" \
  {*}[lrange $before 0 1] $setup_corner {*}[lrange $before 2 3] $hold_corner]
puts $out "SLVT swaps: $swapped in $rounds rounds; nets routed again: $rerouted"
puts $out [format "after: setup %.1f ps TNS %.1f ps at %s, hold %.1f ps TNS %.1f ps at %s" \
  {*}[lrange $after 0 1] $setup_corner {*}[lrange $after 2 3] $hold_corner]
close $out
