# Raipur-CTC

Raipur-CTC is a complex FP16 tensor tile array, hardened as an ASAP7 macro for 850 MHz (1.176 ns at SS, 0.63 V, 100 C).
Eight identical tiles (`ctc_tile`) each form four complex products per cycle by the three-multiply decomposition and reduce them, with one truncating alignment to the largest exponent, into 41-bit accumulators that drain once to FP32.
The top level (`ctc_top`) holds ten 256x128 operand SRAMs, the B feeder that broadcasts pre-sums to all tiles, a 256x64 result FIFO, the sequencer and a register port on its own clock.
The array sustains 32 complex MACs per cycle within a job for K of 64 or more.

![ctc_top, routed](doc/images/ctc_top.png)

The top above is 466.6 x 233.3 um as routed, mended by five ECO rounds and closed by a Vt swap in run `top-eco-15` (flow variant eco_vt, from the committed files of 2d50f49; placed: doc/images/ctc_top_placed.png, run `top-final-14`'s placement): two rows of four tiles, the lower row mirrored, each A SRAM beside its tile, the B banks in the centre column and the result FIFO at the east end.
The routed tile (76.8 x 77.0 um, M1 to M6, rebuilt by `make-signoff-1`, whose figures equal those of `tile-route-2`) is in doc/images/ctc_tile.png. The pictures are drawn by doc/images/draw.tcl (`make pictures`).

## Status

The tile is signed off: `signoff run signoff/ctc_tile.toml` ends in SIGNOFF PASS on the layout of `tile-route-2` (`tile-signoff-2`, at 1d1d2da), and again, with every figure equal, on three rebuilds from an empty build folder (`tile-signoff-3` at 9773e4e's tile inputs; `tile-signoff-4` at e524537, with the bench run loader_rule; `tile-signoff-5`, by `make signoff` at c58c2d3 on a new machine).

The top is **not signed off**.
The top rebuilt from the committed files of a13c295 through its five ECO rounds (`top-final-11`, `top-eco-11` and `top-eco-13`) had its full sign-off run (`top-signoff-4`, recorded): every check of the layout passed, DRC, LVS, routing, equivalence, timing (setup +6.7 ps, hold +6.3 ps), electrical, clocks, IR and power among them, except gate simulation of one run through a fault of its simulator (a 'tool:' row, with an own event-driven check standing in).
Flat timing of the whole hierarchy on that layout then missed setup by 19.4 ps at SS and hold by 1.2 ps at FF (runs/flat_timing.rst).
The setup miss runs through a tile's input pin with a 1.85 ns transition: the tile's views state no transition limit and give its input constraints as scalars, and the top's SDC set no limit of its own, so neither the flow, the ECO nor sign-off judged the tiles' 3,976 input pins, and 1,089 of them were over 288 ps at SS.
The SDC now bars transitions over 320 ps on the whole level (3ae759b), and sign-off's electrical check then finds 814 pins over on that layout (`top-eco13-r5-limit`, worst 1.882 ns), which is the open electrical row.
The top is being rebuilt from its placement with the limit, with a buffer of its own for each SRAM clock pin (f206185) and the ECO's hold margin raised to 12 ps (5e743aa).
`make signoff` from an empty build folder on a new machine (`make-signoff-1`) rebuilt the tile, signed off again with equal figures (`tile-signoff-5`), and the top to its base GDS in 90 minutes with every figure equal to the earlier build's (`top-final-14`, as `top-final-13`: no overflow, 2 M6 markers at tile 2's edge left to the ECO, setup -8.06 ps in the flow's final report); it stopped in ECO round 1, whose repair session, rerouting the marked net alone, stopped on DRT-1231 at a pin that it had not touched.
Flat timing of that base layout (`top-final-13-flat`) reads what the tiles' views read (setup -11.3 ps at SS on the top's own load-port paths, hold -22.3 ps at FF ahead of the ECO's hold repair) and +22.3 ps of setup inside every tile: with the limit, no path loses slack inside a tile to a slow transition at its pin.
Each ECO round now routes every signal net from its guides (36eab7e), round obstructions at the markers that the earlier routes left and with those markers' nets' guides moved off the tile's edge (47c80b3, 398d851), and a repair session, where one is still needed, routes every net too (f3a7e7f).
So routed, rounds 1 and 2 (`top-eco-15`) were clean in their first sessions, 41 minutes each, and sign-off's slack, clocks and electrical checks on each read what the ECO read (`top-eco15-r1`, `top-eco15-r2`: after round 2, setup -16.1 ps, hold -21.7 ps at FF, 2 slew pins and none of them a tile's, clock slew over its bar on 2 pins); round 3 routed clean too and read setup -0.85 ps at SS and hold +7.12 ps at FF after its extraction (the ECO's reading); rounds 4 and 5 and the sign-off of the result remain (runs/top_first_route.rst).

Each figure names the run (runs/runs.rst) or check that made it; sign-off's own figures are in runs/signoff.csv. The top's figures below are those of `top-eco-13` round 5 (committed files of a13c295) unless a run says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | tile +15.4 ps (sign-off, every mode and corner); top +6.7 ps (sign-off, on the tiles' views); **-19.4 ps in flat timing of the whole hierarchy** (b_data[175] into tile 5, through its 1.85 ns input transition) | tile-signoff-2, top-signoff-4, `make flat-timing` |
| hold | slack >= 0 | tile +8.4 ps; top +6.3 ps at FF (sign-off); **-1.2 ps at FF on 4 endpoints in flat timing** (tile 5's out_data into the result path) | tile-signoff-2, top-signoff-4, `make flat-timing` |
| transition at every pin | at most 320 ps, the cells' limit | **814 of the tiles' input pins over at SS, worst 1.882 ns** on top-eco-13 round 5 (once the SDC states the limit; no pin of a cell or SRAM over); on the top rebuilt with the limit, **2 pins over after ECO round 2, worst 325.3 ps**, none a tile's | top-eco13-r5-limit, top-eco15-r2 |
| DRC, LVS, routing | no marker beyond a stock block's | tile passes; top passes (deck on 226 of 1,128 windows) | tile-signoff-2, top-signoff-4 |
| accumulate loop, each tile instance at SS | slack >= 0 | 248.1 ps in all eight | runs/loop_report.rst |
| throughput | >= 31.9 complex MACs per cycle | 32.000 | bench run `test=workload` |
| tile cells | 50,000 planned, at most 75,000 | 26,834 in the final synthesis, 27,455 in the first | tile-signoff-2, tile-synth-1 |
| top's own cells | 28,000 planned, at most 42,000 | 19,148 after synthesis; 33,660 logic cells (4,092.7 um2) after ECO round 5, most of the growth timing repair buffers | top-signoff-4, `make layout-figures-top` |
| tile outline | near square, at most 84 um tall, 58% start | 76.776 x 76.968 um, 58.5% at the floorplan, 63.1% routed | `make check-floorplan-tile`, `make layout-figures-tile` |
| top outline | about 2:1, channel at most 12 um | 466.6 x 233.3 um (2.00), every macro gap at most 11.88 um | `make layout-figures-top` |
| SLVT share | at most 32% of cells | tile 0.23%, top 0.71% of logic cells | `make layout-figures-tile`, `make layout-figures-top` |
| scan chains | at most 500 flops, one clock each | tile 8 chains of 299 to 305; top 72 chains of 74 to 456 (22,737 flops, chain 71 on cfg_clk); every chain shifts in simulation | `make check-scan-tile`, `make check-scan-top` |
| clock tree | tiles tapped early by their insertion delay | tile registers 206.7 to 243.2 ps at SS; top registers 434.3 to 708.4 ps at SS (mean 541.4), each tile's latest register within -23.6 to +11.6 ps of the top registers' mean; clock slew at TT 47.5 ps (bar 60) | `make clock-tree-tile`, `make clock-tree-top`, top-signoff-4 |
| port skew of clk | at most 58.8 ps | 44.8 ps at SS, 37.0 at TT, 32.6 at FF | top-signoff-4 |
| IR drop | 0.8% in the tile, 2.2% at the top | tile 0.22%; top 1.63% on VDD and 1.77% on VSS, fed at the bumps | tile-signoff-2, top-signoff-4 |
| power | estimate | tile 7.51 mW at TT on the workload; top 127.8 mW at TT on the workload (the tiles and SRAMs most of it) | tile-signoff-2, top-signoff-4 |
| mutants caught | 85% of 30, 70% of 20 control | tile 28/30 and 18/20, top 28/30 and 19/20 | tile-signoff-4, top-signoff-4 |
| coverage | 90% lines and branches | tile 100%/100%, top 99.1%/98.5% | tile-signoff-2, top-signoff-4 |
| four-state reset | no unknown control output after reset | none in 729 clk and 85 cfg_clk samples | `make check-xcheck` |
| register access lost to a clk reset | lost, csr_rdata 0, ERROR bit 6 | 3 of 3 cases pass in event-driven gate-level simulation of the final netlist | `make check-csr-lost` |
| CI | green, about 20 minutes or less | 13 of 13 steps in a fresh clone with an empty HOME, in 8 to 28 minutes on the runs recorded, last in 11 minutes at db0bfbe (runs/ci.rst) | `bash .ci/run` |

## Closed and open

Closed:
- Specification, interface and review table (doc/), reference model and its cases (model/, tests/cases/).
- RTL of both levels at full size, frozen at bea35d2; the bench's ten runs and loader_rule pass on RTL at both levels, with mutants and coverage above their bars.
- Both levels placed on their designed floorplans within the trial's bound (tile +36.3 ps, top +24.4 ps).
- The tile: routed, abstract written one corner per session, full sign-off PASS, and the same PASS with equal figures on three rebuilds from scratch.
- The top routed to GDS and mended by five ECO rounds from the committed files (top-eco-13), and its full sign-off run (top-signoff-4): every check of the layout passed but the gatesim 'tool:' item, before the transition limit was set.
- The top's clock tree keeps every clock sink under its clock gate (`make check-clock-gates-top` passes on each layout), and its layout is equivalent to the synthesised netlist and to the RTL (top-signoff-4).
- The port skew of clk and the clock slew at the registers, within their bars at every corner (top-signoff-4).
- The top's supply: the ECO adds the M2-to-M5 via stacks that the grid generator leaves out on rails under the tiles' edges, and the drop fed at the bumps is within its bar.
- An ECO stage on the routed database (flow/scripts/eco.tcl), one flow variant a round: clock-wire buffers, rail via stacks, port skew, a repeater for each pin over its slew limit, setup and hold repair, incremental global route and a detailed route of every signal net on its guides, round obstructions at the markers that earlier routes left and with those markers' nets' guides moved off the macro's edge (markers that outlive it are routed round obstructions in a repair session of its own, again of every net), extraction in a session of its own.
- The project's own checks, each seen to fail on bad inputs: floorplan, scan shift simulation, four-state reset simulation, register accesses lost to a clk reset (gate-level, event-driven), flat timing and loop report, Vt mix, utilization and channels, clock arrivals, and clock gates at the top. On top-eco-13 round 5 every one ran; flat timing reports the two misses above.
- CI green in a fresh clone; `make signoff` written (checks/signoff.sh).

Open (each miss is a row of signoff/pending with its figure):
- The top rebuilt with the transition limit: ECO rounds 4 and 5, then the full sign-off and the project's own checks on the result. Until then signoff/ctc_top.toml names a layout (eco5) that the present commit has not built. On the machine of `top-final-14` (12 threads) placement took 5 minutes, the tree 6, global routing 44 (37 of them in its repair), detailed routing 29 and the final report and base GDS 4; ECO round 1 took 41.
- Transition at the tiles' input pins (ctc_top:electrical): 814 pins over 320 ps at SS on top-eco-13 round 5. On the rebuilt base layout the flow's final report finds 24 pins over, none of them a tile's, and the ECO's first reading 59; sign-off has not judged it yet.
- Flat timing (ctc_top_flat_setup, ctc_top_flat_hold): setup -19.4 ps at SS through those transitions, and hold -1.2 ps at FF on paths out of a tile, 7.5 ps worse than on the tile's views (top-eco-13 round 5). On the rebuilt base layout, before any ECO round, flat timing equals the views' figures (top-final-13-flat); the ECO now repairs hold to 12 ps.
- Gate simulation of test reset_clk on the final netlist: sign-off's simulator computes the gate between csr_req and request_in_reg only at the next clock edge, after the flop has sampled (runs/top_eco.rst), so a write that the interface loses is performed. 'tool:' row, run again on every layout since, last on top-eco-13 round 5 in top-signoff-4, with the same result; `make check-csr-lost` stands in and passes.
- The grid generator's missing via stacks are mended in the ECO; they belong in the floorplan's grid script.
- `make signoff` has not run through: its first run from an empty build folder (`make-signoff-1`, 166 minutes) stopped in ECO round 1, and the top's sign-off and own checks then failed for want of its layout, as they should. On that machine its parts took 21 minutes for the tile to its views, 17 for the tile's full sign-off (3 jobs, beside the top), 90 for the top to its base GDS and 41 for ECO round 1; with five such rounds and the top's sign-off, about 6 to 7 hours, an estimate from the parts.
- Known weaknesses: the tile's views give its input constraints as scalars, with no dependence on the transition at the pin, so only flat timing shows what a slow input transition costs inside a tile; mutants that change nothing at the ports survive (a tile left out of reset, clock gates held open, input registers loaded without valid, drain registers changing after their result, a tile clock gate on the inverted clock); the top's register clock arrivals spread over 274 ps at SS (round 5); hold repair needs thousands of buffers (5,571 after the tree of top-cts-13); the choice of an SRAM clock tap is sensitive to placement (top-cts-12); an ECO round takes 40 to 100 minutes by machine, most of it in a detailed route of every signal net, and a route that keeps a marker costs a repair session that routes every net again; why a route that keeps most nets' wires stops on DRT-1231 at pins of untouched cells (top-eco-14 round 1, and the repair session of top-eco-15 round 1's first try) is not known, and routing every net from its guides avoids the stop without explaining it; the two M6 markers at tile 2's edge come from a global-route guide along the tile's edge, which the ECO moves for the markers' nets only, while the global route and the base layout's route keep making them.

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
| `make top-place`, `make top-final`, `make top` | the top's flow to placement, to its first GDS (flow variant base), and through the ECO stage's five rounds (flow/scripts/eco.tcl, flow variants eco to eco5) and its closing Vt swap (flow/scripts/eco_vt.tcl) to the GDS that sign-off judges (eco_vt) |
| `make bumps` | regenerates signoff/ctc_top.bumps.toml, the top's supply feed points, from its power grid |
| `make check-scan-tile`, `make check-scan-top` | scan shift simulation through every chain of a level's final netlist |
| `make check-xcheck` | four-state Icarus simulation of the top from reset |
| `make check-csr-lost`, `make check-csr-lost-fails` | event-driven gate-level simulation (Icarus) of the top's final netlist: register accesses lost to a reset of the clk domain; and its bad input |
| `make flat-timing`, `make loop-report` | flat timing of the whole hierarchy, and the accumulate-loop slack of each tile instance |
| `make layout-figures-tile`, `make clock-tree-top` and the like | Vt mix, utilization, channels and clock arrivals of a level |
| `signoff run signoff/ctc_top.toml` | the sign-off of a level; `-D variant=eco2` judges the top's layout of another flow variant (the default is eco_vt) |

Builds go to `build/`, which may be a link to a cache folder outside the checkout.
