# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns), with a second speed grade at 1,066 MHz (0.937 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed top level](runs/l1d_cache_small.png)

The routed top level, 534.6 x 267.3 um: the four banks in a row along the north edge, the band of top logic below them, and the fill and evict logic in the east column.
Larger pictures of each revision's levels are in `runs/`, and the 1,066 MHz grade's top, with its LVT cells blue and its SLVT cells red, is runs/l1d_cache_1066.png.

## Status

Release 1.3 is one clean-checkout run of `make signoff SIGNOFF_ARGS=--release` at commit 3cfc684 (S6, runs/release_fourth.rst).
It built both grades from RTL and ran the sign-off command with the release bars at all nine configurations, then the own checks and hand-off views of each revision and of the grade, in 4 hours 34 minutes; make ended with an error, which the grade's top verdict gives.

- The 933 MHz grade's four revisions are signed off: SIGNOFF PASS at its seven configurations, every figure equal to release 1.2's (S5), every own check passed, and each revision's hand-off agrees with sign-off. The first revision serves the core's first stepping; the second and third are ECOs of the revision before, for the later steppings, and the fourth a respin of the third's top in metal alone, in which `REVISION` reads 4 (specification, Second revision to Fourth revision). Their earlier figures stand in runs/release_first.rst to runs/release_third.rst.
- **The 1,066 MHz grade is not signed off.** It is the fourth revision's function laid out again from RTL in the released outlines and pins, with `REVISION` reading 5 (specification, The 1,066 MHz grade). Its bank signs off; its top meets every timing, electrical, clock and physical target and passed 30 checks, but failed `gatesim`. The locked bench checks the register port's outputs at the third `reg_clk` edge of a reset, one edge before the reset's two-flop synchronizer lets the register port clear them when the synchronizer starts high; the synthesized netlist's gate-level runs start so, and the RTL fails the same way from 1 of 16 random starts (runs/g1066_signoff.rst). The item stands in `signoff/pending`; neither the bench nor the RTL was changed for it. The grade's own checks passed, and its hand-off views agree with sign-off.

| Target | Limit | 933 MHz, fourth revision | 1,066 MHz grade |
|---|---|---|---|
| Clock | 1.071 ns; 0.937 ns | 1.071 ns | 0.937 ns |
| Load rate on the streaming workload; load-to-use | at least 1.9 a cycle; at most 6 cycles | 2.00; 5 or 6 | 2.00; 5 or 6 |
| `REVISION` (register 12), `CONTROL` bit 1 | 4; 5 | 4, `COUNT_FREEZE` | 5, `COUNT_FREEZE` |
| Sign-off verdict with the release bars | SIGNOFF PASS | PASS, bank and top | bank PASS; top FAIL on `gatesim` alone |
| Bank setup and hold WNS at sign-off | 0 ps | +54.9 ps, +9.7 ps | +37.3 ps, +11.9 ps |
| Top setup and hold WNS at sign-off | 0 ps | +18.9 ps, +14.0 ps | +4.2 ps, +12.4 ps |
| Flat setup and hold across the levels | 0 ps | +10.2 ps, +9.7 ps | +7.5 ps, +9.4 ps |
| Flat insertion and skew at SS | 595 ps, 100 ps | 494.6 ps, 54.5 ps | 476.8 ps, 76.0 ps |
| Worst clock-pin slew, flat | 75 ps at SS and FF | 72.2 ps, 55.2 ps | 60.2 ps, 54.3 ps |
| SLVT cells, each level | at most 25% | 0% | bank 0%, top 6.5% |
| Hold and spare cells | under 10% of cell area | bank 6.66%, top 4.10% | bank 6.72%, top 6.83% |
| Standard-cell area | grade: within 10% of the fourth revision's | bank 2,377.1 um2, top 6,021.3 um2 | bank 2,615.2 um2 (+10.02%), top 6,907.5 um2 (+14.7%): missed |
| IR drop, bank and top | 1% and 2% | 0.55%, 0.35% | 0.30%, 0.39% |
| Coverage; mutants caught at the top | 90%; 85%, and 70% in control | 100%; 96.7%, 90% | 100%; 96.7%, 90% |
| Power on the workload, top with its banks | stated | 102.2 mW | 118.8 mW |
| Outlines and signal pins | the released ones | released | released: 715 of 715 and 1,728 of 1,728 pins |

