# END OF THE ECO STAGE
# Started by eco/eco_run.sh after the detailed route (eco/eco_route.tcl), or
# after eco/eco_stage.tcl alone when ECO_DETAILED_ROUTE is 0: timing on the
# routed wires with Vt swaps, fill, supplies, antenna and placement checks,
# the scan chain report, the check of the carried logic, the outputs and the
# summary.
source flow/settings.tcl
source flow/report.tcl
source eco/eco_common.tcl
source scripts/loop_paths.tcl

set build $::env(ECO_BUILD)
set reports $build/reports
set objects $build/objects
source $objects/eco_state.tcl
set detailed_route $::env(ECO_DETAILED_ROUTE)

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
if {$detailed_route} {
  read_db $objects/eco_routed.odb
} else {
  read_db $objects/eco_grt.odb
  file delete $reports/drc.rpt
  puts "eco: detailed route skipped, so the touched nets have guides and no wires"
  foreach join $clock_joins {
    merge_clock_join [ord::get_db_block] {*}$join
  }
}
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc
set block [ord::get_db_block]
set cell_liberty [kit_liberty $setup_corner [lsort -unique [concat $vt_main $vt_repair]]]
set patched_json $objects/patched.json

proc changed_pins {} {
  set pins {}
  foreach pair $::endpoint_pin_names {
    lappend pins {*}[get_pins [join $pair /]]
  }
  return $pins
}

# ROUTED TIMING AND THRESHOLD-VOLTAGE REPAIR
# The routed wires are extracted in a session of their own (flow/extract.tcl,
# since extraction drops the router's patches from the database in memory)
# and read into both corners. As in the base's routed repair, the data cells
# of setup paths under 3 ps at the slow corner take their SLVT twins
# (flow/slvt_swaps.tcl), and so do the drivers of pins over their slew or
# capacitance limit (flow/routed_swaps.tcl); a twin shares footprint and
# pins, so no wire moves, no cell is added or moved, and the extraction stays
# valid. A driver swap that takes hold under 2 ps is taken back. The clock
# tree is frozen, so its cells and the registers keep their masters, and the
# base's clock-side steps are not run. Hold paths under 2 ps at either corner
# have their SLVT data cells swapped back to LVT instead, round by round,
# while setup stays at or over 0 ps and hold improves; a path with no such
# cell (a scan path from one register to the next) is left as it is. What is
# left is reported in the summary and judged by the sign-off run.
set routed_lines {}

