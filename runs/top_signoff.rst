===============
Top: sign-off
===============

top-signoff-1
=============

The first full ``signoff run signoff/ctc_top.toml`` (-j 10, patience 3) on the layout of
top-final-6, with the tile's views and GDS from tile-route-2 and the supply fed at the bumps
of signoff/ctc_top.bumps.toml.

::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed (deck on 226 of 1,128 windows)
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   FAIL  equiv        68 of 3272 registers' next states differ from the synthesised netlist:
                      b_valid_reg, g_tile[0].tile_rst_n_reg, g_tile[0].u_a_buffer.u_sram.write_reg
   FAIL  gatesim      final/test=workload: BENCH FAIL workload, ERROR no csr_ack within 600
                      cfg_clk cycles (address 00)
   ERROR power        the workload test=workload fails on the final netlist
   FAIL  slack        hold/func/FF: -0.015151 ns, a_write_data[297]_reg/QN to b_data[12]_reg/SI;
                      123 of 10743 endpoints miss
   FAIL  electrical   slew/func/SS: 164 pins over; worst clone14623/A 0.4602 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 134.44 ps (at most 60), u_load_port.write_select[1]_reg/CLK
   FAIL  structure    16 unread inputs: csr_wdata[16] to csr_wdata[31]
   FAIL  crossings    64 crossings with no [[crossing]] entry

Causes and what was done:

- equiv, rtl, gatesim, power and ir share one cause. flow/ctc_top/cts_post.tcl chose taps for
  the late leaves and the SRAM clock pins among every clock buffer of the tree, gated branches
  included, so 78 clock sinks changed clock gate (check-clock-gates-top lists them). The
  registers behind the reset stretch then never leave reset on the final netlist, and csr_ack
  never comes. The script now takes a tap only from a branch with the same head (the clk pin
  or the same clock gate), but the layout has not been rebuilt.
- slack: hold misses by 21.5 ps at SS and on 123 endpoints at FF. No ECO stage has been run.
- electrical and clocks: slew on repair clones and on the scan enable's net, and clock slew
  behind the moved leaves.
- structure and crossings were configuration: every register is 16 bits wide, so the upper
  half of csr_wdata is read by nothing, and the register port's crossings had no entries.
  Both are now listed, and ``--only structure,crossings`` passes.

The run took 52 minutes at -j 10, most of it in the rule deck (3,109 s). Its verdict:

::

   figures: bench_macs_per_cycle=32 synth_cells=19148 cell_area_um2=3647.3
     wire_length_um=4.9293e+05 setup_slack_ns=0.001798 hold_slack_ns=-0.021501
     timed_endpoints=21956 exceptions=14 excepted_endpoints=256
   SIGNOFF FAIL ctc_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, slack, clocks, electrical

Every remaining miss stands in signoff/pending with its figure.

top-signoff-2
=============

The full ``signoff run signoff/ctc_top.toml --record`` (-j 6, patience 3) on the layout of
top-eco-9 round 1 (flow variant eco), with the tile's views and GDS from tile-route-2 and the
supply fed at the bumps of signoff/ctc_top.bumps.toml. It took about 80 minutes beside the ECO's
second round, most of it in the rule deck.

