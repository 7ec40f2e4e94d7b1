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
