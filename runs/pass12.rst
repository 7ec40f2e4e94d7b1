Eleventh pass: pass12
=====================

The eleventh pass is a clone of main at 25c4bc5 in an empty folder under
the build cache, with ``NUM_THREADS`` 8 and ``ROUTE_THREADS`` 14. Its
stages up to the spare gates were not built again: their databases,
stamps, logs and reports were copied from the tenth pass (runs/pass11.rst),
a clean-checkout build at f24c6c4, after checking that every input of those
stages is the same file at 25c4bc5 (the copied stamps matched the clone's
input hashes, and make rebuilt nothing before the global route). From the
global route on, every stage was built by make in this clone. After the
route the clone was brought to main's head (39e9b17; no stamp up to the
route changed) and ``make final`` and ``make signoff`` ran there. Times are
wall clock from ``/usr/bin/time`` around each make target.

Against pass11 the global-route stage buffers every input port that
reaches a cell other than a buffer (33cea4d), and the routed repair may
widen the clock spread up to the specification's 80 ps skew limit when it
delays a capture clock (39e9b17, below).

Global route (grt_pass12_d20)
-----------------------------

22 min 21 s, 4.8 GB. The stage put back the 16 ``scan_out`` buffers and
buffered the two bare inputs, ``scan_in[7]`` and ``scan_in[8]``
(``port_buffer_scan_in_7_`` and ``port_buffer_scan_in_8_``, BUFx2), and
found no input or output port left without a buffer. Global route 267 s,
no overflow, 1,051,932 um. Slew repair: 503 slew and 2 capacitance
violations, 336 cells resized and 370 buffers inserted; setup repair 2,757
cells resized (2,599 of them Vt); 233 hold buffers; repair 600 s. The
margin swaps moved 1,920 cells to SLVT in 14 rounds, none taken back for
hold. Stage report: setup +56.2 ps at SS, hold +6.5 ps at FF (pass11:
+57.2 and +9.6 ps).

Detailed route (route_pass12_d20)
---------------------------------

The route ran to the end at 14 threads in 3 h 9 min 26 s of stage time
(3 h 8 min 10 s in the router), with a peak of 37.8 GB, and converged with
no violation after iteration 13:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it (route_pass12_d20)
     - route_pass11_d20
   * - 0
     - 43,338
     - 43,229
   * - 1
     - 10,279
     - 10,183
   * - 2
     - 8,647
     - 8,641
   * - 3
     - 732
     - 533
   * - 4
     - 246
     - 77
   * - 5
     - 155
     - 59
   * - 6 to 10
     - 95, 26, 9, 9, 3
     - 32, 17, 11, 11, 11
   * - 11 to 13
     - 2, 2, 0
     - 0 after 11

Iteration 0 took 30 min 32 s and iterations 1 and 2 37 and 33 minutes.
During iteration 0 and 1 the ECO stage's development runs (4 threads, one
core each in their global route) and a CI run (8 threads, 8 min 28 s)
ran beside the route, so its times are not comparable with pass11's one
for one. The routed block has 873,068 um of wire and 1,212,006 vias, and no
net lost its wires to a DRT-1231 retry. Iteration 0 still leaves more than
40,000 violations.

Repair on the routed database
-----------------------------

The first run of the stage (at e1a6b1a, spread bound 78 ps for every
step) left the block short:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup at SS (ps)
     - hold (ps, worst of FF and SS)
   * - before (extracted routed wires)
     -
     - -11.3 (TNS -23.5)
     - +1.9
   * - late clock sinks (spread 77.7 ps)
     - 5 swapped and taken back
     -
     -
   * - data swaps
     - 3
     -
     -
   * - registers and gates, 2 rounds
     - 13
     - -1.0
     - +1.9
   * - capture leaf buffer to LVT
     - 1, taken back: setup would be +4.4 ps, but the spread 79.0 ps
       was over the 78 ps bound
     - -1.0
     - +1.9
   * - clock cells ahead of registers under the hold floor
     - 2
     - -1.0
     - +4.0

The spread had already reached 79.0 ps before the capture step, from the
launch clock gates that the register step swaps to SLVT, and it stays there
with the leaf buffer taken back, so the 78 ps bound held back setup and
bought no skew. ``make signoff`` had started on that database and was
stopped in its views. The capture step now takes the specification's skew
limit of 80 ps as its bound, which the own clock check applies to the final
database, and whose reading agreed with this stage's on final_pass11_d20
(77.9 ps both); the clock step ahead of it keeps its 78 ps aim (39e9b17).
The second run at 39e9b17:

