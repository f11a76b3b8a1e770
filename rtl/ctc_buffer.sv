// Operand buffer: one 256x128 SRAM with its read/write mux.
module ctc_buffer (
  input  logic         clk,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data        // defined in the cycle after a read
);

  ctc_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
