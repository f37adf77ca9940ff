# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed bank partition](runs/l1d_bank.png)

The routed bank partition (run B5; the top is in runs/l1d_cache.png): four way macros in the north, as two mirrored pairs around their channels, with the line-buffer slice and port registers along the south pin edge.

## Status

Both levels give SIGNOFF PASS from the sign-off command: the bank partition (run B7, 27 checks) and the top level (run C6, 29 checks), with nothing pending.
The project's own checks (flat timing across the levels, clock tree and slew, SLVT share, hold cells, scan shift and the four-state reset run) pass on those layouts (runs/own_checks_first.rst).
The first revision is not yet handed off: RTL is not frozen, `make signoff` has not been run end to end from a clean checkout, and the late change (second revision) has not started.
Figures below come from the runs named, recorded in `runs/` (table in `runs/runs.csv`), at commit c415096 or earlier.

Closed:
- RTL of both levels at full size, a self-checking testbench of twelve runs written from the interface specification, a reference model and two protocol models (`make model`). All runs pass.
- The bank: routed, and signed off with 100% of lines and branches covered and 96.7% of mutants caught.
- The top: routed with upright tag and 256x32 macros and signed off (run C6), 100% of lines and branches covered.
- CI (`make test`) passes in about 9 minutes: function checks with mutants at both levels, the bank through global placement with its flow, floorplan and equivalence checks, and the early sign-off of both levels.

Open:
- The top's placed slack with ideal clocks misses the -54 ps placement target (it meets setup after routing).
- A stream of fills can delay a store's tag lookup without a proved bound (review item M-2).
- `make signoff` has not been run end to end from a clean checkout; the sign-off runs and own checks above were run stage by stage.
- The top's LEF and Liberty hand-off views are not built by `make handoff` yet.
- The late change (hold uncertainty 10 ps, transition 75 ps) has not started.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 | bench workload run |
| Store drain rate | stated, not bound | 0.50 a cycle | bench drain run |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load | all bench runs |
| Bank setup and hold WNS, worst mode and corner | 0 ps | +74.2 ps, +12.6 ps | B7 |
| Bank clock latency, skew at TT | about 250 ps of 595 ps | 183 ps, 23.3 ps | B7 |
| Bank worst clock edge at SS | 75 ps (tree built to it) | 59.7 ps | B5 |
| Bank hold cells | under 10% of cell area | 3.5% | B5 |
| Bank SLVT cells | at most 25% | 0% | B5 |
| Bank utilization | 52% | 52.9% | B7 |
| Bank IR drop | 1% | 0.55% | B7 |
| Bank coverage, mutants | 90%, 85% and 70% | 100%, 96.7% and 80% | B7 |
| Top setup and hold WNS at sign-off | 0 ps | +36.4 ps, +13.3 ps | C6 |
| Top flat insertion and skew at SS | 595 ps, 100 ps | 517.7 ps, 34.1 ps (nominal) | own check after C6 |
| Flat setup and hold across the levels | 0 ps | +38.6 ps, +9.3 ps | own check after C6 |
| Worst clock-pin edge at SS, flat | 75 ps | 62.3 ps | own check after C6 |
| Top hold cells | under 10% of cell area | 2.2% | C5 |
| Top IR drop | 2% | 0.35% | C6 |
| Top placed setup WNS, ideal clocks | -54 ps | -126 to -418 ps over the upright-RAM runs | P5, P6 |
| Cells, all levels | planned 96,000, corrected | 55,100 synthesized | T1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, reference model, directed cases |
| `model/murphi/` | protocol models, run by `make model` |
| `constraints/` | SDC of both levels, by mode (func, shift) |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks and the CI runner |
| `doc/` | the specification, interface, micro-architecture, floorplan, review and integration notes |
| `runs/` | records of the runs that decided something |

## Use

The test command is `make test`, which CI runs through `.ci/run`.
It runs the sign-off command's lock, design, bench and mutant checks on both levels, the bank through global placement with its flow and floorplan checks and an equivalence proof, and the early sign-off of both levels.

The sign-off command `signoff` is required and is installed on the machine; the project configures it in `signoff/` and does not reimplement any of its checks.
The synthesis, layout, simulation and equivalence programs, and their versions, are listed in `tools/README.rst`.