::

   PASS  bench, coverage (99.1% lines, 98.5% branches), mutants (28 of 30, 19 of 20)
   PASS  design, size, structure, crossings, placement, macros, grid, routing, lvs
   PASS  drc          3 of 3 items passed (deck on 226 of 1,128 windows, 258 rules)
   PASS  parasitics, corners, sdc, constrained, exceptions, levels, goals
   FAIL  equiv, rtl, power, ir: every item passed but one: "nothing fails under the pending
         row: remove the row" (the rows of top-signoff-1 were still listed)
           ir     drop/VDD 1.623 % (at most 2.2), 11.4 mV at _19015_ (220.86, 110.7)
                  drop/VSS 1.7269 % (at most 2.2), 12.1 mV at clkbuf_1_0_0_clk (219.132, 110.97)
           power  127.5 mW on the run test=workload, mode func, corner TT
   OPEN  gatesim      19 of 20: final/test=reset_clk (tool row, runs/top_eco.rst)
   OPEN  slack        setup/func/SS -0.008797 ns, 7 of 10807 endpoints;
                      hold/func/SS -0.022121 ns, 43 endpoints; hold/func/FF -0.033714 ns, 298
   OPEN  electrical   slew/func/SS: 17 pins over; worst u_result_path.north_data[3][30]_reg/D
                      0.3633 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.14228 ns (at most 0.0588),
                      u_load_port.pin_valid_reg/CLK at 0.3924, mean 0.5346; 13 of 683 port
                      registers over (clock slew at TT passes)
   SIGNOFF FAIL ctc_top (not signed off): 21 passed; failed: equiv, rtl, power, ir;
     open: gatesim, slack, clocks, electrical

The pending rows of equiv, rtl, power and ir were removed, and those four checks were run again
(``--only equiv,rtl,power,ir --record``, top-signoff-2b): all four pass (equiv and rtl 6 of 6, power 127.5 mW, ir 2 of 2,
the drop as above), SIGNOFF PARTIAL as --only makes it.

What the next run of the top needs, from these figures:

- slack: round 2 of the ECO repairs on round 1's extraction; the setup misses are seven
  feeder-to-b_data paths of -8.8 ps or less, the hold misses SI pins and A SRAM data inputs.
- clocks: sign-off counts 13 port registers of clk over the bar, all on the leaf beside
  ld_ready, the reset decode registers that gate ld_ready and res_valid among them. The ECO's
  port-skew step moves only the registers that reach a port through buffers and inverters
  alone (pin_valid_reg), so round 2 will likely still miss. Delaying the whole leaf by about
  100 ps would leave res_valid +58 ps and ld_ready +127 ps of output setup at SS (this run's
  +158 ps and +227 ps less 100), and reset_state[2]_reg to the A SRAM write registers about 0..

top-signoff-3
=============

``signoff run signoff/ctc_top.toml -D variant=eco2 -j 6 --record --out build/so/top_full3``
(signoff 1.6d), on the layout of top-eco-9 round 2 (flow variant eco2), with the pending rows of
slack, electrical and clocks restated on round 2's figures and the gatesim row kept. It took
about 80 minutes beside the ECO's round 3, 75 of them in the rule deck.

::

   PASS  bench (14 of 14), coverage, mutants (2 of 2; survivors 15, 24 and 91 as before)
   PASS  lock, size, structure, design, equiv, crossings, placement, grid, parasitics, corners
   PASS  constrained, exceptions, sdc, power (127.6 mW at TT on the workload), macros, lvs,
         routing, rtl, levels, goals
   PASS  ir           drop 1.62% on VDD, 1.73% on VSS (at most 2.2%)
   PASS  drc          3 of 3 items passed (deck on 226 of 1,128 windows)
   OPEN  gatesim      19 of 20: final/test=reset_clk, the 'tool:' row, failing as before
   OPEN  slack        32 of 36: setup met in every mode and corner (+8.4 ps at SS); hold
                      -5.4 ps at TT (1 endpoint) and -13.7 ps at FF (13), ld_valid to
                      u_load_port.pin_valid_reg/D, in both modes
   OPEN  electrical   7 of 13: slew, 14 pins over at SS (worst 0.3625 ns,
                      u_result_path.north_data[3][30]_reg/D), 1 at TT and FF (place8179/A)
   OPEN  clocks       13 of 16: port skew of clk 0.104 ns at SS (reset_state[2]_reg/CLK at
                      0.4356, mean 0.5395, 12 of 683 over), 0.0756 at TT (9), 0.0647 at FF (8)
   SIGNOFF OPEN ctc_top (not signed off): 25 passed; open: gatesim, slack, clocks, electrical

