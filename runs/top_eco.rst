=====================================
Top: ECO on the routed layout, checks
=====================================

top-final-9, partial sign-off
=============================

``signoff run`` with ``--only equiv,rtl,gatesim,power,ir`` (-j 6) on the layout of top-final-9
(flow variant base), from a copy of signoff/ctc_top.toml that named base/6_final and was not
kept. It shows whether the corrected clock taps mend what top-signoff-1 failed on:

::

   PASS  equiv        6 of 6 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 170 s
   FAIL  gatesim      19 of 20 items passed, 173 s
           fail final/test=reset_clk: fails from seed1, seed2, seed3, ones: BENCH FAIL reset_clk,
           after: [1808.668 ns] ERROR after rst_n with a write requested: register 03 reads
           00000004, expected 00000044
   PASS  power        4 of 4 items passed, 233 s   (127.1 mW at TT on the workload, 118.8 of it
                                                    the tiles' and SRAMs')
   PASS  ir           2 of 2 items passed, 735 s
           drop/VDD  1.8199 % (at most 2.2), 12.7 mV at place8649 (180.333, 122.04)
           drop/VSS  1.756 % (at most 2.2), 12.3 mV at clkbuf_leaf_11_clk_regs (220.212, 29.97)

Equivalence with the synthesised netlist and with the RTL now holds, and the supply drop fed at
the bumps is within its bar. VDD's worst point lies on the rail at y = 122.04 um under tile 1,
one of the rails that the ECO stage below feeds with the via stacks pdngen left out.

Gate simulation of test reset_clk on the final netlist
-------------------------------------------------------

The synthesised netlist passes all 20 runs; the final netlist fails test reset_clk from every
start. The case: a write is raised 0.1 ns after a cfg_clk edge, rst_n falls 2 ns later for 40
clk cycles, and the interface requires the write to be lost. In the final netlist's run the
write waits out the reset and is performed instead.

A trace of the same run (the sign-off's Verilator build command of the run, with --trace and a
bound $dumpvars module added; the binary and trace were kept outside the repository) shows why,
in sign-off's flattened netlist:

::

   1168.479  cfg_clk rises
   1168.579  csr_req rises                    (the port is released: released_reg holds 1)
   1178.482  cfg_clk rises; n_so19681 = released & csr_req changes to 1 only now,
             and u_csr_port.request_in_reg takes its old value, 0
   1188.483  request_in_reg takes 1; clk_in_reset_reg takes 1 at the same edge,
             so the state machine stays in IDLE until the reset has passed

In the C++ that Verilator writes, n_so19681 is computed in an NBA-region function
(``_nba_sequent__TOP__ctc_top_tb__11``) and request_in_reg's next state in an active-region
function (``_act_sequent__TOP__ctc_top_tb__773``), so the gate that csr_req reaches is not
evaluated when the bench changes csr_req. Under the language's rules the gate's output is 1 from
1168.579 ns and the flop takes 1 at 1178.482 ns. The item is pending with a reason that starts
with 'tool:'.

Standing in for it, ``make check-csr-lost`` (checks/csrlost) simulates the final netlist
event-driven in Icarus with the kit's cell models, the tile's final netlist and the SRAM models,
in the same cases (a write raised 2 ns before a 40-cycle rst_n pulse; a read before the
shortest pulse): on top-final-9 all three cases pass (105 s), and with request_lost_reg's D pin
tied low (``make check-csr-lost-fails``) write_lost and read_lost fail.

top-eco-9, round 1
===================

The ECO stage (flow/scripts/eco.tcl, flow variant eco) on top-final-9, as committed in 65c7843
but stopped after one round (eco_rounds 1), with the flow's SDC (scan_en free). Its summary
(build/ctc_top/reports/asap7/ctc_top/eco/eco_summary.txt; SS and FF with the final report's
extraction, clock slew at SS over the register and clock-gate clock pins):

::

   routed slow setup_ps 5.83
   routed slow hold_ps -30.01
   routed fast hold_ps -41.03
   routed slew_violations 201
   routed clock_slew_worst_ps 220.9
   routed clock_pins_over 187
   routed VDD_rail_stacks_added 52
   routed VSS_rail_stacks_added 17
   round1 clock_buffers_added 122
   round1 cells_placed 1839
   round1 rerouted_nets 3480
   round1 route_violations 0
   round1 slow setup_ps -150.16
   round1 slow hold_ps -22.12
   round1 fast hold_ps -33.71
   round1 slew_violations 17
   round1 clock_slew_worst_ps 56.2
   round1 clock_pins_over 3

- Detailed routing of the changed nets took about 75 minutes on 8 threads: its first pass
  reroutes every net (6,960 markers), then 573, 468, 4, 2, 2 and 0.
