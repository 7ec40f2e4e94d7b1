ECO stage development on route_d20
==================================

The ECO stage (``make eco``, ``eco/eco_stage.mk``) applies the
refresh-postponement patch to the routed final database of the base and
writes ``build/kigoma_eco``. It was developed on a copy of route_d20's final
database (``ECO_BASE=build/eco_dev/6_final.odb``), whose netlist comes from an
older synthesis than the current flow's. Every run used 4 threads
(``ECO_THREADS=4``) unless noted, ``ROUTE_END_ITERATION=0`` and the patched
netlist of ``make eco-trial``.

How the patch is found
----------------------

Both netlists are simulated on 8,192 patterns, with every register output
and input port driven by the same named pattern in both, and biased per
register so that counters and one-hot fields reach their rare values. An
endpoint (register input, macro input or output port) is changed when its
patterns differ or when the new registers reach it. Against route_d20 that
gives 74 endpoints, all of them also reached from the three threshold
flops:

.. list-table::
   :header-rows: 1

   * - endpoint
     - count
   * - ``bank_ready[*]_reg/D``, four schedulers
     - 64
   * - ``refresh_issue_reg/D``, four schedulers
     - 4
   * - ``g_config.local_value[*]_reg/D`` (configuration read-back)
     - 3
   * - ``postpone_threshold[*]_reg/D`` (new)
     - 3

The cones of these endpoints are copied from the patched netlist, stopping
at every net that equals a base net or its inverse on the patterns of two
seeds. The same comparison of the current flow's base synthesis with
route_d20's database agrees at every endpoint except the 16 ``scan_out``
ports, so register names and cell functions line up.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - wall time
     - result
   * - eco_dev1
     - whole stage, route capped at iteration 0
     - about 10 min
     - stopped in ``check_placement``: 36,726 base cells fail the padded
       check, because route_d20 was placed before the flow padded every
       cell; the check now runs unpadded, as in the final stage
   * - eco_dev2
     - whole stage, route capped at iteration 0
     - 60.6 min
     - pin access took 19 min 52 s; iteration 0 was at 10% after 11 min 48 s
       with 15.2 GB; then ``[ERROR DRT-1231] Pin
       u_completion_unit.entry_data\[631\]_reg/D does not have access point``
       on a net the ECO did not touch, and the process was killed for memory
       at about 26 GB while another route held 23 GB on the machine
   * - eco_dev3
     - to the global route
     - not finished
     - stopped after placement because its script was edited while it ran
       (OpenROAD reads the script as it goes)
   * - eco_dev4
     - to the global route (``ECO_DETAILED_ROUTE=0``)
     - about 20 min
     - the stage's check failed: 7 ``bank_ready`` inputs differed from the
       patched netlist on a new seed, because one seed had matched deep AND
       terms of the entry match that are zero almost everywhere to wrong base
       nets; cut nets now need a second seed to agree and may not be near
       constant
   * - eco_dev5
     - to the global route (``ECO_DETAILED_ROUTE=0``), fill, check, outputs,
       GDS
     - 20.9 min (stage 1,160 s)
     - complete, check passes, ``kigoma_eco.gds`` written with no orphan
       cells
   * - eco_limit
     - as eco_dev5 with the default limit of 400, 3 threads
     - 7.5 min
     - stopped at the cell limit, as it must (below)
   * - eco_dev6
     - as eco_dev5, with path reports on the changed endpoints
     - 20.6 min (stage 1,137 s)
     - complete, check passes, same figures as eco_dev5

eco_dev4 to eco_dev6 ran with ``ECO_CELL_LIMIT=2000``, because the patch is
far over the specification's 400 cells (below).

