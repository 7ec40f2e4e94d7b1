Ninth pass: pass10
==================

The build cache of the eighth pass (pass9, runs/pass9.rst) did not survive
into this session, so route_cap_d20's routed database, whose repair was
running when that session stopped, was gone. The pass was started again
from synthesis at 6855429, in one build folder, with ``NUM_THREADS`` 8 and
``ROUTE_THREADS`` 14. Times are wall clock from ``/usr/bin/time`` around
each make target.

Against the eighth pass (60581fb), 6855429 changes three things:

- The global-route stage puts back the output-port buffers that the tree
  stage's scan reorder drops (``flow/port_buffers.tcl``), before its global
  route, so that the 16 ``scan_out`` nets are routed with all others.
- At the end of the global-route stage, the data cells of every setup path
  under a 50 ps margin at SS take their SLVT twins (``flow/slvt_swaps.tcl``;
  same footprint and pins, so neither placement nor routes change), at most
  6,000 cells; a swapped cell on a hold path under 5 ps at FF takes its LVT
  cell back. route_cap_d20 lost about 65 ps on its worst paths from the
  global-route estimate to the extracted routed wires.
- The repair on the routed database legalizes with every unchanged cell
  LOCKED, so that only the resizer's new and resized cells move. On
  route_cap_d20 the legalizer moved unchanged cells under wires that kept
  their route, and its reroute of 301 nets stood at 3,774 violations at 80%
  of iteration 0 after 17 minutes.

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synth
     - 1 min 22 s
     - 74,431 cells
   * - floorplan
     - 55 s
     - the fixed 207.576 x 129.6 um die
   * - global_place
     - 1 min 22 s
     - legalized HPWL 634,908.9 um, as cap_d20
   * - place
     - 8 min 18 s
     - setup -19.7 ps (TNS -457.2 ps), hold -5.1 ps, as place_cap_d20
   * - cts
     - 13 min 16 s
     - setup +0.2 ps, hold +8.0 ps; 4,214 hold buffers (cts_cap_d20: 4,215)
   * - spares
     - 1 min 11 s
     -
   * - global_route
     - 17 min 38 s, 4.7 GB
     - 16 output ports got their buffer back; global route 267 s, no
       overflow after 2 extra passes, 1,051,341 um (grt_cap_d20: 1,039,425 um
       in 3 passes); slew repair 283 violations, 468 buffers; setup repair
       from 385 endpoints; 264 hold buffers; repair 652 s; then 1,199 SLVT
       swaps in 3 rounds, 2 taken back for hold. Stage report: setup +25.8 ps
       at SS, hold +6.5 ps at FF (grt_cap_d20: +12.9 and +8.0)

The margin swaps fell short of their 50 ps. The swap loop read +50.6 ps
setup and -22.4 ps hold after its third round, and the stage's report, after
the parasitics were estimated again, read +25.8 and +6.5 ps. Each swap
drops the estimated parasitics of the swapped cell's nets, and the loop did
not estimate them again between rounds, so it timed those nets without
wires: setup looked better and hold worse than they were. A scratch run on
this pass's global-route database, with the parasitics read from a SPEF
file instead, kept the same slack before and after 256 swaps and after
reading the file again (+80.9 ps against a bound of 80 ps), so the routed
repair's swaps, which time extracted SPEF parasitics, are not affected. The
fix (estimate again after each round) changes an input of the global-route
stage, and would have restarted this pass's route, so it waits for the next
pass.

Detailed route (route_pass10_d20)
---------------------------------

The route of grt_pass10_d20 ran to the end at 14 threads and converged in
3 h 27 min (route_cap_d20: 4 h 18 min), at a peak of 37.2 GB, with no
antenna violation and no DRT-1231 retry. The router's count after each
iteration, with the time its checkpoint was written (the stage started at
04:47):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - checkpoint written
     - route_cap_d20
   * - 0
     - 43,208
     - 05:18
     - 42,420
   * - 1
     - 10,206
     - 05:58
     - 10,441
   * - 2
     - 8,669
     - 06:37
     - 9,022
   * - 3
     - 758
     - 07:03
     - 905
   * - 4
     - 235
     - 07:16
     - 468
   * - 5
     - 71
     - 07:24
     - 325
   * - 6 (guides tiles)
     - 28
     - 07:45
     - 251
   * - 7, 8
     - 6, 6
     - 07:50, 07:51
     - 226, 194
   * - 9 to 11
     - 2, 2, 0
     - stage end 08:14
     - 180, 76, 35, 4, 4, 0 (iterations 9 to 14)

