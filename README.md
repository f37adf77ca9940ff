# Kimzeyite-L1D

Kimzeyite-L1D is the 64 KB, 4-way, line-buffered level-one data cache of a mobile out-of-order core, in ASAP7 at 933 MHz (1.071 ns), with a second speed grade at 1,066 MHz (0.937 ns).
It has two load ports, one store port, 512-bit fill and evict ports to the L2, and a register port on its own 100 MHz clock.
Four bank partitions (`l1d_bank`, each with four 256x128 data macros and a 16-entry line-buffer slice) sit in a row in the top level (`l1d_cache`, with two tag copies, a 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue and return crossbar).

![Routed top level](runs/l1d_cache_small.png)

The routed top level of the first revision as S7 laid it out, which S8 and S9 gave again (S9's picture is byte for byte the same), 534.6 x 267.3 um: the four banks in a row along the north edge, the band of top logic below them, and the fill and evict logic in the east column.
Larger pictures of each revision's levels are in `runs/`, and the 1,066 MHz grade's top, with its LVT cells blue and its SLVT cells red, is runs/l1d_cache_1066.png.

## Status

Both grades are signed off.
The 933 MHz grade's four revisions were laid out again and signed off in S9, a run from a clean checkout of commit a13b9f3 after the mend of an M3 gap that the sign-off command's DRC does not see (below): SIGNOFF PASS at its seven configurations, and every own check, the new M1 to M3 spacing check among them, and every hand-off passed (runs/checkout_s9.rst).
Every figure that its sign-off reports record came out equal to S8's; only two nets below bank 0 moved.
The 1,066 MHz grade's layout inputs are unchanged since S8, the run of `make signoff` from a clean checkout of commit 9127b7a that signed it off (runs/checkout_s8.rst); S9 laid it out again in the same clone, and its sign-off, own checks and hand-off passed with S8's figures.

- The 933 MHz grade's four revisions are signed off: SIGNOFF PASS at its seven configurations, every own check passed, and each revision's hand-off agrees with sign-off. The first revision serves the core's first stepping; the second and third are ECOs of the revision before, for the later steppings, and the fourth a respin of the third's top in metal alone, in which `REVISION` reads 4 (specification, Second revision to Fourth revision). Their figures before the RTL mend of commit 0675a0d stand in runs/release_first.rst to runs/release_fourth.rst.
- The 1,066 MHz grade is signed off: SIGNOFF PASS at its bank and top, `gatesim` included. It is the fourth revision's function laid out again from RTL in the released outlines and pins, with `REVISION` reading 5 (specification, The 1,066 MHz grade). Its own checks passed, and its hand-off views agree with sign-off. Its standard-cell area misses its budget (below).

| Target | Limit | 933 MHz, fourth revision | 1,066 MHz grade |
|---|---|---|---|
| Clock | 1.071 ns; 0.937 ns | 1.071 ns | 0.937 ns |
| Loads and stores a cycle on the line-streaming workload, each port on its own stream and both on one; load-to-use | at least 1.9 and 0.25; at most 6 cycles | 2.00 and 0.25 on both; 5 or 6 | 2.00 and 0.25 on both; 5 or 6 |
| `REVISION` (register 12), `CONTROL` bit 1 | 4; 5 | 4, `COUNT_FREEZE` | 5, `COUNT_FREEZE` |
| Sign-off verdict | SIGNOFF PASS | PASS, bank and top | PASS, bank and top |
| Bank setup and hold WNS at sign-off | 0 ps | +54.9 ps, +9.7 ps | +37.3 ps, +11.9 ps |
| Top setup and hold WNS at sign-off | 0 ps | +18.6 ps, +18.6 ps | +15.2 ps, +6.9 ps |
| Flat setup and hold across the levels | 0 ps | +28.1 ps, +9.7 ps | +7.7 ps, +6.8 ps |
| Flat insertion and skew at SS | 595 ps, 100 ps | 489.4 ps, 35.3 ps | 466.4 ps, 59.7 ps |
| Worst clock-pin slew, flat | 75 ps at SS and FF | 61.9 ps, 53.5 ps | 67.4 ps, 56.8 ps |
| SLVT cells, each level | at most 25% | 0% | bank 0%, top 8.2% |
| Hold and spare cells | under 10% of cell area | bank 6.66%, top 4.65% | bank 6.72%, top 5.41% |
| Standard-cell area | grade: within 10% of the fourth revision's | bank 2,377.1 um2, top 5,957.5 um2 | bank 2,615.2 um2 (+10.02%), top 6,781.2 um2 (+13.8%): missed |
| IR drop, bank and top | 1% and 2% | 0.55%, 0.39% | 0.30%, 0.39% |
| Coverage; mutants caught at the top | 90%; 85%, and 70% in control | 100%; 96.7%, 90% | 100%; 96.7%, 90% |
| Power on the workload, top with its banks | stated | 103.4 mW | 119.7 mW |
| Outlines and signal pins | the released ones | released | released: 715 of 715 and 1,728 of 1,728 pins |

The 933 MHz grade's figures come from S9 at commit a13b9f3 and the grade's from S8 at commit 9127b7a; S9's equal S8's, which equal S7's. The fourth revision's bank is the third revision's.
The power figures cover the whole workload run, which now holds both workloads.

Closed:
- RTL of both levels at full size, a self-checking testbench written from the interface specification, a reference model and two protocol models (`make model`). The later revisions' and the grade's changes are patches (`eco/rev3/`, `eco/rev4/`, `g1066/`) that make applies to copies of the sources.
- The store queue's kept write and the stale-fill mark, mended in every revision and in the grade, each with a bench test that failed before and passes after (the throughput run's shared stream, and the resets run's fill held through a `clk` reset).
- Every revision of the 933 MHz grade signed off from a clean checkout in S9, and both levels of the 1,066 MHz grade in S8. The fourth revision's ECO in metal was redone on the new third revision; the stage for the earlier layout is at commit 3cfc684, where release 1.3 (S6) ran it.
- The M3 gap below bank 0: a top wire ended 14 nm from the M3 landing of a bank's power-grid via stack, where M3.S.1 asks for 18 nm, in all four revisions' tops. The banks' metal past their outlines is now an obstruction in the top's detailed routing (floorplan, Top level, Routing), and an own check measures M1 to M3 spacing over the whole die of each revision's top and of the grade's, banks and short edges included (`make metal-spacing` and its `-eco`, `-rev3`, `-rev4`, `-g1066` variants). It failed with that one gap on the first revision's earlier layout and passes on every revision of S9 and on the grade.
- The stale-fill mark's value after power-up: the interface requires the L2 to hold `fill_valid` low in at least one cycle of the first `rst_n` from its third cycle on (interface, Fills and evictions), and the bench's L2 keeps that rule and checks it in every run.
- The own checks of each revision and of the grade on their final netlists and parasitics (flat timing, insertion, skew and clock-pin slew, SLVT share, hold and spare cells, moved instances, scan shift, the four-state reset run, spare groups, floorplan, released pins, and M1 to M3 spacing in the GDS), each seen to fail on planted faults (`make check-selftest` and its variants).
- The grade's gap study (runs/g1066_gap.rst) and its flow with its in-place ECO and leakage recovery stages (runs/g1066_layout.rst).
- Hand-off views of each revision and of the grade (`make handoff`), read flat at each corner and compared with sign-off.
- CI (`make test`, doc/ci.rst).

Open:
- The release bars (`make release`) have not run since S6 (release 1.3); they count an item in `signoff/pending` as failed.
- The grade's standard-cell area is over its 10% budget at both levels (`signoff/pending`, g1066:area_budget).
- Sign-off's DRC cannot judge M1 to M3 spacing at short edges: the flow's KLayout deck that it runs drops every such marker that touches an edge of 36 nm or less, and on a top it reads sampled windows. The own metal spacing check stands in (`signoff/pending`, deck:short_edges, a 'tool:' row).
- The design rule manual's M3 tip rows (S.2 to S.5) are not met: tip-to-side gaps under the 25 nm of S.2, 5,965, 6,025, 6,035 and 6,033 in the four revisions' tops with their banks (S9) and 6,409 in the grade's (`signoff/pending`, layout:m3_tip_rows). The first revision's, the only ones sorted, are all 21 nm, between the power grid's 90 x 34 nm via landings and the wires on the next track. The flow's technology LEF treats only edges under 25 nm as line ends, so neither the grid nor the router keeps 25 nm there; the own check lists these gaps and does not judge them.
- The block's rails and via stacks reach up to 23 nm past its outline along its south and north edges, and its abstract's blockages stop at the outline, so the level above must keep its metal clear of them (integration notes, Placement and pins).
- The macros have typical timing only, so the slack and power figures that rest on them are estimates; DRC runs on sampled 10 um windows, and ASAP7 has no LVS deck, so the layout is traced to every pin without device extraction (runs/signoff_from_checkout.rst).
- Three mutants of the top survive (1 of the 30 drawn and 2 of the 20 in control logic, among them the clock gate's inverted clock and two in the register port's retry) and five of the bank (1 and 4), in every revision and in the grade (runs/mutants_second.rst).
- The bench never lowers `fill_valid` before a fill is taken, as the interface forbids, so the stale-fill mark's clear on a low `fill_valid` is never exercised; and the resets run's traffic test drops an offered fill three cycles into a `clk` reset, which breaks the same rule.
- The interface specification gives no fill duration, nor the `FILL_COUNT` and `DISCARD_COUNT` sampling cycles while a store is in flight (interface, Freezing the counters).
- The spare groups' AOI22 and OAI22 exist only at drive 1; after the fourth revision 46 of the top's 55 groups are whole, and that respin changed 13 masks (integration notes, Spare connections). The grade's spare-group scripts repeat the third revision's ECO code for them.

## Use

The test command is `make test`, which CI runs through `.ci/run` (doc/ci.rst).
The sign-off command `signoff` is required and installed on the machine; the project configures it in `signoff/` and reimplements none of its checks.
The synthesis, layout, simulation and equivalence programs and their versions are listed in `tools/README.rst`.

| Command | What it does | Time |
|---|---|---|
| `make signoff` | both grades from RTL to GDS, the first grade's chain on 8 threads beside the grade's on 6, the sign-off command at the nine configurations, every own check and hand-off | 4 hours 38 minutes from a clean checkout (S8), with up to 30.5 GB of memory in use where sampled |
| `make release` | the sign-off command with the release bars at the nine configurations, after `make signoff` | about 5.6 hours, the sum of S6's sign-off times (estimate, not run since S6) |
| `make final-l1d_bank_1066`, `make final-l1d_cache_1066` | the grade's levels to their final DEF and GDS | a few minutes each |
| `make own-checks`, `-eco`, `-rev3`, `-rev4`, `-g1066` | the own checks of a revision or of the grade on what its sign-off left | 5 to 15 minutes each |
| `make handoff` | the hand-off views of each revision and of the grade in `build/handoff`, read flat at every corner | 4 to 8 minutes a revision |
| `make check-selftest` and its `-eco`, `-rev3`, `-rev4` variants | each own check on inputs with planted faults, which must fail | about 5 minutes each |
| `make model` | the two protocol models | about 3 minutes |

`rtl/` holds the RTL, `tb/`, `model/` and `tests/` the bench, `constraints/` and `flow/` the first grade's constraints and layout scripts, `eco/` the later revisions, `g1066/` the grade, `signoff/` the sign-off configurations and open items, `scripts/` the own checks, `tools/` all that names the four programs, `doc/` the specification and notes, and `runs/` the run records.
