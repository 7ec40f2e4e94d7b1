Passes before the ninth
=======================

This record keeps the status text that the README carried before the ninth
pass (runs/pass10.rst), pass by pass. Each pass has its own record in
runs/; the run names are those of runs/runs.rst.

The first pass has run through every stage to
GDS (run route_d20): clock tree, spare gates, global route, detailed route
capped at the router's iteration 0, repair on the routed wires, fill and
GDS. ``signoff run`` ran whole on it in both modes (68 minutes;
``runs/signoff_route_d20.txt``): lock, design, bench, coverage, mutants,
size, placement, macros, grid, structure, crossings, equiv, rtl, gatesim,
parasitics, corners, power, clocks, sdc, constrained, exceptions and goals
pass; routing, drc and lvs fail on the capped route's 37,697 violations,
slack on setup (-33.7 ps at SS), electrical on slew and ir on drop (3.85%
and 4.11%). At the time the README's figures were route_d20's. A second routing pass
(route2_d20, ``runs/route2_d20.rst``) stopped in its repair on DRT-1231.

A third pass from synthesis (pad_d20, ``runs/pad_d20.rst``) kept abc's
buffer trees, padded every cell by a site and spread the cells over the
fixed die. Placement repair fell from about an hour to 7 minutes, but the
spread cost 31% more wire at global route, and the router's first iteration
left 53,528 violations (route_hold10_d20) against 34,947 for route2_d20,
which had neither padding nor abc's buffer trees. The padding was dropped
again (16db99c).

The clock-tree stage was then reworked (``runs/scan_order.rst``). Most hold
repair went to scan inputs whose chain neighbour hangs on another clock
leaf, so the stage now reorders each chain by leaf after the tree, and it
repairs setup with clock reconvergence pessimism removal off. On the same
placement (cts_order_d20) the stage took 25 minutes against 125 and
inserted 4,618 hold buffers against 9,524. Global route repairs hold to
10 ps (930 endpoints against 9,542 at 20 ps) and repairs setup a second
time once the first repair's new nets are routed, because an incremental
route of those nets had taken one to -350.8 ps (grt_hold10_d20).

The fifth pass (spread_d20, from 16db99c) placed without padding at density
0.57 and needed 1,185,870 um at global route, 28 congestion passes and
41 minutes to converge; a packed placement at 0.62 (branch packed) had not
converged after 79 minutes. Net by net, 242,082 of its 680,648 um of placed
wire hung on abc's buffers: abc chose which sink hangs on which buffer before
anything was placed (``runs/buffer_trees.rst``).

The seventh pass (pass8, from 893883c) deals each buffer tree's sinks out
again by location after global placement, among the tree's nets of one
depth, so that no sink gets more buffers ahead of it: global route
converged in 3 passes on 1,040,067 um, 12% less wire, at +10.3 ps setup and
+9.5 ps hold (grt_regroup_d20). Its detailed route left 1,197 violations
after iteration 3, three quarters of them over a pile of abc's buffers
south of the macro row (``runs/pass8.rst``); its build cache was lost with
the machine before it finished.

The eighth pass (pass9, ``runs/pass9.rst``, from 60581fb) caps abc's
buffers at twice the mean per 6 x 4 um tile after the regrouping (densest
tile 21 against 58). Synthesis to global route took 46 minutes
(grt_cap_d20: +12.9 ps setup, +8.0 ps hold, 1,039,425 um, no overflow).
Its detailed route (route_cap_d20, 14 threads) converged: 42,420
violations after iteration 0 (21 min), 905 after iteration 3, 76 after 10
and none after 14, with no antenna violation, in 4 h 18 min. That is the
first routed database without violations, but with the stages before it
the pass needs about 5 h to get there, which leaves no time in one session
for the repair, fill, GDS and sign-off after it. On the route's
iteration-8 wires, before the routed repair, sign-off's checks read
-51.6 ps setup at SS (74 endpoints, worst from
``u_completion_unit.completion_tag[5]_reg``), +2.2 ps hold at FF, 45 pins
over the slew limit and 16 scan_out ports without their buffer (the
clock-tree stage's scan reorder drops them; the routed repair now puts
them back); on its iteration-9 wires the static drop is 1.81% on VDD and
2.56% on VSS (estimates). The last markers lay in a band south of the
macro row where the completion unit's write crossbar sits: 128 select
registers whose buffer trees cross it, at 45 to 51 um of wire demand per
um2, half of it from nets longer than 40 um (``scripts/wire_demand.tcl``). A
second placement after the regrouping cut global-route wire to
1,008,959 um, but its repair's incremental route stopped on one
overflowed gcell at the clock roots (gp2_d20, branch gp2). Open items
stand in ``signoff/pending``.

