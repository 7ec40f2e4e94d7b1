Refresh-postponement trial synthesis
====================================

The refresh-postponement change must fit in 400 added or moved cells on the
routed base. ``eco/refresh_postpone.patch`` was applied to a copy of the RTL,
and both were synthesized with the project's script at ``WINDOW_DEPTH`` 20
(``make eco-trial``).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
   * - base
     - 74,717
     - 14,259
   * - patched
     - 75,581
     - 14,262
   * - difference
     - +864
     - +3

The whole-netlist difference overstates the change. Synthesizing the base
again reproduces 74,717 exactly, but a logically identical rewrite of one
scheduler alone moves it from 8,700 to 9,115 cells, and about 111 of the 864
cells land in units that the patch does not touch. The change logic
synthesized on its own gives:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - per scheduler, reusing the base's per-entry refresh match
     - 72
   * - per scheduler, with the owed count's next state rebuilt
     - 86
   * - configuration register (3 flops and read mux)
     - 20

For four schedulers that is about 288 to 344 cells, plus the 3 threshold
flops and up to 6 hold buffers, so about 317 to 373 cells against the limit
of 400. The ECO therefore rests on spare gates placed beside each scheduler
before the base is routed: 104 cells a scheduler (AND2x2 24, AND4x1 14,
INVx1 16, BUFx2 8, OR4x1 8, OR3x1 4, AO22x1 8, AO222x2 4, AO21x1 4, OA21x2
4, NAND2x1 4, NOR2x1 4, XOR2x2 2) and 18 beside the configuration registers,
434 in all, with no flops. The spare clusters are not in the base layout yet.

The figures come from the patch as first written against the RTL of commit
bb55e35. The patch was rebased onto ef3558d, which changed only the refresh
gating of the window, and the trial was not rerun. On the patched copy of ef3558d all ten
testbench runs pass with the threshold at 0, and the added run
``test=postpone`` (from ``eco/bench_postpone.patch``) passes with
thresholds 4, 7 and 0.
