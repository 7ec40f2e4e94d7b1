source flow/settings.tcl
source flow/report.tcl
source eco/eco_common.tcl
source flow/grt_layers.tcl
source scripts/loop_paths.tcl
source scripts/clock_wires.tcl

set build $::env(ECO_BUILD)
set reports $build/reports
set objects $build/objects
file mkdir $reports $objects
set started [clock seconds]

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $::env(ECO_BASE)
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc
set_kit_padding
set block [ord::get_db_block]

# WIRE ESTIMATES
# The stage times its edits at placement parasitics, with the kit's signal
# wire RC scaled by ECO_WIRE_CAP_SCALE and ECO_WIRE_RES_SCALE. With the
# kit's values as they stand, eco_rel3b's routed stage database read 67.4
# ps better at placement parasitics than on its routed extraction, on
# average over 68 changed endpoints (69.9 ps rms), and 61.3 ps better over
# the block's endpoints within 150 ps of zero (65.1 ps rms): the estimate
# gave the output net of channel 2's bank[7]_reg 8.9 fF where the routed
# wire has 19.0. eco_rel3b's repair, which aimed at +20 ps, thus left
# -88.3 ps on the routed wires. Capacitance times 1.25 brought the average
# error to -11.0 ps on the changed endpoints and +1.2 ps on the others
# (24.2 and 20.8 ps rms), the least of the 15 pairs of scales tried
# (scripts/wire_rc_calibration.tcl, runs/wire_rc_calibration_eco_rel3b.txt;
# runs/eco_rel3.rst, Second ECO stage).
proc set_eco_wire_rc {} {
  set in [open $::platform_dir/setRC.tcl]
  set text [read $in]
  close $in
  if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> res cap]} {
    error "$::platform_dir/setRC.tcl sets no signal wire RC"
  }
  foreach name {ECO_WIRE_CAP_SCALE ECO_WIRE_RES_SCALE} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
      error "$name is '$::env($name)', not a positive scale"
    }
  }
  set_wire_rc -signal -resistance [expr {$res * $::env(ECO_WIRE_RES_SCALE)}] \
    -capacitance [expr {$cap * $::env(ECO_WIRE_CAP_SCALE)}]
  puts "eco: signal wire estimates at [expr {$res * $::env(ECO_WIRE_RES_SCALE)}] kohm/um and\
    [expr {$cap * $::env(ECO_WIRE_CAP_SCALE)}] fF/um"
}
set_eco_wire_rc
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BASE CLOCK TREE
# Its nets keep their wires through the change, and their wiring is written
# for the check after the detailed route.
set clock_names {}
foreach net [clock_tree_nets $block $clock_port] {
  dict set clock_names [$net getName] 1
}
write_clock_wires $block $clock_port $objects/clock_wires_base.txt

# PATCHED NETLIST
set cell_liberty [kit_liberty $setup_corner [lsort -unique [concat $vt_main $vt_repair]]]
set patched_json $objects/patched.json
set liberty_reads [join [lmap lib [concat $cell_liberty $macro_liberty] {list read_liberty -lib $lib}] "; "]
exec $::env(YOSYS) -q -p "$liberty_reads; read_verilog $::env(ECO_PATCHED); write_json $patched_json" \
  > $objects/patched_json.log 2>@1

# EDITS
# Fill goes first, so that new cells find room beside their loads.
write_connectivity $block $objects/base_cells.txt
exec python3 eco/eco_patch.py --base $objects/base_cells.txt --patched $patched_json \
  --liberty {*}$cell_liberty --dbu $dbu --edits $objects/edits.tcl --summary $objects/patch.json >@stdout 2>@1

remove_fillers
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}
set new_cells {}
set spares_used {}
set endpoint_nets {}
set endpoint_pins {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the block"
  }
  touch [odb::dbNet_create $::block $name]
}

proc eco_cell {name master x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "can't create $name of $master"
  }
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

# A spare loses dont_touch once it carries logic, so that timing repair may
# resize it like any other cell.
proc eco_take_spare {name} {
  set spare [$::block findInst $name]
  if {$spare eq "NULL" || ![$spare isDoNotTouch]} {
    error "spare $name is missing or already taken"
  }
  $spare setDoNotTouch 0
  lappend ::spares_used $spare
}

proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $name/$pin or no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# An endpoint's old net may be left without loads, and seeds the sweep.
proc eco_endpoint {name pin net_name} {
  set old [eco_connect $name $pin $net_name]
  if {$old ne "NULL"} {
    dict set ::endpoint_nets [$old getName] $old
  }
  lappend ::endpoint_pins [[$::block findInst $name] findITerm $pin]
}

# New registers take the clock net and scan enable of their neighbour.
set new_flops {}
proc eco_flop {name master x y neighbour_name output} {
  set neighbour [$::block findInst $neighbour_name]
  eco_cell $name $master $x $y
  set flop [$::block findInst $name]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  [$flop findITerm QN] connect [$::block findNet $output]
  lappend ::new_flops [list $flop $neighbour]
}

source $objects/edits.tcl
elapsed edits

# DEAD LOGIC
# A base cell whose outputs drive nothing any more goes, and so, in turn, do
# the cells that fed only it. Registers, dont_touch cells and clock cells stay.
set removed 0
set nets [dict values $endpoint_nets]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[odb::dbNet_getValidNet $block [$net getId]] eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 || [lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  set inputs {}
  set dead 1
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE" ||
        [string match clkbuf* [$inst getName]] || [llength [$inst getITerms]] == 0} {
      set dead 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set dead 0
      }
    }
  }
  if {!$dead} {
    continue
  }
  dict unset touched [$net getName]
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  lappend nets {*}$inputs
}
puts "eco: removed $removed dead cells"

# SCAN
# Each new register goes into the chain right after its neighbour, or after
# the register added before it, so that the chain keeps its order.
proc scan_next_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {([is_flop $inst] && [[$iterm getMTerm] getName] eq "SI") || ([is_buffer $inst] &&
        [llength [scan_successors [[$inst findITerm Y] getNet]]] > 0)} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [unescaped [$bterm getName]]]} {
      return $bterm
    }
  }
  error "net [$net getName] leads to no scan input"
}

set previous {}
foreach pair $new_flops {
  lassign $pair flop neighbour
  set after [expr {$previous ne "" && [lindex $previous 1] eq $neighbour ? [lindex $previous 0] : $neighbour}]
  set net [[$after findITerm QN] getNet]
  set next [scan_next_load $net]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $net
  touch $net
  set previous [list $flop $neighbour]
  puts "eco: [unescaped [$flop getName]] stitched after [unescaped [$after getName]]"
}

# FIRST PLACEMENT
# The new gates are placed before the repair, so that the repair times them
# where they will stand. Every cell of the base is locked meanwhile, except
# the taken spares, which are placed with the new gates: left where they
# stood, spares of one channel's cluster served another channel's logic,
# and in a development copy at calibrated estimates the patch's single-load
# nets between them carried 12 to 16 fF. Placed with the new gates, the
# copy needed 15 SLVT swaps in place of 166 before its repairs, and 26
# slew misses in place of 564 went to its slew repair (runs/eco_rel3.rst,
# Second ECO stage). A taken spare that moves counts as moved, as a new
# gate counts as added.
#
# Each new cell keeps ECO_PLACEMENT_PADDING free sites on either side.
# Without padding the legalizer packed the patch into every gap beside its
# loads: in eco_rel3's global-route database one 10 um square held 193
# added cells, 25.5 um2 of them on 51.6 um2 of the base's, and 3,439 cell
# pins, where no square of the base holds more than 2,800 (95% hold 2,488
# or fewer). The region route's first two iterations left 9,784 violations,
# 8,050 of them inside the region; 4,803 lay between touched nets alone and
# 2,533 between a touched net and one cleared in the region, and the six
# squares with the most added pins held 5,670.
#
# Before the legalization the new cells are placed globally at
# ECO_PLACEMENT_DENSITY among the locked base ("none" leaves the step out),
# so that the patch starts from the wire-length optimum among its fixed
# neighbours rather than from eco/eco_patch.py's first positions. In
# development runs on eco_rel3's edits, with the placement after the repair:
#
# - padding 0, no global placement: 104,192 um of global route on the
#   touched nets, and up to 1,405 added-cell pins in a 10 um square;
# - padding 2 or 3 alone: 104,192 and 105,254 um, 1,167 and 1,085 pins;
# - padding 2 with global placement at 0.68 or 0.76: 71,037 and 71,134 um,
#   567 and 556 pins, and no square of added cells above 68.1% of its area.
#
# With the placement after the repair (cbd1823), the repair's +12.2 ps on
# the changed endpoints became -104.5 ps once the cells had moved, and the
# scheduler loop of channel 0 -47.0 ps, so the placement comes first.
set pad $::env(ECO_PLACEMENT_PADDING)
if {![string is integer -strict $pad] || $pad < 0} {
  error "ECO_PLACEMENT_PADDING is '$pad', not a count of sites"
}
set density $::env(ECO_PLACEMENT_DENSITY)
set taken {}
foreach inst $spares_used {
  dict set taken [$inst getName] 1
}
set first_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]] &&
      ![dict exists $taken [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend first_locked $inst
  }
}
foreach inst [concat $new_cells $spares_used] {
  dpl::set_padding_inst $inst $pad $pad
}
if {$density ne "none"} {
  global_placement -density $density -pad_left $pad -pad_right $pad
}
detailed_placement
foreach inst $first_locked {
  $inst setPlacementStatus PLACED
}
elapsed "first placement"

