# Raipur-CTC

Raipur-CTC is a complex FP16 tensor tile array, hardened as an ASAP7 macro for 850 MHz (1.176 ns at SS, 0.63 V, 100 C).
Eight identical tiles (`ctc_tile`) each form four complex products per cycle by the three-multiply decomposition and reduce them, with one truncating alignment to the largest exponent, into 41-bit accumulators that drain once to FP32.
The top level (`ctc_top`) holds ten 256x128 operand SRAMs, the B feeder that broadcasts pre-sums to all tiles, a 256x64 result FIFO, the sequencer and a register port on its own clock.
The array sustains 32 complex MACs per cycle within a job for K of 64 or more.

![ctc_top, placed](doc/images/ctc_top_placed.png)

The top above is 466.6 x 233.3 um as placed in run `top-place-2`: two rows of four tiles, the lower row mirrored, each A SRAM beside its tile, the B banks in the centre column and the result FIFO at the east end.
The routed tile (76.8 x 77.0 um, M1 to M6, run `tile-route-2`) is in doc/images/ctc_tile.png. Both pictures are drawn by doc/images/draw.tcl (`make pictures`).

## Status

This is a trial netlist: both levels are synthesized at full size, the testbench passes at both levels, the tile is placed and routed, and the top is placed on its designed floorplan against the tile's abstract.
It is **not signed off**. No full `signoff run` has been made yet, so the layout, decks, timing with extracted parasitics, power, IR drop, gate simulation and equivalence checks are all open.
Each figure names the run (runs/runs.rst) or check that made it. Bench, mutant, coverage and CI figures come from commit 9af2e35, the flow runs from the commits that follow it up to this one; runs/ describes each.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | tile placed +36 ps, routed +17.5 ps; top placed -69 ps on five load and result port endpoints (flow's own figures, not sign-off) | tile-place-2, tile-route-2, top-place-2 |
| throughput | >= 31.9 complex MACs per cycle | 32.000 | bench run `test=workload` |
| tile cells | 50,000 planned, at most 75,000 | 27,455 after synthesis, 26,422 placed | tile-synth-1, tile-place-2 |
| top's own cells | 28,000 planned, at most 42,000 | 19,865 after synthesis | top-synth-1 |
| tile outline | near square, at most 84 um tall, 58% start | 76.776 x 76.968 um, 58.5% at the floorplan | `make check-floorplan-tile` |
| top outline | about 2:1 | 466.6 x 233.3 um (2.00), channel 11.88 um, all 26 floorplan checks pass | top-place-2, `make check-floorplan-top` |
| SLVT share | at most 32% of cells | 0.0% placed at both levels | tile-place-2, top-place-2 |
| scan chains | at most 500 flops | tile 8 chains, longest 305 | `make check-floorplan-tile` |
| mutants caught | 85% of 30, 70% of 20 control | tile 28/30 and 18/20, top 27/30 and 19/20 | `signoff run --only mutants` |
| coverage | 90% lines and branches | tile 100%/100%, top 99.1%/98.5% | `signoff run --only coverage` |
| hold, IR drop, DRC, LVS, power | see the limits | not measured by sign-off; the routed tile has no router violation and +7.6 ps hold in the flow's report | open |

## Closed and open

Closed:
- Specification, interface and review table (doc/), reference model and its cases (model/, tests/cases/).
- RTL of both levels at full size; the bench's ten runs pass on RTL at both levels (`signoff run --only lock,design,bench`).
- Coverage and mutant bars at both levels.
- The tile's flow through routing; `signoff run --early` passes at both levels.

Open:
- The top's placed setup: five endpoints at the load and result ports miss by up to 69 ps, beyond the trial's bound of -59 ps. The cause and the RTL fix are in runs/top_first_place.rst.
- The full sign-off run at both levels: layout, decks, timing with extracted parasitics in both modes and every corner, power and IR drop, gate simulation, equivalence.
- The project's own scripts for flat timing across the hierarchy, the per-instance loop report, the scan shift simulation and the four-state reset simulation.
- Known weaknesses: the loader rule in the interface (fills 0 to f-2 sent before fill f) has no test; some mutants survive because no port shows them (see runs/).

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` |
| `make ci` | model test, case files unchanged, bench, coverage and mutants at both levels, the tile through placement with its checks, the top's synthesis, `signoff run --early` at both levels, the floorplan check and its bad inputs |
| `make cases` | regenerates tests/cases/ from model/gen_cases.py |
| `make tile-place`, `make tile`, `make tile-abstract` | the tile's flow to placement, to GDS, and its abstract |
| `make top-synth`, `make top-place` | the top's flow |
| `signoff run signoff/ctc_top.toml` | the sign-off of a level |

Builds go to `build/`, which may be a link to a cache folder outside the checkout.
