source flow/settings.tcl
source flow/report.tcl

set build build/kigoma
set reports $build/reports/global_place
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/2_floorplan.odb
set_kit_dont_use
read_flow_sdc
set_kit_rc

# GLOBAL PLACEMENT
# The buffer trees that logic mapping built stay in. Removed, they were
# rebuilt by repair_design for slew and fanout alone, which left placement
# 577 ps short and took 17 minutes; kept, it is 263 ps short after a
# 80 s repair (runs/synthesis_gap.rst). The placer is routability-driven
# only, because its timing-driven mode kept repair passes that took half an
# hour and left worse slack.
#
# A density of 0.57, just above the cells' 56% of the core, spreads them
# over the whole core (densest 20 x 13 um tile 57%). At 0.62 the placer
# packed the south band to 64% and left the south-east corner empty.
set_kit_padding
set start [clock seconds]
global_placement -routability_driven -density 0.57 -pad_left $placement_padding \
  -pad_right $placement_padding
puts "global placement took [expr {[clock seconds] - $start}] s"

# BUFFER TREES
# abc's buffer trees are dealt out again by location (flow/buffer_trees.tcl),
# and the placer then places the cells once more from where they are, so that
# the sinks follow their new buffers. On place_spread_d20's floorplan
# database this took the legalized half-perimeter wire from 674,315 um to
# 632,906 um in the place stage (place_regroup_d20, runs/buffer_trees.rst).
source flow/buffer_trees.tcl
set start [clock seconds]
lassign [regroup_buffer_trees] trees sinks buffers
puts "regrouped $trees buffer trees: $sinks sinks moved to another net of their tree, $buffers buffers moved"
lassign [spread_tree_buffers 6.0 4.0 2.0] densest_before densest_after spread cap
puts "abc buffers per 6 x 4 um tile: at most $densest_before before, $densest_after after; $spread buffers moved to tiles under the cap of $cap"
global_placement -incremental -routability_driven -density 0.57 -pad_left $placement_padding \
  -pad_right $placement_padding
puts "buffer trees took [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
source flow/scan_stitch.tcl
stitch_scan_chains 16 build/kigoma/reports/scan_chains.txt

# LEGALIZATION
# The database is legalized here so that keep-outs and taps can be judged on
# it before timing repair.
detailed_placement

# CONSTRAINT CHECK
# An endpoint or port that check_setup lists still counts as constrained when
# a timed path reaches it. That is the case for rst_n into the synchronizer,
# which only a set_max_delay bounds.
utl::redirectStringBegin
check_setup -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
set misses {}
set kind ""
foreach line [split $log \n] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    if {![regexp {unconstrained endpoint|missing set_(in|out)put_delay} $kind]} {
      lappend misses $kind
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> object]} {
    if {[string match *unconstrained* $kind]} {
      set paths [find_timing_paths -to [get_pins $object] -path_delay max]
    } elseif {[string match *output* $kind]} {
      set paths [find_timing_paths -to [get_ports $object] -path_delay max]
    } else {
      set paths [find_timing_paths -from [get_ports $object] -path_delay max]
    }
    if {[llength $paths] == 0} {
      lappend misses "$object ($kind)"
    }
  }
}
if {[llength $misses] > 0} {
  error "unconstrained: [join $misses {, }]"
}
write_db $build/3_1_global.odb

# REPORTS
write_layout_facts $reports/global_place.json global_place [dict create]
