source flow/settings.tcl
source flow/report.tcl
source flow/clock_report.tcl
source flow/clock_trim.tcl
source flow/scan_stitch.tcl

set build build/kigoma
set reports $build/reports/cts
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/3_place.odb
set_kit_dont_use
read_flow_sdc
set_kit_rc
set_kit_padding

# SETTINGS
# BUFx12 keeps the tree shallow on M5 wires. The tree buffers are SLVT,
# because an LVT tree reached 348 ps of insertion at SS before routing,
# against the limit of 350, where SLVT gave 308. Hold is repaired to a
# margin over the flow's placement estimate of the parasitics.
set clock_root_cell BUFx12_ASAP7_75t_SL
set clock_buffer_cells {BUFx12_ASAP7_75t_SL}
set clock_delay_cell BUFx2_ASAP7_75t_L
set hold_margin_ps 10

# CLOCK TREE
# One tree of SLVT BUFx12 buffers from the clock pin at the south middle.
# Clock wires are estimated as M5 (set_kit_rc), where the tree is routed. The
# register-file clock pins hang behind their ICGx4 gates, which are sinks of
# the register tree like the registers' own gates, so the macros are not on a
# tree of their own.
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -balance_levels -repair_clock_nets
puts "clock tree took [expr {[clock seconds] - $start}] s"

# SKEW TRIM
# Early groups are aligned to the arrival that 90% of the sinks reach. A
# group that launches paths keeps 40 ps of their slack, which is about the
# loss from the placement estimate to the routed wires (route2_d20: -21.8 ps
# at global route, -55.8 ps routed).
set_propagated_clock [all_clocks]
set start [clock seconds]
set launch_margin_ps 40
set trimmed [trim_clock_tree $clock_delay_cell 16 4 0.9 $launch_margin_ps]
puts "clock trim inserted $trimmed buffers in [expr {[clock seconds] - $start}] s"

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' propagated mean arrival.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
detailed_placement

# SCAN ORDER
# On cts_pad_d20, 5,159 of the 6,378 hold endpoints were scan inputs whose
# neighbour in the chain hangs on another leaf. Grouping each chain by leaf
# left 1,139 scan inputs under the 10 ps margin, for about twice the
# flop-to-flop length (24,929 to 50,923 um).
reorder_scan_chains_by_clock 16 $build/reports/scan_chains.txt
estimate_parasitics -placement
report_clock_tree $reports/tree_before_repair.txt

# TIMING REPAIR
# Setup first, then hold with a margin for the difference between the flow's
# placement estimate and extracted parasitics at sign-off.
# Setup is repaired with clock reconvergence pessimism removal off, which
# times the block about five times faster (91 s against 17 s on cts_d20)
# and keeps up to 18 ps of pessimism as margin. cts_pad_d20 took 83 minutes
# with it on.
set start [clock seconds]
set sta_crpr_enabled 0
repair_timing -setup -skip_last_gasp
set sta_crpr_enabled 1
puts "setup repair took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin_ps
puts "hold repair took [expr {[clock seconds] - $start}] s"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports
report_clock_tree $reports/tree.txt
write_layout_facts $reports/cts.json cts [dict create]
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/cts.png
