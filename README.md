# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed top level](runs/l1d_cache_small.png)

The routed top level, 534.6 x 267.3 um: the four banks in a row along the north edge, the band of top logic below them with the two tag copies and the 256x32 near the west ports, and the fill and evict logic in the east column. Labelled pictures of both levels (first revision, run S3) are in runs/l1d_cache.png and runs/l1d_bank.png, and of the third revision, with each spare group marked by a green square at its tie cell (run S4), in runs/l1d_cache_rev3.png and runs/l1d_bank_rev3.png.

## Status

Release 1.1 covers three revisions.
The first revision serves the core's first stepping, with the targets of the statement of work (hold uncertainty 5 ps, maximum transition 100 ps).
The second revision serves the second stepping and is an ECO on the first revision's routed databases, with a hold uncertainty of 10 ps and a maximum transition of 75 ps on data and clock paths (specification, Second revision).
The third revision serves the stepping after the second, under the second's constraints. It is a functional ECO on the second revision's routed databases that makes register address 12 a read-only `REVISION` register (3 here, 0 in the first two revisions) and adds spare groups to both levels, so that a later respin of it can be made in metal alone (specification, Third revision). The first and second revisions are built by the same RTL, constraints and scripts as in release 1.0.

**Release 1.1 is signed off.** One clean-checkout run of `make signoff SIGNOFF_ARGS=--release` (S4, commit b2fb402, continued in the same build at 6be5ad6 after a missing make dependency) built the three revisions of both levels, and the sign-off command gave SIGNOFF PASS with the release bars at all six levels: bank 28 checks, top 30, bank second revision 30, top second revision 32, bank third revision 30, and top third revision 32 after its power figure was recorded and its sign-off ran again in the same build. The first two runs had no locked-limits folder beside the clone, so lock was not applicable there; it passed for both in the same clone afterwards. The first and second revisions gave release 1.0's figures exactly. The project's own checks of the three revisions passed and the hand-off views of each were written. Nothing stands in `signoff/pending`.

Figures below come from run S4 (runs/release_second.rst) unless another run is named; the first release is recorded in runs/release_first.rst (S3) and the third revision's first ECO in runs/rev3_first.rst (T1). Runs are tabled in `runs/runs.csv`.

Closed:
- RTL of both levels at full size, frozen at 6974bc8 with one later change for review item M-2 (a63d5df, runs/rtl_freeze.rst), a self-checking testbench of twelve runs written from the interface specification, a reference model and two protocol models (`make model`). A store's wait for its tag lookup is bounded (35 cycles alone, 81 behind three older stores) and its response comes within 61 cycles (interface specification, Stores): the pipeline model proves the lookup bound and the bench asserts the response bound. The bench's L2 can offer a fill of a line while its eviction is taken and can hold evictions, so review item M-1 is tested on the RTL.
- The `REVISION` register stands as a patch in `eco/rev3/` that make applies to a copy of the sources. The bench reads address 12 after each reset, around writes, in mid-traffic and across a reset of either clock during the access, and expects 0 in the first two revisions and 3 in the third. A planted fault that reads bit 1 as 0 is caught by the bench in the third revision's sign-off.
- All three revisions of both levels routed with GDS and signed off by the sign-off command, with the release bars, from one run of `make signoff`.
- The project's own checks of each revision on the final netlists and parasitics: flat timing across the levels in both modes at SS and FF, flat insertion delay and skew, clock-pin slew, SLVT share, hold-cell area (with the ECOs' cells in the later revisions), moved instances (later revisions), scan shift through every chain, the four-state reset run, the placement, floorplan and equivalence checks of both levels, and in the third revision the reach, contents, drive and area of the spare groups. Each own check was seen to fail on planted faults (`make check-selftest`, `make check-selftest-eco`, `make check-selftest-rev3`, and in CI for the placement and floorplan checks).
- Hand-off views of each revision from `make handoff`: merged GDS, the top's LEF and Liberty at SS, TT and FF, both levels' netlists and parasitics, and self-contained constraints for each mode and corner, each read flat at its own corner and compared with sign-off (integration notes, Hand-off views).
- The placement stage's timing report predicts routed setup within 50 ps: it adds the slack after a trial setup repair, which the flow runs only after the tree (runs/placement_correlation.rst).
- CI (`make test`) runs the lock, design, bench, coverage and mutant checks of both levels, the bank through global placement with its flow, floorplan and equivalence checks, the early sign-off of both levels, and for the third revision the synthesis of the patched top, its lock, design and bench checks and its early sign-off.

