=============
Design review
=============

This table was made from a review of the plan against the requirements, with two cases
found in a second review of the plan. Each fix is part of the specification and the
interface. The last column names the bench runs and checks that cover each case, and says
so where nothing covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With K = 4 every tile drains a result each cycle. Eight results enter the result
       chains per cycle while one leaves into the single-port FIFO, so seven of eight are
       overwritten. At K = 32 the path carries only 16 MACs per cycle.
     - serious
     - A group starts only when the chains will be empty at its drain and the FIFO has room
       for every result in flight. The sustained rate is stated as 32 for K of 64 or more
       and K/2 below.
     - k4, k32, workload
   * - 2
     - rst_n falls just before an edge. The synchronizer clears the logic two edges later,
       but ld_ready and res_valid stay high meanwhile, so beats are taken and results handed
       out while the state is being cleared. csr_ack does the same under cfg_rst_n.
     - serious
     - ld_ready, res_valid and csr_ack are ANDed with the synchronized reset. A domain is in
       reset from the second edge after its pin falls, and the pin stays low for at least 8
       cycles.
     - reset_clk, reset_cfg
   * - 3
     - The clk side performs START and raises its acknowledge, and rst_n clears it before the
       cfg side samples it. The host keeps csr_req high, and START runs again after the reset
       on the reset values. A request held through cfg_rst_n repeats in the same way.
     - serious
     - The cfg side holds csr_ack low while the clk domain is in reset and replays an
       interrupted access as lost, with no effect, read data 0 and ERROR.CSR_LOST. After
       cfg_rst_n a performed access stays performed and a request still high is new. START
       during a job is ignored with an error bit.
     - reset_clk, reset_cfg
   * - 4
     - From a random start the enable flop of about one tile in four holds 0, so that tile's
       gated flops never see reset. A random out_valid then sends garbage to the result port
       with no job running, in about 90% of random starts across eight tiles.
     - serious
     - The tile's gate enable is ORed with its reset, so the gate is open through reset.
     - signoff gatesim (three random starts and all ones). The four-state reset simulation
       is not written yet.
   * - 5
     - With K = 4 and C = 2 a bank is one beat. The second fill of bank 0 passes the hold
       check at the port before the first fill's full flag, set at the SRAM five cycles
       later, gets back, and overwrites words that the sequencer is reading.
     - serious
     - Bank state and beat count live at the head of the skid buffer, a bank is full when
       its last beat passes that check, and the full flag travels with the write data.
     - bank_hazards
   * - 6
     - The channel would carry 211 broadcast nets, 130 result chain nets and the clock and
       enables, about 347 horizontal nets against about 328 usable M4 and M6 tracks in
       12 um.
     - serious
     - The tile's result pins move to its outer edge and the result chains run in the
       margins, leaving about 213 nets in the channel.
     - floorplan check (tile pin edges, channel) and signoff routing at the top. The
       channel's congestion is not measured until the top is routed.
   * - 7
     - The stock tree clocks the SRAMs early and the tile's flops late. A data, about 199 ps
       after the SRAM clock at the fast end, misses hold by about 44 ps on all 1,024 A pins,
       and the broadcast misses by about 48 ps at FF on the near tiles.
     - serious
     - The top's tree is balanced at the registers, each tile's clock pin is tapped early by
       its insertion delay, the SRAM clocks hang on the register tree, the abstracts are
       written without set_driving_cell, and the tile keeps 6 ps of hold margin.
     - signoff slack at the top, with the tile's slow and fast views. Flat timing across
       the hierarchy is not scripted yet.
   * - 8
     - At 2.1 W/mm2 beside the SRAM pairs, with bumps 50 um apart and one feed point each,
       the top's drop scales to about 3.6%, over the whole 3% budget. The plan gave no bump
       pitch to check against.
     - serious
     - Bumps 16 um across on a 50 um pitch for each rail, modelled as points on every M9
       strap under each bump (about 1.7%). The budget is split as 0.8% in the tile and 2.2%
       at the top.
     - signoff ir at the top
   * - 9
     - The eastward chains deliver tiles 3, 2, 1, 0, so results leave out of order.
     - minor
     - Each result is written at its group's base address plus its tile number.
     - every run, which compares the results in order
   * - 10
     - A workload of two fills never refills a freed bank, and counting cycles with one end
       excluded reads 32.016.
     - minor
     - The workload runs K = 256 and R = 4 with three fills and counts both ends.
     - workload
   * - 11
     - With N = 6 and C = 4 the last bank holds two columns, never reaches its last beat, and
       the job hangs.
     - minor
     - N is a job register, and the last fill's length follows from it.
     - bank_hazards, shapes
   * - 12
     - With back-to-back K = 8 reductions, the stage-4 exponent already belongs to the next
       reduction when the previous one drains, which scales its result by 2^10.
     - minor
     - The exponent and the special flags travel with their data to the drain.
     - shapes, k4
   * - 13
     - Reloading A between jobs idles the array for about 2,300 cycles per job.
     - minor
     - None in hardware. Sustained throughput is stated within a job, and a bank is freed
       after its last read rather than its last drain.
     - nothing. It is a statement in the specification.
   * - 14
     - Writing B beat 127 first marks the bank full with stale words.
     - minor
     - B beats come in order, and any other beat is dropped with ERROR.B_ORDER.
     - bank_hazards
   * - 15
     - +Inf + -Inf in a pre-sum was not covered by the NaN rule.
     - minor
     - Such a pre-sum is NaN.
     - specials
   * - 16
     - A gate enable that follows the issue of operands alone freezes the last group in a gated tile.
     - minor
     - The enable rises two cycles ahead of the operands and is held until
       CTC_TILE_LATENCY + 2 cycles after the tile's last valid.
     - every run, whose last group of each job must arrive
   * - 17
     - A START that reaches the clk side three cycles after the last A beat makes the first A
       read collide with that beat's write.
     - minor
     - The first A read waits until the A write pipeline is empty.
     - order
   * - 18
     - The 84 um SRAM sets the row height, so a 72 um square tile leaves a strip, and the
       kit's default halo of 10 um fills the 12 um channel.
     - minor
     - The tile outline and the halos are derived from the SRAM height.
     - floorplan check (tile height, macro halos)
   * - 19
     - With scan_en held at 1 in the flow, no clock passes the clock gate, and the tile's
       shift paths get no hold repair.
     - minor
     - The flow's SDC leaves scan_en free, and only the sign-off modes hold it.
     - signoff slack in shift mode at the fast corner
   * - 20
     - B beats sent outside a running job's fills have no defined length. In a job with
       K = 256, C = 4 and N = 8, bank 0 empties while bank 1 is in use, and the first
       32-beat fill of the next job, sent early, is never marked full under the old
       registers, so the next START waits forever. Writing the registers first corrupts the
       running job. With both banks full and no job, a third fill's first beat blocks A
       beats.
     - serious
     - K, R, C and N are copied at START. B beats are accepted only from START until the
       job's last fill is loaded. Others are dropped with ERROR.B_OUTSIDE.
     - bank_hazards, order
   * - 21
     - The shortest legal rst_n pulse, 8 clk cycles or 9.4 ns, can fall between two cfg_clk
       edges. The cfg side never sees the reset, a stale csr_ack is given, and back-to-back
       reads then stay one behind.
     - serious
     - The clk domain's reset is stretched until the cfg side has seen it, and an access
       that the reset interrupted is replayed as lost.
     - reset_clk
   * - 22
     - Fills of the two banks may interleave. When fill 1 is loaded before fill 0 and the
       loader then sends the first beat of fill 3, that beat is held while bank 1 holds fill 1.
       It blocks the rest of fill 0, which the job needs before it can free bank 1, so the
       port and the job hang until rst_n.
     - minor
     - A stated loader rule in the interface: every beat of fills 0 to f-2 is sent before
       the first beat of fill f.
     - loader_rule
