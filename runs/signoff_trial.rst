Sign-off trials on the spare-gate database
==========================================

Detailed routing of the first pass takes longer than an hour, so the checks
that read only the netlist and the placement on the database of the
spare-gate stage (``4_1_spares.odb`` of cts_d20), through a copy of
``signoff/kigoma.toml`` whose ``files.odb`` named it, were run first. These
are trials: the final database gets the same checks in the whole run.

Findings and fixes
------------------

- The netlist could not be read:

  ::

     ERROR: Cannot add cell `\clock_trim_1' because a signal with the same name was already created

  The skew trim and the spare ties named each new net after its cell (577
  nets). The fill stage now renames every net that shares a name with an
  instance.

- structure found the unused flit bits:

  ::

     fail unread_input: 168 unread inputs not listed under [[allow]] what = "unread_input": req0_flit[48], ...

  Bits 61:48 carry no field, and bits 47:40 only the configuration register
  address, which port 0 alone decodes. They are listed with that reason.

- crossings failed the reset entry for the shift mode (``other/rst_n:
  matches no crossing``), because sign-off does not search a mode that only
  shifts chains. The entry was removed.

- grid found 1,010 supply pins of the spare and tie cells on no net. Their
  dont_touch flag kept ``global_connect`` off them. The fill stage now
  releases dont_touch for the connection.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result on the spare-gate database
   * - size
     - pass (synth_cells 74,431)
   * - structure
     - pass after the fixes above
   * - crossings
     - pass after the fix above
   * - gatesim
     - pass (all ten tests on the synthesized and the spare-gate netlists,
       from three random starts and from all ones)
   * - equiv, rtl
     - pass
   * - placement, macros
     - pass
   * - grid
     - pass after the supply fix
   * - sdc, constrained, exceptions, clocks, electrical, power, ir
     - not judged: they need extracted parasitics, and the database is not
       routed (``extraction found no routed net``)

The fixes to the netlist names and the spare supplies sit in the fill
stage, which runs after routing, so the stages before it were not run
again. The spare-gate stage itself still creates the clashing names and
leaves the supplies to the fill stage.
