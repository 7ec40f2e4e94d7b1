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

  # CLOCK GATES UNDER A HELD TEST ENABLE
  # The kit's clock gates have their only rising CLK to GCLK arc without a
  # condition, beside a fall-only arc with when "(ENA) + (!ENA * SE)". OpenSTA
  # turns the unconditional arc off while that condition is true, so with SE
  # held at 1 (shift mode) no rising edge leaves a gate. The test enable of
  # each such gate is made don't-care here, which passes the clock as with SE
  # low, and every other pin that the mode holds keeps its value.
  suppress_message STA 1521
  set released {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      dict set released [get_full_name $pin] $pin
    }
  }
  if {[dict size $released] > 0} {
    set_logic_dc [dict values $released]
  }

  # CLOCK ARRIVAL
  # Every register and macro clock pin must see the clock and no endpoint may
  # go unconstrained, or the report would leave registers out unseen.
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  if {[dict size $sinks] == 0} {
    error "timing report: no register clock pin found"
  }

  # Times in ps. The timer gives INF or -INF where nothing arrives.
  proc known_time {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
  }
  set unclocked {}
  dict for {pin_name pin} $sinks {
    if {![known_time [get_property $pin arrival_max_rise]] || ![known_time [get_property $pin arrival_min_rise]]} {
      lappend unclocked $pin_name
    }
  }

  # The timer also lists endpoints that only a path delay constrains (the
  # bound on rst_n), which do have a slack. A test enable made don't-care has
  # a check but no data arriving, so it is no unconstrained endpoint of the
  # mode.
  set unconstrained {}
  foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set names [lrange $problem 1 end]
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex $problem 0] -> count]
        || $count != [llength $names]} {
      error "timing report: unread endpoint check result: [lindex $problem 0]"
    }
    foreach pin_name $names {
      if {[dict exists $released $pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
      }
      if {$pin eq "" || (![known_time [get_property $pin slack_max]] && ![known_time [get_property $pin slack_min]])} {
        lappend unconstrained $pin_name
      }
    }
  }

  set mode $::env(SIGNOFF_MODE)
  set corner $::env(REPORT_CORNER)
  set summary [list "clock arrival, mode $mode, corner $corner" \
    "register and macro clock pins [dict size $sinks], clocked [expr {[dict size $sinks] - [llength $unclocked]}]" \
    "clock gate test enables held at 1 and made don't-care [dict size $released]" \
    "unconstrained endpoints [llength $unconstrained]"]
  puts [join $summary \n]
  if {[llength $unclocked] > 0} {
    error "timing report: FAIL: [llength $unclocked] register clock pins have no clock arrival\
      ([join [lrange $unclocked 0 9] { }])"
  }
  if {[llength $unconstrained] > 0} {
    error "timing report: FAIL: [llength $unconstrained] endpoints are unconstrained\
      ([join [lrange $unconstrained 0 9] { }])"
  }

  set name $views/timing_${mode}_${corner}.rpt
  set out [open $name w]
  puts $out [join $summary \n]
  close $out
  report_worst_slack -max -digits 1 >> $name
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
