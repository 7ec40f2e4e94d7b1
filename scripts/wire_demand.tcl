# Prints a map of estimated wire demand over the core of DEMAND_DB: each
# signal net's half-perimeter spread evenly over its pins' bounding box
# (the RUDY estimate), summed in bins of 10 x 6.5 um and given in um of wire
# per um2, north at the top. A second map holds only the nets whose
# half-perimeter exceeds 40 um, the through-traffic that a bin's own cells
# do not bring. It finds the cause of a band of router markers before the
# next placement (runs/pass9.rst).
#
#   DEMAND_DB=build/kigoma/5_1_grt.odb openroad -no_init -no_splash -exit scripts/wire_demand.tcl
#
# It fails on a missing database or on a block without routable nets.

if {![info exists ::env(DEMAND_DB)] || ![file exists $::env(DEMAND_DB)]} {
  error "wire_demand: DEMAND_DB is not set or does not exist"
}
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin_w 10.0
set bin_h 6.5
set long_um 40.0
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set columns [expr {int(ceil(([$core xMax] / $dbu - $x0) / $bin_w))}]
set rows [expr {int(ceil(([$core yMax] / $dbu - $y0) / $bin_h))}]

array set demand {}
array set through {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs [expr {$x / $dbu}]
      lappend ys [expr {$y / $dbu}]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr nets
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  # A box thinner than half a micron counts as half a micron wide.
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 0.5)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 0.5)}]
  set density [expr {($width + $height) / ($width * $height)}]
  set long [expr {$width + $height > $long_um}]
  set i_high [expr {min($columns - 1, int(($x_low + $width - $x0) / $bin_w))}]
  set j_high [expr {min($rows - 1, int(($y_low + $height - $y0) / $bin_h))}]
  for {set i [expr {max(0, int(($x_low - $x0) / $bin_w))}]} {$i <= $i_high} {incr i} {
    for {set j [expr {max(0, int(($y_low - $y0) / $bin_h))}]} {$j <= $j_high} {incr j} {
      set bin_x [expr {$x0 + $i * $bin_w}]
      set bin_y [expr {$y0 + $j * $bin_h}]
      set overlap_x [expr {min($x_low + $width, $bin_x + $bin_w) - max($x_low, $bin_x)}]
      set overlap_y [expr {min($y_low + $height, $bin_y + $bin_h) - max($y_low, $bin_y)}]
      if {$overlap_x <= 0 || $overlap_y <= 0} {
        continue
      }
      set wire [expr {$density * $overlap_x * $overlap_y}]
      set demand($i,$j) [expr {[info exists demand($i,$j)] ? $demand($i,$j) + $wire : $wire}]
      if {$long} {
        set through($i,$j) [expr {[info exists through($i,$j)] ? $through($i,$j) + $wire : $wire}]
      }
    }
  }
}
if {$nets == 0} {
  error "wire_demand: no signal net with two placed pins in $::env(DEMAND_DB)"
}

proc print_map {title values_var} {
  upvar $values_var values
  global columns rows x0 y0 bin_w bin_h
  puts $title
  set header "  y um"
  for {set i 0} {$i < $columns} {incr i} {
    append header [format "%5.0f" [expr {$x0 + $i * $bin_w}]]
  }
  puts $header
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line [format "%6.1f" [expr {$y0 + $j * $bin_h}]]
    for {set i 0} {$i < $columns} {incr i} {
      set value [expr {[info exists values($i,$j)] ? $values($i,$j) / ($bin_w * $bin_h) : 0.0}]
      append line [format "%5.1f" $value]
    }
    puts $line
  }
}

puts "wire_demand: $::env(DEMAND_DB), $nets nets, bins of $bin_w x $bin_h um (x and y at each bin's south-west corner)"
print_map "all nets, um of wire per um2:" demand
print_map "nets over $long_um um of half-perimeter, um of wire per um2:" through
