source flow/settings.tcl
source flow/report.tcl

set build build/kigoma
set reports $build/reports/floorplan
file mkdir $reports

# NETLIST
read_kit_lefs
read_kit_liberty [list $setup_corner $hold_corner]
read_verilog $build/1_synth.v
link_design kigoma
set_kit_dont_use
read_flow_sdc
set_kit_rc

# NETLIST AREA
# The core is sized before the scan swap and before hold repair, so both are
# counted here: every plain flop grows to SDFHx1, and each macro data input
# is given about five hold buffers.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFF* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
    incr flop_count
  }
}
if {$flop_count == 0} {
  error "no plain flops in the netlist, so the scan swap has nothing to do"
}

# BAND AREAS
# Synthesis counts the cell area of every unit. The north band holds ingress,
# crossbar and configuration, and the south band the schedulers and the
# completion unit, whose buffers and channel pins are south.
set unit_area {}
set stat [open $build/1_synth.stat]
foreach line [split [read $stat] \n] {
  if {[regexp {^(\w+)\s+\d+\s+\d+\s+([0-9.]+)$} $line -> unit area]} {
    dict set unit_area $unit $area
  }
}
close $stat
set north_area 0.0
foreach unit {ingress_port command_crossbar config_registers} {
  if {![dict exists $unit_area $unit]} {
    error "the synthesis report has no area for $unit"
  }
  set north_area [expr {$north_area + [dict get $unit_area $unit]}]
}
set south_area 0.0
foreach unit {completion_unit window bank_state age_matrix refresh_timer channel_scheduler} {
  if {![dict exists $unit_area $unit]} {
    error "the synthesis report has no area for $unit"
  }
  set south_area [expr {$south_area + [dict get $unit_area $unit]}]
}

set scan_master [$db findMaster $scan_flop_cell]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set scan_growth [expr {$flop_count * $scan_area - $flop_area}]

set hold_master [$db findMaster BUFx2_ASAP7_75t_[vt_cell_suffix $vt_main]]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set hold_pins 0
foreach inst $macros {
  set clock_pins {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells [[$inst getMaster] getName]] 0]] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins [get_name $pin]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {[lsearch -exact $clock_pins [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr hold_pins
    }
  }
}
set hold_buffers [expr {5 * $hold_pins}]
set hold_growth [expr {$hold_buffers * $hold_area}]

# DIE SIZE
# The die is 1.6 times as wide as it is tall, and the core inside a 2.16 um
# margin is sized for 54% utilization. Its width is snapped to four equal
# slices on the site grid and its height to pairs of rows.
set target_utilization 0.54
set aspect 1.6
set margin 2.16
set site_width 0.054
set row_height 0.27
set planned_area [expr {$cell_area + $scan_growth + $hold_growth + $macro_area}]
set core_target [expr {$planned_area / $target_utilization}]

