# Raipur-CTC

Raipur-CTC is a complex FP16 tensor tile array, hardened as an ASAP7 macro for 850 MHz (1.176 ns at SS, 0.63 V, 100 C).
Eight identical tiles (`ctc_tile`) each form four complex products per cycle by the three-multiply decomposition and reduce them, with one truncating alignment to the largest exponent, into 41-bit accumulators that drain once to FP32.
The top level (`ctc_top`) holds ten 256x128 operand SRAMs, the B feeder that broadcasts pre-sums to all tiles, a 256x64 result FIFO, the sequencer and a register port on its own clock.
The array sustains 32 complex MACs per cycle within a job for K of 64 or more.

![ctc_top, routed](doc/images/ctc_top.png)

The top above is 466.6 x 233.3 um as routed and mended in run `top-eco-9` round 3 (flow variant eco3; placed: doc/images/ctc_top_placed.png, run `top-place-5`): two rows of four tiles, the lower row mirrored, each A SRAM beside its tile, the B banks in the centre column and the result FIFO at the east end.
The routed tile (76.8 x 77.0 um, M1 to M6, run `tile-route-2`) is in doc/images/ctc_tile.png. The pictures are drawn by doc/images/draw.tcl (`make pictures`).

## Status

The tile is signed off: `signoff run signoff/ctc_tile.toml` ends in SIGNOFF PASS on the layout of `tile-route-2` (run `tile-signoff-2`, recorded at commit 1d1d2da), and again on the tile rebuilt from scratch in an empty build folder, with every figure equal (`tile-signoff-3`, at commit 9773e4e's tile inputs), and a third time on another rebuild with the bench run loader_rule added (`tile-signoff-4`, at commit e524537: every figure equal, mutants 28 of 30 and 18 of 20 with the same survivors).
The top is **not signed off**. Its layout holds the corrected clock tree (`top-cts-9`), routed clean (`top-route-9`, `top-final-9`) and mended by five rounds of the ECO stage (`top-eco-9`, flow variants eco to eco5).
The full sign-off of round 2 (`top-signoff-3`, recorded) is SIGNOFF OPEN: 25 checks pass, among them DRC, LVS, routing, equivalence with the synthesised netlist and the RTL, bench, coverage, mutants, power and IR; open are hold at TT and FF (-13.7 ps, ld_valid into one register), slew on 14 pins, the port skew of clk (104 ps against 58.8), and gate simulation of one run through a fault of its simulator (a 'tool:' row, with an own event-driven check standing in).
Rounds 3 and 4 were judged by sign-off's slack, clocks and electrical checks only: round 3 passed port skew and left hold -4.1 ps at FF, slew on 5 pins and clock slew at TT on 10 pins; round 4 left hold -6.35 ps at FF, slew on 1 pin and clock slew at TT on 7 pins (runs/top_eco.rst).
Round 5 (eco5) is the layout that signoff/ctc_top.toml names. In the ECO's own view it meets setup (+0.07 ps at SS), hold (+6.96 ps at FF), slew and capacitance, with clock slew 56.4 ps at SS at worst; sign-off has not judged it. Its databases, with those of every earlier round, were lost with the build folder when the machine was replaced, before sign-off's checks on it ended. `make top` rebuilds the top from the committed files through the five rounds, and that rebuild is what the full sign-off will judge. On a first new machine it repeated the base layout exactly (top-final-10), ran round 1 and stopped in round 2 on one M2 spacing marker at a pin of tile 5's A SRAM (top-eco-10); the ECO's route now routes again, up to twice, the nets that a route's markers name, with their wires destroyed. On the present machine (2.0 GHz cores), with the top pinned at 12 threads, the base layout and round 1 repeat top-final-10 and top-eco-10's round 1 in every figure (top-final-11, 2 hours; top-eco-11, 91 minutes), and sign-off's slack, clocks and electrical checks on round 1 read the ECO's own figures. Round 2's route left one M2 spacing marker beside tile 5's A SRAM, on a slew repeater's net that the incremental global route guides down the gcell column that the SRAM's edge cuts. Routing the net again in the same session did not clear it: on the same guide (top-eco-11), with obstructions round the marker (top-eco-12; the detailed router reads no obstruction made after its first call in a session), or with the net's guides moved a gcell off the edge (top-eco-13). A repair session of its own (a6a5ea7), whose first route the obstructions precede, routed round 2 clean (top-eco-13, runs/top_eco.rst). Sign-off's slack, clocks and electrical checks on the rebuilt round 2 read setup -17.9 ps at SS, hold -41.5 ps at FF, slew on 3 pins and clock slew at TT of 140.9 ps on 43 pins, with port skew within its bar. Round 3 then routed clean at its first call, and the same checks on it read setup +7.6 ps, hold -1.6 ps at FF on 5 endpoints, no slew pin and clock slew at TT of 77.9 ps on 2 pins (top-eco-13). Round 4 routed clean as well (its own summary: hold -6.2 ps at FF and -12.4 ps at SS, no slew pin; not judged by sign-off), and round 5 was started on it.
Each figure names the run (runs/runs.rst) or check that made it. Sign-off's own figures are in runs/signoff.csv. The figures below come from the commits up to 9a6f656 (ECO round 3 and before) and, for the tile's rebuild, 9773e4e; rounds 4 and 5 are described in runs/top_eco.rst, and runs/ describes each run.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | tile +15.4 ps (sign-off, every mode and corner); top +8.4 ps on round 2 (sign-off), +0.25 ps on round 3 (sign-off's slack check; +0.3 ps in flat timing of the whole hierarchy) | tile-signoff-2, top-signoff-3, top-eco3-check, `make flat-timing` on round 3 |
| hold | slack >= 0 | tile +8.4 ps (sign-off); top round 2 -13.7 ps at FF on 13 endpoints, -5.4 ps at TT on 1; round 3 -4.1 ps at FF on 9 endpoints (sign-off), -11.5 ps in flat timing | tile-signoff-2, top-signoff-3, top-eco3-check, `make flat-timing` |
| DRC, LVS, routing | no marker beyond a stock block's | tile passes; top round 2: DRC (deck on 226 of 1,128 windows), LVS and routing pass; round 3: LVS and routing pass, DRC not yet run | tile-signoff-2, top-signoff-3, top-eco3-check |
| accumulate loop, each tile instance at SS | slack >= 0 | 248.1 ps in all eight | runs/loop_report.rst |
| throughput | >= 31.9 complex MACs per cycle | 32.000 | bench run `test=workload` |
| tile cells | 50,000 planned, at most 75,000 | 26,834 in the final synthesis, 27,455 in the first | tile-signoff-2, tile-synth-1 |
| top's own cells | 28,000 planned, at most 42,000 | 19,390 after synthesis; 33,640 logic cells (4,070.8 um2) after ECO round 3, of them about 14,000 timing repair buffers (13,933 after round 1) | top-synth-3, `make layout-figures-top` on top-eco-9 round 3 |
| tile outline | near square, at most 84 um tall, 58% start | 76.776 x 76.968 um, 58.5% at the floorplan, 63.1% routed | `make check-floorplan-tile`, `make layout-figures-tile` |
| top outline | about 2:1, channel at most 12 um | 466.6 x 233.3 um (2.00), every macro gap at most 11.88 um | `make layout-figures-top` on top-eco-9 round 3 |
| SLVT share | at most 32% of cells | tile 0.23%, top 0.62% of logic cells | `make layout-figures-tile`, `make layout-figures-top` on top-eco-9 round 3 |
| scan chains | at most 500 flops, one clock each | tile 8 chains of 299 to 305; top 72 chains of 74 to 456 (chain 71 on cfg_clk); every chain shifts in simulation | `make check-scan-tile`, `make check-scan-top` on top-eco-9 round 3 |
| clock tree | tiles tapped early by their insertion delay | tile registers 206.7 to 243.2 ps at SS; top registers 425.3 to 688.1 ps at SS (mean 540.7), each tile's latest register within 18.2 ps of the top registers' mean; clock slew at TT 111.9 ps on round 3 (bar 60; 10 pins over, those the round moved) | `make clock-tree-tile`, `make clock-tree-top` on top-eco-9 round 3, top-eco3-check |
| port skew of clk | at most 58.8 ps | top round 2 104.0 ps at SS; round 3 48.4 ps, within the bar at every corner | top-signoff-3, top-eco3-check |
| IR drop | 0.8% in the tile, 2.2% at the top | tile 0.22%; top 1.62% on VDD and 1.73% on VSS, fed at the bumps | tile-signoff-2, top-signoff-3 |
| power | estimate | tile 7.51 mW at TT on the workload; top 127.6 mW at TT on the workload (the tiles and SRAMs most of it) | tile-signoff-2, top-signoff-3 |
| mutants caught | 85% of 30, 70% of 20 control | tile 28/30 and 18/20, top 28/30 and 19/20 | tile-signoff-2, top-signoff-2 and -3 |
| coverage | 90% lines and branches | tile 100%/100%, top 99.1%/98.5% | tile-signoff-2, top-signoff-2 and -3 |
| four-state reset | no unknown control output after reset | none in 729 clk and 85 cfg_clk samples | `make check-xcheck` |
| register access lost to a clk reset | lost, csr_rdata 0, ERROR bit 6 | 3 of 3 cases pass in event-driven gate-level simulation of the final netlist | `make check-csr-lost` on top-eco-9 round 3 |
| CI | green, about 20 minutes | 13 of 13 steps in a fresh clone with an empty HOME: in 21 minutes at 1d1d2da and at bff0444, in about 19 minutes at bedd6f3, in about 28 minutes at 49534a0 (beside an ECO route), in 8 minutes at 9773e4e (beside the top's rebuild), in 23 minutes at 08c6840 on a machine with 2.0 GHz cores (beside an ECO round), in 18 minutes at ad6ad10 (niced, beside an ECO round), and in 18 minutes at 7dbba4c (niced, beside an ECO round) | `bash .ci/run` |

## Closed and open

Closed:
- Specification, interface and review table (doc/), reference model and its cases (model/, tests/cases/).
- RTL of both levels at full size, frozen at bea35d2; the bench's ten runs pass on RTL at both levels, with mutants and coverage above their bars.
- Both levels placed on their designed floorplans within the trial's bound (tile +36.3 ps, top +24.4 ps).
- The tile: routed, abstract written one corner per session, full sign-off PASS, and the same PASS with equal figures on a rebuild from scratch.
- The top's clock tree keeps every clock sink under its clock gate (`make check-clock-gates-top` passes on top-final-9 and on each ECO round's layout), and its layout is equivalent to the synthesised netlist and to the RTL (top-signoff-3 on round 2; top-eco3-check on round 3).
- The top's full sign-off on ECO round 2 (top-signoff-3): every check passes but the four open rows below.
- The port skew of clk: ECO round 3 counts port registers as sign-off does (any timing path to a port), delays the early leaf beside ld_ready whole and moves late port registers up their branch; sign-off's clocks check finds 48.4 ps at SS, within the bar at every corner.
- The top's supply: the ECO adds the M2-to-M5 via stacks that the grid generator leaves out on rails under the tiles' edges (52 on VDD, 17 on VSS), and the drop fed at the bumps is within its bar.
- An ECO stage on the routed database (flow/scripts/eco.tcl), one flow variant a round: clock-wire buffers, rail via stacks, port skew, a repeater for each pin over its slew limit, setup and hold repair, incremental route (markers that outlive it are routed round obstructions in a repair session of its own), extraction in a session of its own; it reads the SDC after the parasitics, so that its port budgets count from sign-off's reference register.
- The project's own checks, each seen to fail on bad inputs: floorplan, scan shift simulation, four-state reset simulation, register accesses lost to a clk reset (gate-level, event-driven), flat timing and loop report, Vt mix, utilization and channels, clock arrivals, and clock gates at the top.
- CI green in a fresh clone; `make signoff` written (checks/signoff.sh).

Open (each sign-off miss is a row of signoff/pending with its figure; the rows give round 4's sign-off figures, since round 5 has none yet):
- The top's layout must be rebuilt through eco5: the databases of top-eco-9 were lost with the build folder. The rebuild (`make top`) has repeated the base layout and round 1 (top-final-11, top-eco-11) and has built rounds 2 to 4 (top-eco-13). Round 2's route left one marker beside tile 5's A SRAM that no retry in the round's session cleared. Those retries were the marked net routed again on its guide (e524537), with routing obstructions (ad6ad10, taken out by 7cdd284), and with its guides moved a gcell off the SRAM's edge (8e18488). A repair session of its own, whose first route reads obstructions round the marker (a6a5ea7), cleared it. The in-session retries cost 1 hour 41 minutes there and cleared nothing. They stay, so that a rebuild repeats the layout. Until the rebuild reaches eco5, sign-off can judge only the rounds built.
- Round 5 has not been judged by sign-off. Round 4, its input, read hold -6.35 ps at FF on 28 endpoints (a copy of a clock buffer loaded a clock gate's weak output and made its branch later), slew on 1 pin at SS (0.3263 ns) and clock slew at TT up to 96.0 ps on 7 pins (driver copies that fell beside their drivers, the point on the way lying over a macro). Round 5 takes the copies out, puts a buffer at each far cluster, upsizes the slew driver and repairs hold last; the ECO's own view then reads no miss but clock slew of 56.4 ps at SS on the two SRAM write registers (runs/top_eco.rst).
- No rule deck has run on rounds 3 to 5, and no full sign-off run has been recorded on them.
- Gate simulation of test reset_clk on the final netlist: sign-off's simulator computes the gate between csr_req and request_in_reg only at the next clock edge, after the flop has sampled (runs/top_eco.rst), so a write that the interface loses is performed. 'tool:' row, run again on rounds 2 and 3, on the rebuilt round 1 (top-eco-10 and top-eco-11, sign-off 1.6d) and on the base layout rebuilt at 12 threads (top-final-11) with the same result; `make check-csr-lost` stands in and passes on round 3.
- `make top` runs the ECO as five flow variants from the base layout, each round with the committed script. The layouts of top-eco-9 were made by the script as it stood at each round: round 1 by eco.tcl of 65c7843 stopped after one round, with the flow's SDC; round 2 by that of 17741a6, from round 1's own database and SPEF; round 3 by that of ba5392f with 9a6f656's slew step, reading the SDC again after its clock edits (9a6f656 reads it once); rounds 4 and 5 by the steps that 9773e4e holds. The rebuild will differ from top-eco-9 in rounds 1 to 3, and its figures, not top-eco-9's, are what sign-off will judge.
- The grid generator's missing via stacks are mended in the ECO; they belong in the floorplan's grid script, which would need the top rebuilt from its floorplan.
- The bench run loader_rule (the tightest legal fill order, then the hang that breaking the rule causes and its recovery by rst_n) passes in sign-off's bench and coverage checks at both levels and in gate simulation of the rebuilt round 1 (build/so/tile_loader, build/so/top_loader, at 912e905 plus the run), and in the tile's full sign-off tile-signoff-4, whose mutants it joined (it caught none of the four survivors). The top's mutants with it (top-mutants-4, sign-off's mutants check alone) catch 28 of 30 and 19 of 20, with the same three survivors.
- `make signoff` has not been run through from a clean checkout, so its duration is not measured. Its parts, run separately from an empty build folder on the present machine (2.0 GHz cores), took 49 minutes for the tile to its views, 37 minutes for the tile's full sign-off (3 jobs, beside the top), 2 hours for the top to its base GDS and 91 minutes for ECO round 1; round 2 took over 70 minutes to the end of its first route. With five rounds and the top's full sign-off (52 to 80 minutes on earlier machines), an estimate from these parts is about 12 hours on this machine; on the faster machine before it the same parts took 18 and 56 minutes and 42 minutes a round.
- Known weaknesses: mutants that change nothing at the ports survive (a tile left out of reset, clock gates held open, input registers loaded without valid, drain registers changing after their result, a tile clock gate on the inverted clock); the top's register clock arrivals spread over 282 ps at SS on round 3, the latest behind the ECO's clock repeaters; hold repair needs thousands of buffers (13,933 timing repair buffers in the top after round 1); an ECO round takes 70 to 90 minutes, most of it in a detailed route whose first two passes visit the whole die even when the other nets' wires are kept (21 to 27 minutes each at 12 threads on 2.0 GHz cores), so the five rounds bound a rebuild of the top and each retry of a route costs about an hour; ECO rounds 3 and 4 ended, after writing their results, with corrupted command names, since eco.tcl was edited while they ran and OpenROAD reads a script as it runs it; each round now runs a copy taken at its start.

## RTL freeze

The RTL is frozen at commit bea35d2.
Any later change to rtl/ needs a reason from a report, a review finding or a failing test, named in its commit message.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` |
| `make ci` | model test, case files unchanged, the four-state reset simulation and its bad input, bench, coverage and mutants at both levels, the tile through placement with its checks and its scan shift simulation, the top's synthesis, `signoff run --early` at both levels, the floorplan check and its bad inputs |
| `make signoff` | both levels to GDS, the full sign-off of both, and every check of the project's own (checks/signoff.sh) |
| `make cases` | regenerates tests/cases/ from model/gen_cases.py |
| `make tile`, `make tile-abstract` | the tile's flow to GDS, and its abstract (one session a corner) |
| `make top-place`, `make top-final`, `make top` | the top's flow to placement, to its first GDS (flow variant base), and through the ECO stage's five rounds (flow/scripts/eco.tcl, flow variants eco to eco5) to the GDS that sign-off judges (eco5) |
| `make bumps` | regenerates signoff/ctc_top.bumps.toml, the top's supply feed points, from its power grid |
| `make check-scan-tile`, `make check-scan-top` | scan shift simulation through every chain of a level's final netlist |
| `make check-xcheck` | four-state Icarus simulation of the top from reset |
| `make check-csr-lost`, `make check-csr-lost-fails` | event-driven gate-level simulation (Icarus) of the top's final netlist: register accesses lost to a reset of the clk domain; and its bad input |
| `make flat-timing`, `make loop-report` | flat timing of the whole hierarchy, and the accumulate-loop slack of each tile instance |
| `make layout-figures-tile`, `make clock-tree-top` and the like | Vt mix, utilization, channels and clock arrivals of a level |
| `signoff run signoff/ctc_top.toml` | the sign-off of a level; `-D variant=eco2` judges the top's layout of another flow variant (the default is eco5) |

Builds go to `build/`, which may be a link to a cache folder outside the checkout.
