Window depth from trial synthesis and the sustained workload
============================================================

The window depth is the one parameter that moves the block's size much. The
full RTL was synthesized at each legal depth with the project's synthesis
script (``flow/synth.tcl``, LVT, SS Liberty, clock gating, no timing repair)
and the sustained workload of the testbench was run at each depth.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - area with macros (um2)
     - ``issue_rate``
   * - 12
     - 63,114
     - 12,287
     - 10,845
     - 3.891
   * - 16
     - 68,198
     - 13,243
     - 11,539
     - 3.999 (5,370 issues in 1,343 cycles)
   * - 20
     - 74,717
     - 14,259
     - 12,408
     - 4.000 (5,336 issues in 1,334 cycles)
   * - 24
     - 80,892
     - 15,339
     - 13,246
     - 4.000

The cell counts at depths 12, 16 and 24 come from the synthesis script run
on the RTL of commit f58e154, and the count at depth 20 from the same script
at commit bb55e35, whose units are unchanged. The issue rates come from the
workload run of the testbench at bb55e35, built with the depth changed in a
scratch copy of the top level.

No depth reaches the planned 50,000 cells. At depth 12 the block is 26% over,
and placement adds port buffers and hold buffers on top. Most of the excess
does not depend on the depth: the completion unit (23,700 cells at depth 20,
a third of them the 4x4 data path from 32 buffer entries to four macros) and
the eight ingress ports (10,900, most in the address-map barrel shifters).

The throughput requirement binds first. Depths 12 and 16 leave idle issue
slots in the steady state, because refreshes and row misses park a bank's
entries in the window and the remaining entries cannot always cover the next
cycle. Depth 20 is the smallest that issues in every cycle on every channel
in this run, which is one draw of the partner delays (seed 1), so
``WINDOW_DEPTH`` is 20. Over 64 draws, 3 fall short at depth 20
(``issue_rate_draws.rst``). Depth 20 puts the synthesized block at 74,717 cells,
inside the specification's ceiling of 100,000.

Per unit at depth 20 (logic cells counted with the nearest flop they feed, so
the split is an estimate):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - completion_unit
     - 23,733
     - 4,449
   * - window (4)
     - 18,998
     - 3,680
   * - ingress_port (8)
     - 10,859
     - 2,935
   * - bank_state (4)
     - 7,804
     - 1,536
   * - channel_scheduler (4)
     - 3,704
     - 140
   * - age_matrix (4)
     - 3,319
     - 760
   * - command_crossbar
     - 2,999
     - 332
   * - command_queue (4)
     - 1,298
     - 236
   * - other
     - 1,995
     - 191
