# DETAILED ROUTE OF THE ECO
# A process of its own, started by eco/eco_run.sh after eco/eco_stage.tcl:
# it reads the stage's globally routed database (objects/eco_grt.odb),
# routes it in detail and writes objects/eco_routed.odb. ECO_ROUTE_SCOPE
# chooses what is routed:
#
# - all: every signal net loses its wires and keeps its global route guide,
#   and the whole block is routed again from its guides, as the base's
#   detailed route does from its global route.
# - touched: only the nets that the edits touched are routed, and the base's
#   wires stay.
# - region (the default): the touched nets, and every signal net with a
#   wire or via within ECO_ROUTE_MARGIN um of an added or taken cell, lose
#   their wires and are routed on their guides; the rest of the block keeps
#   the base's wires.
#
# In every scope every net of the frozen clock tree keeps its base wires.
# New registers reach their leaf through a join net (eco/eco_stage.tcl,
# CLOCK LEAVES), which goes back to the leaf after the route.
#
# CLOCK WIRES
# The clock nets' wires are written again with the FIXED wire type
# (fix_wire). The detailed router then keeps them as they are, as read in
# its OpenROAD sources (io::Parser::updateNetRouting, FlexDR::main,
# FlexDRWorker::canRipup, FlexDRWorker::initNets and
# route_queue_init_queue):
#
# - the router marks a net fixed when the first path of its wire is FIXED,
#   and every net with a wire as initially routed;
# - a fixed net is never chosen for rip-up, in any mode, and an initially
#   routed net is left out of the set-up of an incremental iteration;
# - in its own loop the router runs every rip-up-all iteration as an
#   incremental one once any net is fixed, because a rip-up-all worker
#   routes every net of its clip again, fixed or not;
# - the near-violation mode (2) rips up every net near a marker before it
#   routes, with no test for fixed nets, and the router's own schedule uses
#   it six times;
# - the router compares two fixed shapes for no rule, so a fixed wire on a
#   fixed pin raises no violation.
#
# The route therefore runs step by step in every scope, on a schedule that
# has only incremental steps (3) and violation steps (0): the router's own
# schedule, with its rip-up-all iterations run incrementally as the router
# itself does, and its near-violation iterations run as violation steps
# with the same costs. Nets without wires, which in the whole-block route
# are all the signal nets, are ripped up and routed in every incremental
# step, as in a rip-up-all one.
#
# WHY THE REGION
# The touched-net route did not converge. In eco_pass12_8 (final_pass12_d20
# at 13bce4c, 14 threads) the patch's 2,855 unrouted nets, routed among the
# base's 83,307 wired ones, left 26,900 violations after iteration 0, and
# the repair iterations removed about 5% each (7,018 after iteration 5,
# 2 h 42 min of routing). In its incremental mode the router's first
# iterations route only the nets without wires, against the old wires as
# they stand (its worker set-up in the OpenROAD sources, read). The
# whole-block route costs about as long as the base's own, over three hours,
# and eco_rel2's was stopped after three iterations (9,459 violations).
# The region route on eco_rel3 left 9,784 violations after iteration 1,
# most of them in the 10 um squares where the legalizer had packed the
# patch (eco/eco_stage.tcl, FIRST PLACEMENT). With the patch placed first
# and padded (eco_rel3b at 35455bc, 14 threads), the region route ended at
# 0 violations after 13 steps in 6,261 s: 27,441, 3,810 and 1,029 after
# iterations 0, 1 and 3.
#
# RETRIES
# After DRT-1231 the route exits with 3, having added the named pins and
# their nets to objects/route_retries.txt, so that the driver can start it
# again on the same database, where those nets lose their wires. A retry
# serves the touched and region routes. In the whole-block route every
# signal net already starts without wires, and a clock net keeps its wires
# in every scope, so DRT-1231 there stops the stage.
#
# A retry inside one process is not used. The router keeps its own copy of
# the design between calls, and a start after an aborted one carries the
# aborted iteration's state: a development route on the flow's own small
# example design, started again after a first start was abandoned after one
# step, was left at 7 violations that its later iterations did not touch,
# where the same route from a fresh start ended at 0; and the release
# clone's route, started again in its process after DRT-1231, left 3,250
# violations after iteration 0 against 1,625 in its first start (rel1).
#
# STEPS
# On a database that already has wires, the router runs its first three
# iterations (offsets 0, -2 and -5) incrementally, building a worker on
# every clip of the block, and repairs violations from its iteration 3 on.
# Both stops on a routed database of this block came in the incremental
# iteration with offset -5 (iteration 2): DRT-1231 on a wired register's pin
# in eco_pass12_6 after 69 minutes, and again when the release clone's route
# continued from its iteration-7 checkpoint (rel1,
# u_command_crossbar.queue_write_command[232]_reg/SI). The touched and
# region routes, which keep wired nets, leave that iteration out, while the
# whole-block route, whose base routes have not met DRT-1231 there, keeps
# it. Each incremental iteration costs 25
# to 35 minutes at 14 threads on this block. The router's own loop also
# widens the clip of its repair iterations while workers are congested,
# which a step does not; the steps keep the base sizes.
#
# Each step is: the router's iteration number, clip size in global cells,
# offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (0 violations only, 3 incremental) and whether to
# follow the guides. The costs are the router's route-shape cost (8) and
# marker cost (32) times its factors.
source flow/settings.tcl
source flow/route_retry.tcl
source eco/eco_common.tcl
source scripts/clock_wires.tcl

