ECO route with the frozen clock tree, before a routed database
================================================================

No routed database of this block was at hand for the clock-preserving
route, so eco/eco_route.tcl was run on the flow's own small example (the
ORFS gcd design for ASAP7, routed in a build folder outside the
repository, 6 clock nets and 431 wired nets). A stand-in for the stage
added one register beside a base register of the leaf clknet_2_0__leaf_clk,
moved 7 cells to make room, took the wires off their nets and ran the
stage's own BASE CLOCK TREE and CLOCK LEAVES code, then the global route.
At 2 threads:

.. list-table::
   :header-rows: 1

   * - route
     - steps to 0 violations
     - clock wiring check
   * - whole block, 408 signal nets routed again
     - 0 to 3, 46 s
     - pass, 5 nets as in the base, the leaf with its base wiring and the
       join
   * - touched nets
     - 0, 1 and 3, 35 s
     - pass, the same
   * - whole block with the eco/eco_route.tcl of 270151e
     - 0 to 3, 56 s
     - fail, clknet_2_1__leaf_clk routed differently, and the leaf without
       the neighbour's pin, which that script does not merge back

Four of the six clock nets that the earlier script routed again came back
on their base tracks, on a block this small. The check gave the same result
on the dump written in the route's session and on a dump of the written
database (``--base-db``/``--eco-db``). Extracted, the merged leaf is one
connected network over its 14 pins. A further trial ran iteration 0 and
then one step in each rip-up mode (violations, rip-up-all, near-violation
and incremental). None of them moved a fixed clock wire there, so the
hazard of the two modes that the ECO's schedule avoids rests on the
reading of the sources alone.

The stage's BASE CLOCK TREE and CLOCK LEAVES code also ran on this block's
clock tree database (the ``make cts`` build above), with three registers
added beside ``column_shift`` registers of the configuration block. They
joined their two leaves through two join nets, and after the merge the
check passed, with the other 2,599 nets unchanged. That database has no
wires yet, so only the pins were compared there.


On the routed base of the rel2 rebuild (5_2_repair.odb of route_rel2_d20),
scripts/clock_wire_check.py dumped the clock tree from the database twice
and compared the dumps: 2,601 clock nets, 6 MB of dump, pass, in 7 s. This
exercises the dump on a routed database of this block, not the ECO's route.
