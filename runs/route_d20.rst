Detailed routing of the first pass
==================================

Runs route_d20_full (uncapped, stopped) and route_d20 (capped), both from
the global-route database of grt_d20 (commit 340b365): 90,762 cells,
no global-route overflow, M2 at 55% and M3 at 47% of their resources, M7
at 2%.

route_d20_full: uncapped, eight threads
---------------------------------------

Started at commit e2e2ee3 with ``make gds``. The stage meant to route at 14
threads, but ``-threads`` on the command line came from ``NUM_THREADS`` (8),
so the router ran at eight. Commit c46da81 passes the routing stages' own
count (14) to ``-threads`` and caps the router's iterations.

::

   [INFO DRT-0267] cpu time = 01:23:37, elapsed time = 00:10:33    (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 39953 violations.
       elapsed time = 01:22:05, memory = 28811.44 (MB).
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 50021 violations.
       Completing 40% with 39329 violations.
       elapsed time = 00:53:11, memory = 31858.55 (MB).

Iteration 1 was on course for over two hours, and every later iteration
reroutes around the markers left, so the whole route would not have ended in
time for the sign-off run of this pass. It was stopped in iteration 1. No
violation report was written: the router writes one every fifth iteration
in that run.

The violations at the end of iteration 0, by layer (the router's table):

::

   [INFO DRT-0199]   Number of violations = 50021.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    699      0    392      0     32      0     20      0
   EOL                  0   2939      0    772      0    483      0     32      0     10      0      0
   Metal Spacing      629   1352      0   3191      0   1124      0    195      0     66      0      2
   Recheck             17   5134      0   3412      0   1179      0    288      0     36      0      2
   Rect Only            0      0      0      0      0      0      0      3      0      0      0      0
   Short                0   4965    197   1515     38    976     72    209      9     84      3      1
   eolKeepOut           0  14787      0   2614      0   2338      0    162      0     42      0      0
   Total wire length on LAYER M2 = 151957 um.   M3 = 244703   M4 = 195301
   M5 = 74831   M6 = 65264   M7 = 7097

M2 holds 29,177 of the 50,021 violations (58%), half of them end-of-line
keep-outs, and M2 to M4 hold 91%. The 14-thread run of the capped stage
below gave the same table for iteration 0.

Diagnosis: global route filled M2 and M3 (55% and 47%) and left M5 to M7
nearly empty (19%, 23%, 2%), with the kit's flat 25% adjustment on every
layer. Fix for the next pass, not yet run: higher global-route adjustments on M2 and M3 than
above, so that the guides use the upper layers, judged by global route
before a detailed route.

route_d20: capped at iteration 0, fourteen threads
--------------------------------------------------

Commit 82f1b10 and on (``ROUTE_END_ITERATION`` 0, ``ROUTE_THREADS`` 14).
Pin access, guides and iteration 0 took 3,416 s; iteration 0 itself
50:22 at fourteen threads against 82:13 at eight. It left the same 50,021
violations as the uncapped run (table above), and no antenna violation by
the kit's rules, which state none. The routed database keeps them; the
routing check reports them.

Repair on the routed wires (flow/route_repair.tcl)
--------------------------------------------------

Extraction with the kit's rules (87,258 nets), read at both corners:

::

   before repair:
   setup WNS slow     -72.2 ps
   setup TNS slow   -2148.5 ps
   hold WNS  fast       1.8 ps
   hold TNS  fast       0.0 ps
   setup round 1: 103 failing endpoints, 369 cells swapped to SLVT
   ...
   setup round 17: 28 failing endpoints, 0 cells swapped to SLVT
   swapped 602 cells to SLVT in 17 rounds
   after repair:
   setup WNS slow     -33.3 ps
   setup TNS slow    -480.0 ps
   hold WNS  fast       1.8 ps

Global route had estimated -15.4 ps; the routed wires read 56.8 ps worse.
The two worst path families:

- ``u_completion_unit.completion_tag[*]_reg`` to ``dropped[*]`` and
  ``checked_accept[*]`` (-72.2 ps before the swaps): the tag register drives
  32 loads through two BUFx2 fanout buffers, whose output slews are 272 and
  240 ps on the routed wires, and the launch clock arrives 35 ps after the
  capture clock (280.4 against 244.9 ps).
- ``g_channel[2]...refresh_issue_reg`` to ``u_window.hit[*]`` (-60.9 ps):
  the launch clock arrives 42 ps after the capture clock (290.6 against
  248.2 ps), and one OA22x2 behind a 32-load fanout buffer takes 173.6 ps
  at 0.5 fF of pin load, the delay of a long routed wire.

The first attempt at this stage also ran the resizer's setup repair after
the swaps, under incremental global route. It crashed:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _087521_/Y
   [WARNING RSZ-0075] makeBufferedNet failed for driver fanout2044/Y
   Signal 11 received
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)
    7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

The stage now repairs setup by the swaps alone and the resizer is kept for
hold, which needed none. Fixes for the next pass, not yet run: the
completion tag's fanout as a tree of strong buffers or duplicated
registers before routing; the two late launch clocks in the skew trim;
and a route with fewer violations (global-route adjustments above), whose
wires detour less.

Sign-off on the routed block
----------------------------

The whole run at commit 9079e0f (``runs/signoff_route_d20.txt``) read the
routed wires with its own extraction: setup -33.7 ps at SS in ``func``
(against -33.3 ps from the repair stage's extraction), hold +2.0 ps at FF,
clock skew 38.3 ps, 37,697 violations by its router check, 770 DRC markers
in the 55 windows drawn, 2,498 shorts in the GDS trace, 2,934 pins over the
slew limit at SS, and a static drop of 3.85% on VDD and 4.11% on VSS at the
register-file macros (an estimate, on the macros' stated power). The slew
misses lie behind fanout buffers on detoured wires, and the shorts and DRC
markers at the router's open violations; both follow the capped route. The
drop peaks over the macros, where the grid reaches the macros' M4 stripes
only through M5 straps: a denser strap pitch over them is the fix for the
next pass, not yet run.

make check-clock on the final database: insertion 308.0 ps at SS and skew
50.6 ps in ``func``; in ``shift`` it failed at first, because OpenSTA gives
the 9,496 sinks behind clock gates no arrival while ``scan_en`` holds the
gates' test enable at 1. From 06f85b5 the check times shift mode with the
case moved from ``scan_en`` to the 14,259 registers' scan enables, so that
the gates stay free; run again on this database, both modes read the same
figures at every corner:

::

   corner   mode    sinks   min ps   max ps  skew ps macro min macro max  slew ps
   fast     func    14275    158.0    210.0     52.0     158.0     181.1     53.3
   fast     shift   14275    158.0    210.0     52.0     158.0     181.1     53.3
   slow     func    14275    257.4    308.0     50.6     257.4     289.8     63.9
   slow     shift   14275    257.4    308.0     50.6     257.4     289.8     63.9
   typical  func    14275    193.0    241.7     48.8     193.0     219.5     53.1
   typical  shift   14275    193.0    241.7     48.8     193.0     219.5     53.1
   clock_check: PASS: insertion at most 350 ps and skew within 80 ps at every corner and mode