- The setup figure of -150 ps is on max-delay paths from scan_en, which the flow's SDC times
  as a clk input into cfg_clk SE pins once repair had buffered scan_en; no sign-off mode times
  them (scan_en is held by case analysis in both). Timed in functional mode on the same
  database and SPEF: setup -8.8 ps at SS (u_feeder.g_lane[1].u_difference.x[12]_reg to
  b_data[69]_reg), hold -33.7 ps at FF (g_a_stage[0].u_a_stage.buffer_read_reg to
  u_load_port.write_select[0]_reg/SI), then -27.7 ps into an A SRAM's wd_in and -24.8 ps into
  res_data SI pins. Round 1 timed its new clock buffers' and hold buffers' nets without wires,
  so the capture clocks behind the new buffers came out later than it saw.
- The flow's final report on the result: 32,528 logic cells (3,987 um2; 13,933 timing repair
  buffers, 601 clock buffers), supply drop fed over every M9 strap 1.34% (VDD) and 1.31%
  (VSS), against 2.86% and 1.33% on top-final-9.
- ``make check-clock-gates-top`` and ``make check-csr-lost`` pass on its final database and
  netlist.

Since then the ECO reads the functional-mode SDC and runs up to two rounds; round 2 continues
from round 1's database (ECO_FIRST_ROUND=2, flow variant eco2).

top-eco-9, round 2
===================

flow/scripts/eco.tcl of 17741a6 (functional-mode SDC, port-skew step), continued from round 1's
database and SPEF (ECO_FIRST_ROUND=2, flow variant eco2; build/logs/top_eco2.log). Its summary
(build/ctc_top/reports/asap7/ctc_top/eco2/eco_summary.txt), the "routed" lines being round 1's
layout timed in functional mode:

::

   routed slow setup_ps -8.80
   routed slow hold_ps -22.12
   routed fast hold_ps -33.71
   routed slew_violations 17
   round2 clock_buffers_added 6
   round2 port_registers 605
   round2 port_mean_ps 571.0
   round2 port_early_nets 1
   round2 port_buffers_added 5
   round2 cells_placed 967
   round2 rerouted_nets 1779
   round2 route_violations 0
   round2 slow setup_ps 8.41
   round2 slow hold_ps 0.88
   round2 fast setup_ps 196.90
   round2 fast hold_ps -20.32
   round2 slew_violations 14
   round2 clock_slew_worst_ps 56.4
   round2 clock_pins_over 2

- The "routed" figures equal top-signoff-2's, so the ECO's timing of a routed database agrees
  with sign-off's.
- Detailed routing took about 75 minutes on 8 threads (2,457, 322, 238, 3 and 0 markers).
- Setup and hold at SS are met. Hold at FF still misses by 20.3 ps, and 14 pins exceed the slew
  limit: the repairs again timed their new nets without wires. Round 2 has not been signed off.

Sign-off's timing checks on round 2 (``signoff run signoff/ctc_top.toml -D variant=eco2 --only
slack,clocks,electrical``, -j 3, SIGNOFF PARTIAL):

::

   OPEN  slack        32 of 36 items passed: setup met in every mode and corner (+8.4 ps at SS);
                      hold/func/TT -0.005376 ns, ld_valid to u_load_port.pin_valid_reg/D, 1 endpoint;
                      hold/func/FF -0.013683 ns, same path, 13 endpoints, 0.0444 ns in all
   OPEN  electrical   slew/func/SS: 14 pins over; worst u_result_path.north_data[3][30]_reg/D
                      0.3625 ns (at most 0.32); 1 pin at TT and FF (place8179/A)
   OPEN  clocks       port_skew/func/SS/clk: 0.10399 ns (at most 0.0588), reset_state[2]_reg/CLK
                      at 0.4356, mean 0.5395; 12 of 683 port registers over

Round 2 meets setup everywhere and hold at SS. Moving pin_valid_reg's clock later left its input
from ld_valid 13.7 ps short of hold at FF, and the port skew now comes from the reset decode
registers of the same leaf, as top-signoff-2's record expected: the next ECO round should delay
the whole leaf (and add hold buffers on ld_valid), then route and sign off.

