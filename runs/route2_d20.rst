Second routing pass: route2_d20
===============================

The second pass restarts from the spare-gate database of the first pass
(``4_1_spares.odb``: the placement, clock tree and spare gates of cts_d20,
whose inputs are unchanged since), so that routing fixes are judged on the
same placement. Stages from global route on ran at 2b8b3af (global route)
and e4866d7 (detailed route onward), ``NUM_THREADS`` 8 and
``ROUTE_THREADS`` 14, with ``make -o build/kigoma/4_1_spares.odb gds``.

Changes against route_d20
-------------------------

- Global-route adjustments of 0.6 on M2, 0.45 on M3, 0.25 on M4 and 0.15
  on M5 to M7, in place of a flat 0.25. Chosen by global route alone on
  the placed database (three trials, ``flow/global_route.tcl``).
- Slew repaired at global route with a 15% margin.
- The detailed route runs to the end (``ROUTE_END_ITERATION`` -1). The
  router refuses ``-droute_end_iter -1`` (STA-0574), so the first start
  stopped at once; from e4866d7 a negative value leaves the option out.
- The repair on the routed wires adds the resizer's slew repair, its setup
  repair without the buffer-removal move that crashed on route_d20, and a
  second round of SLVT swaps on the wires extracted after the touched nets
  are routed again.

Global route (grt2_d20, 2b8b3af)
--------------------------------

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              293796        182891           62.25%             0 /  0 /  0
   M3              583982        319234           54.67%             0 /  0 /  0
   M4              660878        337165           51.02%             0 /  0 /  0
   M5              734224        204773           27.89%             0 /  0 /  0
   M6              499623        171166           34.26%             0 /  0 /  0
   M7              535540         32039            5.98%             0 /  0 /  0
   Total          3308043       1247268           37.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 903448 um

Against route_d20's global route, demand on M2 fell from 332,446 to
182,891 and on M3 from 402,837 to 319,234, M7 rose from 10,070 to 32,039,
and the wire length grew 0.9% (895,422 to 903,448 um), with no overflow.
Slew repair with the margin found 769 violations and inserted 1,256
buffers in 652 nets (529 in 263 before). Setup repair then took WNS from
-83.7 to -21.8 ps (TNS -55.1 ps, 4 endpoints; route_d20 -15.4 ps), and
hold repair left +8.7 ps at FF. 88,288 cells (87,424), utilization 60.2%
(59.4%). The stage took 100 minutes: 13 for pin access and global route, 85
for repair.

Detailed route to the end, stopped (e4866d7)
--------------------------------------------

Started at 23:42 UTC with ``ROUTE_END_ITERATION`` -1 at 14 threads:

::

   [INFO DRT-0267] cpu time = 01:38:36, elapsed time = 00:07:59, memory = 1767.57 (MB), peak = 1838.26 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 34947.
   [INFO DRT-0267] cpu time = 12:23:59, elapsed time = 01:00:59, memory = 29080.63 (MB), peak = 32219.44 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 34947 violations.
       elapsed time = 00:06:10, memory = 32203.78 (MB).

Pin access took 8 minutes and iteration 0 61 minutes (route_d20: 50
minutes), and it left 34,947 violations against route_d20's 50,021 (-30%).
Iteration 1 ran at the same pace (10% in 6 minutes), so the route to the
end would have needed several hours more, past the end of the working
session in which it ran, and it was stopped. The route then ran again
capped at iteration 0 (``ROUTE_END_ITERATION=0`` on make's command line),
below. Diagnosis: the router's time goes into iteration 0 over the whole
block (12.4 CPU hours), and each later iteration reroutes about as much;
a route to the end needs either a route that can stop and resume between
iterations on a saved database, or fewer violations after iteration 0
(cell density at the pins on M2).

Detailed route capped at iteration 0 (e4866d7)
----------------------------------------------

Started at 01:09 UTC with ``ROUTE_END_ITERATION=0``, 14 threads: pin access
8 minutes, iteration 0 61 minutes (``detailed route took 3687 s``), 34,947
violations as in the stopped run, ``5_route.odb`` written at 02:13.

Repair on the routed wires (e4866d7): stopped
---------------------------------------------

::

   before repair:
   setup WNS slow     -55.8 ps
   setup TNS slow    -408.5 ps
   hold WNS  fast      -0.0 ps
   first swaps setup round 1: 29 failing endpoints, 97 cells swapped to SLVT
   ...
   first swaps: swapped 166 cells to SLVT in 7 rounds
   after the swaps: setup -12.8 ps at slow, hold -0.0 ps at fast, 326 pins over their slew limit
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0038] Inserted 46 buffers in 31 nets.
          0* | ... |  -12.751 |  -132492.5 |      -21.9 |      3 | _130607_/ENA
   [WARNING RSZ-0075] makeBufferedNet failed for driver _071525_/Y
       final | ... |   -2.587 |  -132437.5 |       -2.6 |      1 | _130607_/ENA
   [INFO RSZ-0032] Inserted 4 hold buffers.
   routing 928 nets again
   ...
   [ERROR DRT-1231] Pin u_completion_unit.slot_done\[124\]_reg/D does not have access point
   [ERROR DRT-1231] Pin g_ingress\[5\].g_plain.u_ingress_port.write_pointer\[1\]_reg/D does not have access point
   Error: route_repair.tcl, 167 DRT-1231

On the extracted wires of this route, setup read -55.8 ps (TNS -408.5 ps)
before any repair, against -72.2 ps (TNS -2,149 ps) on route_d20, and
-12.8 ps after 166 SLVT swaps (route_d20: -33.3 ps after 602). The
resizer's setup repair without buffer removal ran without a crash and
estimated -2.6 ps on one clock-gate enable, and hold needed 4 buffers.
These figures were read before the touched nets were routed again, so they
are estimates until the stage completes. The incremental detailed route of
the 928 touched nets stopped 20 minutes in with DRT-1231 on two register
data pins that lost their access points; it also ran iteration 0 over the
whole block again (29 GB at 20%), at the cost of a full route. No
``5_2_repair.odb``, final database or GDS was written by this pass; the
build's final database and the sign-off figures remain route_d20's.

Fixes for the next start of this stage, not yet run: destroy the wires of
the nets on pins that report DRT-1231 as well and route again, and bound
the reroute to the touched region. The route itself, at about an hour an
iteration, needs a resumable stage to run to the end (see above).
