============================
Raipur-CTC integration notes
============================

Block
=====

``ctc_top`` is delivered as a hard macro.
The accelerator holds 64 copies, one in each cluster.
The block contains eight ``ctc_tile`` instances, ten 256x128 operand SRAMs and a 256x64 result FIFO,
and runs on two asynchronous clocks, clk at 1.176 ns (850 MHz at SS, 0.63 V, 100 C) and cfg_clk at
10 ns.
Signals enter and leave the block on M4 at its west and east edges and on M5 at its north and
south edges.
The supply enters on M9 straps, which are fed directly from bumps.
The behaviour at the ports is given in the Raipur-CTC interface, and the port budgets in the
specification, section Timing budgets.

Layout figures without a named run come from the final database of flow variant eco_vt built at
commit c553c94 (top-eco-23), which is the layout judged by top-signoff-11. It misses timing by a few
picoseconds and is not signed off (runs/top_relayout.rst).
Figures that rest on the SRAMs' typical-only model, on the SRAMs' assumed power or on the tile's
timing views are marked as estimates.

Abstract
========

Outline and blocked layers
--------------------------

The outline is 466.608 x 233.328 um (0.109 mm2), with its origin at the lower left corner.
Both sides are whole multiples of the 48 nm M4 and M5 pitch (9,721 and 4,861 pitches).

Signals inside the block are routed on M2 to M7, with M1 used only at cell pins.
The supply grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh of horizontal M8
straps and vertical M9 straps.
Because metal of the block lies on M1 to M9 across the whole outline, the abstract obstructs each
of these layers over the full outline.
``write_abstract_lef -bloat_occupied_layers`` on the final database gives one obstruction of
0 0 466.608 233.328 on each layer from M1 to M9.
The cluster can therefore route nothing across the block, since only the pad layer lies above M9.
Nets reach the block's pins from outside its edges.

Halo
----

We place the block with the halo that the top uses around its own macros.
Rows are cut 0.5 um to the left and right of the block and 0.54 um (two rows) above and below it.
The block keeps its cells 0.27 um inside its edge, and its supply mesh comes within 0.14 um of the
east edge on M8 and M9.
No wider halo is needed for pin access, because the pins lie on the edge.
The width of the routing channels around the block is set by the pin counts in the tables below.

Orientation
-----------

Only R0, MX, MY and R180 are allowed.
A rotation by 90 degrees would put the M4 pins on the north and south edges, and would turn the
M9 straps across the vertical direction of M9.

- R0 is the orientation that was analysed for IR drop, with the bump positions given under
  Power.
- MX keeps the M9 straps at the same x positions, so the same bump columns serve the block.
  The scan, clock and register port pins change edges.
- MY and R180 mirror the M9 straps. VSS then lies 3.2 um east of its VDD strap instead of west
  of it, and the bump columns must be mirrored with the straps.

Each pin centre lies 12 nm past a multiple of 48 nm from the block's origin, on the kit's M4 and
M5 tracks.
In R0 the instance's origin must therefore lie on a multiple of 48 nm in the cluster's track
frame.
A mirror moves the pins on the mirrored axis by half a pitch, so MX needs the origin's y, MY its x
and R180 both to lie 24 nm off that multiple.
The top places the mirrored lower row of its tiles in the same way.

Pins
====

There are 559 signal pins and 87 supply pins.
Each signal pin is 24 nm wide and 96 nm deep, and is placed on the edge on a track of its layer.
Positions are pin centres in um along the edge, measured from the south end of the west and east
edges and from the west end of the north and south edges.

The budget is the input or output delay that the functional SDC allows outside the block.
It counts from the mean clock arrival at the block's registers, as the specification describes in
section Timing budgets, and the minimum delays are 0.
The time left inside is the period less the budget and the 35 ps setup uncertainty.

