==========================
Top closure at the causes
==========================

The first path of the top (flow variant base, five ECO rounds eco to eco5 and the Vt swap eco_vt) signs off with
only the gatesim 'tool:' row open (top-signoff-6), but its ECO does work that belongs to earlier stages, and each of
its rounds routes every signal net again. The second path (flow variant base2, ``make top2-*``, settings in
flow/ctc_top/base2.mk) starts from the same synthesised netlist and takes each class of miss back to the stage that
causes it. These are its records. Its settings became the top's own flow at 72ed4c1, and the top was laid out on
it after the reset-stretch repair (runs/top_relayout.rst).

Causes on the first path
========================

We read the first path's databases (top-final-14: 4_cts, 5_1_grt and 6_final of variant base) with
``make closure-report-top`` (checks/closure/) and ``make clock-tree-top-slow``, and with the ECO's own first reading.

- Grid. pdngen leaves out the stack from M2 to M5 where an M5 strap ends on a rail a few nm short of the via's pad.
  The macros' halo of 0.5 um ends the straps below the lower tiles and SRAMs 18 to 21 nm past a rail's centre,
  2 to 5 nm short of the pad's 23 nm: 52 stacks on VDD and 17 on VSS, which the ECO's first round added.
- Clock arrivals. At the tree stage, on placement parasitics, the registers of clk lay within 60 ps of their mean
  for 92.9% (standard deviation 30.6 ps at SS). At global route the spread doubled (59.8 ps) and their mean came
  72 ps later, and the extracted layout kept it (57.5 ps). The tree is built and balanced on M5's resistance
  (flow/ctc_top/rc.tcl), while the platform routes clocks from M4 up.
- Clock gates. Whole gated groups came late: the registers of four gates arrived 124 to 148 ps after the mean on
  the final layout, and 416 of 3,191 registers lay more than 60 ps from it (``make clock-tree-top-slow``).
- Clock slew. At the tree stage, 132 register clock pins were already over 50 ps at SS on placement parasitics
  (worst 117 ps), on leaf nets behind clock gates whose sinks spread over up to 81 um. The routed layout had 184 over
  50 ps on 31 nets (worst 162.8 ps), which the ECO's first round split with 119 buffers.
- Hold. Hold repair added 5,571 buffers after the tree and 7,102 more at global route (12,673 in the layout), as the
  arrivals spread. By class of path, at the tree and in the layout:

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20

     * - class
       - after the tree
       - layout
     * - SRAM inputs
       - 772
       - 1,315
     * - top internal
       - 3,223
       - 8,259
     * - scan
       - 1,108
       - 1,905
     * - scan and top internal
       - 468
       - 1,194
     * - tile inputs, SRAM to tile
       - 0
       - 0

- Route. The two M6 markers at tile 2's east edge (net9211) came from a via from M7 to M6 21 nm from the tile's
  M6 obstruction, on a global-route guide along the edge (runs/top_first_route.rst).
- Slew. The routed layout had 59 pins over their limit, which the ECO mended with one repeater each.

Second path, grid and route
===========================

top2-floorplan-1 (flow variant base2, at 09b84bf). The grid step's own post-grid script (flow/ctc_top/pdn_post.tcl
with flow/scripts/rail_stacks.tcl) added the stacks and then counted again:

::

   [INFO FLW-0920] Grid: VDD rail stacks added 52, missing 0.
   [INFO FLW-0920] Grid: VSS rail stacks added 17, missing 0.
   [INFO FLW-0921] Tile edges: M6 blocked within 0.45 um of 32 edges.

The 0.45 um band lies inside the grid's 0.5 um halo, which no strap enters, and the tiles' signal pins are on M4
and M5, so the blockage takes no pin access. Whether it keeps the M6 markers away is known only after a detailed
route, which the second path has not reached.

Second path, clock tree
=======================

The tree stage (flow/ctc_top/cts_balance.tcl, before the trunk, the SRAM taps and timing repair) was tried five
times on the same placement; figures are on placement parasitics at SS, for the 3,220 registers of clk outside the
register port's domain, and the hold buffers by class (``make closure-report-top``, checks/closure/).

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 10 10 10 10

   * - run
     - tree stage
     - within 60 ps
     - standard deviation
     - clock pins over 50 ps
     - hold buffers
     - result
   * - top-final-14
     - first path (cts_post.tcl alone)
     - 92.9%
     - 30.6
     - 132
     - 5,571
     - routed
   * - top2-cts-1
     - slow leaves split by copies of their driver; gates moved to the tap nearest their registers' need, judged on
       their own registers; then cts_post.tcl
     - 97.6%
     - 23.0
     - 77
     - 4,851
     - tree written
   * - top2-cts-2
     - repeaters in place of copies, gates on leaf taps only
     - 
     - 
     - 
     - 
     - stopped: cts_post.tcl's late-leaf step moved a leaf onto a repeater below itself, and its walk up the tree
       never ended
   * - top2-cts-3
     - own leaf and SRAM steps with no tap below the moving leaf; gates judged by the mean deviation of every
       register
     - 
     - 
     - 
     - 7,103
     - stopped: hold repair at the resizer's cap of 20% of the instances (RSZ-0060), SRAMs clocked up to 109 ps after
       the mean on trunk taps
   * - top2-cts-4
     - copies at the clusters' centres, gates judged on their own registers, own leaf and SRAM steps, hold cap 40%
     - 94.7%
     - 31.6
     - 114
     - 6,202
     - tree written; its global route was stopped
   * - top2-cts-5
     - top2-cts-1's copies and gates, own leaf step counting a gate by the registers behind it, SRAM taps as before,
       hold cap 40% (4 threads, flow variant base2b)
     - 98.2%
     - 29.0
     - 75
     - 5,146
     - tree written