Every check passes on round 2's layout but the four open rows. Its figures are in
runs/signoff.csv (cell area 4,058.7 um2, wire 510,299 um, setup +0.008408 ns, hold
-0.013683 ns). A run of gatesim alone on the same layout before it
(build/so/top_gatesim_retry) failed the same item in the same way, so the 'tool:' row stands.

top-mutants-4
=============

``signoff run signoff/ctc_top.toml --only mutants -j 3`` at commit e39095d (build/so/top_mutants,
10 minutes, beside the top's rebuild), the first mutant run of the top with the bench run
loader_rule in its plusargs. SIGNOFF PARTIAL, mutants pass: 28 of 30 caught (93.3%, two others
proved equivalent) and 19 of 20 control (95%), with survivors 15, 24 and 91 as before. The mutants
check reads the RTL and the bench only, so no layout was needed.

top-signoff-4
=============

``signoff run signoff/ctc_top.toml -j 8 --record --out build/so/top_full4`` (signoff 1.6d), at
commit a13c295, on the rebuilt round 5 (top-eco-13, flow variant eco5), the layout that the
configuration names. It took 50 minutes (13:43 to 14:33), 49 of them in the rule deck.

::

   PASS  lock, size, placement, design, structure, equiv, parasitics, corners, crossings, grid
   PASS  bench (15 of 15), power (127.8 mW at TT on the workload), macros, constrained,
         exceptions, sdc (21 of 21), coverage (99.1% lines, 98.5% branches), rtl, lvs, routing
   PASS  ir           drop 1.63% on VDD, 1.77% on VSS (at most 2.2%)
   PASS  mutants      28 of 30 (93.3%) and 19 of 20 control (95%); survivors 15, 24 and 91
   PASS  drc          3 of 3 items passed (deck on 226 of 1,128 windows)
   PASS  levels, goals
   FAIL  slack        36 of 37: every timing item passes (setup +6.7 ps at SS, hold +6.3 ps
                      at FF); fails only "nothing fails under the pending row ctc_top:slack"
   FAIL  electrical   13 of 14: the same, for its pending row
   FAIL  clocks       16 of 17: the same; clock slew at TT 47.5 ps (a_write_data[447]_reg/CLK,
                      bar 60), port skew of clk 44.8 ps at SS, 37.0 at TT, 32.6 at FF (bar 58.8)
   OPEN  gatesim      21 of 22: final/test=reset_clk, the 'tool:' row, failing as before
   SIGNOFF FAIL ctc_top (not signed off): 25 passed; failed: slack, clocks, electrical;
     open: gatesim

Every check of the layout passes but gate simulation's 'tool:' item: slack, electrical and
clocks failed only because signoff/pending still held rows for them, and those rows are now
removed. Its figures are in runs/signoff.csv (cell area 4,092.7 um2, wire 523,648 um, setup
+0.006707 ns, hold +0.006332 ns).

The project's own checks on the same layout (build/own_eco5, one after the other beside the
sign-off run) all ran and passed their own tests: clock gates, register accesses lost to a
clk reset (3 of 3), scan shift (72 chains, 22,737 flops, 74 to 456 a chain), layout figures
(SLVT 0.71% of logic cells, every macro gap at most 11.88 um), clock arrivals (registers 434.3
to 708.4 ps at SS, mean 541.4; SRAM clock pins 356.3 to 606.6 ps) and the loop report (248.1 ps
in every tile). Flat timing (runs/flat_timing.rst) is where it fails:

- setup -19.4 ps at SS in func mode (TNS -70.5 ps), from b_data[175]_reg to
  g_tile[5].u_tile/g_lane[3].u_lane.b_element[19]_reg. The broadcast net is driven by an ECO
  slew buffer through 612 um of M2 to M4 (15 kohm to the far tiles), and the tile's input pin
  sees a transition of 1.85 ns, which slows the tile's input hold buffers to 209 ps. The tile's
  view gives its input constraints as scalars and states no transition limit, so neither the
  flow, the ECO nor sign-off saw the pin: in a session with the views, the same path meets
  setup by 188 ps;