The routed block has 873,765 um of wire and 1,212,436 vias (route_cap_d20:
873,354 um and 1,210,417). Iteration 0 is no better than route_cap_d20's,
so the target of a few thousand violations after it is still missed; the
tail after iteration 3 was shorter.

Sign-off's slack and electrical checks ran on the iteration-4 checkpoint
(235 violations open) through a scratch configuration, with the nets that
share an instance's name renamed and the supplies connected as in the final
stage (397 s at 4 cores):

- setup at SS -33.4 ps, 23 of 29,670 endpoints, -0.494 ns in all
  (route_cap_d20's iteration-8 checkpoint: -51.6 ps, 74 endpoints,
  -1.141 ns); hold +2.5 ps.
- The worst path no longer starts at ``completion_tag``: it runs from
  ``g_channel[2].u_channel_scheduler.u_window.bank[63]_reg`` to the
  window's ``hit[*]`` registers. Its launch clock passes a clock gate and
  arrives at 302 ps, 46 ps after the capture clock (256 ps), and five of
  its 22 data cells are still LVT.
- 24 pins over the 0.32 ns slew limit at SS (worst 0.351 ns, then the scan
  input of ``u_completion_unit.completion_data[59]_reg`` at 0.343 ns) and
  one output over its capacitance limit (24.4 fF against 23.0 fF), in both
  modes. No output port lacks its buffer.

Repair on the routed database
-----------------------------

The repair stage (``flow/route_repair.tcl``, started 08:14) read the
route's wires through the flow's own extraction: -33.5 ps setup (TNS
-495.2 ps) at SS and +2.6 ps hold at FF, the same as sign-off's reading of
the iteration-4 checkpoint. Then:

- 53 SLVT swaps in 11 rounds: setup -13.4 ps, hold +2.6 ps, 24 pins over
  the slew limit; no output port without its buffer.
- repair_design: 26 slew and 1 capacitance violations, 48 buffers in 27
  nets. Setup repair (without buffer removal): 29 cells resized (12 up, 17
  to another Vt). No hold violation.
- Legalization with the 85,602 unchanged cells LOCKED: total displacement
  134.2 um, at most 10.9 um.
- 173 of 85,609 signal nets lost their wires and were routed again.

The reroute met DRT-1231 twice in its iteration 0, each time about ten
minutes in, on pins of cells that the repair had not moved:
``u_completion_unit.entry_data[165]_reg/D`` (net
``u_completion_unit.completion_data[37]``) and the scan enable of
``u_completion_unit.entry_data[1106]_reg`` (net ``net1247``). Each retry
destroys that net's wires and starts the router again. The third start's
iteration 0 left 6,279 violations and iteration 1 left 4,844, at up to
41 GB; its iteration 2 met DRT-1231 on three more pins (the scan input of
``g_ingress[4].g_plain.u_ingress_port.buffer[16]_reg`` and the scan
enables of ``u_completion_unit.entry_data[1485]_reg`` and
``u_config_registers.channel_shift[3]_reg``), and the fourth start, the
last that ``flow/route_retry.tcl`` allows, began again at iteration 0 at
10:02. Locking the unchanged cells therefore did not keep the reroute
small. Its violations grew from one start to the next (1,201 when the first
start stopped, 3,146 at the second stop, 6,279 after the third start's
iteration 0), which suggests that a stopped start leaves its partial work
in the database; this has not been checked.

The stage was stopped at 10:04, in the fourth start's iteration 0, because
the reroute's remaining iterations and the fill, GDS and sign-off after it
could no longer end inside the session, and a fifth DRT-1231 would have
stopped the stage anyway. Since then the stage takes up to three sets of
three retries (980fe69); that is not yet run.

What the repair shows for the next pass: each new or resized cell on the
routed database costs a reroute whose iterations 0 to 2 visit the whole
block, and DRT-1231 restarts the router on pins of cells that did not
move. The repair on the routed database should therefore be left with
SLVT swaps only, which change no geometry: slew, capacitance and the
resizer's setup moves have to be done, with margin, before the detailed
route.

Scratch final and sign-off on the unrepaired route
--------------------------------------------------

To judge the converged route itself, the final stage's script
(``flow/final.tcl``: net renames, decap and fill, supply connections) ran
on a copy of the route's database in a scratch folder, as if it were the
repair's output (48 s), and the GDS was streamed with the flow's merge
command (11 s). ``signoff run`` then ran whole on those files through a
scratch configuration, which is ``signoff/kigoma.toml`` with the three
file paths changed (``-j 12``, no ``--record``). This is not the flow's
final database: it has no routed repair, so it is no sign-off, and its
figures are not written to runs/signoff.csv.