Figures of eco_dev6
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells copied from the patched netlist
     - 1,276 (1,131 gates once buffers are bypassed)
   * - base nets reused as cut points
     - 1,655
   * - spares used
     - 83 (scheduler clusters 0, 1 and 2: 32, 37 and 8; configuration 6)
   * - cells added
     - 1,051 (1,048 gates and 3 flops, no hold buffer)
   * - cells moved
     - 0
   * - dead base cells removed
     - 249
   * - touched nets
     - 2,789
   * - SLVT swaps on the changed endpoints' paths
     - 62
   * - changed endpoints after the swaps, unlegalized
     - setup -80.3 ps at SS, hold +15.2 ps at FF
   * - changed endpoints after fill, placement parasitics
     - setup -182.6 ps into ``g_channel[0]...refresh_issue_reg`` and -88.7 ps
       into a ``bank_ready`` input, hold +16.6 ps
   * - whole block, placement parasitics
     - setup -182.6 ps (the ECO's path above), hold +7.7 ps

The threshold flops went into chain 12 at positions 798 to 800, after
``u_config_registers.t_refi[9]_reg``, on that flop's clock leaf.

Cell budget
-----------

The budget fails by about 650 cells. The base has no net for the ungated
per-entry bank match that ``due_occupied`` needs: abc merged the refresh
match into the hit-bit logic, so every base net that compares an entry's
bank with the due bank is gated by ``refresh_issue``. Of the 1,276 copied
cells, 984 depend on the window's ``bank`` and ``valid`` registers, that is
the rebuilt match. The spare mix holds no AND3, OA22, OA211 or OA222, which
make up most of that logic, so only 83 spares serve. The current flow's
synthesis gives the same 1,131 gates against the patched netlist, so the
production base will need about as many. A remap of the copied logic onto
the spare masters alone gave 2,176 cells, and onto the full LVT library
with abc's area scripts 1,447 and 1,946, so the copy as synthesized is the
smallest of those tried.

With the default ``ECO_CELL_LIMIT`` of 400 the stage stops after the edits
and the repair on the changed endpoints (eco_limit, 7.5 min, 3 threads)::

  eco: 1051 cells added, 83 spares used
  Error: eco_stage.tcl, 336 the change adds 1051 cells, more than the limit of 400

Checks
------

``eco/eco_check.py`` simulates the edited database against the patched
netlist at every endpoint on patterns of a seed of its own. It failed on the
unedited base (71 endpoints different, the 3 threshold flops missing), found
the 7 wrong endpoints of eco_dev4 and passed on eco_dev5 and eco_dev6
(16,616 endpoints).
It is a simulation, not a proof. Sign-off's equivalence check was not run.

Scan shift ran on eco_dev5's database with the stage's chain report
(``make check-scan SCAN_DESIGN=build/kigoma_eco/6_final.odb
SCAN_CHAIN_REPORT=build/kigoma_eco/reports/scan_chains.txt``, 7.3 min)::

  chain 12: 894 flops, non-inverting, 961 bits, 0 wrong
  scan chains 16, shifted 16, failures 0

Not checked
-----------

- The detailed route of the touched nets and their violations: no run
  finished a detailed route, so no routed figure exists.
- Timing on routed wires. Setup on the changed endpoints is negative at
  placement parasitics: the worst path runs through 18 cells of the copied
  logic, three of them spares of other schedulers' clusters, since the
  clusters of schedulers 0 to 2 lie within the 40 um reach of each other.
- The production base (build/kigoma/6_final.odb) was not run. Its
  synthesis gives the same 1,131 gates against the patched netlist.
- A DRT-1231 retry inside the ECO's route: eco_dev2 raised DRT-1231 but was
  killed for memory before the retry could be seen.

On the tenth pass's final database (eco_pass11)
-----------------------------------------------

The stage ran once on final_pass11_d20, the first final database of the
current flow, in the clean clone of that pass (``make eco
ECO_CELL_LIMIT=2000 ECO_DETAILED_ROUTE=0 ECO_STAGE_THREADS=4``, clone at
89ee3b8), as a trial with the limit raised, since the specification's 400
stops it after the edits::

  eco: 74 changed endpoints, 74 of them reached from 3 new registers
  eco: 1131 gates, 156 on spares, 975 new gates, 3 new flops
  eco: removed 265 dead cells
  eco: 47 cells of the patch swapped to SLVT for setup
  eco: changed endpoints at placement parasitics: setup -102.5 ps, hold 34.0 ps
  eco: 978 cells added, 156 spares used

This base gives the same 1,131 gates as route_d20's. Its spare mix serves
156 of them (83 on route_d20), and 978 cells are added against the limit of
400. The stage then crashed with signal 11 in its incremental global route
(``grt::GlobalRouter::updateDirtyRoutes`` under ``endIncremental``) about
24 minutes after placement, so no ECO database was written; the make run
took 27 min 33 s and 3.9 GB. On route_d20's base the same step finished
(eco_dev5, eco_dev6). The cause was not traced in this session.

Global route of the touched nets (eco_grt_pass11)
-------------------------------------------------

The crash was followed up on the same base (final_pass11_d20) with
development copies of ``eco/eco_stage.tcl``, run directly by openroad at 4
threads with ``ECO_CELL_LIMIT=2000 ECO_DETAILED_ROUTE=0``, beside the
eleventh pass's global route and detailed route. Each run repeats the
edits above (1,131 gates, 978 cells added, setup -102.5 ps on the changed
endpoints at placement parasitics) and differs only in its global route.
A stack sample by gdb was taken of each long run.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - result
   * - eco_grt1
     - incremental, as eco_pass11 (no routing layers set in the session)
     - stopped after 8 min in ``endIncremental``; every sample in
       ``grt::FastRouteCore::mazeRouteMSMD``
   * - eco_grt2
     - incremental, with the global-route stage's layers (M2 to M7) and
       adjustments set before ``-start_incremental``
     - stopped after 5 min, still in the maze route
   * - eco_grt3
     - as eco_grt2, with ``-allow_congestion``
     - stopped after 15 min, still in the maze route
   * - eco_grt4
     - as eco_grt2, with ``-allow_congestion -congestion_iterations 3``
     - "rerouting 2832 nets" was printed once; stopped after 28 min,
       still in the maze route
   * - eco_grt5
     - no incremental route: after the edits and the legalization, the
       touched nets lose their wires, and ``pin_access`` and a plain
       ``global_route`` run on the whole block with the stage's layers
       and adjustments
     - the router routed 2,818 nets (the rest kept their wires) in 1 min
       41 s after 10 extra iterations, 103,480 um, no overflow on any
       layer; pin access took most of the 12 min 13 s of the step. The
       stage wrote its database, and its own check passed: 16,616
       endpoints equal to the patched netlist on 8,192 patterns, 0
       antenna violations. Whole run 17 min 36 s, 4.8 GB

The incremental route of this version reroutes the dirty nets against the
loaded guides of the whole routed block, and did not end in any of the four
runs; the crash of eco_pass11 came at the end of such a route. The stage now
routes as in eco_grt5 (``set_flow_global_routing`` in flow/grt_layers.tcl,
``pin_access``, ``global_route``). Why the incremental route is slow on
this database (whether the loaded guides already exceed the adjusted
capacity) was not traced further.

The stage in this form ran three times on the eleventh pass's final
database (eco_pass12_1 to eco_pass12_3, runs/pass12.rst). The first two
stopped on one-pin tie nets (DRT-0222, then ODB-0370), and the third
reached the detailed route, which was stopped in its iteration 0.

Keeping the entry match in the base (synth_keep trial)
------------------------------------------------------

To see what an ECO-ready base costs, the base was synthesized once more
in a scratch worktree of b93bca3 with one line added ahead of the generic
synthesis in ``flow/synth.tcl``::

   setattr -set keep 1 w:*u_window.bank_refreshed w:*u_window.refresh_bank

.. list-table::
   :header-rows: 1

   * - unit
     - cells, base
     - cells, with keep
   * - completion_unit
     - 23,657
     - 23,827
   * - window
     - 19,018
     - 19,500
   * - bank_state
     - 7,588
     - 7,910
   * - channel_scheduler
     - 3,749
     - 4,184
   * - age_matrix
     - 3,156
     - 3,393
   * - total
     - 74,439
     - 76,170
   * - cell area (um2)
     - 12,366
     - 12,574

Keeping ``bank_refreshed`` alone gave 77,109 cells and 12,665 um2
(bank_state 9,249 cells), so the result follows abc's partitioning more than
the kept nets themselves.

The kept nets change abc's mapping well beyond the window, and the 1.7%
of area would move the frozen outline's starting utilization from 54.1%
to about 55%, so the floorplan stage would stop on the derivation. The
trial did not go on to placement, and the ECO stage was not run on it.
