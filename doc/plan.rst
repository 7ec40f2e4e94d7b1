Kigoma-MSW implementation plan
==============================

Kigoma-MSW is the command switch and scheduler between eight NoC ports and the
four HBM3E pseudo-channels of one channel controller. The accelerator carries
48 of them. It is one flat block in ASAP7 with eight register-file macros, one
functional clock of 1111 ps (900 MHz, half the 1.8 GHz command clock of 7.2
Gb/s HBM3E) and full scan. The behaviour at the pins is in the interface
specification. This note gives the micro-architecture, the floorplan, the
clock and power plans and the budgets behind them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clock
     - 1111 ps at SS (0.63 V, 100 C); hold at FF; 10 ns in scan shift
   * - uncertainty
     - 33 ps setup, 8 ps hold; 5% OCV derate, 10% on the macros
   * - clock tree
     - insertion at most 350 ps, skew within 80 ps, macro clock pins included
   * - NoC ports
     - input delay 500 ps, output delay 555 ps
   * - channel ports
     - input delay 445 ps, output delay 390 ps
   * - throughput
     - 4 commands or refreshes issued per cycle, sustained
   * - latency
     - at most 10 cycles from ingress pin to an idle channel's pins
   * - Vt
     - LVT unrestricted, SLVT at most 32% of cells
   * - IR drop
     - at most 3% per rail, queue macros at 4 mW and reorder macros at 2 mW
   * - routing
     - signals on M1 to M7, M8 and M9 for power only
   * - ECO
     - refresh postponement in at most 400 added or moved cells, clock tree
       frozen

Pipeline
--------

The command path at idle, from the flit at the pins to the command at the
channel pins:

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``ingress_port``
     - flit captured in the pin register
   * - 1
     - ``ingress_port``
     - raw flit into the 6-entry buffer, or straight through when it is
       empty; decode at the buffer head into the request register
   * - 2
     - ``command_crossbar``
     - two-of-eight round-robin allocation per channel, slot taken at grant,
       grant data registered beside the queue macro
   * - 3
     - ``command_queue``
     - masked half-word write into the queue macro
   * - 4
     - ``command_queue``
     - read of the word written in cycle 3
   * - 5
     - ``command_queue``
     - read data loads up to two commands into the window
   * - 6
     - ``channel_scheduler``
     - select and issue into the output register
   * - 7
     -
     - command at ``chC_cmd``

That is 7 cycles against the bound of 10. A read of a word that is written in
the same cycle waits one cycle, which gives 8.

The buffer ahead of the decoder holds raw flits. A configuration packet holds
decode on every port while it waits, and flits that senders already have
credit for must still have a place to go. A buffer of decoded commands behind
the decoder would lose them.

Units
-----

``ingress_port`` (8)
  Pin register, raw-flit buffer, decoder through the address map, request
  register, 32-slot ring and credit return. Port 0 also runs configuration
  packets. A packet waits at port 0 until every ring is empty and no port
  holds a decoded command, then takes effect in one cycle, takes a slot and
  is answered in order.

``command_crossbar``
  Eight ports to four channels with speedup 2. Each channel has a
  round-robin allocator that grants two of eight requests and a space counter
  in flops, so that a grant never overfills the queue. Allocation, slot take
  and the space check close in one cycle.

``command_queue`` (4)
  Wraps the 128x64 queue macro as ``queue_ram``. Pointers count half-words.
  A staging register holds the second command of a pair that arrives at an
  odd write pointer and joins the next word write, so that every cycle writes
  one address. A window credit counter keeps reads within the window's free
  entries.

``channel_scheduler`` (4)
  ``window`` (``WINDOW_DEPTH`` entries), ``age_matrix``, ``bank_state`` (16
  banks: open row, open flag, busy counter, ready flop) and
  ``refresh_timer`` (owed count, due flag and due bank).

