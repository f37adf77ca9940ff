# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed bank partition](runs/l1d_bank.png)

The routed bank partition (run B5): four way macros in the north, as two mirrored pairs around their channels, with the line-buffer slice and port registers along the south pin edge.

## Status

The design is **not signed off**, and RTL is not frozen.
Figures below come from commit 188de4c and the runs named, which are recorded in `runs/` (table in `runs/runs.csv`).

Closed:
- RTL of both levels at full size, a self-checking testbench of twelve runs written from the interface specification, and a reference model. All twelve runs pass.
- The bank partition is routed. Its sign-off (run B6) passes every layout, deck, timing and netlist check, and bench and coverage.
- CI (`make test`) passes: function checks with mutants at both levels, the bank through global placement with its flow, floorplan and equivalence checks, and the early sign-off of both levels.

Open (each stands in `signoff/pending` with its figure, or below):
- The top is placed but not routed: its tag and 256x32 macros stood turned and their pins had no access, so its floorplan is being redone with upright macros.
- The top's placed setup at SS misses the -54 ps placement target (P4: -78.2 ps).
- The bank's gate simulation, power and IR checks ran before the bench built against the hardened bank and are rerun at the next sign-off.
- The protocol models are being completed; `make model` runs them.
- The late change (second revision) has not started.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 | bench workload run, commit 188de4c |
| Store drain rate | stated, not bound | 0.50 a cycle | bench drain run |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load | all bench runs |
| Bank setup WNS, func, SS | 0 ps | +74.2 ps | B5/B6 |
| Bank hold WNS, worst mode and corner | 0 ps | +12.6 ps (func, FF) | B5/B6 |
| Bank clock insertion at SS | about 250 ps of the 595 ps | 183 ps | B5 |
| Bank worst clock edge at SS | 75 ps (tree built to it) | 59.7 ps | B5 |
| Bank hold cells | under 10% of cell area | 3.5% | B5 |
| Bank SLVT cells | at most 25% | 0% | B5 |
| Bank utilization | 52% | 52.9% | B5 |
| Bank router and DRC violations | 0 | 0 and 0 | B5 |
| Bank IR drop | 1% | not judged yet (flow estimate 0.42%) | B5 |
| Top placed setup WNS, SS | -54 ps at placement, 0 routed | -78.2 ps | P4 |
| Top flat insertion and skew | 595 ps, 100 ps | 449 ps, 58.6 ps (trial copy) | C1 |
| Top IR drop | 2% | not judged yet | |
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
