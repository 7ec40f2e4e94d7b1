proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Reads the flow's constraints and stops on any name that matches nothing.
proc read_flow_sdc {} {
  utl::redirectStringBegin
  set failed [catch {
    foreach sdc $::env(SDC_FILES) {
      read_sdc $sdc
    }
  } message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {[regexp {\[WARNING STA-\d+\][^\n]*not found} $log miss]} {
    error "a constraint matches nothing: $miss"
  }
}

proc unescaped {name} {
  return [string map {\\ {}} $name]
}

proc json_box {box dbu} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]]
}

# Smallest side and end gaps between any of the boxes and any macro, in um.
# A box that overlaps a macro gives a negative gap.
proc macro_clearance {boxes macros dbu} {
  set side 1e9
  set end 1e9
  foreach macro $macros {
    set m [$macro getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$m yMax] && $y1 > [$m yMin]} {
        set gap [expr {max([$m xMin] - $x1, $x0 - [$m xMax])}]
        set side [expr {min($side, $gap)}]
      } elseif {$x0 < [$m xMax] && $x1 > [$m xMin]} {
        set gap [expr {max([$m yMin] - $y1, $y0 - [$m yMax])}]
        set end [expr {min($end, $gap)}]
      }
    }
  }
  return [list [expr {$side / double($dbu)}] [expr {$end / double($dbu)}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Follows a net through buffers and returns the scan inputs and scan output
# ports that it reaches.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [unescaped [$bterm getName]]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_scan_chains {block} {
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [string map {\\ {}} [$bterm getName]] -> index]} {
      dict set inputs $index $bterm
    }
  }
  set chains {}
  foreach index [lsort -integer [dict keys $inputs]] {
    set bterm [dict get $inputs $index]
    set flops {}
    set end open
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set end [expr {[llength $next] == 0 ? "open" : "fork"}]
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      lappend flops [unescaped [$object getName]]
      if {[llength $flops] > 100000} {
        set end "loop"
        break
      }
      set net "NULL"
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    lappend chains [list [unescaped [$bterm getName]] [unescaped $end] $flops]
  }
  return $chains
}