Open:
- The macros have typical timing only, so the slack and power figures that rest on them are estimates.
- DRC is run on sampled 10 um windows, as the sign-off command draws them for ASAP7, and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- Three mutants of the top and five of the bank survive, for the reasons in runs/mutants_second.rst: top 9 (`rtl/l1d_clock_gate.sv` line 8), 102 and 107 (`rtl/l1d_reg_port.sv` lines 47 and 74), and bank 18, 91, 94, 97 and 104 (`rtl/l1d_bank.sv` lines 115, 83, 91, 311 and 176). Top mutants 102 and 107 are not observable at the ports; a nearby planted fault of the register port's retry is caught by the reset test (runs/bench_fill_modes.rst). The patched RTL of the third revision leaves the same survivors.
- The first revision's flat hold is +1.4 ps at FF and its top's hold at sign-off +7.1 ps: both pass with little margin.
- Rerouted nets in the crowded west part of the band came out up to four times their Manhattan length in the ECO, so the second revision's top needed three ECO rounds (runs/eco_top_rounds.rst).
- The spare groups' AOI22 and OAI22 exist only at drive 1 and reach 15.5 um of wire within 75 ps at SS, so they serve only loads beside their group. The spare-group check reads the cells' places and masters, not their connections. The ECO ties every spare input to its group's tie cells and leaves every output open by construction; no check of the project's own confirms it, and the sign-off command's structure check, which fails on an undriven net, passed.

The columns of figures are the three revisions. Where the late change tightens a limit, the later revisions' limit follows a semicolon. The third revision's own-check figures come from S4's own checks, and the first two revisions' figures are those of release 1.0, which S4 gave again.