``completion_unit``
  Completion pin registers, an 8-entry buffer per channel, a 4x4 path to the
  four reorder macros with no head-of-line blocking between macros, slot
  status flops, and one response engine per port that returns responses in
  slot order. Each reorder macro holds two ports' slots at address
  ``{port[0], slot}``.

Wrappers
  ``queue_ram``, ``reorder_ram``, ``clock_gate`` (ICG with test enable) and
  ``reset_sync`` (two-flop synchronizer and a pipelined reset tree).

The scheduler loop
------------------

Select, issue and the age-matrix and bank-state update close in one cycle, so
that back-to-back commands to one bank see each other.

- ``bank_ready[b]`` is a flop: the busy counter is zero in the next cycle and
  no refresh holds the bank.
- Each entry stores its bank one-hot and a row-hit bit. Entry ready is an
  AND-OR of 16 flops.
- ``grant[i] = ready[i] & ~|(ready & older[*][i])``. The grant drives AND-OR
  muxes directly, with no encoder.
- The granted entry's one-hot bank and hit bit pick ``t_hit`` or ``t_miss``
  for the busy counter, and the next ``bank_ready`` comes from the counter's
  next value.
- Hit bits of the other entries of the issued bank follow the issued row in
  the same cycle. An entry that loads in that cycle compares with the bank's
  next open row, not the registered one.
- A due refresh holds its bank from the cycle after the due flag is set. The
  ``refresh_issue`` flop is computed a cycle ahead, and in its cycle it
  blocks every window entry so that the refresh has the command slot to
  itself. The block acts on the entries' valid bits at the start of the
  cycle rather than on the ``bank_ready`` flops at the end of the previous
  one, which keeps the refresh decision out of the loop.

The refresh-postponement change adds one term to ``bank_ready``, so the loop
keeps about 40 ps of setup slack at SS for it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - command queue, one per channel
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
   * - reorder buffer, two ports each
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0

Both have a typical Liberty view only, so every path through them carries a
10% derate and its figures are estimates. Clock to read data is 218 ps (240
ps derated) and setup is 50 ps. The kit's Verilog model has other ports, so
the project has its own models with masked writes. All pins are on the left
edge on M4, and the macros block M1 to M4. Each macro clock comes from its
own ICGx4 clock gate, enabled by that port's access, and hangs on the
register tree.

Floorplan
---------

The die is cut into four vertical slices, one per channel, because each
channel's traffic runs north to south: from its two NoC ports, through its
queue and reorder macros, to its scheduler and channel pins.

::

   north: req/rsp pins of ports 0-1 | 2-3 | 4-5 | 6-7
   +-----------------------------------------------------------+
   | ingress 0-1      | ingress 2-3   | ingress 4-5 | 6-7       |
   |          command crossbar (full width)                    |
   |[Q0> logic <R0][Q1> logic <R1][Q2> logic <R2][Q3> logic <R3]|
   |          completion 4x4 path (full width)                 |
   | scheduler 0      | scheduler 1   | scheduler 2 | 3         |
   +-----------------------------------------------------------+
   south: ch0 | ch1 | clk | ch2 | ch3

- Qc stands at the west side of its slice, mirrored so that its pins face
  east. Rc stands at the east side with its pins facing west. The two pin
  edges face one logic channel that holds the macros' registers and hold
  buffers.
- Rc and Q(c+1) stand back to back at the slice boundary. Q0 and R3 are flush
  with the core's west and east edges, so that no short rows form beside
  them.
- Cross-slice traffic is the crossbar in the north band and the completion
  path in the south band. North-south traffic uses the logic channels and M5
  to M7 over the macros.
- ``clk`` is at the middle of the south edge, next to the abutting channel
  controller, whose budgets are the tightest. ``rst_n`` and the scan pins
  are on the west edge.

The core was sized for 54% utilization from the frozen netlist, as derived
below, and the die has stayed fixed at 207.576 x 129.6 um since.

Clock and scan
--------------

- One tree from the south-middle pin, built on M5 wire estimates with
  BUFx12 buffers. Every sink, the 16 macro clock pins included, must see at
  most 350 ps of insertion and 80 ps of skew at every corner.
