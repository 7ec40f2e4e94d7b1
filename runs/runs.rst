Runs
====

Every run below used ``NUM_THREADS`` 8 unless noted, the SS corner for setup
and the FF corner for hold, and placement parasitics up to cts_d20,
global-route parasitics for grt_d20 and wires extracted with the kit's rules
for route_d20. The clock is ideal up to placement and propagated from
cts_d20 on. Overflow is the global placer's routing overflow estimate; DRC is
the detailed router's violation count. The
place_d20_loop and place_d20_split runs also ran global routing as a
congestion estimate. place_d20_split is the same RTL as place_d20_loop, run
with 8 threads through the split global-placement stage. Its WNS is 2.4 ps
worse and its TNS nine times worse, so timing repair does not repeat across
thread counts, and the README quotes place_d20_loop with that caveat. Area is
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - depth
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - final_pass12_d20
     - 25c4bc5 to the route, 21216ab after it
     - 20
     - make final and make signoff in the pass12 clone: route_repair (19 Vt swaps, port nets renamed), final, gds, views; whole signoff run --record (about 40 min): SIGNOFF PASS, 27 checks pass; every own check passes, clock skew 79.0 ps at SS (runs/pass12.rst)
     - +4.4 (sign-off)
     - 0
     - +4.0 (sign-off)
     - global route 0
     - 0
     - 12,610
   * - eco13_d6
     - 4c99308 with a loop report after the repair (the stage's own from the next commit)
     - 20
     - development run on final_pass12_d20 stopped after the setup repair: +11.8 ps on the changed endpoints; scheduler loop at SS, placement estimate, +100.5, +108.4, +70.1 and +87.4 ps in channels 0 to 3, against +131.3, +166.0, +151.8 and +85.1 ps on the base with the same estimate (scripts/loop_slack.tcl, LOOP_SPEF=placement; doc/scheduler_loop.rst)
     - +11.8 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco_pass12_9
     - 1541645's ECO scripts (stage by make at 0f99160, route by hand)
     - 20
     - ECO stage on final_pass12_d20 to the global route (make eco, ECO_DETAILED_ROUTE 0: same edits, 1,015 cells added, none moved), then eco/eco_route.tcl by hand in the whole-block scope to the end of iteration 0 (14 threads, 29 min, peak 32.7 GB): 83,307 nets lost their wires, no DRT-1231, 56,147 violations counted after iteration 0 against 43,338 for the base, 43,601 in the end report, 11,645 of them in the six squares of 20 um that hold most added cells (doc/eco.rst, Routing the whole block again)
     - +11.8 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - 56,147 after iteration 0 (ended there)
     -
   * - eco_rel3
     - b044c95 to 68368a3 (ECO scripts); base route_rel3_d20
     - 20
     - make signoff-eco ECO_ROUTE_SCOPE=region (14 threads) on route_rel3_d20's final database: 74 changed endpoints from 3 new registers; 1,131 gates (156 on spares, 975 new, 3 flops), 265 dead cells removed, 47 patch cells to SLVT, 6 taken spares resized, 46 buffers, no hold buffer; changed endpoints +12.2 ps setup and +34.0 ps hold at placement parasitics; scheduler loop at SS, placement parasitics, +100.8, +108.4, +88.1 and +91.1 ps in channels 0 to 3; 1,024 cells added, none moved (over 400); the 3 new registers join clknet_leaf_75_clk_regs through eco_clock_join_0; global route at 507 s; the region route kept 2,601 clock nets' wires as FIXED, and the region of 3,961 um2 (14.7% of the die) within 5 um of 1,180 patch cells took the wires off 14,744 nets and left them on 65,948; the route was killed by the kernel's out-of-memory handler 5 min into iteration 0 at 24.7 GB, with the base's sign-off run beside it; eco/eco_route.tcl started again by hand on the same eco_grt.odb, alone on the machine (runs/eco_rel3.rst)
     - +12.2 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - see runs/eco_rel3.rst
     -
   * - eco_rel4
     - 6d87ded; base route_rel3_d20
     - 20
     - make signoff-eco NUM_THREADS=8 ROUTE_THREADS=14 SIGNOFF_JOBS=11 in the rel3 clone: wire estimates with capacitance x1.25; taken spares placed with the new gates; slew repair of patch-driven nets (26 slew and 1 capacitance miss to none, 107 buffers); setup repair 12 cells to another Vt; base-path sizing 67 cells free, 7 resized, 4 to another Vt; changed endpoints +20.9 ps setup and +25.8 ps hold after placement (calibrated estimates); 1,085 added, 160 moved, 3 resized in place (over 400); region of 4,854 um2, 19,004 nets routed again; detailed route to 0 violations in 6,923 s (34,517 and 5,256 after iterations 0 and 1); clock wiring check PASS; check-clock PASS, insertion 340.6 ps and skew 76.2 ps at SS; routed setup -42.3 ps before and -38.3 ps after 28 Vt swaps, no slew or capacitance miss; changed endpoints -22.3 ps worst; scan 16 of 16, 0 of 668 outputs unknown after reset, SLVT 9.7% of 86,313; sign-off SIGNOFF FAIL with 24 checks passed, electrical failed on its now-empty pending row, open slack (base paths from the windows' bank registers to hit_reg, whose outputs carry the patch's load), routing (one M4 corner-spacing marker against a clock net), goals (eco_cells 1,245) and record (runs/eco_rel3.rst, runs/signoff_eco_rel4.txt)
     - -38.3 (sign-off)
     - -630.3
     - +4.8 (sign-off)
     - 0
     - 0 (router); 1 corner-spacing marker (sign-off)
     - 12,726
   * - eco_rel3b
     - 35455bc; base route_rel3_d20
     - 20
     - make signoff-eco ECO_ROUTE_SCOPE=region NUM_THREADS=8 ROUTE_THREADS=14 SIGNOFF_JOBS=11 in the rel3 clone: the new gates placed globally and legalized with 2 free sites a side before the repair; 129 patch cells to SLVT, 20 resized (19 taken spares), 27 buffers; changed endpoints +21.5 ps setup and +31.1 ps hold after placement (placement parasitics); 1,005 cells added and 2 moved (over 400); touched nets' global route 71,578 um; region of 4,579 um2, 16,599 nets routed again; detailed route to 0 violations in 6,261 s (27,441, 3,810 and 1,029 after iterations 0, 1 and 3); clock wiring check PASS (2,600 nets as in the base, 1 leaf with the 3 new registers); check-clock PASS, insertion 340.4 ps and skew 77.2 ps at SS; routed setup -88.3 ps before and -47.9 ps after 69 Vt swaps, 214 slew misses on 13 patch-driven nets; scan 16 of 16 chains, 0 of 668 outputs unknown after reset, SLVT 9.8% of 86,233; sign-off SIGNOFF FAIL with 24 checks passed, failed slack, electrical, routing (one M3 corner-spacing marker), goals (eco_cells 1,007) and record (runs/eco_rel3.rst, runs/signoff_eco_rel3b.txt)
     - -47.9 (sign-off)
     - -810.9
     - +5.1 (sign-off)
     - 0
     - 0 (router); 1 corner-spacing marker (sign-off)
     - 12,715
   * - route_rel3_d20
     - 9d55abc
     - 20
     - rel3 from grt_rel3_d20 by make signoff-base (ROUTE_THREADS 14): detailed route 42,808, 10,263, 8,855, 540, 110, 93, 18, 17, 17, 1, 1 and no violations after iterations 0 to 11, in 13,303 s (3 h 42 min); routed repair -10.3 to +6.1 ps setup, hold +1.5 to +1.9 ps, 7 clock cells swapped, late-sink spread 86.4 to 77.4 ps; final, gds, views and six timing reports (14,275 of 14,275 clock pins clocked); whole signoff run --record (restarted after the final stage with SIGNOFF_JOBS 5): SIGNOFF PASS, 27 checks, setup +6.1 ps at SS, hold +4.7 ps at FF, 872,802 um; every own check passes, skew 77.4 ps and insertion 340.2 ps at SS, 16 of 16 chains, 0 of 668 outputs unknown after reset, SLVT 9.7% of 85,493 cells (runs/signoff_rel3_base.txt)
     - +6.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - global route 0
     - 0
     - 12,609
   * - grt_rel3_d20
     - 9d55abc
     - 20
     - third release clone (rel3) on another new machine, from an empty build folder by make signoff-base (NUM_THREADS 8, ROUTE_THREADS 14), through the global route in 1 h 2 min: place -19.7 ps setup and -5.1 ps hold, cts +0.2 and +8.0, spares +0.2 and +6.2, as in grt_rel2_d20; the global route then differs from grt_rel2_d20, from the same committed inputs and with tools that report the same versions (whether the spare-gate database was bit for bit the same is not known): 319 s, no overflow, 1,051,247 um (against 1,051,932), 500 slew and 2 capacitance violations repaired (against 503 and 2), 236 hold buffers, 2,094 SLVT margin swaps in 17 rounds (against 1,920 in 14), +55.6 ps setup and +9.8 ps hold (against +56.2 and +6.5); the cause of the difference is not known
     - +55.6
     - 0
     - +9.8
     - 0
     - not routed
     -
   * - eco_rel2
     - 9d55abc
     - 20
     - make signoff-eco in the rel2 clone on route_rel2_d20's final database (ECO_ROUTE_SCOPE all, 14 threads), stopped in its route's iteration 3 when the build machine was replaced, so its logs and databases are lost; figures as read from the stage log during the run: 74 changed endpoints from 3 new registers; 1,015 cells added (975 new gates, 3 flops, 37 buffers; 156 gates on spares), none moved; 51 patch cells to SLVT, 6 taken spares resized, no hold buffer; the 3 new registers join clknet_leaf_75_clk_regs through eco_clock_join_0; global route at 539 s; the route kept the wires of 2,601 clock nets as FIXED and took them off 80,707 signal nets; 55,994, 12,505 and 9,459 violations after iterations 0, 1 and 2, which took 2,040, 3,083 and 3,096 s; peak about 36 GB
     - +11.8 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - 9,459 after iteration 2 (stopped in iteration 3)
     -
   * - route_rel2_d20
     - cf8eb9b (layout inputs as 25c4bc5), 44fb15e from the route
     - 20
     - rel2 from grt_rel2_d20 by make signoff-base (ROUTE_THREADS 14): detailed route with route_pass12_d20's counts (43,338, 10,279, 8,647, 732, 246, 155, 95, 26 after iterations 0 to 7, then 3, 2 and none) in 11,631 s (3 h 14 min); routed repair as route_pass12_d20 (-11.3 ps before the swaps, +4.4 ps setup and +4.0 ps hold after, clock spread 79.0 ps at SS); final, gds, views and their six timing reports (14,275 of 14,275 clock pins clocked in every mode and corner); whole signoff run --record: SIGNOFF PASS, 27 checks, runs/signoff.csv unchanged; every own check passes, skew 79.0 ps and insertion 341.4 ps at SS; make signoff-base 4 h 24 min, peak 37.7 GB (runs/signoff_rel2_base.txt; runs/pass12.rst, Rebuild on a new machine)
     - +4.4 (sign-off)
     - 0
     - +4.0 (sign-off)
     - global route 0
     - 0
     -
   * - grt_rel2_d20
     - cf8eb9b (layout inputs as 25c4bc5)
     - 20
     - second release clone (rel2) on a new machine, built from an empty build folder by make global_route (8 threads) in 1 h 2 min, peak 4.8 GB: place -19.7 ps setup and -5.1 ps hold, cts +0.2 and +8.0, spares +0.2 and +6.2, global route 302 s with no overflow and 1,051,932 um, then the repair and 1,920 SLVT margin swaps; the same figures as grt_pass12_d20
     - +56.2 (global route)
     - 0
     - +6.5 (global route)
     - 0
     - not routed
     -
   * - route_rel1_d20b
     - 75dba63 to the global route, 31fb8fc from the route (d739c9d from its middle, ECO inputs only)
     - 20
     - release clone, route checkpoints deleted, make gds base-views (ROUTE_THREADS 14): detailed route from the global route, the counts of route_pass12_d20 (43,338, 10,279, 8,647, 732, 246, 155, 95, 26 after iterations 0 to 7, none at the end) in 3 h 51 min, peak 38.1 GB; routed repair as route_pass12_d20 (-11.3 ps before the swaps, +4.4 ps setup and +4.0 ps hold after); final, gds, views; make signoff-base at d739c9d: SIGNOFF PASS, 27 checks, every own check passes, skew 79.0 ps at SS (runs/signoff_rel1_base.txt; runs/pass12.rst, The release run from the global route again)
     - +4.4 (sign-off)
     - 0
     - +4.0 (sign-off)
     - global route 0
     - 0
     -
   * - route_rel1_d20
     - 75dba63
     - 20
     - release run's clean clone, every stage by make from synthesis (NUM_THREADS 8, ROUTE_THREADS 14); detailed route started 01:50 UTC, 43,338, 10,279, 8,647, 732, 246, 155, 95 and 26 violations after iterations 0 to 7 (the counts of route_pass12_d20), checkpoint after each; died with the session in iteration 8; continued at 4d91376 from the iteration-7 checkpoint: the incremental iterations 0 and 1 left 1,625 violations each (37 min each), iteration 2 stopped with DRT-1231 on u_command_crossbar.queue_write_command[232]_reg/SI, the in-process retry's iteration 0 left 3,250; stopped by hand, no database (runs/pass12.rst, Release run)
     -
     -
     -
     - global route 0
     - 3,250 after the retry's iteration 0 (stopped)
     -
   * - eco_pass12_8
     - 13bce4c
     - 20
     - ECO stage in three processes on final_pass12_d20 (make signoff-eco, ECO_STAGE_THREADS 14, guides kept): same edits and repair as eco_pass12_6 (1,015 cells added, none moved); global route 104,950 um, no overflow; stepped detailed route, one attempt, no DRT-1231: 26,900, 11,168, 7,825, 7,371 and 7,018 violations after iterations 0, 1, 3, 4 and 5 (41, 40, 33, 25 and 23 min, peak 39.4 GB); stopped by hand in iteration 6, no database; its 1,015 added cells fill 16 of 77 squares of 20 um, up to 221 in one (doc/eco.rst) (runs/pass12.rst)
     - +11.8 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - 7,018 after iteration 5 (stopped)
     -
   * - eco_pass12_6
     - c48ebd3
     - 20
     - ECO stage on final_pass12_d20 (make eco, 14 threads) with the buffering repair (6 resized, 37 buffers, 1,015 cells added, 156 spares) and the guides of wired nets cleared; detailed route iterations 0 and 1 left 30,168 and 11,145 violations (about 22 and 25 min, peak 42.7 GB), and in iteration 2, after 69 min, the router stopped with DRT-1231 on g_channel[2]...u_bank_state.row_open[14]_reg/D, whose net had kept its wires and, its guide cleared, could not be retried; no database
     - +11.8 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - 11,145 after iteration 1 (stopped by DRT-1231)
     -
   * - eco13_d4
     - c48ebd3 with the next commit's access-point listing
     - 20
     - development run stopped after the pin access step: 0 pins without an access point, so DRT-1231 comes from the router's own access during its iterations, and the listing was not kept
     - +11.8 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco13_d3
     - 57409eb with buffering allowed (uncommitted)
     - 20
     - as eco13_d2, with repair_timing also buffering the patch's nets: 23 buffers and 5 spares to SLVT, 1,001 cells added; stopped by hand in the global route
     - +0.4 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco_pass12_5
     - 57409eb
     - 20
     - ECO stage on final_pass12_d20 (14 threads) with the resizing repair (-17.2 ps); stopped by hand at 10% of the detailed route's iteration 0 to take the buffering repair; no database
     - -17.2 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - stopped in iteration 0
     -
   * - eco13_d2
     - 57409eb (uncommitted comment change)
     - 20
     - ECO stage development run on final_pass12_d20 (4 threads, ECO_DETAILED_ROUTE 0), stopped by hand in its global route: repair_timing resizes the patch's new cells and taken spares, every other cell held (8 cells up, 34 to SLVT, 18 of the 34 resized cells taken spares); 978 cells added, 3 resized spares moved by the legalization
     - -17.2 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco13_d1
     - 75dba63 (uncommitted)
     - 20
     - as eco13_d2 with only the new cells resizable (2 up, 50 to SLVT), stopped by hand after the repair; 3 endpoints still over, since the x1 gates that drive up to 20 loads are taken spares
     - -69.5 (changed endpoints, placement)
     -
     -
     - not reached
     - not routed
     -
   * - eco_pass12_4
     - 75dba63
     - 20
     - ECO stage on final_pass12_d20 (make eco, 8 threads), the first with guides cleared on the 83,307 nets that kept their wires: the detailed router read 91,724 guides (910,923 before) and track-assigned only the 2,818 touched nets; iteration 0 took 40 min 54 s at 33.1 GB (peak 35.7 GB) and left 29,238 violations on M2 to M7 (shorts, end-of-line keep-out and spacing against wires kept as they were); stopped by hand after iteration 0, to restart with the resizing repair at 14 threads; no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - 29,238 after iteration 0 (stopped)
     -
   * - eco_pass12_3
     - 1c8d854
     - 20
     - ECO stage on final_pass12_d20 as a trial (make eco, ECO_CELL_LIMIT=2000, 6 threads, base copied to build/eco_base): 14 one-pin touched nets taken out, global route with no overflow, then the detailed route stopped by hand in its iteration 0 after 24 min (30% done, 7,480 violations, 33.4 GB); no database (runs/pass12.rst)
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - 7,480 at 30% of iteration 0 (stopped)
     -
   * - eco_pass12_2
     - 21216ab
     - 20
     - ECO stage trial as eco_pass12_3: stopped with ODB-0370 when it disconnected a dont_touch spare tie's output, no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco_pass12_1
     - 39e9b17
     - 20
     - ECO stage trial as eco_pass12_3 on final_pass12_first's database: global route of 2,818 touched nets, then the detailed route stopped at once with DRT-0222 on 14 spare tie outputs left on one-pin nets, no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - not routed
     -
   * - final_pass12_first
     - 25c4bc5 to the route, 39e9b17 after it
     - 20
     - route_repair (setup -1.0 to +4.4 ps with the capture bound at 80 ps), final, gds, views; whole signoff run --record: SIGNOFF FAIL, 26 checks pass, structure fails on the two buffered scan inputs (the buffer's output net carries the port's name); every own check passes (runs/pass12.rst)
     - +4.4 (sign-off)
     - 0
     - +4.0 (sign-off)
     - global route 0
     - 0
     -
   * - repair_pass12_first
     - 25c4bc5 to the route, e1a6b1a after it
     - 20
     - routed repair with the 78 ps spread bound on every step: the capture leaf buffer (+4.4 ps) taken back at 79.0 ps, block left at -1.0 ps; make signoff stopped in its views
     - -1.0 (flow's extraction)
     - -1.0
     - +4.0
     - global route 0
     - 0
     -
   * - route_pass12_d20
     - 25c4bc5
     - 20
     - detailed route to the end, 14 threads, 3 h 9 min, 37.8 GB: 43,338 violations after iteration 0, 732 after 3, 0 after 13; 873,068 um, 1,212,006 vias; extracted: setup -11.3 ps, hold +1.9 ps (runs/pass12.rst)
     - -11.3 (flow's extraction)
     - -23.5
     - +1.9
     - global route 0
     - 0
     -
   * - grt_pass12_d20
     - 25c4bc5
     - 20
     - stages to the spare gates from pass11's clean-clone build (same inputs); global route by make (22 min): scan_in[7] and scan_in[8] buffered, 1,920 SLVT margin swaps in 14 rounds; 1,051,932 um, no overflow (runs/pass12.rst)
     - +56.2
     - 0
     - +6.5
     - 0
     - not routed
     -
   * - eco_grt5
     - 99c98b1 (development copy)
     - 20
     - ECO stage development copy on final_pass11_d20 (ECO_CELL_LIMIT=2000, ECO_DETAILED_ROUTE=0, 4 threads), the edits of eco_pass11 (978 cells added); touched nets lose their wires, then pin_access and a plain global_route on the whole block with the stage's layers: 2,818 nets routed in 1 min 41 s, 103,480 um, ECO database written, own check pass (runs/eco_stage_dev.rst)
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - 0
     - not routed
     -
   * - eco_grt4
     - 25c4bc5 (development copy)
     - 20
     - ECO stage development copy on final_pass11_d20 (ECO_CELL_LIMIT=2000, ECO_DETAILED_ROUTE=0, 4 threads), the edits of eco_pass11 (978 cells added); incremental route with the stage's layers, -allow_congestion -congestion_iterations 3; stopped after 28 min in FastRoute's maze route, no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco_grt3
     - 25c4bc5 (development copy)
     - 20
     - ECO stage development copy on final_pass11_d20 (ECO_CELL_LIMIT=2000, ECO_DETAILED_ROUTE=0, 4 threads), the edits of eco_pass11 (978 cells added); incremental route with the stage's layers and -allow_congestion; stopped after 15 min in FastRoute's maze route, no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco_grt2
     - 25c4bc5 (development copy)
     - 20
     - ECO stage development copy on final_pass11_d20 (ECO_CELL_LIMIT=2000, ECO_DETAILED_ROUTE=0, 4 threads), the edits of eco_pass11 (978 cells added); incremental route with the stage's layers set before -start_incremental; stopped after 5 min in FastRoute's maze route, no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - eco_grt1
     - 25c4bc5 (development copy)
     - 20
     - ECO stage development copy on final_pass11_d20 (ECO_CELL_LIMIT=2000, ECO_DETAILED_ROUTE=0, 4 threads), the edits of eco_pass11 (978 cells added); incremental route as eco_pass11; stopped after 8 min in FastRoute's maze route, no database
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - grt_gp2_d20
     - 0360801 (branch gp2, not merged)
     - 20
     - global route of cts_gp2_d20's spare-gate database: converged after 2 extra passes on 1,008,959 um, no overflow; the incremental route after setup repair (-83.3 ps to +11.0 ps) stopped on GRT-0116, one gcell over by one track among root clock nets, also with 50 passes for the incremental routes (c47e62a and 0360801; runs/pass9.rst)
     - not reached
     - not reached
     - not reached
     - 1 after repair
     - not routed
     - no database written
   * - cts_gp2_d20
     - c47e62a (branch gp2, not merged)
     - 20
     - place_gp2_d20's database; 4,639 hold buffers
     - +2.3
     - 0.0
     - +7.3
     - not recorded
     - not routed
     - not recorded
   * - place_gp2_d20
     - c47e62a (branch gp2, not merged)
     - 20
     - as place_cap_d20 with a second global placement after the regrouping and the cap, and the cap again (911 buffers moved); legalized wire 609,748 um against 634,909 um (runs/pass9.rst)
     - -14.8
     - -429
     - -5.3
     - not recorded
     - not routed
     - not recorded
   * - eco_pass11
     - 89ee3b8
     - 20
     - ECO stage on final_pass11_d20 as a trial (ECO_CELL_LIMIT=2000, ECO_DETAILED_ROUTE=0, 4 threads): 1,131 gates, 156 on spares, 978 cells added against 400; changed endpoints at placement parasitics -102.5 ps setup; crashed with signal 11 in the incremental global route, no database (runs/eco_stage_dev.rst)
     - -102.5 (changed endpoints, placement)
     -
     - +34.0
     - not reached
     - not routed
     -
   * - final_pass11_d20
     - f24c6c4 to the route, 89ee3b8 after it
     - 20
     - make signoff in a clean clone: route_repair (21 Vt swaps, 2 min 31 s), final, gds, views; whole signoff run --record (35 min 15 s): SIGNOFF FAIL, 26 checks pass, electrical fails only on port_buffers (scan_in[7] bare); slack, slew, capacitance, routing, drc, lvs and ir pass every item; every own check passes, clock skew 77.9 ps at SS (runs/pass11.rst)
     - +3.9 (sign-off)
     - 0
     - +4.7 (sign-off)
     - global route 0
     - 0
     - 12,607
   * - route_pass11_d20
     - f24c6c4
     - 20
     - detailed route to the end, 14 threads, 2 h 53 min, 37.9 GB: 43,229 violations after iteration 0, 533 after 3, 0 after 11; 873,722 um, 1,210,759 vias, no antenna violation; extracted: setup -3.4 ps, hold +1.6 ps at FF, -4.2 ps at SS (runs/pass11.rst)
     - -3.4 (flow's extraction)
     - -15.9
     - +1.6
     - global route 0
     - 0
     -
   * - grt_pass11_d20
     - f24c6c4
     - 20
     - clean clone, synthesis to global route by make (53 min): slew margin 25%, load margin 10%, 1,942 SLVT margin swaps in 16 rounds under 65 ps; 1,051,919 um, no overflow (runs/pass11.rst)
     - +57.2
     - 0
     - +9.6
     - 0
     - not routed
     -
   * - repair_swaps_trial
     - 1aa3c2a
     - 20
     - trial of the routed repair with clock, register and driver swaps on route_pass10_d20's database (stage command in a worktree, not by make, 6 threads, 4 min 19 s): 93 cells change Vt, no wire moves; final stage on it; signoff --only timing: slack passes every item, electrical leaves one capacitance pin (_101074_/Y, 24.4 fF against 23.0 fF at SS), slew passes (runs/pass10.rst)
     - +3.1 (flow's extraction)
     - 0
     - +2.6
     - global route 0
     - 0
     - 12,651
   * - final_pass10_d20
     - 45b8ae5 (branch swaps_only)
     - 20
     - route_pass10_d20's database through route_repair with Vt swaps only (53 SLVT swaps, 2 min 39 s), final (48 s) and gds (12 s) by make; whole signoff run --record (36 min 37 s): 22 checks pass, routing, drc (two draws), lvs and ir pass every item; slack and electrical open; make check-clock fails on 83.3 ps skew at SS; scan, reset, Vt (8.8%), floorplan and selftest pass (runs/pass10.rst)
     - -13.4 (sign-off)
     - -99
     - +2.6
     - global route 0
     - 0
     - 12,651
   * - final_pass10_scratch
     - 6855429
     - 20
     - route_pass10_d20's routed database through flow/final.tcl and the GDS merge in a scratch folder, without the routed repair; whole signoff run through a copy of the configuration (35 min, -j 12): routing, drc (two draws), lvs, ir (1.81% / 2.55%) and 18 more checks pass; slack and electrical open; own clock check fails on 83.3 ps skew at SS (runs/pass10.rst)
     - -33.5 (sign-off)
     - -495
     - +2.6
     - global route 0
     - 0
     - 12,651
   * - repair_pass10_d20
     - 6855429
     - 20
     - repair on route_pass10_d20's routed database: 53 SLVT swaps to -13.4 ps, 48 slew buffers, 29 resized cells, 173 nets rerouted with unchanged cells locked; DRT-1231 four times on unmoved cells, 6,279 violations after iteration 0, 4,844 after 1; stopped after 110 min in the fourth start (runs/pass10.rst)
     - -13.4 (flow extraction, after swaps)
     - not recorded
     - +2.6
     - global route 0
     - 4,844 (stopped)
     - not recorded
   * - route_pass10_d20
     - 6855429
     - 20
     - detailed route of grt_pass10_d20 to the end (14 threads): 43,208 violations after iteration 0, 758 after 3, 71 after 5 and 0 after 11; stage 3 h 27 min, peak 37.2 GB; 873,765 um, 1,212,436 vias; no antenna violation; sign-off's slack check on the iteration-4 checkpoint -33.4 ps setup (23 endpoints) and +2.5 ps hold, 24 slew pins (runs/pass10.rst)
     - -33.4 (iteration-4 checkpoint, sign-off's extraction)
     - -494
     - +2.5
     - global route 0
     - 0
     - not recorded
   * - grt_pass10_d20
     - 6855429
     - 20
     - global route of the ninth pass's spare-gate database (cts as cts_cap_d20: +0.2/+8.0 ps, 4,214 hold buffers), with the 16 scan_out port buffers put back before it: route 267 s, no overflow, 1,051,341 um; 468 slew buffers; 264 hold buffers; repair 652 s; then 1,199 SLVT margin swaps, whose loop timed stale parasitics (runs/pass10.rst); stage 1,058 s
     - +25.8
     - 0.0
     - +6.5
     - global route 0
     - routing (route_pass10_d20)
     - not recorded
   * - route_cap_d20
     - 60581fb (branch buffer_cap, 1e80372)
     - 20
     - detailed route of grt_cap_d20 to the end (14 threads), with a checkpoint after each iteration: 42,420 violations after iteration 0 (21 min), 10,441 after 1, 9,022 after 2, 905 after 3, 76 after 10, 4 after 12 and 0 after 14; stage 4 h 18 min, peak 38.6 GB; 873,354 um; no antenna violation; sign-off's slack check on the iteration-8 checkpoint -51.6 ps setup and +2.2 ps hold before the routed repair (runs/pass9.rst)
     - +23.1 (placement parasitics)
     - 0.0
     - +7.8
     - global route 0
     - 0
     - not recorded
   * - grt_cap_d20
     - 60581fb (branch buffer_cap, 1e80372)
     - 20
     - global route of cts_cap_d20's spare-gate database: route 255 s, no overflow, 1,039,425 um; slew repair 276 violations; setup repair, again on the routed new nets; 221 hold buffers; repair 770 s, stage 1,118 s (runs/pass9.rst)
     - +12.9
     - 0.0
     - +8.0
     - global route 0
     - routing (route_cap_d20)
     - 12,743 (58.1%, 88,904 cells with taps)
   * - grt_pass9_d20
     - 6ccec17
     - 20
     - global route of cts_pass9_d20's spare-gate database (the seventh pass rebuilt): route 271 s, no overflow, 1,040,618 um; slew repair 264 violations; repair 768 s, stage 1,142 s (runs/pass9.rst)
     - +10.7
     - 0.0
     - +8.6
     - global route 0
     - not routed
     - 12,745 (58.1%, 89,038 cells with taps)
   * - cts_cap_d20
     - 60581fb (branch buffer_cap, 1e80372)
     - 20
     - place_cap_d20's database; trim 434 buffers, 4,215 hold buffers; stage 835 s
     - +0.2
     - 0.0
     - +8.0
     - not recorded
     - not routed
     - 12,572 (57.5%, 87,683 cells with taps)
   * - cts_pass9_d20
     - 6ccec17
     - 20
     - place_pass9_d20's database; trim 433 buffers, 4,417 hold buffers; stage 682 s
     - +1.0
     - 0.0
     - +8.3
     - not recorded
     - not routed
     - 12,586 (57.5%, 87,897 cells with taps)
   * - place_cap_d20
     - 60581fb (branch buffer_cap, 1e80372)
     - 20
     - as place_pass9_d20, with abc's buffers capped at 17 per 6 x 4 um tile after the regrouping (840 moved; densest tile 21 after legalization against 58); timing repair from -281.0 ps, 478 s
     - -19.7
     - -457
     - -5.1
     - not recorded
     - not routed
     - 11,710 (54.1%)
   * - place_pass9_d20
     - 6ccec17
     - 20
     - the seventh pass (place_regroup_d20) rebuilt from synthesis on a new machine; legalized wire 632,906 um; timing repair from -274.0 ps, 427 s; it did not repeat place_regroup_d20 exactly (-2.7 ps there)
     - -2.2
     - -42
     - -5.1
     - not recorded
     - not routed
     - 11,710 (54.1%)
   * - route_d20
     - 82f1b10 (route), 9079e0f (repair, fill, GDS)
     - 20
     - detailed route capped at iteration 0 (14 threads), 602 SLVT swaps, fill, GDS
     - -33.3 (-72.2 before the swaps)
     - -480 (-2,149 before)
     - +1.8
     - global route 0
     - 50,021
     - 22,641 with fill and taps (cells, fill and macros cover 97.0% of the core)
   * - place_d16
     - f58e154
     - 16
     - placement, timing repair
     - -21.8
     - -446
     - -14.0
     - 6.94 (137 tiles, 0.18%)
     - not routed
     - not recorded
   * - place_d20
     - bb55e35
     - 20
     - placement, timing repair
     - -25.9
     - -2,370
     - -4.2
     - not recorded
     - not recorded
     - 11,582 (53.2% utilization)
   * - place_d20_loop
     - ef3558d
     - 20
     - placement, timing repair, global route estimate
     - -23.6
     - -1,187
     - -2.7
     - 5.30 (149 tiles); global route 0
     - not routed
     - 11,555 (53.5% utilization)
   * - place_d20_split
     - 2291137
     - 20
     - placement, timing repair, global route estimate
     - -26.0
     - -10,866
     - -2.7
     - global route 0
     - not routed
     - 11,554 (53.5% utilization)
   * - cts_d20
     - fa1dbaa
     - 20
     - clock tree, skew trim, setup and hold repair, spare gates
     - -0.6
     - -0.7
     - +1.9
     - not run
     - not routed
     - 12,837 (58.5% utilization, 89,044 cells with taps)
   * - grt_d20
     - 340b365
     - 20
     - global route, repair on global-route parasitics (setup capped at 400 iterations), hold repair
     - -15.4
     - -40.0
     - +8.2
     - global route 0
     - not routed
     - 13,075 (59.4% utilization, 90,762 cells with taps)
   * - grt2_d20
     - 2b8b3af
     - 20
     - global route of cts_d20's spare-gate database with adjustments 0.6 on M2, 0.45 on M3, 0.25 on M4, 0.15 above; slew repair with 15% margin, setup (capped) and hold repair
     - -21.8
     - -55.1
     - +8.7
     - global route 0
     - not routed
     - 13,264 (60.2% utilization, 91,626 cells with taps)
   * - place_grid_d20
     - 3b36fe4
     - 20
     - floorplan with the M7 straps of ``runs/ir_trial.rst``, placement, timing repair, global route estimate (8 threads, in a separate build folder)
     - -21.1
     - -758
     - -2.9
     - global route 0
     - not routed
     - 11,541 (53.4% utilization)
   * - route_regroup_d20
     - 893883c
     - 20
     - detailed route of grt_regroup_d20 to the end (14 threads), with a checkpoint after each iteration; still running when this was written: iteration 0 46 min (44,342), 1 59 min (11,132), 2 50 min (9,801), 3 52 min (1,197), three quarters of the last markers in one band over a pile of abc buffers (runs/pass8.rst)
     - not extracted
     - not extracted
     - not extracted
     - global route 0
     - 1,197 after iteration 3
     - not recorded
   * - grt_regroup_d20
     - 893883c
     - 20
     - global route of cts_regroup_d20's spare-gate database (adjustments 0.5, 0.35, 0.2, 0.1): converged after 3 extra passes in 467 s (spread_d20: 28 passes, 2,458 s), M2 68.1% and M3 54.0% of their reduced capacity; slew repair 256 violations, 427 buffers; setup repair to +4.5 ps, again on the routed new nets to +10.3 ps; hold repair 176 buffers; three incremental routes with no overflow; repair 1,101 s, stage 1,735 s
     - +10.3
     - 0.0
     - +9.5
     - global route 0
     - routing (route_regroup_d20)
     - 12,744 (58.1%, 89,035 cells with taps); 1,040,067 um of wire before repair (spread_d20: 1,185,870)
   * - grt_single_d20
     - 2a11fde (branch grt_single, not merged)
     - 20
     - as grt_regroup_d20 on the same database, but slew, setup and hold repair inside one incremental route; setup repair reached +10.4 ps on estimates for its new nets and read -3.1 ps once they were routed; 206 hold buffers; repair 1,106 s
     - -3.1
     - -5.6
     - +2.8
     - global route 0
     - not routed
     - not recorded
   * - cts_regroup_d20
     - 893883c
     - 20
     - place_regroup_d20's database; clock tree (48 s), trim (433 buffers), scan chains reordered by clock leaf (2,843 links between leaves against 11,078), setup repair with pessimism removal off (176 s), hold repair with 10 ps margin (2,205 endpoints, 4,416 buffers, 346 s); stage 955 s
     - +1.0
     - 0.0
     - +8.3
     - not recorded
     - not routed
     - 12,586 (57.5%, 87,896 cells with taps)
   * - place_regroup_d20
     - 893883c
     - 20
     - as place_spread_d20, with abc's buffer-tree sinks regrouped by location among nets of one depth after global placement (1,016 trees, 28,622 sinks, runs/buffer_trees.rst) and an incremental placement; repair_design 71 s, timing repair 573 s from 3,764 failing endpoints at -274.0 ps
     - -2.7
     - -46.0
     - -5.1 (ideal clock)
     - global route estimate 0
     - not routed
     - 11,710 (54.1%, 80,139 cells with taps); placement-estimate wire 941,722 um against 1,004,788 um
   * - place_regroup_all_d20
     - 7a13a80
     - 20
     - as place_regroup_d20, but sinks regrouped over every net of their tree (1,431 trees, 42,078 sinks); timing repair 1,282 s from 4,577 failing endpoints at -535.8 ps; stopped in the clock tree when the depth rule replaced it
     - -26.3
     - -3,220
     - not timed
     - not recorded
     - not routed
     - legalized wire 626,003 um after global placement against 674,315 um
   * - grt_packed_d20
     - a867c27 (branch packed)
     - 20
     - global route of cts_packed_d20's spare-gate database (adjustments 0.6, 0.45, 0.25, 0.15); still removing overflow in extra pass 29 of 50 after 79 minutes, stopped
     - not reached
     - not reached
     - not reached
     - not converged
     - not routed
     - not recorded
   * - grt_spread_d20
     - 377012e
     - 20
     - global route of cts_spread_d20's spare-gate database with adjustments 0.5, 0.35, 0.2 and 0.1 (0.6 and 0.45 stopped by hand before converging); converged after 28 passes in 2,458 s; slew repair found 884 violations and inserted 1,556 buffers; the incremental route after it had run more than 45 minutes when this was written
     - not reached
     - not reached
     - not reached
     - global route 0
     - not routed
     - 1,185,870 um of wire
   * - cts_packed_d20
     - a867c27 (branch packed)
     - 20
     - place_packed_d20's database; clock tree, trim (204 buffers), scan chains reordered by clock leaf, setup repair with pessimism removal off (293 s), hold repair with 10 ps margin (229 s), spare gates; stage 987 s
     - +3.2
     - 0.0
     - +6.7
     - not recorded
     - not routed
     - 12,569 (57.5% utilization, 87,858 cells with taps, 4,647 hold buffers)
   * - place_packed_d20
     - a867c27 (branch packed)
     - 20
     - as place_spread_d20 at density 0.62; repair_design 104 s, timing repair 306 s from 3,600 failing endpoints; 728 s from global placement
     - -22.7
     - -1,846
     - -4.9 (ideal clock)
     - global route estimate 0
     - not routed
     - 11,711 (54.1%, 80,155 cells with taps); placement-estimate wire 976,871 um
   * - cts_spread_d20
     - 16db99c
     - 20
     - place_spread_d20's database; clock tree, trim, scan chains reordered by clock leaf (2,841 links between leaves against 11,080), setup repair with pessimism removal off (363 s), hold repair with 10 ps margin (545 s), spare gates; stage 1,424 s
     - +0.8
     - 0.0
     - +7.6
     - not recorded
     - not routed
     - 12,583 (57.5% utilization, 87,831 cells with taps, 4,323 hold buffers)
   * - place_spread_d20
     - 16db99c
     - 20
     - synthesis to placement with abc's buffers kept, no padding, routability-driven global placement at density 0.57; repair_design 72 s, timing repair 350 s from 3,738 failing endpoints; 956 s for the stage chain
     - -16.4
     - -108.8
     - -5.1 (ideal clock)
     - global route estimate 0
     - not routed
     - 11,712 (54.1%, 80,150 cells with taps); placement-estimate wire 1,004,788 um
   * - route_hold10_d20
     - f8e00e0
     - 20
     - detailed route of grt_hold10_d20 at 10 threads, stopped after the router's first iteration (71 minutes) to judge the padded placement
     - not extracted
     - not extracted
     - not extracted
     - none
     - 53,528 after iteration 0 (route2_d20: 34,947)
     - 1,024,950 um of routed wire
   * - grt_order2_d20
     - 2038c07
     - 20
     - global route of cts_order_d20's spare-gate database with -resistance_aware alone and 50 congestion passes; stopped by hand in its 35th pass without converging
     - not reached
     - not reached
     - not reached
     - not converged after 35 passes
     - not routed
     - stopped
   * - grt_order_d20
     - 56d663a
     - 20
     - global route of cts_order_d20's spare-gate database with -critical_nets_percentage 10 and -resistance_aware; stopped with GRT-0116 after 30 congestion passes (2 overflows, 1 on M6), 1,223,782 um of wire, M6 at 46% of its reduced capacity
     - not reached
     - not reached
     - not reached
     - 2 after 30 passes
     - not routed
     - failed, stage error
   * - cts_order_d20
     - 6194031
     - 20
     - pad_d20's placement; clock tree and trim as cts_pad_d20, then each scan chain reordered by clock leaf, setup repair with pessimism removal off, hold repair with 10 ps margin, spare gates; the stage took 25 minutes against 125 (setup repair 329 s against 4,963 s, hold repair 807 s against 1,899 s)
     - +0.9
     - 0.0
     - +5.3
     - not recorded
     - not routed
     - 12,593 (57.5% utilization, 88,106 cells with taps, 4,618 hold buffers)
   * - grt_hold10_d20
     - f8e00e0
     - 20
     - global route of cts_pad_d20's spare-gate database as grt_pad_d20, with a hold margin of 10 ps; setup repair reached -62.8 ps at its cap, and the incremental route of the repair's new nets then read -350.8 ps (a rebuffer net of 81 um took 404 ps of wire); hold repair found 930 endpoints and inserted 6 buffers, held back by the failing setup paths
     - -350.8
     - -92,034
     - -2.6
     - global route 0
     - routed as route_hold10_d20
     - 1,180,765 um of wire before repair; repair took 3,956 s
   * - grt_pad_d20
     - f20df2f
     - 20
     - global route of cts_pad_d20's spare-gate database with adjustments 0.5, 0.35, 0.2 and 0.1 (0.6, 0.45, 0.25 and 0.15 at 1408940 were stopped in overflow iterations); slew, setup (cap 400 iterations, pessimism removal off) and hold repair
     - -62.8 at the setup repair's end (-259.8 before)
     - not recorded
     - repair running when recorded (-37.1 at its start)
     - global route 0
     - not routed
     - 1,180,765 um of wire
   * - cts_pad_d20
     - 8988d9e
     - 20
     - clock tree, trim held to launch slack, setup and hold repair, spare gates
     - -3.0
     - -3.0
     - +5.8
     - not recorded
     - not routed
     - 12,950 (58.9% utilization, 93,024 cells with taps, 9,524 hold buffers)
   * - place_pad_d20
     - 8988d9e
     - 20
     - synthesis, floorplan with the fixed outline, placement with abc's buffers kept, one site of padding each side at density 0.68, timing repair, global route estimate; 19 minutes from synthesis to the placed database
     - -11.1
     - -343
     - -4.4
     - global route 0 (no adjustments)
     - not routed
     - 11,712 (54.1% utilization, 80,156 cells with taps)
   * - gap_keep
     - 3b36fe4 (scratch script)
     - 20
     - place_grid_d20's floorplan placed with abc's buffers kept, repair_design only (4 threads)
     - -262.7
     - -236,386
     - not timed
     - not recorded
     - not routed
     - 80,086 cells with taps
   * - gap_gain
     - 3b36fe4 (scratch script)
     - 20
     - as gap_keep, but buffers removed and rebuilt by gain buffering before placement (4 threads)
     - -353.8
     - -780,234
     - not timed
     - not recorded
     - not routed
     - 81,720 cells with taps
   * - pad_p0, pad_p1
     - 3b36fe4 (scratch script)
     - 20
     - as gap_keep with density 0.57 (p0), or one site of padding each side and density 0.68 (p1); their global routes were stopped in overflow iterations on the ideal clock net (2 threads)
     - -249.3 (p0), -267.3 (p1)
     - not recorded
     - not timed
     - not recorded
     - not routed
     - densest 20 x 13 um tile 57% (p0), 60% (p1)
   * - global_d20
     - 2291137
     - 20
     - global placement, legalized
     - not timed
     - not timed
     - not timed
     - 5.30 (149 tiles, 0.18%)
     - not routed
     - 51.0% utilization

Records:

- ``window_depth.rst``: the window depth from trial synthesis and throughput.
- ``eco_clock_tree.rst``: the clock-preserving ECO route and the join nets
  on a small example and on this block's clock-tree database.
- ``issue_rate_draws.rst``: the sustained workload over 256 draws of the
  partner delays, what limits the short draws and the trial changes.
- ``placement.rst``: the placed timing, the scheduler loop and the change it
  led to.
- ``eco_trial.rst``: the refresh-postponement trial synthesis.
- ``place_d20_loop.txt``: report excerpts of the place_d20_loop run.
- ``place.png``: the placed block of the place_d20_loop run.
- ``clock_tree.rst``: the clock tree trials, the gate enable paths and the
  skew trim.
- ``cts_d20.txt``: report excerpts of the cts_d20 run, with its repair and
  spare gates.
- ``cts.png``: the block after the clock tree (cts_d20).
- ``grt_d20.txt``: report excerpts of the grt_d20 run.
- ``route_d20.rst``: the stopped uncapped route, the capped route and the
  repair on its routed wires, with the crash that shaped the repair stage.
- ``signoff_route_d20.txt``: the verdicts, failing items and main figures of
  the whole sign-off run on route_d20.
- ``worst_paths_route_d20.txt``: the worst setup and hold paths of that run
  in each mode and corner.
- ``route.png``: the routed and filled block of route_d20, drawn by the fill
  stage (``flow/final.tcl``, save_image) and scaled down with ImageMagick
  ``convert -resize 1400x1400 -colors 128``.
- ``ir_trial.rst``: the static-drop trials on route_d20's final database
  that set the grid from 3b36fe4.
- ``route2_d20.rst``: the second routing pass from cts_d20's spare-gate
  database: global route adjustments, the stopped route to the end, the
  capped route and its repair.
- ``signoff_trial.rst``: sign-off trials on the spare-gate database and the
  fixes they led to.
- ``mutants.rst``: the surviving mutants and the tests that now catch them.
- ``synthesis_gap.rst``: where the gap between synthesis and placement
  came from, and the placement spread trials that set the padding.
- ``buffer_trees.rst``: abc's buffer trees net by net, and the regrouping of
  their sinks by location.
- ``pass8.rst``: the seventh pass (regroup_d20), stage by stage.
- ``pass10.rst``: the ninth pass (pass10), stage by stage.
- ``pass11.rst``: the tenth pass (pass11), a clean-checkout ``make signoff``,
  stage by stage.
- ``signoff_final_pass11.txt``: the whole sign-off run of that pass.
- ``route_pass11.png``: its routed and filled block, drawn by the fill stage
  and scaled down as ``route.png``.
- ``pass12.rst``: the eleventh pass (pass12), whose ``make signoff`` gives
  SIGNOFF PASS, stage by stage, with the ECO stage's trials on its base.
- ``signoff_final_pass12.txt``: the whole sign-off run of that pass.
- ``route_pass12.png``: its routed and filled block, drawn by the fill stage
  and scaled down as ``route.png``.
- ``route_rel3.png``: the routed and filled block of route_rel3_d20 (the
  base rebuilt at 9d55abc), drawn by the fill stage and scaled down as
  ``route.png``.
- ``signoff_eco_rel4.txt``: the whole sign-off run of eco_rel4 (the ECO
  stage at 6d87ded on route_rel3_d20).
- ``wire_rc_calibration_eco_rel3b.txt``: the ECO stage's wire-estimate
  scales against eco_rel3b's routed extraction, written by
  ``scripts/wire_rc_calibration.tcl``.
