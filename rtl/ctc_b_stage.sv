// Register stage beside a B bank: write word and the fill's full flag.
module ctc_b_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         write_fill_done,
  output logic         bank_write,
  output logic [7:0]   bank_write_address,
  output logic [127:0] bank_write_data,
  output logic         bank_filled        // with the fill's last word at the bank's pins
);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= 1'b0;
      bank_filled <= 1'b0;
    end else begin
      bank_write <= write;
      bank_filled <= write && write_fill_done;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank_write_address <= write_address;
      bank_write_data <= write_data;
    end
  end

endmodule
