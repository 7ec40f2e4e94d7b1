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
   * - slow-edge drivers
     - 0 (no pin over a limit)
     - +3.9
     - +1.6

The margins before the route served: the routed block lost 61 ps of setup
from the global-route stage's report (+57.2 to -3.4 ps, route_pass10_d20:
59 ps), and no pin was over its slew or capacitance limit. The failing
paths were again the channel-2 window's ``bank`` to ``hit`` paths.
