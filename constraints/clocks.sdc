# MODE
# Sign-off reads these constraints once for each of its modes (func, shift).
# The flow names no mode, which leaves scan_en and test_mode free at the
# functional period so that shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}

# CLOCK
set clock_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The mode is set before any port budget, because a clock gate whose test
# enable is held high changes which registers the mean clock arrival counts.
if {$mode eq "func"} {
  # Functional operation holds both test controls low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shifting holds scan enable high and takes reset from the pin.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
