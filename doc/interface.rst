=======================
Raipur-CTC interface
=======================

This is what ``ctc_top`` shows at its ports and registers.
A loader writes A rows and B columns through the load port, a host sets up and starts jobs
through the register port, and results leave on the result stream.
The arithmetic, the job layout and the reset timing are in the specification, and port
timing budgets are in its section "Timing budgets".

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 12 8 53

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - clk
     - in
     - 1
     -
     - north
     - core clock, 1.176 ns
   * - rst_n
     - in
     - 1
     - none
     - north
     - reset of the clk domain, active low, at least 8 clk cycles
   * - cfg_clk
     - in
     - 1
     -
     - south
     - configuration clock, 10 ns, asynchronous to clk
   * - cfg_rst_n
     - in
     - 1
     - none
     - south
     - reset of the cfg_clk domain, active low, at least 8 cfg_clk cycles
   * - ld_valid
     - in
     - 1
     - clk
     - west
     - a beat is offered
   * - ld_ready
     - out
     - 1
     - clk
     - west
     - a beat can be taken, from a register
   * - ld_addr
     - in
     - 11
     - clk
     - west
     - [10:7] buffer, [6:0] beat
   * - ld_data
     - in
     - 256
     - clk
     - west
     - word 2n in [127:0], word 2n+1 in [255:128]
   * - res_valid
     - out
     - 1
     - clk
     - east
     - a result is offered
   * - res_ready
     - in
     - 1
     - clk
     - east
     - the result can be taken
   * - res_data
     - out
     - 64
     - clk
     - east
     - real FP32 in [31:0], imaginary FP32 in [63:32]
   * - csr_req
     - in
     - 1
     - cfg_clk
     - south
     - register access request
   * - csr_ack
     - out
     - 1
     - cfg_clk
     - south
     - register access acknowledge
   * - csr_write
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write, held while csr_req is high
   * - csr_addr
     - in
     - 8
     - cfg_clk
     - south
     - register index, held while csr_req is high
   * - csr_wdata
     - in
     - 32
     - cfg_clk
     - south
     - write data, held while csr_req is high
   * - csr_rdata
     - out
     - 32
     - cfg_clk
     - south
     - read data, valid while csr_ack is high, 0 for a write
   * - scan_en
     - in
     - 1
     - both
     - north
     - scan shift. Low in functional mode.
   * - scan_in
     - in
     - 72
     - by chain
     - north
     - [8t+7:8t] chains of tile t, [70:64] the top's clk chains, [71] its cfg_clk chain
   * - scan_out
     - out
     - 72
     - by chain
     - north
     - chain outputs, same order. The top's own bits are tied low in the RTL until the flow
       stitches its chains.

Load port
=========

A beat is taken at a rising clk edge at which ld_valid and ld_ready are both high.
ld_addr and ld_data are sampled with it.
Only the values at a transfer edge count, so ld_valid may rise and fall freely.

- The port sustains one beat every two cycles, 128 bits per cycle. ld_ready comes from a
  register, and the loader must not expect any pattern in it.
- ld_valid is registered at its pin, and a beat enters the two-entry skid buffer one edge
  after it is taken. ld_ready is therefore raised only while the skid buffer has room for
  the beat that may still be entering and one more.
- ld_ready is low while the clk domain is in reset, while the skid buffer lacks that room,
  and while the beat at its head is held with another entry in use.
- Each beat is written, dropped or held when it reaches the head of the skid buffer.
  A dropped beat sets its ERROR bit and never blocks the port.
- A held beat blocks every beat behind it, of any buffer, until it is decided.
- Every beat taken counts in BEATS, dropped ones included.

Buffer map
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - ld_addr[10:7]
     - buffer
     - beat n
   * - 0 to 7
     - A buffer of tile 0 to 7
     - writes words 2n and 2n+1
   * - 8
     - B bank 0
     - beat n of the fill being loaded, words 2n and 2n+1
   * - 9
     - B bank 1
     - beat n of the fill being loaded, words 2n and 2n+1
   * - 10 to 15
     - unmapped
     - dropped at any time, ERROR.UNMAPPED

The placement of rows, columns and elements in these words is given in the specification,
section "Data flow and job layout".

A beats
-------

- While no job runs, an A beat is written. Beats may come in any order, and a later beat to
  the same words overwrites an earlier one.
- While a job runs (STATUS.BUSY = 1), an A beat is dropped with ERROR.A_BUSY.
- An A beat taken before the START request rises (csr_req of the write to CONTROL) is always
  written before the job's first A read.
- An A beat taken between the rise of the START request and its csr_ack may be written or
  dropped with ERROR.A_BUSY. The order is free.

B beats
-------

A fill is due for bank b while the running job has a fill f with f mod 2 = b that is not yet
completely loaded. The earliest such fill is the one that bank b loads.
Its length in beats follows from the job registers copied at START.
The next expected beat is 0 at the start of a fill and the previous beat plus 1 after that.

