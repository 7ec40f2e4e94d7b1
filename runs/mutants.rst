Surviving mutants of the function sign-off
==========================================

The mutant check flips or sticks one bit of the RTL at a time and reruns the
ten testbench runs. On the default draw it takes 30 mutants over all modules
and 20 in control logic. Before this change three of the 30 and one of the 20
survived, and the check reported:

.. code-block:: text

   survivor 0 (all): rtl/window.sv:136: g_channel[2].u_channel_scheduler.u_window.bank[67] stuck at 0 in 'bank[i] & refresh_bank'
   survivor 8 (all): rtl/kigoma.sv:252: port_busy[2] stuck at 0 in '~|port_busy[PORTS-1:1]', in the logic of config_quiet
   survivor 9 (all): rtl/reset_sync.sv:25: u_reset_sync.rst_n inverted in '~rst_n', in the logic of u_reset_sync.stage
   survivor 107 (control): rtl/ingress_port.sv:233: u_reset_sync.reset[0] stuck at 0 as the condition of 'if (reset) begin', in the logic of g_ingress[0].g_config.u_ingress_port.credit

Each of the four changes what the block does at its pins, so none is
equivalent. All of them are answered in the testbench and the case files. The
RTL, the mutant settings and the draw are unchanged. One more mutant of the
draw (26, a constant in the age matrix) was proved equivalent by the check
itself and replaced.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the pins
     - new stimulus or check
     - result
   * - 0
     - a read that waits in window entry 4 of channel 2 through a refresh of
       bank 3 keeps its row-hit flag, issues with ``t_hit`` and lets the next
       command to bank 3 out early
     - refresh rotation at the end of the bank run
     - caught by ``test=bank``
   * - 8
     - a configuration packet takes effect while port 2 still waits for the
       response of a command decoded before it
     - order check on every configuration response, and one held read per
       port ahead of a configuration read in the hold run
     - caught by ``test=hold``
   * - 9
     - with ``test_mode`` high the block leaves reset while ``rst_n`` is low
     - ``test_mode`` high for 60 cycles in the middle of one reset in the
       reset run
     - caught by ``test=reset``
   * - 107
     - port 0's ingress credit stays high one cycle past the fifth edge after
       ``rst_n`` falls when a credit is going out at that edge
     - a second reset that falls among the initial credits in the reset run
     - caught by ``test=reset``

Row-hit flag across a refresh
-----------------------------

The bank run already had trials in which a load for an open row waits through
the refresh of its bank behind up to seven other entries. A probe on the
window, built outside the testbench for this measurement only, showed that
these trials only ever left the waiting load in entries 0, 1, 5 and 6,
because the filler commands drain before the refresh. Since a refresh clears
the flag of each entry through its own bank bit, catching such a mutant needs
every entry to meet a refresh of every bank, which is 320 pairs per channel
at the 20-entry window.

The new section resets the block and keeps one read per bank in the window
through each of its refreshes. The channel controller model reports the
mutant as follows:

.. code-block:: text

   BENCH FAIL channel 2 cycle 16889: command 441846e4 to bank 3 before cycle 16904

The settings are:

- ``t_refi`` is 10 cycles, ``t_rfc`` 145 and ``t_miss`` 16, so that
  ``t_rfc + t_miss`` is one cycle longer than 16 intervals. A bank is then
  busy or held from one refresh to the next, each read issues ``t_rfc`` after
  its refresh, and the following read of the bank waits for the next
  refresh. A stale flag lets that read issue 15 cycles early.
- The window stays full, and each entry that frees is taken by the read of a
  bank 3, 4 or 5 ahead. These leads chain all 16 banks into one cycle, so
  each entry passes through every bank.
- Each channel gets its reads from its own port, which keeps its queue in
  send order.

With the probe, 22 rounds reached all 320 pairs on each of the four channels
and 21 rounds reached 319. The run uses 23. The section adds about 4,700
cycles to the bank run.

Configuration order
-------------------

The testbench checked the order of a configuration packet against other
ports' commands only around address map changes. A command that reached a
channel before the configuration flit reached the pins was decoded ahead of
the packet, so the interface specification (section Configuration) requires
its response first. The monitor now checks this whenever a configuration
response leaves. The hold run ends with seven episodes in which one read on
port 1 to 7 has its completion held while a configuration read arrives on
port 0. The mutant answered the configuration read while port 2's read was
still waiting:

.. code-block:: text

   BENCH FAIL cycle 5170: configuration record 1291 answered while record 1289 of port 2, issued in cycle 5140, waits for its response

Reset with test_mode
--------------------

The interface specification says only that ``test_mode`` is 0 in functional
operation. The implementation plan (section Clock and scan) has
``test_mode`` bypass the reset synchronizer, so ``rst_n`` low must still
reset the block with ``test_mode`` high. The reset run raises ``test_mode``
from cycle 100 to cycle 160 of a 256-cycle reset, and the existing check that
every valid and credit output stays low from the fifth edge after the fall
of ``rst_n`` catches the mutant when it sends the initial credits. The bench does not
check the block with ``test_mode`` high out of reset, which the specification
leaves undefined.

Reset among the initial credits
-------------------------------

Without its reset, the credit register of port 0 follows its next-state logic
for one more cycle, which only shows if a credit is being returned at the
edge where the reset arrives. The reset run now releases ``rst_n`` and pulls
it low again 13 cycles later, which puts that edge inside the six initial
credits of every port. Delays of 11 to 16 cycles caught the mutant, and 13 is
the middle of that range. The testbench now cancels the initial credit check
of a release when the next reset begins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 27 of 30, 1 more proved equivalent
     - 30 of 30, 1 more proved equivalent
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - ten runs together, wall time
     - 3.2 s
     - 3.7 s
   * - bank run
     - 15,289 cycles, 0.78 s
     - 19,957 cycles, 0.99 s

Open points
-----------

- The rotation relies on the 20-entry window of the top level. The interface
  specification (section Scheduling) still gives 16 entries. At 16 entries
  there would be no spare entries to rotate through, and the coverage would
  have to be measured again. The run would still pass.
- The probe that counted the pairs is not part of the testbench, so a later
  change of the window's load timing could lower the coverage unnoticed.
- With a refresh interval of 6 or 7 cycles a run never reaches a quiet
  point, because every refresh counts as progress and the quiet detector
  waits for 8 cycles without any. The rotation uses 10 cycles for this
  reason.
