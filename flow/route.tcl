source flow/settings.tcl
source flow/report.tcl
source flow/route_retry.tcl

set build build/kigoma
set reports $build/reports/route
file mkdir $reports

# CHECKPOINTS
# An iteration of the full block takes about an hour, so the router writes
# drt_iter<N>.odb after every iteration that leaves violations, and a new
# start continues from the newest one. The folder is named after the hash of
# the stage's stamp, so that a checkpoint is never taken up again once an
# input or a setting has changed.
set stamp $build/stamps/route.hash
if {![file exists $stamp]} {
  error "$stamp is missing, so the route stage must be started by make"
}
set checkpoints $build/route_checkpoints/[lindex [exec sha256sum $stamp] 0]
file mkdir $checkpoints

# The router writes a checkpoint under a temporary name and renames it once
# it is complete. Each one is still read in a session of its own before it
# is used, because a damaged database can crash the reader.
proc reads_back {path} {
  return [expr {![catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit /dev/stdin << "read_db {$path}" 2>@1
  }]}]
}

# A resumed router counts from iteration 0 again and overwrites drt_iter0.odb
# onwards. The checkpoint that a start continues from is therefore renamed to
# start.odb, and every other drt_iter<N>.odb is deleted before the rename,
# because an older checkpoint with a higher number would win the next start.
set route_from $build/5_1_grt.odb
set iterations [lmap path [glob -nocomplain $checkpoints/drt_iter*.odb] {
  regsub {^.*drt_iter(\d+)\.odb$} $path {\1}
}]
set newest {}
foreach iteration [lsort -integer -decreasing $iterations] {
  set path $checkpoints/drt_iter$iteration.odb
  if {$newest eq "" && [reads_back $path]} {
    set newest $path
    continue
  }
  if {$newest eq ""} {
    puts "checkpoint $path does not read back and is deleted"
  }
  file delete $path
}
if {$newest ne ""} {
  file rename -force $newest $checkpoints/start.odb
  puts "checkpoint [file tail $newest] of the earlier start becomes start.odb"
}
if {[file exists $checkpoints/start.odb]} {
  if {$newest ne "" || [reads_back $checkpoints/start.odb]} {
    set route_from $checkpoints/start.odb
  } else {
    puts "checkpoint start.odb does not read back and is deleted"
    file delete $checkpoints/start.odb
  }
}
puts "detailed route starts from $route_from"

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $route_from
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc

# DETAILED ROUTE
# The router follows the global guides on M2 to M7. ROUTE_END_ITERATION is
# the last optimization iteration that it runs: 0 runs iteration 0 alone,
# and a negative value leaves the option out, so that the router runs until
# no violation is left or its own last iteration has run. The first pass (route_d20, runs/route_d20.rst) was
# capped at iteration 0, which took 50 minutes at 14 threads and left 50,021
# violations on guides that filled M2 and M3; the global route now keeps
# more of M2 and M3 free, and the route runs to the end. The router's report
# goes to drc.rpt.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set last_iteration {}
if {$::env(ROUTE_END_ITERATION) >= 0} {
  set last_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}

# On a start from a checkpoint every net that has wires is kept through
# iterations 0 to 2, and repair resumes with the costs of iteration 3.
# ROUTE_END_ITERATION then counts from iteration 0 of the resumed route, not
# from the iteration that the checkpoint was written after.
detailed_route_debug -snapshot_dir $checkpoints
set_debug_level DRT snapshot 1
set start [clock seconds]
set cleared [route_with_retries [ord::get_db_block] [list -output_drc $reports/drc.rpt -save_guide_updates \
  -drc_report_iter_step 1 -verbose 1 {*}$last_iteration]]
puts "[llength $cleared] nets lost their wires to DRT-1231 retries"
puts "detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS AND CONNECTIVITY
check_antennas -report_file $reports/antennas.rpt
write_db $build/5_route.odb

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports

# CLEAN UP
# Checkpoints left by earlier inputs go as well.
file delete -force $build/route_checkpoints
