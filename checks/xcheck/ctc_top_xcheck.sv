`timescale 1ns / 1ps

module ctc_top_xcheck;

  localparam real CLK_PERIOD = 1.176;
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_PHASE = 3.7;          // cfg_clk's first edge, away from any clk edge
  localparam int RESET_CYCLES = 21;         // cfg_clk cycles with both pins low, over 200 ns
  localparam int CHECKED_CYCLES = 400;      // clk cycles checked after the first reset
  localparam int RESET_AGAIN_CYCLES = 12;   // clk cycles of the second rst_n pulse
  localparam int CHECKED_AFTER_AGAIN = 150;
  localparam int WAIT_LIMIT = 40;           // cycles of its clock for any handshake step
  localparam real TIME_LIMIT = 20000.0;
  localparam int SHOWN_FAILURES = 3;       // per check, the rest are only counted

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_BEATS = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h43544304;

`include "ctc_top_dut.svh"

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // RESET WINDOWS
  // Edges are counted from each pin's last change. An output must hold its reset value from
  // the second edge after its pin falls until the second edge after it rises, and be known
  // from that second edge on for the rest of the run. The pins change a quarter period away
  // from any edge, so that the counts never race the samples.
  int clk_edges_since_change;
  int cfg_edges_since_change;
  logic clk_armed;
  logic cfg_armed;
  realtime ready_rise;
  int failures;
  string failed_checks [$];
  int failed_samples [$];
  int clk_samples;
  int cfg_samples;
  int reset_samples;

  initial begin
    clk_edges_since_change = 0;
    cfg_edges_since_change = 0;
    clk_armed = 1'b0;
    cfg_armed = 1'b0;
    failures = 0;
    clk_samples = 0;
    cfg_samples = 0;
    reset_samples = 0;
  end

  always @(posedge ld_ready) ready_rise = $realtime;

  always @(rst_n) clk_edges_since_change = 0;
  always @(cfg_rst_n) cfg_edges_since_change = 0;

  always @(posedge clk) begin
    clk_edges_since_change++;
    if (!rst_n && clk_edges_since_change == 2)
      clk_armed = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges_since_change++;
    if (!cfg_rst_n && cfg_edges_since_change == 2)
      cfg_armed = 1'b1;
  end

  function automatic logic clk_in_reset_window();
    return rst_n ? clk_edges_since_change < 2 : clk_edges_since_change >= 2;
  endfunction

  function automatic logic cfg_in_reset_window();
    return cfg_rst_n ? cfg_edges_since_change < 2 : cfg_edges_since_change >= 2;
  endfunction

  task automatic fail(input string check, input string message);
    int index;
    failures++;
    for (index = 0; index < failed_checks.size(); index++)
      if (failed_checks[index] == check)
        break;
    if (index == failed_checks.size()) begin
      failed_checks.push_back(check);
      failed_samples.push_back(0);
    end
    failed_samples[index]++;
    if (failed_samples[index] <= SHOWN_FAILURES)
      $display("FAIL %s: %s at %0.3f ns", check, message, $realtime);
  endtask

  task automatic finish_run();
    $display("xcheck: %0d clk and %0d cfg_clk samples of ld_ready, res_valid, scan_out, csr_ack, %0d of them in reset",
             clk_samples, cfg_samples, reset_samples);
    foreach (failed_checks[index])
      $display("FAIL %s: %0d times in all", failed_checks[index], failed_samples[index]);
    if (failures != 0)
      $fatal(1, "xcheck failed with %0d failures", failures);
    $display("xcheck passed");
    $finish;
  endtask

  // CLK DOMAIN OUTPUTS
  // Sampled at the falling edge, half a cycle after the flops behind them have settled.
  always @(negedge clk) begin
    if (clk_armed) begin
      clk_samples++;
      if ($isunknown(ld_ready))
        fail("ld_ready unknown", $sformatf("ld_ready is %b", ld_ready));
      if ($isunknown(res_valid))
        fail("res_valid unknown", $sformatf("res_valid is %b", res_valid));
      if ($isunknown(scan_out))
        fail("scan_out unknown", $sformatf("scan_out is %h", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown", $sformatf("res_data is %h with res_valid high", res_data));
      if (clk_in_reset_window()) begin
        reset_samples++;
        if (ld_ready !== 1'b0)
          fail("ld_ready in reset", $sformatf("ld_ready is %b", ld_ready));
        if (res_valid !== 1'b0)
          fail("res_valid in reset", $sformatf("res_valid is %b", res_valid));
      end
    end
  end

  // CFG_CLK DOMAIN OUTPUTS
  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_samples++;
      if ($isunknown(csr_ack))
        fail("csr_ack unknown", $sformatf("csr_ack is %b", csr_ack));
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail("csr_rdata unknown", $sformatf("csr_rdata is %h with csr_ack high", csr_rdata));
      if (cfg_in_reset_window()) begin
        reset_samples++;
        if (csr_ack !== 1'b0)
          fail("csr_ack in reset", $sformatf("csr_ack is %b", csr_ack));
      end
    end
  end

  // EXIT TIMES
  // The clk domain leaves reset within seven cfg_clk and four clk cycles of the later of the clk
  // domain entering reset and the cfg_clk domain leaving it, or within six cfg_clk and four clk
  // cycles of the second clk edge after rst_n rises, whichever is later. No register access is
  // in flight at either reset, so the longer bound for a dropped request does not apply.
  task automatic wait_edges(input logic on_cfg, input int count);
    repeat (count) begin
      if (on_cfg)
        @(posedge cfg_clk);
      else
        @(posedge clk);
    end
  endtask

  function automatic realtime later(input realtime first, input realtime second);
    return (first > second) ? first : second;
  endfunction

  task automatic wait_clk_exit(input realtime clk_entry, input realtime cfg_exit, input realtime pin_exit);
    realtime due;
    due = later(later(clk_entry, cfg_exit) + 7 * CFG_PERIOD + 4 * CLK_PERIOD,
                pin_exit + 6 * CFG_PERIOD + 4 * CLK_PERIOD);
    while ($realtime < due)
      @(posedge clk);
    @(negedge clk);
    if (ld_ready !== 1'b1)
      fail("reset exit", $sformatf("ld_ready is %b, documented exit by %0.3f ns", ld_ready, due));
    else
      $display("xcheck: ld_ready rose at %0.3f ns, documented exit by %0.3f ns", ready_rise, due);
  endtask

  // REGISTER PORT
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > WAIT_LIMIT) begin
        fail("csr handshake", $sformatf("no csr_ack for address %h", address));
        finish_run();
      end
    end
    read_data = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > WAIT_LIMIT) begin
        fail("csr handshake", $sformatf("csr_ack stuck high for address %h", address));
        finish_run();
      end
    end
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  endtask

  task automatic csr_read(input logic [7:0] address, input string name);
    logic [31:0] value;
    csr_access(1'b0, address, '0, value);
    $display("xcheck: read %s (0x%h) = 0x%h", name, address, value);
    if (address == ADDR_ID && value !== ID_VALUE)
      fail("csr read", $sformatf("ID reads %h", value));
  endtask

  // LOAD PORT
  task automatic load_beat(input logic [3:0] buffer, input logic [6:0] beat, input logic [255:0] data);
    int waited;
    @(negedge clk);
    ld_addr = {buffer, beat};
    ld_data = data;
    ld_valid = 1'b1;
    waited = 0;
    @(posedge clk);
    while (ld_ready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        fail("load handshake", $sformatf("beat for buffer %0d not taken", buffer));
        finish_run();
      end
      @(posedge clk);
    end
    @(negedge clk);
    ld_valid = 1'b0;
    ld_addr = '0;
    ld_data = '0;
    $display("xcheck: beat %0d of buffer %0d taken", beat, buffer);
  endtask

  // TIMEOUT
  initial begin
    #(TIME_LIMIT);
    fail("timeout", "simulation still running");
    finish_run();
  end

  // SEQUENCE
  realtime clk_entry;
  realtime cfg_exit;
  realtime pin_exit;
  realtime checked_from;

  initial begin
    logic [31:0] ignored;

    // Idle inputs, both resets low
    ld_valid = 1'b0;
    ld_addr = '0;
    ld_data = '0;
    res_ready = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // Release both resets
    wait_edges(1'b1, RESET_CYCLES);
    #(CFG_PERIOD * 0.3);
    cfg_rst_n = 1'b1;
    #(CLK_PERIOD * 1.4);
    rst_n = 1'b1;
    fork
      begin
        wait_edges(1'b1, 2);
        cfg_exit = $realtime;
      end
      begin
        wait_edges(1'b0, 2);
        pin_exit = $realtime;
      end
    join
    $display("xcheck: rst_n and cfg_rst_n released after %0d cfg_clk cycles low",
             RESET_CYCLES);
    wait_clk_exit(0.0, cfg_exit, pin_exit);
    checked_from = $realtime;

    // Light traffic
    csr_read(ADDR_ID, "ID");
    load_beat(4'd0, 7'd0, {8{32'h3c00_4000}});
    load_beat(4'd12, 7'd3, {8{32'h0000_3c00}});
    csr_read(ADDR_BEATS, "BEATS");
    csr_read(ADDR_ERROR, "ERROR");
    csr_access(1'b1, ADDR_ERROR, 32'h7f, ignored);
    csr_read(ADDR_STATUS, "STATUS");
    while ($realtime < checked_from + CHECKED_CYCLES * CLK_PERIOD)
      @(posedge clk);

    // rst_n alone, with the cfg_clk side running
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    wait_edges(1'b0, 2);
    clk_entry = $realtime;
    wait_edges(1'b0, RESET_AGAIN_CYCLES - 2);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    wait_edges(1'b0, 2);
    $display("xcheck: rst_n pulsed low for %0d clk cycles", RESET_AGAIN_CYCLES);
    wait_clk_exit(clk_entry, 0.0, $realtime);
    checked_from = $realtime;
    csr_read(ADDR_ID, "ID");
    load_beat(4'd1, 7'd0, {8{32'h0000_c000}});
    while ($realtime < checked_from + CHECKED_AFTER_AGAIN * CLK_PERIOD)
      @(posedge clk);

    @(negedge cfg_clk);
    finish_run();
  end

endmodule