Sign-off on round 2 found the ECO's own port and hold figures off from its own: the SDC picks the
register that its port budgets count from (at_mean_arrival) as it is read, and the ECO read it
before the parasitics, so it took a reference register 21 ps later at FF than sign-off's and saw
+7.9 ps of hold from ld_valid where sign-off saw -13.7 ps. Read after the parasitics, on round 2's
database, the ECO sees -14.3 ps. Its port-skew step also counted only the registers that reach a
port through buffers alone (605 of sign-off's 683).

top-eco-9, round 3
==================

flow/scripts/eco.tcl of e5a282d and ba5392f (flow variant eco3), from round 2's layout. The
round:

- reads the SDC after the parasitics, and again after its clock edits;
- counts as port registers all registers on a timing path from an input or to an output port
  (clock gates aside), which gives sign-off's 683 and the two first stages of the reset
  synchronisers;
- delays an early leaf whole: buffers in front of all its register and clock gate pins, so that
  paths inside the leaf keep their timing (the reset decode beside ld_ready: 2 leaves, 6 buffers);
- moves each port register more than 40 ps after the mean up its branch, through buffers only
  and never onto a clock gate's output, to the first net whose driver is within 30 ps of the mean
  or to the highest one (14 registers: the north_data and entry_address registers behind the
  result path's and load port's delayed branches);
- mends slew pin by pin, since repair_design times extracted nets by wire load models and left
  round 2's 14 pins as they were.

Three tries of the slew step did not serve, and were stopped or discarded:

- First try, from 6_0_eco_round2.odb and its SPEF: a repeater at the centre of the loads of every
  net with a pin within 10% of the limit, driving all its loads (308 nets). Detailed routing took
  about 2 h 20 min (24,485 markers after the first pass, 0 after the fifteenth). The extraction
  then showed b_data and rst_n at the tiles' pins with up to 4.0 ns of slew (1,091 pins over,
  setup -1,149 ps at SS): a broadcast net's loads lie far apart, and one repeater at their centre
  drove them all. The layout was discarded. (A debugger attached to the session, to write the
  database had the route ended with markers, garbled its command, and the session stopped with
  an error after writing its results.)
- Second try, from round 2's final database: a repeater for each pin within 3% of the limit
  (978 pins). Stopped before routing.
- Third try: within 0.5% (876 pins). Stopped before routing: the margin was set as a limit on the
  whole design, and so caught the tiles' input pins, whose views allow more than the cells'
  320 ps.
- The round that was kept mends only the pins over their own limits: 14 pins, a repeater halfway
  to each load pin and a buffer beside each overloaded driver.