The whole run took 35 min 1 s (``-j 12``, peak 12.8 GB). Its verdict was
SIGNOFF FAIL, because four pending rows (routing, drc, lvs, ir) had
nothing left under them; those rows have since been removed. By check:

- pass (22): lock, design, bench, coverage, mutants (30 of 30 and 20 of
  20), gatesim, size, equiv, rtl, structure, crossings, placement, macros,
  grid, power (77.8 mW, 48.5 mW of it the macros' stated figures;
  estimate), corners, parasitics, clocks, sdc, constrained, exceptions,
  goals (issue rate 4, idle latency 7, die 26,902 um2, aspect 1.6017).
- routing: every item passes: 0 violations, 0 shorts, 0 of 85,561 signal
  nets open, nothing above M7 (873,765 um, 1,212,436 vias).
- drc: 0 violations in 258 rules on 55 of the die's 273 windows (the
  default draw); 48,039 markers lie in 17 rules that stock blocks break too
  and are not judged. A second draw (``--seed 2``, 379 s) on the same GDS
  also passed, with 51,076 such markers in 16 rules.
- lvs: every item passes: 0 shorts, 0 of 85,563 nets open, 0 of 1,526
  ports without their label, every n-well tapped.
- ir: 1.81% on VDD (12.7 mV at the reorder macro of memory 3) and 2.55% on
  VSS (17.9 mV at the queue macro of channel 0), against 3%; estimates, with
  the macros at the specification's power.
- slack (open): setup -33.5 ps at SS in ``func`` (23 endpoints, 0.495 ns
  in all), the window paths above; hold +2.6 ps; ``shift`` passes.
- electrical (open): 24 pins over the slew limit and one over its
  capacitance limit, in both modes.
- record (open): no row in runs/signoff.csv.

The project's own checks ran on the same scratch files (the scripts called
directly, not through make):

- scan: 16 chains shifted, 0 failures (226 s).
- four-state reset: 0 of 668 output bits unknown (29 s).
- SLVT share: 8.7% of 85,631 cells (tap, fill and decap not counted).
- clock: FAIL. Insertion at most 346.9 ps (SS) against 350 ps, but skew
  83.3 ps at SS against 80 ps (67.1 ps at TT, 58.2 ps at FF), over 14,275
  sinks with the macros. route_d20 read 50.6 ps at SS. Not yet traced to
  its sinks.

The layout picture of these scratch files is ``runs/route_pass10.png``
(the fill stage's picture, scaled with ImageMagick
``convert -resize 1400x1400 -colors 128``).

Final database with Vt swaps only (final_pass10_d20)
----------------------------------------------------

The repair stage now swaps Vt only unless ``ROUTE_REPAIR_REROUTE=1``
(45b8ae5, branch swaps_only, merged). It ran by make on a copy of this
pass's build folder (``cp -a``, so every earlier stage's stamp held and
only the repair redid), at 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - route_repair
     - 2 min 39 s, 3.6 GB
     - -33.5 ps setup (TNS -495.2 ps) at SS and +2.6 ps hold at FF on the
       flow's extraction; 53 SLVT swaps in 11 rounds; after: -13.4 ps (TNS
       -98.9 ps) and +2.6 ps; 24 pins over the slew limit left for the
       stages before the route
   * - final
     - 48 s
     - fill, net renames, supply connections
   * - gds
     - 12 s
     -

The own checks ran by make on its final database (``SCAN_DESIGN``,
``RESET_NETLIST``, ``VT_DESIGN`` and ``CLOCK_DESIGN`` set to it), beside
the sign-off run:

- check-floorplan: pass (planned 54.1%, floorplan 53.2%, placed 54.1%;
  16 chains hold all 14,259 flops).
- check-scan: 16 chains shifted, 0 failures (194 s).
- check-reset-x: 0 of 668 output bits unknown (21 s).
- check-vt: SLVT share 8.8% of 85,631 cells.
- check-clock: FAIL, as on the scratch final: skew 83.3 ps at SS (late
  arrivals 263.6 to 346.9 ps over 14,275 sinks), 67.1 ps at TT, 58.2 ps at
  FF; insertion at most 346.9 ps against 350 ps; clock-pin slew at most
  75.8 ps. Vt swaps on data cells do not move the tree.
- check-selftest: every own check failed on its bad input and passed on
  its good one.

The recorded whole run
----------------------