- hold -1.2 ps at FF on 4 endpoints, from g_tile[5].u_tile/out_data[56]_reg to
  u_result_path.south_data[1][56]_reg, against +6.3 ps on the tile's views.

In a session with the views, 1,089 of the tiles' 3,976 input pins were over 288 ps at SS on
this layout, 1,085 on round 1 and 1,215 on the base layout (worst 684 ps there), and no SRAM
pin. Round 1's slew step, which put a buffer beside each overloaded driver to take over all
its loads, made the worst of them.

top-eco13-r5-limit
------------------

Once the SDC set ``set_max_transition 320 [current_design]`` in both modes (3ae759b), sign-off's
electrical and sdc checks alone on the same layout (``--only electrical,sdc -j 2``,
build/so/top_eco13_r5_limit, 10 minutes): sdc passes 23 of 23, with the new max_slew_ns item;
electrical reads slew over 0.32 ns on 814 pins at SS, 468 at TT and 370 at FF, every one a
tile's input pin, the worst g_tile[4].u_tile/b_data[175] at 1.882 ns. That is the figure of
the electrical row in signoff/pending until the top, rebuilt with the limit, is judged.

top-gatesim-base14
------------------

Sign-off's gate simulation alone on the base layout of top-final-14 (``--only gatesim -D variant=base -j 2``,
build/so/top_gatesim_base, 2 minutes, signoff 1.6d): 21 of 22 items, final/test=reset_clk failing as on every run
before (register 03 reads 00000004 after rst_n with a write requested, expected 00000044). The 'tool:' row stands.

top-eco15-r1
------------

Sign-off's slack, clocks and electrical checks alone on round 1 of top-eco-15 (``--only slack,clocks,electrical
-D variant=eco -j 3``, build/so/top_eco15_r1, 8 minutes beside round 2, signoff 1.6d). Its figures equal the
ECO's own reading of the round:

- setup -44.011 ps at SS (reset_state[2]_reg/QN to u_sequencer.fill_last_column[6]_reg/D; 56 of 10,807
  endpoints), and -25.8 ps on the output res_valid;
- hold -21.3 ps at SS, -16.4 ps at TT and -28.6 ps at FF (156 endpoints at FF, g_tile[2].u_tile/out_data[35] to
  u_result_path.north_data[2][35]_reg/D);
- slew over 0.32 ns on 6 pins at SS (worst place9206/A, 0.3538 ns), none of them a tile's pin, where round 5 of
  top-eco-13 had 814 tile pins over;
- clock slew at TT 121.8 ps on 8 of 3,265 pins (a_write_data[436]_reg/CLK) and port skew of clk 65.6 ps at SS
  (2 of 683 port registers over).

SIGNOFF FAIL, as expected of a first round: the later rounds repair hold, setup, slew and the clock.

top-eco15-r2
------------

The same checks on round 2 (``-D variant=eco2 -j 3``, build/so/top_eco15_r2, 7 minutes beside round 3), again
equal to the ECO's reading:

- setup -16.1 ps at SS on 1 endpoint (the input scan_in[51] to g_tile[6].u_tile/scan_in[3], in func mode);
- hold -15.5 ps at SS, -20.1 ps at TT and -21.7 ps at FF (3 endpoints at FF, a_write_data[430]_reg/QN to
  a_write_data[428]_reg/SI);
- slew over 0.32 ns on 2 pins at SS (place7995/A, 0.3253 ns; place7926/A), none a tile's;
- clock slew at TT 133.9 ps on 2 of 3,265 pins (a_write_data[436]_reg/CLK); port skew of clk within its bar.

SIGNOFF FAIL; rounds 3 to 5 follow.

