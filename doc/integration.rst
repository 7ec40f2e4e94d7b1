Kigoma-MSW integration notes
============================

These notes are for the chip team that places 48 copies of Kigoma-MSW, six per
HBM3E stack, between the NoC routers and the channel controllers. The pin
behaviour is in the interface specification. What follows is what the chip
must provide and what it can rely on.

Clock and reset
---------------

- ``clk`` is the core clock, 1111 ps, from the root that the NoC and HBM
  controller neighbours share. The block's tree keeps insertion at most 350
  ps and skew within 80 ps, so the chip balances to a block latency that the
  timing views give.
- ``rst_n`` is asynchronous at the pin and is synchronized inside. It must
  reset the block together with its NoC link ends and its channel
  controller, stay low for at least 256 cycles with the clock running, and
  every link partner must be out of reset by the eighth rising edge after
  ``rst_n`` rises. The first ingress credits leave after edge 16.
- ``scan_en`` and ``test_mode`` are 0 in functional operation. The scan shift
  clock is 10 ns.

Link partners
-------------

.. list-table::
   :header-rows: 1

   * - partner
     - rule
   * - NoC sender, each port
     - starts with zero credits; sends only with a credit
   * - NoC receiver, each port
     - has a 4-entry response buffer and returns one ``rspP_credit`` pulse
       per freed entry
   * - channel controller, each channel
     - accepts one command per cycle with no ready signal; starts with 8
       completion credits; returns one completion per read and write, in any
       order; holds completions while it has no credit
   * - configuration
     - packets go to port 0 only; those on other ports are dropped and
       counted

The controller executes each command within the busy times that the block
was given (``t_hit``, ``t_miss``, ``t_rfc``). Those values must cover write
recovery and precharge ahead of a row change or a refresh.

I/O budgets
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input delay
     - output delay
   * - ``req*``, ``rsp*``
     - north
     - 500 ps
     - 555 ps
   * - ``ch*``
     - south
     - 445 ps
     - 390 ps
   * - ``clk``
     - south, middle
     -
     -
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - asynchronous or scan
     -

Every input goes to a register at the pin and every output leaves from one,
so the budgets hold for any partner that keeps to them.

Power
-----

The block is fed from the chip's bumps over it. The plan assumes each rail's bumps
on a 40 um pitch, VDD pads centred at (10 + 40i, 10 + 40j) um from the die
origin and VSS pads 20 um further in both axes, each 16 um pad over three
1.6 um M8 and M9 straps. The block's static drop is held to 3% of the supply
under that assumption, and the chip's own share of the drop comes on top.
The M8 and M9 mesh carries power only and can be joined by the chip's grid.

Hand-off views
--------------

``make views`` writes the views of both revisions. Those of the base come
from its final database into ``build/kigoma/views`` (``make base-views``
alone); the GDS comes from ``make gds``.
Each timing model is written in an OpenROAD session with its own corner
loaded alone, so that no other corner's delays reach it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - layout
     - ``build/kigoma/kigoma.gds``
     - ``make gds``
   * - abstract
     - ``views/kigoma.lef``
     - ``make views`` (``build/kigoma/views/kigoma.lef``)
   * - netlist
     - ``views/kigoma.v``
     - written with the abstract
   * - parasitics
     - ``views/kigoma.spef``
     - ``make build/kigoma/views/kigoma.spef``
   * - constraints, one file per mode
     - ``views/kigoma_func.sdc``, ``views/kigoma_shift.sdc``
     - ``make views``
   * - timing model, one file per corner (SS, FF, TT)
     - ``views/kigoma_slow.lib``, ``views/kigoma_fast.lib``,
       ``views/kigoma_typical.lib``
     - ``make views``
   * - setup, hold, slew and load reports, one file per mode and corner
     - ``views/timing_MODE_CORNER.rpt`` (for example
       ``views/timing_func_slow.rpt``)
     - ``make view-reports`` (``make base-view-reports`` alone, run by
       ``make signoff-base``)

Assumptions behind the views and the figures in the README:

- The register files have a typical view only, which every corner reads
  with a 10% derate; every figure through them is an estimate.
- The drop figures assume the bump map of section Power above.
- The timing models are written without the constraints' driving cell on
  the inputs, because the parent supplies the boundary driver.
- The parasitics come from one extraction with the kit's rules, which
  carry one set of values, so the same file serves every corner.

The refresh-postponement revision has the same views from the ECO
database, under ``build/kigoma_eco/views`` with the same file names, by
``make eco-views`` and ``make eco-view-reports`` (both part of ``make views``,
``make view-reports`` and ``make signoff-eco``); its timing models'
libraries are named ``kigoma_eco_slow``, ``kigoma_eco_fast`` and
``kigoma_eco_typical``, and its layout is ``build/kigoma_eco/kigoma_eco.gds``
(``make eco``).

Each timing report is written in a session of its own corner and mode, on
the view's parasitics and with the sign-off constraints, driving cell
included. It opens with the count of register and macro clock pins and how
many of them the clock reaches. The report target fails when any of those
pins has no clock arrival or any endpoint is unconstrained, in every mode
and corner.

Not yet provided: drop reports next to the views. The drop reports of a
sign-off run stand in ``build/signoff/kigoma/ir``.

Shift-mode timing with the kit's Liberty
----------------------------------------

The registers behind a clock gate (the kit's ``ICGx*`` cells) are clocked through the
gate's CLK to GCLK arcs. In the kit's Liberty the only arc with a rising
edge has no condition, and beside it stands a fall-only arc with the
condition ``(ENA) + (!ENA * SE)``. OpenSTA turns an unconditional arc off
whenever a conditional arc between the same pins has a true condition. The
shift constraints hold ``scan_en``, and with it the test enable (SE) of
every clock gate, at 1, so the condition is true and no rising clock edge
leaves any gate. Every register behind a gate, the register-file clock
pins among them, then has no clock arrival. Its checks drop out of the
reports without a violation, and ``check_setup`` lists its data pins as
unconstrained endpoints. On the placed database of 270151e (``make place``),
shift mode at the slow corner, 9,496 of the 14,275 register and macro clock
pins were left without a clock in this way, behind 263 gates.

A chip-level STA of the delivered netlist that uses the shift constraints
(``views/kigoma_shift.sdc``) with the kit's Liberty must therefore:

- after reading the constraints, make the SE pin of each clock gate that
  ``scan_en`` holds at 1 don't-care (``set_logic_dc``), and leave the case
  on ``scan_en`` and on every other pin in place. The gate then passes the
  clock as it does with SE low. The block's own shift reports are written
  this way.
- set no case directly on the gates' SE pins, for example by a case on
  every ``*/SE`` pin of the netlist, because a case on the pin itself
  overrides the don't-care and stops the clock again.
- confirm that every register and macro clock pin of the block has a clock
  arrival in shift mode. The gates' SE pins then show as unconstrained
  endpoints, which is expected, because their data is held.

A timer that keeps the unconditional arc's rising edge when the
conditional arc has none needs no don't-care, but the arrival check
applies to it as well.