.. list-table:: West edge, M4 (load port), pitch 0.816 to 0.864 um
   :header-rows: 1
   :widths: 22 8 24 12 12 10 12

   * - port
     - dir
     - position (um)
     - clock
     - budget (ps)
     - share
     - left inside (ps)
   * - ld_data[127:0]
     - in
     - 1.404 to 110.652
     - clk
     - 765
     - 65.1%
     - 376
   * - ld_valid
     - in
     - 111.516
     - clk
     - 765
     - 65.1%
     - 376
   * - ld_ready
     - out
     - 112.332
     - clk
     - 765
     - 65.1%
     - 376
   * - ld_addr[10:0]
     - in
     - 113.196 to 121.788
     - clk
     - 765
     - 65.1%
     - 376
   * - ld_data[255:128]
     - in
     - 122.652 to 231.900
     - clk
     - 765
     - 65.1%
     - 376

.. list-table:: East edge, M4 (result port), pitch 0.624 to 0.672 um
   :header-rows: 1
   :widths: 22 8 24 12 12 10 12

   * - port
     - dir
     - position (um)
     - clock
     - budget (ps)
     - share
     - left inside (ps)
   * - res_data[31:0]
     - out
     - 96.012 to 115.740
     - clk
     - 530
     - 45.1%
     - 611
   * - res_valid
     - out
     - 116.364
     - clk
     - 530
     - 45.1%
     - 611
   * - res_ready
     - in
     - 117.036
     - clk
     - 530
     - 45.1%
     - 611
   * - res_data[63:32]
     - out
     - 117.660 to 137.388
     - clk
     - 530
     - 45.1%
     - 611

.. list-table:: South edge, M5 (register port), pitch 3.024 to 3.072 um
   :header-rows: 1
   :widths: 22 8 24 12 12 10 12

   * - port
     - dir
     - position (um)
     - clock
     - budget (ps)
     - share
     - left inside (ps)
   * - cfg_clk
     - in
     - 118.140
     - clock
     -
     -
     -
   * - cfg_rst_n
     - in
     - 121.164
     - none
     - see Resets
     -
     -
   * - csr_req
     - in
     - 124.188
     - cfg_clk
     - 5,000
     - 50%
     - 4,965
   * - csr_ack
     - out
     - 127.212
     - cfg_clk
     - 5,000
     - 50%
     - 4,965
   * - csr_write
     - in
     - 130.284
     - cfg_clk
     - 5,000
     - 50%
     - 4,965
   * - csr_addr[7:0]
     - in
     - 133.308 to 154.524
     - cfg_clk
     - 5,000
     - 50%
     - 4,965
   * - csr_wdata[31:0]
     - in
     - 157.548 to 251.484
     - cfg_clk
     - 5,000
     - 50%
     - 4,965
   * - csr_rdata[31:0]
     - out
     - 254.508 to 348.444
     - cfg_clk
     - 5,000
     - 50%
     - 4,965

The registers are 16 bits wide, so csr_wdata[31:16] is read by nothing inside the block.

On the north edge each chain's scan_in and scan_out pins are neighbours, in chain order, and each
tile column's chains lie above that column.

.. list-table:: North edge, M5 (scan, clock and reset), pitch 3.120 to 3.168 um
   :header-rows: 1
   :widths: 22 8 24 12 12 10 12

   * - port
     - dir
     - position (um)
     - clock
     - budget (ps)
     - share
     - left inside (ps)
   * - scan_in, scan_out [7:0] (tile 0)
     - in, out
     - 2.556 to 49.980
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [39:32] (tile 4)
     - in, out
     - 53.148 to 100.572
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [15:8] (tile 1)
     - in, out
     - 103.692 to 151.116
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [47:40] (tile 5)
     - in, out
     - 154.284 to 201.708
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [67:64] (top)
     - in, out
     - 204.828 to 226.956
     - clk
     - 588
     - 50%
     - 553
   * - scan_en
     - in
     - 230.124
     - clk
     - 0
     - 0%
     - 1,141
   * - clk
     - in
     - 233.292
     - clock
     -
     -
     -
   * - rst_n
     - in
     - 236.460
     - none
     - see Resets
     -
     -
   * - scan_in, scan_out [70:68] (top)
     - in, out
     - 239.628 to 255.420
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [71] (top)
     - in, out
     - 258.588 and 261.756
     - cfg_clk
     - 5,000
     - 50%
     - 4,965
   * - scan_in, scan_out [23:16] (tile 2)
     - in, out
     - 264.876 to 312.300
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [55:48] (tile 6)
     - in, out
     - 315.468 to 362.892
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [31:24] (tile 3)
     - in, out
     - 366.012 to 413.436
     - clk
     - 588
     - 50%
     - 553
   * - scan_in, scan_out [63:56] (tile 7)
     - in, out
     - 416.604 to 464.028
     - clk
     - 588
     - 50%
     - 553

