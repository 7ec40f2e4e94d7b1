source flow/settings.tcl
source flow/report.tcl

set corner $::env(CLOCK_CORNER)
read_kit_liberty [list $corner]
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_flow_sdc
read_spef $::env(CLOCK_SPEF)

# SHIFT MODE
# Shift mode holds scan_en at 1, and scan_en drives the test enable (SE) of
# every clock gate, which is then open. OpenSTA passes no rising edge through
# a clock gate whose enable is held constant, so the registers behind the
# gates would get no arrival. In this mode the case on scan_en is therefore
# moved from the port to the scan enables of the registers: the clock gates'
# test enables are left free, as in the functional mode, and the tree, its
# cells and its wires are timed as they are. Any other register input that
# scan_en reaches keeps no case, which changes no clock arrival.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set held {}
  foreach pin [sta::all_registers -data_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SE" && ![string match ICG* [get_property $inst ref_name]]} {
      lappend held $pin
    }
  }
  if {[llength $held] == 0} {
    error "shift mode: no register scan enable found"
  }
  set_case_analysis 1 $held
  puts "shift mode: case 1 moved from scan_en to [llength $held] register scan enables"
}

# SINKS
# Clock gates belong to the tree and are no sinks.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeregfile* $master]} {
    foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  error "no clock sink found"
}

# TABLE
# A sink that the timer leaves without a rising arrival is written as none.
set out [open $::env(CLOCK_OUT) w]
puts $out "# corner $corner mode $::env(SIGNOFF_MODE) sinks [dict size $sinks]"
puts $out "# pin early_ps late_ps slew_ps"
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set known 1
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value] || abs([sta::time_ui_sta $value]) > 1e-6} {
      set known 0
    }
  }
  if {!$known} {
    puts $out "$name none none none"
  } else {
    puts $out [format "%s %.2f %.2f %.2f" $name [expr {[sta::time_ui_sta $early] * 1e12}] \
      [expr {[sta::time_ui_sta $late] * 1e12}] [expr {[sta::time_ui_sta $slew] * 1e12}]]
  }
}
puts $out "# end"
close $out
