Function checks of the refresh-postponement change
==================================================

The change is tested from a patched copy of the sources. ``make
eco-source`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases`` and
``design.json`` to ``build/eco_src`` and applies the RTL patch and the bench
patch to it. The copy is made again whenever a patch or a copied file
changes, and every target below depends on it. The frozen ``rtl/`` and
``tb/`` are untouched. All figures here come from commit a4be146, with the
RTL patch as committed at f8e00e0 and the bench patch of a4be146. The trial
synthesis ran at 40ca899, on the same sources and patches.

The bench runs each case at threshold 0 and again with the threshold
written first, at 1 and at 7 (``model/make_cases.py --postpone``). At
threshold 0 and at 1 the patched block must issue what the base issues.
``make eco-compare`` runs the base RTL with its own bench on the same cases
and compares the pins' traces cycle by cycle. At threshold 0 that covers the
nine cases that do not touch the threshold register, and at 1 the five that
read no register.

The bench patch as it stood failed ``test=bank`` on the patched RTL and on
the base RTL alike, with two refreshes owed per channel at the end of the
run. Its end check allowed at most one owed refresh as soon as the block
was quiet. The last part of the bank run refreshes every 10 cycles with a
refresh busy time of 145, so the next expiry comes while the due bank is
still busy. The end check now waits up to
1000 cycles for the owed banks and then compares the refresh count with the
expiry count since reset. It also has a deadline that holds while no
command for the channel is waiting, so that no refresh may be postponed with
an empty window, and a check that two refreshes in consecutive cycles leave
at least the threshold owed. A ``+cases`` plusarg names the case folder,
because sign-off runs the bench from the project's root.

Each new check was seen to fail. ``make eco-bench-selftest`` builds four
broken versions of the postponement term, and the bench fails each one:

.. code-block:: text

   window                 fail, exit 1: postponed past
   limit                  fail, exit 1: while its refresh was due
   consecutive            fail, exit 1: right after the last
   never                  fail, exit 1: check 7 on unit

The gate-level bench (``make eco-gate-bench``, netlist in ``ECO_NETLIST``,
default ``build/eco/1_synth.v``) builds the same bench with Verilator on the
netlist. Kit cells take the kit's models as the netlist checks prepare
them. The flops are the exception: the kit's table flops gave Verilator a
scheduled function for each of the 14,262 flops and a C++ compile that had
done 11 of 435 files after 10 minutes. The kit's own Verilator flops
(``dff.v``) replace them, and the build then takes 4 minutes. Icarus
Verilog cannot compile the bench. On a copy of the netlist with bit 2 of
the threshold register stuck, 23 of the 33 runs fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-function``, sign-off of design, bench, coverage and mutants
     - PARTIAL as expected, with design, bench, coverage and mutants passing.
       lock is N/A, because there is no lock folder on this machine
   * - sign-off bench, 12 runs
     - all pass. Issue rate 4.000 at threshold 0 and at 7, idle latency 7
       cycles
   * - coverage
     - lines 100% (559 of 559), branches 99.1% (221 of 223). The two misses
       are the saturation arms of the error counters in the configuration
       registers
   * - mutants, default draw
     - 30 of 30 caught, one more proved equivalent and replaced. 20 of 20
       control mutants caught
   * - ``make eco-bench``, patched RTL
     - 33 of 33 runs pass (11 cases at thresholds 0, 1 and 7)
   * - ``make eco-compare``
     - 14 of 14 runs equal to the base cycle for cycle (9 at threshold 0, 5
       at threshold 1)
   * - ``make eco-gate-bench`` on ``build/eco/1_synth.v``
     - 33 of 33 runs pass
   * - ``make eco-trial``
     - base 74,439 cells, patched 75,488 (14,262 flops), +1,049 cells of
       which 3 flops. By unit the largest moves are bank_state +743, window
       +184, channel_scheduler +131 and completion_unit -76, most of it abc
       mapping unchanged logic differently

.. list-table::
   :header-rows: 1

   * - figure
     - threshold 0
     - threshold 1
     - threshold 7
   * - issue rate, RTL and netlist
     - 4.000
     - 4.000
     - 4.000
   * - idle latency, RTL and netlist
     - 7
     - 7
     - 7
   * - refreshes for expiries, postponement run, four channels
     - 136 for 136
     - 136 for 136
     - 136 for 136
   * - refreshes for expiries, bank run, four channels
     - 1684 for 1688
     - 1684 for 1688
     - 1684 for 1688

The postponement run sets its own thresholds (4, 7 and 0), so its counts do
not depend on the column. In the bank run one expiry per channel is still
owed at the end, which the rule allows. Every run of the three columns
judged the refresh count on every channel.

Not run
-------

- The layout checks of the change, and sign-off's gatesim, size, equiv,
  structure, crossings, frozen and goals. No database of the change exists
  yet.
- The gate-level bench on the final netlist of the change, which does not
  exist yet. It runs with ``ECO_NETLIST`` once it does.
- The threshold variants of the cases that reset the block run at threshold
  0 after the reset, because reset clears the threshold.