.. list-table:: Outcome of a B beat for bank b
   :header-rows: 1
   :widths: 26 20 20 34

   * - fill due for bank b
     - bank state
     - beat number
     - outcome
   * - no job runs, or no fill due
     - any
     - any
     - dropped, ERROR.B_OUTSIDE
   * - yes
     - empty or loading
     - next expected
     - written. The bank is loading, and full once the fill's last beat is written.
   * - yes
     - empty or loading
     - any other
     - dropped, ERROR.B_ORDER. The next expected beat stays the same.
   * - yes
     - full or in use
     - any
     - held, with ld_ready low, until the bank is empty. It is then decided again.

- A bank goes empty, loading, full, in use, and back to empty after the last read of its
  fill's last reduction. Every bank is empty after reset and after every job.
- The two banks load independently, so the beats of a fill for bank 0 and a fill for bank 1
  may interleave in any way.
- The loader sends a job's B beats only after the START has been acknowledged. A B beat
  taken between the rise of the START request and its csr_ack may be accepted or dropped
  with ERROR.B_OUTSIDE.
- The loader must send every beat of fills 0 to f-2 before the first beat of fill f.
  The rule counts every B beat for bank b, a wrong one included, as a beat of the fill due
  for bank b. Sending the fills in order always meets this, and so does overlapping only two
  consecutive fills. If this rule is broken, a held beat can block a beat that the job needs,
  and the port and the job hang until rst_n.

Result stream
=============

A result is taken at a rising clk edge at which res_valid and res_ready are both high.
While res_valid is high and res_ready low, res_valid stays high and res_data stays unchanged.
res_valid is low while the clk domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - res_data bits
     - content
   * - [31:0]
     - real half of C[i][j], FP32
   * - [63:32]
     - imaginary half of C[i][j], FP32

- Results leave in job order. Within a job they leave by column j, then row slot r, then
  tile t, where row i = 8r + t. A job gives 8 x R x N results.
- res_ready may stay low for any time. The result FIFO fills, then the sequencer stops
  starting groups until room returns. The fills go on loading until both banks are full,
  and B beats are then held. No result is lost or reordered.
- Results of a finished job stay in the FIFO until they are taken, and a new job may start
  meanwhile.

Register port
=============

The port uses a four-phase handshake on cfg_clk.

#. The host raises csr_req with csr_write, csr_addr and csr_wdata, and holds them while
   csr_req is high.
#. csr_ack rises. csr_rdata is valid while csr_ack is high, and 0 for a write.
#. The host drops csr_req.
#. csr_ack falls. The host raises the next request only after that.

While neither domain is in reset, csr_ack rises within 8 cfg_clk cycles of csr_req rising and
falls within 8 cfg_clk cycles of csr_req falling.
These bounds hold at any phase between the clocks while the clk period is at most a quarter of
the cfg_clk period.
The registers live in the clk domain, and each access is performed at one clk edge between
the rise of csr_req and the rise of csr_ack.

Register map
------------

csr_addr is a register index.
Unmapped addresses read 0 and ignore writes.
Bits outside the fields read 0 and ignore writes, and writes to read-only registers are
ignored.
Every register resets to 0 on rst_n, except ID.
All counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 68

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - 0x43544304
   * - 0x01
     - CONTROL
     - WO, reads 0
     - [0] START. Writing 1 starts a job, writing 0 does nothing.
   * - 0x02
     - STATUS
     - RO
     - [0] BUSY, [1] RESULTS, [3:2] bank 0 state, [5:4] bank 1 state
   * - 0x03
     - ERROR
     - RW1C
     - sticky error bits, below
   * - 0x04
     - K
     - RW
     - [8:0] elements per reduction
   * - 0x05
     - R
     - RW
     - [8:0] row slots per tile
   * - 0x06
     - C
     - RW
     - [8:0] columns per bank fill
   * - 0x07
     - N
     - RW
     - [15:0] columns in the job
   * - 0x08
     - CYCLES
     - RO
     - clk cycles with BUSY high in the current or last job, cleared at START
   * - 0x09
     - RESULTS
     - RO
     - results taken on the result stream since reset
   * - 0x0A
     - BEATS
     - RO
     - beats taken on the load port since reset, dropped ones included

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - name
     - meaning
   * - [0]
     - BUSY
     - Rises at the edge at which START is performed. Falls at the edge at which the job's
       last result is written into the result FIFO.
   * - [1]
     - RESULTS
     - the result FIFO or its output stage holds a result
   * - [3:2], [5:4]
     - bank state
     - bank 0 and bank 1: 0 empty, 1 loading, 2 full, 3 in use

.. list-table:: ERROR fields (sticky, write 1 to clear)
   :header-rows: 1
   :widths: 10 18 72

   * - bit
     - name
     - set by
   * - 0
     - UNMAPPED
     - a beat to buffer 10 to 15
   * - 1
     - B_ORDER
     - a B beat that is not the next expected beat of its bank
   * - 2
     - B_OUTSIDE
     - a B beat while no job runs, or for a bank that has no fill due
   * - 3
     - A_BUSY
     - an A beat during a job
   * - 4
     - START_BUSY
     - START during a job
   * - 5
     - CONFIG
     - START with job registers that do not describe a legal job
   * - 6
     - CSR_LOST
     - a register access that a clk-domain reset interrupted

Jobs
----

- START is performed only when no job runs and K, R, C and N describe a legal job, as the
  specification defines in section "Job". The top then copies the four registers, clears
  CYCLES and raises BUSY, and B beats for the job's fills are accepted from that edge.
- The job registers read back as last written. Writing them during a job changes only the
  next job.
- A job ends when BUSY falls. Its results have all been taken when RESULTS is low too.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - B beat to a bank that is full or in use, with a fill due
     - held, with ld_ready low, until the bank is empty
   * - A beat during a job
     - dropped, ERROR.A_BUSY. It never blocks B beats.
   * - A beat near START
     - written if taken before the START request rises, otherwise the order is free until
       csr_ack, as given under "A beats"
   * - B beat out of order
     - dropped, ERROR.B_ORDER
   * - beat to an unmapped buffer
     - dropped, ERROR.UNMAPPED
   * - B beat outside the job's fills
     - dropped, ERROR.B_OUTSIDE. This includes every B beat while no job runs, beats for a
       bank whose last fill is loaded, and beats for bank 1 of a job with one fill.
   * - beats for both banks in the same stretch of time
     - each bank is loaded and checked on its own, in the order its beats arrive
   * - beats behind a held beat
     - wait in the skid buffer, whatever their buffer
   * - START during a job
     - ignored, ERROR.START_BUSY alone, whatever the job registers hold
   * - START in the cycle in which BUSY falls
     - the order is free: the new job starts, or START is ignored with ERROR.START_BUSY
   * - START with illegal job registers
     - ignored, ERROR.CONFIG. Nothing else changes.
   * - job register write during a job
     - takes effect at the next START
   * - error event in the cycle of a write that clears its bit
     - the bit stays set
   * - read of a register that changes in the same cycle
     - every bit of a read comes from one clk edge, so a changing counter or field reads as
       either its old or its new value
   * - result back-pressure
     - results wait, group starts stop, then B beats are held. Nothing is lost.
   * - transfers on the load and result ports during a clk-domain reset
     - none. ld_ready and res_valid are low while the domain is in reset.
   * - any port during a cfg_clk reset
     - csr_ack is low. The load and result ports and the job are unaffected.
   * - register access across either reset
     - as in the next section

Register access across a reset
==============================

A reset can meet an access in four phases.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - phase
     - port state
     - note
   * - requested
     - csr_req high, csr_ack low
     - the clk domain may or may not have performed the access
   * - acknowledged
     - csr_req high, csr_ack high
     - performed
   * - released
     - csr_req low, csr_ack high
     - performed, the handshake is closing
   * - idle
     - csr_req low, csr_ack low
     - a new request may rise during the reset or in the first cycle after it

rst_n alone
-----------

The phase counts at the cfg_clk edge at which the cfg side first sees the clk domain in
reset. Every rst_n reset is stretched until the cfg side has seen it, as the specification
describes under "Reset stretch". While the cfg side sees the clk domain in reset, it holds
csr_ack low.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - phase
     - outcome
   * - requested
     - The access is lost. csr_ack stays low until the clk domain has left reset. The access
       is then acknowledged with csr_rdata 0 and ERROR.CSR_LOST set, and it has no lasting
       effect, since anything it did before the reset was cleared by the reset.
   * - acknowledged
     - csr_ack falls while csr_req is still high. The access is complete. The cfg side takes
       no new access until csr_req has been low. A register written by this access is cleared
       by the reset like every other.
   * - released
     - csr_ack falls. The access is complete.
   * - idle
     - A request that rises while the cfg side sees the reset waits. csr_ack rises after the
       clk domain has left reset, and the access is performed normally, on the registers'
       reset values. A request that rises in the same cfg_clk cycle as the reset is first
       seen ends either this way or as a lost access.

cfg_rst_n alone
---------------

The phase counts at the cfg_clk edge at which the cfg side enters reset.
The clk domain, the running job, the loads and the results are unaffected, and CSR_LOST is
not set.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - phase
     - outcome
   * - requested
     - csr_ack stays low. The access has been performed once or not at all, and a read's
       data is lost. If csr_req is still high when the cfg side leaves reset, it is a new
       access and is performed again.
   * - acknowledged
     - csr_ack falls. The access has been performed. If csr_req is still high when the cfg
       side leaves reset, it is a new access and is performed again.
   * - released
     - csr_ack falls. The access is complete.
   * - idle
     - A request that rises in the first cfg_clk cycle after the reset is performed normally
       once the clk side's acknowledge of any earlier access has fallen.

A host should drop csr_req while cfg_rst_n is low and repeat any access that was not
acknowledged. An interrupted START may have started its job, which STATUS.BUSY shows while
the job runs.