Every figure comes from S6 at commit 3cfc684, the fourth revision's bank being the third revision's; S6 gave release 1.2's figures for the first grade and the working build's run G26's for the grade.

Closed:
- RTL of both levels at full size, a self-checking testbench written from the interface specification, a reference model and two protocol models (`make model`). The later revisions' and the grade's changes are patches (`eco/rev3/`, `eco/rev4/`, `g1066/`) that make applies to copies of the sources.
- Every revision of the 933 MHz grade signed off with the release bars (S6, as S5 before it).
- The own checks of each revision and of the grade on their final netlists and parasitics (flat timing, insertion, skew and clock-pin slew, SLVT share, hold and spare cells, moved instances, scan shift, the four-state reset run, spare groups, floorplan and released pins), each seen to fail on planted faults (`make check-selftest` and its variants).
- The grade's gap study (runs/g1066_gap.rst), its flow with its in-place ECO and leakage recovery stages (runs/g1066_layout.rst), and its bank's sign-off.
- Hand-off views of each revision and of the grade (`make handoff`), read flat at each corner and compared with sign-off.
- CI (`make test`, doc/ci.rst).

Open:
- The grade's top is not signed off (`gatesim`, above). The same bench check could fail any revision's gate-level runs from such a start; the first grade's netlists passed from the starts they were given.
- The grade's top meets setup by 4.2 ps and port skew by 2.7 ps (44.1 of 46.85 ps); the ECO stage's own measure of that skew differs from sign-off's.
- The grade's standard-cell area is over its 10% budget at both levels.
- The macros have typical timing only, so the slack and power figures that rest on them are estimates; DRC runs on sampled 10 um windows, and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- Three mutants of the top and five of the bank survive (runs/mutants_second.rst), in every revision and in the grade.
- The interface specification gives no fill duration, nor the `FILL_COUNT` and `DISCARD_COUNT` sampling cycles while a store is in flight (interface, Freezing the counters).
- The first revision's flat hold is +1.4 ps at FF.
- The spare groups' AOI22 and OAI22 exist only at drive 1; after the fourth revision 47 of the top's 55 groups are whole, and that respin changed 13 masks (integration notes, Spare connections). The grade's spare-group scripts repeat the third revision's ECO code for them.

## Use

The test command is `make test`, which CI runs through `.ci/run` (doc/ci.rst).
The sign-off command `signoff` is required and installed on the machine; the project configures it in `signoff/` and reimplements none of its checks.
The synthesis, layout, simulation and equivalence programs and their versions are listed in `tools/README.rst`.

| Command | What it does | Time |
|---|---|---|
| `make signoff` | both grades from RTL to GDS, the first grade's chain on 8 threads beside the grade's on 6, the sign-off command at the nine configurations, every own check and hand-off | 4 hours 34 minutes from a clean checkout (S6), with up to 33.3 GB of memory in use |
| `make release` | the sign-off command with the release bars at the nine configurations, after `make signoff` | about 5.6 hours, the sum of S6's sign-off times (estimate) |
| `make final-l1d_bank_1066`, `make final-l1d_cache_1066` | the grade's levels to their final DEF and GDS | a few minutes each |
| `make own-checks`, `-eco`, `-rev3`, `-rev4`, `-g1066` | the own checks of a revision or of the grade on what its sign-off left | 5 to 15 minutes each |
| `make handoff` | the hand-off views of each revision and of the grade in `build/handoff`, read flat at every corner | 4 to 8 minutes a revision |
| `make check-selftest` and its `-eco`, `-rev3`, `-rev4` variants | each own check on inputs with planted faults, which must fail | about 5 minutes each |
| `make model` | the two protocol models | about 3 minutes |

`rtl/` holds the RTL, `tb/`, `model/` and `tests/` the bench, `constraints/` and `flow/` the first grade's constraints and layout scripts, `eco/` the later revisions, `g1066/` the grade, `signoff/` the sign-off configurations and open items, `scripts/` the own checks, `tools/` all that names the four programs, `doc/` the specification and notes, and `runs/` the run records.
