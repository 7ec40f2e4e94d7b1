Refresh postponement change
===========================

The refresh postponement change lets each channel scheduler hold back a due
per-bank refresh while its window still has commands for that bank, so that
a busy bank keeps its open row for longer. The owed count of the refresh
timer serves as the deferral count, and no counter is added. Once the count
reaches the threshold in ``REFRESH_POSTPONE``, the due bank is held exactly as
in the base and its refresh issues as soon as the bank is free. Every timer
expiry still produces one refresh, in bank order, so postponement only
delays refreshes. The threshold resets to 0, which gives the base behaviour
cycle for cycle, so the changed block also serves where postponement is not
wanted.

The change is applied to the routed base database as an ECO. The clock tree
is frozen, at most 400 cells may be added or moved, and new flops join
existing clock leaves and scan chains.

Register
--------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x05
     - ``REFRESH_POSTPONE``
     - 2:0 ``threshold``
     - 0
     - owed count at which the due bank is held, where 0 and 1 turn
       postponement off

Bits 31:3 read as zero and writes to them are ignored. The register is
written and read by configuration packet like the others in the interface
specification, section Registers.

Behaviour
---------

The timer, the owed count of up to 7 and the bank order are those of the
base. The due bank is the next bank in turn, and a refresh is owed from the
expiry that creates it until it issues. In every cycle n the scheduler
decides from registered state whether the refresh owed in cycle n+1 is
postponed.

- The refresh is postponed in cycle n+1 when the owed count of cycle n+1 is
  below the threshold and, in cycle n, the window has a valid entry for the
  due bank or a refresh issues.
- A postponed refresh leaves its bank in the ready term like any other bank,
  so the bank's commands go on issuing in age order.
- A refresh that is not postponed holds its bank in cycle n+1. It issues in
  the first held cycle in which the bank's busy time has ended, and no
  command issues on the channel in that cycle, as in the base.
- The refresh issued in cycle n+1 is at ``chC_cmd`` in cycle n+2.

The count can only fall when a refresh issues. Once it reaches the threshold
the hold therefore lasts until the refresh. Below the threshold the hold
comes from an empty bank, and a command that enters the window for that bank
releases it again from the next cycle.

In the cycle in which a refresh issues, the window is searched for the bank
that is being refreshed, not for the next one, because the search uses the
registered due bank. The next refresh is therefore postponed for one cycle
whenever the count allows it, and two refreshes issue in consecutive cycles
only when the count is at or above the threshold. The design accepts that cycle,
because a search for the next bank as well would double the search logic.

An example with threshold 4 and every bank busy with row misses:

.. list-table::
   :header-rows: 1

   * - event
     - owed
     - due bank
   * - expiry 1
     - 1
     - postponed, takes commands
   * - expiries 2 and 3
     - 2, 3
     - postponed, takes commands
   * - expiry 4
     - 4
     - held from the next cycle, refreshed once its busy time has ended
   * - that refresh
     - 3
     - next bank postponed while it has window entries

Over a long run the channel then issues one refresh per expiry, each about
three intervals late.

Special cases
-------------

- Thresholds 0 and 1 give the base behaviour. The owed count is at least 1
  whenever a refresh is owed, so nothing is postponed.
- A threshold write takes effect only once every earlier command has been
  answered, so the window is empty at the change. Lowering the threshold
  below the owed count holds the due banks in turn, and the owed refreshes
  issue as their banks become free.
- At threshold 7 the due bank is held when 7 refreshes are owed. The held
  bank takes no new command and is free once the busy time of its last one
  has ended, at most the longer of ``t_hit`` and ``t_miss`` after the hold
  begins. ``REFRESH_INTERVAL`` is at least that long (interface
  specification, section Registers), so the held refresh issues no later
  than the next expiry. No expiry is lost at any threshold.
- With ``REFRESH_INTERVAL`` at 0 the count no longer rises. An owed refresh
  below the threshold then waits until its bank has no window entry.
- Reset clears the threshold with the other registers.

Seen at the pins
----------------

The testbench can check these rules at the channel pins. With a threshold T
of 2 or more:

- Refreshes go to banks 0 to 15 in turn, never before the expiry that owes
  them.
- The refresh owed by expiry k issues at the latest once expiry k+T-1 has
  held its bank and the bank's busy time has ended. That is at most T-1
  intervals of postponement.
- A command can go to the due bank between its expiry and its refresh only
  while fewer than T refreshes are owed.
