# PORT BUFFERS
# Sourced by the global-route stage and by the repair on the routed
# database. Every output port is driven through a buffer at its pin
# (flow/place.tcl). The clock-tree stage's scan reorder (connect_scan_chains
# in flow/scan_stitch.tcl) connects each scan_out port straight to its
# chain's last flop and drops that buffer, which sign-off's electrical check
# found on the 16 scan_out ports of route_cap_d20's route. Each output port
# that a logic cell drives (not a buffer, not a tie cell) gets its buffer
# back, inside the core next to its pin.
proc unbuffered_outputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $cell] && ![string match TIE* $cell]} {
          lappend ports $bterm
        }
      }
    }
  }
  return $ports
}

proc buffer_output_port {block bterm cell} {
  set master [[ord::get_db] findMaster $cell]
  set net [$bterm getNet]
  set plain [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master port_buffer_$plain]
  set out [odb::dbNet_create $block port_buffer_${plain}_net]
  $bterm disconnect
  $bterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}


# The scan reorder also connects each chain's first flop straight to its
# scan_in port, and only hold repair puts a buffer back. On pass11's route
# scan_in[7] needed none at FF and met the flop's SI pin bare, which
# sign-off's electrical check failed (port_buffers). Each input port that
# reaches a cell other than a buffer gets a buffer next to its pin, which
# then drives every load of the port.
proc unbuffered_inputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $cell]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

proc buffer_input_port {block bterm cell} {
  set master [[ord::get_db] findMaster $cell]
  set net [$bterm getNet]
  set plain [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master port_buffer_$plain]
  set in [odb::dbNet_create $block port_buffer_${plain}_net]
  $bterm disconnect
  $bterm connect $in
  [$buffer findITerm A] connect $in
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
