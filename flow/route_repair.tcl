source flow/settings.tcl
source flow/report.tcl
source flow/route_retry.tcl
source flow/slvt_swaps.tcl
source flow/port_buffers.tcl
source flow/routed_swaps.tcl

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

# A port's net carries the port's name in the netlist, which joins the two
# by that name. The global-route stage's input buffers (flow/port_buffers.tcl)
# move the port to a new net and leave its old name on the buffer's output
# net: on final_pass12_d20's first netlist the buffer output of scan_in[7]
# and scan_in[8] drove the port's own net and the buffer input hung
# undriven, which sign-off's structure check failed (undriven, drivers).
# Each such pair of nets swaps names; the wires stay as they are.
proc port_net_misnamed {block} {
  set misnamed {}
  foreach bterm [$block getBTerms] {
    set own [$bterm getNet]
    set named [$block findNet [$bterm getName]]
    if {$own ne "NULL" && $named ne "NULL" && $named ne $own} {
      lappend misnamed [list $bterm $own $named]
    }
  }
  return $misnamed
}
set swapped_names 0
foreach entry [port_net_misnamed $block] {
  lassign $entry bterm own named
  set port_name [$named getName]
  set other_name [$own getName]
  $named rename ${port_name}_swap
  $own rename $port_name
  $named rename $other_name
  incr swapped_names
  puts "port [$bterm getName]: its net takes the port's name, and the buffer's output net is $other_name"
}
if {[llength [port_net_misnamed $block]] > 0} {
  error "ports whose name another net still carries: [join [lmap e [port_net_misnamed $block] {[lindex $e 0] getName}] {, }]"
}
puts "$swapped_names port nets took their port's name back"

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

# CLOCK SPREAD
# The clock trim aligns each gated group's mean arrival, so the far sinks of
# a deep gated subtree arrive late: on final_pass10_d20 the completion
# unit's entry registers behind clock_trim_369 set the spread at SS to
# 83.3 ps against the 80 ps bound. The clock gates and trim buffers ahead of
# the late sinks take their SLVT twins first, since every later step times
# against the clock that this leaves.
set target_ps 3
set hold_floor_ps 2
set spread_bound_ps 78
set clock_swaps [speed_late_clock_sinks "late clock sinks" $spread_bound_ps $hold_floor_ps]

# SETUP BY THRESHOLD VOLTAGE
# Cells on failing setup paths at the slow corner take their SLVT twins
# (flow/slvt_swaps.tcl); the twin has the same footprint and pins, so the
# extracted parasitics stay valid. The registers and clock gates of paths
# that are still short follow, and last the capture clock is delayed
# (flow/routed_swaps.tcl). On final_pass10_d20's route the data swaps left
# -13.4 ps on paths from the channel-2 window's bank registers, whose
# launch clock passes a gate and arrives about 44 ps after the capture clock.
lassign [swap_failing_paths "first swaps" $target_ps] swapped rounds
set register_swaps [swap_failing_registers "register swaps" $target_ps $hold_floor_ps]
# A later capture clock may widen the spread up to the specification's
# skew limit of 80 ps, which the own clock check applies to the final
# database; on final_pass11_d20 that check and this stage read the same
# spread (77.9 ps). With the 78 ps bound of the clock step above, the one
# leaf buffer that route_pass12_d20 needed (setup -1.0 to +4.4 ps at a
# spread of 79.0 ps) was taken back and the block missed setup.
set capture_spread_max_ps 80
set capture_delays [delay_failing_captures "capture clock" $target_ps $hold_floor_ps $capture_spread_max_ps]

# HOLD AT EVERY CORNER
set hold_swaps [speed_hold_captures "hold captures" $hold_floor_ps]

# SLEW AND LOAD
# A pin over its slew or capacitance limit has its driver swapped. On
# final_pass10_d20's route six drivers carried all 24 pins over the slew
# limit.
set driver_swaps [swap_slow_edge_drivers "slow edges" $hold_floor_ps]
set out [open $reports/vt_swaps.txt w]
foreach {step cells} [list clock $clock_swaps register $register_swaps capture $capture_delays hold $hold_swaps \
    driver $driver_swaps] {
  foreach inst $cells {
    puts $out "$step [$inst getName] [[$inst getMaster] getName]"
  }
}
close $out

proc write_net_list {path nets} {
  set out [open $path w]
  puts $out [join [lsort [dict keys $nets]] \n]
  close $out
}

# OUTPUT PORT BUFFERS
# The global-route stage puts back the output-port buffers that the scan
# reorder drops (flow/port_buffers.tcl); any port still driven by a logic
# cell gets its buffer here, and its two nets are routed with the repair's.
# REPAIR WITH NEW WIRES
# What the swaps leave goes to the resizer: slew and capacitance, then setup
# without its buffer-removal move, then hold at the fast corner. Its setup
# repair crashed on the routed database of route_d20 inside the unbuffer move
# (signal 11 after RSZ-0075 makeBufferedNet failures; runs/route_d20.rst),
# which -skip_buffer_removal leaves out. Only the nets whose pins it adds,
# resizes or moves lose their wires and are routed again; every other net
# keeps its detailed route.
set setup_wns [sta::worst_slack -max -scene $setup_corner]
set hold_wns [worst_hold]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts [format "after the swaps: setup %.1f ps at %s, hold %.1f ps at %s and %s, %d pins over their slew limit, %d over their capacitance limit" \
  $setup_wns $setup_corner $hold_wns $hold_corner $setup_corner $slew_pins $cap_pins]
