Placed timing and the scheduler loop
====================================

The first placements ran the flow as committed at each commit:
synthesis, floorplan at 54% utilization, routability-driven global
placement, scan stitch, port buffers, ``repair_design`` and
``repair_timing -setup`` with placement parasitics, all at SS with OCV
derates and 33 ps of uncertainty and an ideal clock.

Before timing repair the worst paths were 570 to 660 ps short. They were the
scheduler loop and the hit-bit update, driven by x1 flops with fanouts of 17
to 33 (slews of 200 to 300 ps). Repair sized and buffered them in 39 to 55
minutes, and the block came within the 5% bound. At depth 16 the loop itself
was left with no setup slack:

::

   g_channel[3].u_channel_scheduler.u_bank_state.bank_ready[1]_reg/D  1041.67  1042.27  -0.61 (VIOLATED)

The loop ran from ``bank_ready`` through entry ready, the age-matrix grant,
the issued bank and the busy counter's free flag, then through a 16-input OR
that formed ``refresh_issue_next`` and cleared every ``bank_ready`` flop in
the refresh cycle (OR3, OR5, NOR2 and AND4, about 130 ps). The
refresh-postponement change adds one term to that loop and needs about 40
ps.

Commit ef3558d moves the refresh block to the start of the next cycle: the
``refresh_issue`` flop masks the window's valid bits, which are ready early,
instead of the ``bank_ready`` flops. The function is the same cycle for cycle
(all ten testbench runs give identical results), and the OR leaves the loop.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - depth
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - loop slack (ps)
     - worst hit-bit slack (ps)
   * - place_d16
     - f58e154
     - 16
     - -21.8
     - -446
     - -14.0
     - -0.6
     - -1.8
   * - place_d20
     - bb55e35
     - 20
     - -25.9
     - -2,370
     - -4.2
     - not measured
     - not measured
   * - place_d20_loop
     - ef3558d
     - 20
     - -23.6
     - -1,187
     - -2.7
     - +39.2
     - -13.9

Loop slack is the worst setup slack at a ``bank_ready`` flop, read with
``report_checks`` on the placed database. The place_d20_loop run used 6
threads. After the change the worst paths are the age-matrix update at a
window load (-23.6 ps), the hit bits (-13.9 ps), the ingress request
register and the crossbar's space counter, all within 2.1% of the period.

Open after this run:

- The hit-bit update still compares each entry's row with the issued row
  after a 20-way select. A pairwise same-row relation kept at load would take
  the comparator out of the cycle, at about 190 flops a channel.
- Timing repair takes 40 to 55 minutes a run, because 6,000 endpoints start
  500 ps short. Synthesis maps for 700 ps without wires and leaves x1 drivers
  on the loop's fanout.
- Hold was not repaired at this stage (worst -2.7 ps at FF, on the queue
  macros' inputs).