The round kept (flow/scripts/eco.tcl of ba5392f with the slew step mending pins over their own
limits, as in 9a6f656; started from round 2's 6_final.odb, 6_final.sdc and 6_final.spef, as
``make top``'s eco3 stage does; build/logs/top_eco3.log). Its summary
(build/ctc_top/reports/asap7/ctc_top/eco3/eco_summary.txt), "routed" being round 2 timed with the
SDC read after the parasitics, and port spread in ps from the mean at the slow corner:

::

   routed slow setup_ps 8.41          round3 port_registers 684
   routed slow hold_ps 7.15           round3 port_early_nets 2, port_buffers_added 6
   routed fast hold_ps -14.31         round3 port_late_registers 14, port_registers_moved 14
   routed slew_violations 14          round3 slew_pins 14, slew_buffers_added 14
   routed port_spread_ps -107.8 89.0  round3 cells_placed 167, rerouted_nets 319
                                      round3 route_violations 0
   round3 slow setup_ps 0.25          round3 fast hold_ps -4.11
   round3 slow hold_ps 10.73          round3 slew_violations 5
   round3 clock_slew_worst_ps 119.5   round3 clock_pins_over 12
   round3 port_spread_ps -30.3 56.4

- The "routed" hold at FF, -14.3 ps, is within 0.6 ps of sign-off's -13.7 ps on round 2: read
  after the parasitics, the SDC picks sign-off's reference register.
- Detailed routing took about 70 minutes on 8 threads (1,716, 147, 126, 3 and 0 markers).
- That session read the SDC again after its clock edits and after its extraction, and ended with
  an error ("invalid command name cement") once all its results were written, as the first try
  had. A second reading adds input delays beside those with a reference pin (signoff's
  sdc.tcl keeps them, since OpenSTA can't replace them); the committed eco.tcl (9a6f656) reads the
  SDC once.
- ORFS's final report and GDS then ran in flow variant eco3 (supply drop fed over every M9 strap
  1.34%).

Sign-off on round 3 (``-D variant=eco3 --only slack,clocks,electrical,equiv,routing,lvs``, -j 6,
build/so/top_eco3_check):

::

   PASS  equiv        6 of 6
   PASS  lvs          7 of 7
   PASS  routing      6 of 6
   OPEN  slack        34 of 36: setup met in every mode and corner; hold/func/FF -0.004105 ns,
                      g_tile[1].u_tile/out_data[0] to u_result_path.north_data[1][0]_reg/D,
                      9 of 10743 endpoints, 0.0182 ns in all (the same in shift)
   OPEN  electrical   11 of 13: slew/func/SS 5 pins over, worst eco_slewbuf_1121151/A 0.3449 ns,
                      place8681/Y 0.3301 ns (at most 0.32); TT and FF pass
   OPEN  clocks       14 of 16: port skew passes at every corner; clock slew at TT 111.91 ps
                      (at most 60) at bank_write_address[14]_reg/CLK, 10 of 3265 pins over

Round 3 mends the port skew, the hold from ld_valid and nine of the fourteen slew pins, and leaves
three new misses, each from one of its own steps:

- the port registers moved up their branch hang at the end of long wires from the higher net,
  so their clock slew at TT is up to 112 ps; a moved register needs a buffer of its own near it,
  or a net whose driver is near;
- the registers moved earlier capture the tiles' out_data 4.1 ps short of hold at FF, since the
  repair timed the changed clock nets without wires;
- five pins still miss slew where a repeater halfway along leaves the first half too long.

A second run with the pending rows restated on these figures (``--only`` lock, size,
structure, design, crossings, placement, grid, parasitics, electrical, slack, corners, clocks,
constrained, exceptions, sdc, power, macros, gatesim and ir; -j 4, build/so/top_eco3_rest) passes
15 checks, among them ir (drop 1.63% on VDD, 1.74% on VSS) and power (127.6 mW at TT on the
workload); slack, clocks and electrical are open on their rows, and gatesim fails
final/test=reset_clk as on rounds 1 and 2 (the 'tool:' row). ``make check-csr-lost``,
``check-clock-gates-top``, ``check-scan-top`` (72 chains shift), ``layout-figures-top``,
``clock-tree-top``, ``flat-timing`` and ``loop-report`` (248.1 ps in all eight tiles) pass on
round 3; flat timing reads hold -11.5 ps at FF on paths across the tiles' edges
(runs/flat_timing.rst). The rule deck on round 3 was started last and is not part of this record.

Round 4 continued from round 3.

top-eco-9, round 4
==================

flow/scripts/eco.tcl with eco_extracted_round 4 (flow variant eco4), from round 3's 6_final.odb
and 6_final.spef. Round 3's hold repair had timed its changed clock nets without wires, so this
round repairs hold first, on round 3's extraction, and only then edits clocks and slew:

- hold repair at a margin of 8 ps (86 buffers; ECO view -4.11 ps at FF before, +8.02 after);
- the port step, which found one late register and no target for it;
- for each cluster of clock sinks over 50 ps at SS and more than 10 um from its driver, a copy of
  the driver (BUFx12f) fed from the driver's input, placed at most 40 um short of the cluster
  unless that point lies over a macro (8 copies);
- for each of the 5 slew pins, its driver upsized (BUFx2 to BUFx12f, INVx4 to INVx11).

Two tries stopped before routing. In the first, repair_design after the hold repair stopped
with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_28426_/Y' and net
'_11656_' ... found route to 1 pins, expected 2``. The second ended and restarted the
incremental route between the two and stopped the same way. A bare repair_design on round 3's
database passes, and one after a hold repair stops, so the hold repair leaves its nets' global
routes behind. The kept round runs no resizer repair after its edits.

The round routed clean (863, 129, 116 and then 0 markers, about 70 minutes). Its summary
(build/ctc_top/reports/asap7/ctc_top/eco4/eco_summary.txt), ECO view at SS unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - round 3
     - round 4
   * - setup (ps)
     - 0.25
     - 0.61
   * - hold at FF (ps)
     - -4.11
     - -6.35
   * - slew pins over
     - 5
     - 1
   * - clock pins over 50 ps, worst (ps)
     - 12, 119.5
     - 9, 100.8
   * - port spread from the mean (ps)
     - -30.3, +56.4
     - -30.7, +58.8

The session then stopped on ``invalid command name "(RESULTS_DIR)/5_route.sdc"`` after all its
results were written, as round 3's had ("cement"). Both times eco.tcl had been changed while
the round ran: this round's comments at 06:27 (the round ran from 06:14 to 07:29), and round 3's
by commit 49534a0 at 04:05 (it ended at 04:12). OpenROAD reads a script as it runs it, so the
commands after the round loop came from shifted offsets. The SDC read twice, named as the cause
in 9a6f656, was not it. Later rounds run a copy of the script taken at their start. ORFS's final report and GDS were then run outside the make stage, in flow variant eco4.

Sign-off on round 4 (``-D variant=eco4 --only slack,clocks,electrical``, -j 6,
build/so/top_eco4_check):

::

   OPEN  electrical   slew/func/SS: 1 pins over; worst place7241/Y 0.3263 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.006349 ns, g_tile[1].u_tile/out_data[53] to
                      u_result_path.north_data[1][53]_reg/D; 28 of 10743 endpoints miss
   OPEN  clocks       slew/func/TT: 96.026 ps (at most 60), bank_write_address[14]_reg/CLK;
                      7 of 3265 pins over; port skew passes at every corner

The upsized drivers cleared the five slew pins. The copies did not serve:

- the copies for the far clusters (entry_address, bank_write_address) all fell beside their
  drivers, because the point on the way lay over a macro, so the wire to the cluster stayed as
  long as before (86 to 101 ps at SS);
- the copy of the buffer under clock gate _33346_'s output loaded the gate's weak ICGx1 output,
  and the whole branch came about 15 to 30 ps later in the ECO's view (north_data[1][37] from
  under +30 to +58.8 ps). Its north_data registers then capture the tiles' out_data later,
  hence the hold misses at FF, and the branch reaches the edge of the port skew bar.

