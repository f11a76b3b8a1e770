=============
Reset stretch
=============

The clk domain's reset stretch and the clk side of the register handshake were mended at 7b9cfce, the only change
to rtl/ since the freeze at bea35d2. The top was then laid out anew (runs/top_relayout.rst).

Fault
=====

Flops without a reset start at arbitrary values. Two power-up cases released the clk domain on stale levels.

- Both clocks running from power-up, rst_n high after 8 clk cycles and cfg_rst_n after 8 cfg_clk cycles. The stretch
  state (no reset) powered up as 2'b11, which acted as IDLE. At the first clk edge with the pin synchronizer low it
  read the echo synchronizer's power-up 0 and went to RAISE. The cfg side's reset_seen had powered up high and is
  cleared only by cfg_rst_n at a cfg_clk edge, so RAISE ended the reset as soon as the pin synchronizer released.
  ld_ready rose after a single cfg_clk edge, with the cfg_clk domain still in reset.
- cfg_clk idle until 2,000 clk cycles after rst_n rose. ld_ready rose two clk edges after rst_n with no cfg_clk
  edge at all. The clk side then took the cfg port's power-up request, address and data as an access, which could
  set ERROR.CSR_LOST or write a register.
- A four-state simulation of the top's generic netlist kept ld_ready and csr_ack unknown after both resets. The
  state flop's next value is a mux whose select depends on the state, so it stays unknown. The RTL's case default
  had resolved it, so the RTL check passed.

Fix
===

- ctc_clk_reset: the pin's reset sets the flag and clears a count of echo levels. From the second clk edge after
  rst_n rises, the domain follows the echo and leaves reset once it has seen it low, high, low, high, low and high.
- ctc_csr_port: the echo toggles at every cfg_clk edge while the cfg side, out of its own reset, sees the flag and
  has no request out. Before the cfg reset reaches it, the echo can show at most three power-up levels (its own and
  the two that its synchronizers and request feed it), so at least the last three levels of the sequence are fresh
  toggles.
- ctc_registers: a request is taken only after it has been seen low since the clk domain's reset.
- The flag now stays high through the whole stretch, so the cfg side sees each reset once, and the outcomes of
  register accesses across a reset (interface, rst_n alone) are unchanged.

Every rst_n reset is now lengthened: the domain leaves reset at least four cfg_clk cycles after the second clk edge
past rst_n rising, where a pulse longer than about 44 ns used to end at that edge.

Tests
=====

Each was run on the RTL of f498812 and on 7b9cfce's.

.. list-table::
   :header-rows: 1

   * - test
     - f498812
     - 7b9cfce
   * - ``make check-power-up``: power_up_running, 24 random starts
     - 6 fail (ld_ready high after 0 of the two cfg_clk edges)
     - 24 pass
   * - ``make check-power-up``: power_up_cfg_idle, 24 random starts
     - 9 fail (ld_ready; one also reads ERROR 0x40)
     - 24 pass
   * - ``make check-xcheck-generic`` (four-state, generic netlist)
     - fails: ld_ready unknown 433 times, csr_ack 36 times
     - passes
   * - ``make check-xcheck-netlist`` (four-state, the flow's ASAP7 netlist)
     - passes: the mapping's AOI and OA gates resolve the state once seen and released are both 0
     - passes; fails once reset_flag_reg loses its reset (``check-xcheck-netlist-fails-flag``)
   * - bench, stretch bounds in reset_clk and loader_rule
     - fails the new lower bound (left reset 0.0 ns after the second edge past rst_n rising)
     - 32 resets within bounds, 67.0 to 105.8 ns after entry

Sign-off's bench starts from zeros, so power_up_cfg_idle passes there on both RTLs. Only the random starts of
``make check-power-up`` show the fault.

Not covered
===========

- With cfg_clk idle at power-up, a four-state simulation of the netlist keeps ld_ready unknown until the next rst_n
  pulse, on both RTLs: the echo is unknown while cfg_clk stands, the count follows it, and nothing forces the count
  until the pin resets it. In two-state simulation from random starts the same case leaves reset as specified.
  The four-state checks run with both clocks from time 0.
- The power-up runs vary the flops' start, not the phase between the clocks, and model no metastability.
