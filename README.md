# Kigoma-MSW

Kigoma-MSW is an age-matrix command switch and scheduler for HBM3E. It takes
64-bit command flits from eight NoC ports, switches them through a speedup-2
crossbar into four pseudo-channel queues (one 128x64 register-file macro
each), schedules each channel from a 20-entry window against bank timing and
per-bank refresh, and returns responses to each port in order through four
64x64 reorder macros. It is one flat ASAP7 block at 900 MHz (1111 ps) with
full scan.

![routed and filled block, run route_rel3_d20](runs/route_rel3.png)

**Status: kigoma is signed off and kigoma_eco is not. No release has been made.**

- **kigoma (the base).** `make signoff-base` gave SIGNOFF PASS with 27
  checks on final_pass12_d20 (`runs/signoff_final_pass12.txt`) and again in
  the release clone rel1 at d739c9d (route_rel1_d20b;
  `runs/signoff_rel1_base.txt`), with setup +4.4 ps at SS and hold +4.0 ps
  at FF. Rebuilt on a new machine from an empty build folder, the base
  repeated every figure and passed again at 44fb15e (route_rel2_d20;
  `runs/signoff_rel2_base.txt`). On a third machine, from the same
  committed inputs at 9d55abc, the stages repeat to the spare gates, but
  the global route and everything after it differ (cause not known). That
  layout (route_rel3_d20) also gives SIGNOFF PASS with 27 checks, with
  setup +6.1 ps at SS, hold +4.7 ps at FF, skew 77.4 ps and insertion
  340.2 ps at SS (`runs/signoff_rel3_base.txt`). Every own check passes on
  those databases. The pass that built it is
  told in `runs/pass12.rst`, the passes before it in `runs/history.rst`,
  `runs/pass10.rst` and `runs/pass11.rst`.
- **Open in the base: the sustained issue rate over many draws.** The
  sign-off bench runs the workload on one draw of the partner delays (seed
  1), which issues 4.000 commands per cycle. `make bench-draws` runs 64
  draws, and 3 of them fall short (least 3.9941, seed 50). A refresh holds
  its port's in-order slots on all four channels for 220 cycles, the port
  never catches up, and the row misses of several ports then fall
  together. Five trial RTL changes did not reach 4.0 on every draw
  (`runs/issue_rate_draws.rst`). The item stands in `signoff/pending` as
  `issue_rate_draws`.
