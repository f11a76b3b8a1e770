// The clk domain's in-reset decode.
// The reset block keeps one copy for the registers, and each handshake port keeps its own beside
// its gate, so that ld_ready and res_valid do not wait on the buffered reset net of every
// register. The hierarchy is kept so that synthesis does not merge the copies.
(* keep_hierarchy *)
module ctc_reset_decode (
  input  logic       released,   // synchronized reset pin, high when released
  input  logic       seen,       // synchronized acknowledge from the cfg_clk side
  input  logic [1:0] state,      // reset stretch state {raise, clear}
  output logic       in_reset
);

  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] RAISE = 2'b10;

  assign in_reset = !released || state == CLEAR || (state == RAISE && !seen);

endmodule