The ``ld_``, ``res_`` and ``csr_`` budgets are the specification's limits.
The scan port budgets in functional mode are our own choice, since those ports carry no data there.
scan_en has no budget outside the block, because the block spreads it over the whole die within
the cycle. It must come straight from a register, close to the pin.
In shift mode both clocks run at 10 ns, and each data port has a budget of 8,000 ps (80%),
leaving 1,965 ps inside.

The block was closed with each input driven by ``BUFx4_ASAP7_75t_L`` and each output loaded
with 10 fF, and with a transition limit of 320 ps at all pins of the level.
The cluster must drive each input at least as strongly, close to the pin, and must keep each
output's load within 10 fF.
Since the minimum delays are 0, an input may change no earlier than the clock edge at the block's
mean register arrival, and the cluster must accept an output that changes from that edge on.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - clock
     - pin
     - functional mode
     - shift mode
     - notes
   * - clk
     - north, 233.292
     - 1,176 ps
     - 10 ns
     - core clock, free-running
   * - cfg_clk
     - south, 118.140
     - 10 ns
     - 10 ns
     - register port clock, asynchronous to clk

Both clocks are timed with 35 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and
wires.
Only the register handshake and the reset indications cross between the clocks, through
synchronizers inside the block, so the cluster needs no phase relation between them.

The block's clock tree is balanced at its registers.
From the clk pin, the 3,194 clk registers are reached at a mean of 589.7 ps at SS, 475.8 ps at TT
and 411.1 ps at FF, and from 454.8 ps to 750.5 ps at SS (``make clock-tree-top``, on the layout of
top-eco-22).
Because the port budgets count from that mean, the cluster must tap the block's clk pin early by
the block's insertion delay, in the same way as the top taps its tiles (the specification, section
Clock tree).
The port registers of clk lie within a skew of 97.1 ps at SS, 90.7 ps at TT and 87.7 ps at FF, over
the specification's limit of 58.8 ps (top-signoff-11). The latest are the load port's registers, which sit
below a register tree net that detours round the tiles.

Resets
------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Both are active low.
The rules below are those of the specification, sections Resets and Reset stretch.

- Each pin is synchronized inside the block, and the flops reset synchronously, so each clock
  must run while its reset is asserted.
- rst_n must stay low for at least 8 clk cycles (9.4 ns), and cfg_rst_n for at least 8 cfg_clk
  cycles (80 ns).
- A domain enters reset at the second rising edge of its clock after its pin falls.
- The cfg_clk domain leaves reset at the second rising cfg_clk edge after cfg_rst_n rises.
- The clk domain leaves reset only once the cfg_clk side has seen the reset. cfg_clk must be
  running and the cfg_clk domain must be out of reset for that, otherwise the clk domain stays in
  reset. Every rst_n reset therefore lasts at least four cfg_clk cycles beyond the pin, and the
  specification bounds its length in section Reset stretch.
- While the clk domain is in reset, ld_ready and res_valid are low. While the cfg_clk domain is
  in reset, csr_ack is low.
- In a four-state simulation the clk domain's reset becomes known only if rst_n rises after the
  third rising cfg_clk edge with cfg_rst_n low. Otherwise ld_ready, res_valid and csr_ack stay
  unknown until both resets are applied that way.
- The SDC bounds each reset pin by a maximum delay of 1,176 ps into the block and sets no hold
  check on it, so the cluster may drive both pins asynchronously.

A reset of one domain alone has these effects (the specification, section Reset of one domain
alone, and Raipur-CTC interface, section Register access across a reset):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - rst_n alone
     - The job, the job registers, ERROR, the counters, the bank states, the result FIFO, the
       tiles and the clk side of the register handshake are cleared. SRAM contents stay.
       A register access that the reset interrupts in its requested phase is lost. It is then
       acknowledged with csr_rdata 0 and ERROR.CSR_LOST (bit 6) set, and has no effect.
   * - cfg_rst_n alone
     - The cfg_clk side returns to idle with csr_ack low. The job, the loads and the results go
       on, and CSR_LOST is not set. A request still high when the reset ends is taken as a new
       access, so the host should drop csr_req during the reset and repeat any access that was
       not acknowledged.

