# Procedures shared by the parts of the ECO stage (eco/eco_stage.tcl,
# eco/eco_route.tcl, eco/eco_finish.tcl).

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
