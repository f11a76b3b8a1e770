// TILE
module ctc_tile_assertions (
  input logic         clk,
  input logic         gated_clk,
  input logic         rst_n,
  input logic         gate_enable,
  input logic         scan_en,
  input logic         b_valid,
  input logic [127:0] a_data,
  input logic [127:0] input_a,
  input logic         out_valid,
  input logic [63:0]  out_data
);

  // Raipur-CTC specification, Tile clock gate: gate_enable rises two cycles ahead of the first operands, holds
  // CTC_TILE_LATENCY + 2 cycles past the last valid, and is registered once ahead of the gate.
  localparam int GATE_AHEAD = 2;
  localparam int GATE_TAIL = ctc_pkg::CTC_TILE_LATENCY + 2;
  localparam int GATE_DELAY = 2;
  localparam int HISTORY = GATE_AHEAD + GATE_TAIL + 1;

  // PIN REGISTERS
  // Raipur-CTC specification, Tile: a_data is registered only when b_valid is high.
  longint held_words = 0;
  longint loaded_words = 0;

  always @(posedge gated_clk) begin
    if (b_valid)
      loaded_words <= loaded_words + 1;
    else
      held_words <= held_words + 1;
  end

  a_word_held: assert property (@(posedge gated_clk) !b_valid |=> $stable(input_a))
    else $error("input_a changed at a gated edge without b_valid");

  a_word_loaded: assert property (@(posedge gated_clk) b_valid |=> input_a == $past(a_data))
    else $error("input_a missed the A word under b_valid");

  // RESULT HOLD
  // Raipur-CTC specification, Tile pipeline: drain stage 1 captures on last. The check waits for the first
  // result after each reset, since a reset can land on a capture in flight.
  logic   result_seen = 1'b0;
  longint results = 0;
  longint results_held = 0;

  always @(posedge gated_clk) begin
    result_seen <= rst_n && (result_seen || out_valid);
    if (out_valid)
      results <= results + 1;
    else if (result_seen)
      results_held <= results_held + 1;
  end

  result_held: assert property (@(posedge gated_clk) result_seen && $changed(out_data) |-> out_valid)
    else $error("out_data changed without out_valid");

  // GATE HISTORY
  // Sampled on the falling edge: the gated edge and the registers around the gate all move on the rising edge,
  // and a check there would race them. Bit k of a history is the value k cycles back.
  int unsigned gated_edges = 0;
  int unsigned gated_edges_seen = 0;
  int unsigned cycles = 0;
  logic [HISTORY-1:0] enable_history = '0;
  logic [HISTORY-1:0] reset_n_history = '0;
  logic [HISTORY-1:0] scan_history = '0;
  logic [HISTORY-1:0] valid_history = '0;
  logic pulse;                                 // a gated edge with the last rising edge

  longint pulses = 0;
  longint closed_cycles = 0;
  longint reset_cycles = 0;
  longint enabled_cycles = 0;
  longint idle_cycles = 0;

  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  always @(negedge clk) begin
    pulse = gated_edges != gated_edges_seen;
    gated_edges_seen = gated_edges;
    enable_history = {enable_history[HISTORY-2:0], gate_enable};
    reset_n_history = {reset_n_history[HISTORY-2:0], rst_n};
    scan_history = {scan_history[HISTORY-2:0], scan_en};
    valid_history = {valid_history[HISTORY-2:0], b_valid};
    if (cycles < HISTORY)
      cycles++;
    if (pulse)
      pulses++;

    // GATE
    // Raipur-CTC specification, Tile clock gate: gate_enable registered, ORed with reset, forced by scan_en.
    if (cycles > GATE_DELAY) begin
      if (!enable_history[GATE_DELAY] && reset_n_history[1] && !scan_history[1])
        closed_cycles++;
      gate_closed: assert (!pulse || enable_history[GATE_DELAY] || !reset_n_history[1] || scan_history[1])
        else $error("gated clock edge %0d cycles after gate_enable was low, out of reset and scan", GATE_DELAY);

      if (!reset_n_history[1])
        reset_cycles++;
      gate_open_in_reset: assert (pulse || (reset_n_history[1] && !scan_history[1]))
        else $error("no gated clock edge in reset or scan");

      if (enable_history[GATE_DELAY] && reset_n_history[GATE_DELAY])
        enabled_cycles++;
      gate_open_when_enabled: assert (pulse || !enable_history[GATE_DELAY] || !reset_n_history[GATE_DELAY])
        else $error("no gated clock edge %0d cycles after gate_enable", GATE_DELAY);
    end

    // IDLE
    // A reset drops the operands in flight and the top's enable together, so a window counts only when the
    // tile was out of reset throughout. gate_enable_idle holds the top to a rise exactly two cycles ahead of
    // the operands, since any earlier rise clocks a tile that has no work yet.
    if (cycles >= HISTORY && &reset_n_history) begin
      if (valid_history == '0)
        idle_cycles++;
      gate_enable_idle: assert (!enable_history[GATE_AHEAD] || valid_history != '0)
        else $error("gate_enable high with no operands %0d cycles before or %0d after", GATE_TAIL, GATE_AHEAD);
      gate_enable_ahead: assert (!b_valid || &enable_history[GATE_AHEAD:0])
        else $error("operands without gate_enable in the %0d cycles before", GATE_AHEAD);
      gate_enable_after: assert (valid_history[GATE_TAIL:0] == '0 || gate_enable)
        else $error("gate_enable low within %0d cycles of operands", GATE_TAIL);
    end
  end

  final begin
    $write("ASSERTIONS tile %m held_words %0d loaded_words %0d results %0d results_held %0d", held_words,
           loaded_words, results, results_held);
    $display(" pulses %0d closed_cycles %0d reset_cycles %0d enabled_cycles %0d idle_cycles %0d", pulses,
             closed_cycles, reset_cycles, enabled_cycles, idle_cycles);
  end

endmodule

// DRAIN
module ctc_drain_assertions (
  input logic        clk,
  input logic        capture,
  input logic        negative,
  input logic [39:0] magnitude,
  input logic        zero,
  input logic [5:0]  leading_zeros,
  input logic [6:0]  exponent_held,
  input logic [2:0]  flags_held
);

  longint captures = 0;
  longint holds = 0;

  always @(posedge clk) begin
    if (capture)
      captures <= captures + 1;
    else
      holds <= holds + 1;
  end

  // Raipur-CTC specification, Tile pipeline: drain stage 1 is captured on last.
  capture_held: assert property (@(posedge clk)
      !capture |=> $stable({negative, magnitude, zero, leading_zeros, exponent_held, flags_held}))
    else $error("drain stage 1 changed without capture");

  final $display("ASSERTIONS drain %m captures %0d holds %0d", captures, holds);

endmodule

// CLOCK GATE
module ctc_clock_gate_assertions (
  input logic clk,
  input logic gated_clk
);

  realtime clock_rise = -1.0;
  realtime gated_rise = -2.0;
  longint  high_phases = 0;

  always @(posedge clk) clock_rise = $realtime;

  always @(posedge gated_clk) begin
    gated_rise = $realtime;
    gated_rise_with_clock: assert (clk)
      else $error("gated clock rose while the source clock was low");
  end

  // Both rise times are written before the gated clock can fall.
  always @(negedge gated_clk) begin
    high_phases++;
    gated_whole_phase: assert (!clk && gated_rise == clock_rise)
      else $error("gated high phase from %0.3f ns is not the source high phase from %0.3f ns", gated_rise,
                  clock_rise);
  end

  final $display("ASSERTIONS gate %m high_phases %0d", high_phases);

endmodule

// TOP
module ctc_top_assertions #(
  parameter int TILES = 8
) (
  input logic             clk,
  input logic             reset,
  input logic [TILES-1:0] tile_rst_n
);

  if (TILES != ctc_pkg::TILES) begin : g_tile_count
    $fatal(1, "the binding lists %0d tiles, ctc_pkg has %0d", TILES, ctc_pkg::TILES);
  end

  int unsigned edges = 0;
  logic   reset_before = 1'b0;
  longint reset_cycles = 0;
  longint releases = 0;

  always @(posedge clk) begin
    if (edges < 2)
      edges <= edges + 1;
    reset_before <= reset;
    if (reset)
      reset_cycles <= reset_cycles + 1;
    if (reset_before && !reset)
      releases <= releases + 1;
  end

  // Raipur-CTC specification, Tile: the top drives rst_n from a register beside the tile.
  tile_reset_follows_top: assert property (@(posedge clk) edges >= 2 |-> tile_rst_n == {TILES{!$past(reset)}})
    else $error("tile rst_n %b a cycle after the top's reset changed", tile_rst_n);

  final $display("ASSERTIONS top %m reset_cycles %0d releases %0d", reset_cycles, releases);

endmodule

// BINDINGS
bind ctc_tile ctc_tile_assertions u_tile_assertions (
  .clk         (clk),
  .gated_clk   (gated_clk),
  .rst_n       (rst_n),
  .gate_enable (gate_enable),
  .scan_en     (scan_en),
  .b_valid     (b_valid),
  .a_data      (a_data),
  .input_a     (input_a),
  .out_valid   (out_valid),
  .out_data    (out_data)
);

bind ctc_tile_drain ctc_drain_assertions u_drain_assertions (
  .clk           (clk),
  .capture       (capture),
  .negative      (negative),
  .magnitude     (magnitude),
  .zero          (zero),
  .leading_zeros (leading_zeros),
  .exponent_held (exponent_held),
  .flags_held    (flags_held)
);

bind ctc_clock_gate ctc_clock_gate_assertions u_gate_assertions (
  .clk       (clk),
  .gated_clk (gated_clk)
);

bind ctc_top ctc_top_assertions #(.TILES(8)) u_top_assertions (
  .clk        (clk),
  .reset      (reset),
  .tile_rst_n ({g_tile[7].tile_rst_n, g_tile[6].tile_rst_n, g_tile[5].tile_rst_n, g_tile[4].tile_rst_n,
                g_tile[3].tile_rst_n, g_tile[2].tile_rst_n, g_tile[1].tile_rst_n, g_tile[0].tile_rst_n})
);