set unbuffered [unbuffered_outputs $block]
puts "[llength $unbuffered] output ports driven without a buffer"
puts "[llength [unbuffered_inputs $block]] input ports reaching logic without a buffer"
set rerouted 0

# SWAPS ONLY BY DEFAULT
# On route_pass10_d20 the resizer's 48 slew buffers and 29 resized cells
# cost a reroute of 173 nets whose iterations 0 to 2 visit the whole block:
# DRT-1231 restarted the router four times on pins of cells that had not
# moved, and its violations grew to 6,279 after iteration 0 and 4,844 after
# iteration 1 before the stage was stopped after 110 minutes
# (runs/pass10.rst). Without ROUTE_REPAIR_REROUTE = 1 the stage therefore
# stops after the swaps: what is left is reported, not repaired, and has to
# be met with margin before the detailed route. An output port without its
# buffer stops the stage, since only the reroute could add one.
set reroute [expr {[info exists ::env(ROUTE_REPAIR_REROUTE)] && $::env(ROUTE_REPAIR_REROUTE) == 1}]
if {!$reroute} {
  if {[llength $unbuffered] > 0} {
    error "output ports driven without a buffer: [join [lmap b $unbuffered {$b getName}] {, }]"
  }
  puts [format "no reroute (ROUTE_REPAIR_REROUTE is not 1): left for the stages before the route:\
    setup %.1f ps, hold %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $setup_wns $hold_wns $slew_pins $cap_pins]
}
if {$reroute && ($setup_wns < 0 || $hold_wns < 0 || $slew_pins > 0 || $cap_pins > 0 || [llength $unbuffered] > 0)} {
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

  # LEGALIZATION OF NEW AND RESIZED CELLS ONLY
  # On route_cap_d20 the legalizer moved unchanged cells as well, and every
  # moved cell landed under wires that kept their route: the reroute of 301
  # nets stood at 3,774 violations at 80% of its iteration 0 after 17
  # minutes. Cells whose place and master are as before the resizer are
  # therefore LOCKED around the legalization and PLACED again after it, so
  # that only the resizer's new and resized cells move. If the legalizer
  # finds no place for them that way, it runs again with every cell free,
  # and the log says so.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "[llength $locked] unchanged cells locked for the legalization"
  set legalize_failed [catch {detailed_placement} legalize_message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$legalize_failed} {
    puts "legalization with unchanged cells locked failed ($legalize_message);\
      legalizing again with every cell free"
    detailed_placement
  }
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
  # On route_pass10_d20 the reroute met DRT-1231 four times, on pins of
  # cells that it had not moved (D, scan-enable and scan-input pins), and
  # each retry starts the router again; the fourth would have been the
  # last. Here the
  # three retries of route_with_retries may be taken three times: after each
  # set of three, the pins that the last error names lose their nets' wires
  # as well, and the route starts again.
  for {set set_of_retries 1} {1} {incr set_of_retries} {
    set failed [catch {route_with_retries $block [list -output_drc $reports/drc.rpt -verbose 1 {*}$last_iteration]} \
      result]
    if {!$failed} {
      set cleared $result
      break
    }
    # The nets that the three retries of this set cleared are named in the
    # log (DRT-1231 retry lines), not in rerouted_nets.txt.
    if {$set_of_retries == 3 || ![regexp {^DRT-1231 after 3 retries, on (.*)$} $result -> pins]} {
      error $result
    }
    set cleared {}
    foreach pin [split $pins ,] {
      set pin [string trim $pin]
      set net [pin_net $block $pin]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "DRT-1231 on $pin, whose net has no wires left to destroy"
      }
      odb::dbWire_destroy [$net getWire]
      lappend cleared $net
      puts "DRT-1231 after 3 retries (set $set_of_retries): $pin, net [$net getName] is routed again"
    }
    foreach net $cleared {
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr rerouted
      }
    }
  }
  foreach net $cleared {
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
puts $out "clock cells to SLVT: [llength $clock_swaps]; registers and clock gates to SLVT: [llength $register_swaps];\
  leaf buffers to LVT: [llength $capture_delays]; clock cells for hold to SLVT: [llength $hold_swaps];\
  drivers to SLVT: [llength $driver_swaps] (vt_swaps.txt)"
puts $out [format "hold at %s: %.1f ps" $setup_corner [sta::worst_slack -min -scene $setup_corner]]
puts $out [format "clock spread at %s: %.1f ps; pins over their slew limit: %d; over their capacitance limit: %d" \
  $setup_corner [expr {[lindex [clock_spread] 1] - [lindex [clock_spread] 0]}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $out [format "after: setup %.1f ps TNS %.1f ps at %s, hold %.1f ps TNS %.1f ps at %s" \
  {*}[lrange $after 0 1] $setup_corner {*}[lrange $after 2 3] $hold_corner]
close $out
