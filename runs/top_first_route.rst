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
