// The clk domain's in-reset decode.
// The reset block keeps one copy for the registers, and each handshake port keeps its own beside
// its gate, so that ld_ready and res_valid do not wait on the buffered reset net of every
// register. The hierarchy is kept so that synthesis does not merge the copies.
(* keep_hierarchy *)
module ctc_reset_decode (
  input  logic released,   // synchronized reset pin, high when released
  input  logic flag,       // reset stretch still running
  output logic in_reset
);

  assign in_reset = !released || flag;

endmodule