- capture clock: 1 leaf buffer to LVT, setup -1.0 to +4.4 ps, hold +1.9 ps;
- hold captures: 2 clock cells to SLVT, hold +1.9 to +4.0 ps;
- after: setup +4.4 ps at SS, hold +4.0 ps at FF and at SS, spread
  79.0 ps, no pin over its slew or capacitance limit; 19 cells change Vt,
  no wire moves.

First sign-off run
------------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=14 SIGNOFF_JOBS=11`` at 39e9b17
took 44 min 27 s (peak 12.6 GB). Its whole run passed 26 checks with setup
+4.4 ps at SS and hold +4.0 ps, and failed one, structure:

::

  FAIL  structure    5 of 7 items passed, 53 s
          fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": port_buffer_scan_in_7_.A, port_buffer_scan_in_8_.A
          fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[7], scan_in[8]

The global-route stage's input buffer moves the port to a new net
(``port_buffer_scan_in_7__net``) and leaves the old net, named
``scan_in[7]`` like the port, on the buffer's output. The database is
connected right, but the netlist joins a port and a net by name, so there
the buffer drives the port's own net and its input hangs. The routed repair
now swaps the two names of each such pair before the extraction, and
stops if any port's name is still carried by another net (21216ab). On
route_pass12_d20's database it found ``scan_in[7]`` and ``scan_in[8]``, and
none after the swap. No wire changes, and the timing is the same. The
global-route stage's procedure itself was left as it is, since a change to
it would need a new global and detailed route; the rename in the routed
repair is idempotent, so it stays correct once that procedure names the nets
itself. The own checks of this first run all passed (clock skew 79.0 ps at
SS, insertion at most 341.4 ps).

Final, views and sign-off (final_pass12_d20)
--------------------------------------------

The clone was brought to 21216ab, and ``make final`` (route_repair and
final, 4 min 8 s) and ``make signoff NUM_THREADS=8 ROUTE_THREADS=14
SIGNOFF_JOBS=11`` (45 min 3 s, peak 12.4 GB) ran there; the ECO stage's
trial ran beside it (below). The routed repair gave the same figures as its
run at 39e9b17 (setup +4.4 ps at SS, hold +4.0 ps at FF and SS, 19 Vt
changes) and renamed the two port nets.

The whole run (runs/signoff.csv, excerpt in runs/signoff_final_pass12.txt)
gives **SIGNOFF PASS kigoma: 27 passed**; lock, frozen, antenna, rebuilt,
levels, faults and record are not applicable in the clone (no copy of the
locked limits beside it; record wrote 16 figures).

- slack: setup +4.4 ps at SS in ``func``, from
  ``g_channel[2].u_channel_scheduler.u_window.bank[13]_reg`` to
  ``...u_window.hit[7]_reg``; hold +4.0 ps at FF (from
  ``g_channel[0].u_channel_scheduler.u_refresh_timer.interval_count[10]_reg``
  to the scan input of ``u_completion_unit.entry_data[386]_reg``), +9.8 ps at TT and +18.8 ps
  at SS; ``shift`` setup +1001.1 ps.
- electrical: every slew and capacitance item (worst slew 0.307 ns at SS
  against 0.32 ns, worst load 19.04 fF at FF against 23.04 fF), and
  ``port_buffers``: 0 ports meet logic with no buffer between.
- structure: 7 of 7 items.
- routing: 0 violations, 0 shorts, 0 of 85,438 nets open, 873,068 um.
- drc: 0 violations on the default draw of 55 windows (48,013 markers in 16
  rules that stock blocks break too). A second draw after the run
  (``signoff run --only drc --seed 2 -j 8``, its own folder, 6 min 10 s)
  also passed, with 51,517 markers in 17 such rules; lvs: 0 shorts, 0 opens
  of 85,440 nets.
- ir: 1.81% on VDD and 2.55% on VSS (estimates); power 77.85 mW on the
  bench's workload (estimate).

The own checks, by make on the final database, all pass:

- check-floorplan: pass.
- check-scan: 16 chains shifted, 0 failures.
- check-reset-x: 0 of 668 output bits unknown.
- check-vt: SLVT share 9.7% of 85,508 cells.
- check-clock: skew 79.0 ps at SS, 62.6 ps at TT, 55.5 ps at FF; insertion
  at most 341.4 ps at SS.
- check-selftest: every own check failed on its bad input and passed on
  its good one.

The view reports ran beside the whole run. The scheduler loop reads
+50.6 ps at SS on this database (channel 3; doc/scheduler_loop.rst).

ECO stage on this base
----------------------

