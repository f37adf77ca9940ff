# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed top level](runs/l1d_cache_small.png)

The routed top level, 534.6 x 267.3 um: the four banks in a row along the north edge, the band of top logic below them with the two tag copies and the 256x32 near the west ports, and the fill and evict logic in the east column. Labelled pictures of both levels (first revision, run S3) are in runs/l1d_cache.png and runs/l1d_bank.png, and of the third revision, with each spare group marked by a green square at its tie cell (run S4), in runs/l1d_cache_rev3.png and runs/l1d_bank_rev3.png.

## Status

Release 1.2 covers four revisions.
The first revision serves the core's first stepping, with the targets of the statement of work (hold uncertainty 5 ps, maximum transition 100 ps).
The second revision serves the second stepping and is an ECO on the first revision's routed databases, with a hold uncertainty of 10 ps and a maximum transition of 75 ps on data and clock paths (specification, Second revision).
The third revision is a functional ECO on the second revision's routed databases that makes register address 12 a read-only `REVISION` register and adds spare groups to both levels (specification, Third revision).
The fourth revision is a respin of the third revision's top in metal alone, made with 33 of its spare cells: `CONTROL` bit 1 becomes `COUNT_FREEZE`, which holds the ten event counters, and `REVISION` reads 4 (specification, Fourth revision). Its bank is the third revision's.

S3 signed off the first and second revisions from a clean checkout with the release bars (runs/release_first.rst).
Release 1.1 covered the first three revisions (S4, runs/release_second.rst, which tables their figures).
Release 1.2 builds them by the same RTL, patches, constraints and scripts as release 1.1, and every figure of their six reports equals release 1.1's (runs/release_third.rst).

**Release 1.2 is signed off.** One clean-checkout run of `make signoff SIGNOFF_ARGS=--release` at commit 0b45f09 (S5, runs/release_third.rst) gave SIGNOFF PASS with the release bars at all seven configurations of the four revisions, every own check of the four revisions passed, and each revision's hand-off, read flat, agreed with sign-off; the run took 5 hours 39 minutes and ended with exit status 0. The fourth revision's first ECO and sign-off, in the working build, are recorded in runs/rev4_first.rst (F1).

Closed:
- RTL of both levels at full size, frozen at 6974bc8 with one later change for review item M-2 (a63d5df, runs/rtl_freeze.rst), a self-checking testbench of twelve runs written from the interface specification, a reference model and two protocol models (`make model`).
- The later revisions' RTL and bench changes stand as patches in `eco/rev3/` and `eco/rev4/` that make applies to copies of the sources. The bench expects 0, 0, 3 and 4 at address 12, and checks that `CONTROL` bit 1 reads 0 in the first three revisions. In the fourth it places each of the eleven kinds of counted event one cycle before, in and after the access cycle of the setting and of the clearing write (66 cases), reads the counters twice across traffic while frozen, writes a counter while frozen, releases with 3 and 1, and resets either side while frozen. Planted faults in the third and fourth revisions' sign-offs are caught by the bench.
- All four revisions routed with GDS and signed off by the sign-off command with the release bars, from one run of `make signoff` (S5).
- The project's own checks of each revision on the final netlists and parasitics: flat timing in both modes at SS and FF, flat insertion delay and skew, clock-pin slew, SLVT share, hold and ECO cells, moved instances, scan shift through every chain, the four-state reset run, and in the later revisions the reach, contents, drive, area and connections of the spare groups. Each was seen to fail on planted faults (`make check-selftest`, `check-selftest-eco`, `check-selftest-rev3`, `check-selftest-rev4`).
- The fourth revision's stage holds every new net to a load limit from the SS Liberty before routing and stops on a planted net over it. No cell is added, removed, resized or moved, and the sign-off command's placement, base-layer and clock-tree freezes pass. 81 nets and the masks M1 to M7 and V1 to V6 changed.
- Hand-off views of each revision from `make handoff`, each read flat at its own corner and compared with sign-off (integration notes, Hand-off views).
- CI (`make test`) runs the sign-off command's lock, design, bench, coverage and mutant checks of both levels, the bank through global placement with its flow, floorplan and equivalence checks, the early sign-off of both levels, and for the third and fourth revisions the synthesis of the patched top, its lock, design and bench checks and its early sign-off.

Open:
- The macros have typical timing only, so the slack and power figures that rest on them are estimates.
- DRC is run on sampled 10 um windows, as the sign-off command draws them for ASAP7, and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- Three mutants of the top and five of the bank survive, for the reasons in runs/mutants_second.rst: top 9 (`rtl/l1d_clock_gate.sv` line 8), 102 and 107 (`rtl/l1d_reg_port.sv` lines 47 and 74), and bank 18, 91, 94, 97 and 104 (`rtl/l1d_bank.sv` lines 115, 83, 91, 311 and 176). The patched RTL of the third and fourth revisions leaves the same survivors.
- The interface specification does not give a fill's duration, nor the `FILL_COUNT` and `DISCARD_COUNT` sampling cycles, when a store is in flight, and the sampling cycle for a fill whose victim is clean and valid is not confirmed separately in simulation (interface, Freezing the counters).
- The first revision's flat hold is +1.4 ps at FF and its top's hold at sign-off +7.1 ps: both pass with little margin.
- The spare groups' AOI22 and OAI22 exist only at drive 1 and reach 15.5 um within 75 ps at SS. After the fourth revision, 47 of the top's 55 groups are whole, and the farthest port buffer lies 40.1 um from a whole group.
- The fourth revision changed 13 of the metal and via masks, because the existing nets that gained a load were routed again whole. The comparison of the stage's netlist with the patched netlist by random simulation, which found two shared reset gates, is a development aid; the sign-off command's proof is the check.