- Two refreshes of one channel are in consecutive cycles only when T or
  more are still owed after the first.
- With the window empty a refresh is postponed only in the cycle after
  another refresh issues (section Behaviour). At a quiet point at most the
  latest expiry is still owed, and over a run the refresh count matches the
  expiry count.
- A read of ``REFRESH_POSTPONE`` returns the threshold in bits 2:0.

RTL patch
---------

The patch changes four files and keeps every port of ``kigoma``.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``config_registers``
     - 3-bit ``postpone_threshold`` register at 0x05, reset 0, read back and
       driven on ``refresh_postpone``
   * - ``refresh_timer``
     - owed next state as a signal, the ``postpone`` term, ``hold_next``
       gated by it, and ``due_select``, the one-hot due bank without the
       issue gate
   * - ``window``
     - one due bank match per entry, shared by the hit clearing at a refresh
       and by ``due_occupied``, the OR over valid entries
   * - ``channel_scheduler``
     - wiring, with the threshold taken from ``refresh_postpone[2:0]``

The decision runs from flops through the entry match, ``due_occupied`` and
``postpone`` into ``hold_next``, and from there into ``bank_ready`` and
``refresh_issue``. It does not pass through the select and issue loop.
Static timing ran on the trial netlist at SS with LVT cells, ideal clock and
no wires. The new path from ``due_bank`` to ``bank_ready`` arrives at 706 ps,
the threshold register reaches ``bank_ready`` at 457 ps, and the loop ends
at 817 ps against 805 ps in the base netlist.

Cell budget
-----------

The trial synthesis (``make eco-trial``) runs the project synthesis on a
patched copy of the RTL at ``WINDOW_DEPTH`` 20 and compares it with the base
netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - base cells
     - patched cells
     - added
   * - window
     - 18998
     - 19251
     - 253
   * - bank_state
     - 7804
     - 8062
     - 258
   * - channel_scheduler
     - 3704
     - 3927
     - 223
   * - refresh_timer
     - 466
     - 488
     - 22
   * - config_registers
     - 429
     - 426
     - -3
   * - units without new logic
     - 43316
     - 43427
     - 111
   * - total
     - 74717
     - 75581
     - 864

The 864 cells are 3 flops and 861 logic cells (runs/eco_trial.rst). On the
patches of c16aa0e the whole-netlist difference is 1,049 cells, 3 of them
flops (runs/eco_function.rst). Most of that is abc mapping
the existing logic differently, not added function. Resynthesizing the base
reproduces its count exactly, but two logically equal rewrites move the
count a long way:

- The owed counter rewritten as in the patch, with no other change, moves
  single units by -302 to +159 cells and the total by +24.
- The patched scheduler with the threshold tied to 0, which is the base
  function, synthesizes alone to 9115 cells against 8700 for the base
  scheduler.

An ECO on the routed database keeps the existing cells and adds only the
difference. That difference was synthesized on its own with the same
settings, taking the base nets as inputs.

.. list-table::
   :header-rows: 1

   * - change logic
     - cells
   * - per scheduler, reusing the entry match and the owed next state
     - 72
   * - per scheduler, with the owed next state rebuilt
     - 86
   * - per scheduler, with the entry match rebuilt
     - 261
   * - per scheduler, on a base that already has the ungated entry match
     - 20
   * - configuration registers (unit resynthesis, without its 3 flops)
     - 20

Reusing the entry match means moving the 16 select inputs of the base's
per-entry refresh match from ``refresh_bank`` to ``due_select``. The count
for the change is then 4 x 72 = 288 scheduler cells, 20 configuration cells,
3 flops and at most 6 hold buffers, about 317 in all. With the owed next
state rebuilt it is about 373. A rebuilt entry match would need more than
1000 cells, so the ECO depends on that reuse.

The 3 new flops are the threshold. They join the clock leaf and scan chain
of the other configuration registers, which have a synchronous reset and no
clock gate. Their data comes from the configuration write data register
through a few gates, a short path, so the estimate allows two hold buffers each.

The recommendation is that the base takes the ``window`` and ``refresh_timer`` part of
the patch before freeze, with ``postpone`` tied to 0. That part is the same
function as the base (the equivalence check below proves the patched
scheduler equal to the base at threshold 0), and it leaves the ungated entry
match in the routed database, which brings the scheduler logic down to about
20 cells each.

Spare gates
-----------