# The hold endpoints under floor_ps at either corner and the SLVT data cells
# on their paths. Each corner's paths are read before the next search, which
# frees them: kept across it, they crashed the session (signal 11 in
# sta::Path::vertex, on a development copy of the finish).
proc eco_hold_cells {floor_ps} {
  set count 0
  set cells {}
  foreach corner [list $::setup_corner $::hold_corner] {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $floor_ps] {
      incr count
      foreach inst [data_cells $end] {
        if {[lvt_twin [$inst getMaster]] ne "NULL" && ![$inst isDoNotTouch]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  return [list $count [dict values $cells]]
}

proc eco_slow_hold_paths {label floor_ps} {
  set kept {}
  for {set round 1} {$round <= 10} {incr round} {
    lassign [eco_hold_cells $floor_ps] ends cells
    if {$ends == 0} {
      break
    }
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    if {[llength $cells] == 0} {
      puts "$label round $round: $ends hold endpoints under $floor_ps ps, no SLVT data cell on their paths"
      break
    }
    foreach inst $cells {
      $inst swapMaster [lvt_twin [$inst getMaster]]
    }
    set setup_after [worst_setup]
    set hold_after [worst_hold]
    if {$hold_after <= $hold_before || $setup_after < min($setup_before, 0)} {
      foreach inst $cells {
        $inst swapMaster [slvt_twin [$inst getMaster]]
      }
      puts [format "%s round %d: %d cells swapped to LVT and taken back (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
        $label $round [llength $cells] $setup_before $setup_after $hold_before $hold_after]
      break
    }
    lappend kept {*}$cells
    puts [format "%s round %d: %d hold endpoints under %.1f ps, %d cells swapped to LVT, setup %.1f ps, hold %.1f ps" \
      $label $round $ends $floor_ps [llength $cells] $setup_after $hold_after]
  }
  return $kept
}
if {$detailed_route} {
  source flow/slvt_swaps.tcl
  source flow/routed_swaps.tcl
  set spef $reports/routed.spef
  file delete $spef
  exec env EXTRACT_DB=$objects/eco_routed.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash \
    -threads $::env(NUM_THREADS) -exit flow/extract.tcl > $reports/extract_routed.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $objects/eco_routed.odb wrote no $spef"
  }
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $spef
  }
  set routed_before [format "routed wires before the swaps: setup %.1f ps at %s, hold %.1f ps at %s and %s" \
    [worst_setup] $setup_corner [worst_hold] $hold_corner $setup_corner]
  puts "eco: $routed_before"
  lassign [swap_failing_paths "routed swaps" 3] routed_swapped
  set driver_swaps [swap_slow_edge_drivers "slow edges" 2]
  set hold_swaps [eco_slow_hold_paths "hold paths" 2]
  set routed_after [format "routed wires after %d data and %d driver swaps to SLVT and %d hold swaps to LVT: setup %.1f ps at %s, hold %.1f ps at %s and %s, %d pins over their slew limit, %d over their capacitance limit" \
    $routed_swapped [llength $driver_swaps] [llength $hold_swaps] [worst_setup] $setup_corner [worst_hold] $hold_corner $setup_corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts "eco: $routed_after"
  lappend routed_lines $routed_before $routed_after
  foreach line [loop_slack_lines [list -scenes $setup_corner]] {
    lappend routed_lines "$line at $setup_corner, routed wires after the swaps"
  }
}

# ROUTE
# The touched nets, with the nets that DRT-1231 retries routed again, and
# the violations whose sources name one of them.
set route_time 0
set attempts 0
set touched_nets $touched_names
if {$detailed_route} {
  set in [open $objects/route_times.txt]
  foreach seconds [split [string trim [read $in]] \n] {
    incr route_time $seconds
    incr attempts
  }
  close $in
  if {[file exists $objects/route_retries.txt]} {
    set in [open $objects/route_retries.txt]
    foreach line [split [string trim [read $in]] \n] {
      lappend touched_nets [lindex $line 1]
    }
    close $in
  }
}
set names {}
foreach name $touched_nets {
  dict set names $name 1
}
set violations 0
set touched_violations 0
if {[file exists $reports/drc.rpt]} {
  set report [open $reports/drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    } elseif {[regexp {srcs:(.*)} $line -> sources]} {
      foreach word [split [string map {net: {}} $sources]] {
        if {[dict exists $names $word]} {
          incr touched_violations
          break
        }
      }
    }
  }
  close $report
} elseif {$detailed_route} {
  error "the detailed route left no report $reports/drc.rpt"
}

# FILL AND SUPPLIES
set fill_cells {}
foreach vt [lsort -unique [concat $vt_main $vt_repair]] {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_[vt_cell_suffix $vt]
  }
}
filler_placement $fill_cells

# dont_touch blocks global_connect, as in the final stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose

# SCAN CHAIN REPORT
set chains [trace_scan_chains $block]
set out [open $reports/scan_chains.txt w]
puts $out "# chain position instance, from scan_in to scan_out; each flop inverts"
set index 0
foreach chain $chains {
  lassign $chain port end flops
  if {![string match scan_out* $end]} {
    error "chain $port ends $end"
  }
  set position 0
  foreach flop $flops {
    puts $out "$index $position $flop"
    incr position
  }
  incr index
}
close $out

