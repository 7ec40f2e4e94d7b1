# Kigoma-MSW

Kigoma-MSW is an age-matrix command switch and scheduler for HBM3E. It takes
64-bit command flits from eight NoC ports, switches them through a speedup-2
crossbar into four pseudo-channel queues (one 128x64 register-file macro
each), schedules each channel from a 20-entry window against bank timing and
per-bank refresh, and returns responses to each port in order through four
64x64 reorder macros. It is one flat ASAP7 block at 900 MHz (1111 ps) with
full scan.

![placed block](runs/place.png)

**Status: not signed off.** The block is placed on its floorplan. Clock tree,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures name their run (see `runs/runs.rst`) and commit. Before the clock
tree, timing uses an ideal clock and placement parasitics. Figures through
the register-file macros rest on their typical-only models and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained issue rate | at least 4.0 per cycle | 4.000 | signoff `bench`, ef3558d |
| idle latency, ingress pin to channel pin | at most 10 cycles | 7 | signoff `bench`, ef3558d |
| setup at SS, 1111 ps | slack not negative | -23.6 ps after placement (open); -26.0 ps in a repeat at 8 threads | place_d20_loop, ef3558d; place_d20_split, 2291137 |
| scheduler loop slack for the ECO term | about 40 ps | +39.2 ps after placement | place_d20_loop, ef3558d |
| hold at FF | slack not negative | -2.7 ps before hold repair (open) | place_d20_loop, ef3558d |
| cells | about 50,000 planned, ceiling 100,000 | 74,717 synthesized, 75,588 placed with 3,338 taps | place_d20_loop, ef3558d |
| starting utilization | 54% | 54.1% planned, 53.5% after placement | place_d20_loop, ef3558d |
| SLVT share | at most 32% of cells | 1.5% | `scripts/vt_share.py` on place_d20_loop |
| routing layers | signals M1 to M7 | global route estimate uses M2 to M7, no overflow | place_d20_loop, ef3558d |
| clock insertion, skew | at most 350 ps, within 80 ps | no tree yet (open) | |
| static IR drop | at most 3% per rail | not run (open) | |
| port budgets, exceptions | the specification's | `signoff --early` passes sdc, constrained, exceptions | CI, 2291137 |
| scan | 16 chains, full scan | 16 chains of 891 to 892 flops; shift simulation passed on a scratch stitch | place_d20_loop; `scripts/scan_shift_sim.py` |
| reset | no control output unknown after reset | 0 of 668 output bits unknown | `scripts/reset_x_sim.py` on the synthesized netlist |
| function | bench, coverage, mutants | pass | CI, 2291137 |
| ECO | at most 400 cells | trial +864 cells whole-netlist, about 317 to 373 for the change logic (open) | `runs/eco_trial.rst` |

Open items stand in `signoff/pending`. The RTL is not frozen: clock tree
synthesis, routing, GDS and the first whole sign-off run come next.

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
| `scripts/` | the project's own checks |
| `eco/` | the refresh-postponement patch and its trial |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, plan, integration notes, review, models, ECO |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs `signoff` (the sign-off command, installed on the build
machines), Yosys with its built-in slang front end, OpenROAD, Verilator 5,
Icarus Verilog and the ASAP7 kit with its flow platform under `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package (`apt-get install rumur`).
The build folder is `build/`; a link to a cache folder is fine.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, flow to global placement, early constraint check, floorplan check |
| `make place` | synthesis, floorplan and placement with timing repair |
| `make model` | the Murphi models |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make eco-trial` | synthesizes the refresh-postponement patch against the base |
| `make check-scan check-reset-x check-vt` | the project's own scan, reset and Vt checks |

The test command is `make ci`.
