# Counts, in tiles of TILE_W x TILE_H um over the core of DENSITY_DB, abc's
# buffers (non-inverting buffers with yosys's numbered instance names),
# standard cells and their signal pins, and prints the densest tiles of each
# kind with the core's mean. It judges a placement's piles of buffers and
# pins before routing (runs/pass9.rst).
#
#   DENSITY_DB=build/kigoma/5_1_grt.odb openroad -no_init -no_splash -exit scripts/tile_density.tcl
#
# It fails on a missing database or on a block without abc buffers.

if {![info exists ::env(DENSITY_DB)] || ![file exists $::env(DENSITY_DB)]} {
  error "tile_density: DENSITY_DB is not set or does not exist"
}
set tile_w_um [expr {[info exists ::env(TILE_W)] ? $::env(TILE_W) : 6.0}]
set tile_h_um [expr {[info exists ::env(TILE_H)] ? $::env(TILE_H) : 4.0}]
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_w [expr {round($tile_w_um * $dbu)}]
set tile_h [expr {round($tile_h_um * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
# Tiles at the core's north and east edges may be cut short by the edge.
set columns [expr {int(ceil(([$core xMax] - $x0) / double($tile_w)))}]
set rows [expr {int(ceil(([$core yMax] - $y0) / double($tile_h)))}]

set buffers [dict create]
set cells [dict create]
set pins [dict create]
set buffer_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - $x0) / $tile_w))}]
  set j [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - $y0) / $tile_h))}]
  set key "$i $j"
  dict incr cells $key
  set signal 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      incr signal
    }
  }
  dict incr pins $key $signal
  if {[regexp {^_[0-9]+_$} [$inst getName]] && [string match BUF* [$master getName]]} {
    dict incr buffers $key
    incr buffer_total
  }
}
if {$buffer_total == 0} {
  error "tile_density: no abc buffer in $::env(DENSITY_DB)"
}

proc densest {counts tile_w_um tile_h_um x0 y0 dbu label} {
  set total 0
  dict for {key value} $counts {
    incr total $value
  }
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $counts]
  puts [format "%s: %d in %d tiles, mean %.1f a tile; densest:" $label $total [dict size $counts] \
    [expr {double($total) / [dict size $counts]}]]
  foreach {key value} [lrange $sorted 0 19] {
    lassign $key i j
    set x [expr {$x0 / double($dbu) + $i * $tile_w_um}]
    set y [expr {$y0 / double($dbu) + $j * $tile_h_um}]
    puts [format "  %4d  x %.1f to %.1f um, y %.1f to %.1f um" $value $x [expr {$x + $tile_w_um}] \
      $y [expr {$y + $tile_h_um}]]
  }
}

puts "tile_density: $::env(DENSITY_DB), tiles of $tile_w_um x $tile_h_um um"
densest $buffers $tile_w_um $tile_h_um $x0 $y0 $dbu "abc buffers"
densest $cells $tile_w_um $tile_h_um $x0 $y0 $dbu "cells"
densest $pins $tile_w_um $tile_h_um $x0 $y0 $dbu "signal pins"
