# CLOCK TREE NETS
# From the clock port through buffers, inverters and the clock inputs of
# clock gates, down to the register and register-file clock pins.
proc clock_tree_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port with a net"
  }
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $master] &&
          !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# WIRE DUMP
# One block per clock net: its pins, then every wire and via shape of its
# routing as a box in database units.
proc write_clock_wires {block port path} {
  set out [open $path w]
  puts $out "# clock wires of [$block getName] from port $port, units [$block getDbUnitsPerMicron] per um"
  set count 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [clock_tree_nets $block $port]] {
    puts $out "net [$net getName]"
    foreach bterm [$net getBTerms] {
      puts $out "pin PIN/[$bterm getName] port"
    }
    foreach iterm [$net getITerms] {
      puts $out "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set wire_path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $wire_path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            puts $out "via [$via getName] $box"
          } else {
            puts $out "wire [[$shape getTechLayer] getName] $box"
          }
        }
      }
    }
    incr count
  }
  puts $out "# end nets $count"
  close $out
  return $count
}
