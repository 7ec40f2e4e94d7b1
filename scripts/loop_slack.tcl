# SCHEDULER LOOP SLACK
# The worst setup slack at the D pins of each channel's bank_ready flops, in
# the functional mode at one corner, on a final database and a SPEF of it
# (doc/scheduler_loop.rst). Environment: LOOP_DB, LOOP_SPEF, LOOP_CORNER
# (slow, typical or fast), SDC_FILES and SIGNOFF_MODE=func.
source flow/settings.tcl
source flow/report.tcl

read_kit_liberty [list $::env(LOOP_CORNER)]
read_db $::env(LOOP_DB)
set ::clock_tree_built 1
read_flow_sdc
read_spef $::env(LOOP_SPEF)

set flops {}
foreach cell [get_cells -hierarchical *u_bank_state.bank_ready*] {
  if {[regexp {^g_channel\\?\[(\d)\\?\]\.u_channel_scheduler\.u_bank_state\.bank_ready} [get_full_name $cell] -> channel]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend flops $channel $pin
      }
    }
  }
}
foreach channel {0 1 2 3} {
  if {![dict exists $flops $channel]} {
    error "channel $channel: no bank_ready flop found"
  }
  set pins [dict get $flops $channel]
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "channel $channel: no timed path into its bank_ready flops"
  }
  set path [lindex $paths 0]
  puts [format "loop channel %d: %d flops, worst slack %.1f ps at %s" $channel [llength $pins] \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
