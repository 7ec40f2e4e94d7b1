Static IR drop: grid trials on route_d20
========================================

The whole sign-off run on route_d20 (9079e0f) read a static drop of 3.85% on
VDD and 4.11% on VSS against the specification's 3% per rail, worst at the
register-file macros: ``g_channel[0]`` queue macro at the die's left edge
for VDD, ``u_completion_unit`` reorder macro 3 at the right edge for VSS.
Other macros read 2.1 to 2.7%. All these figures rest on the macros' stated
power and their typical-only models, and are estimates.

Diagnosis
---------

The macros draw about 6 mW each (48.5 mW for the eight) through their M4
supply stripes. The grid reaches those stripes through M5 straps (2.4 um
pitch over each macro), M6 straps (each rail every 5.4 um) and M7 straps,
and M7 had each rail only every 20 um, so the M6 straps (0.288 um wide)
carried a macro's current up to 10 um sideways before it could rise to the
M8 and M9 bump mesh. The VSS bumps sit 20 um off the macro row in y, which
lengthens that path on VSS.

Trials
------

Each trial added straps with the grid generator to the final database of
route_d20 in a scratch session (``define_pdn_grid -existing`` for the
grid in place, then the new grids and ``pdngen``), and ran
``signoff run ... --only ir`` on a scratch copy of ``signoff/kigoma.toml``
whose ``odb`` names that database. The straps are not checked for DRC in
these trials, and the signal wires under them were left as they were; only
the drop was judged.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst place
   * - route_d20 as built (whole run, 9079e0f)
     - 3.85%
     - 4.11%
     - queue macro 0 (VDD), reorder macro 3 (VSS)
   * - plus two M7 straps per rail over each macro (0.544 um, 2.88 um
       pitch, vias to M6 and M8 at 78 nm cut pitch)
     - 1.72%
     - 3.88%
     - reorder macro 3, 27.2 mV on VSS
   * - plus also a second core M7 set, so that each rail has two straps
       every 20 um (offset 9.728 um)
     - 1.67%
     - 2.81%
     - reorder macro 3, 19.6 mV on VSS

The macro straps cure VDD; VSS needs the denser core M7 as well.
``flow/pdn.tcl`` now builds the macro grid's M7 straps as in the trials,
and the core M7 with each rail every 10 um (VDD and VSS alternating every
5 um), spread evenly rather than in the trials' pairs. That grid has not
yet been through a pass of the flow; its drop, DRC and routing are to be
judged on the next pass from the floorplan.