proc eco_route_steps {} {
  return {
    {0  7  0  3   8   0   8 0.950 3 1}
    {1  7 -2  3   8   8   8 0.950 3 1}
    {2  7 -5  3   8   8   8 0.950 3 1}
    {3  7  0  8   8  32  16 0.950 0 0}
    {4  7 -1  8   8  32  16 0.950 0 0}
    {5  7 -2  8   8  32  16 0.950 0 0}
    {6  7 -3  8   8  32  16 0.950 0 0}
    {7  7 -4  8   8  32  16 0.950 0 0}
    {8  7 -5  8   8  32  16 0.950 0 0}
    {9  7 -6  8   8  32  16 0.950 0 0}
    {10 7  0  8  16  32  24 0.950 0 0}
    {11 7 -1  8  16  32  24 0.950 0 0}
    {12 7 -2  8  16  32  24 0.950 0 0}
    {13 7 -3  8  16  32  24 0.950 0 0}
    {14 7 -4  8  16  32  24 0.950 0 0}
    {15 7 -5  8  16  32  32 0.950 0 0}
    {16 7 -6  8  16  32  32 0.950 0 0}
    {17 7 -3  8   8  32  32 0.950 3 0}
    {18 7  0  8  32  32  32 0.950 0 0}
    {19 7 -1  8  32  32  32 0.950 0 0}
    {20 7 -2  8  32  32  80 0.950 0 0}
    {21 7 -3  8  32  32  80 0.950 0 0}
    {22 7 -4  8  32  32  80 0.950 0 0}
    {23 7 -5  8   8  32  80 0.950 0 0}
    {24 7 -6  8  32  32  80 0.950 0 0}
    {25 5 -2  8   8  32  80 0.950 3 0}
    {26 7  0  8  64  64  80 0.950 0 0}
    {27 7 -1  8  64  64  80 0.950 0 0}
    {28 7 -2  8  64  64  80 0.950 0 0}
    {29 7 -3  8  64  64  80 0.950 0 0}
    {30 7 -4  8   8  32 400 0.950 0 0}
    {31 7 -5  8  64  64 400 0.950 0 0}
    {32 7 -6  8  64  64 400 0.950 0 0}
    {33 3 -1  8   8  32 400 0.950 3 0}
    {34 7  0  8 128 128 400 0.950 0 0}
    {35 7 -1  8 128 128 400 0.950 0 0}
    {36 7 -2  8 128 128 400 0.950 0 0}
    {37 7 -3  8   8  32 400 0.950 0 0}
    {38 7 -4  8 128 128 400 0.950 0 0}
    {39 7 -5  8 128 128 400 0.950 0 0}
    {40 7 -6  8 128 128 800 0.990 0 0}
    {41 3 -2  8   8  32 800 0.990 3 0}
    {42 7  0 16 128 128 800 0.990 0 0}
    {43 7 -1 16 128 128 800 0.990 0 0}
    {44 7 -2 16   8  32 800 0.990 0 0}
    {45 7 -3 16 128 128 800 0.990 0 0}
    {46 7 -4 16 128 128 800 0.990 0 0}
    {47 7 -5 16 128 128 800 0.990 0 0}
    {48 7 -6 16 128 128 800 0.990 0 0}
    {49 3  0  8   8  32 800 0.990 3 0}
    {50 7  0 32 256 256 800 0.999 0 0}
    {51 7 -1 32   8  32 800 0.999 0 0}
    {52 7 -2 32 256 256 800 0.999 0 0}
    {53 7 -3 32 256 256 800 0.999 0 0}
    {54 7 -4 32 256 256 800 0.999 0 0}
    {55 7 -5 32 256 256 800 0.999 0 0}
    {56 7 -6 32 256 256 800 0.999 0 0}
    {57 3 -1  8   8  32 800 0.999 3 0}
    {58 7  0 64   8  32 800 0.999 0 0}
    {59 7 -1 64 512 512 800 0.999 0 0}
    {60 7 -2 64 512 512 800 0.999 0 0}
    {61 7 -3 64 512 512 800 0.999 0 0}
    {62 7 -4 64 512 512 800 0.999 0 0}
    {63 7 -5 64 512 512 800 0.999 0 0}
    {64 7 -6 64 512 512 800 0.999 0 0}
  }
}

# The stepped route. END ends it after the step of the router's iteration
# END or the first one past it (negative: no end before the schedule's), and
# the iterations in SKIP are left out. Returns the violations left.
proc eco_stepped_route {end skip arguments} {
  detailed_route -single_step_dr {*}$arguments
  set left -1
  foreach step [eco_route_steps] {
    set iteration [lindex $step 0]
    if {$iteration in $skip} {
      continue
    }
    set step_start [clock seconds]
    drt::step_dr {*}[lrange $step 1 end]
    set left [drt::detailed_route_num_drvs]
    puts "eco route: iteration $iteration left $left violations in [expr {[clock seconds] - $step_start}] s"
    if {$left == 0 || ($end >= 0 && $iteration >= $end)} {
      break
    }
  }
  drt::step_end
  return $left
}

