source flow/settings.tcl
source flow/report.tcl

# VIEW_BUILD names the revision's build folder (build/kigoma by default,
# build/kigoma_eco for the ECO), and VIEW_LIBRARY the prefix of the timing
# models' library names.
set build [expr {[info exists ::env(VIEW_BUILD)] ? $::env(VIEW_BUILD) : "build/kigoma"}]
set library [expr {[info exists ::env(VIEW_LIBRARY)] ? $::env(VIEW_LIBRARY) : "kigoma"}]
set views $build/views
file mkdir $views
set view $::env(VIEW)

# DESIGN
# A timing view is written in a session with its corner alone, so that no
# other corner's delays leak into it.
if {$view in {slow fast typical}} {
  read_kit_liberty [list $view]
} elseif {$view eq "report"} {
  read_kit_liberty [list $::env(REPORT_CORNER)]
} else {
  read_kit_liberty [list typical]
}
read_db $build/6_final.odb

# PARASITICS
if {$view eq "spef"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/kigoma.spef
  exit
}

# ABSTRACT AND NETLIST
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/kigoma.lef
  write_verilog $views/kigoma.v
  exit
}

# CONSTRAINTS
set ::clock_tree_built 1
if {$view eq "sdc"} {
  read_flow_sdc
  write_sdc -no_timestamp $views/kigoma_$::env(SIGNOFF_MODE).sdc
  exit
}

# TIMING REPORTS
# One corner and one mode a session, on the view's parasitics and with the
# constraints as the block is signed off.
if {$view eq "report"} {
  read_flow_sdc
  read_spef $views/kigoma.spef
  set name $views/timing_$::env(SIGNOFF_MODE)_$::env(REPORT_CORNER).rpt
  report_worst_slack -max -digits 1 > $name
  report_worst_slack -min -digits 1 >> $name
  report_tns -digits 1 >> $name
  report_check_types -max_slew -max_capacitance -violators >> $name
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $name
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $name
  exit
}

# TIMING MODEL
# The parent supplies the boundary driver, so the views are written without
# the constraints' driving cell, which would otherwise count into every arc.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
read_flow_sdc
read_spef $views/kigoma.spef
write_timing_model -library_name ${library}_$view $views/kigoma_$view.lib
