Synthesis gap and placement spread
==================================

The frozen netlist (ef3558d, 74,431 cells) was 500 to 630 ps short when
placement repair started, and that repair took 40 to 55 minutes a run
(place_grid_d20: 17 minutes of repair_design, 59 minutes of repair_timing
from -577 ps over 9,040 endpoints). The cause was looked for before the third
pass. Every trial below started from the floorplan database of
place_grid_d20 (3b36fe4) and ran with 2 or 4 threads in a scratch folder; the
scripts were not committed.

Where the gap comes from
------------------------

- With no wires, the synthesized netlist meets the clock: OpenSTA at SS on
  ``1_synth.v`` gives +14.9 ps (worst path into a queue macro's write mask,
  an INVx1 driving 32 macro pins) and no failing endpoint.
- ``remove_buffers``, which global placement ran first, took out 7,691
  buffers that abc had sized. The same netlist then reads -4,059 ps with no
  wires, through reset copies with 479 loads. repair_design rebuilt those
  trees for slew and fanout only, so placement started 577 ps short.
- Kept, abc's trees are placed like any other cell. After placement and
  repair_design the worst path is 263 ps short, a 20-gate path in
  ``u_bank_state`` whose fanout-10 nets carry about twice the load that abc
  saw. Placement estimates put wire capacitance level with pin capacitance
  at every fanout (0.51 fF against 0.62 fF at fanout 1, 7.95 fF against
  6.27 fF at fanout 10, measured on the kept placement).
- The mapping's delay target does not move it. abc at ``-D`` 400, 500 and
  700 gave the same netlist (59,907 gates, 737.87 ps by abc's own timing),
  so the logic depth is the RTL's and not the target's.
- A wire-load model added to a run-time copy of the first Liberty file did
  not reach abc's sizing (its timing still printed ``WireLoad = "none"``),
  so that route was dropped.
- Gain-based buffering before placement (``repair_design -pre_placement
  -buffer_gain 4``, after ``remove_buffers``) read -353.8 ps after
  repair_design, worse than keeping abc's trees.

.. list-table::
   :header-rows: 1

   * - trial
     - cells after repair_design
     - WNS after repair_design (ps)
     - TNS (ns)
     - repair_design time
   * - abc buffers removed (place_grid_d20, 8 threads)
     - 75,247
     - -577
     - -596
     - 1,030 s
   * - abc buffers kept
     - 80,086
     - -263
     - -236
     - 80 s
   * - removed, gain buffering before placement
     - 81,720
     - -354
     - -780
     - 68 s and 7 min of buffering

The flow now keeps abc's buffers (``flow/global_place.tcl``). What is left
is the wire load on abc's sizing, which placement repair handles.

Placement spread
----------------

Cell area by 20 x 13 um tile (macros left out) shows how the placer used the
core. place_grid_d20 (density 0.62, no padding) filled the south band to
56-64% per tile and left the south-east corner (x 180 to 207 um, y 0 to
26 um) empty, and route2_d20's router markers were densest in the tiles
packed most after the tree and repair (72 to 84% of the tile at y 26 to
52 um, 1,083 and 1,180 markers a tile).

.. list-table::
   :header-rows: 1

   * - trial (abc buffers kept)
     - GPL utilization
     - densest tile
     - south-east corner
   * - density 0.62, no padding (place_grid_d20, buffers removed)
     - 53.8%
     - 64%
     - empty
   * - density 0.57, no padding
     - 56.3%
     - 57%
     - 37 to 51%
   * - padding 1 site each side, density 0.68
     - 67.0% with padding
     - 60%
     - 34 to 50%

Both spread the cells over the whole core. The padded placement also keeps a
free site between neighbours in every later legalization, which the M2
end-of-line and spacing markers (7,347 end-of-line keep-outs and 1,311
end-of-line spacings on M2 out of 31,898 markers reported) call for, so the
flow now pads every cell by one site on either side and places at 0.68.

Markers were not concentrated at the macros' pin edges: within the macro
row, route2_d20 had 40 markers in the first 2 um from a pin edge, 341 at 2
to 4 um and 635 at 8 to 10 um, so no extra keep-out was added there.

Not checked in these trials: global routing of the trial placements (the
ideal clock net of 5,043 pins kept the router in overflow iterations, and it
was stopped), pin access, and a detailed route. The third pass is judged at
global route and the router's iteration 0.