set build $::env(ECO_BUILD)
set reports $build/reports
set objects $build/objects
source $objects/eco_state.tcl
set retries $objects/route_retries.txt

set scope $::env(ECO_ROUTE_SCOPE)
if {$scope ni {all touched region}} {
  error "ECO_ROUTE_SCOPE is '$scope', not all, touched or region"
}

read_db $objects/eco_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK TREE
set clock_names {}
foreach net [clock_tree_nets $block $clock_port] {
  if {[$net getWire] eq "NULL"} {
    error "clock net [$net getName] has no wires"
  }
  fix_wire $net
  dict set clock_names [$net getName] 1
}
puts "eco route: [dict size $clock_names] clock nets keep their wires as FIXED, [llength $clock_joins] join nets"

# WHOLE-BLOCK SCOPE
# Every signal net with wires loses them and keeps its guide; a net with two
# pins or more and no guide stops the stage, since it could not be routed
# again.
if {$scope eq "all"} {
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_names [$net getName]] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        error "net [$net getName] has wires and pins but no global route guide"
      }
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "eco route: $cleared nets lose their wires and are routed on their guides, $kept nets of one pin keep theirs"
}

# REGION SCOPE
# The patch's region and the nets that lose their wires there
# (clear_region_wires, eco/eco_common.tcl).
if {$scope eq "region"} {
  set region_cells [concat $added_names $spares_used_names $base_upsized_names]
  lassign [clear_region_wires $block $clock_names $region_cells $::env(ECO_ROUTE_MARGIN)] area cleared kept
  puts "eco route: region of $area um2 within $::env(ECO_ROUTE_MARGIN) um of [llength $region_cells]\
    patch cells; $cleared nets lose their wires and are routed on their guides, $kept keep theirs"
}

# NAMED NETS
# In the touched and region scopes, nets named by DRT-1231 in an earlier
# attempt lose their wires and are routed on their guides.
set named {}
if {$scope ne "all" && [file exists $retries]} {
  set in [open $retries]
  foreach line [split [string trim [read $in]] \n] {
    lassign $line pin name
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
      error "DRT-1231 named $pin, whose net $name is missing or has no global route guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set named $name 1
  }
  close $in
  puts "eco route: [dict size $named] nets named in earlier attempts are routed again"
}

# ROUTE
# The whole-block and region routes also write the router's report after
# each iteration, so that a stopped run still shows where its violations
# were. The touched and region routes leave out iteration 2 (STEPS).
switch $scope {
  all {
    set skip {}
    set arguments [list -output_drc $reports/drc.rpt -drc_report_iter_step 1 -verbose 1]
  }
  region {
    set skip {2}
    set arguments [list -output_drc $reports/drc.rpt -drc_report_iter_step 1 -verbose 1]
  }
  touched {
    set skip {2}
    set arguments [list -output_drc $reports/drc.rpt -verbose 1]
  }
}
set route_start [clock seconds]
utl::teeStringBegin
set failed [catch {eco_stepped_route $::env(ROUTE_END_ITERATION) $skip $arguments} result options]
set log [utl::teeStringEnd]
set out [open $objects/route_times.txt a]
puts $out [expr {[clock seconds] - $route_start}]
close $out
if {$failed} {
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline \
    {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]]
  if {$result ne "DRT-1231" || [llength $pins] == 0} {
    return -options $options $result
  }
  if {$scope eq "all"} {
    error "DRT-1231 in the whole-block route, where every signal net already starts without wires: [join $pins {, }]"
  }
  set out [open $retries a]
  foreach pin $pins {
    set net [pin_net $block $pin]
    if {$net eq "NULL"} {
      error "DRT-1231 names $pin, which has no net in the block"
    }
    if {[dict exists $clock_names [$net getName]]} {
      error "DRT-1231 on $pin of clock net [$net getName], which keeps its base wires"
    }
    if {[dict exists $named [$net getName]]} {
      error "DRT-1231 again on $pin, whose net [$net getName] an earlier attempt had already routed again"
    }
    puts $out [list $pin [$net getName]]
    puts "eco route: DRT-1231 on $pin, net [$net getName] is routed again in the next attempt"
  }
  close $out
  exit 3
}
puts "eco route: $result violations left after [expr {[clock seconds] - $route_start}] s"

# JOINS
foreach join $clock_joins {
  lassign $join leaf_name join_name
  set join_net [$block findNet $join_name]
  if {$join_net eq "NULL" || [$join_net getWire] eq "NULL"} {
    error "join net $join_name of clock net $leaf_name is missing or has no wires"
  }
  merge_clock_join $block $leaf_name $join_name
}

write_clock_wires $block $clock_port $objects/clock_wires_eco.txt
write_db $objects/eco_routed.odb
