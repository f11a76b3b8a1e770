// Register stage beside a pair of A buffers: write word and delayed read address.
module ctc_a_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [1:0]   buffer_write,
  output logic [7:0]   buffer_write_address,
  output logic [127:0] buffer_write_data,
  output logic         buffer_read,
  output logic [7:0]   buffer_read_address
);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write <= 2'b00;
      buffer_read <= 1'b0;
    end else begin
      buffer_write <= write;
      buffer_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (write != 2'b00) begin
      buffer_write_address <= write_address;
      buffer_write_data <= write_data;
    end
    if (read) begin
      buffer_read_address <= read_address;
    end
  end

endmodule