- The tree buffers are SLVT. An LVT tree reached 348 ps of insertion at SS
  on the placement estimate, which leaves no room for routing, and SLVT
  brought it to 308 ps.
- The tree builder balances gated and free branches by buffer levels, which
  left the registers behind some gates about 100 ps early. After the tree,
  every group of sinks (the registers behind one gate, or one leaf buffer's
  cluster) whose mean arrival is early is delayed at its root by BUFx2
  cells, up to the arrival that 90% of the sinks reach. This also clocks the
  gates later, which their enable paths need.
- Register enables are clock-gated by Yosys with ICGx1 cells. Macro clock
  gates are ICGx4. Every ICG test enable is ``scan_en``.
- Every flop becomes SDFHx1, which has only QN, so chains invert. There are
  16 chains, stitched by placement, with no chain ending on the reset
  synchronizer's first stage. ``test_mode`` bypasses the reset synchronizer.
- Flops are LVT. SLVT is used for the tree buffers and where timing repair
  needs it, at most 32% of cells.

Placement, routing and timing repair
------------------------------------

- Global placement keeps the buffer trees that logic mapping sized and
  places at a density of 0.57, just above the cells' share of the core, which
  spreads them over the whole core. Cells abut, with no placement padding.
- After the clock tree, early groups of sinks are delayed towards the
  common arrival, but only as far as the paths that their registers launch
  can afford less 40 ps.
- Global route on M2 to M7 (the clock on M4 to M7) with adjustments of
  0.5 on M2, 0.35 on M3, 0.2 on M4 and 0.1 above, which keep the cells'
  pin layer free for pin access; repair of slew and load (25% margin on
  slew, 10% on capacitance), setup (capped) and hold on global-route
  parasitics, then detailed route. M8 and M9 carry the grid only. The
  detailed route's last iteration is a setting of its own
  (``ROUTE_END_ITERATION``); at this size each of the router's iterations
  took about an hour at 14 threads. The route writes a checkpoint after
  every iteration and continues from the newest one when it is started
  again with the same inputs. Repair at global route keeps 10 ps of setup
  and hold margin for the loss to the routed wires. After it, the data
  cells of every path under 65 ps of setup slack take their SLVT twins,
  which moves no cell or wire.
- A repair stage on the routed database (``flow/route_repair.tcl``) reads
  the routed wires extracted with the kit's rules, in a session of their
  own because extraction drops the router's patches from the database in
  memory. On each failing setup path it swaps the combinational cells to
  their SLVT twins, which share footprint and pins and need no new wire.
  By default (``ROUTE_REPAIR_REROUTE=0``) the stage stops after the swaps,
  and what still fails is reported, not repaired. Only with
  ``ROUTE_REPAIR_REROUTE=1`` does the rest go to the resizer, and the nets
  whose pins it adds, resizes or moves are routed again.
- Fill (decap, then filler) comes after the repair, so that the repair finds
  room.

Power
-----

M1 and M2 rails, M5 and M6 straps, M7 straps with each rail every 10 um,
and an M8/M9 mesh that carries nothing else. Each macro's M4 supply stripes
are reached by M5 straps across it, and M7 straps over each macro take its
current from M6 up to M8 (``runs/ir_trial.rst``). The block is fed at the
chip's bumps over it: each rail's bumps on a 40 um pitch, VDD offset from
VSS by 20 um in both axes, each bump modelled by source points along the M9
straps under its 16 um pad. The integration notes state this bump map as an
assumption.

Sizes and margins
-----------------

