// Top level of the complex tensor tile array.
module ctc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [10:0]  ld_addr,
  input  logic [255:0] ld_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  csr_wdata,      // bits 31:16 are not used by any register
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]  scan_in,        // bits 71:64 are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]  scan_out
);

  localparam int TILES = ctc_pkg::TILES;
  localparam int CHAINS = ctc_pkg::TILE_SCAN_CHAINS;

  // RESETS AND REGISTER PORT
  logic reset;
  logic [1:0] reset_state;
  logic reset_flag;
  logic reset_echo;
  logic request;
  logic request_lost;
  logic request_write;
  logic [7:0] request_address;
  logic [15:0] request_data;
  logic acknowledge;
  logic [31:0] read_data;

  // JOB
  logic start;
  logic [6:0] k_words;
  logic [8:0] r_value;
  logic [8:0] c_value;
  logic [15:0] n_value;
  logic busy;
  logic job_start;
  logic [6:0] job_words;
  logic [8:0] job_columns;
  logic [15:0] job_n;

  // LOAD AND WRITE DISTRIBUTION
  logic [3:0] bank_state;
  logic [1:0] bank_take;
  logic [1:0] bank_release;
  logic [1:0] bank_filled;
  logic write_valid;
  logic [9:0] write_select;
  logic [7:0] write_address;
  logic [127:0] write_data;
  logic write_fill_done;
  logic a_writes_pending;
  logic beat_taken;
  logic error_unmapped;
  logic error_b_order;
  logic error_b_outside;
  logic error_a_busy;

  // OPERANDS
  logic b_read;
  logic b_bank;
  logic [7:0] b_address;
  logic operand_first;
  logic operand_last;
  logic a_read;
  logic [7:0] a_address;
  logic gate_enable;
  logic [127:0] bank_data [2];
  logic b_valid;
  logic b_first;
  logic b_last;
  logic [207:0] b_data;

  // RESULTS
  logic [7:0] tile_valid;
  logic [511:0] tile_data;
  logic fifo_enable;
  logic fifo_write;
  logic [7:0] fifo_address;
  logic [63:0] fifo_write_data;
  logic [63:0] fifo_read_data;
  logic result_read;
  logic group_written;
  logic result_taken;
  logic results_pending;

  ctc_clk_reset u_clk_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_echo    (reset_echo),
    .reset       (reset),
    .reset_state (reset_state),
    .reset_flag  (reset_flag)
  );

  ctc_csr_port u_csr_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata[15:0]),
    .csr_rdata       (csr_rdata),
    .clk_reset_flag  (reset_flag),
    .reset_echo      (reset_echo),
    .request         (request),
    .request_lost    (request_lost),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  ctc_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .request         (request),
    .request_lost    (request_lost),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .start           (start),
    .k_words         (k_words),
    .r_value         (r_value),
    .c_value         (c_value),
    .n_value         (n_value),
    .busy            (busy),
    .results_pending (results_pending),
    .bank_state      (bank_state),
    .error_unmapped  (error_unmapped),
    .error_b_order   (error_b_order),
    .error_b_outside (error_b_outside),
    .error_a_busy    (error_a_busy),
    .beat_taken      (beat_taken),
    .result_taken    (result_taken)
  );

  ctc_load_port u_load_port (
    .clk              (clk),
    .reset            (reset),
    .reset_state      (reset_state),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_addr          (ld_addr),
    .ld_data          (ld_data),
    .job_busy         (busy),
    .job_start        (job_start),
    .job_words        (job_words),
    .job_columns      (job_columns),
    .job_n            (job_n),
    .bank_take        (bank_take),
    .bank_release     (bank_release),
    .bank_state       (bank_state),
    .write_valid      (write_valid),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_fill_done  (write_fill_done),
    .a_writes_pending (a_writes_pending),
    .beat_taken       (beat_taken),
    .error_unmapped   (error_unmapped),
    .error_b_order    (error_b_order),
    .error_b_outside  (error_b_outside),
    .error_a_busy     (error_a_busy)
  );

  ctc_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .start            (start),
    .k_words          (k_words),
    .r_value          (r_value),
    .c_value          (c_value),
    .n_value          (n_value),
    .busy             (busy),
    .job_start        (job_start),
    .job_words        (job_words),
    .job_columns      (job_columns),
    .job_n            (job_n),
    .bank_filled      (bank_filled),
    .bank_take        (bank_take),
    .bank_release     (bank_release),
    .a_writes_pending (a_writes_pending),
    .result_read      (result_read),
    .group_written    (group_written),
    .b_read           (b_read),
    .b_bank           (b_bank),
    .b_address        (b_address),
    .operand_first    (operand_first),
    .operand_last     (operand_last),
    .a_read           (a_read),
    .a_address        (a_address),
    .gate_enable      (gate_enable)
  );

  // B BANKS
  logic [1:0] bank_write;
  logic [7:0] bank_write_address [2];
  logic [127:0] bank_write_data [2];

  ctc_b_stage u_b_stage0 (
    .clk                (clk),
    .reset              (reset),
    .write              (write_valid && write_select[8]),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_fill_done    (write_fill_done),
    .bank_write         (bank_write[0]),
    .bank_write_address (bank_write_address[0]),
    .bank_write_data    (bank_write_data[0]),
    .bank_filled        (bank_filled[0])
  );

  ctc_buffer u_b_bank0 (
    .clk           (clk),
    .write         (bank_write[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read          (b_read && !b_bank),
    .read_address  (b_address),
    .read_data     (bank_data[0])
  );

  ctc_b_stage u_b_stage1 (
    .clk                (clk),
    .reset              (reset),
    .write              (write_valid && write_select[9]),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_fill_done    (write_fill_done),
    .bank_write         (bank_write[1]),
    .bank_write_address (bank_write_address[1]),
    .bank_write_data    (bank_write_data[1]),
    .bank_filled        (bank_filled[1])
  );

  ctc_buffer u_b_bank1 (
    .clk           (clk),
    .write         (bank_write[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read          (b_read && b_bank),
    .read_address  (b_address),
    .read_data     (bank_data[1])
  );

  ctc_feeder u_feeder (
    .clk        (clk),
    .reset      (reset),
    .read       (b_read),
    .read_bank  (b_bank),
    .read_first (operand_first),
    .read_last  (operand_last),
    .bank0_data (bank_data[0]),
    .bank1_data (bank_data[1]),
    .b_valid    (b_valid),
    .b_first    (b_first),
    .b_last     (b_last),
    .b_data     (b_data)
  );

  // A BUFFER STAGES
  // One stage per pair of A buffers, beside the pair: tiles 0-1 and 2-3 on the north
  // margin, 4-5 and 6-7 on the south margin.
  logic [1:0] a_write [TILES/2];
  logic [7:0] a_write_address [TILES/2];
  logic [127:0] a_write_data [TILES/2];
  logic a_stage_read [TILES/2];
  logic [7:0] a_read_address [TILES/2];

  for (genvar p = 0; p < TILES / 2; p++) begin : g_a_stage
    ctc_a_stage u_a_stage (
      .clk                  (clk),
      .reset                (reset),
      .write                ({2{write_valid}} & write_select[2*p+1:2*p]),
      .write_address        (write_address),
      .write_data           (write_data),
      .read                 (a_read),
      .read_address         (a_address),
      .buffer_write         (a_write[p]),
      .buffer_write_address (a_write_address[p]),
      .buffer_write_data    (a_write_data[p]),
      .buffer_read          (a_stage_read[p]),
      .buffer_read_address  (a_read_address[p])
    );
  end

  // TILES
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic tile_rst_n;
    logic tile_gate_enable;
    logic [127:0] a_data;

    // Reset and clock enable are registered beside the tile.
    always_ff @(posedge clk) begin
      tile_rst_n <= !reset;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tile_gate_enable <= 1'b0;
      end else begin
        tile_gate_enable <= gate_enable;
      end
    end

    ctc_buffer u_a_buffer (
      .clk           (clk),
      .write         (a_write[t/2][t%2]),
      .write_address (a_write_address[t/2]),
      .write_data    (a_write_data[t/2]),
      .read          (a_stage_read[t/2]),
      .read_address  (a_read_address[t/2]),
      .read_data     (a_data)
    );

    ctc_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_rst_n),
      .gate_enable (tile_gate_enable),
      .a_data      (a_data),
      .b_data      (b_data),
      .b_valid     (b_valid),
      .b_first     (b_first),
      .b_last      (b_last),
      .out_valid   (tile_valid[t]),
      .out_data    (tile_data[64*t+63:64*t]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[CHAINS*t+:CHAINS]),
      .scan_out    (scan_out[CHAINS*t+:CHAINS])
    );
  end

  // RESULTS
  ctc_result_path u_result_path (
    .clk             (clk),
    .reset           (reset),
    .reset_state     (reset_state),
    .tile_valid      (tile_valid),
    .tile_data       (tile_data),
    .fifo_enable     (fifo_enable),
    .fifo_write      (fifo_write),
    .fifo_address    (fifo_address),
    .fifo_write_data (fifo_write_data),
    .fifo_read_data  (fifo_read_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_read     (result_read),
    .group_written   (group_written),
    .result_taken    (result_taken),
    .results_pending (results_pending)
  );

  ctc_sram_256x64 u_result_fifo (
    .clk        (clk),
    .enable     (fifo_enable),
    .write      (fifo_write),
    .address    (fifo_address),
    .write_data (fifo_write_data),
    .read_data  (fifo_read_data)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[ctc_pkg::TOP_SCAN_CHAINS-1:TILES*CHAINS] = '0;

endmodule
