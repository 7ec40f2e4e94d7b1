Tenth pass: pass11
==================

The tenth pass is a clean-checkout build: a fresh clone of f24c6c4 in an
empty folder under the build cache, with ``NUM_THREADS`` 8 and
``ROUTE_THREADS`` 14, built stage by stage by make up to the detailed route.
The clone was then brought to main's head, whose changes after f24c6c4 touch
no input of a stage up to the route (each stage's input hash was compared
with its stamp before going on), and ``make signoff`` ran from there. Times
are wall clock from ``/usr/bin/time`` around each make target.

Against the ninth pass (runs/pass10.rst) the global-route stage
(f24c6c4) repairs slew with a 25% margin (15% before) and load with a
10% margin (none before), and swaps the data cells of every path under
65 ps to SLVT (50 ps before), at most 8,000 cells, estimating the
parasitics again after each round (86b1f7f). route_pass10_d20 left 24 pins
up to 29% over the global-route stage's slew target and one 6% over its
capacitance limit, and lost 59 ps of setup from that stage's report to the
extracted wires. The repair on the routed database swaps clock, register
and driver cells as in the trial at the end of runs/pass10.rst (1aa3c2a,
e9b4e22).

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synth
     - 1 min 17 s
     - 74,431 cells, the same netlist as pass10 (equal file hash)
   * - floorplan
     - 59 s
     - the fixed 207.576 x 129.6 um die; database equal to pass10's
   * - global_place
     - 1 min 31 s
     - database equal to pass10's
   * - place
     - 7 min 45 s
     - setup -19.7 ps, hold -5.1 ps, 76,799 cells, as pass10; the database
       differs from pass10's in its bytes
   * - cts
     - 13 min 40 s
     - setup +0.2 ps, hold +8.0 ps; 4,215 hold buffers (pass10: 4,214)
   * - spares
     - 1 min 14 s
     - setup +0.2 ps, hold +6.2 ps
   * - global_route
     - 26 min 52 s, 4.8 GB
     - 16 output ports got their buffer back; global route 286 s, no
       overflow, 1,051,919 um; slew repair 502 violations and 2 capacitance
       violations, 336 cells resized and 367 buffers; setup repair from 380
       endpoints, 2,751 cells resized (2,586 of them Vt); 223 hold buffers;
       repair 674 s; then 1,942 SLVT swaps in 16 rounds, none taken back
       for hold. Stage report: setup +57.2 ps at SS, hold +9.6 ps at FF
       (grt_pass10_d20: +25.8 and +6.5)

Synthesis, floorplan and global placement gave byte-equal files to pass10's.
From detailed placement on, the databases differ in their bytes while the
reported figures agree, so the flow repeats its figures at pinned thread
counts but not its databases bit for bit.

Detailed route (route_pass11_d20)
---------------------------------

The route ran to the end at 14 threads in 2 h 53 min 34 s of stage time
(2 h 49 min 32 s in the router), with a peak of 37.9 GB, and converged
with no violation after iteration 11:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it (route_pass11_d20)
     - route_pass10_d20
   * - 0
     - 43,229
     - 43,208
   * - 1
     - 10,183
     - 10,206
   * - 2
     - 8,641
     - 8,669
   * - 3
     - 533
     - 758
   * - 4
     - 77
     - 235
   * - 5
     - 59
     - 71
   * - 6 to 10
     - 32, 17, 11, 11, 11
     - 28, 6, 6, 2, 2
   * - 11
     - 0
     - 0

Iteration 0 took 25 min, iterations 1 and 2 about half an hour each, and
iteration 11 (stubborn tiles) 16 min. The routed block has 873,722 um of
wire, 1,210,759 vias and no antenna violation. Iteration 0 still leaves
more than 40,000 violations, so the routability target of finding 1 is
unchanged.

Repair on the routed database
-----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - before (extracted routed wires)
     -
     - -3.4 (TNS -15.9)
     - +1.6
   * - late clock sinks (spread 79.9 to 77.9 ps)
     - 4 (2 trim buffers, 2 gates)
     -
     -
   * - data swaps
     - 2
     -
     -
   * - registers and gates, 1 round
     - 12
     - +3.9
     - +1.6
   * - capture leaf buffers to LVT
     - 0
     - +3.9
     - +1.6
   * - clock cells ahead of registers under the hold floor (89ee3b8)
     - 3
     - +3.9
     - +2.3 (+0.6 at SS)
   * - slow-edge drivers
     - 0 (no pin over a limit)
     - +3.9
     - +2.3

The margins before the route served: the routed block lost 61 ps of setup
from the global-route stage's report (+57.2 to -3.4 ps, route_pass10_d20:
59 ps), and no pin was over its slew or capacitance limit. The failing
paths were again the channel-2 window's ``bank`` to ``hit`` paths.

