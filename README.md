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
**The grade is not signed off.** Its layout G8 met timing at both levels, passed sign-off at the bank and every check at the top but `levels` and `faults`, and passed the grade's own checks, but with pins of the flow's own choice (runs/g1066_signoff.rst).
With the released pins (G9 to G22, runs/g1066_layout.rst) the bank meets its targets; the top misses setup on the load ports' paths by 2.2 ps after its ECO stage and 15 of its evict outputs miss the 75 ps transition limit (G19).
Release 1.3, which adds the grade and signs off nine configurations from a clean checkout, has not run.

| Target | Limit | 933 MHz, fourth revision (S5) | 1,066 MHz grade, G8 (pins of its own) |
|---|---|---|---|
| Clock | 1.071 ns; 0.937 ns | 1.071 ns | 0.937 ns |
| Load rate on the streaming workload | at least 1.9 a cycle | 2.00 | 2.00 |
| Load-to-use latency | at most 6 cycles | 5 or 6, checked on every load | 5 or 6, checked on every load |
| `REVISION` (register 12), `CONTROL` bit 1 | 4; 5 | 4, `COUNT_FREEZE` | 5, `COUNT_FREEZE` |
| Signal pins | the released ones | released | 705 of the bank's 715 and 1,700 of the top's 1,728 moved; released from G9 on; in G19 the top misses setup by 2.2 ps (flow) |
| Bank setup and hold WNS at sign-off | 0 ps | +54.9 ps, +9.7 ps | +19.9 ps, +12.2 ps |
| Top setup and hold WNS at sign-off | 0 ps | +18.9 ps, +14.0 ps | +12.0 ps, +15.8 ps |
| Flat setup and hold across the levels | 0 ps | +10.2 ps, +9.7 ps | +11.0 ps, +12.0 ps |
| Flat insertion and skew at SS | 595 ps, 100 ps | 494.6 ps, 54.5 ps | 438.9 ps, 35.1 ps |
| Worst clock-pin slew, flat | 75 ps at SS and FF | 72.2 ps at SS, 55.2 ps at FF | 60.5 ps at SS, 54.0 ps at FF |
| Worst pin slew at sign-off | 75 ps | bank 70.3 ps, top 72.2 ps | bank 71.2 ps, top 68.5 ps |
| SLVT cells, each level | at most 25% | 0% | bank 0%, top 8.4% |
| Hold and spare cells | under 10% of cell area | bank 6.66%, top 4.10% | bank 8.21%, top 6.23% |
| Spare cells | under 2% of cell area | top 1.60% | bank 1.07%, top 1.49%, every group whole |
| Standard-cell area | within 10% of the fourth revision's (grade) | bank 2,377 um2, top 6,021 um2 | bank 2,610.7 um2 (+9.8%), top 6,929.6 um2 (+15.1%, missed) |
| IR drop, bank and top | 1% and 2% | 0.55%, 0.35% | 0.33%, 0.41% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants caught, top | 85%, and 70% in control | 96.7% and 90% | 96.7% and 90% |
| Power on the workload | stated | 102.2 mW, top with its banks | bank 21.5 mW, top alone 32.4 mW |
| Outline, top | the released 534.6 x 267.3 um | 534.6 x 267.3 um | 534.6 x 267.3 um |

The fourth revision's figures come from S5 at commit 0b45f09, its bank's being the third revision's.
The grade's come from G8's sign-off and own checks in the working build, on layouts made with the settings of commit 41a9605 (runs/g1066_signoff.rst); the figures with the released pins come from G19, whose settings are those of commit 34eddfc (runs/g1066_layout.rst).

![The 1,066 MHz grade's top, LVT cells blue and SLVT cells red](runs/l1d_cache_1066.png)

The 1,066 MHz grade's top as laid out in G8, with its LVT cells blue and its SLVT cells red: SLVT lies on the load ports' paths between the west pins and the tag copies, and LVT along the band's edge to the banks and in the east column.

Closed:
- RTL of both levels at full size (runs/rtl_freeze.rst), a self-checking testbench of twelve runs written from the interface specification, a reference model and two protocol models (`make model`). The later revisions' and the grade's changes stand as patches (`eco/rev3/`, `eco/rev4/`, `g1066/`) that make applies to copies of the sources, and their benches expect 0, 0, 3, 4 and 5 at address 12.
- Every revision of the 933 MHz grade signed off with the release bars (S5).
- The project's own checks on each revision's and the grade's final netlists and parasitics: flat timing in both modes at SS and FF, flat insertion and skew, clock-pin slew, SLVT share, hold, ECO and spare cells, moved instances, scan shift through every chain, the four-state reset run, and the spare groups; each was seen to fail on planted faults (`make check-selftest`, `-eco`, `-rev3`, `-rev4`).
- The grade's gap study (G0, runs/g1066_gap.rst), its flow with its in-place ECO and leakage recovery stages (runs/g1066_layout.rst), and its floorplan check against the released outlines and pins, seen to fail on a narrower outline and on G8's pins.
- Hand-off views of each revision of the 933 MHz grade (`make handoff`), each read flat at its own corner and compared with sign-off.
- CI (`make test`, doc/ci.rst).

Open:
- The 1,066 MHz grade: with the released pins the top misses setup on the load ports' paths and the transition limit at 15 evict outputs (both listed in `signoff/pending` with their figures), so neither the grade's sign-off, its hand-off views nor release 1.3 has run on them. Thirteen attempts with the released pins (G10 to G22) have not closed it; the next are stronger drivers for the 15 evict outputs, chosen on routed timing in an ECO with incremental routing, and later clocks for the last stage-1 registers, and then an RTL change with its proof against the fourth revision's RTL (DR-21).
- G8's top had 6,929.6 um2 of standard cells, 15.1% over the fourth revision's, against a budget of 10%.
- Running both grades' chains side by side in `make signoff` is not yet timed, nor its peak memory measured.
- The macros have typical timing only, so the slack and power figures that rest on them are estimates.
- DRC is run on sampled 10 um windows, and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- Three mutants of the top and five of the bank survive (runs/mutants_second.rst); the later revisions' RTL leaves the same survivors, and the grade's sign-off of G8 gave the same shares caught (its survivors were not compared one by one).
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
