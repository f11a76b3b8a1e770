module ctc_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_ERROR   = 8'h03;
  localparam logic [7:0] ADDR_K       = 8'h04;
  localparam logic [7:0] ADDR_R       = 8'h05;
  localparam logic [7:0] ADDR_C       = 8'h06;
  localparam logic [7:0] ADDR_N       = 8'h07;
  localparam logic [7:0] ADDR_CYCLES  = 8'h08;
  localparam logic [7:0] ADDR_RESULTS = 8'h09;
  localparam logic [7:0] ADDR_BEATS   = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4354_4304;

  localparam logic [31:0] STATUS_BUSY    = 32'h01;
  localparam logic [31:0] STATUS_RESULTS = 32'h02;

  localparam int BANK_EMPTY   = 0;
  localparam int BANK_LOADING = 1;
  localparam int BANK_FULL    = 2;
  localparam int BANK_IN_USE  = 3;

  localparam logic [31:0] ERROR_UNMAPPED   = 32'h01;
  localparam logic [31:0] ERROR_B_ORDER    = 32'h02;
  localparam logic [31:0] ERROR_B_OUTSIDE  = 32'h04;
  localparam logic [31:0] ERROR_A_BUSY     = 32'h08;
  localparam logic [31:0] ERROR_START_BUSY = 32'h10;
  localparam logic [31:0] ERROR_CONFIG     = 32'h20;
  localparam logic [31:0] ERROR_CSR_LOST   = 32'h40;

  // SIZES AND LIMITS
  localparam int TILES = 8;
  localparam int A_LINES = 2048;
  localparam int B_LINES_MAX = 4096;
  localparam int RESULTS_MAX = 8192;
  localparam int BUFFER_UNMAPPED_FIRST = 10;
  localparam real CFG_HALF_NS = 5.0;
  localparam int CSR_TIMEOUT = 600;             // cfg_clk cycles, resets included
  localparam int CSR_LATENCY = 8;               // cfg_clk cycles from csr_req changing to csr_ack following
  localparam real QUIET_AFTER_RESET_NS = 200.0;
  localparam real WORKLOAD_MIN_MACS = 31.9;
  localparam real DRIVE_DELAY = 0.1;
  localparam real EDGE_CLEARANCE = 0.05;
  localparam int LONG_COLUMNS = 4097;           // columns left at START need bit 12
  localparam int LONG_FILL_COLUMNS = 256;
  localparam int STRETCH_EXIT_LIMIT = 40;       // cfg_clk cycles from the stretch's second edge to ld_ready
  localparam int STRETCH_ENTRY_CYCLES = 7;      // cfg_clk cycles from entry to leaving reset, 8 with a request out
  localparam int STRETCH_RISE_CYCLES = 6;       // the same from the second clk edge past rst_n rising
  localparam int STRETCH_CLK_CYCLES = 4;        // clk cycles added to either
  localparam int STRETCH_LEAST_CYCLES = 4;      // cfg_clk cycles still in reset past that edge
  localparam real CFG_PERIOD_MAX_NS = 2.0 * CFG_HALF_NS + 0.006;
  localparam logic [127:0] PAD_WORD = {4{32'h7E01_7E01}};

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         ld_valid;
  logic         ld_ready;
  logic [10:0]  ld_addr;
  logic [255:0] ld_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  ctc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_addr   (ld_addr),
    .ld_data   (ld_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int error_count = 0;
  int mismatch_count = 0;
  int checked_results = 0;
  longint watchdog_cycles = 150000;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    $display("run %s: results checked %0d, mismatches %0d, errors %0d", test_name, checked_results,
             mismatch_count, error_count);
    if (error_count == 0 && mismatch_count == 0 && checked_results > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  function automatic void abort(input string message);
    fail(message);
    finish_run();
  endfunction

  // CLOCKS
  real clk_period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Each cfg_clk half period is stretched by 0 to 3 ps at random, so its phase against clk never repeats.
  bit cfg_clk_held = 1'b0;                      // stops cfg_clk low

  initial begin
    cfg_clk = 1'b0;
    #(3.141);
    forever begin
      if (!cfg_clk)
        wait (!cfg_clk_held);
      #(CFG_HALF_NS + 0.001 * $urandom_range(3));
      cfg_clk = ~cfg_clk;
    end
  end

  longint cycle = 0;
  longint cfg_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      abort($sformatf("watchdog after %0d clk cycles", cycle));
  end

  // RESET MODELS
  // Each domain is certainly in reset from the second edge of its clock after its pin falls to the second edge
  // after it rises. The cfg side is judged to see the clk domain in reset from the fourth cfg_clk edge after that
  // domain entered reset, one edge later than two synchronizer flops need, until two edges after it left.
  logic rst_meta_model = 1'b1;
  logic rst_sync_model = 1'b1;                  // low: clk domain in reset
  logic cfg_meta_model = 1'b1;
  logic cfg_sync_model = 1'b1;                  // low: cfg side in reset
  logic clk_reset_meta_cfg = 1'b0;
  logic clk_reset_seen = 1'b0;                  // high: the cfg side sees the clk domain in reset
  logic clk_reset_seen_before = 1'b0;
  realtime last_reset_time = 0.0;
  bit clk_judged = 1'b0;                        // outputs are judged once the power-up reset has acted
  bit cfg_judged = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_model) begin
      if (ld_ready)
        fail("ld_ready high while the clk domain is in reset");
      if (res_valid)
        fail("res_valid high while the clk domain is in reset");
    end
    rst_meta_model <= rst_n;
    rst_sync_model <= rst_meta_model;
    if (!rst_sync_model)
      clk_judged = 1'b1;
    if (!rst_n || !cfg_rst_n)
      last_reset_time = $realtime;
  end

  logic csr_ack_before = 1'b0;
  logic csr_req_before = 1'b0;
  logic [31:0] csr_rdata_before = '0;

  always @(posedge cfg_clk) begin
    if (!cfg_sync_model)
      cfg_judged = 1'b1;
    if (csr_ack && !cfg_sync_model)
      fail("csr_ack high while the cfg side is in reset");
    if (csr_ack && clk_reset_seen && clk_reset_seen_before)
      fail("csr_ack high while the cfg side sees the clk domain in reset");
    if (cfg_judged && csr_ack && !csr_ack_before && !csr_req_before && cfg_sync_model)
      fail("csr_ack rose without a request");
    if (cfg_judged && csr_ack && csr_ack_before && csr_rdata !== csr_rdata_before)
      fail("csr_rdata changed while csr_ack was high");
    csr_ack_before <= csr_ack;
    csr_req_before <= csr_req;
    csr_rdata_before <= csr_rdata;
    cfg_meta_model <= cfg_rst_n;
    cfg_sync_model <= cfg_meta_model;
    clk_reset_meta_cfg <= !rst_sync_model;
    clk_reset_seen <= clk_reset_meta_cfg;
    clk_reset_seen_before <= clk_reset_seen;
  end

  // LOAD PORT DRIVER
  typedef struct {
    logic [10:0]  address;
    logic [255:0] data;
  } beat_t;

  beat_t load_queue[$];
  int load_gap_percent = 0;
  bit load_presenting = 1'b0;
  longint beats_since_reset = 0;
  longint beats_taken = 0;
  longint last_beat_cycle = 0;
  realtime last_beat_time = 0.0;
  longint ready_low_run = 0;                    // cycles that the offered beat has waited

  always @(posedge clk) begin
    if (load_presenting && ld_valid && ld_ready) begin
      beats_since_reset++;
      beats_taken++;
      last_beat_cycle = cycle;
      last_beat_time = $realtime;
      void'(load_queue.pop_front());
      load_presenting = 1'b0;
    end
    ready_low_run = (ld_valid && !ld_ready) ? ready_low_run + 1 : 0;
    if (!rst_sync_model)
      beats_since_reset = 0;

    if (!load_presenting && load_queue.size() > 0 && $urandom_range(99) >= load_gap_percent) begin
      ld_valid <= 1'b1;
      ld_addr <= load_queue[0].address;
      ld_data <= load_queue[0].data;
      load_presenting = 1'b1;
    end else if (!load_presenting) begin
      ld_valid <= 1'b0;
      ld_addr <= '0;
      ld_data <= '0;
    end
  end

  // RESULT PORT SINK
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURST} ready_mode_t;

  logic [63:0] expected_queue[$];
  longint result_cycles[$];
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int burst_on = 1;
  int burst_off = 15;
  int burst_phase = 0;
  longint results_since_reset = 0;
  bit ready_was_low = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  bit idle_result_reported = 1'b0;

  always @(posedge clk) begin
    if (clk_judged && hold_pending && rst_sync_model && rst_meta_model) begin
      if (!res_valid)
        fail("res_valid fell before its result was taken");
      else if (res_data !== hold_data)
        fail("res_data changed while res_valid waited for res_ready");
    end

    if (clk_judged && res_valid && res_ready) begin
      results_since_reset++;
      result_cycles.push_back(cycle);
      if (expected_queue.size() == 0) begin
        fail($sformatf("result %h with none due", res_data));
      end else begin
        logic [63:0] expected;
        expected = expected_queue.pop_front();
        checked_results++;
        if (res_data !== expected) begin
          mismatch_count++;
          if (mismatch_count <= 20)
            $display("[%0.3f ns] MISMATCH result %0d: expected %h, got %h", $realtime,
                     result_cycles.size() - 1, expected, res_data);
        end
      end
    end else if (clk_judged && res_valid && expected_queue.size() == 0 && !idle_result_reported) begin
      fail("res_valid high with no result due");
      idle_result_reported = 1'b1;
    end
    hold_pending = res_valid && !res_ready;
    hold_data = res_data;
    if (!rst_sync_model)
      results_since_reset = 0;
    if (!res_ready)
      ready_was_low = 1'b1;

    case (ready_mode)
      READY_HIGH:   res_ready <= 1'b1;
      READY_LOW:    res_ready <= 1'b0;
      READY_RANDOM: res_ready <= ($urandom_range(99) < ready_percent);
      default: begin
        res_ready <= (burst_phase < burst_on);
        burst_phase = (burst_phase + 1) % (burst_on + burst_off);
      end
    endcase
  end

  // REGISTER PORT QUEUE
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;                          // write data, or the expected read value
    logic [31:0] mask;                          // read bits compared with data
  } csr_request_t;

  csr_request_t csr_requests[$];
  string csr_labels[$];
  logic [31:0] csr_reply = '0;
  longint csr_requests_made = 0;
  longint csr_requests_done = 0;
  longint csr_raise_cycle = 0;                  // clk cycle and counts when the last request rose
  longint csr_raise_beats = 0;
  longint csr_raise_results = 0;
  longint csr_ack_cycle = 0;                    // the same when its acknowledge was seen
  longint csr_ack_beats = 0;
  longint csr_ack_results = 0;

  // POWER-UP MONITOR
  // Both pins are low from time 0, so each domain is in reset from the second edge of its own clock. The clk domain
  // must then stay in reset for two cfg_clk edges with the cfg_clk domain out of reset, which holds from the second
  // cfg_clk edge after cfg_rst_n rises, that edge included. Outputs are judged from the edge after each domain
  // entered reset.
  bit power_up_watch = 1'b0;
  int power_up_clk_edges = 0;
  int power_up_cfg_edges = 0;
  int cfg_released_edges = 0;                   // cfg_clk edges with cfg_rst_n high
  int stretch_edges = 0;                        // cfg_clk edges counted by the stretch rule
  realtime stretch_done_time = 0.0;
  bit early_ready_reported = 1'b0;
  bit early_result_reported = 1'b0;
  bit early_ack_reported = 1'b0;
  bit clk_reset_watch = 1'b0;                   // reset runs: set when the clk domain enters reset
  int clk_reset_cfg_edges = 0;                  // cfg_clk edges counted by the stretch rule since then
  realtime clk_reset_cfg_time = 1.0e12;         // the second of them

  always @(posedge clk) begin
    if (power_up_watch && power_up_clk_edges >= 2 && stretch_edges < 2) begin
      if (ld_ready && !early_ready_reported) begin
        fail($sformatf("ld_ready high at power-up after %0d of the two cfg_clk edges with the cfg_clk domain out of reset",
                       stretch_edges));
        early_ready_reported = 1'b1;
      end
      if (res_valid && !early_result_reported) begin
        fail($sformatf("res_valid high at power-up after %0d of the two cfg_clk edges with the cfg_clk domain out of reset",
                       stretch_edges));
        early_result_reported = 1'b1;
      end
    end
    power_up_clk_edges++;
  end

  always @(posedge cfg_clk) begin
    if (power_up_watch && power_up_cfg_edges >= 2 && csr_requests_made == 0 && csr_ack && !early_ack_reported) begin
      fail("csr_ack high after power-up with no request made");
      early_ack_reported = 1'b1;
    end
    power_up_cfg_edges++;
    cfg_released_edges = cfg_rst_n ? cfg_released_edges + 1 : 0;
    if (power_up_watch && power_up_clk_edges >= 2 && cfg_released_edges >= 2 && stretch_edges < 2) begin
      stretch_edges++;
      stretch_done_time = $realtime;
    end
    if (clk_reset_watch && cfg_released_edges >= 2 && clk_reset_cfg_edges < 2) begin
      clk_reset_cfg_edges++;
      clk_reset_cfg_time = $realtime;
    end
  end

  // CASE FILES
  logic [31:0]  job_lines [0:15];
  logic [127:0] a_lines [0:A_LINES-1];
  logic [255:0] b_lines [0:B_LINES_MAX-1];
  logic [63:0]  result_lines [0:RESULTS_MAX-1];

  string case_name;
  int job_k;
  int job_r;
  int job_c;
  int job_n;
  int job_w;
  int job_fills;
  int job_beats;
  int job_results;
  beat_t case_b_beats[$];
  int fill_first_beat[$];                       // index in case_b_beats of each fill's beat 0, then the total
  int file_c;                                   // C and fill starts as the case file holds them
  int file_first_beat[$];

  // BENCH
  class Bench;

    function automatic beat_t make_beat(input int buffer, input int beat, input logic [255:0] data);
      beat_t entry;
      entry.address = {buffer[3:0], beat[6:0]};
      entry.data = data;
      return entry;
    endfunction

    task automatic wait_load_idle(input longint limit = 100000);
      longint start = cycle;
      while (load_queue.size() > 0 || ld_valid) begin
        @(posedge clk);
        if (cycle - start > limit)
          abort($sformatf("load port stalled with %0d beats waiting", load_queue.size()));
      end
    endtask

    task automatic wait_results(input longint limit);
      longint start = cycle;
      while (expected_queue.size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit)
          abort($sformatf("%0d results of %s still due after %0d cycles", expected_queue.size(), case_name, limit));
      end
    endtask

    task automatic wait_clk(input int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    // REGISTER PORT HOST
    // A nonblocking assignment in a task of an initial block runs as a blocking one in the simulator, so every
    // register port input changes DRIVE_DELAY after the cfg_clk edge instead.
    task automatic csr_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
      #(DRIVE_DELAY);
      csr_req = 1'b1;
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
    endtask

    task automatic csr_drop();
      #(DRIVE_DELAY);
      csr_req = 1'b0;
    endtask

    // Returns at the cfg_clk edge that sampled csr_ack high, having waited that many edges.
    task automatic csr_wait_ack(output logic [31:0] data, output int waited, input int limit = CSR_TIMEOUT);
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > limit)
          abort($sformatf("no csr_ack within %0d cfg_clk cycles (address %h)", limit, csr_addr));
      end while (!csr_ack);
      data = csr_rdata;
    endtask

    task automatic csr_wait_idle(output int waited, input int limit = CSR_TIMEOUT);
      waited = 0;
      while (csr_ack) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > limit)
          abort("csr_ack stayed high after csr_req fell");
      end
    endtask

    // One whole access by hand, for the reset runs.
    task automatic csr_complete(output logic [31:0] data);
      int waited;
      csr_wait_ack(data, waited);
      csr_drop();
      @(posedge cfg_clk);
      csr_wait_idle(waited);
    endtask

    // The host serves queued accesses one at a time, so that each call site stays small.
    task automatic serve_registers();
      csr_request_t request;
      string label;
      logic [31:0] read_data;
      int waited;
      bit quiet;
      forever begin
        @(posedge cfg_clk);
        if (csr_requests.size() > 0) begin
          request = csr_requests[0];
          label = csr_labels[0];
          csr_wait_idle(waited);
          csr_raise(request.write, request.address, request.data);
          quiet = ($realtime > last_reset_time + QUIET_AFTER_RESET_NS);
          csr_raise_cycle = cycle;
          csr_raise_beats = beats_since_reset;
          csr_raise_results = results_since_reset;
          csr_wait_ack(read_data, waited);
          csr_ack_cycle = cycle;
          csr_ack_beats = beats_since_reset;
          csr_ack_results = results_since_reset;
          if (quiet && waited > CSR_LATENCY + 1)
            fail($sformatf("csr_ack seen %0d cfg_clk edges after csr_req rose", waited));
          csr_drop();
          @(posedge cfg_clk);
          csr_wait_idle(waited);
          if (quiet && waited > CSR_LATENCY)
            fail($sformatf("csr_ack seen low %0d cfg_clk edges after csr_req fell", waited + 1));
          if (request.write && read_data !== 32'h0)
            fail($sformatf("write to %h returned csr_rdata %h, not 0", request.address, read_data));
          if (!request.write && (read_data & request.mask) !== (request.data & request.mask))
            fail($sformatf("%s: register %h reads %h, expected %h", label, request.address, read_data,
                           request.data & request.mask));
          csr_reply = read_data;
          void'(csr_requests.pop_front());
          void'(csr_labels.pop_front());
          csr_requests_done++;
        end
      end
    endtask

    task automatic csr_transfer(input csr_request_t request, input string label, output logic [31:0] data);
      longint ticket;
      csr_requests.push_back(request);
      csr_labels.push_back(label);
      csr_requests_made++;
      ticket = csr_requests_made;
      while (csr_requests_done < ticket)
        @(posedge cfg_clk);
      data = csr_reply;
    endtask

    task automatic csr_write_register(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      csr_transfer('{1'b1, address, data, 32'h0}, "", read_data);
    endtask

    task automatic csr_read_register(input logic [7:0] address, output logic [31:0] data);
      csr_transfer('{1'b0, address, 32'h0, 32'h0}, "", data);
    endtask

    task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string label,
                                  input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      csr_transfer('{1'b0, address, expected, mask}, label, value);
    endtask

    task automatic clear_errors(input logic [31:0] expected, input string label);
      check_register(ADDR_ERROR, expected, label);
      if (expected != 0) begin
        csr_write_register(ADDR_ERROR, expected);
        check_register(ADDR_ERROR, 32'h0, {label, ", after clearing"});
      end
    endtask

    function automatic logic [31:0] status_value(input bit busy, input bit results, input int bank0, input int bank1);
      return {26'h0, bank1[1:0], bank0[1:0], results, busy};
    endfunction

    // CASES
    function automatic bit file_exists(input string path);
      int handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    function automatic int fill_columns(input int fill);
      int left = job_n - fill * job_c;
      return (left < job_c) ? left : job_c;
    endfunction

    task automatic load_case(input string name);
      string stem = {"tests/cases/", name};
      int line;
      case_name = name;
      foreach (a_lines[i]) a_lines[i] = '0;
      if (!file_exists({stem, ".job.hex"}) || !file_exists({stem, ".a.hex"})
          || !file_exists({stem, ".b.hex"}) || !file_exists({stem, ".res.hex"}))
        abort($sformatf("case %s is missing from tests/cases", name));
      $readmemh({stem, ".job.hex"}, job_lines);
      $readmemh({stem, ".a.hex"}, a_lines);
      $readmemh({stem, ".b.hex"}, b_lines);
      $readmemh({stem, ".res.hex"}, result_lines);

      job_k = job_lines[0];
      job_r = job_lines[1];
      job_c = job_lines[2];
      job_n = job_lines[3];
      job_fills = job_lines[4];
      job_beats = job_lines[5];
      job_results = job_lines[6];
      job_w = job_k / 4;
      if (job_beats > B_LINES_MAX || job_results > RESULTS_MAX || job_results != 8 * job_r * job_n
          || job_c == 0 || job_fills != (job_n + job_c - 1) / job_c)
        abort($sformatf("case %s has a job the bench cannot hold", name));

      case_b_beats.delete();
      fill_first_beat.delete();
      line = 0;
      for (int fill = 0; fill < job_fills; fill++) begin
        int beats = (fill_columns(fill) * job_w + 1) / 2;
        fill_first_beat.push_back(line);
        for (int beat = 0; beat < beats; beat++) begin
          case_b_beats.push_back(make_beat(8 + fill % 2, beat, b_lines[line]));
          line++;
        end
      end
      fill_first_beat.push_back(line);
      if (line != job_beats)
        abort($sformatf("case %s: its fills give %0d beats, its job file %0d", name, line, job_beats));
      file_c = job_c;
      file_first_beat = fill_first_beat;
    endtask

    // Word w of column j of B, from the fills as the case file holds them.
    function automatic logic [127:0] b_word(input int column, input int word);
      int index = (column % file_c) * job_w + word;
      logic [255:0] line = b_lines[file_first_beat[column / file_c] + index / 2];
      return (index % 2 == 1) ? line[255:128] : line[127:0];
    endfunction

    // Rebuilds the B beats for fills of the given number of columns.
    task automatic regroup_fills(input int columns);
      if (columns < 1 || columns * job_w > 256)
        abort($sformatf("%0d columns do not fit a bank with K = %0d", columns, job_k));
      job_c = columns;
      job_fills = (job_n + job_c - 1) / job_c;
      case_b_beats.delete();
      fill_first_beat.delete();
      for (int fill = 0; fill < job_fills; fill++) begin
        int words = fill_columns(fill) * job_w;
        fill_first_beat.push_back(case_b_beats.size());
        for (int beat = 0; beat < (words + 1) / 2; beat++) begin
          int low = 2 * beat;
          int high = 2 * beat + 1;
          logic [127:0] upper = '0;
          if (high < words)
            upper = b_word(fill * job_c + high / job_w, high % job_w);
          case_b_beats.push_back(make_beat(8 + fill % 2, beat,
                                           {upper, b_word(fill * job_c + low / job_w, low % job_w)}));
        end
      end
      fill_first_beat.push_back(case_b_beats.size());
      job_beats = case_b_beats.size();
    endtask

    function automatic int a_beats_per_tile();
      return (job_r * job_w + 1) / 2;
    endfunction

    function automatic beat_t a_beat(input int tile, input int beat);
      return make_beat(tile, beat, {a_lines[tile * 256 + 2 * beat + 1], a_lines[tile * 256 + 2 * beat]});
    endfunction

    task automatic push_a(input bit shuffle);
      beat_t beats[$];
      for (int tile = 0; tile < TILES; tile++)
        for (int beat = 0; beat < a_beats_per_tile(); beat++)
          beats.push_back(a_beat(tile, beat));
      if (shuffle)
        beats.shuffle();
      foreach (beats[i]) load_queue.push_back(beats[i]);
    endtask

    task automatic push_b();
      foreach (case_b_beats[i]) load_queue.push_back(case_b_beats[i]);
    endtask

    task automatic expect_case_results();
      result_cycles.delete();
      for (int i = 0; i < job_results; i++)
        expected_queue.push_back(result_lines[i]);
    endtask

    task automatic program_job();
      csr_write_register(ADDR_K, job_k);
      csr_write_register(ADDR_R, job_r);
      csr_write_register(ADDR_C, job_c);
      csr_write_register(ADDR_N, job_n);
    endtask

    // JOB STEPS
    longint start_request_cycle = 0;

    task automatic start_job();
      start_request_cycle = cycle;
      csr_write_register(ADDR_CONTROL, 32'h1);
    endtask

    // Least cycles a job can keep BUSY high: groups start W cycles apart, or 16 below K = 64.
    function automatic longint least_busy_cycles();
      longint groups = longint'(job_r) * job_n;
      longint spacing = (job_w < 16) ? 16 : job_w;
      return (groups - 1) * spacing + job_w;
    endfunction

    // Waits for the job's results, then checks the registers with the array idle.
    task automatic finish_job(input logic [31:0] errors_expected, input longint limit = 60000);
      longint end_cycle;
      logic [31:0] cycles;
      wait_results(limit);
      end_cycle = cycle;
      wait_clk(40);
      check_register(ADDR_STATUS, 32'h0, {case_name, ": STATUS after the job"});
      clear_errors(errors_expected, {case_name, ": ERROR after the job"});
      csr_read_register(ADDR_CYCLES, cycles);
      if (cycles < least_busy_cycles() || cycles > end_cycle - start_request_cycle)
        fail($sformatf("%s: CYCLES %0d outside %0d .. %0d", case_name, cycles, least_busy_cycles(),
                       end_cycle - start_request_cycle));
      check_register(ADDR_RESULTS, 32'(results_since_reset), {case_name, ": RESULTS"});
      check_register(ADDR_BEATS, 32'(beats_since_reset), {case_name, ": BEATS"});
    endtask

    task automatic run_case(input string name, input bit shuffle_a = 1'b0);
      load_case(name);
      push_a(shuffle_a);
      wait_load_idle();
      program_job();
      expect_case_results();
      start_job();
      push_b();
      finish_job(32'h0);
    endtask

    // Groups of a job run with res_ready high leave their tile 0 results at a fixed latency after their last
    // compute cycle, so the distance between the first and last group's tile 0 results plus W counts the compute
    // cycles from the first to the last, both included.
    function automatic longint compute_span();
      longint groups = longint'(job_r) * job_n;
      if (result_cycles.size() != groups * TILES)
        return 0;
      return result_cycles[(groups - 1) * TILES] - result_cycles[0] + job_w;
    endfunction

    // A job below K = 64 starts a group every 16 cycles, which a ready-high run must show within two cycles.
    task automatic check_group_rate();
      longint groups = longint'(job_r) * job_n;
      longint span = compute_span();
      longint most = (groups - 1) * ((job_w < 16) ? 16 : job_w) + job_w + 2;
      $display("%s: %0d groups in %0d compute cycles, %0.2f complex MACs per cycle", case_name, groups, span,
               real'(longint'(8) * job_k * job_r * job_n) / real'(span));
      if (span == 0 || span > most)
        fail($sformatf("%s: %0d groups took %0d compute cycles, at most %0d expected", case_name, groups, span, most));
    endtask

    // POWER UP
    task automatic power_up();
      csr_req = 1'b0;
      csr_write = 1'b0;
      csr_addr = '0;
      csr_wdata = '0;
      scan_en = 1'b0;
      scan_in = '0;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (10) @(posedge cfg_clk);
      #(2.3);
      cfg_rst_n = 1'b1;
      @(posedge clk);
      #(clk_period_ns * 0.4);
      rst_n = 1'b1;
      check_register(ADDR_ID, ID_VALUE, "ID after power-up");
    endtask

    task automatic check_reset_values(input logic [31:0] errors_expected, input string label);
      check_register(ADDR_ID, ID_VALUE, label);
      check_register(ADDR_CONTROL, 32'h0, label);
      check_register(ADDR_STATUS, 32'h0, label);
      clear_errors(errors_expected, label);
      check_register(ADDR_K, 32'h0, label);
      check_register(ADDR_R, 32'h0, label);
      check_register(ADDR_C, 32'h0, label);
      check_register(ADDR_N, 32'h0, label);
      check_register(ADDR_CYCLES, 32'h0, label);
      check_register(ADDR_RESULTS, 32'(results_since_reset), label);
      check_register(ADDR_BEATS, 32'(beats_since_reset), label);
    endtask

    // TESTS
    `include "ctc_top_tb_tests.svh"

  endclass

  Bench bench;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    bench = new;
    fork
      bench.serve_registers();
    join_none
    // The power-up runs drive the clocks and pins from time 0 themselves.
    if (test_name != "power_up_running" && test_name != "power_up_cfg_idle")
      bench.power_up();
    case (test_name)
      "power_up_running":  bench.test_power_up_running();
      "power_up_cfg_idle": bench.test_power_up_cfg_idle();
      "workload":          bench.test_workload();
      "specials":          bench.test_specials();
      "shapes":            bench.test_shapes();
      "k4":                bench.test_k4();
      "k32":               bench.test_k32();
      "reset_clk":         bench.test_reset_clk();
      "reset_cfg":         bench.test_reset_cfg();
      "backpressure":      bench.test_backpressure();
      "bank_hazards":      bench.test_bank_hazards();
      "order":             bench.test_order();
      "loader_rule":       bench.test_loader_rule();
      default:             abort($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
