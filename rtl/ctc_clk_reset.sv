// Reset synchronizer and reset stretch of the clk domain.
module ctc_clk_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_seen,      // cfg_clk side has seen the reset and dropped its request
  output logic       reset,         // clk domain in reset, to the registers
  output logic [3:0] reset_state,   // {state, seen, released}, for the ports' own decodes
  output logic       reset_flag     // towards cfg_clk
);

  // State bits are {raise, clear}, and raise is the flag seen by the cfg_clk side. The unused
  // code behaves as IDLE, which the pin leaves at power-up.
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] RAISE = 2'b10;

  logic released;
  logic seen;
  logic [1:0] state;

  ctc_sync u_pin_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  ctc_sync u_seen_sync (
    .clk (clk),
    .d   (cfg_seen),
    .q   (seen)
  );

  // RESET STRETCH
  // A reset that begins while the acknowledge of the previous one is still high first lowers
  // the flag and waits for that acknowledge to fall, so a stale acknowledge never ends it.
  always_ff @(posedge clk) begin
    case (state)
      CLEAR: begin
        if (!seen) begin
          state <= RAISE;
        end
      end
      RAISE: begin
        if (released && seen) begin
          state <= IDLE;
        end
      end
      default: begin  // IDLE
        if (!released) begin
          state <= seen ? CLEAR : RAISE;
        end
      end
    endcase
  end

  ctc_reset_decode u_decode (
    .released (released),
    .seen     (seen),
    .state    (state),
    .in_reset (reset)
  );

  assign reset_state = {state, seen, released};
  assign reset_flag = state[1];

endmodule
