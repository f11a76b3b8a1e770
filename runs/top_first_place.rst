========================
Top: first placement
========================

top-synth-1
===========

The top's own logic, with the tiles and SRAMs as black boxes, gave 19,865 cells with 3,263
flops and 31 clock gates, against a first estimate of 14,000.
The eight B pre-sum circuits of the feeder take about 4,900 of them.
The specification's estimate was corrected from this run.

top-place-1
===========

Placed on the designed floorplan (466.6 x 233.3 um, two rows of four tiles with the lower
row mirrored, A SRAMs facing their tiles, B banks in the centre column, FIFO east, an
11.88 um channel), against views of the tile written from an earlier tile run.

::

   Cells 21768, area 3035.4 um2, SLVT 0.0%, scan flops 3263, clock gates 31
   Outline 466.608 x 233.328 um
   worst slack max -170.79
   tns max -141713.33

Every failing path ended on a scan-enable pin:

::

   u_load_port.entry_data[0][110]_reg/SE (SDFHx1_ASAP7_75t_L) 1072.72 1243.51 -170.79 (VIOLATED)
   csr_rdata[29]_reg/SE (SDFHx1_ASAP7_75t_L) 1111.07 1213.69 -102.63 (VIOLATED)

The flow's constraints leave scan_en free so that shift paths get hold repair, and they gave
scan_en 588 ps of input delay. One net then has to reach 3,263 scan-enable pins across the
die in the rest of the cycle.
scan_en changes only between shift and capture, well ahead of any edge, so the pin now
takes none of the cycle in the flow's constraints. Sign-off's modes hold it by case
analysis and are not affected.

top-cts-1
=========

The same floorplan after that change, with the tile's views from tile-route-1, through the
clock tree.

::

   u_load_port.ready_reg/D (SDFHx1_ASAP7_75t_L) 1544.65 1592.40  -47.75 (VIOLATED)
   u_load_port.count[1]_reg/D (SDFHx1_ASAP7_75t_L) 1533.51 1572.06  -38.55 (VIOLATED)
   bank_write_address[4]_reg/SI (SDFHx1_ASAP7_75t_L)  367.54  334.55  -32.99 (VIOLATED)

The remaining setup misses are the load port's ready and occupancy registers, whose next
state depends on the hold decision at the head of the skid buffer. They are within the
trial's bound of -59 ps. Hold misses on scan inputs are left to hold repair after the tree.

top-place-1 and top-cts-1 were made in a separate build folder with the committed flow
scripts and constraints, and with the tile's views pointed at that folder.

top-place-2
===========

The top placed in the project's own build against the abstract of tile-route-2
(``make top-place``). The floorplan check passes all 26 of its items on this database.

::

   Cells 21769, area 3030.4 um2, SLVT 0.0%, scan flops 3263, clock gates 31
   Outline 466.608 x 233.328 um
   worst slack max -69.46
   tns max -225.61

   u_load_port.ready_reg/D (SDFHx1_ASAP7_75t_L) 1117.78 1187.24  -69.46 (VIOLATED)
   u_load_port.count[1]_reg/D (SDFHx1_ASAP7_75t_L) 1108.14 1155.97  -47.83 (VIOLATED)
   ld_ready (output)                     376.00  415.47  -39.47 (VIOLATED)
   res_valid (output)                    611.00  648.25  -37.25 (VIOLATED)
   u_load_port.count[0]_reg/D (SDFHx1_ASAP7_75t_L) 1113.08 1144.67  -31.60 (VIOLATED)

Five endpoints fail, all at the load and result ports, and the worst is 10 ps beyond the
trial's bound of -59 ps, so this target is missed.
Two causes are seen in the paths:

- ready_reg and count take ld_valid straight from the pin. After the 765 ps input budget,
  the pin buffers and the occupancy update (two XNORs and an OR5) need 422 ps where 376 ps
  remain:

  ::

     765.0  765.0 v input external delay
      48.5  814.6 v input302/Y (BUFx2_ASAP7_75t_L)
      69.8  884.4 v place9572/Y (BUFx6f_ASAP7_75t_L)
      ...
      23.1 1187.2 v _34519_/Y (OA21x2_ASAP7_75t_L)
           1187.2 v u_load_port.ready_reg/D

- ld_ready and res_valid are ANDed at the port with the clk domain's reset, a combinational
  OR of three flops that also drives about 2,500 synchronous resets, so the AND waits on a
  buffered high-fanout net.

The fix belongs in the RTL, and it was made for top-place-3.

top-place-3
===========

ld_valid is now registered at its pin with no logic in front, ld_addr and ld_data go straight
into the free skid buffer entry, and ready asks for room for the beat that is still being
counted and one more, so neither ready nor the occupancy waits on the pins. Each port gate
has its own kept copy of the in-reset decode. The top's own logic gave 19,390 cells with
3,265 flops. Placed as before:

::

   worst slack max -62.95
   ld_ready (output)                     376.00  438.95  -62.95 (VIOLATED)
   b_data[37]_reg/D (SDFHx1_ASAP7_75t_L) 1112.32 1091.53   20.79 (MET)

The skid buffer paths are gone, and ld_ready is the only failing endpoint. Its gate and
decode were placed with the reset registers in the south margin, 230 um from the pin, and
four buffers carried the gate's output across (from 212 ps to 435 ps):

::

     0.0 ^ u_clk_reset.released_reg/CLK
   195.0 v u_load_port.u_port_decode/_6_/Y (AO21x2_ASAP7_75t_L)
   211.7 ^ _32963_/Y (NOR2x1_ASAP7_75t_L)
   435.0 ^ place3466/Y (BUFx6f_ASAP7_75t_L)
   439.0 ^ ld_ready (out)

top-place-4 (stopped)
=====================

The reset registers, the load port's decode, ready_reg and the pin registers were fenced
into the west margin beside ld_ready with an exclusive region. Global placement did not
converge: its overflow swung between 0.70 and 0.80 from iteration 700 to 1,700, and the run
was stopped there.

top-place-5
===========

The same fifteen instances are instead seeded beside ld_ready and held there through global
placement only (flow/ctc_top/port_control.tcl), then released for legalization and repair.
res_valid's decode now crosses the die from the west margin inside its 611 ps.

::

   Cells 21139, area 2940.5 um2, SLVT 0.0%, scan flops 3265, clock gates 31
   Outline 466.608 x 233.328 um
   worst slack max 24.38
   tns max 0.00

   b_data[143]_reg/D (SDFHx1_ASAP7_75t_L) 1116.89 1092.51   24.38 (MET)
   res_valid (output)                    611.00  583.53   27.47 (MET)

Setup is met at placement, against the trial's bound of -59 ps. The worst path is now the
feeder's pre-sum rounding into the broadcast register. Hold with ideal clocks is -27.1 ps on
the result chains, left to hold repair after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - top-place-2
     - -69.5
     - -225.6
     - u_load_port.ready_reg/D
   * - top-place-3
     - -63.0
     - -63.0
     - ld_ready
   * - top-place-5
     - +24.4
     - 0
     - b_data[143]_reg/D
