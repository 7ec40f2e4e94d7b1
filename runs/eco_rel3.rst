ECO stage on the third rebuilt base, region route (eco_rel3)
==============================================================

The release clone rel3 rebuilt the base from an empty build folder on a
third machine (grt_rel3_d20, route_rel3_d20) and signed it off
(``runs/signoff_rel3_base.txt``). Once its final stage had written
``6_final.odb``, ``make signoff-eco ECO_ROUTE_SCOPE=region NUM_THREADS=8
ROUTE_THREADS=14 SIGNOFF_JOBS=11`` started at 68368a3, and the base's
``make signoff-base`` was started again beside it with ``SIGNOFF_JOBS=5``.

Stage, first part (eco/eco_stage.tcl), from the stage log:

.. list-table::
   :header-rows: 1

   * - step
     - eco_rel3 (base route_rel3_d20)
     - eco_rel2 on route_rel2_d20, which repeats final_pass12_d20 (loop: eco13_d6)
   * - gates of the patch
     - 1,131: 975 new, 156 on spares, 3 new flops
     - 1,131: 975 new, 156 on spares, 3 new flops
   * - setup repair
     - 47 cells to SLVT, 6 taken spares resized, 46 buffers
     - 51 cells to SLVT, 6 taken spares resized, 37 buffers
   * - changed endpoints, placement parasitics
     - +12.2 ps setup, +34.0 ps hold
     - +11.8 ps setup, +34.0 ps hold
   * - scheduler loop at SS, placement parasitics, channels 0 to 3
     - +100.8, +108.4, +88.1, +91.1 ps
     - +100.5, +108.4, +70.1, +87.4 ps
   * - cells added and moved
     - 1,024 and 0 (over the specification's 400)
     - 1,015 and 0
   * - global route done
     - 507 s
     - 539 s (eco_rel2)

The new registers join ``clknet_leaf_75_clk_regs`` through
``eco_clock_join_0``. The region route (eco/eco_route.tcl) kept the wires of
2,601 clock nets as FIXED. The region, every square micrometre within 5 um
of the 1,180 added and taken cells, is 3,961 um2, 14.7% of the 26,902 um2
die. 14,744 signal nets lost their wires and 65,948 kept theirs, against
80,707 that lose them in the whole-block route (eco_rel2).

Five minutes into iteration 0, at 24.7 GB, the kernel's out-of-memory
handler killed the route (exit 137): the base's sign-off run was using the
rest of the 47 GB. The stage stopped there, so this run has no ECO
database. The router's iteration 0 builds a worker on every clip of the
block whatever the scope, and its memory rose as in the whole-block route;
the region saves work in the routing, not in the set-up. A detailed route
of this block cannot share the machine with a sign-off run.

eco/eco_route.tcl was then started again by hand on the stage's own
``eco_grt.odb``, alone on the machine, with the stage's settings (14
threads, ``ECO_ROUTE_SCOPE=region``, ``ECO_ROUTE_MARGIN=5``). Its progress
when the session's records were written:

- iteration 0: 35,283 violations in 1,907 s (32 min), peak about 35 GB;
  against 26,900 for the touched-net route (eco_pass12_8) and 55,994 for
  the whole-block route (eco_rel2) after the same iteration.

About 3.0 violations per net routed again here, against about 9 per net
in the touched-net route and 0.7 in the whole-block route. The router
writes its report from iteration 1 on, so where these violations lie is
not yet mapped.

- iteration 1: 9,784 violations in 2,075 s (35 min), against 12,505 for
  the whole-block route (eco_rel2) and 10,263 for the base's own route
  (route_rel3_d20) after the same iteration.

The next step (iteration 3, the first repair step, since iteration 2 is left
out) was under way when the session ended, and the route dies with it, so
whether the region route converges is not known.

Where the region route's violations lay
---------------------------------------

The router's report after iteration 1 (``drc.rpt-1.rpt``, 9,784
violations) survived on the machine. A script run by hand mapped it onto
the region and onto the nets that the route had cleared, which were found
again by running ``clear_region_wires`` on a copy of the stage's
``eco_grt.odb``:

- by type: 4,784 end-of-line keep-out, 2,130 shorts, 1,079 end-of-line
  spacing, 1,039 metal spacing, 504 cut spacing, 173 rechecks and 75 cut
  shorts;