The base carries one spare cluster on each scheduler's refresh timer, and
a small one on the configuration registers (``flow/spares.tcl``, after the
clock tree). The clusters hold no flops. The mix follows the change logic
above with about 20% margin. Spare inputs are tied low through TIELOx1
cells of 16 inputs each (17 per scheduler cluster, 3 at the configuration
registers), outputs are left open, and every spare and tie is dont_touch.

.. list-table::
   :header-rows: 1

   * - cell
     - per scheduler
     - at the configuration registers
   * - ``AND2x2``
     - 24
     - 4
   * - ``AND4x1``
     - 14
     -
   * - ``INVx1``
     - 16
     - 4
   * - ``BUFx2``
     - 8
     - 2
   * - ``OR4x1``
     - 8
     -
   * - ``OR3x1``
     - 4
     - 2
   * - ``AO22x1``
     - 8
     - 4
   * - ``AO222x2``
     - 4
     -
   * - ``AO21x1``
     - 4
     -
   * - ``OA21x2``
     - 4
     -
   * - ``NAND2x1``
     - 4
     - 2
   * - ``NOR2x1``
     - 4
     -
   * - ``XOR2x2``
     - 2
     -
   * - total
     - 104
     - 18

That is 434 spare cells and 71 ties. With the spares in place the ECO adds
only the 3 flops and their hold buffers. Run cts_d20 placed the scheduler
clusters at (61.7, 71.3), (64.4, 67.3), (74.1, 66.4) and (104.7, 67.0) um and
the configuration cluster at (39.0, 105.8) um.

Verification
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Verilator lint and Yosys elaboration of the patched RTL
     - clean, no warning beyond those of the base
   * - project testbench, its 10 runs
     - the 9 that leave the threshold at 0 pass, with channel commands,
       ingress flits and summaries identical to the base cycle for cycle
   * - test=config
     - fails on the read of 0x05, which now returns the written 7, and with
       the write's bits 2:0 cleared passes identical to the base
   * - equivalence of the scheduler with the base at threshold 0
     - proven by induction, while at threshold 2 the same check leaves 48
       points unproven
   * - scheduler against a cycle model of these rules
     - 96 random runs at thresholds 0 to 7 pass, and the base RTL and four
       altered versions of the change fail
   * - testbench with its postponement change, 11 runs
     - as first written, test=bank failed on the patched and the base RTL
       alike, because its end check allowed one owed refresh while the
       owed banks were still busy; with the check waiting for them, all
       pass
   * - ``make eco-bench``, every case at thresholds 0, 1 and 7
     - 33 of 33 pass, issue rate 4.000 and idle latency 7 at each threshold
   * - ``make eco-compare``
     - 14 of 14 runs equal to the base at the pins cycle for cycle
   * - ``make eco-gate-bench`` on the patched synthesis
     - 33 of 33 pass

The testbench change adds ``test=postpone``, which programs thresholds 4, 7
and 0 under row-miss traffic on every bank, counts postponed refreshes per
channel and times the hold from the expiry that brings the count to the
threshold. It also makes 0x05 writable in the reference model, which
changes the expected read of ``test=config``.

The ECO stage (``make eco``) finds the changed endpoints by simulating the
base and the patched netlist, copies their cones onto spares or new cells,
and checks the result against the patched netlist by simulation
(runs/eco_stage_dev.rst). On route_d20's final database it found 74
changed endpoints and added 1,051 cells, 83 of them on spares, against the
limit of 400, and setup on the changed endpoints read -182.6 ps on placement
parasitics. The reason is the one foreseen above. Logic mapping folded each
entry's refresh match into the hit-bit logic, so no net of the base equals
the ungated entry match, and rebuilding it takes 984 of the 1,276 copied
cells. The spare mix has no AND3 or OA22, OA211 and OA222 cells, which make
up most of that logic.

Two ways out remain open:

- Keep the match as a net in the base's synthesis. A trial with ``keep`` on
  each window's ``bank_refreshed`` and ``refresh_bank`` gave 76,170 cells
  and 12,574 um2 against 74,439 and 12,366 um2, which moves the frozen
  outline's starting utilization from 54.1% to about 55%. The floorplan
  stage now derives the die and stops when the derivation leaves the
  locked outline: run on the trial netlist that keeps ``bank_refreshed``
  alone (77,109 cells), it stopped with "the derivation gives a 209.088 x
  130.680 um die, not the fixed 207.576 x 129.600 um outline". The die
  width moves in steps of four sites, about 0.2% of cell area, so any
  base change that keeps the match stops there too.
