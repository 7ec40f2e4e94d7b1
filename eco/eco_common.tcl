# Procedures shared by the parts of the ECO stage (eco/eco_stage.tcl,
# eco/eco_route.tcl, eco/eco_finish.tcl).

set clock_port clk

# Cells with signal pins and their nets, for eco/eco_patch.py and the check.
proc write_connectivity {block path} {
  set out [open $path w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out "I [$inst getName] [$master getName] $x $y [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out "B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  close $out
}

# Seconds since the stage started ($::started, kept in eco_state.tcl by the
# first part).
proc elapsed {step} {
  puts "eco: $step at [expr {[clock seconds] - $::started}] s"
}

# The net's wire again with every path of the FIXED wire type, point for
# point, so that the detailed router never rips it up. The router reads the
# type from the first path and has no command for it. A junction, short or
# virtual wire stops the copy: the router's own write-back uses none.
proc fix_wire {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 { lappend steps [list path [$decoder getLayer] NULL] }
      4 { lappend steps [list point {*}[$decoder getPoint]] }
      5 { lappend steps [list point {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getVia]] }
      7 { lappend steps [list tech_via [$decoder getTechVia]] }
      8 {
        # The decoder gives a patch's offsets only by reference, which Tcl
        # cannot pass, so they are read from the wire's four operands.
        set index [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lset steps end 2 [$decoder getRule] }
      default { error "the wire of [$net getName] has opcode $opcode, a junction, short or virtual wire" }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set arguments [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $arguments layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer FIXED
        } else {
          $encoder newPath $layer FIXED $rule
        }
      }
      point { $encoder addPoint {*}$arguments }
      via { $encoder addVia {*}$arguments }
      tech_via { $encoder addTechVia {*}$arguments }
      rect { $encoder addRect {*}$arguments }
      iterm { $encoder addITerm {*}$arguments }
      bterm { $encoder addBTerm {*}$arguments }
    }
  }
  $encoder end
}

# A join net of new registers (eco/eco_stage.tcl, CLOCK LEAVES) gives its
# pins and its wires, if it has any, back to its clock leaf.
proc merge_clock_join {block leaf_name join_name} {
  set leaf [$block findNet $leaf_name]
  set join [$block findNet $join_name]
  if {$leaf eq "NULL" || $join eq "NULL"} {
    error "clock net $leaf_name or its join net $join_name is missing"
  }
  foreach iterm [$join getITerms] {
    $iterm disconnect
    $iterm connect $leaf
  }
  if {[$join getWire] ne "NULL"} {
    [$leaf getWire] append [$join getWire]
  }
  odb::dbNet_destroy $join
}

# PATCH REGION (eco/eco_route.tcl, region scope)
# The region is every square micrometre, on a grid of 1 um from the origin,
# within MARGIN um of a cell named in CELLS. A signal net with a wire or
# via shape that reaches into it loses its wires and keeps its guide, so
# that the patch's cells and the nets around them are routed together from
# their guides, as in the whole-block route; every other net keeps its
# wires. Clock nets (CLOCK_NAMES, a dictionary of names) and special nets
# keep theirs. A net with pins and wires in the region but no guide stops
# the stage, since it could not be routed again. Returns the region's area
# in um2 and the counts of nets cleared and kept.
proc wire_in_region {wire region_name tile} {
  upvar 1 $region_name region
  set paths [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $wire_path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x1 [expr {[$shape xMax] / $tile}]
      set y0 [expr {[$shape yMin] / $tile}]
      set y1 [expr {[$shape yMax] / $tile}]
      for {set x [expr {[$shape xMin] / $tile}]} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          if {[info exists region($x,$y)]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc clear_region_wires {block clock_names cells margin_um} {
  set tile [$block getDbUnitsPerMicron]
  if {![string is double -strict $margin_um] || $margin_um < 0} {
    error "the region margin '$margin_um' is not a length of 0 um or more"
  }
  if {[llength $cells] == 0} {
    error "the region has no cell to route around"
  }
  set margin [expr {round($margin_um * $tile)}]
  array set region {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "region cell $name is not in the block"
    }
    set box [$inst getBBox]
    set x1 [expr {([$box xMax] + $margin) / $tile}]
    set y0 [expr {([$box yMin] - $margin) / $tile}]
    set y1 [expr {([$box yMax] + $margin) / $tile}]
    for {set x [expr {([$box xMin] - $margin) / $tile}]} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        set region($x,$y) 1
      }
    }
  }
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_names [$net getName]] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    if {![wire_in_region $wire region $tile]} {
      incr kept
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        error "net [$net getName] has wires and pins in the region but no global route guide"
      }
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr cleared
  }
  return [list [array size region] $cleared $kept]
}
