=====================
Top, laid out anew
=====================

The reset-stretch repair (runs/reset_stretch.rst) changed the top's RTL, so the top was synthesized and laid out
again on a new machine, from an empty build folder, with ``make top`` at 7b9cfce's RTL (runs top-relayout-1, at
72ed4c1's scripts, and top-eco-16, at ea9dceb's). The tile was rebuilt beside it from its unchanged inputs and
signed off again (tile-signoff-6). The layout was first finished at 0bbbeba (top-eco-21), but it missed setup by
814.5 ps at SS, far worse than the base layout, because the ECO round's incremental global route detoured the load
port's nets. The round now routes the whole block again from a new global route, and the finished layout
(top-eco-22, rebuilt as top-eco-23) misses setup by 4.4 ps and hold by 12.4 ps, on the load port's input paths.

The layout follows the path that flow variant base2 tried (runs/top_closure.rst), now the top's own flow: the grid
step adds the rail stacks and an M6 blockage along the tiles' edges, repairs aim 20% under the slew and capacitance
limits, the tree stage is flow/ctc_top/cts_balance.tcl, clocks are routed from M5, and one ECO round
(flow/scripts/eco_close.tcl) and the Vt swap (flow/scripts/eco_vt.tcl) close it. The five-round ECO of the earlier
layout (flow/scripts/eco.tcl) left the build; it runs at f498812.

Base layout
===========

Each stage at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - about 9
     - 69 rail stacks added, none missing; M6 blocked along 32 tile edges
   * - tree (cts_balance.tcl)
     - 14
     - setup -11.35 ps, hold -7.21 ps on placement parasitics; 2,021 hold buffers
   * - global route and repair
     - 55
     - no overflow; setup -68.91 ps, hold -24.95 ps; hold repair added about 11,800 cells in 2,677 s
   * - detailed route
     - 41
     - 11,109 markers after the first pass, none after the last
   * - final report
     - 4
     - setup -66.71 ps (368 endpoints), hold -66.22 ps (789 endpoints), 10 pins over the slew limit

The flow's final report times scan_en as a clk input. Without it (the ECO's reading of the functional SDC) the base
layout read setup -66.71 ps at SS and hold -63.55 ps at FF.

What the base layout showed
---------------------------

- The clock wires of the top's register tree came out much slower routed than the tree stage estimated them on
  M5. The wire from clock_trunk_delay_0 to clkbuf_0_clk took 90.9 ps and reached the buffer at 274 ps of slew, and
  the wire from clkbuf_1_0_0_clk to clkbuf_split_3_4_0 took 119.5 ps at 359 ps of slew (SS). On placement
  parasitics the same stages read 31.1 and 78.7 ps. Three clock buffer inputs are over the 320 ps limit.
- The top's registers are therefore clocked late against the tiles' trunk taps: at FF, u_result_path's
  north_data[0][4] register is clocked at 467.3 ps while tile 0's clock pin sees 185.0 ps, which leaves paths from
  the tiles' outputs into the result chains short of hold by up to 112 ps at global route, with over 800 ps of
  setup to spare at SS.
- The reset net from u_clk_reset's decode to every register's synchronous reset is the worst setup path at SS
  (-66.71 ps): it leaves u_clk_reset.released_reg at 626.6 ps, on one of the late leaves.
- repair_timing puts no hold buffer on a net that a tile drives, so such hold misses outlast its passes.

Why the clock wires are slow
----------------------------

The routed wires of the two slow clock nets in the base layout's database (top-relayout-1), read layer by layer:

.. list-table::
   :header-rows: 1

   * - net
     - driver and loads (um)
     - routed length
     - route
   * - clock_trunk_delay_0_clk
     - driver (233.3, 229.2) above B bank 0; clkbuf_0_clk at (261.0, 111.5) in the channel
     - 260.5 um (M5 117.4, M6 107.5, M4 35.3), against about 146 um of span
     - east along the north margin to x 316.6, down the gap east of tile 2 (x 317.5), and west along the channel
   * - clknet_1_0_0_clk
     - driver (225.9, 111.5) in the channel; clkbuf_split_3_4_0, _3_4_1 and _4_1_0 at x 127.7 to 131.4, y 64 to 101,
       between tile 5 and its A SRAM
     - 269.2 um (M5 157.5, M6 104.9, M7 5.4)
     - down the gap between tile 5 and B bank 1 (x 212.7) to the south margin (y 25), west along it to x 130.5, and up
       beside tile 5
   * - clknet_0_clk
     - driver (261.0, 111.5); loads on the channel's line, y 111.5
     - 63.5 um, against about 53 um
     - along the channel

Neither of the long nets takes the straight way. The trunk avoids the centre column over B bank 0, and the branch
runs round tile 5 through the south margin, neither along the channel (which carries the B broadcast) nor over
the tile on M7, the only routing layer that crosses a tile. The congestion along the straight ways has not been
read. The tree stage times each net as a Steiner tree on M5, so it sees neither detour, and the buffers that it
sizes and places for the short way drive nearly twice the wire. The slow wires therefore come from where the
tree's upper levels sit against the tile rows, not from the wires' resistance per um. The tree stage has not been changed in this run: a level-one buffer on each side of a tile
row, or clock routes on M7 over the tiles, would have to be judged at the tree stage and global route first.

ECO round
=========

The ECO round (flow/scripts/eco_close.tcl) repairs slew, setup and hold, adds a repeater for each signal pin still
over the slew limit and hold buffers at the tiles' outputs, places the new cells around the locked rest and routes
every signal net again on its guides.

A first try put repeaters on the three slow clock nets too. Their new nets are timed without wire until the final
report extracts them, which took 119 ps of wire out of the tree: setup repair then ended at -17.5 ps, and hold
repair stopped on RSZ-0060 at -71.5 ps. Clock nets are left alone since, and their three pins stay over the limit.

