source flow/settings.tcl
source flow/report.tcl
source flow/slvt_swaps.tcl
source flow/port_buffers.tcl

set build build/kigoma
set reports $build/reports/global_route
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/4_1_spares.odb
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc
set_kit_padding
set block [ord::get_db_block]

# PORT BUFFERS
# The scan reorder of the tree stage leaves the scan ports without their
# buffers (flow/port_buffers.tcl). They are put back before the global
# route, so that their nets are routed with all others and the repair on the
# routed database does not have to route them.
set unbuffered [unbuffered_outputs $block]
foreach bterm $unbuffered {
  buffer_output_port $block $bterm $port_buffer_cell
}
if {[llength [unbuffered_outputs $block]] > 0} {
  error "output ports still without a buffer: [join [lmap b [unbuffered_outputs $block] {$b getName}] {, }]"
}
puts "[llength $unbuffered] output ports got their buffer back"
set unbuffered_in [unbuffered_inputs $block]
foreach bterm $unbuffered_in {
  buffer_input_port $block $bterm $port_buffer_cell
}
if {[llength [unbuffered_inputs $block]] > 0} {
  error "input ports still without a buffer: [join [lmap b [unbuffered_inputs $block] {$b getName}] {, }]"
}
puts "[llength $unbuffered_in] input ports got their buffer back"
if {[llength $unbuffered] + [llength $unbuffered_in] > 0} {
  detailed_placement
}

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7; M8 and M9 carry the grid
# only. With the kit's flat 25% adjustment (route_d20) the guides filled M2
# and M3 (55% and 47% used) and left M7 at 2%, and 91% of the detailed
# router's violations lay on M2 to M4, most at the cells' pins on M2. The
# adjustments below keep 60% of M2 and 45% of M3 free. Tried on the placed
# database of route_d20 (global route alone): M2 60.6%, M3 52.1%, M4 51.6%,
# M7 6.5% of the reduced capacity, no overflow, wire length 902,628 um
# (+0.8%). With 0.7 on M2 and 0.55 on M3 the global router was still
# removing overflow in its eighth extra iteration when it was stopped, and
# 0.5 and 0.35 left 233,283 of demand on M2 against 178,198.
#
# The spread placements need about 20% more wire (placement estimate
# 1,015,367 um padded and 1,004,788 um at density 0.57, against 825,313 um
# packed). With the adjustments above the padded one was still removing
# overflow in its eighteenth extra iteration after 40 minutes, and with
# 0.5, 0.35, 0.2 and 0.1 it converged after 14, so those are used.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Neither critical-net preference nor resistance-aware layer assignment is
# used. With both, grt_order_d20 ended with 2 overflows on M6 after 30
# congestion passes, and with the second alone it had not converged after 35
# (the same database converged after 14 without them).
set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
puts "global route took [expr {[clock seconds] - $start}] s"

# REPAIR ON ROUTED WIRES
# Slew, load and timing are repaired again on global-route parasitics, and
# only the nets that legalization moves are routed again. Setup repair is
# capped here, because each of its iterations recomputes the whole design's
# required times (about 1.5 s at this size, and the tree stage's repair took
# 82 minutes). What is left goes to the repair on the routed database.
# Slew and load are repaired with margins for the routed wires, which are
# longer than the guides. On route_d20, repaired to the limit here, the
# detailed route left 2,934 pins over the 0.32 ns limit at SS. With 15% on
# route_pass10_d20 it left 24, up to 0.351 ns (29% over this stage's
# target), and one output 6% over its capacitance limit.
set slew_margin_percent 25
set cap_margin_percent 10

