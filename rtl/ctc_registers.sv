// Register block and the clk side of the register-port handshake.
module ctc_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,          // from cfg_clk
  input  logic        request_lost,     // held with request
  input  logic        request_write,    // held with request
  input  logic [7:0]  request_address,  // held with request
  input  logic [15:0] request_data,     // held with request
  output logic        acknowledge,      // towards cfg_clk
  output logic [31:0] read_data,        // held with acknowledge
  output logic        start,
  output logic [6:0]  k_words,          // K / 4
  output logic [8:0]  r_value,
  output logic [8:0]  c_value,
  output logic [15:0] n_value,
  input  logic        busy,
  input  logic        results_pending,
  input  logic [3:0]  bank_state,
  input  logic        error_unmapped,
  input  logic        error_b_order,
  input  logic        error_b_outside,
  input  logic        error_a_busy,
  input  logic        beat_taken,
  input  logic        result_taken
);

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;
  localparam logic [7:0] K = 8'h04;
  localparam logic [7:0] R = 8'h05;
  localparam logic [7:0] C = 8'h06;
  localparam logic [7:0] N = 8'h07;
  localparam logic [7:0] CYCLES = 8'h08;
  localparam logic [7:0] RESULTS = 8'h09;
  localparam logic [7:0] BEATS = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4354_4304;

  logic [8:0] k_value;
  logic request_seen;
  logic request_idle;   // request seen low since the reset
  logic capture;
  logic captured;
  logic access_lost;
  logic access_write;
  logic [7:0] access_address;
  logic [15:0] access_data;
  logic perform;
  logic access;
  logic write;
  logic start_write;
  logic [6:0] error;
  logic [6:0] error_set;
  logic [6:0] error_clear;
  logic [31:0] cycles;
  logic [31:0] results;
  logic [31:0] beats;
  logic [31:0] value;
  logic [15:0] row_words;
  logic [15:0] column_words;
  logic k_legal;
  logic counts_legal;
  logic legal;

  ctc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // HANDSHAKE
  // The held request fields are copied once under the synchronized request and decoded from
  // the copy, so only the synchronizer qualifies the crossing. A request is taken only after it
  // has been seen low since the reset, so a level left from power-up is never performed.
  assign capture = request_seen && request_idle && !acknowledge && !captured;
  assign perform = captured;
  assign access = perform && !access_lost;
  assign write = access && access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_idle <= 1'b0;
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        request_idle <= 1'b1;
      end
      captured <= capture;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_lost <= request_lost;
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Read data is zero for writes and for lost accesses.
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= (access_lost || access_write) ? 32'd0 : value;
    end
  end

  always_comb begin
    case (access_address)
      ID:      value = ID_VALUE;
      STATUS:  value = {26'd0, bank_state, results_pending, busy};
      ERROR:   value = {25'd0, error};
      K:       value = {23'd0, k_value};
      R:       value = {23'd0, r_value};
      C:       value = {23'd0, c_value};
      N:       value = {16'd0, n_value};
      CYCLES:  value = cycles;
      RESULTS: value = results;
      BEATS:   value = beats;
      default: value = 32'd0;
    endcase
  end

  // JOB REGISTERS
  assign k_words = k_value[8:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      k_value <= 9'd0;
      r_value <= 9'd0;
      c_value <= 9'd0;
      n_value <= 16'd0;
    end else if (write) begin
      case (access_address)
        K: k_value <= access_data[8:0];
        R: r_value <= access_data[8:0];
        C: c_value <= access_data[8:0];
        N: n_value <= access_data;
        default: ;
      endcase
    end
  end

  // Job legality, two stages behind the job registers. A START reaches this block at least
  // six cycles after the last register write, since each access needs a full handshake.
  always_ff @(posedge clk) begin
    if (reset) begin
      row_words <= 16'd0;
      column_words <= 16'd0;
      k_legal <= 1'b0;
      counts_legal <= 1'b0;
      legal <= 1'b0;
    end else begin
      row_words <= 16'(r_value * k_value[8:2]);
      column_words <= 16'(c_value * k_value[8:2]);
      k_legal <= k_value[1:0] == 2'd0 && k_value >= 9'd4 && k_value <= 9'd256;
      counts_legal <= r_value != 9'd0 && c_value != 9'd0 && n_value != 16'd0;
      legal <= k_legal && counts_legal && row_words <= 16'd256 && column_words <= 16'd256;
    end
  end

  // START
  assign start_write = write && access_address == CONTROL && access_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= start_write && !busy && legal;
    end
  end

  // ERRORS
  assign error_set = {
    perform && access_lost,
    start_write && !busy && !legal,
    start_write && busy,
    error_a_busy,
    error_b_outside,
    error_b_order,
    error_unmapped
  };

  assign error_clear = (write && access_address == ERROR) ? access_data[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 7'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      cycles <= 32'd0;
    end else if (start) begin
      cycles <= 32'd0;
    end else if (busy) begin
      cycles <= cycles + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      results <= 32'd0;
      beats <= 32'd0;
    end else begin
      results <= results + 32'(result_taken);
      beats <= beats + 32'(beat_taken);
    end
  end

endmodule
