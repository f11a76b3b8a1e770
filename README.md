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

The top is **not signed off**: its full sign-off ends in SIGNOFF OPEN, with every check passing but gate simulation of one run, which fails through a fault of sign-off's simulator (a 'tool:' row in signoff/pending, with an own event-driven check standing in).
That run, `top-signoff-6` (recorded, at 2d50f49), judged the top rebuilt from its placement with a transition limit of 320 ps on the whole level (3ae759b), mended by five ECO rounds and closed by a Vt swap (`top-final-14`, `top-eco-15`, flow variant eco_vt): DRC, LVS, routing, equivalence, timing (setup +6.0 ps at SS, hold +8.9 ps at FF), electrical, clocks (clock slew 43.4 ps at TT, port skew of clk 45.5 ps at SS), IR (1.61%) and power among the checks that pass.
Flat timing of the whole hierarchy on the same layout meets every mode and corner (setup +0.1 ps at SS, hold +1.4 ps at FF; runs/flat_timing.rst), and every own check of the project passes.
Each ECO round routes every signal net from its guides, round obstructions at the markers that the earlier routes left and with those markers' nets' guides moved off the tile's edge; all five rounds of `top-eco-15` routed clean in their first sessions (36 to 41 minutes each).
The last round's unfold step left one path, to the output res_valid, 0.87 ps short in sign-off, and flat timing found one more, scan_in[38] into tile 4, 16.4 ps short where the tile's view read +26.3 ps; the closing Vt swap (flow/scripts/eco_vt.tcl) swaps the logic cells of paths under 5 ps at SS, and of paths into a tile's input pin under 50 ps, to their SLVT twins, which share outline and pins, so no route runs (25 cells).
`make signoff` has run from an empty build folder as far as ECO round 1 (`make-signoff-1`, on the code before the ECO's present routing); the remaining stages ran from its stamps in later runs of `make top` and sign-off, not in one run (runs/top_first_route.rst, runs/top_signoff.rst).

Each figure names the run (runs/runs.rst) or check that made it; sign-off's own figures are in runs/signoff.csv. The top's figures below are those of `top-eco-15` with its closing Vt swap (flow variant eco_vt, committed files of 2d50f49) unless a run says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | tile +15.4 ps (sign-off, every mode and corner); top +6.0 ps (sign-off, on the tiles' views); +0.1 ps in flat timing of the whole hierarchy (scan_in[38] into tile 4) | tile-signoff-2, top-signoff-6, `make flat-timing` |
| hold | slack >= 0 | tile +8.4 ps; top +8.9 ps at FF (sign-off); +1.4 ps at FF in flat timing (tile 7's out_data into the result path) | tile-signoff-2, top-signoff-6, `make flat-timing` |
| transition at every pin | at most 320 ps, the cells' limit | no pin over at any corner, tiles' input pins included (sign-off's electrical check, with the limit in the SDC); on top-eco-13 round 5, before the limit, 814 of the tiles' input pins were over at SS, worst 1.882 ns | top-signoff-6, top-eco13-r5-limit |
| DRC, LVS, routing | no marker beyond a stock block's | tile passes; top passes (deck on 226 of 1,128 windows) | tile-signoff-2, top-signoff-6 |
| accumulate loop, each tile instance at SS | slack >= 0 | 248.1 ps in all eight | runs/loop_report.rst |
| throughput | >= 31.9 complex MACs per cycle | 32.000 | bench run `test=workload` |
| tile cells | 25,000 planned, at most 37,500 | 26,834 in the final synthesis, 27,455 in the first | tile-signoff-2, tile-synth-1, tile-limits-1 |
| top's own cells | 19,000 planned (its synthesis at LANES = 4), at most 28,500 | 19,148 after synthesis; 38,385 logic cells (4,450.0 um2) in the final layout, most of the growth timing and hold repair buffers and the ECO's clock and port buffers | top-signoff-6, top-limits-1, `make layout-figures-top` |
| tile outline | near square, at most 84 um tall, 58% start, die at most 5,950 um2 | 76.776 x 76.968 um (5,909.3 um2), 58.5% at the floorplan, 63.1% routed | `make check-floorplan-tile`, `make layout-figures-tile`, tile-limits-1 |
| top outline | about 2:1, channel at most 12 um, die at most 109,000 um2 | 466.6 x 233.3 um (108,872.7 um2, 2.00), every macro gap at most 11.88 um | `make layout-figures-top`, top-limits-1 |
| SLVT share | at most 32% of cells | tile 0.23%, top 1.14% of logic cells | `make layout-figures-tile`, `make layout-figures-top` |
| scan chains | at most 500 flops, one clock each | tile 8 chains of 299 to 305; top 72 chains of 74 to 456 (22,737 flops, chain 71 on cfg_clk); every chain shifts in simulation | `make check-scan-tile`, `make check-scan-top` |
| clock tree | tiles tapped early by their insertion delay | tile registers 206.7 to 243.2 ps at SS; top registers 442.5 to 772.2 ps at SS (mean 587.6), each tile's latest register 47.2 to 72.4 ps ahead of the top registers' mean; clock slew at TT 43.4 ps (bar 60) | `make clock-tree-tile`, `make clock-tree-top`, top-signoff-6 |
| port skew of clk | at most 58.8 ps | 45.5 ps at SS, 35.8 at TT, 31.7 at FF | top-signoff-6 |
| IR drop | 0.8% in the tile, 2.2% at the top | tile 0.22%; top 1.40% on VDD and 1.61% on VSS, fed at the bumps | tile-signoff-2, top-signoff-6 |
| power | estimate | tile 7.51 mW at TT on the workload; top 128.0 mW at TT on the workload (the tiles and SRAMs most of it) | tile-signoff-2, top-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 control | tile 28/30 and 18/20, top 28/30 and 19/20 | tile-signoff-4, top-signoff-6 |
| coverage | 90% lines and branches | tile 100%/100%, top 99.1%/98.5% | tile-signoff-2, top-signoff-6 |
| four-state reset | no unknown control output after reset | none in 729 clk and 85 cfg_clk samples | `make check-xcheck` |
| register access lost to a clk reset | lost, csr_rdata 0, ERROR bit 6 | 3 of 3 cases pass in event-driven gate-level simulation of the final netlist | `make check-csr-lost` |
| CI | green, about 20 minutes or less | 15 of 15 steps in a fresh clone with an empty HOME (13 before the bound assertions), in 8 to 28 minutes on the runs recorded, last in 13 minutes at aef1706 (runs/ci.rst) | `bash .ci/run` |

## Closed and open

Closed:
- Specification, interface and review table (doc/), reference model and its cases (model/, tests/cases/).
- RTL of both levels at full size, frozen at bea35d2; the bench's ten runs and loader_rule pass on RTL at both levels, with mutants and coverage above their bars.
- Both levels placed on their designed floorplans within the trial's bound (tile +36.3 ps, top +24.4 ps).
- The tile: routed, abstract written one corner per session, full sign-off PASS, and the same PASS with equal figures on three rebuilds from scratch.
- The top routed to GDS with the transition limit, mended by five ECO rounds and a closing Vt swap (top-eco-15), and its full sign-off run (top-signoff-6): every check passes but the gatesim 'tool:' item, DRC, LVS, routing, equivalence, timing, electrical (tiles' input pins included), clocks, IR and power among them.
- Flat timing of the whole hierarchy on that layout meets setup and hold in every mode and at every corner, and the accumulate loop has 248.1 ps in every tile instance (runs/flat_timing.rst, runs/loop_report.rst).
- The top's clock tree keeps every clock sink under its clock gate (`make check-clock-gates-top` passes on each layout), and its layout is equivalent to the synthesised netlist and to the RTL (top-signoff-6).
- The port skew of clk and the clock slew at the registers, within their bars at every corner (top-signoff-6).
- The top's supply: the ECO adds the M2-to-M5 via stacks that the grid generator leaves out on rails under the tiles' edges, and the drop fed at the bumps is within its bar.
- An ECO stage on the routed database (flow/scripts/eco.tcl), one flow variant a round: clock-wire buffers, rail via stacks, port skew, a repeater for each pin over its slew limit, setup and hold repair, incremental global route and a detailed route of every signal net on its guides, round obstructions at the markers that earlier routes left and with those markers' nets' guides moved off the macro's edge (markers that outlive it are routed round obstructions in a repair session of its own, again of every net), extraction in a session of its own; then a closing Vt swap without routing (flow/scripts/eco_vt.tcl).
- The project's own checks, each seen to fail on bad inputs: floorplan, scan shift simulation, four-state reset simulation, register accesses lost to a clk reset (gate-level, event-driven), flat timing and loop report, Vt mix, utilization and channels, clock arrivals, and clock gates at the top. On the top's present layout every one ran and passed (top-signoff-6).
- CI green in a fresh clone; `make signoff` written (checks/signoff.sh).
- Hand-off views of both levels (`make views`, into build/views/): GDS, LEF abstract, Liberty at slow, typical and fast (one session a corner, without driving cells), the final netlist, SPEF for each corner and the SDC of each mode. `make check-views` reads each Liberty in OpenSTA and each LEF in OpenROAD and compares their pins with the netlist's ports and the LEF's size with the die; it passed on the present layouts and failed on each of seven damaged copies (`make check-views-fails`). The platform has one extraction rule set, so the three SPEF files of a level are the same extraction; the top's Liberty rests on the SRAMs' typical-only model at every corner, so its figures are estimates.
- Integration notes for the cluster (doc/integration.rst): abstract, pins by edge, clocks and resets, power and bumps, scan, timing views, and what was run.
- Bound assertions (tb/ctc_bind_assertions.sv, `make check-assertions`) in the RTL runs of the bench: every tile leaves reset with the top, each tile's gated clock stops within two cycles of its enable falling and passes only whole high phases, the enable follows the tile's operands by the specification's bounds, pin registers load only with valid, and drain outputs hold after their result. Each of the seven mutants that sign-off's bench cannot see (top 15, 24 and 91; tile 8, 9, 99 and 105) fails them (`make check-assertions-fails`, one fault patch each). Sign-off's bench may not reach inside the design, so these assertions run in the project's own RTL runs only; sign-off's mutant counts and the netlist runs leave them out.

Open (each miss is a row of signoff/pending with its figure):
- Gate simulation of test reset_clk on the final netlist: sign-off's simulator computes the gate between csr_req and request_in_reg only at the next clock edge, after the flop has sampled (runs/top_eco.rst), so a write that the interface loses is performed. 'tool:' row, run again on every layout since, last on the present layout in top-signoff-6, with the same result; `make check-csr-lost` stands in and passes. The top is not signed off while it stands.
- `make signoff` has not run through in one run. Its run from an empty build folder (`make-signoff-1`, 166 minutes) stopped in ECO round 1, on code that the ECO's present routing replaced; the stages after it ran from its stamps in later runs. Measured on this machine, the parts take 21 minutes for the tile to its views, 17 for the tile's full sign-off (3 jobs, beside the top), 90 for the top to its base GDS, 36 to 41 for each of five ECO rounds (about 3 hours 15 minutes in all), 8 for the Vt swap, 28 for the top's full sign-off and about 15 for the own checks beside it: about 6 hours in one run, an estimate from the parts.
- The grid generator's missing via stacks are mended in the ECO of the present path; the second path below adds them in its grid step.
- The top's second path (flow variant base2, `make top2-*`, runs/top_closure.rst) takes each class of the ECO's work back to its cause: the rail stacks in the grid step (69 added, none missing on its floorplan), an M6 blockage along the tiles' edges, long clock leaves and late clock gates mended at the tree stage, repairs 20% under the slew limit, and clocks routed from M5 as they are estimated; one closing ECO round (flow/scripts/eco_close.tcl) routes only the nets it changes. Measured so far: at the tree stage 98.2% of the top's registers lie within 60 ps of their mean at SS (92.9% on the present path) and hold repair adds 5,146 buffers (5,571), best of five trials (top2-cts-1 to -5); at global route, with clocks routed from M5 as they are estimated, 96.0% stay within 60 ps (77.6%) and the layout holds 6,218 hold buffers (12,673), in 13 minutes of global route (44). Its detailed route (top2-route-1, 29 minutes) came out clean, with no marker at the tiles' edges, on 28,861 logic cells (35,044 in the present path's base layout) and 504,877 um of wire (doc/images/ctc_top_base2.png, drawn by doc/images/draw.tcl from variant base2b; `make pictures` draws it from base2). Before any ECO it misses more than the present path's base layout did: setup -17.95 ps (-8.06), hold -39.84 ps at FF on a scan path (-22.73), 7 pins over the slew limit (59) and 103 register clock pins over 50 ps at SS (184). Clock slew at the tree stage is not yet within the bar (75 pins over 50 ps at SS on placement parasitics). These runs used flow variant base2b, started by hand from base2's placement at the committed scripts of 491c283 with the tree stage at 4 threads; `make top2-*` rebuilds them in variant base2 at 12. The second path has not been routed through its ECO or signed off, and `make signoff` stays on the present path until it signs off at least as well.
- Known weaknesses: the second path repeats code of the present path while both stand (the rail stacks, the SRAM taps of flow/ctc_top/cts_post.tcl, the ECO's snapshot), since the present path's scripts stay unchanged so that its stages keep their hashes, and the repeats go with it once the second path signs off; the second path's tree step spends most of its stage's 20 to 30 minutes in single-threaded Tcl; the closure report tells the register port's registers from clk's by their net names and arrivals under 200 ps; the top's constraints set driving cells even where NO_DRIVING_CELLS asks for none, so the views' script mutes set_driving_cell while it reads them; the tile's views give its input constraints as scalars, with no dependence on the transition at the pin, so only flat timing shows what a slow input transition costs inside a tile (42.7 ps on scan_in[38] into tile 4), and the Vt swap allows for it with a margin of 50 ps on paths into the tiles' pins rather than by timing them; flat timing's margins are thin (setup +0.1 ps, hold +1.4 ps); the tiles' registers are clocked 47 to 72 ps ahead of the top's registers' mean at SS, since the ECO's clock and port buffers made the top's registers later while the tiles' taps stayed; the ECO reads its port budgets against the reference pin chosen when a round starts, so a round that moves that pin's clock reads figures that the layout does not have (round 5: setup -41.69 ps in the ECO's reading, -0.87 ps in sign-off's); mutants that change nothing at the ports survive in sign-off's count (a tile left out of reset, clock gates held open, input registers loaded without valid, drain registers changing after their result, a tile clock gate on the inverted clock), each caught only by the bound assertions of the project's RTL runs; hold repair needs thousands of buffers; the choice of an SRAM clock tap is sensitive to placement (top-cts-12); an ECO round takes 36 to 100 minutes by machine, most of it in a detailed route of every signal net; why a route that keeps most nets' wires stops on DRT-1231 at pins of untouched cells (top-eco-14 round 1, and the repair session of top-eco-15 round 1's first try) is not known, and routing every net from its guides avoids the stop without explaining it; the two M6 markers at tile 2's edge come from a global-route guide along the tile's edge, which the ECO moves for the markers' nets only, while the global route and the base layout's route keep making them; the guide move was tried offline on net9211 alone; in top-eco-15 it moved two of that net's guide boxes in round 1 and none after.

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
| `make views`, `make check-views`, `make check-views-fails` | the hand-off views of both levels into build/views/, their check against the netlists and dies, and its bad inputs |
| `make check-assertions`, `make check-assertions-fails` | the bench's RTL runs with the bound assertions, and the fault patches that each must catch |
| `make top2-cts`, `make top2-grt`, `make top2-final`, `make top2-eco` | the top's second path (flow variant base2, flow/ctc_top/base2.mk) to its tree, global route, GDS, and its closing ECO round (base2_eco) |
| `signoff run signoff/ctc_top.toml` | the sign-off of a level; `-D variant=eco2` judges the top's layout of another flow variant (the default is eco_vt) |

Builds go to `build/`, which may be a link to a cache folder outside the checkout.