# CHECK OF THE CARRIED LOGIC
# The edited database is simulated against the patched netlist again, on
# patterns of a seed of its own, at every register input and output port.
write_connectivity $block $objects/eco_cells.txt
exec python3 eco/eco_check.py --design $objects/eco_cells.txt --patched $patched_json \
  --liberty {*}$cell_liberty --report $reports/check.txt >@stdout 2>@1

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# REPORTS
set summary [open $reports/eco.txt w]
puts $summary "input $::env(ECO_BASE)"
puts $summary "patched netlist $::env(ECO_PATCHED)"
puts $summary "cells added [llength $added_names]"
puts $summary "cells moved $moved"
puts $summary "base cells resized in place $resized_in_place"
puts $summary "added, moved and resized [expr {[llength $added_names] + $moved + $resized_in_place}] of at most $::env(ECO_CELL_LIMIT)[expr {$over_limit ? ", over the limit" : ""}]"
puts $summary "spares used [llength $spares_used_names]"
puts $summary "new flops $new_flop_count"
puts $summary "hold buffers $hold_buffers"
puts $summary "cells swapped to SLVT $swapped"
puts $summary "cells of the patch resized $resized, taken spares among them $resized_spare_count"
lassign $slew_repair slew_before cap_before slew_after cap_after
puts $summary "slew repair of the patch-driven nets, placement parasitics: $slew_before pins over their slew limit and $cap_before over their capacitance limit before, $slew_after and $cap_after after"
puts $summary "buffers inserted by the slew repair $design_buffers"
puts $summary "buffers inserted by the setup repair $repair_buffers"
puts $summary "base cells on the changed paths free for the repair $base_path_cells, resized [llength $base_upsized_names], swapped to another Vt $base_vt_swapped"
puts $summary "changed endpoints after repair, placement parasitics: setup $changed_setup ps at $setup_corner, hold $changed_hold ps at $hold_corner"
foreach line $loop_lines {
  puts $summary "$line at $setup_corner after repair, placement parasitics"
}
puts $summary "changed endpoints after placement, placement parasitics: setup $placed_setup ps at $setup_corner, hold $placed_hold ps at $hold_corner"
foreach line $placed_loop_lines {
  puts $summary "$line at $setup_corner after placement, placement parasitics"
}
foreach line $routed_lines {
  puts $summary $line
}
puts $summary "dead cells removed $removed"
puts $summary "touched nets [llength $touched_nets]"
if {$detailed_route} {
  puts $summary "route violations $violations, on touched nets $touched_violations"
  set in [open $reports/clock_wires.txt]
  set verdict [lsearch -inline -glob [split [read $in] \n] "clock_wire_check: PASS: *"]
  close $in
  if {$verdict eq ""} {
    error "$reports/clock_wires.txt holds no passing clock wire check"
  }
  puts $summary "clock tree wiring: [string range $verdict 24 end]"
}
if {$detailed_route} {
  set scope $::env(ECO_ROUTE_SCOPE)
  if {$scope eq "region"} {
    append scope " ($::env(ECO_ROUTE_MARGIN) um)"
  }
  puts $summary "detailed route of scope $scope, $route_time s in $attempts attempts, last iteration $::env(ROUTE_END_ITERATION)"
} else {
  puts $summary "detailed route skipped (ECO_DETAILED_ROUTE 0), touched nets not routed"
}
puts $summary "stage [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/eco.txt]
# Routed wires are timed on their extraction, read above; without a
# detailed route the estimate from placement stands in.
if {!$detailed_route} {
  estimate_parasitics -placement
}
report_stage_timing $reports
report_checks -path_delay max -to [changed_pins] -group_path_count 10 -endpoint_path_count 1 -scenes $setup_corner \
  -fields {slew capacitance fanout} -digits 1 > $reports/changed_setup_paths.txt
report_checks -path_delay min -to [changed_pins] -group_path_count 10 -endpoint_path_count 1 -scenes $hold_corner \
  -fields {slew capacitance fanout} -digits 1 > $reports/changed_hold_paths.txt