top-eco15-r4
------------

The same checks on round 4 (``--only slack,clocks,electrical -D variant=eco4 -j 3``, build/so/top_eco15_r4, 7
minutes beside round 5, signoff 1.6d):

- slack passes, 36 of 36: setup +3.2 ps, hold +3.7 ps (the figures line: setup_slack_ns=0.003228,
  hold_slack_ns=0.003685);
- electrical fails only on its pending row ("nothing fails under the pending row ctc_top:electrical");
- clocks fails on clock slew at TT, 93.1 ps on 2 of 3,265 pins (a_write_data[436]_reg/CLK), in func and shift
  mode; port skew passes.

SIGNOFF FAIL; round 5 follows.

top-eco15-r5
------------

The same checks on round 5 (``--only slack,clocks,electrical -D variant=eco5 -j 8``, build/so/top_eco15_r5, 4
minutes, signoff 1.6d):

- slack fails on one item, output setup at SS in func mode: -0.87 ps on 1 of 171 endpoints, reset_state[2]_reg/QN
  to res_valid (its clock 636 ps late through six port buffers; the port budget's reference pin
  a_write_data[110]_reg/CLK); every other timing item passes, hold +8.87 ps at worst;
- electrical fails only on its pending row, as on round 4;
- clocks passes, 16 of 16.

SIGNOFF FAIL; the closing Vt swap (eco_vt) follows.

top-signoff-5
=============

``signoff run signoff/ctc_top.toml -j 8 --record --out build/so/top_full_vt`` (signoff 1.6d), at commit a170bb1,
on the first closing Vt swap's layout (top-eco-15 Vt swap, flow variant eco_vt). It took 26 minutes (08:46 to
09:12), 26 of them in the rule deck, beside the project's own checks.

::

   PASS  lock, size, placement, structure, design, equiv, parasitics, electrical, corners, crossings,
         grid, bench (15 of 15), power (128.0 mW at TT on the workload), clocks, constrained,
         exceptions, sdc (23 of 23), coverage (99.1% lines, 98.5% branches), macros, lvs, routing, rtl
   PASS  slack        36 of 36: setup +6.0 ps at SS, hold +8.9 ps at FF
   PASS  ir           drop 1.40% on VDD, 1.61% on VSS (at most 2.2%)
   PASS  mutants      28 of 30 (93.3%) and 19 of 20 control (95%); survivors 15, 24 and 91
   PASS  drc          3 of 3 (deck on 226 of 1,128 windows)
   PASS  levels, goals
   OPEN  gatesim      21 of 22: final/test=reset_clk, the 'tool:' row, failing as before
   SIGNOFF OPEN ctc_top (not signed off): 28 passed; open: gatesim

Clock slew at TT 43.4 ps (u_result_path.north_data[2][12]_reg/CLK, bar 60); port skew of clk 45.5 ps at SS, 35.8
at TT, 31.7 at FF (bar 58.8). Its figures are in runs/signoff.csv (f51c382: cell area 4,450.0 um2, wire 528,579
um, setup +0.006004 ns, hold +0.00887 ns).