| Target | Limit | First revision | Second revision | Third revision | Run |
|---|---|---|---|---|---|
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 | 2.00 | 2.00 | S4, bench workload run |
| Store drain rate | stated, not bound | 0.50 a cycle | 0.50 a cycle | 0.50 a cycle | S4, bench drain run |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load | the same | the same | S4, all bench runs |
| Store response after acceptance or the previous response | at most 61 cycles | longest 31 in the bench | the same RTL | the same, with the patch | bench runs at a63d5df |
| `REVISION` (register 12) | 0, 0, 3 | 0 | 0 | 3 | S4, bench regs and resets runs |
| Bank setup and hold WNS, worst mode and corner | 0 ps (hold uncertainty 5 ps; 10 ps) | +74.2 ps, +12.6 ps | +54.0 ps, +9.7 ps | +54.9 ps, +9.7 ps | S4 |
| Top setup and hold WNS at sign-off | 0 ps (5 ps; 10 ps) | +22.9 ps, +7.1 ps | +18.9 ps, +14.2 ps | +18.8 ps, +14.0 ps | S4 |
| Flat setup and hold across the levels | 0 ps (5 ps; 10 ps) | +13.4 ps, +1.4 ps | +10.0 ps, +8.8 ps | +9.0 ps, +8.3 ps | S4 own checks |
| Flat insertion and skew at SS | 595 ps, 100 ps | 494.1 ps, 54.7 ps (nominal) | 494.1 ps, 54.5 ps (nominal) | 494.4 ps, 54.5 ps (nominal) | S4 own checks |
| Worst clock-pin slew, flat | 75 ps at SS; 75 ps at SS and FF | 72.2 ps at SS, 55.3 ps at FF | 72.2 ps at SS, 55.2 ps at FF | 72.2 ps at SS, 55.2 ps at FF | S4 own checks |
| Worst pin slew at sign-off, every mode and corner | 100 ps; 75 ps | bank 75.1 ps, top 85.2 ps | bank 70.3 ps, top 72.2 ps | bank 70.3 ps, top 72.2 ps | S4 |
| Hold cells (later revisions: with the ECOs' cells, spares included) | under 10% of cell area | bank 3.49%, top 1.88% | bank 5.41%, top 2.29% | bank 6.66%, top 4.10% | S4 own checks |
| Instances moved by the ECO | at most 3% a level | - | bank 0%, top 0.01% | bank 0, top 0 | S4 own checks |
| Spare cells | under 2% of cell area, a group within 25 um of every register and port buffer | none | none | bank 18 groups, 1.32%, top 55 groups, 1.60%; worst reach 20.1 um | S4 own checks |
| Spare gates' transition with 25 um of wire and one D pin at SS | 75 ps | - | - | at most 58.5 ps (NAND2x2); AOI22 and OAI22 reach 15.5 um | S4 own checks |
| SLVT cells, each level | at most 25% | 0% | 0% | 0% | S4 own checks |
| Bank utilization | 52% | 52.9% | 53.2% | 53.4% | S4 |
| IR drop, bank and top | 1% and 2% | 0.55%, 0.35% | 0.55%, 0.35% | 0.55%, 0.35% | S4 |
| Coverage, lines and branches, both levels | 90% | 100%, 100% | 100%, 100% | 100%, 100% | S4 |
| Mutants caught, bank and top | 85% of 30, 70% of 20 in control | bank 96.7% and 80%, top 96.7% and 90% | the same | the same | S4 |
| Top power on the workload | stated | 102.1 mW | 102.1 mW | 102.1 mW | S4 |
| Placed setup WNS after the trial repair, against routed | within about 50 ps | top +45.3 ps (a layout of the same commit at 4 threads) against +22.9 ps, bank +79.5 ps against +74.2 ps (S1) | - | - | runs/placement_correlation.rst |
| Cell area, bank and top | stated | 2,298.6 um2, 5,895.6 um2 | 2,345.6 um2, 5,910.2 um2 | 2,377.1 um2, 6,021.3 um2 | S4 |
| Outline, bank | 1.4:1 at 52%, at most 15,080 um2 | 103.788 x 145.260 um (15,076 um2) | unchanged | unchanged | S4 |
| Outline, top | 2:1, at most 142,900 um2 | 534.6 x 267.3 um (142,899 um2) | unchanged | unchanged | S4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, reference model, directed cases |
| `model/murphi/` | protocol models, run by `make model` |
| `constraints/` | SDC of both levels, by mode (func, shift) |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |
| `eco/` | the second revision's ECO rounds, and the third revision's patches, cone extraction and ECO stage (`eco/rev3/`, `eco/rev3.tcl`) |
| `signoff/` | sign-off configurations of the three revisions, locked limits and the list of open items |
| `scripts/` | the project's own checks and the CI runner |
| `doc/` | the specification, interface, micro-architecture, floorplan, review and integration notes |
| `runs/` | records of the runs that decided something |

## Use

The test command is `make test`, which CI runs through `.ci/run` (about 11 minutes).
It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the bank through global placement with its flow and floorplan checks and an equivalence proof, the early sign-off of both levels, and for the third revision the synthesis of the patched top, its lock, design and bench checks and its early sign-off.

| Command | What it does | Time on 8 threads |
|---|---|---|
| `make signoff` | both levels of the three revisions from RTL to GDS, the sign-off command at each, the own checks of each revision and the hand-off views | about three and a half hours from a clean checkout (S4) |
| `make release` | the sign-off command with the release bars at every level of the three revisions | about 2.5 hours |
| `make own-checks-eco`, `make own-checks-rev3` | the second or third revision's own checks | about 5 minutes each |
| `make rev3-src`, `make synth-rev3` | the patched copy of the sources for the third revision, and its synthesis | about a minute |
| `make handoff` | the hand-off views of each revision in `build/handoff` from the signed-off build, and their flat timing at every corner | about 4 minutes a revision |
| `make own-checks` | the own checks on what the last sign-off left in `build/signoff` | about 8 minutes |
| `make check-selftest`, `make check-selftest-eco`, `make check-selftest-rev3` | each own check on inputs with planted faults, which must fail | about 5 minutes each |
| `make model` | the two protocol models | about 3 minutes |

The sign-off command `signoff` is required and is installed on the machine; the project configures it in `signoff/` and does not reimplement any of its checks.
The synthesis, layout, simulation and equivalence programs, and their versions, are listed in `tools/README.rst`.