# TIMING OF THE TOUCHED LOGIC
# Repair stays on the changed endpoints, since repair_timing would take up
# the base's own paths across the block. Setup paths into them get SLVT
# twins of their new and spare cells, and a hold miss gets buffers in front
# of its pin, at most three.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [$::db findMaster $twin]
}

proc changed_pins {} {
  set pins {}
  foreach iterm $::endpoint_pins {
    lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

estimate_parasitics -placement
set patch_cells {}
foreach inst [concat $new_cells $spares_used] {
  dict set patch_cells [$inst getName] 1
}
set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set this_round 0
  foreach end [find_timing_paths -path_delay max -to [changed_pins] -scenes $setup_corner \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $patch_cells [$inst getName]]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr this_round
      }
    }
  }
  incr swapped $this_round
  if {$this_round == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "eco: $swapped cells of the patch swapped to SLVT for setup"

proc changed_slack {delay corner} {
  set ends [find_timing_paths -path_delay $delay -to [changed_pins] -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1]
  return [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
}

# REPAIR OF THE PATCH
# The SLVT twins alone left the changed endpoints at -102.5 ps at placement
# parasitics on final_pass12_d20 (eco_pass12_3): the patch's paths run
# through x1 gates that drive up to 20 loads, taken spares among them.
# On eco_rel3b's routed wires 214 pins on 13 patch-driven nets were over
# the slew limit, so a slew and capacitance repair of the patch-driven
# nets comes first, then the setup repair.
#
# Both repairs may change only the nets that a patch cell drives, new
# cells, taken spares and the first repair's buffers: every other net, and
# every clock net, is held with dont_touch. The slew repair leaves the
# cells free, since it reconnects a held net's loads to its buffers, and
# with the base's cells held it stopped with RSZ-3006 on a base net whose
# loads were held (development copy after eco_rel3b); on nets that only
# the patch drives it can only resize their patch drivers and buffer them.
# repair_timing may then resize the patch's cells and buffer the nets they
# drive, with every other cell held; it may neither clone, swap pins nor
# remove buffers. On final_pass12_d20, resizing alone reached -17.2 ps
# (development run eco13_d2), and with buffers +0.4 ps at 23 buffers
# (eco13_d3), so buffers are allowed. The repairs aim ECO_SETUP_MARGIN ps
# above zero at the calibrated estimates (WIRE ESTIMATES), for the spread
# of the routed wires about them. Every buffer counts as an added cell. A
# resized cell is placed again by the legalization below.
proc is_patch_cell {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::original $name] || [dict exists $::patch_cells $name]}]
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set patch_driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_patch_cell [$iterm getInst]]} {
      set patch_driven 1
      break
    }
  }
  if {!$patch_driven || [dict exists $clock_names [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set patch [concat $new_cells $spares_used]
set masters_before [lmap inst $patch {[$inst getMaster] getName}]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
set design_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "eco: slew repair of the patch-driven nets: $slew_before pins over their slew limit and $cap_before over\
  their capacitance limit before, $slew_after and $cap_after after, $design_buffers buffers inserted"

set held_cells {}
foreach inst [$block getInsts] {
  if {![is_patch_cell $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_last_gasp -max_iterations 300
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set resized 0
set resized_spares {}
foreach inst $patch before $masters_before {
  if {[[$inst getMaster] getName] ne $before} {
    incr resized
    if {[lsearch -exact $spares_used $inst] >= 0} {
      dict set resized_spares [$inst getName] 1
    }
  }
}
estimate_parasitics -placement
set repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $resized cells of the patch resized, [dict size $resized_spares] of them taken spares;\
  $repair_buffers buffers inserted by the setup repair"

# BASE CELLS ON THE CHANGED PATHS
# The changed endpoints' paths start in the base's logic: in a development
# copy with the spares left where they stood, the base's gates ahead of
# the patch took 1,245 of the 1,322 ps that the worst path may take. The
# base's combinational cells on the paths into changed endpoints under
# ECO_SETUP_MARGIN ps may therefore be resized too, in two rounds of
# repair_timing that neither buffers nor clones, with every other cell
# held. In that copy one such round took the changed endpoints from -93.6
# to -65.6 ps at the calibrated estimates. In a copy of this stage
# (trial_g; runs/eco_rel3.rst, Second ECO stage) the two rounds freed 67
# base cells, resized 7 and swapped 4 to another Vt, and the changed
# endpoints reached +20.9 ps.
# A base cell that changes its footprint loses its nets' wires, may move
# in the legalization below, and counts as changed; a Vt twin shares
# footprint and pins and keeps them.
proc base_path_cells {} {
  set cells {}
  foreach end [find_timing_paths -path_delay max -to [changed_pins] -scenes $::setup_corner -group_path_count 1000 \
      -endpoint_path_count 10 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[is_patch_cell $inst] || [$inst isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE" ||
          [dict exists $::clock_cell_names [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}]
}
set clock_cell_names {}
foreach net [clock_tree_nets $block $clock_port] {
  foreach iterm [$net getITerms] {
    dict set clock_cell_names [[$iterm getInst] getName] 1
  }
}
set base_masters {}
for {set round 0} {$round < 2} {incr round} {
  set cells [base_path_cells]
  if {[llength $cells] == 0} {
    break
  }
  set free {}
  foreach inst $cells {
    dict set free [$inst getName] 1
    if {![dict exists $base_masters [$inst getName]]} {
      dict set base_masters [$inst getName] [list $inst [[$inst getMaster] getName]]
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![is_patch_cell $inst] && ![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_last_gasp -max_iterations 300
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  puts "eco: base path round $round: [llength $cells] base cells free, changed endpoints\
    [changed_slack max $setup_corner] ps"
}
set base_upsized {}
set base_vt_swapped 0
dict for {name pair} $base_masters {
  lassign $pair inst before
  set after [[$inst getMaster] getName]
  if {$after eq $before} {
    continue
  }
  if {[footprint $after] eq [footprint $before]} {
    incr base_vt_swapped
  } else {
    dict set base_upsized $name $inst
  }
}
estimate_parasitics -placement
puts "eco: [dict size $base_masters] base cells on the changed paths free, [dict size $base_upsized] resized,\
  $base_vt_swapped swapped to another Vt"

set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -to [changed_pins] -scenes $hold_corner \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    set pin [$end pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
  estimate_parasitics -placement
}
puts "eco: $hold_buffers hold buffers"

set changed_setup [changed_slack max $setup_corner]
set changed_hold [changed_slack min $hold_corner]
puts "eco: changed endpoints at placement parasitics: setup $changed_setup ps, hold $changed_hold ps"
# The scheduler loop at the slow corner, placement parasitics
# (doc/scheduler_loop.rst, Postponement term).
set loop_lines [loop_slack_lines [list -scenes $setup_corner]]
foreach line $loop_lines {
  puts "eco: $line, placement parasitics"
}
elapsed repair

# CELL LIMIT
# Every instance that the base did not have counts as added.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added, [llength $spares_used] spares used"

# PLACEMENT
# Only added cells, taken spares and resized base cells may move: every
# other placed cell is locked around the legalization and released after
# it. The new gates and taken spares already stand where the first
# placement put them, so this legalization places the repairs' buffers and
# resized cells, with the same padding for the patch; a resized base cell
# keeps the base's padding of none.
foreach inst [concat $added $spares_used] {
  dpl::set_padding_inst $inst $pad $pad
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original $name] && ![dict exists $taken $name] &&
      ![dict exists $base_upsized $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells placed before the flow padded every cell would fail a padded check,
# so the check runs without padding, as in the final stage.
set_placement_padding -global -left 0 -right 0
foreach inst [concat $added $spares_used] {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
# A base cell resized where it stood counts as changed too.
set resized_in_place 0
dict for {name inst} $base_upsized {
  if {[lindex [dict get $original $name] 0] eq [$inst getLocation]} {
    incr resized_in_place
  }
}
set total [expr {[llength $added] + $moved + $resized_in_place}]
# The legalization moves the repair's buffers and resized cells, so the
# changed endpoints and the loop are timed again.
estimate_parasitics -placement
set placed_setup [changed_slack max $setup_corner]
set placed_hold [changed_slack min $hold_corner]
puts "eco: changed endpoints after placement, placement parasitics: setup $placed_setup ps, hold $placed_hold ps"
set placed_loop_lines [loop_slack_lines [list -scenes $setup_corner]]
foreach line $placed_loop_lines {
  puts "eco: $line after placement, placement parasitics"
}
elapsed placement
# A change over the specification's limit is carried to the end, so that
# the ECO database and its sign-off show every other figure; the summary
# marks the count as over the limit, signoff-eco fails on that line, and the
# sign-off command's eco_cells goal fails on the same count.
set over_limit [expr {$total > $::env(ECO_CELL_LIMIT)}]
if {$over_limit} {
  puts "eco: the change adds [llength $added], moves $moved and resizes $resized_in_place more cells in place,\
    over the limit of $::env(ECO_CELL_LIMIT)"
}

# ROUTING
# Every net on an added or taken cell loses its wires, with the nets that
# the edits and the sweep touched, except the clock nets; the rest keep
# their detailed route.
foreach inst [concat $added $spares_used [dict values $base_upsized]] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# CLOCK LEAVES
# A clock net keeps its base wires, which eco/eco_route.tcl holds as FIXED,
# and the detailed router never routes a fixed net, so it could not reach
# a new pin on it. The new registers' clock pins therefore move to a join
# net of their own, with the clock pin of the first one's neighbour, where
# the join meets the leaf's wires. The join net is routed like any touched
# net and goes back to the leaf after the route (merge_clock_join). The
# leaf's via on the neighbour's pin raises no violation, because the router
# checks no pair of fixed shapes.
set leaf_flops {}
foreach pair $new_flops {
  dict lappend leaf_flops [[[lindex $pair 0] findITerm CLK] getNet] $pair
}
set clock_joins {}
dict for {leaf pairs} $leaf_flops {
  if {![dict exists $clock_names [$leaf getName]]} {
    error "the new register [[lindex $pairs 0 0] getName] has its clock from [$leaf getName], no net of the base's clock tree"
  }
  set join_name eco_clock_join_[llength $clock_joins]
  set join [odb::dbNet_create $block $join_name]
  if {$join eq "NULL"} {
    error "net $join_name is already in the block"
  }
  set pins [list [[lindex $pairs 0 1] findITerm CLK]]
  foreach pair $pairs {
    lappend pins [[lindex $pair 0] findITerm CLK]
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $join
  }
  touch $join
  lappend clock_joins [list [$leaf getName] $join_name]
  puts "eco: [llength $pairs] new registers join clock net [$leaf getName] through $join_name"
}
foreach name [dict keys $touched] {
  if {[dict exists $clock_names $name]} {
    dict unset touched $name
  }
}

# A touched net left with its driver alone, such as the tie output of a
# spare cluster whose inputs the change all took, is taken out, since the
# global router gives a one-pin net no guide and the detailed router then
# stops on its pin (DRT-0222 on 15 tie outputs in eco_pass12's first run).
# A spare tie keeps dont_touch, which is lifted only for the disconnection.
set dropped 0
dict for {name net} $touched {
  if {[odb::dbNet_getValidNet $block [$net getId]] eq "NULL" || [llength [$net getBTerms]] > 0 ||
      [llength [$net getITerms]] > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
  }
  dict unset touched $name
  odb::dbNet_destroy $net
  incr dropped
}
puts "eco: $dropped touched nets left with one pin or none taken out"
set touched_nets {}
dict for {name net} $touched {
  if {[odb::dbNet_getValidNet $block [$net getId]] ne "NULL"} {
    lappend touched_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The global route runs on the whole block, with the global-route stage's
# layers and adjustments. The router leaves every net that kept its wires as
# it is and routes only the touched nets. The incremental route
# (global_route -start_incremental before the edits, -end_incremental here)
# did not finish on this database: eco_pass11 crashed with signal 11 in
# grt::GlobalRouter::updateDirtyRoutes after 24 minutes, and with the
# stage's layers set, -allow_congestion and 3 congestion iterations it was
# still maze routing when it was stopped after 28 minutes (runs/eco_stage_dev.rst).
# The detailed router can stop with DRT-1231 when a pin of a net that kept
# its wires has no access point; a retry (eco/eco_route.tcl) routes that net
# again on the guide it kept from the base's database. eco_pass12_6, which
# had cleared those guides, stopped on such a pin in its iteration 2 after
# 69 minutes (g_channel[2]...u_bank_state.row_open[14]_reg/D), and clearing
# them had not shortened iteration 0 (88 thread-minutes to 30% in both
# eco_pass12_3 and eco_pass12_4), so the nets that kept their wires keep
# their guides too.
set_flow_global_routing
pin_access

set out [open $reports/touched_nets.txt w]
puts $out [join [lsort [lmap net $touched_nets {$net getName}]] \n]
close $out

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
elapsed "global route"

# HAND-OVER
# The detailed route runs in processes of its own (eco/eco_route.tcl), so
# that a retry after DRT-1231 starts from this database and not from a
# router that an aborted iteration has left half-updated, and the rest of
# the stage then continues in eco/eco_finish.tcl. Both read the figures of
# this part from eco_state.tcl.
write_db $objects/eco_grt.odb
set out [open $objects/eco_state.tcl w]
puts $out "# written by eco/eco_stage.tcl, read by eco/eco_route.tcl and eco/eco_finish.tcl"
foreach {name value} [list \
    started $started \
    added_names [lmap inst $added {$inst getName}] \
    spares_used_names [lmap inst $spares_used {$inst getName}] \
    new_flop_count [llength $new_flops] \
    moved $moved \
    resized_in_place $resized_in_place \
    base_upsized_names [dict keys $base_upsized] \
    base_path_cells [dict size $base_masters] \
    base_vt_swapped $base_vt_swapped \
    over_limit $over_limit \
    hold_buffers $hold_buffers \
    swapped $swapped \
    resized $resized \
    resized_spare_count [dict size $resized_spares] \
    repair_buffers $repair_buffers \
    design_buffers $design_buffers \
    slew_repair [list $slew_before $cap_before $slew_after $cap_after] \
    changed_setup $changed_setup \
    changed_hold $changed_hold \
    loop_lines $loop_lines \
    placed_setup $placed_setup \
    placed_hold $placed_hold \
    placed_loop_lines $placed_loop_lines \
    removed $removed \
    touched_names [lmap net $touched_nets {$net getName}] \
    clock_joins $clock_joins \
    endpoint_pin_names [lmap iterm $endpoint_pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] {
  puts $out [list set $name $value]
}
close $out
elapsed "global route and hand-over"
