// Reset synchronizer and reset stretch of the clk domain.
module ctc_clk_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_echo,      // toggles while the cfg_clk side sees the reset
  output logic       reset,         // clk domain in reset, to the registers
  output logic [1:0] reset_state,   // {flag, released}, for the ports' own decodes
  output logic       reset_flag     // towards cfg_clk
);

  logic released;
  logic echo;
  logic [2:0] levels;    // echo levels matched since the pin was released

  ctc_sync u_pin_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  ctc_sync u_echo_sync (
    .clk (clk),
    .d   (cfg_echo),
    .q   (echo)
  );

  // RESET STRETCH
  // The flag is held high from the pin's reset and the domain stays in reset until the echo has
  // been seen low, high, low, high, low and high after the pin was released. The cfg side toggles
  // the echo only while it is out of its own reset and sees the flag, and its flops can hold at
  // most three power-up levels before its reset reaches them. So the last levels of the sequence
  // are always fresh toggles, whatever the flops held at power-up.
  always_ff @(posedge clk) begin
    if (!released) begin
      reset_flag <= 1'b1;
      levels <= 3'd0;
    end else if (reset_flag) begin
      if (echo == levels[0]) begin
        if (levels == 3'd5) begin
          reset_flag <= 1'b0;
          levels <= 3'd0;
        end else begin
          levels <= levels + 3'd1;
        end
      end
    end else begin
      levels <= 3'd0;
    end
  end

  ctc_reset_decode u_decode (
    .released (released),
    .flag     (reset_flag),
    .in_reset (reset)
  );

  assign reset_state = {reset_flag, released};

endmodule