Each trial ran ``make eco ECO_BASE=build/eco_base/6_final.odb
ECO_CELL_LIMIT=2000 ECO_STAGE_THREADS=6`` on a copy of the pass's final
database, with the limit raised since the specification's 400 stops the
stage after its edits. Every run gave the same edits as on
final_pass11_d20: 1,131 gates, 156 on spares, 978 cells added, setup
-102.5 ps on the changed endpoints at placement parasitics.

- eco_pass12_1 (39e9b17, on the first final database): the global route
  of the whole block routed 2,818 touched nets with no overflow, and the
  detailed route stopped at once with DRT-0222 on 14 spare tie outputs,
  whose nets had kept only their driver once the change took every input
  on them.
- eco_pass12_2 (21216ab): such one-pin nets are now taken out before the
  global route, which stopped with ODB-0370 on the dont_touch tie.
- eco_pass12_3 (1c8d854): dont_touch is lifted from the tie only for the
  disconnection. 14 one-pin nets were taken out, and the global route took
  7 min (pin access of the whole block at 6 threads). The detailed route (6 threads) was
  still in its iteration 0 after 24 minutes, at 30% of the block with
  7,480 violations and 33.4 GB, when it was stopped ahead of the session's
  end; no ECO database was written.

The next trials ran ``make eco ECO_BASE=build/eco_base/6_final.odb`` with
the specification's limit of 400, which the stage now carries to the end and
marks in its summary instead of stopping (75dba63).

- eco_pass12_4 (75dba63, 8 threads): the guides that the base's database
  keeps on every net were cleared on the 83,307 nets that kept their wires,
  on the reading that they made the route a full reroute. The router read
  91,724 guides instead of 910,923 and track-assigned only the touched
  nets, but iteration 0 went no faster (88 thread-minutes to 30% in both
  runs): it took 40 min 54 s and left 29,238 violations on M2 to M7
  (shorts, end-of-line keep-out and spacing against the wires kept as they
  were; peak 35.7 GB). The iterations 0 to 2 keep every wired net as it is
  (incremental mode) and visit the whole block; only from iteration 3 on
  may the router rip up wires of the base. Stopped after iteration 0.
- Development runs eco13_d1 to d3 (stopped before the detailed route) tried
  the setup repair on the patch. SLVT twins alone leave -102.5 ps on the
  changed endpoints at placement parasitics, on paths through x1 gates,
  taken spares among them, that drive up to 20 loads. repair_timing with
  every other cell held: resizing the new cells alone, -69.5 ps; resizing
  new cells and taken spares, -17.2 ps (57409eb); with buffering as well,
  +0.4 ps with 23 buffers, and with a 20 ps aim +11.8 ps with 37 buffers
  and 6 resized spares (c48ebd3). The stage adds 1,015 cells with them.
- eco_pass12_5 (57409eb, 14 threads): stopped in iteration 0 to take the
  buffering repair.
- eco_pass12_6 (c48ebd3, 14 threads): iterations 0 and 1 left 30,168 and
  11,145 violations (about 22 and 25 minutes; peak 42.7 GB). In iteration
  2, after 69 minutes, the router stopped with DRT-1231 on
  ``g_channel[2]...u_bank_state.row_open[14]_reg/D``, a base register's
  pin whose net had kept its wires. Its guide had been cleared, so the
  stage's retry could not route it again, and the stage ended without a
  database. A development run (eco13_d4) found no pin without an access
  point after the pin access step, so the router loses the access during
  its iterations, as in the routed repair's reroutes of pass10.
  The guides stay on every net again from 4c99308.

- eco_pass12_8 (13bce4c, 14 threads). This was the first run of the stage
  in three processes (doc/eco.rst, Routing the touched nets). It ran
  ``make signoff-eco ECO_BASE=build/eco_base/6_final.odb NUM_THREADS=8
  ROUTE_THREADS=14`` from 07:17 UTC.

  - The edits, repair and placement repeat eco_pass12_6: 1,131 gates (156
    on spares), 3 flops, 37 setup buffers, 1,015 cells added and none
    moved. The changed endpoints are at +11.8 ps and the loop at +70.1 ps
    (channel 2), both at placement parasitics.
  - The global route of the 2,855 touched nets gave 104,950 um with no
    overflow. The base's wires took 1.49 million of the block's 3.65
    million global-route resources, which leaves 2.16 million, and the
    touched nets used 7.0% of that.
  - Part 1 ended after 539 s. The detailed route then ran step by step in
    one attempt, without DRT-1231 by the time it was stopped. Violations
    after each step, at up to 39.4 GB:

    ======================  ==========  ======
    step                    violations  time
    ======================  ==========  ======
    iteration 0 (INCR, 0)   26,900      41 min
    iteration 1 (INCR, -2)  11,168      40 min
    iteration 3 (DRC)       7,825       33 min
    iteration 4 (DRC)       7,371       25 min
    iteration 5 (DRC)       7,018       23 min
    ======================  ==========  ======

  - The repair iterations remove only a few hundred violations each.
    Iteration 3 on the same violation types took the base's own route from
    8,647 to 732 violations (route_pass12_d20).
  - Most of the violations are on M2 to M4. After iteration 3 the counts
    were 3,653 end-of-line keep-out, 2,162 shorts, 827 end-of-line, 725
    metal spacing and 407 cut spacing. The router's report was not
    written, since the route never reached its end, so where these
    violations lie has not been read.
  - At that rate the route would not end within the session. The run was
    stopped by hand at 10:16 UTC, early in iteration 6, so it wrote no
    database.

No ECO database exists yet, so the ECO's routed figures, its sign-off run
and its views are still to come. The detailed route of the ECO needs at
least the two incremental whole-block iterations (80 minutes at 14 threads
with the base's guides kept) and about 40 GB. It cannot run beside the
base's detailed route (38 GB) on this machine. Its repair iterations are
the open question: on eco_pass12_8 they remove about 5% of the violations
each.

Release run
-----------

rel1 is a clean clone of 75dba63 built by make at ``NUM_THREADS=8
ROUTE_THREADS=14``, every stage from synthesis, as the first part of a
clean-checkout ``make signoff`` of both levels. No stage input of the base
has changed since 75dba63. Chain log:

::

  23:14:17 start synth 75dba63          23:15:32 end synth rc 0
  23:15:32 start floorplan              23:16:32 end floorplan rc 0
  23:16:32 start global_place           23:18:59 end global_place rc 0
  23:18:59 start place                  23:27:35 end place rc 0
  23:27:35 start cts                    23:39:39 end cts rc 0
  23:39:39 start spares                 23:40:41 end spares rc 0
  23:40:41 start global_route           00:06:00 end global_route rc 0
  00:06:03 route held while eco_pass12_4 ran; 00:14 stopped before it
           ran, for eco_pass12_5 and 6 (memory)
  01:50:50 start route 75dba63

The detailed route repeats route_pass12_d20 iteration for iteration: 43,338,
10,279, 8,647, 732, 246, 155, 95 and 26 violations after iterations 0 to 7,
the same counts as that run. The router wrote a checkpoint after each
iteration (``drt_iter7.odb`` at 04:52 UTC). The route was still running
in iteration 8 when this record was written, three hours after it
started. A run of ``make route`` with unchanged inputs continues from the
newest checkpoint.

The route died with the session in its iteration 8.

The next session pulled main (4d91376) into the clone. No stamp up to the
route had changed. It then ran ``make signoff NUM_THREADS=8
ROUTE_THREADS=14`` from 05:03 UTC, and the route continued from
``drt_iter7.odb``. On a database where every net has wires, the router
runs iterations 0 to 2 in its incremental mode. These iterations route
only nets without wires, but they still build a worker on every clip of the
block:

- Iterations 0 and 1 took 37 minutes each and left 1,625 violations each,
  against 26 in the checkpoint. Of these, 1,606 were metal spacing on M1
  and M2.
- Iteration 2 (offset -5) stopped with DRT-1231 on
  ``u_command_crossbar.queue_write_command[232]_reg/SI``. That is a pin of
  a wired net that no edit had touched. It is the same kind of stop that
  ended eco_pass12_6 in its iteration 2.
- The retry in flow/route_retry.tcl took the net's wires off and started
  the router again in the same process. Its iteration 0 took 27 minutes
  and left 3,250 violations, twice the first start's count.

The run was stopped by hand at 07:15, in the retry's iteration 1, to give
the machine to the ECO trial below (eco_pass12_8). So no final database came
from this attempt.

Reading of the retry: the router keeps its own copy of the design between
calls. A start after an aborted one carries state from the aborted
iteration. A route of the flow's own small example design, started again
after a first start was abandoned after one step, stayed at 7 violations
that later iterations did not touch. The same route from a fresh start
ended at 0. This was a development check outside the repository, run by
hand. The base's route stages (flow/route.tcl, flow/route_repair.tcl) still
retry in the same process. They are inputs of the base's stamps and were
left unchanged, so the clone's stages up to the global route stay valid.
The ECO stage now retries in a fresh process (13bce4c, doc/eco.rst).

The release run from the global route again
--------------------------------------------

The clone's route checkpoints were deleted, and the clone was pulled to
4fd5de8, then to 31fb8fc, where the ECO stage routes the whole block again
(doc/eco.rst). No base input changed, so every stamp up to the global route
stayed valid. A first chain (``make signoff-base``) was stopped by hand in
route iteration 0 after 5 minutes, so that the chain could be rebuilt with
the ECO stage ahead of the sign-off runs. The second chain ran ``make gds
base-views NUM_THREADS=8 ROUTE_THREADS=14`` from 10:41 UTC
(route_rel1_d20b). The clone was pulled to d739c9d during the route; that
commit changed only ECO inputs.

The route repeats route_pass12_d20 iteration for iteration: 43,338, 10,279,
8,647, 732, 246, 155, 95 and 26 violations after iterations 0 to 7, and
none at its end. It took 13,849 s (3 h 51 min) against 3 h 9 min, in the
same number of iterations; iterations 0 and 1 took 34 and 54 minutes
against 31 and 37 (peak 38.1 GB). A CI run shared the machine for 10
minutes of iteration 0; what slowed iteration 1 was not found. The routed
repair then read the same figures as route_pass12_d20's: -11.3 ps setup
before the swaps, and +4.4 ps setup at SS and +4.0 ps hold after them,
with 0 pins over their slew or capacitance limit.

The ECO stage (over three hours) and its sign-off cannot end within this
session, so the chain's shell was stopped by hand during the route, which
went on, and a third chain ran ``make signoff-base NUM_THREADS=8
ROUTE_THREADS=14 SIGNOFF_JOBS=11`` after the views, at d739c9d, from 14:43
to 15:18 UTC (peak 13.1 GB). The whole run gives SIGNOFF PASS with 27
checks, as final_pass12_d20's did, with the same slack items (setup
+4.4 ps at SS in ``func``, hold +4.0 ps at FF) and the same figures, so
runs/signoff.csv did not change (excerpt: runs/signoff_rel1_base.txt,
written by scripts/signoff_excerpt.py). Every own check passes on the
clone's final database: 16 of 16 scan chains shifted, 0 of 668 output bits
unknown after reset, SLVT share 9.7% of 85,508 cells, clock skew 79.0 ps and
insertion 341.4 ps at SS, and every check's self-test.

