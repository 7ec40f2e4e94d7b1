Eighth pass: cap_d20 (pass9)
============================

The build cache of the seventh pass (pass8, runs/pass8.rst) did not survive
into this session, so its databases and route checkpoints were gone, and the
pass was started again from synthesis. Two builds ran side by side from the
same floorplan database:

- pass9_d20: the seventh pass as committed (6ccec17, which changes only a
  comment), in the build cache of the main checkout.
- cap_d20: the same with abc's buffers capped per tile after the regrouping
  (``spread_tree_buffers`` in ``flow/buffer_trees.tcl``, 1e80372, merged in
  60581fb), in a build folder of its own.

Every stage ran with ``NUM_THREADS`` 8 and the detailed route with
``ROUTE_THREADS`` 14; times are wall clock from ``/usr/bin/time`` around
each make target. The two builds shared the machine's 15 cores up to the
global route.

The cap
-------

After the regrouping, the upper buffers of the large trees met near the
middle of their loads and piled up: 62 abc buffers in the densest 6 x 4 um
tile, and after legalization 58 (pass9_d20), against a mean of 9.1 over the
843 tiles that hold any. The seventh pass's route left three quarters of
its last markers over such a pile (runs/pass8.rst). The cap allows each
tile twice the mean over the tiles that no macro covers (17 buffers); the
buffers whose loads spread widest leave a full tile first, each for the
nearest tile with room. The global placement log of cap_d20::

   regrouped 1016 buffer trees: 28622 sinks moved to another net of their tree, 4970 buffers moved
   abc buffers per 6 x 4 um tile: at most 62 before, 17 after; 840 buffers moved to tiles under the cap of 17

``scripts/tile_density.tcl`` on the placed databases (3_place.odb, tiles of
6 x 4 um; the last column of tiles also holds the strip up to the core's
east edge, which is why it leads the signal-pin list in both):

.. list-table::
   :header-rows: 1

   * - figure
     - pass9_d20
     - cap_d20
   * - abc buffers in the densest tile
     - 58 (x 134 to 140 um, y 54 to 58 um), then 56, 50, 48, 45 in the
       band y 42 to 50 um
     - 21, in five tiles spread over the core
   * - signal pins in the densest tile (mean 325)
     - 822
     - 822

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - pass9_d20
     - cap_d20
   * - synthesis, floorplan
     - 85 s, 66 s (74,430 cells, the locked die)
     - shared with pass9_d20
   * - global placement
     - 97 s; legalized wire 632,906 um
     - 67 s of placement, 5 s of regrouping and cap; legalized wire
       634,909 um
   * - placement repair
     - 568 s; from -274.0 ps (3,764 endpoints) to -2.2 ps, TNS -41.8 ps;
       global-route estimate 941,718 um
     - 610 s; from -281.0 ps (3,771 endpoints) to -19.7 ps, TNS -457.2 ps;
       945,298 um
   * - clock tree
     - 682 s; trim 433 buffers; 4,417 hold buffers; +1.0 ps setup, +8.3 ps
       hold
     - 835 s; trim 434 buffers; 4,215 hold buffers; +0.2 ps setup, +8.0 ps
       hold
   * - spare gates
     - 86 s
     - 76 s
   * - global route
     - 1,142 s (route 271 s, repair 768 s); no overflow; 1,040,618 um;
       +10.7 ps setup, +8.6 ps hold; 85,700 cells
     - 1,118 s (route 255 s, repair 770 s); no overflow; 1,039,425 um;
       +12.9 ps setup, +8.0 ps hold; 85,566 cells

Synthesis to global route took 46 min for pass9_d20, against about 63 min
for the seventh pass on the earlier machine. pass9_d20 did not repeat the
seventh pass exactly although its inputs were the same: placement repair
ended at -2.2 ps against -2.7 ps, and the global-route estimate after it was
941,718 um against 941,722 um.

Global-route usage (``build/kigoma/logs/5_1_grt.log``), cap_d20::

   M2              400795        273560           68.25%             0 /  0 /  0
   M3              714518        387061           54.17%             0 /  0 /  0
   M4              666902        376064           56.39%             0 /  0 /  0
   M5              740976        195715           26.41%             0 /  0 /  0
   M6              566767        206946           36.51%             0 /  0 /  0
   M7              564416         38275            6.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1039425 um

Judged at global route, the cap costs nothing: setup, hold, wire and layer
usage are within the builds' own spread, and the piles are gone. cap_d20
was therefore the one taken into the detailed route.

Detailed route
--------------