Round 5 continued from round 4.

top-eco-9, round 5
==================

flow/scripts/eco.tcl with eco_unfold_round 5 (flow variant eco5), from round 4's 6_final.odb and
6_final.spef, running a copy of the script taken at its start:

- each of round 4's 8 driver copies removed, and a buffer put at its loads instead, fed from the
  original driver's net (so the ICG output is loaded by one buffer, as before round 4);
- the port step skipped (round 4's spread stands);
- the one slew pin's driver upsized;
- hold repair last, on round 4's extraction.

The round routed clean (604, 125, 110, 1 and then 0 markers) and its final report and GDS were
written. Its summary (build/ctc_top/reports/asap7/ctc_top/eco5/eco_summary.txt), ECO view:

.. list-table::
   :header-rows: 1

   * - figure
     - round 4
     - round 5
   * - setup at SS (ps)
     - 0.61
     - 0.07
   * - hold at SS / FF (ps)
     - / -6.35
     - +3.99 / +6.96
   * - slew and capacitance pins over
     - 1, 0
     - 0, 0
   * - clock pins over 50 ps, worst (ps)
     - 9, 100.8
     - 2, 56.4 (the SRAM write registers, which passed the 60 ps bar at TT before)
   * - port spread from the mean (ps)
     - -30.7, +58.8
     - -31.0, +55.8

The ECO's view of the port spread reads about 8 ps above sign-off's (round 3: ECO 56.4 + 30.3,
sign-off 48.4). Sign-off's checks on round 5 were started and did not finish: the machine that
held the round's databases was replaced and its build folder was lost. Round 5's figures above
are the ECO's own; none of round 5's layout has been judged by sign-off. ``make top`` rebuilds
the rounds as flow variants eco to eco5 with the committed script, and that rebuild, not the
databases above, is what sign-off will judge.

Rebuild from scratch (top-final-10, top-eco-10)
===============================================

The build folder with every database above was lost when the machine was replaced, so the top
was rebuilt from the committed files: ``make tile-abstract`` and then ``make top`` at 9773e4e, in
an empty build folder, 8 threads. The present machine is faster than the one that made
top-eco-9 (the base detailed route took 31 minutes against 1 h 33 min).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - tile, synthesis to the three views
     - 11:51
     - 18 minutes, equal to tile-route-2 (tile-signoff-3)
   * - top synthesis
     - 11:33
     - 34 s in Yosys
   * - top floorplan to clock tree
     - 14:20
     - placement restarted once at 14:13 (the run was stopped to take in a change to eco.tcl)
   * - top route and final report
     - 15:07
     - worst slack max 5.83 ps, as top-final-9
   * - ECO round 1 (eco)
     - 15:49
     - 42 minutes
   * - ECO round 2 (eco2)
     - 16:37, failed
     - detailed route ended after 36 minutes with one marker, so the stage stopped

The base layout repeats top-final-9. Round 1 does not repeat top-eco-9's round 1, because the
committed script's round 1 also runs the port step and the slew step, which the first round
of top-eco-9 did not have. Its summary (build/ctc_top/reports/asap7/ctc_top/eco/eco_summary.txt):

::

   routed slow setup_ps 5.83        round1 slow setup_ps -27.81
   routed slow hold_ps -18.96       round1 slow hold_ps -62.75
   routed fast hold_ps -41.03       round1 fast hold_ps -57.20
   routed slew_violations 201       round1 slew_violations 32
   routed clock_slew_worst_ps 220.9 round1 clock_slew_worst_ps 117.2
   routed port_spread_ps -132.3 80.9  round1 port_spread_ps -29.9 78.7
   round1 route_violations 0

Before its extraction, the round's own figures after its edits read setup +5.74 ps and hold
+8.6 ps at SS, 14 slew pins and clock slew 56.3 ps; the extraction after routing is 33 ps worse
in setup and 71 ps worse in hold at SS, as in top-eco-9's round 1 (its hold repair times new
nets without wires). Round 2 of the rebuild added 21 clock buffers, moved 70 late port registers (round 1 had left
the spread at +78.7 ps) and added 32 slew repeaters. Its detailed route held at one or two
markers from about its 20th pass and ended with one, which stops the stage by design
(build/ctc_top/reports/asap7/ctc_top/eco2/eco_round2_drc.rpt):

::

   violation type: Metal Spacing
        srcs: inst:g_tile\[5\].u_a_buffer.u_sram.u_ram net:net19904
        bbox = (127.0240, 30.9960) - (127.0390, 31.0140) on Layer M2

The marker lies at a pin of tile 5's A SRAM. The database was kept as
6_0_eco_round2_violations.odb. Rounds 3 to 5 of the rebuild have not run, and sign-off has run
on none of the rebuilt rounds. The next step is a retry inside the round's route: destroy the
wires of the nets named at the markers and route again, and rerun ``make top`` from eco2.


