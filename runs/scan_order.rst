Hold at the clock tree and the scan order
=========================================

cts_pad_d20 inserted 9,524 hold buffers on 6,378 endpoints, against 508 on
cts_d20, and its global route (grt_pad_d20) then found 9,542 endpoints
under a 20 ps hold margin and had not finished repairing them after more
than 100 minutes. The loads of the hold buffers were counted on cts_pad_d20's
database:

.. list-table::
   :header-rows: 1

   * - load of a hold buffer
     - buffers
   * - scan input (SI)
     - 5,159
   * - another hold buffer
     - 2,738
   * - data input (D)
     - 677
   * - logic input
     - about 1,060
   * - register-file macro inputs
     - about 70

Most hold repair therefore went to scan inputs. The chains are stitched by
location after global placement, so a chain runs flop by flop along its band
and crosses from one clock leaf to another at 10,975 of its 14,243 links.
The leaves' arrivals spread over about 60 ps, and a link from an early leaf
to a later one misses hold.

Trials
------

Each trial rebuilt the tree and the trim on pad_d20's placed database
(``3_place.odb``, 8988d9e) in a scratch session with 2 threads, with the
flow's commands up to timing repair, and counted the register inputs under
0 and 10 ps of hold slack at FF and the setup slack at SS, on placement
parasitics. The trim's hold-back is the 40 ps launch margin of
``flow/clock_trim.tcl``; "none" lets every group be delayed.

.. list-table::
   :header-rows: 1

   * - trial
     - scan order
     - trim hold-back
     - SI under 10 ps
     - D under 10 ps
     - setup WNS (ps)
     - setup TNS (ps)
     - flop-to-flop length (um)
   * - r0
     - by location
     - 40 ps
     - 5,072
     - 1,115
     - -105.9
     - -4,242
     - 24,929
   * - r5
     - by location
     - none
     - 5,230
     - 962
     - -90.0
     - -7,261
     - 24,929
   * - r2
     - by leaf, leaves by mean chain place
     - 40 ps
     - 883
     - 1,100
     - -116.6
     - -10,781
     - 64,725
   * - r3
     - by leaf, leaves along the band
     - 40 ps
     - 1,139
     - 1,114
     - -132.5
     - -8,469
     - 50,923
   * - r4
     - by leaf, leaves along the band
     - none
     - 1,177
     - 952
     - -115.0
     - -12,697
     - 50,923

- The trim's hold-back is not the cause: without it (r5) as many scan
  inputs miss the margin.
- Ordering each chain by clock leaf cuts the scan inputs under the margin
  by 78%. The links between leaves fall from 10,975 to 2,823.
- It doubles the flop-to-flop length, which loads the flops' QN nets with
  longer scan wires. Setup before repair reads 326 failing data inputs
  against 319 (r3 against r5), with TNS -8,068 ps against -7,004 ps.
- In r3 the worst setup paths end at clock-gate enables (``_130607_/ENA``
  -132.5 ps), whose gates the hold-back keeps early, and at
  ``u_refresh_timer.refresh_issue_reg/D`` (-99.4 ps).

The flow now takes r3's order: ``reorder_scan_chains_by_clock`` in
``flow/scan_stitch.tcl``, called by the clock-tree stage after the trim.
Each chain keeps its flops and its ports. The leaves follow the band, east
along one half and west along the other, and each leaf is entered from its
end nearer the leaf before. The synchronizer pair and the chain ends follow
the same rules as the first stitch. The stitch's refactoring left global
placement unchanged (``3_1_global.odb`` has the same SHA-256 before and
after).

Global route hold margin
------------------------

On the same database grt_pad_d20 found 9,542 hold endpoints under 20 ps
and 930 under 10 ps, with the worst at -37.1 ps
(``u_command_crossbar.queue_write_command[139]_reg/SI``). The margin at
global route is now 10 ps, the loss measured from global route to the
routed wires on route2_d20 (+8.7 to 0.0 ps).

Not checked here: the effect on the routed hold slack, and the repair time
at the tree with the new order. Both follow from the fourth pass.