- by the nets on each side: 4,803 between touched nets alone (the 3,034
  nets that had no wires in ``eco_grt.odb``), 2,533 between a touched net
  and a net cleared in the region, 1,174 between cleared nets, 936 between
  a cleared and a kept net, 285 between a touched and a kept net, 49 with
  a cell's own shapes and 4 between kept nets;
- by place: 8,050 inside the region and 1,734 outside it.

The six 10 um squares with the most violations held 5,670 of them. They
are the squares with the most added cells. Cell area and cell pins in
each 10 um square were counted on the same database:

.. list-table::
   :header-rows: 1

   * - square (um)
     - violations
     - added and taken cells
     - their area (um2)
     - base cells' area (um2)
     - cell pins
   * - 60-70 x 50-60
     - 1,549
     - 193
     - 25.5
     - 51.6
     - 3,439
   * - 170-180 x 30-40
     - 1,062
     - 139
     - 17.5
     - 47.2
     - 2,968
   * - 70-80 x 20-30
     - 916
     - 127
     - 17.1
     - 44.6
     - 2,840
   * - 170-180 x 40-50
     - 757
     - 126
     - 15.6
     - 48.1
     - 2,829

No square holds more than 2,800 pins of the base's own cells, and 95% of
the squares hold 2,488 or fewer. The legalizer had packed the patch into
the free sites beside its loads, and most violations lie where that left
the most pins. The touched-net route (eco_pass12_8) and the whole-block
route (eco_rel2) had routed a placement made the same way.

The session ended during the route's iteration 3, which was at 8,199
violations at 70%.

Placement trials
----------------

Development runs of eco/eco_stage.tcl, started by hand on the same base and
patched netlist in folders outside the build (7 threads each, two at a
time), tried padding and global placement of the added cells. They placed
the patch after the repair, as the stage then did. Their globally routed
databases were read by the same script:

.. list-table::
   :header-rows: 1

   * - trial
     - legalization's displacement, total and most
     - touched nets' global route
     - added-cell pins in the worst 10 um square
   * - eco_rel3 (legalization alone)
     - 3,419.8 um, 5.8 um
     - 104,192 um
     - 1,405
   * - 2 free sites a side
     - 4,355.7 um, 7.6 um
     - 104,192 um
     - 1,167
   * - 3 free sites a side
     - 4,846.5 um, 8.5 um
     - 105,254 um
     - 1,085
   * - global placement at 0.68, 2 sites
     - 491.6 um, 2.9 um (after global placement)
     - 71,037 um
     - 567
   * - global placement at 0.76, 2 sites
     - 527.7 um, 2.7 um (after global placement)
     - 71,134 um
     - 556