The block was first estimated at about 50,000 placed cells. At
``WINDOW_DEPTH`` 20 it synthesizes to 74,431 standard cells (14,259 of them
flops) and eight macros, and the first pass placed 87,424 (route_d20). The
estimate counted the storage but not the per-entry compare and select logic
that the cycle time makes parallel. By unit, from the synthesis report of the
frozen RTL (ef3558d):

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - flops
     - area (um2)
     - what makes it large
   * - ``completion_unit``
     - 1
     - 23,657
     - 4,449
     - 3,323
     - 8 ports x 32 slots of waiting, done and write state, each slot matched
       every cycle against grants, local answers, completions and releases;
       4 channels x 8 reorder entries of 64-bit data and tag with their
       pairwise age bits
   * - ``window``
     - 4
     - 19,018
     - 3,680
     - 2,635
     - 20 entries of 46 bits a channel, and every entry compares its bank and
       row with the open rows each cycle for its hit bit
   * - ``ingress_port``
     - 8
     - 11,001
     - 2,935
     - 1,652
     - six credited raw flits of 42 bits (50 on the configuration port) a
       port, and the address decode's shifters for the programmable map
   * - ``bank_state``
     - 4
     - 7,588
     - 1,536
     - 1,097
     - 16 banks a channel, each with its busy timer, open row and refresh
       state
   * - ``channel_scheduler``
     - 4
     - 3,749
     - 140
     - 463
     - issue select over the window
   * - ``age_matrix``
     - 4
     - 3,156
     - 760
     - 426
     - the pairwise order bits of the window
   * - ``command_crossbar``
     - 1
     - 2,857
     - 332
     - 367
     - two grants a channel from eight ports
   * - rest
     -
     - 3,405
     - 427
     - 384
     - command queues, refresh timers, configuration, reset and top level

These counts are the function as specified; nothing was added or removed to
meet the estimate. The first pass added about 13,000 cells after synthesis
(port, slew, fanout and hold buffers, and timing repair).

The die is fixed at 207.576 x 129.6 um (26,902 um2, 1.602:1) since RTL
freeze, and the specification's limits lock it. The floorplan stage still
derives the die from the netlist, as below, and stops when the derivation
would give another outline, so that a netlist change which outgrows the
frozen plan is seen at the floorplan and not at sign-off. The derivation at
``WINDOW_DEPTH`` 20 (floorplan stage at ef3558d):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis (74,431 cells)
     - 10,348
   * - scan growth, 14,259 flops from DFFHQNx1 to SDFHx1
     - 1,040
   * - hold buffers, 5 on each of 888 macro input pins
     - 324
   * - macros, 8
     - 2,060
   * - planned total
     - 13,771

At 54% the core needs 25,502 um2. With the 1.6:1 aspect that gives a core of
203.3 x 125.3 um and a die of 207.6 x 129.6 um (1.602:1). Each channel slice
is 50.8 um wide. A queue and a reorder macro take 16.7 um of it, which leaves
a logic channel of 34 um between their pin edges, wider than the 20 um first
planned, because the slice width follows from the core and not from the
macros. The macro row's centre is at 91.8 um, above the die's middle,
because the south band (schedulers and completion path, 8,014 um2) is four
times the north band (ingress and crossbar, 2,078 um2).

Timing margins at SS, from the 1111 ps period less 33 ps of uncertainty:

- NoC inputs arrive at 500 ps and go straight into pin registers, which
  leaves 578 ps for the input buffer, the wire from the north edge and setup.
  NoC outputs leave at 555 ps before the edge, which leaves 523 ps for
  clock-to-output and the wire. The channel ports (445 ps in, 390 ps out) are
  easier, and the clock pin sits among them.
- The queue macro's read data arrives 240 ps after the edge with its derate,
  and the window's load path then has about 800 ps.
- The scheduler loop must keep about 40 ps for the postponement term. After
  placement at commit ef3558d it keeps 39.2 ps (run place_d20_loop).

Refresh-postponement readiness
------------------------------

The change is designed in now, without its logic. ``REFRESH_POSTPONE`` is
reserved in the register map, the refresh timer keeps its owed count, due
flag and due bank in flops, and ``bank_ready`` takes the refresh hold as one
registered term. The base leaves placement room and spare gates near each
scheduler and the loop slack above.