.. list-table::
   :header-rows: 1

   * - reading (ECO's own, functional SDC)
     - base layout
     - after repairs, before routing
   * - setup at SS (ps)
     - -66.71
     - +0.07
   * - hold at FF (ps)
     - -63.55
     - -8.30
   * - pins over the slew limit
     - 10
     - 3 (clock nets)
   * - cells placed by the round
     -
     - 3,905 (24 of them hold buffers at the tiles' outputs, 2 slew repeaters)
   * - nets routed again
     -
     - 35,938 (7,147 changed)

The route left one marker after its 64 passes, and the round's second route of that net left two::

    violation type: Metal Spacing
        srcs: obstruction:  net:net11237
        bbox = (10.2830, 141.8880) - (10.3500, 141.9200) on Layer M6
    violation type: Metal Spacing
        srcs: obstruction:  net:net11237
        bbox = (10.2830, 143.1040) - (10.3500, 143.1360) on Layer M6

The obstruction is the M6 blockage that the grid step puts along tile 0's west edge (x 10.35 to 10.80 um). net11237
joins a hold buffer and a load-port register west of the tile, and its rerouted M6 wire runs beside the blockage
closer than M6's spacing. The base route, on the same blockage, was clean. The round stops with its database in
6_0_eco_violations.odb, so the Vt swap and a sign-off of the finished layout did not run. The second route of the
marker's net took 20 minutes, since each pass of the router covers the whole die.

Sign-off of the base layout
===========================

``signoff run signoff/ctc_top.toml -D variant=base`` (top-signoff-7, signoff 1.6d) judged the base layout, the first
layout of the repaired RTL. It fails, as the base layout was expected to:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 10 pins over; worst _33720_/A 0.4184 ns (at most 0.32), _34126_/ENA 0.3901 ns
    FAIL  slack        27 of 36 items passed
            fail setup/func/SS: -0.066712 ns (at least 0), u_clk_reset.released_reg/QN to u_registers.beats[30]_reg/D;
                 320 of 10813 endpoints miss
            fail hold/func/FF: -0.063546 ns (at least 0), g_a_stage[0].u_a_stage.buffer_read_reg/QN to
                 g_tile[5].u_a_buffer.u_sram.u_ram/ce_in; 864 of 10749 endpoints miss
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.093824 ns (at most 0.0588); 498 of 681 port registers over
            fail slew/func/TT: 157.4 ps (at most 60), u_load_port.write_select[6]_reg/CLK; 17 of 3268 pins over
    OPEN  gatesim      23 of 24 items passed

LVS, routing, equivalence, crossings, grid, IR, power, structure, constraints, the bench, coverage (99.4% lines,
99.5% branches) and mutants (28 of 30, 19 of 20 control, the survivors 15, 24 and 91 as before) pass. Gate
simulation passes every run on the synthesized and final netlists from three random starts and from all ones,
power_up_cfg_idle included, but the 'tool:' row of reset_clk on the final netlist, which fails as on every layout
before. The own checks on the base layout: ``make check-csr-lost`` (3 of 3 cases), ``make check-scan-top`` (72
chains, 22,740 flops), ``make check-clock-gates-top`` and ``make layout-figures-top`` (34,356 logic cells, SLVT
0.68%, channels at most 11.88 um) pass. Flat timing on it (runs/flat_timing.rst) reads setup -66.7 ps at SS and hold
-63.5 ps at FF, and the loop report 529.0 ps on the running maximum and 248.1 ps on the shift and add in every
instance (runs/loop_report.rst).

A second try (top-eco-17, at a8f3003) gave the 32 M6 blockages M6's own width (32 nm) as their effective width
before the route, so that the router would keep only M6's plain spacing to them. Its repairs read exactly as
before, and its route left the same marker after its passes (``(10.2830, 141.8880) - (10.3500, 141.9200) on Layer
M6``, net11237), so the rule that binds is not the blockage's width. The run was stopped in its second route of
the net, to land. The setting did not mend the marker and was taken out of the script again, which is as it was
at ea9dceb.

A third try (top-eco-18, at 99b563a) routed the marker's nets again with their guide boxes moved a gcell off the
blockage: the net's M5 boxes in the gcell column x 10.26 to 10.83 um went to 9.69 to 10.26, and its M6 boxes were
cut at x 10.26. The first retry left the same marker at the same place, and the run was stopped in its second.

The wire itself shows why. In top-eco-17's database, net11237 climbs from its hold buffer at (9.0, 140.4) through M5
and M6 to M7 on the track at x 10.256 um, 94 nm west of the blockage at x 10.35, and runs north on it. The via from M6 to
M7 (VIA67) spans 27 nm either side of the track on M6, so its M6 end lies at x 10.283, 67 nm from the blockage,
where M6's spacing table asks 72 nm next to a shape wider than 33 nm. The M7 track is inside the moved guides, so
moving them changed nothing. The route keeps the via there through all its passes.

A fourth try (top-eco-19) kept V5 and V6 out of a strip 0.12 um wide outside each blockage's west and east edges
for the route. The marker did not come back, but the route held six others from its 40th pass to its 57th::

    Viol/Layer          M6     V6
    Metal Spacing        1      0
    Short                2      3

Its 58th pass then ran on one thread for over seven minutes, and the run was stopped before its report named the
markers. The base layout's route had put 21 signal vias inside such strips, legally, and two vias of clock nets
that the round keeps (delaynet_10_clk and clknet_0__17882_, both on V5) lie inside them too. A fifth try (top-eco-20) kept only V6 out, the layer of the marker's via, in a strip 83 nm
wide, the least that keeps a via's M6 end 72 nm off the blockage, with a gap of 0.2 um round every via of a wire
that the round keeps. It fared worse: 19 markers were left at the 37th pass::

    Viol/Layer          M6     V6
    CutSpcTbl            0      2
    EOL                  2      0
    Metal Spacing        3      0
    Short                8      4

Keepouts on the cut layers clearly disturb the router more than the one marker that they were meant to prevent,
so they are out of the script again.

The blockages are routing aids, not layout: nothing is drawn in them, and the nearest drawn M6 is the tile's own
obstruction, 0.45 um further in (and the tile's drawn M6 lies inside that). The marker is therefore a marker
against a rule of the flow's own making, not against a rule of the kit. The ECO round now writes a marker that
lies against such a blockage alone, on M6, to a report of its own (eco_drc_blockages.rpt), routes the nets of every
other marker once more, and stops on any other marker left. It then removes the 32 blockages from the database
before writing it, so that sign-off's routing check, which runs the router's checker afresh with the technology
LEF's rules, judges the drawn wires against the tiles' own obstructions. The count of markers read from the report
must equal the router's own count, or the round stops.

First finished layout
=====================

With markers against the blockages left and the blockages removed, ``make top`` ran through the ECO round and the
Vt swap (top-eco-21, 12 threads). The repairs read as in every try before (setup +0.07 ps, hold -8.30 ps). The
route took about 40 minutes and left the one marker against tile 0's west blockage (eco_drc_blockages.rpt), and the
final report, the Vt swap and the GDS followed. Sign-off's routing check on the result, which runs the router's checker
afresh on the database without the blockages, passes.

The layout is much slower than the base layout it came from:

.. list-table::
   :header-rows: 1

   * - reading
     - base layout (top-relayout-1)
     - after the ECO round and Vt swap (top-eco-21)
   * - setup at SS, sign-off (ps)
     - -66.7 (320 endpoints)
     - -814.5 (86 endpoints)
   * - hold at FF, sign-off (ps)
     - -63.5 (864 endpoints)
     - -14.6 (40 endpoints)
   * - pins over the slew limit at SS
     - 10
     - 98, worst 1,352 ps
   * - routed wire
     - 521,696 um
     - 548,724 um
   * - logic cells, SLVT share
     - 34,356, 0.68%
     - 38,054, 3.13%

The worst path runs from ld_data[208] through the load port's hold chain to u_load_port.entry_data[0][208]_reg.
Its nets have detoured: net166, from input166 to hold17738, extracted at 3.2 fF in the base layout and at 52.1 fF
after the round, and the ECO's own reading of the same nets before its route (base parasitics) met setup. The
round's repairs upsized input166 (BUFx2 to BUFx3) and the placement moved it 0.54 um, so net166 was one of the
7,147 changed nets that the incremental global route routed anew. Its guides in the base layout stay within x 1.1
to 8.0 um and y 132.2 to 141.9 um, beside its two pins, 7 um apart; the incremental route gave it 91 guide boxes
from x 0 to 89.5 um and y 116.9 to 202.4 um, out over tile 0 on M7 and back. The west margin between the ld_ pins
and tile 0 is full, so changed nets there take such detours (in top-eco-17's database net11237, whose three pins
lie within 10 um of each other, went out to x 89 um and up to y 203 um as well). The Vt swap cannot recover wire
of this length. The next round should keep the cells of the crowded margin in place, or bound the detour of each
changed net's global route, and be judged on its extracted parasitics before the Vt swap.

Sign-off of the finished layout (top-signoff-8) ran without drc, mutants, bench, coverage and gatesim, whose
inputs did not change or which take most of a run. It is SIGNOFF PARTIAL: routing, LVS, equivalence, structure,
crossings, grid, macros, placement, parasitics, corners, IR (1.84%) and power (127.8 mW at TT) pass, and slack,
clocks (port skew 94.1 ps at SS, clock slew 155.7 ps at TT) and electrical (98 slew pins, 2 capacitance pins) fail.
Flat timing reads setup -814.4 ps at SS and hold -21.8 ps at FF (runs/flat_timing.rst), and the loop report 529.0
ps on the running maximum and 248.1 ps on the shift and add in every instance (runs/loop_report.rst). The own
checks on it pass: ``make check-scan-top`` (72 chains, 22,740 flops), ``make check-csr-lost`` (3 of 3 cases),
``make check-clock-gates-top``, ``make layout-figures-top`` and ``make clock-tree-top``.

The full sign-off that followed (top-signoff-9, signoff 1.6d) ends in SIGNOFF OPEN: every failure is a row of
signoff/pending (slack, clocks and electrical as above, record, and gatesim's 'tool:' row). DRC passes on 226 of the
1,128 windows, and bench, coverage, mutants (28 of 30, 19 of 20 control, survivors 15, 24 and 91 as before), RTL
match and the rest pass as in top-signoff-8.

ECO round from a new global route
================================

The detours came from the incremental global route, not from the margin's capacity: the base layout's global route
had placed the same nets compactly. The ECO round (flow/scripts/eco_close.tcl, at the commit of top-eco-22) now
changes two things:

- It no longer starts an incremental global route before its repairs. After the repairs and the placement it
  destroys the wires of every signal net, as before, and runs a new global route of the whole block (30 congestion
  iterations, as the flow's own global route), so that changed and unchanged nets share the margin's tracks afresh.
  Clock nets that the round did not change keep their wires; the global route leaves them alone.
- Cells that the repairs resized to a master of the same width (Vt swaps) stay locked with the unchanged cells, so
  only new and wider cells move: 3,761 cells were placed, against 3,905 before.

After the global route the round lists every net whose guides reach more than 20 um past the box of its pins. 188
nets do, the worst two being clock nets that the round keeps (clock_trunk_delay_0_clk 57.0 um, clknet_1_0_0_clk
40.4 um, both guided so in the base layout) and the worst signal net 42.8 um (net16258). In top-eco-22 the round
also read the global route's own parasitics, which leave the kept clock nets without wire, so the reading (setup
-196.5 ps, with clock arrivals up to 210 ps apart on one register pair) told nothing about timing; the round no
longer reads them.

``make top`` at 12 threads (top-eco-22): the repairs read as before (setup +0.07 ps, hold -8.30 ps on the base
layout's parasitics). The global route took about 3 minutes with no overflow, and the detailed route about 100
minutes: three M6 shorts stayed from its 24th pass, and its 58th pass, on the guides of their nets, ran on one
thread for 17 minutes 45 seconds; the last pass left no marker, and none lay against a blockage. The round's final
report, which extracts the layout, then read setup -62.81 ps (TNS -431.3 ps), and the Vt swap brought it to -7.22
ps.

.. list-table::
   :header-rows: 1

   * - reading
     - top-eco-21 (incremental global route)
     - top-eco-22 (new global route)
   * - routed wire
     - 548,724 um
     - 527,742 um
   * - net166 (input166 to hold17738)
     - 52.1 fF
     - 1.76 fF
   * - setup at SS after the round, flow's final report (ps)
     - -863
     - -62.81
   * - setup at SS after the Vt swap, flow's final report (ps)
     - -812.67
     - -7.22
   * - setup at SS, sign-off (ps)
     - -814.5 (86 endpoints)
     - -4.4 (3 endpoints)
   * - hold at FF, sign-off (ps)
     - -14.6 (40 endpoints)
     - -12.4 (82 endpoints)
   * - pins over the slew limit at SS, sign-off
     - 98, worst 1,352 ps
     - 6, worst 388.6 ps
   * - pins over the capacitance limit
     - 2
     - 0

The worst misses of both kinds lie on the load port's input paths, from ld_data through the hold chains into
u_load_port.entry_data (flat timing also finds 12 hold misses of up to 8.9 ps from the tiles' outputs into the
result chains, where the tiles are clocked early by their insertion delay). The load port's capture registers hang below clknet_1_0_0_clk, the register tree net that detours
through the south margin (111 ps of wire at SS in top-eco-22), so they are clocked about 90 ps after the mean of the
registers, from which the port budgets are counted. Hold at FF then needs that much more delay in the chain, which
costs about twice as much at SS. The window is still wide enough, but the round repairs on the base layout's
parasitics with changed nets unrouted, and the route moves these paths by up to 15 ps, so a few land on either
side. Three of the six slew pins are the inputs of that net's loads (clkbuf_split_4_1_0/A at 388.6 ps); the other
three are signal pins (g_a_stage[0].u_a_stage.write_data[111] and [113], place8205/A).

The full sign-off of a copy of top-eco-22's flow variant eco_vt (top-signoff-10, signoff 1.6d, ``-D variant``
naming the copy, 3 cores) ends in SIGNOFF FAIL only because the pending row of the record had nothing left under
it; every other failure is a row of signoff/pending:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst clkbuf_split_4_1_0/A 0.3886 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.004361 ns (at least 0), ld_data[241] to u_load_port.entry_data[1][241]_reg/D;
                 3 of 10813 endpoints miss, by 0.008919 ns in all
            fail hold/func/FF: -0.012411 ns (at least 0), ld_data[253] to u_load_port.entry_data[1][253]_reg/D;
                 82 of 10749 endpoints miss, by 0.2322 ns in all
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.097148 ns (at most 0.0588), u_load_port.entry_data[1][110]_reg/CLK at
                 0.6875, mean 0.5903; 537 of 681 port registers over
            fail slew/func/TT: 139.33 ps (at most 60), u_load_port.write_select[6]_reg/CLK; 21 of 3268 pins over
    OPEN  gatesim      23 of 24 items passed
    FAIL  record       16 of 17 items passed
            fail pending/*: nothing fails under the pending row ctc_top:record: remove the row

DRC, LVS, routing (no router marker), equivalence, RTL match, crossings, grid, IR (1.86% on VSS, 1.48% on VDD),
power (127.7 mW at TT on the workload), bench, coverage (99.4% lines, 99.5% branches) and mutants (28 of 30, 19 of
20 control) pass. Gate simulation fails only its 'tool:' row, reset_clk on the final netlist, as on every layout
before.

On the same copy, flat timing (runs/flat_timing.rst) reads setup -4.2 ps at SS and hold -12.4 ps at FF on the load
port's paths, and hold -8.9 ps at FF on paths that cross a tile's edge. The loop report (runs/loop_report.rst) reads 529.0 ps on the running maximum and 248.1 ps on
the shift and add in every instance. The own checks pass: ``make check-scan-top`` (72 chains, 22,740 flops),
``make check-csr-lost`` (3 of 3 cases), ``make check-clock-gates-top``, ``make layout-figures-top`` (38,054 logic
cells, SLVT 1.73%) and ``make clock-tree-top`` (3,194 registers at 454.8 to 750.5 ps at SS, mean 589.7 ps).

The rebuild at the committed script (top-eco-23, ``make top`` at c553c94, 12 threads) repeated top-eco-22 exactly:
the round's summary and its database (6_final.odb) are equal byte for byte, and of the Vt swap's files only the
dates in the SPEF header and the GDS's library and structure records differ. The full sign-off of the rebuilt
layout itself (top-signoff-11, 12 cores, ``--record``) ends in SIGNOFF OPEN with every figure
equal to top-signoff-10's: slack, clocks, electrical and gatesim's 'tool:' row are open, the record row is gone,
and the run wrote the layout's figures to runs/signoff.csv.

``make views`` then wrote the hand-off views of both levels from the rebuilt layout, and ``make check-views``
passes on them.

Not done
========

- The finished layout misses setup by 4.4 ps and hold by 12.4 ps on the load port's input paths, and port skew,
  clock slew and six slew pins miss. Each traces to the register tree's upper nets, which detour round the tiles
  when routed (clknet_1_0_0_clk above all), while the tree stage times them as straight wires on M5. The tree stage
  is not changed yet. Timing it on the global route's parasitics, or placing its upper levels where straight
  routes exist (the margins and the gaps beside the tiles rather than the channel), would have to be judged at the
  tree stage and global route, and needs the top laid out again from the tree (about three hours at 12 threads
  with the ECO round).
- A second repair pass on the extracted layout, which could place the load port's few paths back inside their
  window, is not in the round: each such pass costs a route of the whole block (about 100 minutes).
- The router's late passes on the guides of a few marked nets run on one thread (17 minutes 45 seconds for the
  58th in top-eco-22); nothing in the round bounds them.
- ``make signoff`` has not run on the new flow from an empty build folder.