# Setup and hold keep margins for the loss from these parasitics to the
# extracted routed wires, measured on route2_d20: setup went from -21.8 to
# -55.8 ps and hold from +8.7 to 0.0 ps at FF.
#
# Setup is repaired with clock reconvergence pessimism removal off. Timing
# the whole block then took 17 s against 91 s (cts_d20's database), and the
# pessimism it keeps (18 ps on the worst path there) counts as part of the
# setup margin. Hold is repaired with it on, because there the pessimism
# would cost a buffer on most register pairs.
#
# Hold keeps 10 ps, the loss measured on route2_d20 (+8.7 to 0.0 ps). With
# 20 ps, grt_pad_d20 found 9,542 endpoints to repair from -37.1 ps and had
# not finished after more than 100 minutes.
set setup_margin_ps 10
set hold_margin_ps 10
set start [clock seconds]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
set sta_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -max_iterations 400
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_setup.rpt

# The nets that setup repair adds are timed on estimates until they are
# routed, so setup is repaired once more on their routes, and hold after it.
# grt_hold10_d20's repair reached -62.8 ps, and the incremental route of its
# new nets then read -350.8 ps: a rebuffer net of 81 um across the window of
# channel 2 took 71 fF and 404 ps of wire.
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -max_iterations 200
set sta_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
puts "repair on routed wires took [expr {[clock seconds] - $start}] s"

# SLVT MARGIN FOR THE ROUTED WIRES
# route_cap_d20 read +12.9 ps at SS here and -51.6 ps on its extracted
# routed wires (sign-off's slack check on the route's iteration-8
# checkpoint): the worst paths lose about 65 ps from the global-route
# estimate to the routed wires, and the repair on the routed database then
# needed 395 SLVT swaps and the resizer, whose new cells cost a reroute.
# Here, on the final global routes, the data cells of every path under a
# 65 ps setup margin take their SLVT twins (same footprint and pins, so
# neither placement nor routes change), at most 8,000 cells, which keeps
# the SLVT share under 20% against the flow's 32% bound (8.8% on
# final_pass10_d20). route_pass10_d20 lost 59 ps from this stage's report
# to its extracted wires, and the swaps time without pessimism removal,
# which on the worst paths takes 10 to 18 ps off the margin.
# The parasitics are estimated again after each round of swaps
# (flow/slvt_swaps.tcl). Faster data cells can only lower hold slack, so a swapped cell on a hold
# path left under 5 ps at the hold corner takes its LVT cell back.
set slvt_margin_ps 65
set slvt_max_swaps 8000
set hold_floor_ps 5
set start [clock seconds]
estimate_parasitics -global_routing
set sta_crpr_enabled 0
lassign [swap_failing_paths "margin swaps" $slvt_margin_ps $slvt_max_swaps 2000 -global_routing] \
  margin_swaps margin_rounds margin_cells
set sta_crpr_enabled 1
set swapped_here {}
foreach inst $margin_cells {
  dict set swapped_here [$inst getName] $inst
}
set taken_back 0
for {set round 1} {$round <= 5} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $hold_floor_ps]
  set this_round 0
  foreach end $ends {
    foreach inst [data_cells $end] {
      if {![dict exists $swapped_here [$inst getName]]} {
        continue
      }
      set twin [lvt_twin [$inst getMaster]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        dict unset swapped_here [$inst getName]
        incr this_round
      }
    }
  }
  puts "margin swaps, hold round $round: [llength $ends] hold endpoints under $hold_floor_ps ps,\
    $this_round cells back to LVT"
  estimate_parasitics -global_routing
  incr taken_back $this_round
  if {$this_round == 0} {
    break
  }
}
puts [format "SLVT margin: %d cells swapped, %d taken back for hold; setup %.1f ps at %s, hold %.1f ps at %s; took %d s" \
  $margin_swaps $taken_back [sta::worst_slack -max -scene $setup_corner] $setup_corner \
  [sta::worst_slack -min -scene $hold_corner] $hold_corner [expr {[clock seconds] - $start}]]

# ANTENNAS
# The kit's technology file gives no antenna ratios, so this check has
# nothing to judge; it is run so that a rule added to the kit is not missed.
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose

write_db $build/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $reports
write_layout_facts $reports/global_route.json global_route [dict create]
