# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns), with a second speed grade at 1,066 MHz (0.937 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed top level](runs/l1d_cache_small.png)

The routed top level, 534.6 x 267.3 um: the four banks in a row along the north edge, the band of top logic below them with the two tag copies and the 256x32 near the west ports, and the fill and evict logic in the east column. Labelled pictures of both levels (first revision, run S3) are in runs/l1d_cache.png and runs/l1d_bank.png, and of the third revision, with each spare group marked by a green square at its tie cell (run S4), in runs/l1d_cache_rev3.png and runs/l1d_bank_rev3.png.

## Status

Release 1.2 covers the 933 MHz grade's four revisions and is signed off: one clean-checkout run of `make signoff SIGNOFF_ARGS=--release` at commit 0b45f09 (S5, runs/release_third.rst) gave SIGNOFF PASS with the release bars at all seven configurations, every own check passed, and each revision's hand-off agreed with sign-off.
The first revision serves the core's first stepping, and the second, third and fourth revisions the later steppings with 10 ps of hold uncertainty and a 75 ps transition limit; the second and third are ECOs of the revision before, and the fourth is a respin of the third's top in metal alone, in which `CONTROL` bit 1 becomes `COUNT_FREEZE` and `REVISION` reads 4 (specification, Second revision to Fourth revision).
Their figures stand in their release records (runs/release_first.rst, runs/release_second.rst, runs/release_third.rst).

The 1,066 MHz grade (0.937 ns) is the fourth revision's function laid out again from RTL in the released outlines and pins, with `REVISION` reading 5 (specification, The 1,066 MHz grade).
**The grade is not signed off.** In its layout G26, with the released pins, the bank passed sign-off and the top passed 29 of its checks, met every timing target and passed every own check, but `gatesim` is open (runs/g1066_signoff.rst): the locked bench checks the register port's outputs at the third `reg_clk` edge of a reset, one edge before the reset's two-flop synchronizer lets the register port clear them when that synchronizer starts high, and the synthesized netlist's gate-level runs start so from the first random state. The RTL fails the same way from 1 of 16 random starts; the item stands in `signoff/pending`, and neither the bench nor the RTL was changed for it. A clean checkout of commit 10b0562 rebuilt the grade and gave the same figures and verdicts (runs/g1066_signoff.rst).
Release 1.3, which adds the grade and signs off nine configurations from a clean checkout, has not run.

| Target | Limit | 933 MHz, fourth revision (S5) | 1,066 MHz grade, G26 (released pins) |
|---|---|---|---|
| Clock | 1.071 ns; 0.937 ns | 1.071 ns | 0.937 ns |
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 | 2.00 |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load | 5 or 6, checked on every load |
| `REVISION` (register 12), `CONTROL` bit 1 | 4; 5 | 4, `COUNT_FREEZE` | 5, `COUNT_FREEZE` |
| Signal pins | the released ones | released | released: 715 of 715 and 1,728 of 1,728 |
| Bank setup and hold WNS at sign-off | 0 ps | +54.9 ps, +9.7 ps | +37.3 ps, +11.9 ps |
| Top setup and hold WNS at sign-off | 0 ps | +18.9 ps, +14.0 ps | +4.2 ps, +12.4 ps |
| Flat setup and hold across the levels | 0 ps | +10.2 ps, +9.7 ps | +7.5 ps, +9.4 ps |
| Flat insertion and skew at SS | 595 ps, 100 ps | 494.6 ps, 54.5 ps | 476.8 ps, 76.0 ps |
| Worst clock-pin slew, flat | 75 ps at SS and FF | 72.2 ps at SS, 55.2 ps at FF | 60.2 ps at SS, 54.3 ps at FF |
| Worst pin slew at sign-off | 75 ps | bank 70.3 ps, top 72.2 ps | bank 68.0 ps, top 69.8 ps |
| SLVT cells, each level | at most 25% | 0% | bank 0%, top 6.5% |
| Hold and spare cells | under 10% of cell area | bank 6.66%, top 4.10% | bank 6.72%, top 6.83% |
| Spare cells | under 2% of cell area | top 1.60% | bank 1.14%, top 1.32%, every group whole |
| Standard-cell area | within 10% of the fourth revision's (grade) | bank 2,377 um2, top 6,021 um2 | bank 2,615.2 um2 (+10.02%, missed), top 6,907.5 um2 (+14.7%, missed) |
| IR drop, bank and top | 1% and 2% | 0.55%, 0.35% | 0.30%, 0.39% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants caught, top | 85%, and 70% in control | 96.7% and 90% | 96.7% and 90%, the same three survivors |
| Power on the workload | stated | 102.2 mW, top with its banks | 118.8 mW, top with its banks |
| Outline, top | the released 534.6 x 267.3 um | 534.6 x 267.3 um | 534.6 x 267.3 um |