- Take the ``window`` and ``refresh_timer`` part of the patch into the
  base, as recommended above, which is an RTL change after freeze. With
  postponement off in the base, nothing reads the ungated match there, so
  synthesis removes it unless it is kept, and kept it meets the same stop
  (by reasoning from the trial above; not synthesized).

Both ways conflict with the locked outline, so the ECO's cell count stays
a listed miss (``kigoma_eco:goals:eco_cells`` in signoff/pending) rather than a change of
the base.

Timing repair of the patch
--------------------------

The stage's edits leave the changed endpoints at -102.5 ps at placement
parasitics on final_pass12_d20 once the patch's cells have their SLVT twins:
the copied cones run through x1 gates, taken spares among them, that drive
up to 20 loads. ``repair_timing`` then works on the patch alone, with every
other cell held by dont_touch and without cloning, pin swaps or buffer
removal. Resizing only the new cells gave -69.5 ps, resizing new cells and
taken spares -17.2 ps, and buffering the nets they drive as well +0.4 ps
with 23 buffers (runs/pass12.rst). The stage therefore lets the repair
resize and buffer, aiming ``ECO_SETUP_MARGIN`` (20) ps above zero. The
buffers count as added cells.

Those figures were read at placement parasitics with the kit's wire RC,
and on eco_rel3b they proved 110 ps too good: its repair left the changed
endpoints at +21.5 ps there, and the routed wires at -88.3 ps, with 214
pins over the slew limit on nets that patch cells drive. Timed both ways on
eco_rel3b's routed database, the changed endpoints read 67.4 ps better at
placement parasitics on average, almost all of it in the base's gates ahead
of the patch, whose routed nets carry 10 to 32% more capacitance than the
estimate. Since 6d87ded the stage therefore (``runs/eco_rel3.rst``, Second
ECO stage):

- estimates signal wires with the kit's capacitance times
  ``ECO_WIRE_CAP_SCALE`` (1.25), which of 15 pairs of scales brought the
  mean error to -11.0 ps on the changed endpoints and +1.2 ps on the
  block's endpoints within 150 ps (``scripts/wire_rc_calibration.tcl``);
- repairs slew and capacitance on the nets that patch cells drive, with
  every other net and every clock net held, before the setup repair;
- after the setup repair, frees the base's combinational cells on the
  paths into changed endpoints under the margin for two rounds of
  ``repair_timing`` without buffering, with every other cell held. A base
  cell that changes footprint loses its nets' wires and counts as changed.

In a development copy with those steps and the spares placed with the
patch (trial_g), the changed endpoints reached +20.9 ps at the calibrated
estimates, against -93.6 ps with the spares left in place and no base
sizing; 1,085 cells were added, 160 moved and 3 resized in place.

Placing the patch
-----------------

eco/eco_patch.py gives each new cell a first position beside the cells it
connects to. The stage then places the new gates before the repair (FIRST
PLACEMENT in eco/eco_stage.tcl). Every cell of the base is locked except
the taken spares, which are placed with the new cells (since 6d87ded). The
new cells and taken spares are placed globally at a target density of
``ECO_PLACEMENT_DENSITY`` (0.68), starting from those positions, and
legalized with ``ECO_PLACEMENT_PADDING`` (2) free sites on either side.
The repair then times the cells where they stand. A second legalization
after it places the repairs' buffers and resized cells, with the same
padding for the patch and none for resized base cells.

Left where they stood, spares of one channel's cluster served another
channel's logic: in the development copy trial_f the patch's single-load
nets between them carried 12 to 16 fF, 166 patch cells took SLVT twins and
564 pins were over the slew limit before the repairs. Placed with the
patch (trial_g), 15 took twins and 26 pins were over the limit. A taken
spare that moves counts as moved, so the count of changed cells rises by
up to the 156 taken spares.

The reason is the density of the patch as the legalizer alone left it:

- On eco_rel3's globally routed database (``runs/eco_rel3.rst``), one
  10 um square held 193 added and taken cells (25.5 um2 on 51.6 um2 of the
  base's cells) and 3,439 cell pins. No square holds more than 2,800 pins
  of the base's cells, and 95% of squares hold 2,488 or fewer.
- The region route's report after iteration 1 (9,784 violations) put
  8,050 of them inside the region. 4,803 lay between touched nets alone
  and 2,533 between a touched net and one cleared in the region. The six
  squares with the most added pins held 5,670.

The development runs on eco_rel3's edits, each read by a script run by
hand on its globally routed database, placed the patch after the repair:

.. list-table::
   :header-rows: 1

   * - placement of the added cells
     - touched nets' global route
     - added-cell pins in the worst 10 um square
   * - legalization alone (eco_rel3)
     - 104,192 um
     - 1,405
   * - legalization, 2 free sites a side
     - 104,192 um
     - 1,167
   * - legalization, 3 free sites a side
     - 105,254 um
     - 1,085
   * - global placement at 0.68, 2 sites
     - 71,037 um
     - 567
   * - global placement at 0.76, 2 sites
     - 71,134 um
     - 556

Placed after the repair (cbd1823), the patch lost the repair's timing. The
changed endpoints went from +12.2 ps to -104.5 ps at placement
parasitics, and the scheduler loop of channel 0 went to -47.0 ps. Placed
before it (35455bc, in a development run), the repair needed 27 buffers
instead of 46. After the second legalization the changed endpoints read
+21.5 ps for setup and +31.1 ps for hold, and the loop +70.4 ps or more.
1,005 cells were added, and two resized spares moved.

Clock tree
----------

The change is made on a frozen clock tree. Its cells, their places and
their wires stay as in the base, so the ECO keeps the base's insertion and
skew. On final_pass12_d20 the own clock check reads 79.0 ps of skew and
341.4 ps of insertion at SS, against limits of 80 ps and 350 ps (pass 12
run record, section Final, views and sign-off).

The tree's nets are those reached from the ``clk`` port through buffers,
inverters and the clock inputs of the clock gates, down to the register and
register-file clock pins. They include the clock-gate outputs and the nets
of the trim and leaf buffers. The stage, the route and the check all find
them this way (``clock_tree_nets`` in scripts/clock_wires.tcl). On this
block built to its clock tree by the flow of 270151e (``make cts`` at 2
threads, before any routing), the trace finds 2,601 nets. Their sinks are
14,259 register clock pins and the 16 register-file clock pins, the 14,275
sinks that check-clock counts on final_pass12_d20, and 29 dummy loads of
the tree builder, whose outputs are open.

No edit takes the wires off a clock net, in either route scope. The
detailed route holds them as they are (section How the router keeps the
clock wires), and the router's write-back leaves them FIXED in the ECO
database.

Each of the 3 new flops joins the clock leaf of its neighbour among the
configuration registers. The router never routes a fixed net, so it cannot
add the new clock pins to the leaf itself. The stage therefore works with a
join net for each leaf that gains registers:

- Before the global route, the new registers' clock pins move to a join net
  of their own, together with the clock pin of the first new register's
  neighbour. The leaf keeps its wires and its other pins.
- The join net is routed like any touched net. It ends on the neighbour's
  pin, where the leaf's via already lands. The router checks no pair of
  fixed shapes, so that via on a pin of another net raises no violation.
- After the detailed route, the join net's pins and wires go back to the
  leaf (``merge_clock_join``). The leaf then holds its base wiring whole,
  plus the connection to the new pins.

Clock wiring check
------------------

scripts/clock_wire_check.py holds the ECO's clock wiring against the
base's. It reads two dumps, which list for each clock net its pins and
every wire and via of its routing as boxes. For each net of the base's tree:

- the net must still be in the tree and keep all of its pins;
- the metal of each layer, taken as the union of its boxes, and the set of
  vias must equal the base's;
- a leaf that gained pins must keep the base's metal and vias whole within
  its own, and each new pin must belong to a register that the base does
  not have.

A net that appears in the ECO's tree but not in the base's also fails. The
metal is compared as a union because the router writes every wire back at
the end of the route and may split or join its segments. The check names
every net that differs.

.. list-table::
   :header-rows: 1

   * - run by
     - dumps
     - when
   * - eco/eco_run.sh
     - written in the stage's own sessions, the base's before the edits
       and the ECO's after the joins are merged
     - after the detailed route, before the finish
   * - ``make signoff-eco``
     - written by scripts/clock_wire_dump.tcl from ``ECO_BASE`` and
       build/kigoma_eco/6_final.odb
     - before the sign-off run, followed by ``check-clock`` on the ECO
       database

``make signoff-eco`` starts the sign-off run only after both have passed.
The stage's summary repeats the check's result. ``make
selftest-clock-wires`` (part of ``make check-selftest``) runs the check on
small dumps written by hand in tests/checks/clock_wires. The good dump
splits one segment in two and adds a register with its wire to a leaf,
and it passes. One bad dump moves a wire by a track and the other drops a
base via from the leaf that gained the register, and both fail, naming
their net.

Routing the touched nets
------------------------

The touched nets (2,855 on final_pass12_d20) lose their wires. They then
get a global route of the whole block, in which every net that kept its
wires stays as it is and takes up its tracks. Clock nets are never among
the touched nets.

On a database where nets already have wires, the detailed router runs its
first three iterations (offsets 0, -2 and -5) in its incremental mode.
This mode routes only the nets without wires, but it still builds a worker
on every clip of the block. The router starts repairing violations from
iteration 3 on. Measured runs:

- eco_pass12_6, final_pass12_d20 at 14 threads: iterations 0 and 1 left
  30,168 and 11,145 violations, in about 25 minutes each, at up to
  42.7 GB.
- eco_pass12_6 then stopped with DRT-1231 in iteration 2. The pin belonged
  to a wired base register that no edit had touched.
- The release clone's route, continued from a checkpoint, stopped the same
  way in its iteration 2 (pass 12 run record, section Release run).
- An in-process retry of that route then left twice the violations of the
  first start. The router carries its own copy of the design from one call
  to the next.

The stage therefore runs in three processes (eco/eco_run.sh):

1. eco/eco_stage.tcl makes the edits, the repair, the legalization and the
   global route. It writes ``objects/eco_grt.odb`` and ``objects/eco_state.tcl``.
2. eco/eco_route.tcl routes in detail. Each attempt is a fresh process on
   ``eco_grt.odb``. After DRT-1231 it records the named pin's net in
   ``objects/route_retries.txt`` and exits with status 3. The driver then
   starts it again, and that net loses its wires and is routed on the guide
   it kept from the base. The driver allows at most four attempts. A
   DRT-1231 on a clock pin stops the stage, since a clock net keeps its
   wires.
3. eco/eco_finish.tcl fills, connects the supplies, and checks antennas and
   placement. It writes the scan chain report, checks the carried logic,
   and writes the outputs and the summary.

The clock wiring check runs between the second and the third.

The route runs the router step by step (``detailed_route -single_step_dr``,
one ``drt::step_dr`` for each iteration, ``drt::step_end``) in every scope.
The steps follow the router's own schedule and costs until no violation is
left, with two changes of rip-up mode for the fixed clock wires (next
section). The touched-net route leaves out the router's iteration 2,
because both stops came there. The clip also does not widen while workers
are congested, as it does in the router's own loop.

The attempt loop has a self-test on a stand-in for openroad (``make
selftest-eco-route``, part of ``make check-selftest``). The stepped route
and a retry from a fresh process were tried on the flow's own small example
design outside the repository before the first run on this block. After a
first start abandoned after one step, a second start in the same process
stopped at 7 violations. A fresh start reached 0.

The first run on this block (eco_pass12_8, pass 12 run record, section ECO
stage on this base) had no DRT-1231. Its repair iterations removed only
about 5% of the violations each: 7,825 after iteration 3, 7,371 after
iteration 4 and 7,018 after iteration 5. The run was stopped there, so the
route has not yet reached its end.

Where the patch lies was read from eco_pass12_8's globally routed
database, by a script run by hand. The 1,015 added cells fill only 16 of
the block's 77 squares of 20 x 20 um:

- 221 cells in the square at 60 to 80 um by 20 to 40 um;
- 163 in each of two more squares;
- 140 and 110 in two others.

The 2,855 touched nets have a median half-perimeter of 21.8 um, and 10%
of them are over 43.1 um. The violations after iteration 5 were not mapped,
because the router writes its report only at the end.

A repair step started afresh finds nothing to repair, because the router
knows violations only from its own iterations in the same process. On the
small example design, a repair step on a database with 63 violations
reported 0. A route continued from a written database must therefore
begin with an incremental step, and that step visits the whole block.

How the router keeps the clock wires
------------------------------------

Before either route, eco/eco_route.tcl writes each clock net's wire again
with the FIXED wire type, path for path and point for point
(``fix_wire``). The router's handling of such nets was read in its
OpenROAD sources (the reader's ``updateNetRouting``, ``FlexDR::main``, and
the worker's ``initNets``, ``canRipup``, ``route_queue_init_queue`` and
``initRipUpNetsFromMarkers``):

- The reader marks a net as fixed when the first path of its wire is
  FIXED, and every net with a wire as initially routed.
- ``canRipup`` refuses a fixed net in every mode, and in the incremental
  mode any initially routed net. The set-up of an incremental iteration
  leaves initially routed nets out of the nets it routes and keeps their
  wires as obstacles of the clip.
- A rip-up-all worker routes every net of its clip again, fixed or not. The
  router's own loop therefore runs each rip-up-all iteration incrementally
  once any net is fixed. A step takes its mode as given, so the ECO's
  schedule makes the same change itself.
- The near-violation mode rips up every net near a marker before it routes,
  with no test for fixed nets. The router's own schedule uses it in six
  iterations (23, 30, 37, 44, 51 and 58), and the ECO's schedule runs them
  as violation steps with the same costs.
- The rule checker skips every pair of fixed shapes, so a fixed wire on a
  fixed pin of another net is no violation.

In the whole-block route every signal net starts without wires, so each
incremental step routes all of them again, as a rip-up-all step would.
The clock wires stay fixed obstacles throughout.

Routing the whole block again
-----------------------------

From 31fb8fc to 35455bc the stage routed the whole block again by default
(``ECO_ROUTE_SCOPE = all``; ``touched`` keeps the route above). Every
signal net loses its wires and keeps its guide. The untouched nets keep
the guides of the base's global route, and the touched nets have the
ECO's own. The clock nets keep their wires. The route then runs the steps
of the router's schedule from iteration 0, as the base's detailed route
does from its global route. The reasons, each read from a run or a file:

- The cell density does not explain eco_pass12_8. Measured on its globally
  routed database by a script run by hand, the 20 um squares that hold most
  added cells go from 52-60% to 57-66% of their area in cells. The densest
  squares of the base, which route clean, hold 60-62%. Spreading the new
  cells would change a few points in six squares. This reading was wrong:
  counted in 10 um squares and by cell pins, eco_rel3's patch left one
  square with 3,439 pins against at most 2,800 of the base's, and the
  violations lay there (section Placing the patch).
- The incremental mode treats the two kinds of nets differently. Its first
  iterations route only the nets without wires, against the base's wires
  as they stand. This was read in the router's worker set-up in the
  OpenROAD sources. On an unrouted block the same iterations rip up and
  route every net of a clip together. In eco_pass12_8, 26,900 violations
  after iteration 0 came from 2,855 routed nets, about 9 a net, on every
  layer from M2 to M7. The later repair iterations removed about 5% each.
- The same block routes clean from its guides. route_pass12_d20 went from
  43,338 violations after iteration 0 and 8,647 after iteration 2 to 732
  after iteration 3 and none at the end, in 3 h 9 min at 14 threads. The
  release clone repeated its counts through iteration 7.

With every signal net unrouted at the start, a retry after DRT-1231 has no
wire left to take off, so DRT-1231 stops the stage in this scope. The
base's routes from its global route have not met it (route_pass12_d20 to
its end, and the release clone's first route through iteration 7). The
whole-block route costs about as long as the base's, so the stage takes
over three hours.

The signal wires then all differ from the base's, so the stage times
them. The finish extracts the routed database in a session of its own and
reads the result into both corners. Three kinds of swap follow, each to a
twin with the same footprint and pins, so no wire moves and no cell is
added or moved:

- data cells on setup paths under 3 ps at SS take their SLVT twins, as in
  the base's routed repair;
- drivers of pins over their slew or capacitance limit do the same;
- SLVT data cells on hold paths under 2 ps at either corner go back to
  LVT, while setup stays at or over 0 ps.

The clock tree is frozen, so the base's clock-side swaps do not run. The
summary (``reports/eco.txt``) gives setup, hold and the scheduler loop on
the routed wires. On a development copy of the finish (the globally routed
database of eco_pass12_8, read as if it were routed), the hold step found
12 endpoints under 2 ps with no SLVT cell on their paths. Its first form
crashed there: it kept one corner's paths across the other corner's search,
which frees them.

The whole-block route has run on this block only to the end of its
iteration 0, by hand on final_pass12_d20 with the scripts of 1541645,
which still took the wires off the clock nets (eco_pass12_9, 14 threads,
``ROUTE_END_ITERATION = 0``, 29 min). It took the wires off 83,307 nets and
met no DRT-1231. The router counted 56,147 violations after iteration 0,
against 43,338 for the base's route at the same point, and the report at
its end lists 43,601. Mapped by a script run by hand onto the squares of
20 um, that report puts 1,169 to 2,397 violations in each of the six
squares that hold most added cells, against 1,017 to 1,317 in the five
worst of the other squares; those six hold 11,645 of the 43,601. The base's
report after its iteration 1 (10,279 in all) holds 34 to 272 in each of
them. The router's iterations 1 and 2 rip up and route every net of a clip
with violations again; whether they clear the patch's squares as they
cleared the base's is not yet known.

Routing the patch's region
--------------------------

A third scope, ``ECO_ROUTE_SCOPE = region``, sits between the two. The
region is every square micrometre within ``ECO_ROUTE_MARGIN`` (5 um) of an
added or taken cell. The touched nets, and every signal net with a wire or
via shape in the region, lose their wires and keep their guides; the rest of
the block keeps the base's wires, and the clock nets keep theirs as in every
scope (``clear_region_wires`` in eco/eco_common.tcl). The route then runs
the touched-net route's steps, without the router's iteration 2, with a
retry after DRT-1231, and writes the router's report after each iteration.

The reasons, each from a run or a file read above:

- The touched-net route left about 9 violations a net after iteration 0.
  Its new nets met the base's wires over the patch's cells, which the
  incremental iterations may not move. In the region those wires are gone,
  and the nets around the patch are routed together from their guides, as
  in the whole-block route.
- Most added cells lie in six of the block's 77 squares of 20 um, so the
  region is a small part of the block. The repair iterations build workers
  only on clips with violations, so after the first step the route works
  in the region and at the ends of the long nets that leave it.
- The whole-block route costs about as long as the base's (about four
  hours), and the base's own route takes over three. The two in a row do not
  fit the session in which a replaced build machine rebuilds the base.