The project's own checks on the same layout (build/own_vt, one after the other beside the sign-off run) all ran
and passed their own tests: scan shift (72 chains, 22,737 flops, 74 to 456 a chain), four-state reset, register
accesses lost to a clk reset (3 of 3), layout figures (SLVT 1.13% of logic cells, every macro gap at most 11.88
um), clock arrivals, clock gates, floorplans and the loop report (248.1 ps in every tile). Flat timing read setup
-16.4 ps at SS in func mode on one endpoint, scan_in[38] to g_tile[4].u_tile/u_real_accumulate/cycle_sum[33]_reg/SI
(+26.3 ps to the tile's pin on the views), and hold +1.4 ps at FF: the stage was widened to the tiles' input pins
(top-eco-15 Vt swap, with the tiles' input pins, in runs/top_first_route.rst), and the layout judged again.

top-signoff-6
=============

``signoff run signoff/ctc_top.toml -j 8 --record --out build/so/top_full_vt2`` (signoff 1.6d), at commit 2d50f49,
on the Vt swap's layout with the tiles' input pins (flow variant eco_vt), the layout that the configuration names.
It took 28 minutes (09:47 to 10:15), 28 of them in the rule deck, beside the project's own checks.

::

   PASS  lock, placement, size, structure, design, equiv, parasitics, electrical, corners, crossings,
         bench (15 of 15), grid, power (128.0 mW at TT on the workload), clocks, constrained,
         exceptions, sdc (23 of 23), coverage (99.1% lines, 98.5% branches), macros, lvs, rtl, routing
   PASS  slack        36 of 36: setup +6.0 ps at SS, hold +8.9 ps at FF
   PASS  ir           drop 1.40% on VDD, 1.61% on VSS (at most 2.2%)
   PASS  mutants      28 of 30 (93.3%) and 19 of 20 control (95%); survivors 15, 24 and 91
   PASS  drc          3 of 3 (deck on 226 of 1,128 windows)
   PASS  levels, goals
   OPEN  gatesim      21 of 22: final/test=reset_clk, the 'tool:' row, failing as before
   SIGNOFF OPEN ctc_top (not signed off): 28 passed; open: gatesim

Every figure equals top-signoff-5's to the digits that it prints, and runs/signoff.csv was written with the same
values: the two further swapped cells lie on a path that sign-off's worst paths do not reach. Clock slew at TT
43.4 ps (bar 60); port skew of clk 45.5 ps at SS, 35.8 at TT, 31.7 at FF (bar 58.8).

The project's own checks on the same layout (build/own_vt, one after the other beside the sign-off run) all ran
and passed their own tests:

- scan shift: 72 chains, 22,737 flops, 74 to 456 a chain, every chain shifts; its bad inputs fail;
- four-state reset and register accesses lost to a clk reset (3 of 3, event-driven, on eco_vt's netlist);
- flat timing (runs/flat_timing.rst): every mode and corner met, setup +0.1 ps at SS in func mode (scan_in[38] into
  tile 4), hold +1.4 ps at FF (tile 7's out_data into the result path); the loop report 248.1 ps in every tile;
- layout figures: SLVT 1.14% of logic cells, utilization 10.89% of the free core, every macro gap at most
  11.88 um;
- clock arrivals at SS: top registers 442.5 to 772.2 ps (mean 587.6), SRAM clock pins 488.7 to 727.6 ps, and each
  tile's latest register 47.2 to 72.4 ps ahead of the top registers' mean (top-eco-13: -23.6 to +11.6 ps), since the
  ECO's clock and port buffers made the top's registers later while the tiles' taps stayed;
- clock gates keep every sink under its branch head; the floorplan checks and their bad inputs.

signoff/pending now holds the gatesim 'tool:' row alone: the electrical row (passed on rounds 4 and 5 and here)
and the two flat-timing rows (met here) are removed.


top-limits-1
============

The specification's limits changed: the top's planned size is now 19,000 own cells, its synthesis at LANES = 4
(sign-off allows 1.5 times it, 28,500), and its die area is a goal of at most 109,000 um2. ``signoff run
signoff/ctc_top.toml --only lock,size,design,bench,placement,goals`` on the eco_vt layout (bench and placement give
the goals' figures bench_macs_per_cycle and die_area_um2):

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed (cells inside ctc_tile are not counted)
   PASS  design, placement (4 of 4), bench (15 of 15)
   PASS  goals        2 of 2 items passed
   figures: bench_macs_per_cycle=32 synth_cells=19148 die_area_um2=1.0887e+05 core_area_um2=1.0846e+05

The top's 19,148 synthesised cells are 0.8% over the plan; the final layout's 38,385 logic cells are not what the
size check counts.
