# The stage scripts source this file at top level, so the work runs in a
# procedure that keeps its variables out of theirs.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::scan_flop_cell]
  if {$scan_master eq "NULL"} {
    error "scan flop $::scan_flop_cell is not in the loaded LEFs"
  }
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
  }

  # FLOPS
  # SDFHx1 has more pins than DFFHQNx1, so odb can't swap the master in place.
  # Each flop is rebuilt under its own name with its D, CLK and QN nets, and
  # SE on scan_en. SI stays open until the chains are stitched after placement.
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # CHECKS
  # No sequential cell without scan may be left, and every clock gate must
  # open while scan_en is high.
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin here"
    }
    if {[string match SDFH* $master]} {
      incr scan_flops
    }
    if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
  if {$swapped == 0} {
    error "no DFFHQN flop found to swap"
  }
  puts "scan swap: $swapped flops now $::scan_flop_cell, $scan_flops scan flops in all"
}

swap_scan_flops