``make signoff-eco NUM_THREADS=8 ROUTE_THREADS=14 SIGNOFF_JOBS=11`` was
started in the clone at 393855b at 15:50 UTC, with the ECO's synthesis
first. Its whole-block route alone takes about as long as the base's, so it
cannot end within the session; if it dies with the session, the next
session starts it again, and then runs ``make signoff`` at the release
commit.

Rebuild on a new machine
------------------------

The build machine was replaced, and its cache with every database. A second
release clone (rel2) of cf8eb9b built the base from an empty build folder
by ``make global_route NUM_THREADS=8`` in 1 h 2 min (grt_rel2_d20). Every
stage gave the figures of the pass12 build, among them +56.2 ps setup and
+6.5 ps hold at the global route with no overflow. The clone was then
pulled to 44fb15e, whose changes since cf8eb9b touch no input of a layout
stage, and ``make signoff-base NUM_THREADS=8 ROUTE_THREADS=14
SIGNOFF_JOBS=11`` ran from the detailed route on (route_rel2_d20).

.. list-table::
   :header-rows: 1

   * - step
     - route_rel1_d20b
     - route_rel2_d20
   * - detailed route violations after iterations 0 to 3
     - 43,338, 10,279, 8,647, 732
     - 43,338, 10,279, 8,647, 732
   * - detailed route
     - 3 h 51 min to none
     - 3 h 14 min to none
   * - routed repair (setup at SS, hold at FF)
     - -11.3 to +4.4 ps, +4.0 ps
     - -11.3 to +4.4 ps, +4.0 ps
   * - whole sign-off run
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks (55 min)
   * - clock skew and insertion at SS
     - 79.0 ps, 341.4 ps
     - 79.0 ps, 341.4 ps

runs/signoff.csv did not change (excerpt: runs/signoff_rel2_base.txt). The
view reports now carry the clock-arrival check. Every report clocks 14,275
of 14,275 register and macro clock pins with no unconstrained endpoint, and
shift mode at SS gives +1001.1 ps setup and +20.6 ps hold (263 clock gates
with a don't-care test enable). Every own check passes on the final
database, with 16 of 16 scan chains, 0 of 668 outputs unknown after reset,
SLVT 9.7% of 85,508 cells and every self-test. The ECO stage did not run in
this clone.
