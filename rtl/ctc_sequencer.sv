// Job sequencer: fill walk, operand addresses, result credits and tile clock enables.
module ctc_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [6:0]  k_words,          // K / 4
  input  logic [8:0]  r_value,
  input  logic [8:0]  c_value,
  input  logic [15:0] n_value,
  output logic        busy,
  output logic        job_start,
  output logic [6:0]  job_words,
  output logic [8:0]  job_columns,
  output logic [15:0] job_n,
  input  logic [1:0]  bank_filled,       // last word of a fill at the bank's pins
  output logic [1:0]  bank_take,
  output logic [1:0]  bank_release,
  input  logic        a_writes_pending,
  input  logic        result_read,       // one result left the FIFO
  input  logic        group_written,     // a group's eighth result entered the FIFO
  output logic        b_read,
  output logic        b_bank,
  output logic [7:0]  b_address,
  output logic        operand_first,
  output logic        operand_last,
  output logic        a_read,            // one stage behind the B read
  output logic [7:0]  a_address,
  output logic        gate_enable
);

  // The tile's pins see the enable one cycle after the issue and the operands three cycles
  // after it, so the hold covers the tile latency, the operand delay and two spare cycles.
  localparam int GATE_HOLD = ctc_pkg::CTC_TILE_LATENCY + 5;
  localparam int GATE_BITS = $clog2(GATE_HOLD + 1);
  localparam int GROUP_SPACING = 16;

  logic [6:0] last_word;
  logic [8:0] last_row;
  logic [1:0] setup;
  logic running;

  logic [15:0] fill_left;           // columns from this fill to the end of the job
  logic [8:0] fill_last_column;
  logic fill_final;
  logic [15:0] fill_next_left;
  logic fill_bank;
  logic fill_open;                  // bank taken for this fill
  logic [1:0] bank_ready;

  logic [6:0] word;
  logic [8:0] row;
  logic [8:0] column;
  logic [7:0] a_next;
  logic [7:0] b_next;
  logic [7:0] column_base;

  logic [3:0] pace;
  logic [8:0] room;                 // FIFO entries not yet promised to a group
  logic [5:0] groups_in_flight;
  logic [GATE_BITS-1:0] gate_count;

  logic word_last;
  logic row_last;
  logic column_last;
  logic fill_end;
  logic group_start;
  logic issue;
  logic a_read_early;
  logic [7:0] a_address_early;

  // JOB
  always_ff @(posedge clk) begin
    if (start) begin
      job_words <= k_words;
      job_columns <= c_value;
      job_n <= n_value;
      last_word <= k_words - 7'd1;
      last_row <= r_value - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      job_start <= 1'b0;
      setup <= 2'd0;
      running <= 1'b0;
    end else begin
      job_start <= start;
      if (start) begin
        busy <= 1'b1;
        setup <= 2'd2;
      end else if (setup != 2'd0) begin
        setup <= setup - 2'd1;
        running <= setup == 2'd1;
      end else if (issue && fill_end && fill_final) begin
        running <= 1'b0;
      end else if (busy && !running && groups_in_flight == 6'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // FILL
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_last_column <= 9'd0;
      fill_final <= 1'b0;
      fill_next_left <= 16'd0;
    end else begin
      fill_last_column <= (fill_left < {7'd0, job_columns}) ? fill_left[8:0] - 9'd1 :
                          job_columns - 9'd1;
      fill_final <= fill_left <= {7'd0, job_columns};
      fill_next_left <= (fill_left > {7'd0, job_columns}) ? fill_left - {7'd0, job_columns} :
                        16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_left <= 16'd0;
      fill_bank <= 1'b0;
      fill_open <= 1'b0;
    end else if (start) begin
      fill_left <= n_value;
      fill_bank <= 1'b0;
      fill_open <= 1'b0;
    end else if (issue && fill_end) begin
      fill_left <= fill_next_left;
      fill_bank <= !fill_bank;
      fill_open <= 1'b0;
    end else if (group_start) begin
      fill_open <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_ready[b] <= 1'b0;
        bank_take[b] <= 1'b0;
        bank_release[b] <= 1'b0;
      end else begin
        bank_take[b] <= group_start && !fill_open && fill_bank == 1'(b);
        bank_release[b] <= issue && fill_end && fill_bank == 1'(b);
        if (bank_filled[b]) begin
          bank_ready[b] <= 1'b1;
        end else if (group_start && !fill_open && fill_bank == 1'(b)) begin
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  // ISSUE
  assign word_last = word == last_word;
  assign row_last = row == last_row;
  assign column_last = column == fill_last_column;
  assign fill_end = word_last && row_last && column_last;

  assign group_start = running && word == 7'd0 && (fill_open || bank_ready[fill_bank]) &&
                       room >= 9'd8 && pace == 4'd0 && !a_writes_pending;
  assign issue = group_start || word != 7'd0;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      word <= 7'd0;
      row <= 9'd0;
      column <= 9'd0;
      a_next <= 8'd0;
      b_next <= 8'd0;
      column_base <= 8'd0;
    end else if (issue) begin
      word <= word_last ? 7'd0 : word + 7'd1;
      a_next <= (word_last && row_last) ? 8'd0 : a_next + 8'd1;
      if (!word_last) begin
        b_next <= b_next + 8'd1;
      end else if (!row_last) begin
        b_next <= column_base;
      end else if (!column_last) begin
        b_next <= b_next + 8'd1;
        column_base <= b_next + 8'd1;
      end else begin
        b_next <= 8'd0;
        column_base <= 8'd0;
      end
      if (word_last) begin
        row <= row_last ? 9'd0 : row + 9'd1;
        if (row_last) begin
          column <= column_last ? 9'd0 : column + 9'd1;
        end
      end
    end
  end

  // OPERAND ADDRESSES
  always_ff @(posedge clk) begin
    if (reset) begin
      b_read <= 1'b0;
      a_read_early <= 1'b0;
      a_read <= 1'b0;
    end else begin
      b_read <= issue;
      a_read_early <= issue;
      a_read <= a_read_early;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      b_bank <= fill_bank;
      b_address <= b_next;
      operand_first <= word == 7'd0;
      operand_last <= word_last;
      a_address_early <= a_next;
    end
    if (a_read_early) begin
      a_address <= a_address_early;
    end
  end

  // CREDITS AND PACING
  // Groups start at least 16 cycles apart, the time the single FIFO port needs for a group's
  // eight writes and eight reads, so both result chains are empty when a group drains.
  always_ff @(posedge clk) begin
    if (reset) begin
      pace <= 4'd0;
      room <= 9'd256;
      groups_in_flight <= 6'd0;
    end else begin
      if (group_start) begin
        pace <= 4'(GROUP_SPACING - 1);
      end else if (pace != 4'd0) begin
        pace <= pace - 4'd1;
      end
      room <= room - (group_start ? 9'd8 : 9'd0) + {8'd0, result_read};
      groups_in_flight <= groups_in_flight + {5'd0, group_start} - {5'd0, group_written};
    end
  end

  // TILE CLOCK ENABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_count <= '0;
    end else if (issue) begin
      gate_count <= GATE_BITS'(GATE_HOLD);
    end else if (gate_count != '0) begin
      gate_count <= gate_count - 1'b1;
    end
  end

  assign gate_enable = gate_count != '0;

endmodule
