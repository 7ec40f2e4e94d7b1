Clock tree
==========

The tree is built after placement (``flow/cts.tcl``) from the clock pin at
the middle of the south edge, with BUFx12 buffers on M5 wire estimates and
sink clustering with level balancing. The register files hang behind their
ICGx4 gates, which are sinks of the register tree like the 247 ICGx1 gates
that Yosys inferred for register enables. The figures below are at SS on
the placement estimate, before timing repair, with clock-only constraints.

First tree
----------

The first tree (LVT buffers, stock balancing, on the place_d20_split
database) gave:

::

   242.6         network latency g_channel[3].u_command_queue.staged_command[12]_reg/CLK
           348.5 network latency g_ingress[7].g_plain.u_ingress_port.pin_flit[41]_reg/CLK
   242.6   348.5 latency
           106.0 skew

Insertion was 1.5 ps inside the 350 ps limit before any routing, and skew
was 26 ps over the 80 ps limit. Grouping the sinks by the path above them
showed the cause: the free registers sit eight BUFx12 levels below the root
(312 to 348 ps), while the registers behind a clock gate sit seven levels
down, counting the gate (278 to 330 ps). The builder balances by levels,
and an ICGx1 with two leaf levels below it is faster than three buffers.

The same tree made the gates' enable paths fail. A gate is clocked two
leaf levels and its own delay ahead of its registers, about 110 to 150 ps,
so an enable launched from a late register has that much less time:

::

   Startpoint: g_channel[1].u_channel_scheduler.u_window.valid[0]_reg
   Endpoint: _130627_ (rising clock gating-check end-point clocked by clk)
                         316.3  316.3   clock network delay (propagated)
                         169.3 1280.3   clock network delay (propagated)
                               -147.9   slack (VIOLATED)

In the flow's own mode, with ``scan_en`` free at the functional period,
3,421 scan-enable pins and 176 gate test enables also failed (worst -173
ps). No sign-off mode times those paths, because func and shift both hold
``scan_en`` by case analysis, so the flow cuts their setup paths from the
tree on (``constraints/flow.sdc``) and keeps their hold checks.

Fix
---

- SLVT tree buffers. With the same settings the SLVT tree gave 308 ps of
  insertion and 99 ps of skew.
- A skew trim after the tree (``flow/clock_trim.tcl``). The sinks are
  grouped by their nearest clock gate, else by their leaf buffer, and each
  group whose mean arrival is early is delayed at its root by BUFx2 cells
  up to the arrival that 90% of the sinks reach. Four passes placed 506
  buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - worst gate enable slack (ps)
   * - LVT, stock balancing
     - 348.5
     - 106.0
     - -147.9
   * - SLVT, stock balancing
     - 308.1
     - 99.1
     - not timed
   * - SLVT with trim
     - 312.9
     - 70.2
     - -122.7

Run cts_d20
-----------

The tree stage of commit fa1dbaa (``make cts``, 8 threads) built the SLVT
tree (1,828 BUFx12 with the root), trimmed it with 506 BUFx2 and then
repaired setup and hold on placement parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - time
   * - after the trim
     - -122.7 (225 endpoints, gate enables worst)
     - -46.5 (7,205 endpoints with the 10 ps margin)
     -
   * - setup repair (807 resized, 18 buffers, 7 clones)
     - +0.0
     -
     - 82 min
   * - hold repair (508 buffers)
     -
     - +1.5
     - 52 min
   * - legalized, as saved
     - -0.6
     - +1.9
     -

The skew on the placement estimate was 70.7 ps at SS (239.9 to 310.6 ps)
and 54.0 ps at FF (151.6 to 205.7 ps).

Both repairs are slow at this size. A stack sample showed each setup
iteration in a full required-time update and each hold endpoint in a full
arrival update, about 1.5 s and 0.4 s each. Global routing therefore caps
its setup repair, and the remaining misses are for a repair on the routed
database.

Not yet checked: the routed insertion and skew at every corner and mode
(``make check-clock``) and the slew at the clock pins.