- **Hand-off reports.** The timing reports of the views now time every
  register in shift mode too: the clock gates whose test enable the mode
  holds at 1 get a don't-care test enable in the report session, because
  OpenSTA otherwise stops the clock at every gate (`doc/integration.rst`,
  Shift-mode timing with the kit's Liberty). Each report fails on an
  unclocked register or an unconstrained endpoint. On the rebuilt base
  (route_rel2_d20) all six reports clock 14,275 of 14,275 register and
  macro clock pins with no unconstrained endpoint, and shift mode at SS
  gives +1001.1 ps setup and +20.6 ps hold. On a placed database the shift
  session without the change clocked 4,779 of them.
- **kigoma_eco (refresh postponement).** Its function checks pass on a
  patched copy (`runs/eco_function.rst`). Its latest routed database,
  eco_rel4 (the rel3 clone at 6d87ded, on route_rel3_d20), gives SIGNOFF
  FAIL: 24 checks pass; slack, routing, goals and record are open under
  their rows in `signoff/pending`, and electrical failed only because its
  pending row had nothing left to cover (the row is now removed)
  (`runs/signoff_eco_rel4.txt`, `runs/eco_rel3.rst`).
  - Held: the clock tree. The route keeps every clock net's wires fixed,
    the 3 new registers join `clknet_leaf_75_clk_regs` through a net that
    is merged back after the route, and the wiring check passes (2,600
    clock nets wired as in the base). `make check-clock` gives 340.6 ps of
    insertion and 76.2 ps of skew at SS; the base has 340.2 and 77.4 ps.
    The sign-off command's frozen, electrical items, drc, lvs and ir pass;
    no pin is over its slew or load limit.
  - Missed: setup by 38.3 ps at SS (21 endpoints), on the base's own paths
    from the windows' bank registers to `u_window.hit_reg` in channel 2.
    The patch reads those registers and hangs its load on their outputs,
    which no repair of the stage may change: channel 2's
    `u_window.bank[253]_reg` drives 19.3 fF where the base's drives 10.6,
    and the path to `hit[7]_reg` arrives 71.0 ps later than in the base.
    Also missed: one M4 corner-spacing marker between a signal net and a
    clock net, which the router's count did not show, and 1,085 cells
    added, 160 moved and 3 resized against 400.
  - The stage (6d87ded) times its edits with the kit's wire capacitance
    times 1.25, calibrated on eco_rel3b's routed extraction
    (`scripts/wire_rc_calibration.tcl`); repairs slew on the nets that
    patch cells drive; places the taken spares with the new gates; and
    resizes the base's gates on the paths into the changed endpoints. The
    changed endpoints now read -22.3 ps at worst on the routed wires,
    against -88.3 ps for eco_rel3b, whose repair at the kit's estimates
    had read +21.5 ps. Next: give the patch's loads on tight base nets a
    buffer of their own; a development copy that did so for every base net
    with less than 60 ps at its base loads buffered 1,017 of 1,523 nets,
    too many, so the test has to be narrower (`runs/eco_rel3.rst`).
  - The stage places the new gates before its repair, globally among the
    held base cells and with two free sites a side (`doc/eco.rst`, Placing
    the patch). The region route (`ECO_ROUTE_SCOPE=region`, the default)
    reached 0 violations in 1 h 55 min at 14 threads on eco_rel4.
- **Release.** `make signoff` runs both levels. The base's detailed route
  takes about four hours and the ECO stage about two (eco_rel4: 7,674 s
  to its outputs). The base's route (38 GB) and the ECO's (about 35 GB)
  cannot run side by side on a 47 GB build machine, nor can the ECO's route
  run beside the base's sign-off run (eco_rel3).

## Targets and results

Figures name their run (see `runs/runs.rst`) and commit. final_pass12_d20 is the eleventh pass's final database: its stages to the spare gates come from the tenth pass's clean-clone build at f24c6c4 (same inputs), the global and detailed route were built at 25c4bc5, and `make signoff` ran from the routed repair on at 21216ab; it is judged by its whole `signoff run --record` (`runs/pass12.rst`). Figures through the register-file macros
rest on their typical-only models and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained issue rate | at least 4.0 per cycle | least 3.9941 over 64 draws of the partner delays, 3 of them below 4.0 (open); 4.000 on the sign-off bench's draw (seed 1) | `make bench-draws` at 573887e (RTL of ef3558d); signoff `bench`, final_pass12_d20, 25c4bc5/21216ab |
| idle latency, ingress pin to channel pin | at most 10 cycles | 7 | signoff `bench`, final_pass12_d20, 25c4bc5/21216ab |
| setup at SS, 1111 ps | slack not negative | +4.4 ps in `func` (`g_channel[2]...u_window.bank[13]_reg` to `hit[7]_reg`); `shift` +1001.1 ps | signoff `slack`, final_pass12_d20, 25c4bc5/21216ab |
| hold | slack not negative at every corner | +4.0 ps at FF; +9.8 ps at TT; +18.8 ps at SS | signoff `slack`, final_pass12_d20, 25c4bc5/21216ab |
| slew and load | the kit's limits | every pin within them (worst 0.307 ns at SS against 0.32 ns, 19.0 fF against 23.04 fF); every port buffered | signoff `electrical`, final_pass12_d20, 25c4bc5/21216ab |
| clock insertion | at most 350 ps | 341.4 ps at SS, 261.7 ps at TT, 219.7 ps at FF, equal in `func` and `shift` | `make check-clock`, final_pass12_d20, 25c4bc5/21216ab |
| clock skew | within 80 ps | 79.0 ps at SS, 62.6 ps at TT, 55.5 ps at FF, over 14,275 sinks with the 16 macro clock pins | `make check-clock`, final_pass12_d20, 25c4bc5/21216ab |
| cells | about 50,000 first estimated, ceiling 100,000; 74,431 planned at freeze (completion unit 23,657, windows 19,018, ingress ports 11,001, bank states 7,588; `doc/plan.rst`, Sizes and margins) | 74,431 synthesized; 85,508 on the routed block without taps, fill and decap | signoff `size`; `make check-vt`, final_pass12_d20, 25c4bc5/21216ab |
| starting utilization | 54% | 54.1% planned, 53.2% at the floorplan, 54.1% placed | `make check-floorplan`, final_pass12_d20, 25c4bc5/21216ab |
| SLVT share | at most 32% of cells | 9.7% of 85,508 cells (tap, fill and decap not counted) | `make check-vt`, final_pass12_d20, 25c4bc5/21216ab |
| routing layers | signals M1 to M7 | M2 to M7; 0 violations, 0 shorts, 0 of 85,438 nets open; 873,068 um | signoff `routing`, final_pass12_d20, 25c4bc5/21216ab |
| DRC and LVS | clean | drc: 0 violations on the default draw of 55 windows, and on a second draw (`--seed 2`); lvs: 0 shorts, 0 opens | signoff `drc`, `lvs`, final_pass12_d20, 25c4bc5/21216ab |
| power | no limit | 77.8 mW on the bench's workload at 900 MHz, 48.5 mW of it the macros' stated figures; estimate | signoff `power`, final_pass12_d20, 25c4bc5/21216ab |
| static IR drop | at most 3% per rail | 1.81% on VDD, 2.55% on VSS; estimate | signoff `ir`, final_pass12_d20, 25c4bc5/21216ab |
| port budgets, exceptions, clocks | the specification's | sdc, constrained, exceptions and clocks pass in both modes | signoff, final_pass12_d20, 25c4bc5/21216ab |
| scan | 16 chains, full scan | 16 chains shifted their patterns, 0 failures | `make check-scan`, final_pass12_d20, 25c4bc5/21216ab |
| reset | no control output unknown after reset | 0 of 668 output bits unknown on the final netlist | `make check-reset-x`, final_pass12_d20, 25c4bc5/21216ab |
| function | bench, coverage, mutants | pass; mutants pass on the default draw | signoff `mutants`, final_pass12_d20, 25c4bc5/21216ab |
| ECO | at most 400 cells | 1,085 cells added, 160 moved and 3 resized in place by the ECO stage on route_rel3_d20 (975 new gates, 3 flops, 107 slew-repair buffers; 156 gates on taken spares, which move with the patch), because the base has no ungated entry match to reuse (open) | eco_rel4, `runs/eco_rel3.rst`, 6d87ded |

The refresh-postponement revision (kigoma_eco) is not signed off. Its
latest routed database is eco_rel4 (rel3 clone at 6d87ded, on
route_rel3_d20); the figures below come from that run's sign-off run and
own checks unless the row names another run. Figures through the
register-file macros are estimates.

| target | specification | measured on kigoma_eco | run, commit |
|---|---|---|---|
| function at thresholds 0, 1 and 7 | bench, long-run refresh count, issue rate and idle latency in both settings | 33 of 33 runs pass (11 cases at each threshold); issue rate 4.000 and idle latency 7 on the bench's draw; threshold 0 equal to the base at the pins cycle for cycle | `make eco-bench eco-compare`, `runs/eco_function.rst`, a4be146; again at 573887e |
| issue rate over 64 draws at thresholds 0, 1 and 7 | at least 4.0 per cycle | least 3.9941, 3.9977 and 3.9985; 3, 1 and 4 draws below 4.0 (open) | `make bench-draws`, 573887e |
| mutants on the patched copy | every mutant caught | 30 of 30 | `make eco-function`, `runs/eco_function.rst`, a4be146 |
| ECO size | at most 400 cells added or moved | 1,085 added, 160 moved, 3 resized in place; the sign-off command counts 1,245 (open) | eco_rel4, 6d87ded |
| setup at SS, 1111 ps | slack not negative | -38.3 ps in `func` (`g_channel[2]...u_window.bank[253]_reg` to `u_window.hit[7]_reg`, a base path slowed by the patch's load on the register; 21 endpoints, -630.3 ps in all) (open); changed endpoints -22.3 ps at worst; `shift` +1001.1 ps | signoff `slack`, eco_rel4, 6d87ded |
| hold | slack not negative at every corner | +4.8 ps at FF, +11.7 ps at TT, +21.9 ps at SS | signoff `slack`, eco_rel4, 6d87ded |
| slew and load | the kit's limits | every pin within them | signoff `electrical`, eco_rel4, 6d87ded |
| scheduler loop | one cycle | +73.5, +105.3, +18.9 and +43.5 ps at SS in channels 0 to 3 on the routed wires after the stage's swaps | `build/kigoma_eco/reports/eco.txt`, eco_rel4, 6d87ded |
| clock insertion and skew | at most 350 ps; within 80 ps | 340.6 ps and 76.2 ps at SS, 264.1 and 63.5 ps at TT, 222.1 and 56.6 ps at FF, over 14,278 sinks | `make check-clock`, eco_rel4, 6d87ded |
| frozen clock tree | the base's tree, wires included | 2,600 clock nets wired as in the base, one leaf keeping its wiring with the 3 new registers; signoff `frozen` passes | `scripts/clock_wire_check.py`, signoff `frozen`, eco_rel4, 6d87ded |
| routing layers, DRC and LVS | clean | router 0 violations; sign-off `routing` finds one M4 corner-spacing marker against a clock net (open; eco_rel3b had one on M3); 0 shorts, 0 of 86,385 nets open; drc 0 on the default draw; lvs 0 shorts, 0 opens | signoff `routing`, `drc`, `lvs`, eco_rel4, 6d87ded |
| static IR drop, power | at most 3% per rail | 1.81% on VDD, 2.55% on VSS; 77.9 mW on the bench's workload; estimates | signoff `ir`, `power`, eco_rel4, 6d87ded |
| SLVT share | at most 32% of cells | 9.7% of 86,313 cells | `make check-vt`, eco_rel4, 6d87ded |
| scan, reset | as the base | 16 of 16 chains shifted, 0 failures; 0 of 668 output bits unknown after reset | `make check-scan`, `make check-reset-x`, eco_rel4, 6d87ded |

Open items stand in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit ef3558d ("Take the refresh cycle
off the end of the scheduler loop"), the last change to `rtl/`. The first
full pass (route_d20) and its whole sign-off run in both modes called for no
further RTL change: its misses are in the layout (fanout buffering, clock
arrival at two register groups, the capped route's detours and the grid over
the macros; `runs/route_d20.rst`). From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kigoma` is the top |
| `models/` | simulation models of the two register-file macros |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `model/` | Python reference model and case generator |
| `formal/` | Murphi models of the links and the scheduler (`make model`) |
| `constraints/` | SDC by clock and interface; the mode comes from `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts and their make fragments |
| `scripts/` | the project's own checks and report tools (cell counts, marker map) |
| `eco/` | the refresh-postponement patch and its trial |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, plan, integration notes, review, models, ECO, scheduler loop notes |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs `signoff` (the sign-off command, installed on the build
machines), Yosys with its built-in slang front end, OpenROAD, KLayout with
its Python module (`$PYTHON_EXE`), Verilator 5, Icarus Verilog 13 and the
ASAP7 kit with its flow platform under `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package (`apt-get install rumur`).
The build folder is `build/`; a link to a cache folder is fine.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, flow to global placement, early constraint check, floorplan check, the own checks' self-tests, and `make bench-draws` |
| `make bench-draws` | the sustained workload over 64 draws of the partner delays (`DRAWS`), in the base and in the ECO revision at thresholds 0, 1 and 7; it fails on a short draw unless `signoff/pending` lists `issue_rate_draws`, and on a stale row |
| `make place` | synthesis, floorplan and placement with timing repair |
| `make gds` | on to the clock tree, spare gates, routing, repair on the routed wires, fill and the GDS; the detailed route runs to the end by default (`ROUTE_END_ITERATION=-1`; 3 h 9 min at 14 threads for route_pass12_d20), and `ROUTE_END_ITERATION=0` gives the capped route of route_d20 and route2_d20; the route writes a checkpoint after every router iteration and, started again with unchanged inputs, continues from the newest one; the repair on the routed wires changes Vt only (data cells, registers, clock gates, trim and leaf buffers, drivers), and `ROUTE_REPAIR_REROUTE=1` lets it add and resize cells and route their nets again |
| `make views` | hand-off views of both revisions: abstract LEF, netlist, SPEF, SDC for each mode, Liberty for each corner (`make base-views` for the base alone; the ECO revision's come from `make eco-views`, which runs the ECO stage first) |
| `make view-reports` | setup, hold, slew and load reports for each mode and corner, next to the views, for both revisions (`make base-view-reports` for the base alone) |
| `make signoff` | both levels: `make signoff-base`, then `make signoff-eco`; it fails at the end if either failed |
| `make signoff-base` | rebuilds the base to GDS and its views, runs `signoff run` whole with `--record` (`SIGNOFF_JOBS`, default 11), and beside it the view reports and the own checks on the final layout |
| `make model` | the Murphi models |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make eco-trial` | synthesizes the refresh-postponement patch against the base |
| `make eco-bench eco-compare` | the testbench on the patched RTL at thresholds 0, 1 and 7, and the pins compared with the base cycle for cycle at 0 and 1 |
| `make eco-gate-bench` | the same runs on a netlist (`ECO_NETLIST`, default the patched synthesis) |
| `make eco-function` | `signoff run` of the change's function checks from the patched copy |
| `make eco` | the ECO stage on the routed base (`ECO_BASE`), to `build/kigoma_eco` and its GDS, in three processes (`eco/eco_run.sh`: edits to global route, detailed route started afresh after DRT-1231 up to four attempts, finish); a change that adds or moves more than 400 cells (`ECO_CELL_LIMIT`) is carried to the end and marked over the limit in `reports/eco.txt`, and `make signoff-eco` fails on it |
| `make eco-views eco-view-reports` | the same views and reports from the ECO database, in `build/kigoma_eco/views` |
| `make signoff-eco` | the ECO stage and the ECO revision's views, then the clock wiring check against the base and `check-clock` on the ECO database; only when both pass, `signoff run` on kigoma_eco and beside it the views' timing reports and the own scan, reset and Vt checks; it also fails when the stage's summary marks the change as over the cell limit |
| `make eco-bench-selftest` | four broken postponement terms, each of which the testbench must fail |
| `make check-scan check-reset-x check-vt check-clock` | the project's own scan, reset, Vt and clock checks |
| `make check-selftest` | each own check on a bad input, where it must fail, and on a good one |

The test command is `make ci`.
