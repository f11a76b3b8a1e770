// Load port at the west edge: skid buffer, B bank state and write launch.
module ctc_load_port (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   reset_state,        // {flag, released} of the reset block
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [10:0]  ld_addr,
  input  logic [255:0] ld_data,
  input  logic         job_busy,
  input  logic         job_start,
  input  logic [6:0]   job_words,
  input  logic [8:0]   job_columns,
  input  logic [15:0]  job_n,
  input  logic [1:0]   bank_take,
  input  logic [1:0]   bank_release,
  output logic [3:0]   bank_state,         // [1:0] bank 0, [3:2] bank 1
  output logic         write_valid,
  output logic [9:0]   write_select,       // buffer, one-hot
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_fill_done,    // last word of a B fill
  output logic         a_writes_pending,
  output logic         beat_taken,
  output logic         error_unmapped,
  output logic         error_b_order,
  output logic         error_b_outside,
  output logic         error_a_busy
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;

  logic port_reset;
  logic pin_valid;
  logic pin_taken;
  logic free_entry;

  logic [1:0] count;
  logic write_pointer;
  logic read_pointer;
  logic ready;
  logic [10:0] entry_address [2];
  logic [255:0] entry_data [2];
  logic push;
  logic pop;
  logic [1:0] count_next;
  logic [1:0] room_needed;      // entries after this edge, and one if a beat may sit in the pin registers

  logic head_valid;
  logic [10:0] head_address;
  logic [255:0] head_data;
  logic [3:0] head_buffer;
  logic [6:0] head_beat;
  logic head_is_a;
  logic head_is_b;
  logic head_bank;
  logic second_word;         // the head beat's upper word goes out this cycle
  logic fill_done_pending;

  logic write_now;
  logic hold_now;
  logic drop_unmapped;
  logic drop_order;
  logic drop_outside;
  logic drop_a_busy;
  logic drop_now;
  logic b_settling;
  logic b_open;
  logic b_last_beat;

  logic [1:0] state [2];
  logic [6:0] expected [2];
  logic [15:0] left [2];          // columns from the bank's next fill to the end of the job
  logic [1:0] settle [2];
  logic [8:0] fill_columns [2];
  logic due [2];
  logic [8:0] fill_words [2];
  logic [6:0] last_beat [2];
  logic [15:0] left_after;

  logic a_launch;
  logic a_in_launch;
  logic a_in_stage;

  // PIN REGISTERS
  // ld_valid is registered at its pin with no logic in front, and pin_taken records that
  // ld_ready was high, so the pair marks a beat taken at the edge before. That beat is counted
  // into the skid buffer one edge after its address and data were written there.
  ctc_reset_decode u_port_decode (
    .released (reset_state[0]),
    .flag     (reset_state[1]),
    .in_reset (port_reset)
  );

  assign ld_ready = ready && !port_reset;

  always_ff @(posedge clk) begin
    pin_valid <= ld_valid;
    pin_taken <= ld_ready;
  end

  // SKID BUFFER
  // ready is raised only where the two entries can take a beat that may still be uncounted
  // and one more, so it never depends on ld_valid in the same cycle.
  assign push = pin_valid && pin_taken;
  assign head_valid = count != 2'd0;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign room_needed = count_next + {1'b0, ready};
  assign free_entry = write_pointer ^ push;

  // The free entry follows the pins while ld_ready is high, so push only steers the pointers.
  always_ff @(posedge clk) begin
    if (ld_ready) begin
      entry_address[free_entry] <= ld_addr;
      entry_data[free_entry] <= ld_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b1;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      ready <= room_needed == 2'd0 || (room_needed == 2'd1 && !hold_now);
    end
  end

  // HEAD DECISION
  assign head_address = entry_address[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_buffer = head_address[10:7];
  assign head_beat = head_address[6:0];
  assign head_is_a = !head_buffer[3];
  assign head_is_b = head_buffer[3:1] == 3'b100;
  assign head_bank = head_buffer[0];

  assign b_settling = job_start || settle[head_bank] != 2'd0;
  assign b_open = state[head_bank] == EMPTY || state[head_bank] == LOADING;
  assign b_last_beat = head_beat == last_beat[head_bank];

  always_comb begin
    write_now = 1'b0;
    hold_now = 1'b0;
    drop_unmapped = 1'b0;
    drop_order = 1'b0;
    drop_outside = 1'b0;
    drop_a_busy = 1'b0;
    if (head_valid && !second_word) begin
      if (head_is_a) begin
        if (job_busy) begin
          drop_a_busy = 1'b1;
        end else begin
          write_now = 1'b1;
        end
      end else if (head_is_b) begin
        if (!job_busy) begin
          drop_outside = 1'b1;
        end else if (b_settling) begin
          hold_now = 1'b1;
        end else if (!due[head_bank]) begin
          drop_outside = 1'b1;
        end else if (!b_open) begin
          hold_now = 1'b1;
        end else if (head_beat == expected[head_bank]) begin
          write_now = 1'b1;
        end else begin
          drop_order = 1'b1;
        end
      end else begin
        drop_unmapped = 1'b1;
      end
    end
  end

  assign drop_now = drop_unmapped || drop_order || drop_outside || drop_a_busy;
  assign pop = drop_now || second_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_word <= 1'b0;
      fill_done_pending <= 1'b0;
    end else begin
      second_word <= write_now;
      fill_done_pending <= write_now && head_is_b && b_last_beat;
    end
  end

  // B BANK STATE
  assign left_after = (left[head_bank] > {6'd0, job_columns, 1'b0}) ?
                      left[head_bank] - {6'd0, job_columns, 1'b0} : 16'd0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic accept;

    assign accept = write_now && head_is_b && head_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[b] <= EMPTY;
        expected[b] <= 7'd0;
        left[b] <= 16'd0;
        settle[b] <= 2'd0;
      end else begin
        if (job_start) begin
          left[b] <= (b == 0) ? job_n :
                     (job_n > {7'd0, job_columns}) ? job_n - {7'd0, job_columns} : 16'd0;
          settle[b] <= 2'd3;
        end else if (accept && b_last_beat) begin
          left[b] <= left_after;
          settle[b] <= 2'd3;
        end else if (settle[b] != 2'd0) begin
          settle[b] <= settle[b] - 2'd1;
        end

        if (accept) begin
          state[b] <= b_last_beat ? FULL : LOADING;
          expected[b] <= b_last_beat ? 7'd0 : head_beat + 7'd1;
        end

        if (bank_take[b]) begin
          state[b] <= IN_USE;
        end

        if (bank_release[b]) begin
          state[b] <= EMPTY;
        end
      end
    end

    // Fill length, three stages behind left. The settle count covers them.
    always_ff @(posedge clk) begin
      if (reset) begin
        fill_columns[b] <= 9'd0;
        due[b] <= 1'b0;
        fill_words[b] <= 9'd0;
        last_beat[b] <= 7'd0;
      end else begin
        fill_columns[b] <= (left[b] < {7'd0, job_columns}) ? left[b][8:0] : job_columns;
        due[b] <= left[b] != 16'd0;
        fill_words[b] <= 9'(fill_columns[b] * job_words);
        last_beat[b] <= 7'((fill_words[b] - 9'd1) >> 1);
      end
    end

    assign bank_state[2*b+1:2*b] = state[b];
  end

  // WRITE LAUNCH
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_now || second_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now || second_word) begin
      for (int i = 0; i < 10; i++) begin
        write_select[i] <= head_buffer == 4'(i);
      end
      write_address <= {head_beat, second_word};
      write_data <= second_word ? head_data[255:128] : head_data[127:0];
      write_fill_done <= second_word && fill_done_pending;
    end
  end

  // A write pipeline occupancy, for the job's first A read
  assign a_launch = (write_now || second_word) && head_is_a;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_in_launch <= 1'b0;
      a_in_stage <= 1'b0;
      a_writes_pending <= 1'b0;
    end else begin
      a_in_launch <= a_launch;
      a_in_stage <= a_in_launch;
      a_writes_pending <= a_launch || a_in_launch || a_in_stage;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_taken <= 1'b0;
      error_unmapped <= 1'b0;
      error_b_order <= 1'b0;
      error_b_outside <= 1'b0;
      error_a_busy <= 1'b0;
    end else begin
      beat_taken <= push;
      error_unmapped <= drop_unmapped;
      error_b_order <= drop_order;
      error_b_outside <= drop_outside;
      error_a_busy <= drop_a_busy;
    end
  end

endmodule
