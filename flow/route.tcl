source flow/settings.tcl
source flow/report.tcl

set build build/kigoma
set reports $build/reports/route
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/5_1_grt.odb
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
set start [clock seconds]
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -drc_report_iter_step 1 -verbose 1 \
  {*}$last_iteration
puts "detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS AND CONNECTIVITY
check_antennas -report_file $reports/antennas.rpt
write_db $build/5_route.odb

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports
