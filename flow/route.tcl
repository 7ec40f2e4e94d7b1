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
# The router follows the global guides on M2 to M7. Its violation report is
# written every five iterations so that a run that does not converge shows
# early.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set start [clock seconds]
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -drc_report_iter_step 5 -verbose 1
puts "detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS AND CONNECTIVITY
check_antennas -report_file $reports/antennas.rpt
write_db $build/5_route.odb

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports
