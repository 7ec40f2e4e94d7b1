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
# The buffers that logic mapping left are taken out first: they are BUFx2
# trees sized without wires, and repair rebuilds them after placement. The
# placer is routability-driven only, because its timing-driven mode keeps
# repair passes that took half an hour and left worse slack.
set start [clock seconds]
remove_buffers
global_placement -routability_driven -density 0.62
puts "global placement took [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
source flow/scan_stitch.tcl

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
