run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,notes
B1,l1d_bank,cts,1.1,0.0,-15.3,,,2463.2,RAM clock pins hung on the nearest existing leaves: 325 ps edge and 180 ps of extra latency at the RAMs, 2886 hold buffers, placement estimate
B2,l1d_bank,final,26.1,0.0,11.2,0,0,,a copy of the nearest leaf buffer at each RAM clock pin: RAMs 52 ps after the register mean and 160 ps edges on the copies' input net, extracted
B3,l1d_bank,cts,13.1,0.0,15.0,,,,tree skew limit of 25 ps: register mean at 254 ps against 198 ps without it, placement estimate
B4,l1d_bank,signoff,58.8,0.0,-25.1,0,0,2274.1,RAMs left on the tree, sign-off: scan_en tree names clash in the netlist, st_cmd[0] without a port buffer, scan_in hold -25.1 ps in shift
B5,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,scan_en nets renamed, port buffers held and restored, scan_in timed for hold in the flow, 20 checks pass, the function checks, power and ir wait for the testbench
B6,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,B5 layout with the 256x32 model named for the bench: 22 checks pass including bench (2.0 loads a cycle) and coverage, design, mutants, gatesim, power and ir open on the top's LB_ENTRIES override, record then written
C1,l1d_cache,final,-189.3,-44636.4,10.7,0,0,5509.4,trial on a copy of the placed top, 563 pins of the turned RAMs have no access point, RAM pins cut to go on, flat insertion 449 ps and skew 58.6 ps at SS
P1,l1d_cache,place,-375.1,-145343.0,44.9,,,,first complete RTL: store queue and fill state into bank 3 commands, same-cycle fill compare across the die, gated evict outputs
P2,l1d_cache,place,-219.1,-56015.9,48.7,,,,bank commands from prepared registers, fill accepted at its port register, registered counter strobes
P3,l1d_cache,place,-104.5,-4400.0,,,,,fill and evict ports split east and west, fill compared by set, evict outputs behind a valid register
P4,l1d_cache,place,-78.2,-2858.7,24.3,,,,fill buffer clock-gated at the east port, per-chunk evict valid copies, registered fill compare inputs
P5,l1d_cache,place,-190.3,-5831.8,44.0,,,,upright RAMs 20 um apart and a 110.16 um band; regions for the east ports, the register port and four fill buffer chunks, taken off before repair
C2,l1d_cache,grt,-63.6,,,2480,0,,P5 routed with a tree on the fill buffer's gated clock; overflow over the tag copies with 24 um above the RAMs; flow estimate
P6,l1d_cache,place,-417.9,-7776.2,43.8,,,,band raised to 122.04 um (36 um over the RAMs) and outline to 534.6 x 267.3 um
C3,l1d_cache,final,35.8,0.0,5.5,190,0,6109.8,P6 routed and timed by sign-off: port skew 140.2 ps behind the fill buffer's clock gate and 38 pins over the slew limit
C4,l1d_cache,final,50.3,0.0,15.8,328,0,5739.4,gate wired early to the tree and 20% slew margin after global routing: port skew 22.4 ps; 118.5 ps edge at the gate's clock pin
C5,l1d_cache,signoff,33.3,0.0,0.7,305,0,5716.3,three trunk buffers to the gate and evict drivers of at least BUFx4f: 26 checks pass; structure and crossings mended in the configuration; levels waits on the bank; flat 6.2 ps setup and 1.0 ps hold
B7,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,whole sign-off PASS: 27 checks, coverage 100% lines and branches, mutants 96.7% and 80%, IR 0.55%
C6,l1d_cache,signoff,36.4,0.0,13.3,305,0,5750.1,whole sign-off PASS after the fill-discard change: 29 checks, IR 0.35%, mutants 86.7% and 70%
S1,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,make signoff from a clean checkout at 744a57b: the same database and figures as B7; SIGNOFF PASS with 28 checks
S1,l1d_cache,signoff,36.4,0.0,13.3,305,0,5750.1,make signoff from a clean checkout at 744a57b: the same database and figures as C6; SIGNOFF PASS with 30 checks; own checks and hand-off pass
S2,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,make signoff again at b83fd4e in the S1 build after the mutant tests: layout stages up to date; SIGNOFF PASS with 28 checks
S2,l1d_cache,signoff,36.4,0.0,13.3,305,0,5750.1,make signoff again at b83fd4e in the S1 build: SIGNOFF PASS with 30 checks; mutants 96.7% and 90%; own checks and hand-off pass
D1,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,make signoff --record in the working build at 1632bb3 after the M-2 change: bank unchanged; SIGNOFF PASS with 28 checks
D1,l1d_cache,signoff,23.4,0.0,3.2,,0,5743.0,top laid out again from the M-2 RTL; SIGNOFF PASS with 30 checks; flat hold -1.3 ps at FF failed the own check
D2,l1d_cache,signoff-timing,22.9,0.0,7.1,,,,hold margin 25 ps; sign-off timing and logic groups only; flat hold +1.4 ps
E7,l1d_bank_eco,signoff,54.0,0.0,9.7,0,0,2345.6,ECO with hold margin 5 ps: 596 cells added and 188 resized in one round; SIGNOFF PASS with 29 checks
E8,l1d_cache_eco,signoff-partial,18.9,0.0,14.2,,,5910.2,ECO on D2 in three rounds: 310 added and 750 resized and 4 moved; timing placement routing bench and power groups pass
S3,l1d_bank,signoff-release,74.2,0.0,12.6,0,0,2298.6,make signoff --release from a clean checkout at 7b399ef then af4733b in the same build; SIGNOFF PASS with 29 checks
S3,l1d_cache,signoff-release,22.9,0.0,7.1,,0,5895.6,SIGNOFF PASS with 31 checks after the area was recorded again; own checks pass
S3,l1d_bank_eco,signoff-release,54.0,0.0,9.7,0,0,2345.6,ECO in one round; SIGNOFF PASS with 30 checks
S3,l1d_cache_eco,signoff-release,18.9,0.0,14.2,,0,5910.2,ECO in three rounds; SIGNOFF PASS with 32 checks; own checks and hand-off of both revisions pass
T1,l1d_bank_rev3,signoff,54.9,0.0,9.7,,0,2377.1,third revision's ECO on the second revision: 18 spare groups (252 cells) and nothing else; SIGNOFF PASS with 29 checks
T1,l1d_cache_rev3,signoff-fail,18.8,0.0,14.0,,0,6021.3,94 cone gates with 52 read buffers and 16 repair buffers and 55 spare groups; parasitics power and ir failed on the revision ties' bracketed names and frozen on the spare flip-flops; own checks pass
S4,l1d_bank,signoff-release,74.2,0.0,12.6,0,0,2298.6,make signoff --release from a clean checkout at b2fb402; SIGNOFF PASS with 28 checks (lock passed in a run of its own); release 1.0's figures again
S4,l1d_cache,signoff-release,22.9,0.0,7.1,,0,5895.6,SIGNOFF PASS with 30 checks (lock passed in a run of its own); release 1.0's figures again
S4,l1d_bank_eco,signoff-release,54.0,0.0,9.7,0,0,2345.6,ECO in one round; SIGNOFF PASS with 30 checks; release 1.0's figures again
S4,l1d_cache_eco,signoff-release,18.9,0.0,14.2,,0,5910.2,ECO in three rounds; SIGNOFF PASS with 32 checks; release 1.0's figures again
S4,l1d_bank_rev3,signoff-release,54.9,0.0,9.7,0,0,2377.1,continued at 6be5ad6 after the missing patched sources; 18 spare groups; SIGNOFF PASS with 30 checks
S4,l1d_cache_rev3,signoff-release,18.8,0.0,14.0,,0,6021.3,failed only record (no power row); power recorded then SIGNOFF PASS with 32 checks; own checks and hand-off of three revisions pass
F1,l1d_bank_rev3,signoff,54.9,0.0,9.7,,0,2377.1,third revision's bank signed off again in the working build because its GDS was newer than its last run; same figures; SIGNOFF PASS with 30 checks
F1,l1d_cache_rev4,signoff,18.9,0.0,14.0,,0,6021.3,fourth revision's metal-only stage on the third revision's top: 33 spare cells connected; 81 nets and masks M1-M7 and V1-V6 changed; SIGNOFF PASS with 31 checks; own checks and hand-off pass
S5,l1d_bank,signoff-release,74.2,0.0,12.6,0,0,2298.6,make signoff --release from a clean checkout at 0b45f09 (release 1.2); SIGNOFF PASS with 29 checks; all 104 figures equal S4's
S5,l1d_cache,signoff-release,22.9,0.0,7.1,,0,5895.6,SIGNOFF PASS with 31 checks; all 112 figures equal S4's
S5,l1d_bank_eco,signoff-release,54.0,0.0,9.7,0,0,2345.6,SIGNOFF PASS with 30 checks; all 109 figures equal S4's
S5,l1d_cache_eco,signoff-release,18.9,0.0,14.2,,0,5910.2,SIGNOFF PASS with 32 checks; all 117 figures equal S4's
S5,l1d_bank_rev3,signoff-release,54.9,0.0,9.7,0,0,2377.1,SIGNOFF PASS with 30 checks; all 109 figures equal S4's
S5,l1d_cache_rev3,signoff-release,18.8,0.0,14.0,,0,6021.3,SIGNOFF PASS with 32 checks; all 117 figures equal S4's; final DEF equals the working build's
S5,l1d_cache_rev4,signoff-release,18.9,0.0,14.0,,0,6021.3,metal-only stage wrote F1's report and DEF again; SIGNOFF PASS with 32 checks (record passed); all 117 figures equal F1's
G0,l1d_cache,gap-study,-123.8,-6602.8,9.7,,,,the third revision's bank and the fourth revision's top timed flat at 0.937 ns with the grade's constraints: fill address compare -123.8 ps; load ports to other registers -121.2 ps; load ports to the tag copies -97.4 ps; bank's own paths -10.4 ps; hold met in both modes
G1,l1d_bank_1066,signoff-timing,3.4,0.0,13.2,,,,first grade's settings with the grade's constraints and LVT flip-flops; clock tree of RVT buffers with 7 levels
G1,l1d_cache_1066,signoff-timing,-109.5,-4162.0,,,,,load ports to the tag copies: the tag RAMs clocked 178 ps before the registers' mean; one output at 77.5 ps of transition
G2,l1d_cache_1066,final-flow,-102.2,-1979.1,33.2,,,,LVT clock trees: bank insertion 140 ps in place of 274 ps and the RAMs level with the registers; load-port logic about 100 ps short in LVT
G3,l1d_cache_1066,final-flow,-3.5,-3.5,20.2,,,,SLVT allowed in every repair: 14873 of 56309 cells SLVT (26%)
G4,l1d_cache_1066,final-flow,-342.4,-13850.9,27.8,,,,SLVT barred before the tree: global placement at -1.1 ns and a load address bit through 19 slew buffers
G6,l1d_cache_1066,final-flow,-20.5,-63.8,,,,,SLVT ahead of placement and back to LVT before the tree (4500 cells); 11805 SLVT after the tree's repair
G7,l1d_cache_1066,eco-flow,0.8,0.0,,,,,in-place ECO of 52 threshold swaps; one output transition of 77.5 ps left and the stage stopped
G8,l1d_bank_1066,leakage-flow,13.0,0.0,13.0,,,,no ECO needed; leakage recovery 3379 cells LVT to RVT: cells' TT leakage 12.27 to 4.76 uW
G8,l1d_cache_1066,leakage-flow,2.5,0.0,21.2,,,,slew repair 10% under the limit; ECO of 24 swaps (18 to SLVT) from -8.6 ps; leakage recovery SLVT 12.2% to 8.4% and cells' TT leakage 145.2 to 103.1 uW
G8,l1d_bank_1066,signoff,19.9,0.0,12.2,,0,2610.7,G8's bank with pins of the flow's own choice; SIGNOFF PASS with 28 checks and --record; IR 0.33%; power 21.5 mW
G8,l1d_cache_1066,signoff-fail,12.0,0.0,15.8,,0,6929.6,levels failed on a bank GDS written again during the run and faults on an item name without its period; 28 checks passed; own checks passed (flat +11.0 and +12.0 ps); 1700 of 1728 pins away from the released ones
G9,l1d_bank_1066,leakage-flow,11.4,0.0,11.5,,,,released pins; no ECO needed; leakage recovery LVT 34.0% to 10.9%
G9,l1d_cache_1066,eco-flow,-23.7,-175.4,,,,,released pins: load address pins to the tag copies; the ECO stage's repair changed connections and the stage stopped
G10,l1d_cache_1066,final-flow,-20.6,-207.6,4.4,,,,hold repaired after the SLVT repair aiming at +30 ps; tag RAMs clocked 70 ps later through a buffer; load address to stage-1 registers 20 ps short
G11,l1d_cache_1066,eco-flow,-24.0,-267.5,17.1,,,,useful skew of 40 ps asked of the tree builder and ignored under its skew limit of 0; two transition misses
G12,l1d_cache_1066,eco-flow,-20.7,-137.7,4.4,,,,G10 again: the ECO stage's threshold swaps gained nothing on SLVT paths, and a hold fix in its repair left a net open
G13,l1d_cache_1066,eco-flow,-13.0,-53.9,-0.7,,,,pins with the released shapes in database units (651 widths had been rounded by 1 nm); -17.2 ps after routing; 77 threshold swaps; a hold fix in the stage's repair left a net open
G14,l1d_cache_1066,eco-flow,-30.1,-194.9,-2.2,,,,154 flip-flops with input slack under 25 ps and output slack over 45 ps after the tree's repair clocked later through a buffer; worse after routing; taken back
G15,l1d_cache_1066,eco-flow,-17.3,-196.5,-8.6,,,,SLVT repair after the tree aiming at +60 ps: 13911 SLVT cells; no gain on the stage-1 paths; taken back
G16,l1d_cache_1066,eco-flow,4.9,0.0,-4.2,,,,14 stage-1 registers clocked later through a buffer beside each; tag RAM clock pins at 158 ps of transition from tool-placed delay buffers; two evict outputs at 76 ps
G17,l1d_cache_1066,eco-flow,7.6,0.0,-3.2,,,,two delay buffers at each tag RAM clock pin and a 20% slew margin: 88.7 ps of delay and 31 transition misses
G18,l1d_cache_1066,eco-flow,-11.5,-15.1,-4.1,,,,one BUFx6f for each tag RAM: 24.5 ps of delay; 11 transition misses
G19,l1d_cache_1066,eco-flow,-2.2,-3.7,15.0,,,,stage-1 registers clocked later and no delay at the tag RAMs: 15 evict outputs at 76 to 88 ps; the committed settings
G20,l1d_cache_1066,eco-flow,-42.1,-292.3,11.8,,,,543 fill and evict output drivers made BUFx6f and win_new clocked later: crowded east column; taken back
G21,l1d_cache_1066,eco-flow,-2.2,-3.7,15.0,,,,fill and evict output drivers made BUFx6f where the port read over 55 ps on the placement's wires: none did; G19's results; taken back
G22,l1d_cache_1066,eco-flow,-2.2,-3.7,15.0,,,,the same with an aim of 40 ps: none; taken back
G23,l1d_bank_1066,leakage-flow,11.4,0.0,11.5,,,,G19's settings rebuilt from the committed files; no ECO needed; leakage recovery 4307 cells LVT to RVT: cells' TT leakage 14.40 to 5.70 uW
G23,l1d_cache_1066,leakage-flow,1.3,0.0,14.9,,,,G19's layout; the ECO stage also takes held port buffers on failing paths (7) and the drivers of pins over the transition limit (16 swaps) to a faster Vt: +1.5 ps after it from -10.6 ps; no transition miss; leakage recovery SLVT 14.7% to 13.1%
G23,l1d_bank_1066,signoff,37.9,0.0,12.1,,0,2615.2,SIGNOFF PASS with 28 checks and --record; IR 0.30%; power 21.6 mW
G23,l1d_cache_1066,signoff-fail,-3.8,-10.0,,,0,,slack at ld0_req_addr[7] to u_tag0.u_ram/addr_in[0] (4 endpoints): the flow had chosen the ports' reference register before extraction; electrical failed only on its stale pending row; gatesim failed on the locked bench's reset check from the third random start
G24,l1d_cache_1066,eco-flow,-6.7,-14.2,6.0,,,,constraints read after extraction; own setup rounds; skew by slower own clock buffers; win_new and stale_offer clocked later through one buffer: -37.0 ps after routing
G25,l1d_cache_1066,leakage-flow,4.2,0.0,13.2,,,,two skew buffers for each later-clocked register: -11.5 ps after routing and +4.5 after the ECO stage; SLVT 6.4%
G25,l1d_bank_1066,signoff,37.3,0.0,11.9,,0,2615.2,SIGNOFF PASS with 28 checks and --record
G25,l1d_cache_1066,signoff-fail,,,,,,,clocks failed: 5 of 2292 port registers more than 46.85 ps after the mean arrival (s1_alloc[0] 61.4 ps); slack and electrical passed; gatesim open under its pending row; stopped after gatesim
G26,l1d_cache_1066,leakage-flow,4.8,0.0,13.2,,,,the ECO stage keeps registers' own clock buffers within 4.8% of the period of the mean arrival: +5.0 ps after it; SLVT 6.5%
G26,l1d_bank_1066,signoff,37.3,0.0,11.9,,0,2615.2,G25's bank; SIGNOFF PASS with 28 checks and --record; IR 0.30%; power 21.6 mW
G26,l1d_cache_1066,signoff-open,4.2,0.0,12.4,,0,6907.5,SIGNOFF OPEN with 29 checks passed and --record; gatesim open on its pending row (the synthesized netlist from the first random start); port skew 44.1 ps of 46.85; IR 0.39%; power 118.8 mW with the banks
S6,l1d_bank,signoff-release,74.2,0.0,12.6,0,0,2298.6,make signoff --release from a clean checkout at 3cfc684 (release 1.3); SIGNOFF PASS with 29 checks; all 103 figures but the simulator's time equal S5's
S6,l1d_cache,signoff-release,22.9,0.0,7.1,,0,5895.6,SIGNOFF PASS with 31 checks; all 111 figures equal S5's
S6,l1d_bank_eco,signoff-release,54.0,0.0,9.7,0,0,2345.6,SIGNOFF PASS with 30 checks; all 108 figures equal S5's
S6,l1d_cache_eco,signoff-release,18.9,0.0,14.2,,0,5910.2,SIGNOFF PASS with 32 checks; all 116 figures equal S5's
S6,l1d_bank_rev3,signoff-release,54.9,0.0,9.7,0,0,2377.1,SIGNOFF PASS with 30 checks; all 108 figures equal S5's
S6,l1d_cache_rev3,signoff-release,18.8,0.0,14.0,,0,6021.3,SIGNOFF PASS with 32 checks; all 116 figures equal S5's
S6,l1d_cache_rev4,signoff-release,18.9,0.0,14.0,,0,6021.3,SIGNOFF PASS with 32 checks; all 116 figures equal S5's; final DEF equals the working build's
S6,l1d_bank_1066,signoff-release,37.3,0.0,11.9,,0,2615.2,SIGNOFF PASS with 29 checks (record passed); all 103 figures equal G26's; final DEF equals G26's
S6,l1d_cache_1066,signoff-release-fail,4.2,0.0,12.4,,0,6907.5,SIGNOFF FAIL with 30 checks passed: gatesim failed on its pending row (the release bars allow no open item); all 111 figures equal G26's; final DEF equals G26's
S7,l1d_bank,signoff-record,74.2,0.0,12.6,0,0,2298.6,signoff run --record in the working build at 678d9db after the RTL mend; SIGNOFF PASS with 28 checks; bank layout unchanged
S7,l1d_cache,signoff-record,22.4,0.0,16.8,,0,5848.5,SIGNOFF PASS with 30 checks; laid out again from the mended RTL; power 103.4 mW with the banks on both workloads
S7,l1d_bank_eco,signoff-record,54.0,0.0,9.7,0,0,2345.6,SIGNOFF PASS with 29 checks
S7,l1d_cache_eco,signoff-record,19.6,0.0,18.2,,0,5847.1,SIGNOFF PASS with 31 checks; the ECO stage met its targets in its fourth round on the new first revision
S7,l1d_bank_rev3,signoff-record,54.9,0.0,9.7,0,0,2377.1,SIGNOFF PASS with 29 checks
S7,l1d_cache_rev3,signoff-record,18.7,0.0,18.6,,0,5957.5,SIGNOFF PASS with 31 checks; 55 spare groups and the cones added on the new second revision
S7,l1d_bank_1066,signoff-record,37.3,0.0,11.9,,0,2615.2,SIGNOFF PASS with 28 checks
S7,l1d_cache_1066,signoff-record,15.2,0.0,6.9,,0,6781.2,SIGNOFF PASS with 30 checks; gatesim 24 of 24 on the locked bench that judges the register port from the fourth reg_clk edge; port skew 41.3 ps of 46.85; power 119.7 mW
S7,l1d_cache_rev4,signoff-record,18.6,0.0,18.6,,0,5957.5,SIGNOFF PASS with 31 checks; the metal-only stage redone on the new third revision with 38 spare cells in 9 groups; frozen passed
S8,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,make signoff from a clean checkout of 9127b7a; SIGNOFF PASS with 29 checks; every figure equals S7's but the simulator's run time
S8,l1d_cache,signoff,22.4,0.0,16.8,,0,5848.5,SIGNOFF PASS with 31 checks; power 103.4 mW with the banks
S8,l1d_bank_eco,signoff,54.0,0.0,9.7,0,0,2345.6,SIGNOFF PASS with 30 checks
S8,l1d_cache_eco,signoff,19.6,0.0,18.2,,0,5847.1,SIGNOFF PASS with 32 checks
S8,l1d_bank_rev3,signoff,54.9,0.0,9.7,0,0,2377.1,SIGNOFF PASS with 30 checks
S8,l1d_cache_rev3,signoff,18.7,0.0,18.6,,0,5957.5,SIGNOFF PASS with 32 checks
S8,l1d_cache_rev4,signoff,18.6,0.0,18.6,,0,5957.5,SIGNOFF PASS with 32 checks; 38 spare cells used; frozen passed
S8,l1d_bank_1066,signoff,37.3,0.0,11.9,,0,2615.2,SIGNOFF PASS with 29 checks
S8,l1d_cache_1066,signoff,15.2,0.0,6.9,,0,6781.2,SIGNOFF PASS with 31 checks; gatesim 24 of 24; port skew 41.3 ps of 46.85; power 119.7 mW
S9,l1d_bank,signoff,74.2,0.0,12.6,0,0,2298.6,clean checkout of a13b9f3 with the banks' metal past their outlines as top routing obstructions; SIGNOFF PASS with 29 checks; recorded figures equal S8's
S9,l1d_cache,signoff,22.4,0.0,16.8,,0,5848.5,SIGNOFF PASS with 31 checks; two nets below bank 0 moved; no M1-M3 gap under 18 nm; 5965 M3 tip gaps of 21 nm
S9,l1d_bank_eco,signoff,54.0,0.0,9.7,0,0,2345.6,SIGNOFF PASS with 30 checks
S9,l1d_cache_eco,signoff,19.6,0.0,18.2,,0,5847.1,SIGNOFF PASS with 32 checks; no M1-M3 gap under 18 nm; 6025 M3 tip-to-side gaps under 25 nm (S.2), not sorted further
S9,l1d_bank_rev3,signoff,54.9,0.0,9.7,0,0,2377.1,SIGNOFF PASS with 30 checks
S9,l1d_cache_rev3,signoff,18.7,0.0,18.6,,0,5957.5,SIGNOFF PASS with 32 checks; no M1-M3 gap under 18 nm; 6035 M3 tip-to-side gaps under 25 nm (S.2), not sorted further
S9,l1d_cache_rev4,signoff,18.6,0.0,18.6,,0,5957.5,SIGNOFF PASS with 32 checks; 38 spare cells used; no M1-M3 gap under 18 nm; 6033 M3 tip-to-side gaps under 25 nm (S.2), not sorted further
S9,l1d_bank_1066,signoff,37.3,0.0,11.9,,0,2615.2,layout inputs unchanged since S8; sign-off on 3 threads; SIGNOFF PASS with 29 checks
S9,l1d_cache_1066,signoff,15.2,0.0,6.9,,0,6781.2,SIGNOFF PASS with 31 checks after an out-of-memory kill of the first try; no M1-M3 gap under 18 nm; 6409 M3 tip-to-side gaps under 25 nm (S.2), not sorted further
