source flow/settings.tcl
source flow/report.tcl

set build build/kigoma
set reports $build/reports/spares
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/4_cts.odb
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc
set_kit_padding

# SPARE GATES
# The refresh-postponement change (design notes, Engineering change) needs
# about 72 to 86 gates in each channel scheduler and about 20 beside the
# configuration registers. Each cluster is centred on the registers that
# the change touches, with inputs tied low, outputs open and dont_touch set,
# so that repair leaves it alone. No spare is a flop: the change's three
# threshold flops are added by the change and clocked from the nearest
# leaf of the tree.
set scheduler_spares {
  AND2x2 24 AND4x1 14 INVx1 16 BUFx2 8 OR4x1 8 OR3x1 4 AO22x1 8 AO222x2 4
  AO21x1 4 OA21x2 4 NAND2x1 4 NOR2x1 4 XOR2x2 2
}
set config_spares {AND2x2 4 INVx1 4 AO22x1 4 OR3x1 2 BUFx2 2 NAND2x1 2}

# Spare inputs per tie cell, to keep each tie net short and light.
set pins_per_tie 16
set spare_pitch 1.08

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set suffix [vt_cell_suffix $vt_main]

proc register_centre {pattern} {
  set x 0.0
  set y 0.0
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] && [string match $pattern [unescaped [$inst getName]]]} {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr n
    }
  }
  if {$n == 0} {
    error "no register matches $pattern"
  }
  return [list [expr {round($x / $n)}] [expr {round($y / $n)}] $n]
}

proc add_cluster {name centre cells} {
  global block db dbu suffix pins_per_tie spare_pitch tie_low_cell
  lassign $centre cx cy
  set spares {}
  dict for {base count} $cells {
    set master [$db findMaster ${base}_ASAP7_75t_$suffix]
    if {$master eq "NULL"} {
      error "no master ${base}_ASAP7_75t_$suffix"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend spares [odb::dbInst_create $block $master ${name}_${base}_$i]
    }
  }
  # Seed positions on a square around the centre; legalization spreads them.
  set side [expr {int(ceil(sqrt([llength $spares])))}]
  set step [expr {round($spare_pitch * $dbu)}]
  set k 0
  foreach inst $spares {
    set x [expr {$cx + ($k % $side - $side / 2) * $step}]
    set y [expr {$cy + ($k / $side - $side / 2) * $step}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr k
  }
  # Tie every input low through tie cells placed at the cluster's centre.
  lassign $tie_low_cell tie_name tie_pin
  set tie_master [$db findMaster $tie_name]
  set pins 0
  set ties 0
  set net NULL
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      if {$pins % $pins_per_tie == 0} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$ties]
        $tie setLocation $cx $cy
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set net [odb::dbNet_create $block ${name}_tie_$ties]
        [$tie findITerm $tie_pin] connect $net
        incr ties
      }
      $iterm connect $net
      incr pins
    }
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  return [list [expr {[llength $spares] - $ties}] $ties $pins]
}

set lines {}
for {set c 0} {$c < 4} {incr c} {
  set centre [register_centre "g_channel\\\[$c\\\].u_channel_scheduler.u_refresh_timer.*"]
  lassign [add_cluster spare_scheduler_$c $centre $scheduler_spares] cells ties pins
  lappend lines [format "spare_scheduler_%d %3d cells %2d ties %3d inputs at (%.2f, %.2f) um" \
    $c $cells $ties $pins [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
}
set centre [register_centre "u_config_registers.t_refi*"]
lassign [add_cluster spare_config $centre $config_spares] cells ties pins
lappend lines [format "spare_config     %3d cells %2d ties %3d inputs at (%.2f, %.2f) um" \
  $cells $ties $pins [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

set out [open $reports/spares.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

write_db $build/4_1_spares.odb

estimate_parasitics -placement
report_stage_timing $reports
