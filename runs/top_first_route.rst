==========================
Top: clock tree and routing
==========================

top-cts-5
=========

The stock tree on top-place-5, with the tiles' clock pins tapped from the register tree as
in top-cts-1. The tiles could not be tapped early enough: the west and east columns sat 53
to 65 ps after their target (the registers' mean less the tile's insertion delay of 243 ps),
the inner ones 23 to 36 ps. The registers themselves spread from about 400 to 630 ps at SS,
the latest behind buffers that the tree builder's own repair added to long branches, and
hold repair stopped on one scan input:

::

   [WARNING FLW-0910] Clock trunk: g_tile\[0\].u_tile clk is 65 ps late.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   worst slack max 1.59
   worst slack min -136.58
     399.66 ^ u_result_path.south_data[3][7]_reg/CLK
     628.82 ^ u_result_path.ready_count[8]_reg/CLK

Trials of the tree builder alone on the same placement (registers' arrival at SS, in ps):

.. list-table::
   :header-rows: 1

   * - settings
     - min
     - mean
     - 95th percentile
     - max
   * - stock
     - 421.9
     - 456.9
     - 476.9
     - 652.1
   * - buffers every 60 um
     - 412.9
     - 449.2
     - 478.3
     - 633.9
   * - buffers every 60 um, -balance_levels
     - 412.9
     - 449.2
     - 478.3
     - 633.9
   * - buffers every 60 um, -no_insertion_delay
     - 265.7
     - 459.2
     - 563.2
     - 577.7
   * - buffers and clusters every 40 um
     - 417.6
     - 458.7
     - 484.4
     - 601.8

The last is kept. Its latest registers are small clusters far from the die's centre (the
reset and load port control beside ld_ready, the result path's counters), each behind one
leaf buffer.

top-cts-6
=========

Three changes, all in flow/ctc_top (cts_pre.tcl, cts_post.tcl, clock_trunk.tcl):

- Buffers and clusters every 40 um in the tree builder.
- Each leaf buffer whose registers arrive more than 30 ps after the mean moves to the tap
  that brings them nearest it. Thirteen leaves moved, the latest from 610 ps for a mean of
  428 ps.
- The tiles' clock pins hang on a trunk of their own: a run of repeaters every 80 um from the
  clk pin down to the channel and along it to each column. The outer columns still need
  about 220 ps, so five delay buffers go between the clk pin and the register tree, and ten
  pads bring the inner columns up to the same target.

::

   [INFO FLW-0909] Clock trunk: g_tile\[0\].u_tile clk at 284 ps for 275.
   [INFO FLW-0909] Clock trunk: g_tile\[1\].u_tile clk at 278 ps for 275.
   [INFO FLW-0909] Clock trunk: g_tile\[2\].u_tile clk at 275 ps for 275.
   [INFO FLW-0909] Clock trunk: g_tile\[3\].u_tile clk at 276 ps for 275.
   [INFO RSZ-0032] Inserted 5083 hold buffers.
   worst slack max 2.02
   worst slack min -0.24

Every tile is within 9 ps of its target, against up to 65 ps before. Setup and hold are met
in the flow's report after the tree, but hold repair needed 5,083 buffers for 2,458
endpoints, most of them ld_data inputs into the skid buffer (0 ps of minimum input delay
against registers clocked up to about 50 ps after the mean) and scan inputs between
registers on different branches. They are counted in the areas below.

top-route-6 and top-final-6
===========================

The database of top-cts-6 through global and detailed routing, fill, extraction and GDS
(``make top``, with the tile's GDS merged).

- Global routing had no overflow on any layer (M2 15.9%, M3 11.2%, M4 15.5%, M5 8.6%,
  M6 15.1%, M7 1.9% of capacity). Repair at global route took 14 minutes and left hold at
  -10.5 ps on a_write_data[484]_reg/D, with 39 more hold buffers.
- Detailed routing took 1 h 33 min on 8 threads, five passes:

  ::

     [INFO DRT-0199]   Number of violations = 10103.
     [INFO DRT-0199]   Number of violations = 1431.
     [INFO DRT-0199]   Number of violations = 823.
     [INFO DRT-0199]   Number of violations = 23.
     [INFO DRT-0199]   Number of violations = 0.

  The first pass's 10,103 markers were mostly M2 end-of-line keep-outs and shorts, and
  the first repair pass alone took 39 minutes.
- 28,171 logic cells (4,031 um2 with taps) and 19 macros, 493,634 um of signal wire.

The flow's final report, with its own extraction at the slow corner:

::

   tns max 0.00
   worst slack max 1.80
   clk period_min = 1174.20 fmax = 851.64
   u_csr_port.request_in_reg/D (hold, cfg_clk)   -4.78   slack (VIOLATED)
   b_data[12]_reg/D (hold, clk)                 -21.50   slack (VIOLATED)
   Percentage drop  : 4.56 %

Setup is met, by 1.8 ps. Hold misses by 21.5 ps on the feeder's broadcast register, whose
clock comes through a gated branch with two delay buffers, and by 4.8 ps on the cfg side's
request input. The flow's drop analysis feeds the grid over all its M9 straps and is not
sign-off's, which feeds it at the bumps. No ECO has been run on this database yet.

top-cts-7 to top-cts-9
======================

top-signoff-1 showed that the late-leaf and SRAM taps of top-cts-6 had moved clock sinks
under other clock gates. The taps are now limited to branches with the same head.

- top-cts-7: stopped once the taps showed the next problem. The ungated taps near the SRAMs
  are far from the mean: 249 to 450 ps for a target of 428 ps.
- top-cts-8: with delay buffers in front of each SRAM's clock pin as well, hold repair after
  the tree stopped at its buffer limit (RSZ-0060 at 6,999 buffers, -16.7 ps left on the result
  path). The SRAM pads were taken out again.
- top-cts-9: the same tree with the corrected taps and no SRAM pads. The clock gate check
  passes on its database (every clock sink keeps the branch head it had at placement), the
  tiles are again within 9 ps of their target, and hold repair needed 1,532 buffers for
  2,539 endpoints:

  ::

     PASS clock gates: every clock sink of .../4_cts.odb keeps its branch head
     [INFO RSZ-0032] Inserted 1532 hold buffers.
     worst slack max 2.41
     worst slack min -6.57

  It has not been routed. The SRAMs' clocks arrive 249 to 450 ps for a mean of 428 ps, so
  the A SRAM to tile paths carry hold buffers.

top-route-9, top-final-9
========================

top-cts-9 routed to GDS (``make top``, run log build/logs/top_route10.log; flow variant base).

- Global routing had no overflow (11.79% of capacity in all). Repair at global route took
  22 minutes and added 1,072 hold buffers for 1,244 endpoints.
- Detailed routing took 1 h 32 min on 8 threads, seven passes:

  ::

     [INFO DRT-0199]   Number of violations = 11022.
     [INFO DRT-0199]   Number of violations = 1424.
     [INFO DRT-0199]   Number of violations = 1071.
     [INFO DRT-0199]   Number of violations = 43.
     [INFO DRT-0199]   Number of violations = 6.
     [INFO DRT-0199]   Number of violations = 6.
     [INFO DRT-0199]   Number of violations = 0.

- 30,738 logic cells (3,832 um2 without taps and fill; 12,265 of them timing repair
  buffers) and 19 macros, 503,824 um of signal wire.
- The clock gate check passes on its database (``make check-clock-gates-top`` with
  HEADS_TOP_AFTER set to base/6_final.odb).

The flow's final report, and the first lines of the ECO stage's summary, which reads the
same database with its extraction at both corners:

::

   worst slack max 5.83
   tns max 0.00
   Percentage drop  : 2.86 %            (VDD, fed over every M9 strap)
   routed slow setup_ps 5.83
   routed slow hold_ps -30.01
   routed fast hold_ps -41.03
   routed slew_violations 201
   routed clock_slew_worst_ps 220.9
   routed clock_pins_over 187          (register clock pins over 50 ps at SS)

Hold, data slew and clock slew are left to the ECO stage (runs/top_eco.rst).

top-place-12 to top-grt-13
==========================

The top rebuilt from its placement at commit 3ae759b and on, with ``set_max_transition 320
[current_design]`` in the SDC (the tiles' input pins had gone unjudged, runs/top_signoff.rst,
top-signoff-4), ``make top`` at 12 threads, run log build/logs/top.log.

- top-place-12: the limit changes the timing-driven placement and its repairs, which found 58
  slew violations and inserted 119 buffers in them. The placed report reads setup -90.4 ps
  and hold -28.1 ps (placement parasitics, before the tree).
- top-cts-12: hold repair after the tree stopped at its buffer limit (RSZ-0060 after 7,066
  buffers, -89.5 ps left on the B bank 0 SRAM's write data). The worst was -178.3 ps at FF at
  g_tile[7]'s A SRAM: its clock pin, tapped to the leaf whose own arrival (425 ps at SS)
  matched the registers' mean of 419 ps, was clocked at 692 ps at SS and 511 ps at FF, since
  the leaf was far away (161 ps of wire at FF) and tile 6's SRAM shared it, and came 211 ps after
  its write data register at FF. A probe of the tree alone, with and without the limit in the
  SDC and on the same placement, gave the same -178.31 ps, so the limit does not change the tree
  builder; the new placement does. Measuring each candidate tap on the SRAM's pin alone left the
  tapped leaves up to 119 ps late, with their registers (hold -165 ps on scan paths).
- top-cts-13 (f206185): each SRAM clock pin gets a BUFx24 of its own just outside the macro,
  and the candidate taps are tried on it and measured at the pin. The 11 SRAM pins came at 394 to
  481 ps at SS for the mean of 419, hold repair needed 5,571 buffers for 2,641 endpoints, and the
  stage ended with setup -8.85 ps and hold -4.35 ps.
- top-grt-13: global route without overflow (11.84% of capacity; M2 16.84%). Repair at global
  route took 67 minutes: 141 buffers on 82 slew nets, setup to +0.58 ps, and 1,035 hold buffers
  for 2,209 endpoints, to +0.009 ps. Detailed routing started at 17:28 and had not ended when the
  run was stopped; the global route is now a stage of its own (grt), and its stamp was written
  by hand for this run, whose inputs hash equal to the new stage's.

top-final-13: detailed route and base GDS
=========================================

The same build (``make top`` at 12 threads from commit b4082bf; the inputs of these stages are those
of 3ae759b and f206185). Detailed routing restarted from the
global route's database (5_1_grt.odb) at 18:17 and ended at 19:29 (1 h 12 min, 22.2 GB peak):
11,079 violations after the first pass, 1,732 after the first optimisation pass, 2 from the 20th pass
on, and 2 at the end, a spacing and an end-of-line marker on M6 at the edge of g_tile[2]
(net9211), both left to the ECO's route. Wire 520,972 um. The final report (ORFS's own, with its
extraction) read setup -8.06 ps (TNS -16.55 ps), and slew over 320 ps on 24 pins, the worst
370.8 ps at a placement buffer's input; none of them a tile's pin.

The ECO's first reading of the same layout (round 1's summary, sign-off's corners, the base
variant's extraction): setup -15.89 ps and hold -6.47 ps at SS, hold -22.31 ps at FF, 59 pins over
the slew limit, clock slew up to 162.8 ps on 184 clock pins, and port registers from -150.9 to
+106.5 ps of their mean.

Flat timing of this base layout (``make flat-timing FLAT_TOP_RESULTS=build/ctc_top/results/asap7/ctc_top/base
FLAT_OUT=build/flat_base FLAT_THREADS=3``, beside the ECO, run top-final-13-flat) read what the
tiles' views read: func at SS setup -11.3 ps (TNS -77.7 ps, on the top's own load-port paths from
ld_addr), hold -6.5 ps; func at FF hold -22.3 ps (tile 7's out_data into the result path,
-22.2 ps, against -22.31 ps on the views). Inside each of the eight tiles setup is +22.3 ps at SS
and hold +8.4 ps at FF. The 19.4 ps that flat timing lost inside tile 5 on round 5 of
top-eco-13, through a 1.85 ns transition at its pin, is gone with the limit: no path across a tile's
edge reads worse than -8.4 ps at SS (scan_in[51] into tile 6's chain).

top-eco-14 round 1 (flow variant eco, the ECO script and settings of b4082bf) placed its 2,087 cells and rerouted 3,767
nets, and its detailed route stopped 7 minutes into its first pass on DRT-1231 (``Pin
u_load_port.expected\[0\]\[0\]_reg/SE does not have access point``), a cell and net that the round had
not touched. Pin access at the route's start had found points for every pin (no pin without one).

Second try (e07a158, from 20:53): the route, run again in the same session with the wires of the
five nets on that cell destroyed, stopped so 13 minutes in on ``u_sequencer.a_next\[7\]_reg/SE``,
about 10 um away (both cells in the channel below tile 5's lower edge), and the third call ended its
first pass with 14,100 violations and held at 6,521 after four optimisation passes (7,487, 7,392,
6,552, 6,521; mostly shorts on M2, M4 and M6), where the base layout's route had 1,732 after its
first. The run was stopped at 22:30 as not converging.

Third try (36eab7e, from 22:34): every round's detailed route now starts from no signal wire, on
the incremental global route's guides (eco_route_from_guides), as the base layout's route did from
its own in 72 minutes; a round's incremental route took 70 to 80. The round's edits repeated the
first try's (2,087 cells placed, 3,767 nets changed); with every signal net unrouted (39,226 nets)
its route ran from about 22:52 to 23:52 without a DRT-1231 stop: 11,700 violations after the first
pass, 1,898 after the first optimisation pass, and 2 at the end, the same spacing and end-of-line
pair on M6 at g_tile[2]'s edge (net9211, x 240.555 um, 21 nm from the tile's outline) that the base
layout's route left. Its first retry (net9211 unrouted, no guide moved, since the marker lies beside
a tile and no guide box straddles its edge) had not ended when the run was stopped at 00:23, so the
round has no database yet; ``make top`` runs it again from its start.

top-final-14: the top rebuilt by make signoff on a new machine
=============================================================

``make signoff`` from an empty build folder on a new machine (AMD EPYC, 15 cores), started at commit c58c2d3;
the top's stages began at ca4f29e, whose only change, the ECO's settings, no stage before the ECO reads. Times of
the top's stages at 12 threads, beside the tile's sign-off (3 jobs) for the first 17 minutes: synthesis under
1 minute, floorplan 1, placement 5, tree 6, global route and its repairs 44 (37 of them in repair_timing),
detailed route 29 (peak 21.8 GB) and the final report and base GDS 4; 90 minutes from synthesis to the base GDS,
against about 3 hours 20 minutes for the same stages on the machine of top-final-13 (2.0 GHz cores).

Every figure read equals top-final-13's: the global route's 141 slew buffers, the detailed route's 11,079
violations after its first pass and 1,732 after the first optimisation pass, 520,972 um of wire, the same two M6
markers at g_tile[2]'s edge (net9211), the final report's setup of -8.06 ps, and the ECO's first reading of the
layout (setup -15.89 ps and hold -6.47 ps at SS, hold -22.31 ps at FF, 59 slew pins). The top's flow therefore
repeats exactly at 12 threads on another machine, as the tile's does at 8.

The markers' net, read from the base database in a session of its own (a script outside the build): net9211
runs from place9211, a BUFx3 in the channel left of tile 2 at (239.6, 173.3) um, to output511 at the die's north
edge. The router took it up to M6 and onto the last M7 track before the tile's edge (x 240.512 to 240.544), and
the M6 landing of that via (x 240.501 to 240.555) lies 21 nm from the tile's M6 obstruction, which begins at the
outline (x 240.576). The net's M7 guide is the gcell column x 239.97 to 240.54 along the tile's edge; the router
kept the via there for 44 passes.

top-eco-15 round 1, first try: the repair session stops on DRT-1231
-------------------------------------------------------------------

Round 1 on top-final-14, in the same ``make signoff`` run (commit ca4f29e: no in-session retry), from 02:43. Its
edits and route repeated those of top-eco-14 round 1's third try: 2,087 cells placed, 3,767 nets changed,
39,226 signal nets routed from guides in 30 minutes, and the same two M6 markers at g_tile[2]'s edge. The
repair session followed at once. Its obstructions were on M5 and M7 only (x 240.030 to 241.576, y 173.080 to
175.112), since the tile's supply pins lie on M6; it destroyed net9211's wire alone and routed with every other
wire kept. Its first pass (8.5 minutes) read 388 violations, where wires already ran through the new
obstructions, its second 390, and its third stopped on DRT-1231 (``Pin a_write_data\[250\]_reg/SI does not have
access point``), a pin that it had not touched. That is the stop of the round's first try in top-eco-14, on a
route that kept the wires of most nets, and 'signoff help closing' (asap7, at 20,000 cells and more) names the same stop for an
ECO's route on a routed block.

``make signoff`` then ran its remaining steps on a top with no ECO round: the top's sign-off and every own
check that reads the top's layout failed for want of it (9,961 s in all; runs/runs.rst, make-signoff-1).

Two changes follow. 47c80b3: each round's first route is made round the obstructions at the markers that the
chain's earlier routes left (the base layout's route, then each earlier round's first route), since the unchanged
nets keep their guides and the two markers recur there. f3a7e7f: the repair session, with eco_route_from_guides,
routes every signal net from its guides as the first session does, round its own markers' obstructions and the
known ones, instead of the marked nets alone.

top-eco-15 round 1, second try: the markers move with the obstructions
----------------------------------------------------------------------

``make top`` from 03:40 (commit f3a7e7f). The round's edits repeated the first try's; its route of the 39,226
signal nets was made round the four obstructions of the base layout's markers (M5 and M7, x 240.030 to 241.576,
y 173.080 to 175.112) and ended at 04:14 with 2 markers again: the same spacing and end-of-line pair of net9211
on M6 at tile 2's edge, now at y 176.256 to 176.288, just north of the obstructions. The net's M7 guide is the
gcell column x 239.97 to 240.54 along the tile's edge from y 173.28 to 232.56, so the router can drop to M6
anywhere along it, on the M7 track next to the edge. The repair session (every signal net from its guides, round
both markers' obstructions) was stopped during its first pass at 04:22, in favour of 398d851: the known markers'
nets, and a repair session's marked nets, have their guide boxes that lie within a gcell of the macro's edge
moved one box away from it, with the parts of the boxes that meet them moved along so that the guides stay joined.
Read on this round's database in a session of its own (a script outside the build), net9211's M7 column moves to
x 239.40 to 239.97 and an M6 box joins it to the net's M6 run at its north end; called again, it moves nothing.

top-eco-15 round 1: the route is clean in the round's first session
-------------------------------------------------------------------

``make top`` from 04:22 (commit 398d851, 12 threads). The round's edits repeated the earlier tries' (119 clock
buffers, 73 port registers moved, 59 slew repeaters, 2,087 cells placed, 3,767 nets changed). Before the route
of the 39,226 signal nets, the base layout's markers gave four obstructions and two of net9211's guide boxes
moved off tile 2's edge. The route's passes read 11,783, 1,906, 1,317, 26, 2, 2 and 0 violations, and it ended
at 04:58 with none, so no repair session ran; the round, with its extraction and the flow's final report, took 41
minutes. Summary after extraction (the ECO's own reading, sign-off's corners): setup -44.01 ps and hold
-21.26 ps at SS, hold -28.59 ps at FF, 6 slew pins, clock slew 124.9 ps at SS on 102 pins, port registers from
-32.3 to +80.0 ps of their mean. Round 2 started at 05:04.

top-eco-15 round 2
------------------

Round 2 first started at 05:04 and read, as a known marker, the first-route report that round 1's second try had
left in the round's report folder; it was stopped at 05:15, that report removed, and the recipe now removes such a
report before a round runs (a002d3b). Run again from 05:16 (12 threads): 21 clock buffers, 2 port registers
moved, 6 slew repeaters, 1,069 cells placed, 1,938 nets changed and 40,275 signal nets routed from guides round the
base layout's four obstructions (no guide left to move). The route's passes read 11,813, 1,799, 1,508, 56, 4, 4
and 0 violations; the round took 41 minutes. Summary after extraction: setup -16.33 ps and hold -15.47 ps at SS,
hold -21.72 ps at FF, 2 slew pins, clock slew 136.1 ps at SS on 4 pins, port registers from -30.3 to +61.9 ps of
their mean. Round 3 started at 05:57.

top-eco-15 round 3
------------------

From 05:57 (12 threads, beside sign-off's checks on round 2 and a CI run): 6 clock buffers, 8 port registers
moved, 2 slew repeaters, 161 cells placed, 40,431 signal nets routed from guides round the base layout's four
obstructions. The route's passes read 12,164, 1,944, 1,488, 45, 3, 3 and 0 violations, and it ended clean at
about 06:38. Summary after extraction: setup -0.85 ps and hold +14.19 ps at SS, hold +7.12 ps at FF, no slew or
capacitance pin, clock slew 137.6 ps at SS on 2 pins, port registers from -30.0 to +63.4 ps of their mean. The
round's final report was still running, and its stamp not yet written, when these figures were read at 06:41;
the stamp was written at 06:39, and the run that went on into round 4 was stopped with the machine's session.

top-eco-15 round 4
------------------

``make top`` again from 06:52 (commit 2979488, 12 threads), which found round 3's stamp and began at round 4.
The round's steps read the last extraction: hold repair first (hold at FF from +7.12 to +12.04 ps), then port
skew (2 late port registers moved up their branch), then clock slew (no copy of a driver added). Its edits placed 24
cells and changed 48 nets; 40,455 signal nets were routed from guides round the base layout's four obstructions.
The route's passes read 12,068, 1,961, 1,384, 42, 5, 5 and 0 violations, and it ended clean at 07:22; the round
took 36 minutes in all. Summary after extraction: setup +1.90 ps and hold +11.73 ps at SS, hold +3.68 ps at FF,
no slew or capacitance pin, clock slew 98.1 ps at SS on 2 pins of 2 nets, port registers from -29.4 to +34.2 ps
of their mean.

The two clock pins are those of a_write_data[436]_reg and a_write_data[437]_reg, in the channel between tile 1
(x up to 209.8 um) and the SRAM of B bank 0 (from x 221.7 um). Round 3's port step had moved them onto the net of
the tree's fourth level, whose buffer stands at x 131.9 um, on the far side of tile 1; the route then took that
net round the tile on M2 to M4 (138 um of wire, 60 um of it on M2). Round 4 gave them a copy of that buffer, which
stands beside it, since the point on the way to them lies over tile 1: the copy's net still crosses 80 um of M4
(117 um of wire). Round 5's unfold step puts a buffer at such loads instead.

top-eco-15 round 5
------------------

From 07:28 (12 threads, beside sign-off's checks on round 4): the two copies unfolded into buffers at their loads,
no slew pin, hold repair last (hold at FF +12.06 ps in the ECO's estimate), 51 cells placed, 98 nets changed and
40,504 signal nets routed from guides round the base layout's four obstructions. The route's passes read 12,009,
1,847, 1,264, 41, 2, 2 and 0 violations, and it ended clean at about 07:58; the round, its final report and the
GDS ended at 08:05 (73 minutes for rounds 4 and 5). The ECO's reading after extraction: setup -41.69 ps and hold
+13.17 ps at SS, hold -14.43 ps at FF, no slew or capacitance pin, clock slew 47.6 ps at SS with no pin over,
port registers from -30.2 to +55.9 ps of their mean. The flow's final report read the same setup (TNS -8,661 ps).

Those setup and hold figures are those of the port budgets' reference pin, not of the layout. The SDC's
at_mean_arrival picks the clock pin whose arrival is nearest the mean when the SDC is read, at the round's start:
there a_write_data[437]_reg/CLK. The unfold step then put a buffer in front of that register, whose clock came
about 40 ps later, and every port's budget with it: the worst path, ld_data[228] into
u_load_port.entry_data[0][228]_reg, starts 765 ps after that pin. Read afresh on the final database, where the
mean picks a_write_data[110]_reg/CLK, the same layout and parasitics give setup -1.59 ps at SS and hold +8.87 ps at
FF (the closing Vt swap's first reading, below), and sign-off's own extraction -0.87 ps and +8.87 ps
(top-eco15-r5).

top-eco-15 Vt swap
------------------

The one path left short was reset_state[2]_reg to the output res_valid, through u_result_path.u_port_decode and
three repeaters on a long net. A closing stage after round 5 (flow/scripts/eco_vt.tcl, flow variant eco_vt,
a170bb1) constrains the last round's database afresh, and swaps the logic cells of every path under 5 ps at SS
to their SLVT twins, whose outline and pins it checks to be the same, so that no wire changes and no route
runs; a swapped cell left with less than 8 ps of hold at its output, and less than before, would go back.
Two tries first failed: one read the margin in seconds where the session's unit is the picosecond (a margin of
zero, 6 cells swapped, setup +1.49 ps), and one stopped with SIGABRT on a path whose timing graph an earlier
swap had changed; the stage now gathers the cells of every path before it swaps any.

``make top`` from 08:25 (12 threads; the stage, its final report and the GDS took 8 minutes): 6 paths under
5 ps, 23 cells swapped in one pass (a second found none), none swapped back. The stage's reading: setup from
-1.59 to +6.73 ps at SS, hold +13.17 ps at SS and +8.87 ps at FF unchanged, no slew or capacitance pin. The flow's
final report on eco_vt reads WNS and TNS 0. Sign-off's full run on this layout is top-signoff-5 (runs/top_signoff.rst).

top-eco-15 Vt swap, with the tiles' input pins
----------------------------------------------

Flat timing of that layout missed setup by 16.4 ps at SS in func mode, from scan_in[38] to
g_tile[4].u_tile/u_real_accumulate/cycle_sum[33]_reg/SI, where a session with the tiles' views read +26.3 ps to the
tile's pin scan_in[6]: the net from the port's buffer wire2275 to place9302 reaches the repeater with a 299 ps
transition, place9302 hands the tile's pin 156 ps, and the tile's view, whose constraint at the pin is a scalar,
does not see what that costs the tile's input hold buffers (42.7 ps in all). From 82a776d the stage also takes
every path into one of the tiles' 2,808 input pins under 50 ps at SS (eco_vt_tile_pin_margin). Its first run
stopped with SIGSEGV: the second path search had freed the paths of the first before their cells were read;
from 2d50f49 each search's cells are gathered at once.

``make top`` from 09:26 (12 threads, 8 minutes): 7 paths short in the first pass (the 6 of before and the tile
path), 25 cells swapped (wire2275 and place9302 the two new ones); the second pass found the tile path still under
its margin, with no cell left to swap, and none went back for hold. The stage's reading is unchanged (setup +6.73
ps at SS, hold +8.87 ps at FF), since the tile path was not the worst. Flat timing of the result (``make
flat-timing``, 12 minutes) meets every mode and corner: setup +0.1 ps at SS in func mode on the same path, hold
+1.4 ps at FF (g_tile[7].u_tile/out_data[42]_reg to u_result_path.south_data[3][42]_reg); runs/flat_timing.rst.
