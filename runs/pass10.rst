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
