# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed top level](runs/l1d_cache_small.png)

The routed top level, 534.6 x 267.3 um: the four banks in a row along the north edge, the band of top logic below them with the two tag copies and the 256x32 near the west ports, and the fill and evict logic in the east column. Labelled pictures of both levels are in runs/l1d_cache.png and runs/l1d_bank.png.

## Status

The first revision is signed off.
`make signoff` rebuilt both levels from a clean checkout at commit 744a57b to GDS (run S1) and gave SIGNOFF PASS at the bank partition and at the top, and every own check passed.
After directed tests were added, it ran again in the same build at commit b83fd4e (run S2), which found every layout stage up to date and repeated the sign-off, the own checks and the hand-off with the same verdicts.
The RTL is frozen at commit 6974bc8 (runs/rtl_freeze.rst): a later RTL change needs a report line, review item or failing test that calls for it.
Figures below come from run S2 (commit b83fd4e) unless another run is named: T1 and P1 were recorded at commit 73900e7, and P5, P6 and C5 at d3ee33f. Runs are recorded in `runs/` (table in `runs/runs.csv`).

Closed:
- RTL of both levels at full size, a self-checking testbench of twelve runs written from the interface specification, a reference model and two protocol models (`make model`). All runs pass.
- Both levels routed with GDS, and signed off by the sign-off command (bank 28 checks, top 30 checks), from a clean checkout by `make signoff`.
- The project's own checks on the final netlists and parasitics: flat timing across the levels in both modes at SS and FF, flat insertion delay and skew, clock-pin slew, SLVT share, hold-cell area, scan shift through every chain, the four-state reset run, and the placement, floorplan and equivalence checks of both levels. Each own check was seen to fail on planted faults: the checks on final netlists in `make check-selftest`, the placement and floorplan checks in CI. The equivalence proof is the equivalence program's own.
- Hand-off views from `make handoff`: merged GDS, the top's LEF and Liberty at SS, TT and FF, both levels' netlists and parasitics, and self-contained constraints for each mode and corner. In rev1 each constraints file, read flat at its own corner, agrees with sign-off within 2 ps, and the comparison was seen to fail on planted faults (`make handoff-selftest-rev1`; see the integration notes, Hand-off views).
- CI (`make test`) runs the lock, design, bench, coverage and mutant checks of both levels, the bank through global placement with its flow, floorplan and equivalence checks, and the early sign-off of both levels.

Open:
- The top's placed slack with ideal clocks misses the -54 ps placement target (it meets setup after routing).
- A stream of fills can delay a store's tag lookup without a proved bound (review item M-2).
- Three mutants of the top and five of the bank survive, for reasons listed in runs/mutants_second.rst. The reset test of the register port's retry path has not been seen to fail on a faulty design.
- The macros have typical timing only, so the slack and power figures that rest on them are estimates.
- DRC is run on sampled 10 um windows, as the sign-off command draws them for ASAP7 (five draws at the bank, two at the top, all passing), and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- The late change (second revision: hold uncertainty 10 ps, maximum transition 75 ps) has not started.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 | S2, bench workload run |
| Store drain rate | stated, not bound | 0.50 a cycle | S2, bench drain run |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load | S2, all bench runs |
| Bank setup and hold WNS, worst mode and corner | 0 ps | +74.2 ps, +12.6 ps | S2 |
| Bank clock latency (mean register arrival at SS) and skew | about 250 ps of 595 ps | 183 ps, 23.3 ps | S2 |
| Bank hold cells | under 10% of cell area | 3.49% | S2 |
| Bank utilization | 52% | 52.9% | S2 |
| Bank IR drop | 1% | 0.55% | S2 |
| Bank coverage, mutants | 90%, 85% and 70% | 100%, 96.7% and 80% | S2 |
| Top setup and hold WNS at sign-off | 0 ps | +36.4 ps, +13.3 ps | S2 |
| Top coverage, mutants | 90%, 85% and 70% | 100%, 96.7% and 90% | S2 |
| Flat setup and hold across the levels | 0 ps | +38.6 ps, +9.3 ps | S2 |
| Flat insertion and skew at SS | 595 ps, 100 ps | 517.7 ps, 34.1 ps (nominal) | S2 |
| Worst clock-pin slew, flat | 75 ps at SS | 62.3 ps at SS, 54.7 ps at FF | S2 |
| SLVT cells, each level | at most 25% | 0% | S2 |
| Top hold cells | under 10% of cell area | 1.91% | S2 |
| Top IR drop | 2% | 0.35% | S2 |
| Top power on the workload | stated | 101.9 mW | S2 |
| Top placed setup WNS, ideal clocks | -54 ps | -126 to -418 ps over the upright-RAM runs | P5, P6 |
| Cells, all levels | planned 96,000, corrected | 55,100 synthesized | T1 |
| Outline, bank | 1.4:1 at 52% | 103.788 x 145.260 um (15,076 um2) | P1 |
| Outline, top | 2:1 | 534.6 x 267.3 um (142,899 um2) | C5 |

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

The test command is `make test`, which CI runs through `.ci/run` (about 10 minutes).
It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the bank through global placement with its flow and floorplan checks and an equivalence proof, and the early sign-off of both levels.

| Command | What it does | Time on 8 threads |
|---|---|---|
| `make signoff` | both levels from RTL to GDS, the sign-off command at each level, the own checks and the hand-off views | about an hour from a clean checkout (S1) |
| `make handoff` | the hand-off views of each revision in `build/handoff` from the signed-off build, and their flat timing at every corner | about 4 minutes a revision |
| `make own-checks` | the own checks on what the last sign-off left in `build/signoff` | about 8 minutes |
| `make check-selftest` | each own check on inputs with planted faults, which must fail | about 5 minutes |
| `make model` | the two protocol models | about 3 minutes |

The sign-off command `signoff` is required and is installed on the machine; the project configures it in `signoff/` and does not reimplement any of its checks.
The synthesis, layout, simulation and equivalence programs, and their versions, are listed in `tools/README.rst`.
