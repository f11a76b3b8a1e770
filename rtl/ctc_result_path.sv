// Result chains, result FIFO ring and the output stage in front of res_.
module ctc_result_path (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   reset_state,      // {flag, released} of the reset block
  input  logic [7:0]   tile_valid,
  input  logic [511:0] tile_data,        // tile t at [64t+63:64t]
  output logic         fifo_enable,
  output logic         fifo_write,
  output logic [7:0]   fifo_address,
  output logic [63:0]  fifo_write_data,
  input  logic [63:0]  fifo_read_data,   // defined in the cycle after a read
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         result_read,      // one result left the FIFO
  output logic         group_written,    // a group's eighth result entered the FIFO
  output logic         result_taken,
  output logic         results_pending
);

  logic [3:0] north_valid;
  logic [3:0] south_valid;
  logic [63:0] north_data [4];
  logic [63:0] south_data [4];
  logic [1:0] north_tag [4];
  logic [1:0] south_tag [4];
  logic write_north;
  logic write_south;
  logic [2:0] write_offset;

  logic [4:0] write_base;
  logic [2:0] write_count;
  logic [7:0] read_pointer;
  logic [8:0] ready_count;          // committed entries not yet read
  logic read_now;
  logic read_arriving;

  logic head_valid;
  logic [1:0] queue_count;
  logic [63:0] queue_data [2];
  logic [1:0] held;
  logic take;
  logic pop;
  logic port_reset;

  // RESULT CHAINS
  // Tiles 0-3 feed the north chain and tiles 4-7 the south chain, and both empty from the
  // east slot. Group pacing guarantees that a chain is empty when its tiles drain.
  assign write_north = north_valid[3];
  assign write_south = !north_valid[3] && south_valid[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      north_valid <= 4'd0;
      south_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (tile_valid[i]) begin
          north_valid[i] <= 1'b1;
        end else if (write_north) begin
          north_valid[i] <= (i == 0) ? 1'b0 : north_valid[i-1];
        end
        if (tile_valid[i+4]) begin
          south_valid[i] <= 1'b1;
        end else if (write_south) begin
          south_valid[i] <= (i == 0) ? 1'b0 : south_valid[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (tile_valid[i]) begin
        north_data[i] <= tile_data[64*i+:64];
        north_tag[i] <= 2'(i);
      end else if (write_north && i != 0) begin
        north_data[i] <= north_data[i-1];
        north_tag[i] <= north_tag[i-1];
      end
      if (tile_valid[i+4]) begin
        south_data[i] <= tile_data[64*(i+4)+:64];
        south_tag[i] <= 2'(i);
      end else if (write_south && i != 0) begin
        south_data[i] <= south_data[i-1];
        south_tag[i] <= south_tag[i-1];
      end
    end
  end

  // FIFO PORT
  // Writes take the port first. A read needs a committed entry and room in the output stage
  // for everything already on its way.
  assign write_offset = write_north ? {1'b0, north_tag[3]} : {1'b1, south_tag[3]};
  assign held = {1'b0, head_valid} + queue_count;
  assign read_now = !fifo_write && ready_count != 9'd0 && held + {1'b0, read_arriving} <= 2'd2;

  assign fifo_write = write_north || write_south;
  assign fifo_enable = fifo_write || read_now;
  assign fifo_address = fifo_write ? {write_base, write_offset} : read_pointer;
  assign fifo_write_data = write_north ? north_data[3] : south_data[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_base <= 5'd0;
      write_count <= 3'd0;
      read_pointer <= 8'd0;
      ready_count <= 9'd0;
      read_arriving <= 1'b0;
      group_written <= 1'b0;
      result_read <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_count <= write_count + 3'd1;
        if (write_count == 3'd7) begin
          write_base <= write_base + 5'd1;
        end
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      ready_count <= ready_count + ((fifo_write && write_count == 3'd7) ? 9'd8 : 9'd0) -
                     {8'd0, read_now};
      read_arriving <= read_now;
      group_written <= fifo_write && write_count == 3'd7;
      result_read <= read_now;
    end
  end

  // OUTPUT STAGE
  // The head register drives res_ and two entries queue behind it.
  ctc_reset_decode u_port_decode (
    .released (reset_state[0]),
    .flag     (reset_state[1]),
    .in_reset (port_reset)
  );

  assign res_valid = head_valid && !port_reset;
  assign pop = res_valid && res_ready;
  assign take = !head_valid || pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      queue_count <= 2'd0;
    end else if (take) begin
      head_valid <= queue_count != 2'd0 || read_arriving;
      queue_count <= (queue_count != 2'd0) ? queue_count - 2'd1 + {1'b0, read_arriving} : 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, read_arriving};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (queue_count != 2'd0) begin
        res_data <= queue_data[0];
      end else if (read_arriving) begin
        res_data <= fifo_read_data;
      end
      if (queue_count == 2'd2) begin
        queue_data[0] <= queue_data[1];
        if (read_arriving) begin
          queue_data[1] <= fifo_read_data;
        end
      end else if (queue_count == 2'd1 && read_arriving) begin
        queue_data[0] <= fifo_read_data;
      end
    end else if (read_arriving) begin
      if (queue_count == 2'd0) begin
        queue_data[0] <= fifo_read_data;
      end else begin
        queue_data[1] <= fifo_read_data;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= pop;
    end
  end

  assign results_pending = ready_count != 9'd0 || write_count != 3'd0 || read_arriving ||
                           head_valid || queue_count != 2'd0;

endmodule
