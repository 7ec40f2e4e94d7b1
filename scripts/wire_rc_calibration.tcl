# CALIBRATION OF THE WIRE ESTIMATES
# Compares, on a routed database, each endpoint's setup slack at placement
# parasitics with its slack on the routed extraction, for a grid of scales
# of the kit's signal wire capacitance and resistance, and writes the mean
# and rms of the difference for each pair. Two sets of endpoints are
# compared: the changed endpoints of an ECO stage (CALIB_STATE, its
# eco_state.tcl) and the block's endpoints within 150 ps of zero on the
# routed extraction. eco/eco_stage.tcl takes its ECO_WIRE_CAP_SCALE and
# ECO_WIRE_RES_SCALE from this table (runs/eco_rel3.rst, Wire estimates).
#
# Run by hand from the repository's top, at the slow corner alone:
#   CALIB_DB=build/kigoma_eco/objects/eco_routed.odb
#   CALIB_SPEF=build/kigoma_eco/reports/routed.spef
#   CALIB_STATE=build/kigoma_eco/objects/eco_state.tcl CALIB_OUT=calib.txt
#   SDC_FILES="constraints/clocks.sdc constraints/io.sdc constraints/scan.sdc constraints/flow.sdc"
#   openroad -no_init -no_splash -threads 8 -exit scripts/wire_rc_calibration.tcl
source flow/settings.tcl
source flow/report.tcl
source eco/eco_common.tcl

foreach name {CALIB_DB CALIB_SPEF CALIB_STATE CALIB_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {CALIB_DB CALIB_SPEF CALIB_STATE} {
  if {![file readable $::env($name)]} {
    error "$name $::env($name) can't be read"
  }
}
source $::env(CALIB_STATE)
read_kit_liberty [list $setup_corner]
read_db $::env(CALIB_DB)
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc

set in [open $::platform_dir/setRC.tcl]
set text [read $in]
close $in
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> kit_res kit_cap]} {
  error "$::platform_dir/setRC.tcl sets no signal wire RC"
}

set changed {}
foreach pair $endpoint_pin_names {
  set pin [get_pins [join $pair /]]
  if {[llength $pin] != 1} {
    error "changed endpoint [join $pair /] is not in $::env(CALIB_DB)"
  }
  lappend changed $pin
}

proc slacks {to} {
  set result {}
  if {$to eq ""} {
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -group_path_count 3000 \
      -endpoint_path_count 1 -slack_max 150]
  } else {
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -to $to -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 300]
  }
  foreach end $ends {
    dict set result [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  return $result
}

proc compare {label reference now} {
  set count 0
  set sum 0.0
  set squares 0.0
  dict for {pin slack} $reference {
    if {[dict exists $now $pin]} {
      set difference [expr {[dict get $now $pin] - $slack}]
      incr count
      set sum [expr {$sum + $difference}]
      set squares [expr {$squares + $difference * $difference}]
    }
  }
  if {$count == 0} {
    error "no $label endpoint is found both at placement parasitics and on the extraction"
  }
  return [format "%s %d endpoints, mean %.1f ps, rms %.1f ps" $label $count [expr {$sum / $count}] \
    [expr {sqrt($squares / $count)}]]
}

read_spef $::env(CALIB_SPEF)
set reference_changed [slacks $changed]
set reference_all [slacks ""]
if {[dict size $reference_changed] == 0 || [dict size $reference_all] == 0} {
  error "the routed extraction gives no endpoint to compare"
}
set out [open $::env(CALIB_OUT) w]
puts $out "# written by scripts/wire_rc_calibration.tcl from $::env(CALIB_DB) and $::env(CALIB_SPEF)"
puts $out "# slack at placement parasitics less slack on the extraction, slow corner"
puts $out "# reference: [dict size $reference_changed] changed endpoints, [dict size $reference_all] endpoints within 150 ps"
foreach cap_scale {1.0 1.25 1.5 1.75 2.0} {
  foreach res_scale {1.0 1.5 2.0} {
    set_wire_rc -signal -resistance [expr {$kit_res * $res_scale}] -capacitance [expr {$kit_cap * $cap_scale}]
    estimate_parasitics -placement
    set line "capacitance x$cap_scale resistance x$res_scale:\
      [compare changed $reference_changed [slacks $changed]];\
      [compare within_150ps $reference_all [slacks {}]]"
    puts $line
    puts $out $line
    flush $out
  }
}
close $out
