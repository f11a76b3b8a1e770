    // CASE LISTS
    string shape_cases[] = '{"shape_k8", "single_fill", "shape_wide", "shape_k12", "shape_k12_c85", "shape_k100",
                             "shape_k252"};
    string extreme_cases[] = '{"special_rows", "special_columns", "presum_rows", "presum_columns", "large_sums",
                               "remainders"};

    // WORKLOAD
    task automatic test_workload();
      longint span;
      longint spacing;
      longint spacing_least;
      longint spacing_most;
      longint groups;
      real figure;

      load_case("workload");
      if (job_k != 256 || job_r != 4 || job_fills < 3)
        abort("the workload case needs K = 256, R = 4 and at least three fills");
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      push_a(1'b0);
      wait_load_idle();
      program_job();
      expect_case_results();
      ready_was_low = 1'b0;
      start_job();
      push_b();
      finish_job(32'h0);
      if (ready_was_low)
        fail("res_ready fell during the workload");

      groups = longint'(job_r) * job_n;
      span = compute_span();
      if (span == 0)
        abort("workload results missing, no figure");
      spacing_least = 1 << 30;
      spacing_most = 0;
      for (longint group = 1; group < groups; group++) begin
        spacing = result_cycles[group * TILES] - result_cycles[(group - 1) * TILES];
        spacing_least = (spacing < spacing_least) ? spacing : spacing_least;
        spacing_most = (spacing > spacing_most) ? spacing : spacing_most;
      end
      figure = real'(longint'(8) * job_k * job_r * job_n) / real'(span);
      $display("workload: %0d groups %0d to %0d cycles apart, %0d compute cycles", groups, spacing_least,
               spacing_most, span);
      $display("FIGURE macs_per_cycle %0.3f", figure);
      if (figure < WORKLOAD_MIN_MACS)
        fail($sformatf("workload sustains %0.3f complex MACs per cycle, below %0.1f", figure, WORKLOAD_MIN_MACS));
    endtask

    // SPECIAL VALUES
    task automatic test_specials();
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      run_case("specials");

      load_gap_percent = 30;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      run_case("specials", 1'b1);

      // special lanes, pre-sum ties, accumulator range
      foreach (extreme_cases[i]) begin
        load_gap_percent = (i % 2 == 0) ? 0 : 30;
        ready_mode = (i % 2 == 0) ? READY_HIGH : READY_RANDOM;
        run_case(extreme_cases[i], i % 2 == 1);
      end

      // running exponent steps of 32 and more
      run_exponent_steps();
    endtask

    // EXPONENT STEPS
    // In tile t the second cycle's product lies 32 + t binades above the first cycle's, so the first term
    // leaves the accumulator as 0, or as -1 when it is negative. Both round to the second product alone,
    // 2^30 x (1 + t/1024), with the imaginary halves cancelling to +0.
    task automatic run_exponent_steps();
      logic [127:0] one_words [2] = '{{4{32'h0000_3C00}}, {4{32'h0000_BC00}}};
      logic [127:0] large_word = {4{32'h0000_7800}};
      case_name = "exponent steps";
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      for (int tile = 0; tile < TILES; tile++) begin
        logic [127:0] first_word = '0;
        logic [127:0] second_word = '0;
        first_word[32 * (tile % 4) +: 16] = 16'((13 - tile) << 10);
        second_word[32 * ((tile + 1) % 4) +: 16] = 16'h7800 + 16'(tile);
        load_queue.push_back(make_beat(tile, 0, {second_word, first_word}));
      end
      wait_load_idle();

      job_k = 8;
      job_r = 1;
      job_c = 2;
      job_n = 2;
      job_w = 2;
      job_fills = 1;
      case_b_beats.delete();
      foreach (one_words[column])
        case_b_beats.push_back(make_beat(8, column, {large_word, one_words[column]}));
      job_beats = case_b_beats.size();
      job_results = TILES * job_n;

      result_cycles.delete();
      for (int column = 0; column < job_n; column++)
        for (int tile = 0; tile < TILES; tile++)
          expected_queue.push_back({32'h0, 32'h4E80_0000 | (32'(tile) << 13)});
      program_job();
      start_job();
      push_b();
      finish_job(32'h0);
    endtask

    // SHAPES
    // Each case runs with its own fills, then again with its columns in fills of another size, C above N
    // included. The results do not depend on C.
    task automatic test_shapes();
      foreach (shape_cases[i]) begin
        bit steady = (i % 2 == 0);
        int most;
        load_gap_percent = steady ? 0 : 25;
        ready_mode = steady ? READY_HIGH : READY_RANDOM;
        ready_percent = 60;
        run_case(shape_cases[i], !steady);
        if (steady && !(job_r == 1 && job_w >= 16))
          check_group_rate();

        most = 256 / job_w;
        regroup_fills((i % 3 == 0 && job_n < most) ? $urandom_range(most, job_n + 1) : $urandom_range(most, 1));
        load_gap_percent = steady ? 25 : 0;
        ready_mode = steady ? READY_RANDOM : READY_HIGH;
        program_job();
        rerun_job();
      end
    endtask

    // SHORT REDUCTIONS
    task automatic rerun_job();
      expect_case_results();
      start_job();
      push_b();
      finish_job(32'h0);
    endtask

    task automatic run_short(input string name);
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      run_case(name);
      check_group_rate();

      load_gap_percent = 40;
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      rerun_job();

      ready_mode = READY_BURST;
      burst_on = 8;
      burst_off = 8;
      rerun_job();
    endtask

    task automatic test_k4();
      run_short("shape_k4");

      // many groups through three fills, the result FIFO wrapping several times
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      run_case("many_groups");
      check_group_rate();
      ready_mode = READY_BURST;
      burst_on = 6;
      burst_off = 10;
      rerun_job();

      // more than 4096 columns
      run_long_job();
    endtask

    // LONG JOB
    // Column j of the job is column j mod N of the case loaded last, whose first row slot is in the A
    // buffers, so its results are that case's results for row slot 0.
    task automatic run_long_job();
      int case_r = job_r;
      int case_n = job_n;
      if (job_k != 4)
        abort("the long job needs a case with K = 4");

      job_r = 1;
      job_c = LONG_FILL_COLUMNS;
      job_n = LONG_COLUMNS;
      job_fills = (job_n + job_c - 1) / job_c;
      case_b_beats.delete();
      fill_first_beat.delete();
      for (int fill = 0; fill < job_fills; fill++) begin
        int words = fill_columns(fill) * job_w;
        fill_first_beat.push_back(case_b_beats.size());
        for (int beat = 0; beat < (words + 1) / 2; beat++) begin
          int low = fill * job_c + 2 * beat;
          logic [127:0] upper = PAD_WORD;
          if (2 * beat + 1 < words)
            upper = b_word((low + 1) % case_n, 0);
          case_b_beats.push_back(make_beat(8 + fill % 2, beat, {upper, b_word(low % case_n, 0)}));
        end
      end
      fill_first_beat.push_back(case_b_beats.size());
      job_beats = case_b_beats.size();
      job_results = TILES * job_n;
      case_name = $sformatf("%s over %0d columns", case_name, job_n);

      result_cycles.delete();
      for (int column = 0; column < job_n; column++)
        for (int tile = 0; tile < TILES; tile++)
          expected_queue.push_back(result_lines[(column % case_n) * case_r * TILES + tile]);
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      program_job();
      start_job();
      push_b();
      finish_job(32'h0, 80000);
      check_group_rate();
    endtask

    task automatic test_k32();
      run_short("shape_k32");
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      logic [31:0] status;
      longint beats_held;
      longint waited;

      load_case("backpressure");
      if (job_results < 400)
        abort("the backpressure case needs more results than the result FIFO holds");
      load_gap_percent = 0;
      push_a(1'b0);
      wait_load_idle();
      program_job();
      expect_case_results();
      ready_mode = READY_LOW;
      start_job();
      push_b();

      // the FIFO fills, group starts stop, then both banks fill and B beats are held
      waited = 0;
      while (ready_low_run < 600) begin
        @(posedge clk);
        waited++;
        if (waited > 40000)
          abort("ld_ready was never held low with res_ready low");
      end
      beats_held = beats_since_reset;
      csr_read_register(ADDR_STATUS, status);
      if (status[1:0] != 2'b11 || status[3:2] < BANK_FULL || status[5:4] < BANK_FULL)
        fail($sformatf("STATUS %h with results stalled, expected BUSY, RESULTS and both banks full or in use", status));
      check_register(ADDR_RESULTS, 32'h0, "RESULTS with res_ready low");
      if (!res_valid)
        fail("no result offered while res_ready is low");
      wait_clk(3000);
      if (beats_since_reset != beats_held || !ld_valid || ld_ready)
        fail("a B beat was taken while both banks were full and results stalled");
      check_register(ADDR_STATUS, status, "STATUS late in the stall");

      // patterns
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      wait_clk(1500);
      ready_mode = READY_BURST;
      burst_on = 1;
      burst_off = 7;
      burst_phase = 0;
      wait_clk(1500);
      ready_mode = READY_LOW;
      wait_clk(800);
      ready_mode = READY_BURST;
      burst_on = 8;
      burst_off = 8;
      wait_clk(1500);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_clk(1000);
      ready_mode = READY_HIGH;
      finish_job(32'h0);
    endtask

    // BANK HAZARDS
    // Interleaves the beats of consecutive fills at random, sending all of fill f before any of fill f + 2.
    task automatic push_b_interleaved();
      int next_beat[$];
      int lowest = 0;
      for (int fill = 0; fill < job_fills; fill++)
        next_beat.push_back(fill_first_beat[fill]);
      while (lowest < job_fills) begin
        int fill = lowest;
        if (lowest + 1 < job_fills && next_beat[lowest + 1] < fill_first_beat[lowest + 2] && $urandom_range(1))
          fill = lowest + 1;
        load_queue.push_back(case_b_beats[next_beat[fill]]);
        next_beat[fill]++;
        while (lowest < job_fills && next_beat[lowest] == fill_first_beat[lowest + 1])
          lowest++;
      end
    endtask

    task automatic test_bank_hazards();
      beat_t beats[$];
      logic [31:0] status;
      logic [10:0] held_address;
      longint hold_start;
      longint waited;
      logic [255:0] junk = {8{32'hFFC0_0001}};

      load_gap_percent = 0;
      ready_mode = READY_HIGH;

      // no job: unmapped buffers and B beats
      for (int buffer = BUFFER_UNMAPPED_FIRST; buffer < 16; buffer++)
        load_queue.push_back(make_beat(buffer, buffer * 7 % 128, junk));
      load_queue.push_back(make_beat(8, 0, junk));
      load_queue.push_back(make_beat(9, 1, junk));
      wait_load_idle();
      check_register(ADDR_STATUS, 32'h0, "STATUS after beats with no job");
      clear_errors(ERROR_UNMAPPED | ERROR_B_OUTSIDE, "beats with no job");
      check_register(ADDR_BEATS, 32'(beats_since_reset), "BEATS after beats with no job");

      // one-beat banks back to back
      run_case("one_beat_banks");
      if (job_w * job_c > 2 || job_fills < 4)
        fail("the one-beat case does not have one-beat banks");

      // partial last fill
      run_case("partial_bank", 1'b1);
      if (job_n % job_c == 0)
        fail("the partial case fills its last bank");

      // bank states, beats out of order and beats outside the fills
      load_case("bank_hold");
      if (job_fills < 3 || fill_first_beat[1] < 3)
        abort("the hold case needs three fills of three beats or more");
      push_a(1'b0);
      wait_load_idle();
      program_job();
      expect_case_results();
      start_job();
      check_register(ADDR_STATUS, status_value(1, 0, BANK_EMPTY, BANK_EMPTY), "STATUS before any B beat");
      load_queue.push_back(make_beat(8, 127, junk));
      load_queue.push_back(case_b_beats[0]);
      wait_load_idle();
      wait_clk(10);
      check_register(ADDR_STATUS, status_value(1, 0, BANK_LOADING, BANK_EMPTY), "STATUS with bank 0 loading");
      clear_errors(ERROR_B_ORDER, "beat 127 before beat 0");
      beats = case_b_beats;
      void'(beats.pop_front());
      beats.insert(0, beats[1]);
      beats.insert(2, beats[1]);
      beats.push_back(make_beat(8 + job_fills % 2, 0, junk));
      beats.push_back(make_beat(9 - job_fills % 2, beats[0].address[6:0], junk));
      foreach (beats[i]) load_queue.push_back(beats[i]);

      // a beat for a bank in use waits while the other bank is full
      waited = 0;
      while (ready_low_run < 48) begin
        @(posedge clk);
        waited++;
        if (waited > 20000)
          abort("no B beat was held for a bank in use");
      end
      held_address = ld_addr;
      hold_start = cycle - ready_low_run;
      csr_read_register(ADDR_STATUS, status);
      if (cycle - hold_start != ready_low_run)
        fail("the held beat moved while STATUS was read, so the hold case is too short");
      else if ((status & ~STATUS_RESULTS) != status_value(1, 0, BANK_IN_USE, BANK_FULL)
               && (status & ~STATUS_RESULTS) != status_value(1, 0, BANK_FULL, BANK_IN_USE))
        fail($sformatf("STATUS %h while a B beat is held, expected one bank in use and the other full", status));
      if (held_address[10:8] != 3'b100)
        fail($sformatf("held beat at address %h is not a B beat", held_address));
      finish_job(ERROR_B_ORDER | ERROR_B_OUTSIDE);

      // one fill with C above N: beats for bank 1 and beats past the fill are outside it
      load_case("partial_bank");
      push_a(1'b0);
      wait_load_idle();
      regroup_fills(job_n + 1);
      program_job();
      expect_case_results();
      ready_mode = READY_HIGH;
      start_job();
      load_queue.push_back(make_beat(9, 0, junk));
      push_b();
      load_queue.push_back(make_beat(8, job_beats, junk));
      finish_job(ERROR_B_OUTSIDE);

      // fills of both banks interleaved
      load_case("backpressure");
      push_a(1'b1);
      wait_load_idle();
      program_job();
      expect_case_results();
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      start_job();
      push_b_interleaved();
      finish_job(32'h0);
    endtask

    // LOADER RULE
    function automatic int fill_beats(input int fill);
      return fill_first_beat[fill + 1] - fill_first_beat[fill];
    endfunction

    // Fill of each B beat. Two fills interleave, the later one only while it has more beats left than the earlier,
    // so the first beat of fill f follows the last beat of fill f - 2 while fill f - 1 still lacks a beat.
    task automatic tightest_fill_order(output int order[$]);
      int left[$];
      int lowest = 0;
      bit later = 1'b0;
      order.delete();
      for (int fill = 0; fill < job_fills; fill++)
        left.push_back(fill_beats(fill));
      while (lowest < job_fills) begin
        int fill;
        later = !later && lowest + 1 < job_fills && left[lowest + 1] > left[lowest];
        fill = later ? lowest + 1 : lowest;
        order.push_back(fill);
        left[fill]--;
        while (lowest < job_fills && left[lowest] == 0)
          lowest++;
      end
    endtask

    // Half of fill 0, all of fill 1 and the first beat of fill 3, at index held, then the rest in order.
    task automatic rule_breaking_order(output int order[$], output int held);
      int half = fill_beats(0) / 2;
      order.delete();
      repeat (half) order.push_back(0);
      repeat (fill_beats(1)) order.push_back(1);
      held = order.size();
      order.push_back(3);
      repeat (fill_beats(0) - half) order.push_back(0);
      repeat (fill_beats(2)) order.push_back(2);
      repeat (fill_beats(3) - 1) order.push_back(3);
      for (int fill = 4; fill < job_fills; fill++)
        repeat (fill_beats(fill)) order.push_back(fill);
    endtask

    // Fills whose first beat directly follows the last beat of fill f - 2 while fill f - 1 is incomplete, or -1 when
    // some fill f starts before every beat of fills 0 to f - 2 has been sent.
    function automatic int tight_starts(input int order[$]);
      int sent[$];
      int count = 0;
      for (int fill = 0; fill < job_fills; fill++)
        sent.push_back(0);
      foreach (order[i]) begin
        int fill = order[i];
        if (sent[fill] == 0 && fill >= 2) begin
          for (int earlier = 0; earlier <= fill - 2; earlier++)
            if (sent[earlier] < fill_beats(earlier))
              return -1;
          if (order[i - 1] == fill - 2 && sent[fill - 1] < fill_beats(fill - 1))
            count++;
        end
        sent[fill]++;
      end
      return count;
    endfunction

    task automatic push_fills(input int order[$]);
      int next_beat[$];
      for (int fill = 0; fill < job_fills; fill++)
        next_beat.push_back(fill_first_beat[fill]);
      foreach (order[i]) begin
        load_queue.push_back(case_b_beats[next_beat[order[i]]]);
        next_beat[order[i]]++;
      end
    endtask

    task automatic test_loader_rule();
      int order[$];
      int held;
      int starts;
      longint start;
      longint job_cycles;
      longint hang_cycles;
      longint longest_stall = 0;
      longint beats_before;
      logic [31:0] errors_expected;

      load_case("backpressure");
      if (job_fills < 4 || fill_beats(0) < 2)
        abort("the loader rule case needs four fills or more of two beats or more");
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      push_a(1'b0);
      wait_load_idle();
      program_job();

      // tightest legal order
      tightest_fill_order(order);
      starts = tight_starts(order);
      if (starts != job_fills - 2)
        fail($sformatf("%0d of %0d fills start right after the last beat of fill f - 2", starts, job_fills - 2));
      expect_case_results();
      start_job();
      push_fills(order);
      start = cycle;
      while (expected_queue.size() > 0 && cycle - start < 60000) begin
        @(posedge clk);
        if (ready_low_run > longest_stall)
          longest_stall = ready_low_run;
      end
      job_cycles = cycle - start_request_cycle;
      finish_job(32'h0);
      $display("loader_rule: tightest order done in %0d cycles, longest port stall %0d cycles", job_cycles,
               longest_stall);

      // The first beat of fill 2 waits for bank 0 to empty, which takes at least the R reductions of fill 0's
      // last column, and the rest of fill 1 waits behind it.
      if (longest_stall < job_r * job_w)
        fail($sformatf("longest port stall %0d cycles, yet fill 2 should wait %0d cycles for bank 0", longest_stall,
                       job_r * job_w));

      // fill 1 ahead of fill 0, then the first beat of fill 3
      rule_breaking_order(order, held);
      if (tight_starts(order) >= 0)
        abort("the rule-breaking order keeps the loader rule");
      hang_cycles = 10 * job_cycles;
      expect_case_results();
      start_job();
      beats_before = beats_taken;
      push_fills(order);

      // The port may still take the beat behind the held one, so the hang is timed from a stall of 16 cycles,
      // well past the port's spacing of two cycles a beat.
      start = cycle;
      while (beats_taken - beats_before <= held || ready_low_run < 16) begin
        @(posedge clk);
        if (cycle - start > 20000)
          abort("the port never stalled after the first beat of fill 3");
      end
      wait_clk(hang_cycles);

      // hung, with the held beat and at most one more in the skid buffer
      if (beats_taken - beats_before > held + 2)
        fail($sformatf("%0d beats taken past the first beat of fill 3", beats_taken - beats_before - held - 1));
      if (ready_low_run < hang_cycles + 16)
        fail($sformatf("ld_ready rose within %0d cycles of the port stalling on fill 3", hang_cycles));
      if (expected_queue.size() != job_results)
        fail($sformatf("%0d results left with fill 0 incomplete", job_results - expected_queue.size()));
      check_register(ADDR_STATUS, status_value(1, 0, BANK_LOADING, BANK_FULL), "STATUS with the port hung");
      check_register(ADDR_ERROR, 32'h0, "ERROR with the port hung");
      $display("loader_rule: port stalled %0d cycles behind the first beat of fill 3", ready_low_run);

      // rst_n frees the port
      reset_clk_domain(40.0 * clk_period_ns + 0.3);
      check_first_beat_after_reset(errors_expected);
      check_reset_values(errors_expected, "after rst_n on a hung port");

      // a job in order after the reset
      run_case("backpressure");
    endtask

    // ORDER OF REQUESTS
    typedef struct {
      int k;
      int r;
      int c;
      int n;
    } shape_t;

    task automatic program_shape(input shape_t shape);
      csr_write_register(ADDR_K, shape.k);
      csr_write_register(ADDR_R, shape.r);
      csr_write_register(ADDR_C, shape.c);
      csr_write_register(ADDR_N, shape.n);
    endtask

    // True when a clk rising edge lies within EDGE_CLEARANCE of the given time.
    function automatic bit near_clk_edge(input realtime moment);
      real phase;
      phase = moment - clk_period_ns / 2.0;
      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
      return phase < EDGE_CLEARANCE || phase > clk_period_ns - EDGE_CLEARANCE;
    endfunction

    // Loads A with the word that the first read takes poisoned, then sends the good word so that it is taken
    // in the last clk cycle before the START request rises.
    task automatic start_right_after_a(input int tile, input real early_ns);
      beat_t poisoned;
      logic [31:0] read_data;
      realtime push_time;
      realtime request_time;
      poisoned = a_beat(tile, 0);
      poisoned.data = ~poisoned.data;
      load_queue.push_back(poisoned);
      for (int t = 0; t < TILES; t++)
        for (int beat = 0; beat < a_beats_per_tile(); beat++)
          if (t != tile || beat != 0)
            load_queue.push_back(a_beat(t, beat));
      wait_load_idle();
      expect_case_results();

      @(posedge cfg_clk);
      push_time = $realtime + 2.0 * CFG_HALF_NS + DRIVE_DELAY - 2.0 * clk_period_ns - early_ns;
      if (near_clk_edge(push_time))
        push_time -= 2.0 * EDGE_CLEARANCE;
      #(push_time - $realtime);
      load_queue.push_back(a_beat(tile, 0));
      @(posedge cfg_clk);
      start_request_cycle = cycle;
      csr_raise(1'b1, ADDR_CONTROL, 32'h1);
      request_time = $realtime;
      csr_complete(read_data);
      if (last_beat_time >= request_time)
        fail("the last A beat was not taken before the START request rose");
      $display("order: last A beat taken %0.3f ns before the START request", request_time - last_beat_time);
      push_b();
      finish_job(32'h0);
    endtask

    // A counter read is performed at one clk edge between its request and its acknowledge, so it lies between the
    // bench's counts at those two moments. CYCLES counts from the edge at which START was performed, and is judged
    // only if a later STATUS read shows the job still running.
    task automatic check_counters(input longint start_raise, input longint start_ack, inout int judged);
      logic [31:0] value;
      logic [31:0] cycles;
      logic [31:0] status;
      longint cycles_raise;
      longint cycles_ack;
      csr_read_register(ADDR_RESULTS, value);
      if (value < csr_raise_results || value > csr_ack_results)
        fail($sformatf("RESULTS reads %0d while it went from %0d to %0d", value, csr_raise_results, csr_ack_results));
      csr_read_register(ADDR_BEATS, value);
      if (value < csr_raise_beats || value > csr_ack_beats)
        fail($sformatf("BEATS reads %0d while it went from %0d to %0d", value, csr_raise_beats, csr_ack_beats));
      csr_read_register(ADDR_CYCLES, cycles);
      cycles_raise = csr_raise_cycle;
      cycles_ack = csr_ack_cycle;
      csr_read_register(ADDR_STATUS, status);
      if (cycles + start_raise > cycles_ack + 1)
        fail($sformatf("CYCLES reads %0d in cycles %0d to %0d of a job started in cycles %0d to %0d", cycles,
                       cycles_raise, cycles_ack, start_raise, start_ack));
      if (status[0]) begin
        judged++;
        if (cycles + start_ack + 1 < cycles_raise)
          fail($sformatf("CYCLES reads %0d in cycles %0d to %0d of a running job started in cycles %0d to %0d",
                         cycles, cycles_raise, cycles_ack, start_raise, start_ack));
      end
    endtask

    task automatic test_order();
      shape_t illegal[$];
      shape_t later;
      logic [31:0] value;
      logic [31:0] cycles_before;
      logic [7:0] unmapped[] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFE, 8'hFF};
      logic [255:0] junk = {8{32'hFFC0_0001}};
      longint start_raise;
      longint start_ack;
      int judged = 0;

      check_reset_values(32'h0, "reset values");

      // read-only registers ignore writes
      csr_write_register(ADDR_ID, 32'hFFFF_FFFF);
      csr_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      csr_write_register(ADDR_CYCLES, 32'h1234_5678);
      csr_write_register(ADDR_RESULTS, 32'h1234_5678);
      csr_write_register(ADDR_BEATS, 32'h1234_5678);
      csr_write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
      check_reset_values(32'h0, "after writes to read-only registers");

      // job register fields
      csr_write_register(ADDR_K, 32'hFFFF_FFFF);
      csr_write_register(ADDR_R, 32'hAAAA_AAAA);
      csr_write_register(ADDR_C, 32'h5555_5555);
      csr_write_register(ADDR_N, 32'hFFFF_FFFF);
      check_register(ADDR_K, 32'h1FF, "K field");
      check_register(ADDR_R, 32'h0AA, "R field");
      check_register(ADDR_C, 32'h155, "C field");
      check_register(ADDR_N, 32'hFFFF, "N field");
      csr_write_register(ADDR_N, 32'h5555_AAAA);
      check_register(ADDR_N, 32'hAAAA, "N pattern");

      // unmapped addresses
      foreach (unmapped[i])
        csr_write_register(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i])
        check_register(unmapped[i], 32'h0, "unmapped address");
      check_register(ADDR_ID, ID_VALUE, "ID after unmapped writes");
      check_register(ADDR_K, 32'h1FF, "K after unmapped writes");
      check_register(ADDR_ERROR, 32'h0, "ERROR after unmapped writes");

      // a job, then A beats, unmapped beats and START during the next run of it
      load_case("small");
      push_a(1'b1);
      wait_load_idle();
      program_job();
      ready_mode = READY_HIGH;
      expect_case_results();
      start_job();
      push_b();
      finish_job(32'h0);

      expect_case_results();
      start_job();
      csr_write_register(ADDR_CONTROL, 32'h1);
      for (int tile = 0; tile < TILES; tile++)
        load_queue.push_back(make_beat(tile, 0, junk));
      load_queue.push_back(make_beat(13, 0, junk));
      push_b();
      finish_job(ERROR_START_BUSY | ERROR_A_BUSY | ERROR_UNMAPPED);

      // the dropped A beats left every A buffer as it was
      rerun_job();

      // START with illegal job registers changes nothing
      csr_read_register(ADDR_CYCLES, cycles_before);
      illegal = '{'{0, 1, 1, 1}, '{2, 1, 1, 1}, '{6, 1, 1, 1}, '{258, 1, 1, 1}, '{260, 1, 1, 1}, '{508, 1, 1, 1},
                  '{8, 0, 1, 1}, '{8, 1, 0, 1}, '{8, 1, 1, 0}, '{256, 5, 1, 1}, '{8, 129, 1, 1}, '{8, 1, 129, 1},
                  '{4, 257, 1, 1}, '{4, 1, 257, 1}, '{256, 1, 5, 1}, '{32, 33, 8, 16}};
      foreach (illegal[i]) begin
        string label = $sformatf("START with K %0d, R %0d, C %0d, N %0d", illegal[i].k, illegal[i].r,
                                 illegal[i].c, illegal[i].n);
        program_shape(illegal[i]);
        csr_write_register(ADDR_CONTROL, 32'h1);
        check_register(ADDR_STATUS, 32'h0, label);
        check_register(ADDR_CYCLES, cycles_before, label);
        check_register(ADDR_N, illegal[i].n, label);
        clear_errors(ERROR_CONFIG, label);
      end

      // sticky bits clear one at a time
      load_queue.push_back(make_beat(12, 3, junk));
      load_queue.push_back(make_beat(8, 0, junk));
      wait_load_idle();
      program_shape('{8, 1, 1, 0});
      csr_write_register(ADDR_CONTROL, 32'h1);
      check_register(ADDR_ERROR, ERROR_UNMAPPED | ERROR_B_OUTSIDE | ERROR_CONFIG, "sticky errors");
      csr_write_register(ADDR_ERROR, ERROR_B_OUTSIDE);
      check_register(ADDR_ERROR, ERROR_UNMAPPED | ERROR_CONFIG, "one bit cleared");
      csr_write_register(ADDR_ERROR, 32'h0);
      check_register(ADDR_ERROR, ERROR_UNMAPPED | ERROR_CONFIG, "writing 0 clears nothing");
      csr_write_register(ADDR_ERROR, 32'hFFFF_FFFF);
      check_register(ADDR_ERROR, 32'h0, "all bits cleared");
      check_register(ADDR_BEATS, 32'(beats_since_reset), "BEATS counts dropped beats");

      // START right after the last A beat
      program_job();
      for (int round = 0; round < 4; round++)
        start_right_after_a((round * 3 + 5) % TILES, clk_period_ns * round / 4.0);

      // job registers are copied at START
      expect_case_results();
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      start_job();
      later = '{(job_k == 8) ? 12 : 8, 3, 2, 5};
      program_shape(later);
      push_b();
      finish_job(32'h0);
      check_register(ADDR_K, later.k, "K written during the job");
      check_register(ADDR_R, later.r, "R written during the job");
      check_register(ADDR_C, later.c, "C written during the job");
      check_register(ADDR_N, later.n, "N written during the job");

      // results of a finished job wait while the next job runs
      program_job();
      if (2 * job_results > 200)
        abort("two runs of the small case must fit the result FIFO");
      expect_case_results();
      ready_mode = READY_LOW;
      start_job();
      push_b();
      wait_not_busy(20000);
      check_register(ADDR_STATUS, STATUS_RESULTS, "STATUS with results waiting");
      for (int i = 0; i < job_results; i++)
        expected_queue.push_back(result_lines[i]);
      start_job();
      check_register(ADDR_STATUS, STATUS_BUSY | STATUS_RESULTS, "STATUS with results waiting and a job running");
      push_b();
      wait_not_busy(20000);
      ready_mode = READY_HIGH;
      finish_job(32'h0);

      // counters read while they change
      load_case("backpressure");
      push_a(1'b0);
      program_job();
      wait_load_idle();
      expect_case_results();
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      start_job();
      start_raise = csr_raise_cycle;
      start_ack = csr_ack_cycle;
      push_b();
      repeat (4)
        check_counters(start_raise, start_ack, judged);
      if (judged == 0)
        fail("no CYCLES read fell inside the job");
      finish_job(32'h0);
    endtask

    task automatic wait_not_busy(input int limit);
      logic [31:0] status;
      longint start = cycle;
      do begin
        csr_read_register(ADDR_STATUS, status);
        if (cycle - start > limit)
          abort("STATUS.BUSY stayed high");
      end while (status[0]);
    endtask

    // RESET EPISODES
    realtime reset_e2_time = 1.0e12;
    realtime reset_r2_time = 1.0e12;
    longint reset_r2_cycle = 0;
    bit reset_request_out = 1'b0;
    longint reset_beats_before = 0;
    logic [10:0] reset_held_address = '0;

    // Waits until no clk edge is near, so that the synchronizer models and the design see rst_n change alike.
    task automatic clear_of_clk_edge();
      if (near_clk_edge($realtime))
        #(2.0 * EDGE_CLEARANCE);
    endtask

    // Drops rst_n now for at least low_ns and returns at the second clk edge after it rises. From the third edge
    // on, only the beat on offer at the port stays queued, so it is held across the reset.
    // csr_req high at the first cfg_clk edge after the third clk edge marks an access that may have been sent
    // towards clk before the cfg side saw the reset, which gives the stretch one more cfg_clk cycle.
    task automatic reset_clk_domain(input real low_ns);
      reset_e2_time = 1.0e12;
      reset_r2_time = 1.0e12;
      reset_request_out = 1'b0;
      clk_reset_watch = 1'b0;
      clk_reset_cfg_edges = 0;
      clk_reset_cfg_time = 1.0e12;
      clear_of_clk_edge();
      rst_n = 1'b0;
      fork
        begin
          @(posedge clk);
          @(posedge clk);
          reset_e2_time = $realtime;
          clk_reset_watch = 1'b1;
          @(posedge clk);
          reset_beats_before = beats_taken;
          while (load_queue.size() > 1)
            void'(load_queue.pop_back());
          if (load_queue.size() == 0)
            load_queue.push_back(make_beat(15, 0, '0));
          reset_held_address = load_queue[0].address;
          expected_queue.delete();
          idle_result_reported = 1'b0;
          @(posedge cfg_clk);
          reset_request_out = csr_req;
        end
      join_none
      #(low_ns);
      clear_of_clk_edge();
      rst_n = 1'b1;
      @(posedge clk);
      @(posedge clk);
      reset_r2_cycle = cycle;
      reset_r2_time = $realtime;
    endtask

    // The beat held across the reset is taken at the first edge after the clk domain leaves reset. The latest
    // release allows every cfg_clk cycle its 6 ps of stretch, and the earliest allows none.
    task automatic check_first_beat_after_reset(output logic [31:0] errors_expected);
      longint start = cycle;
      int entry_cycles;
      realtime left_time;
      realtime earliest;
      realtime latest;
      realtime from_rise;
      while (reset_r2_time > 1.0e11 || beats_taken == reset_beats_before) begin
        @(posedge clk);
        if (cycle - start > 4000)
          abort("the beat held across the reset was never taken");
      end

      // bounds
      left_time = last_beat_time - clk_period_ns;
      entry_cycles = reset_request_out ? STRETCH_ENTRY_CYCLES + 1 : STRETCH_ENTRY_CYCLES;
      earliest = reset_r2_time + STRETCH_LEAST_CYCLES * 2.0 * CFG_HALF_NS;
      if (clk_reset_cfg_time > earliest)
        earliest = clk_reset_cfg_time;
      latest = reset_e2_time + entry_cycles * CFG_PERIOD_MAX_NS;
      from_rise = reset_r2_time + STRETCH_RISE_CYCLES * CFG_PERIOD_MAX_NS;
      if (from_rise > latest)
        latest = from_rise;
      latest += STRETCH_CLK_CYCLES * clk_period_ns;
      $display("%s: held beat taken %0d cycles after the second edge past rst_n rising, %0.3f ns after entry",
               test_name, last_beat_cycle - reset_r2_cycle, last_beat_time - reset_e2_time);
      $display("%s: left reset %0.3f ns after entry, %0.3f to %0.3f ns allowed (%0d cfg_clk cycles from entry)",
               test_name, left_time - reset_e2_time, earliest - reset_e2_time, latest - reset_e2_time, entry_cycles);

      if (left_time < clk_reset_cfg_time)
        fail($sformatf("the clk domain left reset %0.3f ns after entry, before its second cfg_clk edge (%0.3f ns)",
                       left_time - reset_e2_time, clk_reset_cfg_time - reset_e2_time));
      if (left_time < reset_r2_time + STRETCH_LEAST_CYCLES * 2.0 * CFG_HALF_NS - 0.01)
        fail($sformatf("the clk domain left reset %0.3f ns after the second edge past rst_n rising, under %0d cycles",
                       left_time - reset_r2_time, STRETCH_LEAST_CYCLES));
      if (left_time > latest + 0.01)
        fail($sformatf("the clk domain left reset %0.3f ns after entering it, later than the stretch allows (%0.3f ns)",
                       left_time - reset_e2_time, latest - reset_e2_time));

      if (reset_held_address[10:7] >= BUFFER_UNMAPPED_FIRST)
        errors_expected = ERROR_UNMAPPED;
      else if (reset_held_address[10])
        errors_expected = ERROR_B_OUTSIDE;
      else
        errors_expected = 32'h0;
    endtask

    // Starts the reset case's job and returns once results flow.
    task automatic start_traffic();
      load_gap_percent = 0;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      program_job();
      expect_case_results();
      start_job();
      push_b();
      while (expected_queue.size() > job_results * 3 / 4)
        @(posedge clk);
    endtask

    // A request raised in the first cfg_clk cycle after the held beat shows the clk domain out of reset.
    task automatic first_access_after_reset();
      logic [31:0] read_data;
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_ID, 32'h0);
      csr_complete(read_data);
      if (read_data !== ID_VALUE)
        fail($sformatf("first read after rst_n returned %h", read_data));
    endtask

    // RESET OF THE CLK DOMAIN
    task automatic test_reset_clk();
      logic [31:0] read_data;
      logic [31:0] errors_expected;
      int waited;
      realtime ack_time;
      real delays[$] = '{2.7, 8.9, 15.1, 21.3, 27.9, 36.2};

      load_case("reset_traffic");
      push_a(1'b0);
      wait_load_idle();

      // requested: a write is lost and leaves nothing behind
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b1, ADDR_K, 32'h8);
      #(2.0);
      reset_clk_domain(40.0 * clk_period_ns + 0.3);
      check_first_beat_after_reset(errors_expected);
      csr_complete(read_data);
      if (read_data !== 32'h0)
        fail($sformatf("lost write returned csr_rdata %h", read_data));
      check_reset_values(errors_expected | ERROR_CSR_LOST, "after rst_n with a write requested");

      // acknowledged: csr_ack falls with csr_req high, and no new access follows until csr_req falls
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_ID, 32'h0);
      csr_wait_ack(read_data, waited);
      if (read_data !== ID_VALUE)
        fail($sformatf("acknowledged read returned %h", read_data));
      #(0.3);
      reset_clk_domain(12.0 * clk_period_ns + 0.3);
      csr_wait_idle(waited);
      check_first_beat_after_reset(errors_expected);
      repeat (12) begin
        @(posedge cfg_clk);
        if (csr_ack)
          fail("a new access began while csr_req stayed high across rst_n");
      end
      csr_drop();
      check_reset_values(errors_expected, "after rst_n with a read acknowledged");

      // released: csr_ack falls
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_ID, 32'h0);
      csr_wait_ack(read_data, waited);
      csr_drop();
      #(0.3);
      reset_clk_domain(8.0 * clk_period_ns + 0.01);
      csr_wait_idle(waited);
      check_first_beat_after_reset(errors_expected);
      first_access_after_reset();
      check_reset_values(errors_expected, "after rst_n with a read released");

      // idle: a write raised while the cfg side sees the reset waits and is performed on the reset values
      start_traffic();
      fork
        reset_clk_domain(40.0 * clk_period_ns + 0.3);
      join_none
      do
        @(posedge cfg_clk);
      while (!(clk_reset_seen && clk_reset_seen_before));
      @(posedge cfg_clk);
      csr_raise(1'b1, ADDR_K, 32'hC);
      csr_wait_ack(read_data, waited);
      ack_time = $realtime;
      csr_drop();
      @(posedge cfg_clk);
      csr_wait_idle(waited);
      check_first_beat_after_reset(errors_expected);
      if (ack_time < last_beat_time)
        fail("the write raised during rst_n was acknowledged before the clk domain left reset");
      check_register(ADDR_K, 32'hC, "K written while the cfg side saw the reset");
      csr_write_register(ADDR_K, 32'h0);
      check_reset_values(errors_expected, "after rst_n with a write raised during it");

      // shortest pulse between two cfg_clk edges, with a read requested: lost
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_ID, 32'h0);
      #(0.1);
      reset_clk_domain(8.0 * clk_period_ns + 0.01);
      check_first_beat_after_reset(errors_expected);
      csr_complete(read_data);
      if (read_data !== 32'h0)
        fail($sformatf("lost read returned csr_rdata %h", read_data));
      check_reset_values(errors_expected | ERROR_CSR_LOST, "after the shortest rst_n pulse");

      // shortest pulses at several phases behind a read: either completed or lost, never both
      repeat (10)
        delays.push_back(0.001 * $urandom_range(45000));
      foreach (delays[i]) begin
        bit acknowledged;
        realtime fall_time;
        real delay = delays[i];
        @(posedge cfg_clk);
        csr_raise(1'b0, ADDR_ID, 32'h0);
        fall_time = $realtime + delay;
        reset_r2_time = 1.0e12;
        fork
          begin
            #(delay);
            reset_clk_domain(8.0 * clk_period_ns + 0.01);
          end
        join_none
        csr_wait_ack(read_data, waited);
        ack_time = $realtime;
        csr_drop();
        @(posedge cfg_clk);
        csr_wait_idle(waited);
        check_first_beat_after_reset(errors_expected);
        acknowledged = (read_data == ID_VALUE);
        if (ack_time < fall_time && !acknowledged)
          fail($sformatf("read acknowledged before rst_n fell returned %h", read_data));
        if (!acknowledged && read_data !== 32'h0)
          fail($sformatf("read across rst_n returned %h", read_data));
        first_access_after_reset();
        check_reset_values(errors_expected | (acknowledged ? 32'h0 : ERROR_CSR_LOST),
                           $sformatf("after rst_n %0.1f ns behind a read", delay));
      end

      // the array works after the resets
      load_gap_percent = 10;
      ready_mode = READY_RANDOM;
      run_case("reset_traffic", 1'b1);

      reset_busy_array();
    endtask

    // RESET OF A BUSY ARRAY
    // rst_n falls while every tile is inside a reduction, a few cycles later in the group each round, so that
    // finished reductions are still on their way through the tiles. None of them may leave on res_ after the
    // reset, and the next job, which finds the A buffers as they were, must be exact. The last rounds program
    // and start that job as the first register accesses after the reset instead of waiting.
    task automatic reset_busy_array();
      logic [31:0] errors_expected;
      load_case("bank_hold");
      push_a(1'b0);
      wait_load_idle();
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      for (int round = 0; round < 6; round++) begin
        program_job();
        expect_case_results();
        start_job();
        push_b();
        while (expected_queue.size() > job_results - TILES * (2 + round))
          @(posedge clk);
        wait_clk(3 * round);
        reset_clk_domain((8.0 + 4.0 * round) * clk_period_ns + 0.3);
        check_first_beat_after_reset(errors_expected);
        wait_clk(400);
        check_reset_values(errors_expected, $sformatf("after rst_n in a busy array, round %0d", round));
      end

      program_job();
      expect_case_results();
      start_job();
      push_b();
      finish_job(32'h0);

      // next job at once
      for (int round = 0; round < 4; round++) begin
        program_job();
        expect_case_results();
        start_job();
        push_b();
        while (expected_queue.size() > job_results - TILES * (3 + round))
          @(posedge clk);
        wait_clk(4 * round + 1);
        reset_clk_domain(8.0 * clk_period_ns + 0.3);
        check_first_beat_after_reset(errors_expected);
        program_job();
        expect_case_results();
        start_job();
        push_b();
        finish_job(errors_expected);
      end
    endtask

    // RESET OF THE CFG SIDE
    // Drops cfg_rst_n now for the given cfg_clk cycles and returns at the second cfg_clk edge after it rises, the
    // edge at which the cfg side leaves reset.
    task automatic reset_cfg_side(input int cycles);
      cfg_rst_n = 1'b0;
      #(cycles * (2.0 * CFG_HALF_NS + 0.01) + 0.3);
      cfg_rst_n = 1'b1;
      @(posedge cfg_clk);
      @(posedge cfg_clk);
    endtask

    task automatic test_reset_cfg();
      logic [31:0] read_data;
      logic [31:0] errors_seen;
      longint results_before;
      int waited;

      load_case("reset_traffic");
      push_a(1'b0);
      wait_load_idle();

      // requested: the request still high after the reset is a new access
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_ID, 32'h0);
      #(1.3);
      results_before = results_since_reset;
      reset_cfg_side(8);
      if (results_since_reset == results_before)
        fail("no result was taken while the cfg side was in reset");
      csr_complete(read_data);
      if (read_data !== ID_VALUE)
        fail($sformatf("read repeated after cfg_rst_n returned %h", read_data));
      finish_job(32'h0);

      // requested or acknowledged: a write performed once or twice leaves its value
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b1, ADDR_K, 32'h1C);
      #(13.0);
      reset_cfg_side(9);
      csr_complete(read_data);
      finish_job(32'h0);
      check_register(ADDR_K, 32'h1C, "K written across cfg_rst_n");
      program_job();

      // acknowledged: the request still high after the reset is performed again
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_N, 32'h0);
      csr_wait_ack(read_data, waited);
      if (read_data !== job_n)
        fail($sformatf("N reads %h", read_data));
      #(0.7);
      reset_cfg_side(8);
      csr_complete(read_data);
      if (read_data !== job_n)
        fail($sformatf("N read again after cfg_rst_n returned %h", read_data));
      finish_job(32'h0);

      // released, then a request in the first cfg_clk cycle after the reset
      start_traffic();
      @(posedge cfg_clk);
      csr_raise(1'b0, ADDR_C, 32'h0);
      csr_wait_ack(read_data, waited);
      csr_drop();
      #(0.4);
      reset_cfg_side(12);
      csr_raise(1'b0, ADDR_R, 32'h0);
      csr_complete(read_data);
      if (read_data !== job_r)
        fail($sformatf("first read after cfg_rst_n returned %h", read_data));
      finish_job(32'h0);

      // requests at random phases against the reset: a read still high after it returns its register
      repeat (8) begin
        real delay = 0.001 * $urandom_range(40000);
        @(posedge cfg_clk);
        csr_raise(1'b0, ADDR_C, 32'h0);
        #(delay);
        reset_cfg_side(8);
        csr_complete(read_data);
        if (read_data !== job_c)
          fail($sformatf("C read across cfg_rst_n %0.1f ns behind the request returned %h", delay, read_data));
      end

      // START requested across the reset runs exactly one job
      for (int round = 0; round < 2; round++) begin
        expect_case_results();
        @(posedge cfg_clk);
        start_request_cycle = cycle;
        csr_raise(1'b1, ADDR_CONTROL, 32'h1);
        #(1.1 + 14.0 * round);
        reset_cfg_side(8);
        csr_complete(read_data);
        push_b();
        wait_results(60000);
        wait_clk(40);
        check_register(ADDR_STATUS, 32'h0, "STATUS after START across cfg_rst_n");
        csr_read_register(ADDR_ERROR, errors_seen);
        if (errors_seen != 32'h0 && errors_seen != ERROR_START_BUSY)
          fail($sformatf("ERROR %h after START across cfg_rst_n", errors_seen));
        csr_write_register(ADDR_ERROR, errors_seen);
      end

      // the clk domain kept its registers and counters
      check_register(ADDR_K, job_k, "K after cfg_rst_n");
      check_register(ADDR_R, job_r, "R after cfg_rst_n");
      check_register(ADDR_C, job_c, "C after cfg_rst_n");
      check_register(ADDR_N, job_n, "N after cfg_rst_n");
      check_register(ADDR_ERROR, 32'h0, "ERROR after cfg_rst_n");
      check_register(ADDR_RESULTS, 32'(results_since_reset), "RESULTS after cfg_rst_n");
      check_register(ADDR_BEATS, 32'(beats_since_reset), "BEATS after cfg_rst_n");
    endtask

    // POWER-UP
    // Flops without a reset start at arbitrary values, so a single run shows a fault of the stretch only from some
    // starts. The monitor in the bench judges ld_ready, res_valid and csr_ack meanwhile, and no register access is
    // made until ld_ready rises.
    task automatic power_up_pins();
      power_up_watch = 1'b1;
      csr_req = 1'b0;
      csr_write = 1'b0;
      csr_addr = '0;
      csr_wdata = '0;
      scan_en = 1'b0;
      scan_in = '0;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    endtask

    // Waits for ld_ready after the stretch's second edge, then checks the registers and runs a small job.
    task automatic leave_power_up();
      realtime rise_time;
      wait (stretch_edges == 2);
      while (!ld_ready) begin
        @(posedge clk);
        if ($realtime - stretch_done_time > STRETCH_EXIT_LIMIT * 2.0 * CFG_HALF_NS)
          abort($sformatf("ld_ready still low %0d cfg_clk cycles after the cfg_clk domain could see the reset",
                          STRETCH_EXIT_LIMIT));
      end
      rise_time = $realtime;
      $display("%s: ld_ready high at %0.3f ns, %0.3f ns after the second cfg_clk edge of the stretch", test_name,
               rise_time, rise_time - stretch_done_time);

      check_reset_values(32'h0, "after power-up");
      load_gap_percent = 0;
      ready_mode = READY_HIGH;
      run_case("small");
      check_register(ADDR_N, job_n, "N after the first job");
    endtask

    // Both clocks run from time 0. rst_n rises after 8 clk cycles, before cfg_rst_n, so without the stretch the
    // clk domain would leave reset while the cfg_clk domain is still in its own.
    task automatic test_power_up_running();
      power_up_pins();
      #(8.0 * clk_period_ns + 0.4);
      clear_of_clk_edge();
      rst_n = 1'b1;
      #(16.0 * CFG_HALF_NS + 3.0 - $realtime);
      cfg_rst_n = 1'b1;
      leave_power_up();
    endtask

    // cfg_clk stays low until 2,000 clk cycles after rst_n rises.
    task automatic test_power_up_cfg_idle();
      cfg_clk_held = 1'b1;
      power_up_pins();
      wait_clk(40);
      #(clk_period_ns * 0.4);
      rst_n = 1'b1;
      wait_clk(2000);
      if (power_up_cfg_edges != 0)
        abort("cfg_clk ran while it was held");
      cfg_clk_held = 1'b0;
      repeat (10) @(posedge cfg_clk);
      #(2.3);
      cfg_rst_n = 1'b1;
      leave_power_up();
    endtask