The global placement with ``-incremental`` did nothing ("Identified all
instances as placed. Skipping incremental mode"); without it, the
placer's conjugate-gradient start and 445 Nesterov iterations moved the
1,024 added cells among 88,574 fixed ones.

Commit cbd1823 put the global placement and the padding into the stage,
after the repair. Its ``make signoff-eco`` run showed the changed
endpoints at -104.5 ps for setup after the placement (+12.2 ps before it),
and the scheduler loop at -47.0, -24.3, +45.3 and +107.7 ps in channels 0
to 3. It was stopped before its detailed route. Commit 35455bc places the
new gates before the repair. A development run of it gave 27 repair
buffers, 20 cells resized (19 of them taken spares) and 1,005 cells added
with 2 moved. After the second legalization the changed endpoints read
+21.5 ps for setup and +31.1 ps for hold, and the loop +70.4, +86.7,
+96.3 and +109.6 ps, all at placement parasitics.

eco_rel3b: the stage with the patch placed first
------------------------------------------------

``make signoff-eco ECO_ROUTE_SCOPE=region NUM_THREADS=8 ROUTE_THREADS=14
SIGNOFF_JOBS=11`` in the rel3 clone at 35455bc, on route_rel3_d20's final
database, alone on the machine from 17:26 UTC. From the stage log:

- 1,131 gates of the patch (975 new, 156 on spares, 3 new flops), 265 dead
  cells removed; first placement at 78 s;
- 129 patch cells to SLVT, 20 cells resized (19 of them taken spares),
  27 repair buffers, no hold buffer;
- changed endpoints +22.1 ps setup and +31.1 ps hold after the repair, and
  +21.5 and +31.1 ps after the second legalization; scheduler loop at SS
  +70.4, +86.7, +96.3 and +109.6 ps in channels 0 to 3; all at placement
  parasitics;
- 1,005 cells added and 2 moved (over the specification's 400); the 3 new
  registers join ``clknet_leaf_75_clk_regs`` through ``eco_clock_join_0``;
- global route of the touched nets 71,578 um, done at 539 s. The worst
  10 um square holds 560 added-cell pins and 3,013 cell pins in all (read
  by the same script);
- region route: 2,601 clock nets kept as FIXED; the region within 5 um of
  1,161 added and taken cells is 4,579 um2; 16,599 nets lost their wires
  and 64,093 kept theirs.

Detailed route, violations after each step:

.. list-table::
   :header-rows: 1

   * - step
     - eco_rel3b
     - eco_rel3 (legalization alone)
   * - iteration 0
     - 27,441 (1,840 s)
     - 35,283 (1,907 s)
   * - iteration 1
     - 3,810 (2,166 s)
     - 9,784 (2,075 s)
   * - iteration 3
     - 1,029 (848 s)
     - 8,199 at 70% when the session ended
   * - iterations 4 to 8
     - 563, 227, 104, 26, 3 (310, 204, 166, 139, 119 s)
     -
   * - iterations 9 to 13
     - 3, 2, 1, 1, 0 (73, 62, 27, 23, 74 s)
     -

The route ended with 0 violations after 6,261 s (1 h 44 min) in one
attempt, with no DRT-1231. After iteration 1 the worst 10 um square held
291 violations (eco_rel3: 1,549). The base's own route (route_rel3_d20)
took 13,303 s. This is the first routed database of the ECO.

Clock wiring and tree, ECO database (before its sign-off run):

- ``scripts/clock_wire_check.py`` in the stage and again on the final
  database: PASS, 2,600 clock nets wired as in the base, and 1
  (``clknet_leaf_75_clk_regs``) keeping its base wiring with the 3 new
  registers.
- ``make check-clock`` on the ECO's final database: PASS, 14,278 sinks;
  insertion 340.4 ps and skew 77.2 ps at SS, 221.8 and 57.0 ps at FF,
  263.8 and 64.1 ps at TT (base route_rel3_d20: 340.2 and 77.4 ps at SS).

End of the stage (eco/eco_finish.tcl, ``build/kigoma_eco/reports/eco.txt``),
wires extracted with the kit's rules:

- before the swaps: setup -88.3 ps at SS, hold +2.3 ps at FF and SS;
- after 54 data and 15 driver swaps to SLVT: setup -47.9 ps (TNS
  -810.9 ps) at SS, hold +2.3 ps; 214 pins over their slew limit, none
  over their capacitance limit;
- scheduler loop at SS: +8.5, +48.9, -3.0 and +58.3 ps in channels 0 to 3;
- 1,005 cells added and 2 moved, over the specification's 400.

The worst setup path runs from ``g_channel[2]...u_window.bank[7]_reg``
to ``g_channel[2]...u_refresh_timer.refresh_issue_reg`` through the base's
hit logic, two taken spares and two new cells; the register's QN drives
19.0 fF at a slew of 210.3 ps. The slew misses were read by a script run
by hand on the final database with the routed parasitics: 214 pins on 13
nets, all driven by patch cells. Three are the new threshold registers'
outputs, which reach all four channels (slews up to 563.9 ps against the
320 ps limit). Ten are taken spares of size x1 that drive 19 or 20 new
cells each (up to 57 ps over). The stage's repair works on setup slack at
placement parasitics, and nothing in it repairs slew or long nets, so the
gap from placement parasitics (+21.5 ps) to the routed wires (-88.3 ps)
is not repaired before the route.

Sign-off run of eco_rel3b
-------------------------

``make signoff-eco`` then ran the views, the clock wiring check on the final
database, ``check-clock``, the sign-off command (11 jobs), the view reports
and the own checks (``runs/signoff_eco_rel3b.txt``):

- SIGNOFF FAIL, 24 checks passed; failed: slack (setup -47.9 ps at SS, 24
  of 29,676 endpoints, -810.9 ps in all), electrical (214 pins over the
  slew limit at SS, 19 at TT, 3 at FF), routing (one M3 corner-spacing
  marker between ``_066126_`` and ``clknet_3_0__leaf__070353_`` at 70.659,
  40.022 um, where the router had reported none), goals (eco_cells 1,007)
  and record (no ``--record`` run);
- passed among others: frozen (clock tree, pins, outline), drc, lvs, ir
  (1.81% on VDD, 2.55% on VSS, estimate), power (77.9 mW, estimate), hold
  (+5.1 ps at FF, +12.0 ps at TT, +22.6 ps at SS), equiv, gatesim, bench;
- view reports: 14,278 of 14,278 register and macro clock pins clocked and
  no unconstrained endpoint in each mode and corner;
- own checks: scan 16 of 16 chains shifted, 0 failures; 0 of 668 output
  bits unknown after reset; SLVT 9.8% of 86,233 cells;
- ``make signoff-eco`` ended with status 1 ("added and moved 1007 of at
  most 400, over the limit").

The five failures now stand in signoff/pending under ``kigoma_eco`` keys.
A run of the sign-off command with ``--only goals,slack,electrical`` on
the same database afterwards showed slack and electrical as OPEN against
those rows.

Slew repair trial (development, after the sign-off run)
-------------------------------------------------------

A development copy of eco/eco_stage.tcl at 5ea850e, run by hand on the
same inputs (14 threads, outside the build), added before the setup repair
a ``repair_design -slew_margin 20 -cap_margin 20`` in which every net not
driven by a patch cell, and every clock net, was held with dont_touch:

- at placement parasitics, before it: 366 pins over their slew limit, none
  over capacitance; after it: none, with 108 added cells;
- with the base's cells held, as in the stage, ``repair_design`` stopped
  with RSZ-3006 on a base net whose loads were held; the held nets avoid
  that. ``repair_timing`` with held cells but free base nets stopped the
  same way (net ``_007310_``), so the setup repair in this trial also held
  the base's nets, and could then reach only -12.6 ps on the changed
  endpoints (48 cells resized, 18 of them spares; 115 buffers in all);
- 1,093 cells added and 6 moved;
- after the global route, at global-route parasitics: changed endpoints
  -22.0 ps setup and +59.0 ps hold, no slew miss; scheduler loop +86.8,
  +17.5, +108.3 and +166.0 ps in channels 0 to 3.

The trial was not routed in detail.

A second development copy went on from that global route to a setup repair
at global-route parasitics (``estimate_parasitics -global_routing``, then
``repair_timing`` with the same holds). The repair stopped at once with
EST-0104 ("inconsistent parasitics state"): the global route of the stage
is not incremental (eco/eco_stage.tcl, ROUTING, says why), and the repair
needs one to rebuild the parasitics of the nets it changes. No figure came
from it.

Next step for the ECO's timing: a slew repair of the patch-driven nets in
the stage, and a setup repair that either reaches the base's nets without
RSZ-3006 or runs on parasitics nearer the routed ones; then one run of the
stage and its sign-off. The placement, the region route and the clock
handling of eco_rel3b stay as they are.

Second ECO stage: wire estimates, slew repair, spares and base paths
----------------------------------------------------------------------

Why eco_rel3b's repair missed (hand analysis, after its sign-off run). The
routed stage database of eco_rel3b was timed at the slow corner twice, at
placement parasitics with the kit's wire RC and on its routed extraction.
The 68 changed endpoints found at both read 21.5 to 160.7 ps at placement
parasitics, where the extraction gave -88.3 to +116.9 ps. On the worst
path (channel 2's ``u_window.bank[7]_reg`` to
``u_refresh_timer.refresh_issue_reg``) the arrival was 136.3 ps later on
the extraction, 136.2 ps of it in the base's gates ahead of the patch: the
register's output net had 8.9 fF at placement parasitics and 19.0 fF
routed, and the other base nets on the path 10 to 32% more.

Calibration (``scripts/wire_rc_calibration.tcl`` on eco_rel3b's routed
stage database; table in ``runs/wire_rc_calibration_eco_rel3b.txt``). For
15 pairs of scales of the kit's signal wire capacitance and resistance,
each endpoint's slack at placement parasitics less its slack on the
extraction:

.. list-table::
   :header-rows: 1

   * - scales (capacitance, resistance)
     - changed endpoints: mean, rms
     - endpoints within 150 ps: mean, rms
   * - 1.0, 1.0 (the kit's)
     - +67.4, 69.9 ps (68)
     - +61.3, 65.1 ps (672)
   * - 1.0, 2.0
     - +10.4, 39.7 ps (71)
     - +23.9, 40.3 ps (906)
   * - 1.25, 1.0
     - -11.0, 24.2 ps (71)
     - +1.2, 20.8 ps (1,159)
   * - 1.25, 1.5
     - -40.7, 49.3 ps (71)
     - -16.9, 32.0 ps (1,203)

The stage now estimates with capacitance times 1.25
(``ECO_WIRE_CAP_SCALE``, ``ECO_WIRE_RES_SCALE`` 1.0).

Development copies of the stage at 6d87ded's changes, run by hand in the
rel3 clone on route_rel3_d20 and stopped after the second legalization
(8 threads, outside the build):

- trial_f: calibrated estimates, the slew repair of patch-driven nets
  (every other net and every clock net held), and the setup repair with
  the base's cells and nets held. 166 patch cells took SLVT twins; 564 pins
  over the slew limit went to the slew repair, which left none with 167
  buffers; the setup repair then found 178 endpoints under its margin,
  resized 130 cells (41 up, 89 to another Vt) and added 15 buffers. The
  changed endpoints stayed at -93.6 ps, and the scheduler loop read +58.6,
  -61.7, +19.2 and +44.2 ps in channels 0 to 3. The worst path ran through
  the base's gates to 1,245 ps of the 1,322 ps it may take, then through
  four patch gates; other paths crossed single-load patch nets of 12 to 16
  fF between taken spares of another channel's cluster.
- phase_b, on trial_f's placed database: one ``repair_timing`` round with
  the base's combinational cells on the paths into the changed endpoints
  free (124 cells), no buffering: -93.6 to -65.6 ps, 16 cells upsized and
  23 swapped to SLVT.
- trial_g, the stage as committed at 6d87ded: the taken spares are placed
  with the new gates in the first placement, and two rounds of base-path
  sizing follow the setup repair. 15 patch cells took SLVT twins; 26 pins
  over the slew limit and 1 over capacitance went to the slew repair (107
  buffers); the setup repair resized 12 cells to another Vt; the base-path
  rounds freed 52 and then 15 base cells, resized 7 and swapped 4, and took
  the changed endpoints to +15.1 and then +20.9 ps. Hold +25.8 ps at FF;
  loop +99.0, +112.8, +58.0 and +56.6 ps; no pin over a slew or
  capacitance limit; 1,085 cells added, 160 moved (the taken spares among
  them) and 3 resized in place.

eco_rel4: the second ECO stage, routed and signed off
-----------------------------------------------------

``make signoff-eco NUM_THREADS=8 ROUTE_THREADS=14 SIGNOFF_JOBS=11`` in the
rel3 clone at 6d87ded, on route_rel3_d20's final database. From
``build/kigoma_eco/reports/eco.txt`` and the stage log:

- stage, as in trial_g: 15 patch cells to SLVT; slew repair 26 pins over
  the slew limit and 1 over capacitance to none, 107 buffers; setup repair
  12 cells to another Vt, no buffer; base-path rounds 67 base cells free, 7
  resized, 4 to another Vt; changed endpoints +20.9 ps setup and +25.8 ps
  hold after placement at the calibrated estimates; loop +99.0, +112.9,
  +58.0 and +56.6 ps; 1,085 cells added, 160 moved, 3 resized in place
  (1,248, over 400); global route at 548 s;
- region route: 4,854 um2 within 5 um of 1,248 patch cells, 19,004 nets
  lose their wires; 34,517 violations after iteration 0 (1,721 s) and 5,256
  after iteration 1 (2,094 s), then 30, 3, 2 and 0 after iteration 13;
  6,923 s in all, one attempt; stage 7,674 s;
- clock wiring check PASS (2,600 nets as in the base, 1 leaf with the 3
  new registers); ``check-clock`` PASS: insertion 340.6 ps and skew 76.2
  ps at SS, 264.1 and 63.5 ps at TT, 222.1 and 56.6 ps at FF, 14,278 sinks;
- routed wires: setup -42.3 ps before and -38.3 ps after 27 data and 1
  driver swaps to SLVT; hold +2.8 ps; no pin over a slew or capacitance
  limit. Changed endpoints: -22.3 ps (channel 2's refresh_issue_reg), then
  +7.4, +11.7 and +22.0 ps for the other channels' refresh_issue_reg and
  +18.9 ps or more for bank_ready; loop +73.5, +105.3, +18.9 and +43.5 ps;
- own checks: scan 16 of 16 chains, 0 failures; 0 of 668 output bits
  unknown after reset; SLVT 9.7% of 86,313 cells; the six view reports
  clock 14,278 of 14,278 pins with no unconstrained endpoint.

Sign-off (``runs/signoff_eco_rel4.txt``): SIGNOFF FAIL, 24 checks passed.
electrical failed only on its pending row, since nothing under it fails
any more (the row is removed); slack, routing, goals and record are open
under their rows:

- setup -38.3 ps at SS (21 of 29,676 endpoints, 630.3 ps in all), worst
  channel 2's ``u_window.bank[253]_reg`` to ``u_window.hit[7]_reg``; TT
  +252.9 ps, FF +398.0 ps; hold +4.8 ps at FF, +11.7 ps at TT, +21.9 ps at
  SS;
- routing: one M4 corner-spacing marker between ``_023815_`` and the clock
  net ``clknet_3_1__leaf__070352_`` at 101.120, 37.236 um;
- eco_cells 1,245; drc, lvs, ir (estimate), power 77.9 mW (estimate),
  frozen, equiv, gatesim, bench, mutants and coverage pass.

Where the setup miss comes from (hand analysis after the sign-off run).
The worst path is the base's own: timed on the base's final database with
its sign-off extraction it has +32.0 ps, on eco_rel4's routed extraction
-38.3 ps, and its data arrive 71.0 ps later. 56.2 ps of that lie in the
start: ``u_window.bank[253]_reg``'s output drives 6 pins and 19.3 fF where
the base's drives 5 and 10.6 fF (delay 97.8 to 129.0 ps, slew 121 to 216
ps), and the gate after it takes 79.7 ps in place of 54.7. The patch reads
the windows' bank fields, and its load on these registers' outputs, whose
nets the repairs may not change, slows the base's tightest paths; the
changed endpoints themselves missed only in channel 2's refresh_issue_reg.

Why the router passes the corner-spacing markers (hand test on
eco_rel3b's final database, kept before eco_rel4 overwrote it). The
router's checker, ``drt::check_drc`` on a 5 x 4 um box around eco_rel3b's
M3 marker, reports the same Corner Spacing violation between ``_066126_``
and ``clknet_3_0__leaf__070353_`` whether the clock wire is written FIXED
(as the ECO route holds it) or not. The signal net's M3 end carries a
3 nm patch below its via that comes within 18 nm in x and 5 nm in y of the
clock net's via enclosure, against 20 nm. The ECO route's own count was 0
at its last step, so the marker is either made after that count or missed
by the step counts against fixed shapes; which of the two was not found.

Isolation trial (development, after eco_rel4's sign-off run). A copy of
6d87ded's stage, run by hand in the rel3 clone (8 threads, outside the
build, stopped after the second legalization), put a buffer at the driver
of each base-driven net with patch loads whose base loads had less than
60 ps of setup slack at the calibrated estimates after the first
placement, and gave it the patch loads. Of 1,523 such nets, the base loads
had under 0 ps on 106, under 10 ps on 246, under 20 ps on 315, under 40 ps
on 606 and under 60 ps on 1,022, and 1,017 were buffered. Channel 2's
``u_window.hit[7]_reg`` then read +6.7 ps at the calibrated estimates,
the changed endpoints +19.2 ps and the loop +99.8, +111.4, +57.8 and
+57.4 ps, with no slew miss, but the change grew to 2,102 cells added. The
test needs to be narrower, for instance by the load the patch adds to the
net, before it goes into the stage; it was not routed.

The same copy with the test at 20 ps buffered 310 of the 1,523 nets:
channel 2's ``hit[7]_reg`` read +6.7 ps and the changed endpoints +19.2 ps
at the calibrated estimates, with no slew miss, and 1,395 cells were
added, 160 moved and 3 resized in place. The copy read the block's worst
setup path only in its path-delay group (the reset input), so the other
base paths were not read; it was not routed either.