Power
=====

The supply pins are the M9 straps, which run the full height of the block from y = 0.261 to
233.019 um.
Each strap is 1.6 um wide, and each rail repeats every 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - rail
     - straps
     - centres, x (um)
     - bumps
   * - VSS
     - 44
     - 1.27 + 10.8k, k = 0 to 43
     - 36, in 4 rows at y = 50, 100, 150 and 200, with columns at x = 49.87, 103.87, 147.07,
       201.07, 255.07, 298.27, 352.27, 395.47 and 449.47
   * - VDD
     - 43
     - 4.47 + 10.8k, k = 0 to 42
     - 45, in 5 rows at y = 25, 75, 125, 175 and 225, with columns at x = 20.67, 74.67, 128.67,
       171.87, 225.87, 279.87, 323.07, 377.07 and 420.27

The bumps follow the specification's plan of 16 um bumps on a 50 um pitch for each rail, with the
VSS array offset by 25 um in x and y.
``make bumps`` moves each bump in x to the middle between two straps of its rail, so that both
straps lie under it, and sign-off feeds each rail at those straps. Columns are therefore 43.2 um or
54.0 um apart.
For the feed to hold as analysed, each chip bump must sit within 1.8 um of the middle between two
straps of its rail, so that both lie under it.
The figures below hold for R0 with these positions. In any other orientation the positions must be
transformed with the block.

The specification's static IR budget is 3% per rail, split as 0.8% in the tile and 2.2% at the
top, since the two drops add.
The top's drop from the bumps is 1.48% on VDD and 1.86% on VSS (top-signoff-11), and the tile's is
0.19% on VDD and 0.22% on VSS (tile-signoff-2).
Counting both worst points as if they coincided, the block uses at most 1.67% on VDD and 2.08% on
VSS.
The budget itself allots the whole 3% to the block, so the cluster has no allotted share.
On the measured drops, 1.33% on VDD and 0.92% on VSS remain for the package, the bumps and any
resistance between the bumps and the M9 straps.
These figures are estimates, since they rest on 3 mW for each 256x128 SRAM and 2 mW for the 256x64
SRAM.
The block draws 127.7 mW at TT on the workload bench run (top-signoff-11), an estimate on the same
grounds.

Scan
====

The block has 72 scan chains on scan_in[71:0] and scan_out[71:0].
Chain 8t + c is chain c of tile t, chains 64 to 70 are the top's clk chains, and chain 71 is its
cfg_clk chain.
No chain crosses a clock domain, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 24 28 14 14 20

   * - chains
     - owner
     - flops
     - clock
     - polarity
   * - 8t to 8t + 6
     - tile t, chains 0 to 6
     - 305
     - clk
     - inverting
   * - 8t + 7
     - tile t, chain 7
     - 299
     - clk
     - inverting
   * - 64 to 69
     - top
     - 456
     - clk
     - non-inverting
   * - 70
     - top
     - 455
     - clk
     - inverting
   * - 71
     - top
     - 74
     - cfg_clk
     - non-inverting

The chains hold 22,740 flops in all (``make check-scan-top``, on the layout of top-eco-22, which
shifts a pattern through each chain).
ASAP7's scan flop has only an inverted output, so the polarity of a chain depends on its cells and
is given above.

Shift is the mode of the shift SDC. scan_en is high, both clocks run at 10 ns, and scan_en forces
each tile's clock gate open.
In functional mode scan_en must be held low, and sign-off holds it low by case analysis.

Timing views
============

``make views`` writes the block's views into build/views/ctc_top/: the GDS, the LEF, Liberty at
slow, typical and fast, the netlist, SPEF for each corner and the SDC for each mode (func and
shift).
No figure in these notes comes from that target.

The block's timing, and so its views, rest on the views of its parts, which leave out two effects:

