===================
Tile: first passes
===================

tile-synth-1
============

The first synthesis of ``ctc_tile`` at full size (LANES = 4) gave 27,455 cells and 3,377 um2,
with 2,434 flops and three clock gates, against a first estimate of 25,000 cells.
The synthesis script maps for the 1,176 ps clock with LVT cells, no adder map, and keeps
``ctc_tile_accumulate`` as its own block.
Flat, the mapper stretched every path towards the slowest stage and the loop came out at
about 1.05 ns before placement. Kept whole, the loop maps to about 0.68 ns.
The specification's estimate of cells was corrected from this run.

tile-place-1
============

Scan flops swapped in, eight chains stitched by location, near-square outline at 58%.

::

   Cells 26431, area 3459.6 um2, SLVT 0.0%, scan flops 2434, clock gates 3
   Outline 76.776 x 76.968 um, utilization 58.5%
   worst slack max 25.15
   worst slack min -2.81

The worst setup endpoints are the scan outputs against the 940 ps output budget, then the
drain's leading-zero count (+49.5 ps) and the a+b pre-sums (+57 ps).
The accumulate loop is not among them.
Hold is judged with ideal clocks here and is left to the tree's repair.

tile-route-1
============

Through the tree, global and detailed routing to GDS, with a hold margin of 6 ps kept for
flat timing at the top.
Global routing had no overflow (M2 at 47%, M3 at 38%). The router left no violation.

::

   tns max 0.00
   worst slack max 17.34
   setup violation count 0
   hold violation count 0
   Design area 3662 um^2 63% utilization.

The worst hold slack is +5.8 ps, so the margin the top needs was not kept everywhere.
The hold margin in the flow was raised to 10 ps, then 12 ps, for the next runs.
The flow's timing here is its own estimate, not sign-off's.

tile-place-2
============

The same flow after the constraint changes of the flow's settings (a 25 ps minimum input
delay for the top's shortest wires, and b_valid at 823 ps since it also enables the clock
gate of the A pin register). A fresh clone with an empty HOME placed it identically in CI.

::

   Cells 26422, area 3459.8 um2, SLVT 0.0%, scan flops 2434, clock gates 3
   Outline 76.776 x 76.968 um, core utilization 59.4%
   worst slack max 36.32
   worst slack min -0.07

tile-route-2
============

tile-place-2 carried through the tree and routing with a hold margin of 12 ps, to GDS,
and the abstract written for the top: the LEF and one Liberty view per corner, each in a
session with that corner alone and from constraints without driving cells.

::

   worst slack max 17.45
   setup violation count 0
   hold violation count 0
   Design area 3674 um^2 63% utilization.

The worst hold slack is now +7.6 ps, above the 6 ps that flat timing at the top needs.
The router left no violation.

Not run or not checked: sign-off's timing with extracted parasitics, antennas, DRC and LVS.