route_cap_d20 ran ``make route`` on grt_cap_d20 with 14 threads, a
checkpoint after each iteration. On this machine an iteration takes about
half the time that it took in the seventh pass. From iteration 4 on, only
the workers with markers run, and the router used about 2 of its 14
threads (27 min of processor time in 17 min from iteration 8 on).

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations (seventh pass)
   * - 0
     - 21 min 10 s, peak 32.8 GB
     - 42,420 (44,342); M2 end-of-line keep-out 12,045
   * - 1
     - 32 min 16 s, peak 37.7 GB
     - 10,441 (11,132)
   * - 2
     - 29 min 10 s
     - 9,022 (9,801); 2,219 in the band y 39 to 52 um, x 80 to 160 um
       (2,695), 865 in its hot tile (1,166)
   * - 3
     - 26 min 3 s
     - 905 (1,197)
   * - 4 to 7
     - 14 min 39 s, 12 min 45 s, 10 min 39 s, 10 min 43 s
     - 468, 325, 251, 226
   * - 8 and 9
     - 17 min 27 s and 17 min 16 s, with a sign-off trial beside them
     - 194, 180
   * - 10
     - 9 min 2 s
     - 76
   * - 11 to 13
     - about 8 to 18 min each
     - 35, 4, 4
   * - 14 (the router's stubborn-tiles pass)
     - about 21 min
     - 0

The route converged: ``make route`` took 4 h 18 min 34 s wall clock (the
router 15,425 s) at a peak of 38.6 GB, and left no violation and no
antenna violation on 873,354 um of wire and 1,210,417 vias (log of the
route stage)::

   [INFO DRT-0195] Start 14th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   0 nets lost their wires to DRT-1231 retries
   detailed route took 15425 s
   [INFO ANT-0002] Found 0 net violations.

With the pre-route stages (46 min), the pass reaches a routed database in
about 5 h 5 min on this machine, which leaves no room in one session for
the repair, fill, GDS and sign-off after it. Iterations 4 to 13 brought the
count from 905 down to 4 at one to two of the 14 threads.

Where the band comes from
-------------------------

The cap removed the piles, but the markers after iteration 1 still gather
in the band y 39 to 52 um between x 80 and 160 um, south of the macro row
(``runs/markers_route_cap_iter1.png``): 799 in its 20 x 13 um tile at
x 120 to 140 um (the seventh pass: 1,118), 2,290 in the band's four tiles.
So the pile was not the main cause. Two maps of the global-route database
say what is:

- Pins (``scripts/tile_density.tcl``, 20 x 13 um tiles): the band's tiles
  hold 4,100 to 4,400 signal pins against a mean of 3,021, about as many as
  tiles at the south edge (y 2 to 15 um) that have few markers. Pin density
  alone does not explain the band.
- Wire demand (``scripts/wire_demand.tcl``: each net's half-perimeter
  spread over its box, in 10 x 6.5 um bins): the band's bins carry 45 to
  51 um of wire per um2, and 23 to 33 of that from nets longer than 40 um,
  the highest through-traffic on the die outside the row north of the
  macros. Elsewhere the long nets bring 5 to 15.

Of the 355 nets longer than 40 um whose box covers the hot tile's middle
(x 125 um, y 47 um; a scratch query on the same database, not committed),
288 are driven by abc's buffers, and their trees start at
``u_completion_unit.store_select[*]_reg``: the completion unit's write
path into the four reorder memories. Each of the 128 select bits (4
memories x 4 channels x 8 entries) gates the 70 bits of one entry into an
AND-OR tree for its memory, so every entry's data goes to four trees and
every select bit to 70 gates. That crossbar is placed in the band, and its
select trees cross it whichever way their sinks are dealt out.

The next placement therefore needs room for the completion unit's write
crossbar: a lower cell density over the band, so that its through-traffic
finds tracks, and upper layers taking more of the long nets (global route
leaves M7 at 6.8% and M5 at 26.4% of their capacity while M2 to M4 run at 54
to 68%). Both are to be judged at global route and iteration 0 against
route_cap_d20.

Trials for the next placement
-----------------------------

These ran beside the route, from cap_d20's databases, with 4 or 8 threads.

- Heavier global-route adjustments (0.6, 0.5 and 0.4 on M2 to M4, 0.1
  above; global route alone on cap_d20's spare-gate database, scratch
  script): still removing overflow in its tenth extra pass when it was
  stopped, against 3 passes with the committed 0.5, 0.35 and 0.2. Taking
  capacity from M2 to M4 takes it from the band as a whole, so the long
  nets cannot simply be pushed up this way.
- The placer's routability mode does not see the band: on cap_d20's global
  placement it inflated 3.2 um2 of 12,850 um2 of cells (+0.02%), at a
  weighted congestion of 1.06.
- A second placement after the regrouping and the cap, from their
  positions and with the regrouped nets (scratch script, then branch gp2,
  c47e62a): legalized wire 585,945 um without the scan stitch (scratch)
  and 609,748 um in the stage (gp2_d20), against 634,909 um for cap_d20.
  The band's wire demand (``scripts/wire_demand.tcl`` after legalization)
  falls from 42 to 48 to 35 to 43 um per um2, and the die's highest bin
  from 63 to 51. The cap runs again after it (73 buffers in the densest
  tile before, 17 after, 911 moved). gp2_d20 then read -14.8 ps (TNS
  -429.3 ps) after placement repair and +2.3 ps setup and +7.3 ps hold
  after the clock tree (4,639 hold buffers). Its global route converged
  after 2 extra passes on 1,008,959 um (cap_d20: 3 passes, 1,039,425 um),
  with M2 at 68.0%, M5 at 25.2% and M7 at 5.2%. The stage then stopped on
  GRT-0116 in the incremental route after setup repair (from -83.3 ps to
  +11.0 ps, 2,106 threshold-voltage swaps, 21 buffers): one gcell at
  x 96.9 um, y 51.3 um has 16 horizontal tracks used of 15, among root
  clock nets with their double-spacing rule. Giving the incremental routes
  50 passes to remove overflow (branch gp2, 0360801) changed nothing:
  the same gcell stopped the second start. The second placement is
  therefore not taken into the main flow yet; the clock roots' crossing
  at that point has to be given room first.

Timing on the routed wires before repair
----------------------------------------

Sign-off's slack and electrical checks ran on a copy of the route's
iteration-8 checkpoint (194 violations left), through a scratch copy of
``signoff/kigoma.toml`` that names the checkpoint as its database; the
routed repair had not run on it. Worst slack from the reports under
``timing/MODE/CORNER``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - -51.6 / +247.3 / +357.2 ps
     - +17.4 / +12.9 / +2.2 ps
   * - shift
     - +1,001.6 / +1,034.6 / +1,051.9 ps
     - +17.4 / +12.9 / +2.2 ps

Setup misses at 74 of 29,670 endpoints at SS, 1.141 ns in all, against
+12.9 ps on global-route parasitics: the loss from global route to the
routed wires is about 65 ps, twice the 34 ps that route2_d20 lost
(-21.8 to -55.8 ps). The worst path starts at
``u_completion_unit.completion_tag[5]_reg``, whose QN (SDFHx1) drives
19.7 fF at 255 ps of slew into a buffer, an inverter with 13 loads and a
NAND2 with 9, the family that route_d20 already showed (issue finding 4).
Hold keeps +2.2 ps at FF against +8.0 ps at global route. 45 pins exceed
the 0.32 ns slew limit at SS (worst 0.365 ns; route_d20: 2,934), and the
16 scan_out ports are driven straight by their chains' last flops: the
clock-tree stage's scan reorder (``connect_scan_chains``) reconnects each
port to the last flop's output and drops the port buffer that placement
put there. The routed repair now puts such buffers back (369fc04); the
reorder itself is to keep them at the next pass that runs the clock-tree
stage again.

Static IR drop
--------------

Sign-off's power and ir checks on a copy of the iteration-9 checkpoint
(180 violations left), after the final stage's two database fixes applied
by a scratch script (nets that share an instance's name renamed, supplies
connected with the spare gates released), with the grid of 3b36fe4 and the
bump points of ``signoff/power_sources.toml``. Fill and decap are not in
this database. Estimates: the register files' power is the
specification's stated figure.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - power (workload at TT)
     - 77.8 mW, 48.5 mW of it the macros
   * - drop on VDD
     - 1.81% (12.6 mV, at the reorder macro of memory 3), limit 3%
   * - drop on VSS
     - 2.56% (17.9 mV, at the queue macro of channel 0), limit 3%

A first start stopped, because the checkpoint's repair buffers had no
supply connections yet (1,223 cells); the final stage makes them.

Routed repair (in progress)
---------------------------

``make route_repair`` on route_cap_d20 (183fba9, 14 threads), from the
stage log ``build/kigoma/logs/5_2_repair.log``:

- 505 nets renamed before the extraction (the clock trim's nets); the
  first start, without the renaming, had lost their parasitics with
  STA-1652 warnings and was stopped.
- Before repair: -51.6 ps setup at SS, TNS -1,129.6 ps, the same figure as
  sign-off's check on the iteration-8 checkpoint.
- SLVT swaps on failing paths, 8 rounds, 395 cells: -15.5 ps setup,
  +2.4 ps hold at FF, 36 pins over the slew limit.
- 16 output-port buffers put back, 42 slew buffers in 27 nets, setup
  repair to +0.5 ps on estimates (33 cells resized), no hold violation.
- 301 of 85,554 signal nets routed again. The router's iteration 0 over
  the whole block stood at 3,774 violations at 80% after 17 min: the
  moved and new cells land under wires of nets that keep their route.

The stage was still running when this was written, so no repaired, filled
or streamed database of the pass exists in this record.
