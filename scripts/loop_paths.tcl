# SCHEDULER LOOP PATHS
# The worst setup path into the D pins of each channel's bank_ready flops
# (doc/scheduler_loop.rst), with the parasitics and corners the caller has
# loaded. Returns one line a channel; fails if a channel has no such flop
# or no timed path into them. Sourced by scripts/loop_slack.tcl and by the
# ECO stage (eco/eco_stage.tcl at placement, eco/eco_finish.tcl on the
# routed wires).
proc loop_slack_lines {scene_args} {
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
  set lines {}
  foreach channel {0 1 2 3} {
    if {![dict exists $flops $channel]} {
      error "channel $channel: no bank_ready flop found"
    }
    set pins [dict get $flops $channel]
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 {*}$scene_args]
    if {[llength $paths] != 1} {
      error "channel $channel: no timed path into its bank_ready flops"
    }
    set path [lindex $paths 0]
    lappend lines [format "loop channel %d: %d flops, worst slack %.1f ps at %s" $channel [llength $pins] \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
  return $lines
}