Rebuild at 12 threads (top-final-11, top-eco-11)
================================================

The machine was replaced again, with an empty build folder and slower cores (2.0 GHz: the tile
took 49 minutes to its views, against 18). The top's runs were pinned at 12 threads (commit
8c2bcb3; the tile stays at 8), and ``make top`` ran from commit 8c2bcb3, whose ECO route retries
a route that leaves markers (e524537).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - top synthesis
     - 18:43
     - about 2 minutes
   * - floorplan, placement, clock tree
     - 19:01
     - 18 minutes
   * - global route with repair
     - 19:27
     - 26 minutes
   * - detailed route
     - 20:33
     - 63 minutes, 0 violations
   * - final report and GDS
     - 20:41
     - worst slack max +5.83 ps

The base layout at 12 threads gives every extracted figure of top-final-10 at 8 threads, as the
ECO's first summary reads them (build/ctc_top/reports/asap7/ctc_top/eco/eco_summary.txt): setup
+5.83 ps at SS, hold -18.96 ps at SS and -41.03 ps at FF, 201 slew pins, clock slew 220.9 ps at
worst on 187 pins, port spread -132.3 to +80.9 ps, and the same 52 and 17 rail via stacks missing.
Sign-off's gate simulation alone on this base layout (build/so/top_gatesim_base, with the bench run
loader_rule) passed 21 of 22 and failed final/test=reset_clk as before.

ECO round 1 (flow variant eco) ran from 20:41 to 22:12, 91 minutes with its final report, and
repeats top-eco-10's round 1 in every line of its summary: 122 clock buffers, 13 port registers
moved, 201 slew repeaters, 1,532 cells placed, 2,751 nets rerouted, no route marker; after
extraction setup -27.81 ps and hold -62.75 ps at SS, hold -57.20 ps at FF, 32 slew pins, clock
slew 117.2 ps at worst, port spread -29.9 to +78.7 ps.

Sign-off's slack, clocks and electrical checks alone on round 1 (``signoff run
signoff/ctc_top.toml --only slack,clocks,electrical -D variant=eco -j 3``, build/so/top_eco11_r1,
12 minutes) read the same figures as the ECO's summary: setup -27.815 ps at SS (30 endpoints,
u_feeder.g_lane[1].u_difference.x[12]_reg to b_data[69]_reg), hold -62.751 ps at SS, -42.809 ps
at TT and -57.198 ps at FF (274 endpoints at FF), slew on 32 pins at SS (worst 0.674 ns at
eco_slewbuf_33218663/A), clock slew at TT 109.68 ps on 9 of 3,265 pins
(bank_write_address[14]_reg/CLK), and port skew within its bar at every corner. SIGNOFF PARTIAL;
round 1 is an intermediate layout, and rounds 2 to 5 mend these.

Round 2 (flow variant eco2) started at 22:12. Its edits equal those of top-eco-10's round 2 (1,093
cells placed, 2,010 nets rerouted), and its detailed route, whose first pass took 26 minutes, was
held again at one or two markers from about its 20th pass. That run was stopped at 23:25, in its
route.

Round 2 and its retry (top-eco-11, continued)
---------------------------------------------

The build folder was kept, and ``make top`` ran round 2 again from round 1's database at 23:41
(commit 057c8b8). The summary's lines equal the stopped run's (21 clock buffers, 70 port registers
moved, 32 slew repeaters, 1,093 cells placed, 2,010 nets rerouted). The detailed route's first
three passes keep the other nets' wires (the router's incremental mode), yet each visits the whole
die: 23, 23 and 6 minutes, down to 6,104, 410 and 305 violations. From pass 11 one marker stayed,
and the route ended at pass 60, at 00:59, with it:

::

   violation type: Metal Spacing
        srcs: inst:g_tile\[5\].u_a_buffer.u_sram.u_ram net:net19904
        bbox = (127.0240, 30.9960) - (127.0390, 31.0140) on Layer M2

net19904 is the output of round 2's slew repeater load_slew19904 (BUFx2_ASAP7_75t_SL at x 132.08,
y 55.35, in the channel between tile 5's A SRAM and tile 5) to the D pins of bank_write_data[56]_reg
and a_write_data[56]_reg (x 217.6 to 217.9, y 54.8 to 55.1, beside the B banks). The round's edits
were repeated up to the route in a session of their own (3 threads, outside the build's stamps),
and its incremental global route read there: the guide runs from the driver down M3 to y 35.3, west
on M2 into the gcell column x 126.54 to 127.11, down M3 in that column to y 27.4, east on M4 under
tile 5 to x 218.9 and up M5 to the loads. The SRAM ends at x 127.024, so that column has about
0.09 um outside it, and the marker is an M2 jog of the net 15 nm from the SRAM's obstruction. No
cell within 4 um of the marker was placed or moved by round 2.

The retry of e524537 destroyed net19904's wire and routed again (01:00 to 02:06; again 23 and 22
minutes for the first two passes, though one net was to be routed): it ended at pass 60 with two
markers of the same kind on net19904 beside the SRAM, the one above and one at (127.0240, 32.6610)
to (127.0390, 32.6790). On the same guide the net finds the same column. The round was stopped in
its second retry, which could only repeat the first.