- The tile's views state its input constraints as scalars, with no dependence on the transition
  at the tile's pin. Only flat timing of the whole hierarchy shows what a slow transition at a tile
  pin costs (42.7 ps on scan_in[38] into tile 4 in ``make flat-timing`` of an earlier layout). The
  closing Vt swap allows for it with a margin of 50 ps on paths into the tiles' input pins rather
  than by timing them.
- The SRAMs have a typical model only. The slow and fast views rest on that model, with a derate of
  10% on the SRAM cells (0.90 early, 1.10 late) against 5% on the other cells and wires. Figures on
  SRAM paths at SS and FF are therefore estimates. The A path starts with the SRAM's
  clock-to-output of 218 ps, 240 ps with the derate.

On the block alone, with the tile's views, sign-off reads setup -4.4 ps at SS and hold -12.4 ps at
FF (top-signoff-11, estimates), both on the load port's input paths.
Flat timing with the tile's netlist and parasitics under each instance reads setup -4.2 ps at SS
and hold -12.4 ps at FF, and -8.9 ps at FF from the tiles' outputs into the result chains (``make
flat-timing``, on the layout of top-eco-22, estimates because of the SRAM model).
The block has no margin, so the cluster must keep its port timing within the budgets above.

Verification status
===================

The block is not signed off. Its full sign-off, top-signoff-11, ends in SIGNOFF OPEN. Timing, clocks and
electrical miss by the figures below, and one item of gate simulation fails.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - check
     - result
     - source
   * - DRC
     - pass, with the rule deck on a sample of 10 um windows (sign-off checks a fifth of a large
       die in ASAP7, which has no sign-off decks)
     - top-signoff-11
   * - LVS
     - pass, with cells compared to their library layouts and metal traced to every pin, and no
       device extraction
     - top-signoff-11
   * - routing, equivalence to the synthesized netlist and to the RTL
     - pass
     - top-signoff-11
   * - timing
     - setup -4.4 ps at SS (3 endpoints), hold -12.4 ps at FF (82 endpoints), estimates
     - top-signoff-11
   * - flat timing
     - setup -4.2 ps at SS, hold -12.4 ps at FF (estimates)
     - ``make flat-timing``
   * - electrical
     - 6 pins over 320 ps at SS, worst 388.6 ps; none over the capacitance limit
     - top-signoff-11
   * - clocks
     - clock slew 139.3 ps at TT at 21 register clock pins (limit 60 ps), port skew of clk 97.1
       ps at SS (limit 58.8 ps)
     - top-signoff-11
   * - IR drop and power
     - 1.48% on VDD, 1.86% on VSS, 127.7 mW at TT (estimates)
     - top-signoff-11
   * - bench, coverage, mutants
     - 16 of 16, 99.4% of lines and 99.5% of branches, 28 of 30 and 19 of 20 control
     - top-signoff-11
   * - gate simulation
     - 23 of 24. Bench run reset_clk on the final netlist fails, an open 'tool:' item.
     - top-signoff-11
   * - register accesses lost to a clk reset, event-driven gate level
     - 3 of 3 cases pass on the final netlist
     - ``make check-csr-lost`` (top-eco-22)
   * - scan shift, four-state reset
     - pass
     - ``make check-scan-top``, ``make check-xcheck``

The failing gate simulation item is listed on sign-off's pending list as a 'tool:' row.
Sign-off's simulator computes the gate in front of ``u_csr_port.request_in_reg`` in the final
netlist only at the next cfg_clk edge, after the flop has sampled.
csr_req is therefore taken one cycle late, and a write that the interface loses to a clk reset is
performed instead.
The synthesized netlist passes the same run.
``make check-csr-lost`` stands in for it. It simulates the same final netlist in Icarus Verilog
with the kit's cell models, event-driven, in three cases (a write that completes, and a write and
a read lost to a clk reset), and all three pass.
The block is not signed off while this row and the timing, clock and electrical misses stand.

Not run:

- ``make signoff`` from an empty build folder in one run. Its run from scratch (make-signoff-1)
  stopped in the first ECO round, and the later stages were built in later runs.
- Timing with slow and fast SRAM models, which the kit does not have.
- Timing, IR drop and DRC of the block placed in a cluster, and IR drop with the chip's bump
  map or in any orientation other than R0.