The scope has run on the flow's own small example design outside the
repository, with ten of its cells named as the patch and a margin of
0.5 um: 268 of 425 wired nets lost their wires, and the route ended at 0
violations in 41 s. On this block (eco_rel3, ``runs/eco_rel3.rst``) the
region of 1,180 added and taken cells is 3,961 um2, 14.7% of the die, and
14,744 signal nets lose their wires against 80,707 in the whole-block
route. The router's iteration 0 still builds a worker on every clip, and
the first start was killed for memory beside the base's sign-off run. A
restart alone left 9,784 violations after iteration 1, most of them where
the legalizer had packed the patch.

With the patch placed first and padded (eco_rel3b at 35455bc), the region
of 1,161 added and taken cells was 4,579 um2, and 16,599 nets lost their
wires. The route left 27,441, 3,810 and 1,029 violations after iterations
0, 1 and 3 and ended at 0 after 13 steps in 6,261 s at 14 threads, against
13,303 s for the base's own route. The region scope is the default since
then.

What has run
------------

The clock-preserving route and the join nets have run on a small example,
on this block's clock-tree database (``runs/eco_clock_tree.rst``) and on
the routed base in eco_rel3b (``runs/eco_rel3.rst``). There the clock
wiring check passed on the ECO's final database (2,600 clock nets wired as
in the base, one leaf keeping its wiring with the 3 new registers), and
``make check-clock`` gave 340.4 ps of insertion and 77.2 ps of skew at SS.

The routed timing of eco_rel3b missed by 47.9 ps, with 214 pins over
their slew limit on nets driven by patch cells. eco_rel4 (6d87ded, the
stage described in Timing repair of the patch) has no slew or load miss,
its changed endpoints read -22.3 ps at worst on the routed wires, and its
clock check gives 340.6 ps of insertion and 76.2 ps of skew at SS. Its
setup misses by 38.3 ps on base paths from the windows' bank registers to
``u_window.hit_reg`` in channel 2: the patch hangs its load on those
registers' outputs, which the stage's repairs may not change, and the
worst of them arrives 71.0 ps later than in the base. Both routed ECO
databases carry one corner-spacing marker between a signal net and a
fixed clock net that the router's count did not show
(``runs/eco_rel3.rst``). Not yet checked is the protocol model
of the scheduler pipeline, which has no postponement. The scan stitching of the new flops was checked on the
development database (``make check-scan``, 16 of 16 chains shifted).
