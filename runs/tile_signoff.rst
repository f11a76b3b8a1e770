=================
Tile: sign-off
=================

tile-signoff-1
==============

The first full ``signoff run signoff/ctc_tile.toml`` on the layout of tile-route-2 failed
five checks:

::

   FAIL  equiv        2434 of 2434 registers' next states differ from the synthesised netlist
   FAIL  rtl          2434 of 2440 registers' next states differ from the RTL
   FAIL  slack        hold/shift/FF: -0.014552 ns, gate_enable to gate_enable_held_reg/D;
                      336 of 4871 endpoints miss
   FAIL  bench        0 of 10 items passed
   ERROR record       runs/signoff.csv has no row for ctc_tile

- equiv and rtl compared the scan netlist with one that has no scan. The configuration
  now lists the scan ports and flops under [[inserted]], with scan_en held at 0.
- The shift-mode hold misses were all from data inputs (a_data, b_data, gate_enable) into
  D pins, whose hold is timed although the scan mux ignores them. The shift budgets gave
  them a minimum of 0, where the functional mode gives 25 ps, the top's shortest wire from
  the registers beside the tile that drive them in both modes. Shift now gives them 25 ps
  too, and scan_in keeps 0.
- The bench ran while the load port's RTL was being changed, so its runs saw a file between
  two versions. It passed on the next run.

tile-signoff-2
==============

The same layout, after those changes to the configuration and the shift constraints, with
``--record``:

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_macs_per_cycle=32 synth_cells=26834 cell_area_um2=3644.6 power_mw=7.5134
     setup_slack_ns=0.015357 hold_slack_ns=0.008375 timed_endpoints=9888 exceptions=2
   SIGNOFF PASS ctc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
     levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-2
   * - setup slack, worst of func and shift at SS, TT and FF
     - +15.4 ps (scan_in[3] to b_held[1]_reg/SI)
   * - hold slack
     - +8.4 ps
   * - IR drop, VDD and VSS, fed over the M6 pins
     - 0.19% and 0.22% (limit 0.8%)
   * - power at TT on the workload run
     - 7.513 mW
   * - DRC
     - 0 markers beyond the 15 rules that stock blocks break too (deck on 36 of 64
       windows)
   * - LVS
     - 7 of 7 (no device extraction in the kit)
   * - coverage
     - 100% of 347 lines and 114 branches
   * - mutants
     - 28 of 30 and 18 of 20 control
   * - gate simulation
     - 20 of 20

The run took 28 minutes at -j 4. Figures are in runs/signoff.csv.

tile-signoff-3
==============

The tile rebuilt from scratch (``make tile-abstract``, with the tile's inputs as at commit 9773e4e, unchanged since
40f65c4, in an empty build folder on a new machine:
18 minutes from synthesis to the three timing views, 9 of them in detailed routing), then
``signoff run signoff/ctc_tile.toml -j 4`` (build/so/tile_rebuild, 11 minutes beside the top's
placement). SIGNOFF PASS, 27 checks passed. Every figure equals tile-signoff-2's: setup
+15.357 ps, hold +8.375 ps, 26,834 synthesised cells, 95,656 um of wire, 7.5134 mW, and the
same four mutant survivors. The tile's flow therefore repeats exactly at 8 threads. The run was
not recorded by ``signoff record``; its figures are those in runs/signoff.csv.

tile-signoff-4
==============

The tile rebuilt again from scratch (``make tile-abstract`` at commit e524537, tile inputs unchanged,
in an empty build folder on a slower machine with 2.0 GHz cores: 49 minutes from synthesis to the
three timing views), then the full ``signoff run signoff/ctc_tile.toml -j 3 --record``
(build/so/tile_full4, 37 minutes beside the top's floorplan and placement). It is the first full
run with the bench run loader_rule in the tile's plusargs. SIGNOFF PASS, 26 checks passed:
bench 14 of 14 (eleven runs, loader_rule among them), coverage, gate simulation 22 of 22, DRC,
and mutants 28 of 30 (93.3%) and 18 of 20 control (90%) with the same four survivors as before
(loader_rule catches none of them). Every recorded figure equals tile-signoff-2's (setup
+15.357 ps, hold +8.375 ps, 26,834 synthesised cells, 95,656 um of wire, 7.5134 mW), and
``--record`` left runs/signoff.csv unchanged.


tile-signoff-5
==============

``make signoff`` from an empty build folder on a new machine (AMD EPYC, 15 cores), from commit c58c2d3, whose
tile inputs are unchanged since 40f65c4. The tile took 21 minutes from synthesis to its three timing views (8
threads), and its full ``signoff run signoff/ctc_tile.toml -j 3`` (build/signoff/ctc_tile, not ``--record``) took
17 minutes beside the top's floorplan, placement and tree. SIGNOFF PASS, 27 checks passed, gate simulation 22 of 22
among them. Every figure equals tile-signoff-2's: setup +15.357 ps, hold +8.375 ps, 26,834 synthesised cells,
95,656 um of wire, 7.5134 mW.


tile-limits-1
=============

The specification's limits changed: the tile's planned size is now 25,000 cells (sign-off allows 1.5 times it,
37,500), and its die area is a goal of at most 5,950 um2. ``signoff run signoff/ctc_tile.toml --only
lock,size,placement,goals`` on the signed-off layout (placement is needed for the die area figure; goals alone
reported "this run measured no figure die_area_um2"):

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: synth_cells=26834 die_area_um2=5909.3 core_area_um2=5822 cell_area_um2=3644.6