By class, top2-cts-5 has 664 hold buffers at SRAM inputs (772 on the first path), 2,745 top internal (3,223), 1,159
scan (1,108), 576 scan and top internal (468) and 2 on scan into a tile. The spread within 60 ps improved, but not
the bar: 75 register clock pins stay over 50 ps at SS, on nets whose sinks form one cluster within 20 um of a
driver that is itself slow (the copies leave those nets alone), and hold repair still needs five thousand buffers.
The top's registers feed each other directly in the B feeder, the sequencer and the result path, and with 5% OCV on
some 250 ps of tree below the point where two leaves part, such paths need hold buffers even with no skew.

Second path, global route
=========================

top2-grt-1: global route and its repairs on top2-cts-5's tree (flow variant base2b, 12 threads), in 13 minutes
where the first path's took 44, with clocks routed from M5 as the tree was estimated (MIN_CLK_ROUTING_LAYER = M5)
and repair_design 20% under the slew and capacitance limits. ``make closure-report-top`` on 5_1_grt:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at global route
     - first path (top-final-14)
     - second path (top2-grt-1)
   * - registers within 60 ps of the mean (SS)
     - 77.6%
     - 96.0%
   * - standard deviation of arrivals
     - 59.8 ps
     - 31.4 ps
   * - mean arrival, change from the tree
     - +72.2 ps
     - +28.0 ps
   * - hold buffers in the layout
     - 12,673
     - 6,218
   * - of them top internal, SRAM inputs, scan, scan and top internal
     - 8,259, 1,315, 1,905, 1,194
     - 3,354, 695, 1,509, 657
   * - clock pins over 50 ps at SS (worst)
     - 246 (257.1 ps)
     - 116 (192.2 ps)
   * - slew repairs (pins, buffers)
     - 82, 141
     - 217, 383 (to 20% under the limit)
   * - setup after repair
     - see runs/top_first_route.rst
     - +0.012 ps
   * - hold after repair
     - +0.009 ps
     - -26.3 ps (u_result_path.north_data[0][43]_reg/SI, 34 buffers inserted for 811 endpoints)

::

   [INFO GRT-0018] Total wirelength: 557653 um
   [INFO RSZ-0034] Found 217 slew violations.
   [INFO RSZ-0038] Inserted 383 buffers in 217 nets.
   [INFO RSZ-0094] Found 72 endpoints with setup violations.
   [INFO RSZ-0046] Found 811 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.

Routing the clocks from M5 halved the hold buffers of the layout: the tree no longer drifts between its estimate
and its route, so the hold repair after the tree holds. The hold repair at global route left one scan path 26.3 ps
short, which the closing ECO must mend. Clock slew is still over the bar on 116 pins at SS on global-route
parasitics; the tree stage has not met it.

Second path, detailed route
===========================

top2-route-1: detailed route, fill and ORFS's final report of top2-grt-1 (flow variant base2b, 12 threads, by hand
from the scripts of 491c283). The route took 28 minutes 45 seconds and ended clean, with no marker at the tiles'
edges (the first path's base route kept two M6 markers at tile 2 through 64 passes):

::

   [INFO DRT-0199]   Number of violations = 10351.
   [INFO DRT-0199]   Number of violations = 1462.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 504877 um.

Before any ECO, against the first path's base layout (top-final-14), from ORFS's final report (SS setup, FF hold,
the flow's SDC with scan_en free) and ``make closure-report-top`` on 6_final:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - base layout
     - first path (top-final-14)
     - second path (top2-route-1)
   * - route markers
     - 2 (M6, tile 2's edge)
     - 0
   * - missing rail stacks
     - 69 (added by the ECO)
     - 0 (added in the grid step)
   * - setup WNS, TNS
     - -8.06 ps, -16.55 ps
     - -17.95 ps, -31.99 ps (3 endpoints)
   * - hold, worst and count
     - -22.73 ps, 401
     - -39.84 ps, 518 (worst on the scan path from u_result_path.north_data[1][26] to [0][43])
   * - pins over the slew limit
     - 59
     - 7 (worst -39.7 ps at a clock gate's SE)
   * - register clock pins over 50 ps at SS (worst)
     - 184 (162.8 ps)
     - 103 (204.1 ps)
   * - registers within 60 ps of the mean (standard deviation)
     - 81.1% (57.5 ps)
     - 90.1% (34.3 ps)
   * - hold buffers
     - 12,673
     - 6,218
   * - logic cells (without fill, tap and decap)
     - 35,044
     - 28,861
   * - wire
     - 520,972 um
     - 504,877 um
   * - global route and detailed route
     - 44 and 29 minutes
     - 13 and 29 minutes

The second path's base layout is smaller, routes clean and needs half the hold buffers, but it is not yet closer to
sign-off in timing: setup and hold miss by more than the first path's, and clock slew is over the bar on 103 pins.
Its closing ECO (flow/scripts/eco_close.tcl) has not run, so the ECO's length and the incremental route are not
yet measured. What remains for the tree stage is the clock slew of single clusters behind slow drivers and the
hold of scan paths between branches; the repairs at global route stopped 26.3 ps short on such a path.