Commit ad6ad10 gave the retry routing obstructions: each marker's box grown by 1.0 um, cut back
short of the standard cells beside it, on its layer and the routing layers next to it (from M2 up,
save a layer that a pin in the box uses), kept through the retries and removed after the last. For
the markers above that made M2 and M3 obstructions over x 126.024 to 127.548 (the tap cells begin
at 127.548), y 29.996 to 32.014 and y 31.661 to 33.679; run alone on the database of round 2's
edits and global route (the session above), the procedure gave these boxes, and none for a marker
placed over standard cells. Round 1 never enters the retry (no marker), so its database was kept
and its stamp written for the new script's hash instead of a rerun.

Round 2 ran again from 02:07 (top-eco-12 round 2, commit ad6ad10, 12 threads). Its first route
repeated the one above (the same marker, at 03:31), and the retry with the two obstructions
(03:31 to 04:31, 21 minutes for each of its first two passes) ended at pass 60 with the same two markers, to the
nanometre, as the retry without them. The log shows why: the detailed router reads the design
(DRT-0150, "Reading design") only at its first call in a session; later calls read the guides
again (DRT-0157 at each call) and take the destroyed wires, but not obstructions made after the
first call. The round was stopped in its second retry at 04:33, and 7cdd284 takes the obstructions
out again.

Commit 8e18488 edits the guides instead, which the router reads at every call: before a retry, each guide box of a net that a marker
beside a macro names, straddling an edge of that macro and at most a gcell and a half across it,
moves one box width away from the macro. Run alone on a database of round 2's edits and global
route (made again, 12 threads, outside the build's stamps) with the markers of top-eco-12, it moved
net19904's three boxes in the column x 126.54 to 127.11 (M3 from y 27.36 to 35.91, and the M3 and
M2 turns at its ends) to x 127.11 to 127.68, where they still meet the net's long M2 box at y 35.3
and M4 box at y 27.4; for a marker that names no macro it moved none. It has not yet run in a
round's route. Round 1 never enters the retry, so its stamp was again written for the new
script's hash; ``make top`` goes on from round 2.

Other remedies, not run: a retry in a session of its own, which reads obstructions; or less global-route capacity in gcells
that a macro's edge cuts, which changes round 1 too. A test of the second call's guide reading on
the tile's routed database stopped at its second call on DRT-1231 (a pin with no access point, on
a net the test had not touched), so it decided nothing.


Round 2 ends in a repair session (top-eco-13)
=============================================

``make top`` ran round 2 again from its start at 05:26 (top-eco-13, commit 8e18488, 12 threads).
Its edits repeat those above line for line (21 clock buffers, 70 port registers moved, 32 slew
repeaters, 1,093 cells placed, 2,010 nets rerouted), and its first route ended at 06:44 with the
same marker. The first retry moved net19904's three guide boxes out of the cut column, as in the
offline test, and routed the net again (06:44 to 07:36); it ended with the same marker, to the
nanometre. The second retry moved no box, since none still straddled the edge, and ended the same
(07:36 to 08:25). The session then wrote 6_0_eco_round2_violations.odb and stopped.

The net's wire in that database was read in a session of its own (3 threads, a script outside the
build). The moved boxes are where they were meant to be, but the net's long M2 box (y 35.3) and M4
box (y 27.4) still begin at x 126.54, inside the cut column, and the wire winds down the 0.5 um
between the SRAM's edge and the tap cells: M3 on x 127.161, 127.305 and 127.485, M4 jogs at
x 127.308 and M2 jogs at y 29.385 and 34.677. In the crowded channel beside the SRAM the router
found no other way down, on either guide.

Commit a6a5ea7 ends such a round in a repair session of its own. When a round's session fails
with its violations database written, the recipe runs a second session on that database
(ECO_REPAIR_ROUND): the marked nets lose their wires, and each marker's box grown by 1.0 um
(eco_marker_keepout), cut back short of the standard cells, becomes a routing obstruction on its
layer and the routing layers next to it (M2 and M3 here) before the session's first detailed route,
the only call that reads obstructions. They are removed after the route, and the session writes,
extracts and reports the round as the first session would have. The first session's path is
unchanged, so a rebuild repeats it.