The first ``make signoff`` (checkout at d55d48b) was stopped after its
views, when their reports showed a hold miss at SS that the stage had not
looked at: ``scan_in[7]`` drives
``g_channel[1].u_channel_scheduler.u_window.bank[259]_reg/SI`` with no cell
between, and missed hold by 4.2 ps at SS in ``func`` while FF read +1.6 ps.
The port's budget counts from the tree's mean arrival (260.6 ps at SS),
and this register is clocked at 283.6 ps through the LVT gate
``_130624_``. The flow repairs hold at FF only. An SLVT twin of the
register made it worse (-10.4 ps, a longer hold time), and the gate's twin
alone took it to +0.6 ps. The stage now times hold at both corners in its
guards and swaps the LVT clock cells ahead of every register under the
2 ps floor at either corner (89ee3b8). ``make signoff`` was started again
after the checkout was brought to 89ee3b8; route_repair and every stage
after it ran again, and nothing before it.

Final, views and sign-off (final_pass11_d20)
--------------------------------------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=14 SIGNOFF_JOBS=11`` in the clone
at 89ee3b8 took 41 min 50 s (peak 12.9 GB):

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - route_repair
     - 2 min 31 s
     - setup +3.9 ps at SS, hold +2.3 ps at FF and +0.6 ps at SS on the
       flow's extraction; 21 cells change Vt, no wire moves
   * - final
     - 44 s
     - fill (108,427 filler cells), supply connections
   * - gds
     - 13 s
     -
   * - views
     - 3 min 6 s
     - abstract, netlist, SPEF, SDC for both modes, Liberty for each corner
   * - whole sign-off run (``-j 11 --record``)
     - 35 min 15 s
     - SIGNOFF FAIL: 26 checks pass, electrical fails (below)
   * - view reports, beside the run
     - 7 min 15 s
     - six reports; worst setup +3.9 ps (``func``, SS), worst hold +0.6 ps
       (``func``, SS)
   * - own checks, beside the run
     -
     - all pass (below)

The sign-off figures (runs/signoff.csv, excerpt in
runs/signoff_final_pass11.txt):

- slack: every item passes. Setup is +3.9 ps at SS in ``func``, from
  ``u_completion_unit.completion_tag[15]_reg`` to ``checked_accept[1]``.
  Hold is +4.7 ps at FF; the ``scan_in[7]`` path reads +8.4 ps at SS under
  sign-off's port budgets (+0.6 ps in the flow's view report).
- electrical: every slew and capacitance item passes (worst slew 0.304 ns
  at SS against 0.32 ns, worst load 19.0 fF against 23.04 fF); the item
  ``port_buffers`` fails on ``scan_in[7]``, the port of the hold miss above,
  which drives its chain's first flop with no buffer between.
- routing: 0 violations, 0 shorts, 0 of 85,415 nets open, 873,045 um.
- drc: 0 violations on the default draw of 55 windows (48,068 markers in 16
  rules that stock blocks break too). A second draw after the run
  (``--only drc --seed 2``, its own folder, 5 min 22 s) also passed, with
  50,607 markers in those 16 rules.
- lvs: 0 shorts, 0 opens of 85,417 nets.
- ir: 1.81% on VDD and 2.55% on VSS (estimates).
- power: 77.84 mW on the bench's workload (estimate).
- lock is N/A in the clone, which has no copy of the locked limits beside
  it; record wrote 16 figures.

The own checks, by make on the final database:

- check-floorplan: pass (planned 54.1%, floorplan 53.2%, placed 54.1%; 16
  chains hold all 14,259 flops).
- check-scan: 16 chains shifted, 0 failures.
- check-reset-x: 0 of 668 output bits unknown.
- check-vt: SLVT share 9.7% of 85,485 cells.
- check-clock: pass; skew 77.9 ps at SS, 62.7 ps at TT, 55.2 ps at FF;
  insertion at most 339.1 ps at SS.
- check-selftest: every own check failed on its bad input and passed on
  its good one.

The scan reorder of the tree stage connects each chain's first flop to its
``scan_in`` port and drops the input buffer, as it drops the ``scan_out``
buffers that the global-route stage already puts back. Hold repair at FF
buffered 15 of the 16 inputs; ``scan_in[7]`` needed no buffer there. The
global-route stage now buffers every input port that reaches a cell other
than a buffer (33cea4d; on this pass's spare-gate database it finds
``scan_in[7]`` and ``scan_in[8]``). It changes an input of the global route,
so it waits for the next pass. A buffer on the routed database would need a
reroute, which has not fitted a session (repair_pass10_d20).

Next: a pass from a clean checkout of the head, with the input buffers and
hold repair at SS as well as FF before the route.
