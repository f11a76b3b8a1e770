// B feeder in the centre column: bank read data, pre-sums and the broadcast registers.
module ctc_feeder (
  input  logic         clk,
  input  logic         reset,
  input  logic         read,             // B read issued this cycle
  input  logic         read_bank,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [127:0] bank0_data,       // defined in the cycle after a read
  input  logic [127:0] bank1_data,
  output logic         b_valid,
  output logic         b_first,
  output logic         b_last,
  output logic [207:0] b_data
);

  logic bank_valid;
  logic bank_select;
  logic bank_first;
  logic bank_last;
  logic word_valid;
  logic word_first;
  logic word_last;
  logic [127:0] word;
  logic [207:0] lanes;

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
      word_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      bank_valid <= read;
      word_valid <= bank_valid;
      b_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      bank_select <= read_bank;
      bank_first <= read_first;
      bank_last <= read_last;
    end
    if (bank_valid) begin
      word <= bank_select ? bank1_data : bank0_data;
      word_first <= bank_first;
      word_last <= bank_last;
    end
  end

  // PRE-SUMS
  for (genvar lane = 0; lane < ctc_pkg::LANES; lane++) begin : g_lane
    logic [15:0] c;
    logic [15:0] d;

    assign c = word[32*lane+15:32*lane];
    assign d = word[32*lane+31:32*lane+16];
    assign lanes[52*lane+15:52*lane] = c;

    ctc_presum u_difference (
      .x   (d),
      .y   (c ^ 16'h8000),
      .sum (lanes[52*lane+33:52*lane+16])
    );

    ctc_presum u_sum (
      .x   (c),
      .y   (d),
      .sum (lanes[52*lane+51:52*lane+34])
    );
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (word_valid) begin
      b_data <= lanes;
      b_first <= word_first;
      b_last <= word_last;
    end
  end

endmodule
