# Kigoma-MSW

Kigoma-MSW is an age-matrix command switch and scheduler for HBM3E. It takes
64-bit command flits from eight NoC ports, switches them through a speedup-2
crossbar into four pseudo-channel queues (one 128x64 register-file macro
each), schedules each channel from a 20-entry window against bank timing and
per-bank refresh, and returns responses to each port in order through four
64x64 reorder macros. It is one flat ASAP7 block at 900 MHz (1111 ps) with
full scan.

![routed and filled block, run route_pass10_d20](runs/route_pass10.png)

**Status: not signed off.** The ninth pass (pass10, `runs/pass10.rst`)
is the first to reach a final database on a converged route through the
flow's own stages, in one session. Synthesis to global route took 44
minutes (grt_pass10_d20, 6855429: +25.8 ps setup at SS, +6.5 ps hold at
FF, no overflow), and the detailed route converged with no violation after
the router's iteration 11, in 3 h 27 min at 14 threads (route_pass10_d20:
43,208 violations after iteration 0, 758 after 3). The repair on the routed
database with new cells and a reroute (repair_pass10_d20) did not
converge: its reroute of 173 nets met DRT-1231 four times on cells it had
not moved and stood at 4,844 violations when it was stopped after 110
minutes. The repair now swaps Vt only unless `ROUTE_REPAIR_REROUTE=1`
(45b8ae5): 53 SLVT swaps took setup from -33.5 to -13.4 ps, and fill and
GDS followed in one minute (final_pass10_d20). On that database
`signoff run --record` (36 min 37 s; `runs/signoff_final_pass10.txt`)
passes every item of routing (0 violations), drc (0 on the default draw of
55 windows, and 0 on a second draw with `--seed 2`), lvs and ir (1.81% on
VDD, 2.55% on VSS, estimates), and 22 further checks pass; the verdict was
SIGNOFF FAIL because the pending rows of those four checks and of record
had nothing left under them; they have been removed since, and no whole
run has been made after that. Open: setup at SS (-13.4 ps, 12 endpoints,
from the window's `bank` to `hit` registers, whose launch clock passes a
clock gate and arrived 46 ps after the capture clock on the worst such path
before the swaps), 24 pins over the slew limit and one
over its capacitance limit, and the own clock check's skew (83.3 ps at SS
against 80). These have to be met with margin before the detailed route,
since a repair on the routed database that adds cells does not fit a
session. The passes before this one are told in `runs/history.rst`. Open
items stand in `signoff/pending`.

The refresh-postponement revision (kigoma_eco) passes its function checks
from a patched copy (`runs/eco_function.rst`: bench at thresholds 0, 1 and
7, issue rate 4.000, idle latency 7, mutants 30 of 30). The ECO stage runs
on route_d20's final database but adds 1,051 cells against the limit of
400, because the base netlist has no ungated entry match to reuse
(`runs/eco_stage_dev.rst`).

## Targets and results

