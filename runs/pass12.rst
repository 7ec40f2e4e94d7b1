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