The fourth revision's figures come from S5 at commit 0b45f09, its bank's being the third revision's.
The grade's come from G26's sign-off and own checks in the working build, on layouts made with the settings of commit d5c7dcc (runs/g1066_signoff.rst, runs/g1066_layout.rst); gate-level simulation is open there, as above.

![The 1,066 MHz grade's top, LVT cells blue and SLVT cells red](runs/l1d_cache_1066.png)

The 1,066 MHz grade's top as laid out in G26, with its LVT cells blue and its SLVT cells red (6.5% of its cells): SLVT lies on the load ports' paths between the west pins and the tag copies and above them, LVT along the band's north edge under the banks and at the east pins.

Closed:
- RTL of both levels at full size (runs/rtl_freeze.rst), a self-checking testbench of twelve runs written from the interface specification, a reference model and two protocol models (`make model`). The later revisions' and the grade's changes stand as patches (`eco/rev3/`, `eco/rev4/`, `g1066/`) that make applies to copies of the sources, and their benches expect 0, 0, 3, 4 and 5 at address 12.
- Every revision of the 933 MHz grade signed off with the release bars (S5).
- The project's own checks on each revision's and the grade's final netlists and parasitics: flat timing in both modes at SS and FF, flat insertion and skew, clock-pin slew, SLVT share, hold, ECO and spare cells, moved instances, scan shift through every chain, the four-state reset run, and the spare groups; each was seen to fail on planted faults (`make check-selftest`, `-eco`, `-rev3`, `-rev4`).
- The grade's gap study (G0, runs/g1066_gap.rst), its flow with its in-place ECO and leakage recovery stages (runs/g1066_layout.rst), and its floorplan check against the released outlines and pins, seen to fail on a narrower outline and on G8's pins.
- The grade's bank signed off (G26, SIGNOFF PASS), and its top's every timing, electrical, clock, physical and function check but `gatesim` passed, as did the grade's own checks (runs/g1066_signoff.rst).
- Hand-off views of each revision of the 933 MHz grade and of the grade's G26 (`make handoff`), each read flat at its own corner and compared with sign-off; for the grade, 11 of 12 readings agree within 2 ps and the twelfth is a bank port budget, as in the earlier revisions.
- CI (`make test`, doc/ci.rst).

Open:
- The 1,066 MHz grade's top is not signed off: `gatesim` is open on the locked bench's reset check (`signoff/pending`), which the RTL fails too from some random starts; the same check could fail any revision's gate-level runs from such a start, and the first grade's released netlists passed only from the starts they were given. Release 1.3 has not run.
- The grade's top meets setup at sign-off by 4.2 ps, and its later-clocked registers sit 44.1 ps after the mean arrival against the 46.85 ps allowed; the ECO stage's own measure of that skew differs from sign-off's.
- The grade's standard-cell area is over its 10% budget: bank 2,615.2 um2 (+10.02%), top 6,907.5 um2 (+14.7%).
- Running both grades' chains side by side in `make signoff` is not yet timed; the grade's chain alone took 78 minutes from a clean checkout on 6 threads, with a peak of 14.5 GB.
- The macros have typical timing only, so the slack and power figures that rest on them are estimates.
- DRC is run on sampled 10 um windows, and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- Three mutants of the top and five of the bank survive (runs/mutants_second.rst); the later revisions' RTL and the grade's (G26, compared line by line) leave the same survivors.
- The interface specification does not give a fill's duration, nor the `FILL_COUNT` and `DISCARD_COUNT` sampling cycles, when a store is in flight, and the sampling cycle for a fill whose victim is clean and valid is not confirmed separately in simulation (interface, Freezing the counters).
- The first revision's flat hold is +1.4 ps at FF and its top's hold at sign-off +7.1 ps.
- The spare groups' AOI22 and OAI22 exist only at drive 1 and reach 15.5 um within 75 ps at SS. After the fourth revision, 47 of the top's 55 groups are whole. The fourth revision changed 13 of the metal and via masks, because the existing nets that gained a load were routed again whole (integration notes, Spare connections).
- The scripts that place the grade's spare groups repeat the third revision's ECO code for them, which is kept as released.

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
| `signoff/` | sign-off configurations of the four revisions and of the 1,066 MHz grade, locked limits and the list of open items |
| `scripts/` | the project's own checks and the CI runner |
| `doc/` | the specification, interface, micro-architecture, floorplan, review and integration notes |
| `runs/` | records of the runs that decided something |

## Use

The test command is `make test`, which CI runs through `.ci/run`.
Its steps, their order, their limits on memory and their run time are described in doc/ci.rst.

| Command | What it does | Time on 8 threads |
|---|---|---|
| `make signoff` | both grades from RTL to GDS, the 933 MHz grade's chain on 8 threads beside the 1,066 MHz grade's on 6, the sign-off command at each of the nine configurations, the own checks of each revision and of the grade, and the hand-off views | the first grade's alone from a clean checkout (S5): 5 hours 39 minutes; both grades together not yet timed |
| `make release` | the sign-off command with the release bars at every configuration of both grades, after `make signoff` | about 3 hours (estimate) |
| `make g1066-src`, `make final-l1d_bank_1066`, `make final-l1d_cache_1066` | the grade's patched sources, and each of its levels to its final DEF and GDS | a few minutes each |
| `make own-checks-g1066`, `make handoff-g1066`, `make gap-study-g1066` | the grade's own checks, its hand-off views, and the gap study of the released layouts at the grade's clock | 5 to 10 minutes each |
| `make own-checks-eco`, `make own-checks-rev3`, `make own-checks-rev4` | the second, third or fourth revision's own checks | about 5 minutes each |
| `make rev3-src`, `make synth-rev3`, `make rev4-src`, `make synth-rev4` | the patched copies of the sources for the third and fourth revisions, and their synthesis | about a minute each |
| `make rev4-l1d_cache` | the fourth revision's metal-only stage on the third revision's top, with its check, final report and GDS | about 5 minutes |
| `make handoff` | the hand-off views of each revision in `build/handoff` from the signed-off build, and their flat timing at every corner | 4 to 8 minutes a revision |
| `make own-checks` | the own checks on what the last sign-off left in `build/signoff` | about 8 minutes |
| `make check-selftest`, `make check-selftest-eco`, `make check-selftest-rev3`, `make check-selftest-rev4` | each own check on inputs with planted faults, which must fail, and the fourth revision's stage on a planted net over its load limit | about 5 minutes each |
| `make model` | the two protocol models | about 3 minutes |

The sign-off command `signoff` is required and is installed on the machine; the project configures it in `signoff/` and does not reimplement any of its checks.
The synthesis, layout, simulation and equivalence programs, and their versions, are listed in `tools/README.rst`.