Figures name their run (see `runs/runs.rst`) and commit. final_pass10_d20 is the ninth pass's final database, built by make at 45b8ae5 with the repair on the routed database swapping Vt only, and judged by a whole `signoff run --record` (`runs/pass10.rst`). Figures through the register-file macros
rest on their typical-only models and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained issue rate | at least 4.0 per cycle | 4.000 | signoff `bench`, ef3558d |
| idle latency, ingress pin to channel pin | at most 10 cycles | 7 | signoff `bench`, ef3558d |
| setup at SS, 1111 ps | slack not negative | -13.4 ps in `func`, 12 of 29,670 endpoints, 0.099 ns in all (open); `shift` passes | signoff `slack`, recorded whole run on final_pass10_d20, 45b8ae5 |
| hold at FF | slack not negative | +2.6 ps | signoff `slack`, same run |
| clock insertion | at most 350 ps | 346.9 ps at SS, 267.2 ps at TT, 223.3 ps at FF, equal in `func` and `shift` | `make check-clock` on final_pass10_d20, 45b8ae5 |
| clock skew | within 80 ps | 83.3 ps at SS (open), 67.1 ps at TT, 58.2 ps at FF, over 14,275 sinks with the 16 macro clock pins | `make check-clock` on final_pass10_d20, 45b8ae5 |
| cells | about 50,000 first estimated, ceiling 100,000; 74,431 planned at freeze (completion unit 23,657, windows 19,018, ingress ports 11,001, bank states 7,588; `doc/plan.rst`, Sizes and margins) | 74,431 synthesized; 85,631 on the routed block without taps, fill and decap | signoff `size`; `make check-vt` on final_pass10_d20, 45b8ae5 |
| starting utilization | 54% | 54.1% planned, 53.2% at the floorplan, 54.1% placed | `make check-floorplan`, 45b8ae5 |
| SLVT share | at most 32% of cells | 8.8% of 85,631 cells (tap, fill and decap not counted) | `make check-vt` on final_pass10_d20, 45b8ae5 |
| routing layers | signals M1 to M7 | M2 to M7; 0 violations, 0 shorts, 0 of 85,561 nets open; 873,765 um | signoff `routing`, recorded whole run on final_pass10_d20, 45b8ae5 |
| DRC and LVS | clean | drc: 0 violations on the default draw of 55 windows, and on a second draw (`--seed 2`); lvs: 0 shorts, 0 opens | signoff `drc`, `lvs` on final_pass10_d20, 45b8ae5 |
| power | no limit | 77.8 mW on the bench's workload at 900 MHz, 48.5 mW of it the macros' stated figures; estimate | signoff `power` on final_pass10_d20, 45b8ae5 |
| static IR drop | at most 3% per rail | 1.81% on VDD, 2.55% on VSS; estimate | signoff `ir` on final_pass10_d20, 45b8ae5 |
| port budgets, exceptions, clocks | the specification's | sdc, constrained, exceptions and clocks pass in both modes | signoff recorded whole run on final_pass10_d20, 45b8ae5 |
| scan | 16 chains, full scan | 16 chains shifted their patterns, 0 failures | `make check-scan` on final_pass10_d20, 45b8ae5 |
| reset | no control output unknown after reset | 0 of 668 output bits unknown on the final netlist | `make check-reset-x` on final_pass10_d20, 45b8ae5 |
| function | bench, coverage, mutants | pass; mutants 30 of 30 and 20 of 20 on the default draw | signoff `mutants` in the same run |
| ECO | at most 400 cells | 1,051 cells added by the ECO stage on route_d20's final database, 83 of them on spares, because the base has no ungated entry match to reuse (open) | `runs/eco_stage_dev.rst`, 07d266f |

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
| `make ci` | the test command: function checks, flow to global placement, early constraint check, floorplan check |
| `make place` | synthesis, floorplan and placement with timing repair |
| `make gds` | on to the clock tree, spare gates, routing, repair on the routed wires, fill and the GDS; the detailed route runs to the end by default (`ROUTE_END_ITERATION=-1`; 3 h 27 min at 14 threads for route_pass10_d20), and `ROUTE_END_ITERATION=0` gives the capped route of route_d20 and route2_d20; the route writes a checkpoint after every router iteration and, started again with unchanged inputs, continues from the newest one; the repair on the routed wires swaps Vt only, and `ROUTE_REPAIR_REROUTE=1` lets it add and resize cells and route their nets again |
| `make views` | hand-off views: abstract LEF, netlist, SPEF, SDC for each mode, Liberty for each corner |
| `make view-reports` | setup, hold, slew and load reports for each mode and corner, next to the views |
| `make signoff` | rebuilds to GDS and the views, runs `signoff run` whole with `--record` (`SIGNOFF_JOBS`, default 11), and beside it the view reports and the own checks on the final layout |
| `make model` | the Murphi models |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make eco-trial` | synthesizes the refresh-postponement patch against the base |
| `make eco-bench eco-compare` | the testbench on the patched RTL at thresholds 0, 1 and 7, and the pins compared with the base cycle for cycle at 0 and 1 |
| `make eco-gate-bench` | the same runs on a netlist (`ECO_NETLIST`, default the patched synthesis) |
| `make eco-function` | `signoff run` of the change's function checks from the patched copy |
| `make eco` | the ECO stage on the routed base (`ECO_BASE`), to `build/kigoma_eco` and its GDS; it stops when the change adds or moves more than 400 cells |
| `make eco-bench-selftest` | four broken postponement terms, each of which the testbench must fail |
| `make check-scan check-reset-x check-vt check-clock` | the project's own scan, reset, Vt and clock checks |
| `make check-selftest` | each own check on a bad input, where it must fail, and on a good one |

The test command is `make ci`.
