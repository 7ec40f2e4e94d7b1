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