# Flops whose data input is reached from rst_n through buffers and inverters.
proc reset_first_stage {block} {
  set bterm [$block findBTerm rst_n]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set stages {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stages [unescaped [$inst getName]]
      } elseif {[is_buffer_or_inverter $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $stages]
}

# Writes the layout facts that the floorplan check reads.
proc write_layout_facts {path stage extra} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]

  # AREA
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set cells 0
  set unplaced 0
  set macros {}
  set cell_boxes {}
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
    if {[is_flop $inst]} {
      incr flops
    }
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # KEEP-OUTS
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [macro_clearance $row_boxes $macros $dbu] row_side row_end
  lassign [macro_clearance $cell_boxes $macros $dbu] cell_side cell_end

  # MACROS
  set macro_facts {}
  foreach inst $macros {
    set box [$inst getBBox]
    set pin_x0 1e12
    set pin_x1 -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x0 [expr {min($pin_x0, [$pin xMin])}]
      set pin_x1 [expr {max($pin_x1, [$pin xMax])}]
    }
    set pin_edge unknown
    if {$pin_x1 - [$box xMin] < [$box getDX] / 10} {
      set pin_edge west
    } elseif {[$box xMax] - $pin_x0 < [$box getDX] / 10} {
      set pin_edge east
    }
    lappend macro_facts [format {{"name": %s, "master": %s, "orientation": %s, "status": %s, "box": %s, "pin_edge": %s}} \
      [json_string [unescaped [$inst getName]]] [json_string [[$inst getMaster] getName]] \
      [json_string [$inst getOrient]] [json_string [$inst getPlacementStatus]] \
      [json_box $box $dbu] [json_string $pin_edge]]
  }

  # PINS
  set pin_facts {}
  foreach bterm [$block getBTerms] {
    set layers {}
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        lappend boxes [json_box $box $dbu]
      }
    }
    lappend pin_facts [format {{"name": %s, "direction": %s, "signal": %s, "layers": [%s], "boxes": [%s]}} \
      [json_string [unescaped [$bterm getName]]] [json_string [$bterm getIoType]] \
      [json_string [$bterm getSigType]] [join [lmap layer $layers {json_string $layer}] ", "] \
      [join $boxes ", "]]
  }

  # ROUTING LAYERS
  set layer_name [list apply {{tech level} {
    if {$level <= 0} {
      return ""
    }
    return [[$tech findRoutingLayer $level] getName]
  }}]
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend supply_layers [[$sbox getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]

  # SCAN CHAINS
  set chain_facts {}
  foreach chain [trace_scan_chains $block] {
    lassign $chain start end flop_names
    set last [expr {[llength $flop_names] > 0 ? [lindex $flop_names end] : ""}]
    lappend chain_facts [format {{"in": %s, "out": %s, "length": %d, "first": %s, "last": %s}} \
      [json_string $start] [json_string $end] [llength $flop_names] \
      [json_string [lindex $flop_names 0]] [json_string $last]]
  }
  set first_stage [lmap name [reset_first_stage $block] {json_string $name}]

  set extra_facts {}
  dict for {key value} $extra {
    if {[string is double -strict $value]} {
      lappend extra_facts "[json_string $key]: $value"
    } else {
      lappend extra_facts "[json_string $key]: [json_string $value]"
    }
  }

  set out [open $path w]
  puts $out "\{"
  puts $out "  \"stage\": [json_string $stage],"
  puts $out "  \"design\": [json_string [$block getName]],"
  puts $out "  \"die\": [json_box $die $dbu],"
  puts $out "  \"core\": [json_box $core $dbu],"
  puts $out "  \"sizing\": \{[join $extra_facts {, }]\},"
  puts $out [format {  "area": {"cells": %d, "unplaced": %d, "taps": %d, "cell_um2": %.2f, "macro_um2": %.2f, "core_um2": %.2f, "utilization": %.4f},} \
    $cells $unplaced $taps [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {$core_area / $dbu / $dbu}] [expr {($cell_area + $macro_area) / $core_area}]]
  puts $out [format {  "keepout": {"row_side_um": %.3f, "row_end_um": %.3f, "cell_side_um": %.3f, "cell_end_um": %.3f},} \
    $row_side $row_end $cell_side $cell_end]
  puts $out [format {  "rows": %d,} [llength [$block getRows]]]
  puts $out "  \"macros\": \[\n    [join $macro_facts ",\n    "]\n  \],"
  puts $out "  \"pins\": \[\n    [join $pin_facts ",\n    "]\n  \],"
  puts $out [format {  "routing": {"signal_min": %s, "signal_max": %s, "clock_min": %s, "clock_max": %s, "supply_layers": [%s]},} \
    [json_string [{*}$layer_name $tech [$block getMinRoutingLayer]]] \
    [json_string [{*}$layer_name $tech [$block getMaxRoutingLayer]]] \
    [json_string [{*}$layer_name $tech [$block getMinLayerForClock]]] \
    [json_string [{*}$layer_name $tech [$block getMaxLayerForClock]]] \
    [join [lmap layer $supply_layers {json_string $layer}] ", "]]
  puts $out [format {  "scan": {"flops": %d, "reset_first_stage": [%s], "chains": [%s]}} \
    $flops [join $first_stage ", "] "\n    [join $chain_facts ",\n    "]\n  "]
  puts $out "\}"
  close $out
}

# Setup at the slow corner and hold at the fast one, with the worst paths.
proc report_stage_timing {dir} {
  global setup_corner hold_corner
  set setup_wns [sta::worst_slack -max -scene $setup_corner]
  set setup_tns [sta::total_negative_slack -max -scene $setup_corner]
  set hold_wns [sta::worst_slack -min -scene $hold_corner]
  set hold_tns [sta::total_negative_slack -min -scene $hold_corner]
  set lines [list \
    [format "setup WNS %-4s %9.1f ps" $setup_corner $setup_wns] \
    [format "setup TNS %-4s %9.1f ps" $setup_corner $setup_tns] \
    [format "hold WNS  %-4s %9.1f ps" $hold_corner $hold_wns] \
    [format "hold TNS  %-4s %9.1f ps" $hold_corner $hold_tns]]
  set out [open $dir/timing.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  report_checks -path_delay max -group_path_count 20 -scenes $setup_corner \
    -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths.txt
  report_checks -path_delay min -group_path_count 20 -scenes $hold_corner \
    -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths.txt
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}