set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width_raw [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set slice_grid [expr {4 * $site_width}]
set core_width [expr {round(($die_width_raw - 2 * $margin) / $slice_grid) * $slice_grid}]
set core_height [expr {round(($die_width_raw / $aspect - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set planned_utilization [expr {$planned_area / ($core_width * $core_height)}]

# FIXED OUTLINE
# The die was fixed at RTL freeze from this derivation. A netlist that would
# derive another die stops the stage, because the outline is now a locked
# target and must not follow the netlist.
set fixed_die {207.576 129.600}
if {abs($die_width - [lindex $fixed_die 0]) > 0.001 || abs($die_height - [lindex $fixed_die 1]) > 0.001} {
  error [format "the derivation gives a %.3f x %.3f um die, not the fixed %.3f x %.3f um outline" \
    $die_width $die_height {*}$fixed_die]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set derivation [list \
  [format "standard cells in the netlist %10.1f um2" $cell_area] \
  [format "scan growth, %5d flops      %10.1f um2" $flop_count $scan_growth] \
  [format "hold buffers, 5 x %4d pins   %10.1f um2" $hold_pins $hold_growth] \
  [format "macros, %d                    %10.1f um2" [llength $macros] $macro_area] \
  [format "planned area                 %10.1f um2" $planned_area] \
  [format "core for %.0f%% utilization     %10.1f um2" [expr {100 * $target_utilization}] $core_target] \
  [format "core                  %8.3f x %7.3f um" $core_width $core_height] \
  [format "die                   %8.3f x %7.3f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "planned utilization          %10.2f %%" [expr {100 * $planned_utilization}]]]

# MACROS
# Slice c holds queue macro Qc at its west side, mirrored so that its pins face
# east, and reorder macro Rc at its east side with its pins facing west. Rc and
# Q(c+1) stand back to back on the slice boundary, Q0 and R3 on the core
# edges.
#
# The macro row splits the free height between the north and south bands in
# proportion to their cell area. Each macro's y stays on a 2.16 um pitch,
# which puts its M4 pins on tracks and its edges on row boundaries.
set slice_width [expr {$core_width / 4.0}]
set macro_grid 2.16
set macro_height 0.0
foreach inst $macros {
  set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / double($dbu))}]
}
set free_height [expr {$core_height - $macro_height}]
set south_share [expr {$south_area / ($north_area + $south_area)}]
set row_middle [expr {$core_y0 + $free_height * $south_share + $macro_height / 2.0}]
lappend derivation [format "north band logic             %10.1f um2" $north_area] \
  [format "south band logic             %10.1f um2" $south_area] \
  [format "macro row centre             %10.3f um" $row_middle]
set report [open $reports/size.txt w]
puts $report [join $derivation \n]
close $report
puts [join $derivation \n]

set placed_macros {}
set macro_lines {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {\[(\d+)\]} [string map {\\ {}} $name] -> index] || $index > 3} {
    error "macro $name carries no channel index"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {round(($row_middle - $height / 2.0) / $macro_grid) * $macro_grid}]
  switch -glob $master {
    fakeregfile_128x64 {
      set x [expr {$core_x0 + $index * $slice_width}]
      set orientation MY
      set role Q$index
    }
    fakeregfile_64x64 {
      set x [expr {$core_x0 + ($index + 1) * $slice_width - $width}]
      set orientation R0
      set role R$index
    }
    default {
      error "macro $name has an unplanned master $master"
    }
  }
  if {[lsearch $placed_macros $role] >= 0} {
    error "two macros claim $role"
  }
  lappend placed_macros $role
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend macro_lines [format "%-3s %-48s %-19s %-3s %8.3f %8.3f" $role [string map {\\ {}} $name] \
    $master $orientation $x $y]
}
set report [open $reports/macros.txt w]
puts $report [join [lsort $macro_lines] \n]
close $report
puts [join [lsort $macro_lines] \n]
if {[llength $placed_macros] != 8} {
  error "expected eight macros, found [llength $placed_macros]"
}

# PINS
# NoC ports go north in port order, two ports over each slice. Channel ports
# go south over their own slice, with clk alone in the middle of the edge.
# Reset, test and scan pins go west.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

for {set port 0} {$port < 8} {incr port} {
  set names [concat [port_names req${port}_*] [port_names rsp${port}_*]]
  set x0 [expr {$core_x0 + $port * $slice_width / 2.0}]
  set x1 [expr {$x0 + $slice_width / 2.0}]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1 -group -order
}

# clk takes the M5 track nearest the middle of the edge.
set clock_x [expr {round(($die_width / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
set pin_gap 1.0
for {set channel 0} {$channel < 4} {incr channel} {
  set names [port_names ch${channel}_*]
  set x0 [expr {$core_x0 + $channel * $slice_width}]
  set x1 [expr {$x0 + $slice_width}]
  if {$channel == 1} {
    set x1 [expr {$clock_x - $pin_gap}]
  }
  if {$channel == 2} {
    set x0 [expr {$clock_x + $pin_gap}]
  }
  set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1 -group -order
}

set west_names [concat rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $west_names -region left:*

place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.048 0.5} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
# Rows are cut back 2.16 um beside every macro, which leaves room for the M4
# pin escapes, and 1.08 um above and below. A row beside a macro that is too
# short for a tap stops the flow here.
set halo_x 2.16
set halo_y 1.08
set tap_cell TAPCELL_ASAP7_75t_[vt_cell_suffix $vt_main]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    incr untapped
    puts "row [$row getName] has no tap"
  }
}
if {$untapped > 0} {
  error "$untapped rows have no tap"
}

# POWER GRID
source flow/pdn.tcl
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "the $net grid is not connected"
  }
}

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

# REPORTS
write_db $build/2_floorplan.odb
write_layout_facts $reports/floorplan.json floorplan \
  [dict create target_utilization $target_utilization planned_utilization $planned_utilization \
     planned_area_um2 $planned_area scan_growth_um2 $scan_growth hold_growth_um2 $hold_growth \
     hold_pins $hold_pins]