The fourth revision's figures come from S5, release 1.2's run at commit 0b45f09, and equal F1's in the working build (runs/rev4_first.rst); its bank's are the third revision's. Where the late change tightens a limit, the later revisions' limit follows a semicolon.

| Target | Limit | Fourth revision (S5) |
|---|---|---|
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load |
| `REVISION` (register 12), `CONTROL` bit 1 | 4, `COUNT_FREEZE` | 4, `COUNT_FREEZE` (bench regs and resets runs) |
| Bank setup and hold WNS | 0 ps (hold uncertainty 10 ps) | +54.9 ps, +9.7 ps (the third revision's bank) |
| Top setup and hold WNS at sign-off | 0 ps | +18.9 ps, +14.0 ps |
| Flat setup and hold across the levels | 0 ps | +10.2 ps, +9.7 ps |
| Flat insertion and skew at SS | 595 ps, 100 ps | 494.6 ps, 54.5 ps (nominal) |
| Worst clock-pin slew, flat | 75 ps at SS and FF | 72.2 ps at SS, 55.2 ps at FF |
| Worst pin slew at sign-off, every mode and corner | 75 ps | bank 70.3 ps, top 72.2 ps |
| New nets' load before routing | under each driver's limit at SS | fullest 9.16 of 9.76 fF (`BUFx2`) |
| Cells added, removed, resized or moved by the ECO | none | none (3 revision ties gain and 3 lose their connection) |
| Hold and ECO cells, spares included | under 10% of cell area | bank 6.66%, top 4.10% |
| Spare cells | under 2% of cell area | top 1.60%, 33 used, 47 of 55 groups whole |
| SLVT cells, each level | at most 25% | 0% |
| IR drop, bank and top | 1% and 2% | 0.55%, 0.35% |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 96.7% and 90% |
| Top power on the workload | stated | 102.2 mW |
| Outline, top | 2:1, at most 142,900 um2 | 534.6 x 267.3 um (142,899 um2), unchanged |

![Fourth revision's top, with the used spare cells marked](runs/l1d_cache_rev4.png)

The fourth revision's top (F1, whose layout S5 gave again), with each spare cell that the change uses marked by a green square: the freeze register and its logic beside `LB_ENABLE`'s register at the west end of the register file, the read multiplexer's cells beside the read-data registers, and the trunk of spare buffers to the groups beside the event registers and the reset synchronizer.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, reference model, directed cases |
| `model/murphi/` | protocol models, run by `make model` |
| `constraints/` | SDC of both levels, by mode (func, shift) |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |
| `eco/` | the second revision's ECO rounds, the third revision's patches, cone extraction and ECO stage (`eco/rev3/`, `eco/rev3.tcl`), and the fourth revision's patches and metal-only stage (`eco/rev4/`, `eco/rev4.tcl`) |
| `g1066/` | the 1,066 MHz speed grade's patches of the sources, constraints, flow settings, and its in-place ECO and leakage stages |
| `signoff/` | sign-off configurations of the four revisions, locked limits and the list of open items |
| `scripts/` | the project's own checks and the CI runner |
| `doc/` | the specification, interface, micro-architecture, floorplan, review and integration notes |
| `runs/` | records of the runs that decided something |

## Use

The test command is `make test`, which CI runs through `.ci/run`.
Its steps, their order, their limits on memory and their run time are described in doc/ci.rst.

| Command | What it does | Time on 8 threads |
|---|---|---|
| `make signoff` | the four revisions from RTL to GDS, the sign-off command at each of the seven configurations, the own checks of each revision and the hand-off views | from a clean checkout (S5): the seven sign-offs in 4 hours 48 minutes, the own checks 18 minutes more, and the hand-off about 8 minutes a revision; 5 hours 39 minutes in all |
| `make release` | the sign-off command with the release bars at every configuration of the four revisions, after `make signoff` | about 3 hours (estimate) |
| `make own-checks-eco`, `make own-checks-rev3`, `make own-checks-rev4` | the second, third or fourth revision's own checks | about 5 minutes each |
| `make rev3-src`, `make synth-rev3`, `make rev4-src`, `make synth-rev4` | the patched copies of the sources for the third and fourth revisions, and their synthesis | about a minute each |
| `make rev4-l1d_cache` | the fourth revision's metal-only stage on the third revision's top, with its check, final report and GDS | about 5 minutes |
| `make handoff` | the hand-off views of each revision in `build/handoff` from the signed-off build, and their flat timing at every corner | 4 to 8 minutes a revision |
| `make own-checks` | the own checks on what the last sign-off left in `build/signoff` | about 8 minutes |
| `make check-selftest`, `make check-selftest-eco`, `make check-selftest-rev3`, `make check-selftest-rev4` | each own check on inputs with planted faults, which must fail, and the fourth revision's stage on a planted net over its load limit | about 5 minutes each |
| `make model` | the two protocol models | about 3 minutes |

The sign-off command `signoff` is required and is installed on the machine; the project configures it in `signoff/` and does not reimplement any of its checks.
The synthesis, layout, simulation and equivalence programs, and their versions, are listed in `tools/README.rst`.