The repair session ran at 08:27 on that database with a6a5ea7's script, as the recipe now runs it,
with the ORFS final report after it. It made two obstructions (M2 and M3, x 126.024 to 127.548,
y 29.996 to 32.014). Its route took 53 minutes, and its passes read 334, 295, 292, 25 and then 0
violations. Summary after extraction: setup -17.91 ps and hold -21.45 ps at SS, hold -41.54 ps at
FF, 3 slew pins, clock slew 148.6 ps at SS on 71 pins (bar of the stage 50 ps), port spread -15.9
to +60.4 ps. The stamps of round 1 and round 2 were written for a6a5ea7's hash and not rerun.
Round 1 never enters the repair (no marker), and round 2's first session took the path that a6a5ea7
leaves unchanged. The in-session retries cost 1 hour 41 minutes here and cleared nothing. They
stay in, so that a rebuild repeats this layout.

Sign-off's slack, clocks and electrical checks alone on round 2 (``-D variant=eco2 -j 3``,
build/so/top_eco13_r2, 12 minutes) read the ECO's figures:

- setup -17.907 ps at SS, on 1 endpoint (reset_state[2]_reg/QN to
  g_tile[0].u_a_buffer.u_sram.write_reg/D);
- hold -21.447 ps at SS, -32.47 ps at TT and -41.538 ps at FF (118 endpoints at FF, e.g.
  u_result_path.north_data[3][3]_reg/QN to res_data[42]_reg/SI);
- slew on 3 pins at SS (0.3211 ns at eco_slewbuf_32518656/A, bar 0.32 ns);
- clock slew at TT 140.9 ps on 43 of 3,265 pins (res_data[51]_reg/CLK);
- port skew within its bar at every corner.

SIGNOFF PARTIAL. This round 2 is not top-eco-9's round 2 (sign-off then read +8.4 ps of setup and
-20.3 ps of hold at FF, with 14 slew pins), as expected, since the rebuild's rounds run the
committed script. Rounds 3 to 5 mend what it leaves. Round 3 (eco3) started at 09:31: 10 clock
buffers, 2 port registers moved, 3 slew repeaters, 215 cells placed and 409 nets rerouted.

Sign-off's gate simulation alone on the rebuilt round 1 (``-D variant=eco``,
build/so/top_gatesim_eco1, 4 minutes, signoff 1.6d) passed 21 of 22 items and failed
final/test=reset_clk in the same way as before: the 'tool:' row stands.

Round 3 (top-eco-13, continued) ran from 09:31 to 10:39 with a6a5ea7's script: its route was clean
at its own first call (409 nets, 10:29), so no retry or repair ran. Summary after extraction:
setup +7.57 ps and hold +15.37 ps at SS, hold -1.61 ps at FF, no slew or capacitance pin, clock
slew 81.6 ps at SS on 4 pins, port spread -15.2 to +61.2 ps. Sign-off's slack, clocks and
electrical checks alone on it (``-D variant=eco3 -j 3``, build/so/top_eco13_r3, 12 minutes):

- setup +7.574 ps at SS;
- hold -1.606 ps at FF on 5 endpoints (u_result_path.queue_data[0][116]_reg/QN to
  res_data[38]_reg/SI), met at SS and TT;
- electrical passes every item: no slew or capacitance pin over;
- clock slew at TT 77.853 ps on 2 of 3,265 pins (a_write_data[411]_reg/CLK);
- port skew within its bar at every corner.

The electrical check failed only its pending item, since signoff/pending keeps a row for the
electrical check that nothing on round 3 fails. The row stays until round 5, the layout that it
names, is judged. Round 4 (eco4) started at 10:39.

Round 4 (eco4) ran from 10:39 to 11:49 and routed clean at its first call (113 nets). Its own
summary after extraction reads setup +7.64 ps, hold -12.43 ps at SS and -6.21 ps at FF, no slew or
capacitance pin, and clock slew 79.0 ps at SS on 3 pins. Sign-off has not judged it. Round 5
(eco5, with the GDS) started at 11:49.

Round 5 (eco5, with the GDS) ran again from 12:42 to 13:43, after the run that started it
at 11:49 had been stopped. It routed clean at its first call (194 nets, 114 cells placed; the three
clock driver copies of round 4 unfolded). Its own summary after extraction: setup +6.71 ps and
hold +15.65 ps at SS, hold +6.33 ps at FF, no slew or capacitance pin, clock slew 56.2 ps at SS
on 2 pins over the ECO's 50 ps aim, port spread -15.4 to +60.5 ps. The full sign-off on it is
top-signoff-4 (runs/top_signoff.rst): every check of the layout passes but gate simulation's
'tool:' item, with setup +6.7 ps and hold +6.3 ps. Flat timing then missed setup by 19.4 ps
through the transitions at the tiles' input pins that no check had judged, and hold by 1.2 ps
at FF on a path out of a tile. The top is now rebuilt from its placement with a transition limit
on the whole level and an ECO hold margin of 12 ps (runs/top_first_route.rst, top-place-12 on).
The databases of this round 5 are kept outside the build folder for comparison; they are not
what a rebuild from the present commit makes.