``signoff run signoff/kigoma.toml -j 11 --record`` on final_pass10_d20 took
36 min 37 s (peak 12.8 GB) and wrote runs/signoff.csv. Excerpt:
``runs/signoff_final_pass10.txt``. Its verdict was SIGNOFF FAIL, with 22
checks passed. Every item of routing, drc, lvs, ir and record passed, and
those checks failed only on pending rows with nothing left under them; the
rows were removed after the run. What stays open:

- slack: setup -13.4 ps at SS in ``func`` (12 of 29,670 endpoints,
  0.099 ns in all), from ``g_channel[2].u_channel_scheduler.u_window.bank[9]_reg``
  to the window's ``hit`` registers; hold +2.6 ps at FF; ``shift`` passes.
- electrical: 24 pins over the slew limit at SS and one output over its
  capacitance limit, in both modes.

The figures equal the scratch final's except setup (-13.4 against
-33.5 ps) and power (77.846 against 77.844 mW). A second DRC draw
(``--seed 2``, 475 s) on this GDS passed, with 51,076 markers in 16 rules
that stock blocks break too.

Vt-only repair with clock and register swaps (trial)
----------------------------------------------------

The data swaps stopped at -13.4 ps because every data cell of the failing
paths was already SLVT. The paths start at the channel-2 window's bank
registers, whose clock passes ``delaybuf_13_clk``, ``clkbuf_leaf_49_clk``
and the clock gate ``_130653_`` and reaches them at 299.3 ps, while the
``hit`` registers are clocked at 255.7 ps. The clock check's spread had a
different cause. The earliest sinks are the register files' write clocks
(263.6 ps), and the latest are 44 of the completion unit's entry registers
(up to 346.9 ps) behind ``clock_trim_369`` and the gate ``_130532_``: the trim
aligns a gated group's mean arrival, so the far end of a three-level gated
subtree comes out late.

The routed repair now takes four more steps, all without a change of
footprint (flow/routed_swaps.tcl, 1aa3c2a):

1. The LVT clock cells (trim buffers and clock gates) ahead of every sink
   more than 78 ps after the earliest sink take their SLVT twins.
2. After the data swaps, the capture and launch registers of each path
   under 3 ps, and the LVT clock cells ahead of the launch register, take
   their SLVT twins, round by round.
3. The leaf buffer of each capture register still under 3 ps takes its LVT
   twin, which clocks it later.
4. The driver of each pin over its slew or capacitance limit takes its SLVT
   twin.

Each step is taken back if it leaves setup no better or hold under 2 ps. It
ran as a trial on route_pass10_d20's routed database, from a worktree of the
new scripts with the stage's own command (not by make, because the global
route of this pass came from older scripts), at 6 threads:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - before
     -
     - -33.5
     - +2.6
   * - late clock sinks
     - 7 (4 trim buffers, 3 gates)
     -
     -
   * - data swaps
     - 55
     -
     -
   * - registers and gates, 3 rounds
     - 23
     - -2.1
     - +2.6
   * - capture leaf buffers to LVT
     - 2
     - +3.1
     - +2.6
   * - slow-edge drivers
     - 6
     - +3.1
     - +2.6

The stage took 4 min 19 s (3.6 GB). The 24 slew pins came from six drivers
and are all gone. One pin stays over its capacitance limit: ``_101074_``
(AOI21x1) drives 22.45 fF of wire to loads about 90 um away, and its SLVT
twin has the same 23.04 fF limit. The spread at SS fell from 83.3 to
76.6 ps on the flow's extraction.

The final stage then ran on the trial's database, and sign-off's timing
group ran on that final database (``--only timing``, its own folder, not a
sign-off). Every slack item passed, so the only failure left there is the
pending row ``kigoma:slack`` with nothing under it. Electrical passed every
slew item and failed the one capacitance pin at each corner and mode
(24.36 fF at SS, 24.74 fF at FF). Its figures were setup +3.1 ps and hold
+2.6 ps, as on the flow's extraction. The clock check
(``scripts/clock_check.py`` on the trial's final database) passed:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink (ps)
     - latest sink (ps)
     - skew (ps)
   * - SS
     - 263.6
     - 340.3
     - 76.6
   * - TT
     - 200.1
     - 261.6
     - 61.5
   * - FF
     - 165.1
     - 219.8
     - 54.8

The trial is no sign-off: its global route came from the scripts before
f24c6c4, so no single commit rebuilds it, and the capacitance pin is open.
The scripts went into the tenth pass (runs/pass11.rst).
