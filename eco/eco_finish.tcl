# END OF THE ECO STAGE
# Started by eco/eco_run.sh after the detailed route (eco/eco_route.tcl), or
# after eco/eco_stage.tcl alone when ECO_DETAILED_ROUTE is 0: fill, supplies,
# antenna and placement checks, the scan chain report, the check of the
# carried logic, the outputs and the summary.
source flow/settings.tcl
source flow/report.tcl
source eco/eco_common.tcl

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
puts $summary "added and moved [expr {[llength $added_names] + $moved}] of at most $::env(ECO_CELL_LIMIT)[expr {$over_limit ? ", over the limit" : ""}]"
puts $summary "spares used [llength $spares_used_names]"
puts $summary "new flops $new_flop_count"
puts $summary "hold buffers $hold_buffers"
puts $summary "cells swapped to SLVT $swapped"
puts $summary "cells of the patch resized $resized, taken spares among them $resized_spare_count"
puts $summary "buffers inserted by the setup repair $repair_buffers"
puts $summary "changed endpoints after repair, placement parasitics: setup $changed_setup ps at $setup_corner, hold $changed_hold ps at $hold_corner"
foreach line $loop_lines {
  puts $summary "$line at $setup_corner after repair, placement parasitics"
}
puts $summary "dead cells removed $removed"
puts $summary "touched nets [llength $touched_nets]"
if {$detailed_route} {
  puts $summary "route violations $violations, on touched nets $touched_violations"
}
if {$detailed_route} {
  puts $summary "detailed route $route_time s in $attempts attempts, last iteration $::env(ROUTE_END_ITERATION)"
} else {
  puts $summary "detailed route skipped (ECO_DETAILED_ROUTE 0), touched nets not routed"
}
puts $summary "stage [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/eco.txt]
estimate_parasitics -placement
report_stage_timing $reports
report_checks -path_delay max -to [changed_pins] -group_path_count 10 -endpoint_path_count 1 -scenes $setup_corner \
  -fields {slew capacitance fanout} -digits 1 > $reports/changed_setup_paths.txt
report_checks -path_delay min -to [changed_pins] -group_path_count 10 -endpoint_path_count 1 -scenes $hold_corner \
  -fields {slew capacitance fanout} -digits 1 > $reports/changed_hold_paths.txt
