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
