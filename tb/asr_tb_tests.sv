// ----------------------------------------------------------------------
// asr_tb_tests.sv : testbench runs and their sequences
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package asr_tb_tests_pkg;

  import asr_tb_pkg::*;
  import asr_sram_fault_pkg::*;

  // Static methods keep each sequence out of line in every simulator
  class asr_tb_tests;

    // ====================================================================
    // Keys, tables and descriptors
    // ====================================================================

    typedef struct packed {
      logic [19:0] pasid;
      logic [35:0] granule;
    } key_t;

    static logic [19:0] pasids [8] = '{20'h1a301, 20'h2c402, 20'h03503, 20'h4e604,
                                       20'h5f705, 20'h06806, 20'h71907, 20'h8aa08};
    static int unsigned table_slots = 0;
    static logic [15:0] upper_count = 16'h0;

    static function logic [39:0] new_table();
      table_slots++;
      return {table_slots[11:0], 28'h0};
    endfunction

    static function key_t new_key(logic [19:0] pasid, logic [1:0] bank, logic [7:0] set);
      key_t        key;
      logic [31:0] spread;
      spread = random32();
      upper_count++;
      key.pasid = pasid;
      key.granule = steer_granule(pasid, {spread[9:0], upper_count}, bank, set);
      return key;
    endfunction

    static function logic [47:0] address_of(key_t key);
      return fetch_address(table_of[key.pasid], key.granule);
    endfunction

    static function logic [1:0] key_bank(key_t key);
      return bank_of(key.pasid, key.granule);
    endfunction

    static function logic [7:0] key_set(key_t key);
      return set_of(key.pasid, key.granule);
    endfunction

    static function logic [127:0] descriptor(key_t key, logic [1:0] home, logic [8:0] lower,
                                             logic [8:0] upper, logic [2:0] perm);
      logic [31:0] target;
      logic [31:0] base;
      target = random32();
      base = random32();
      return way_word(tag_of(key.pasid, key.granule), 8'h0, home, target[11:0], base[30:0],
                      lower, upper, perm);
    endfunction

    static function logic [127:0] plain_descriptor(key_t key);
      return descriptor(key, 2'(random_below(3)), 9'd0, 9'd511, 3'b111);
    endfunction

    static function void describe(key_t key, logic [127:0] word);
      set_memory(address_of(key), word, 1'b0);
    endfunction

    static function void describe_error(key_t key, logic [127:0] word);
      set_memory(address_of(key), word, 1'b1);
    endfunction

    // New descriptor version of one key, published by the caller's command
    static function void redescribe(key_t key);
      describe(key, plain_descriptor(key));
    endfunction

    static function void request(int lane, key_t key);
      logic [31:0] spread;
      spread = random32();
      send(lane, key.pasid, key.granule, spread[20:0], spread[31:25]);
    endfunction

    static function void request_at(int lane, key_t key, logic [8:0] page, logic [6:0] attr);
      logic [31:0] spread;
      spread = random32();
      send(lane, key.pasid, key.granule, {page, spread[11:0]}, attr);
    endfunction

    static function int unsigned fetches_of(key_t key);
      logic [47:0] address;
      address = address_of(key);
      return fetch_count.exists(address) ? fetch_count[address] : 0;
    endfunction

    static function void hold(key_t key, bit value);
      hold_address[address_of(key)] = value;
    endfunction

    // ====================================================================
    // Sequencing
    // ====================================================================

    static task cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static function bit commands_idle();
      return expected_completions.size() == 0 && command_queue.size() == 0 && !seen_cmd_valid;
    endfunction

    static function bit requests_idle();
      return queued_total() == 0 && open_total() == 0 && seen_req_valid == 4'b0;
    endfunction

    static task wait_commands(int limit, string what = "commands");
      int waited;
      waited = 0;
      while (!commands_idle()) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d commands still without completion after %0d cycles", what,
                         expected_completions.size() + command_queue.size(), limit));
          return;
        end
      end
    endtask

    static task wait_requests(int limit, string what = "requests");
      int waited;
      waited = 0;
      while (!requests_idle()) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d requests open and %0d queued after %0d cycles (lanes %0d %0d %0d %0d)",
                         what, open_total(), queued_total(), limit,
                         open_count[0], open_count[1], open_count[2], open_count[3]));
          report_open();
          return;
        end
      end
    endtask

    static task wait_quiet(int limit, string what = "quiet");
      wait_requests(limit, what);
      wait_commands(limit, what);
      cycles(4);
    endtask

    static function void report_open();
      int shown;
      shown = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rtag = 0; rtag < TAGS; rtag++) begin
          if (pending[lane][rtag].open && shown < 8) begin
            note($sformatf("open: lane %0d rtag %h pasid %h va %h accepted at cycle %0d", lane, rtag,
                           pending[lane][rtag].pasid, pending[lane][rtag].va,
                           pending[lane][rtag].accept_cycle));
            shown++;
          end
        end
      end
    endfunction

    static task wait_lanes_ready(int limit);
      int waited;
      waited = 0;
      while (seen_req_ready != 4'hf) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("reqN_ready %b still not all high %0d cycles after reset", seen_req_ready,
                         limit));
          return;
        end
      end
    endtask

    static task wait_fetch(key_t key, int unsigned count, int limit);
      int waited;
      waited = 0;
      while (fetches_of(key) < count) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no fetch %0d of key %h %h after %0d cycles", count, key.pasid, key.granule,
                         limit));
          return;
        end
      end
    endtask

    static task wait_handshake(int unsigned count, int limit);
      int waited;
      waited = 0;
      while (commands_sent < count) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("command %0d not accepted after %0d cycles", count, limit));
          return;
        end
      end
    endtask

    // Power-up: both resets, then the core reset released off the clock edge
    static task start_up();
      #0.1;
      core_rst_n = 1'b0;
      cmd_rst_n = 1'b0;
      cycles(20);
      @(posedge cmd_clk);
      #0.2;
      cmd_rst_n = 1'b1;
      cycles(3);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
      wait_lanes_ready(600);
    endtask

    static function void configure(logic [19:0] pasid, logic [39:0] table_base);
      table_of[pasid] = table_base;
      void'(open_version());
      set_context(pasid[7:0], 1'b1, pasid[19:8], table_base);
      command(OP_CTX_WRITE, pasid, table_base, 36'b0);
    endfunction

    // A PASID keeps its region table across resets
    static task configure_all(int count, bit settle = 1'b1);
      for (int i = 0; i < count; i++) begin
        configure(pasids[i], table_of.exists(pasids[i]) ? table_of[pasids[i]] : new_table());
      end
      if (settle) begin
        wait_commands(2000, "context set-up");
      end
    endtask

    static task warm(key_t keys [$]);
      foreach (keys[i]) begin
        request(i % LANES, keys[i]);
      end
      wait_requests(5000, "warm-up");
    endtask

    static function void invalidate_key(key_t key);
      command(OP_INV_KEY, key.pasid, 40'b0, key.granule);
    endfunction

    static function void invalidate_pasid(logic [19:0] pasid);
      command(OP_INV_PASID, pasid, 40'b0, 36'b0);
    endfunction

    static function void invalidate_all();
      command(OP_INV_ALL, 20'b0, 40'b0, 36'b0);
    endfunction

    // One-shot flip of the same bits in the four ways of a set, one way at a
    // time. A way whose clock is idle takes its flip at its next access, so a
    // lookup of the pacing key is sent to clock the bank.
    static string way_form = "";

    static task offer_flip(logic [1:0] bank, string unit_name, logic [7:0] set,
                           logic [127:0] mask, key_t pacer, int limit, output bit taken);
      @(negedge core_clk);
      flip_scope = $sformatf("u_bank%0d", bank);
      flip_unit = unit_name;
      flip_address = set;
      flip_mask = mask;
      flip_request <= 1'b1;
      @(posedge core_clk);
      taken = 1'b1;
      for (int waited = 0; flip_request && taken; waited++) begin
        @(posedge core_clk);
        if (waited == 4) begin
          request(0, pacer);
        end
        if (waited > limit) begin
          flip_request <= 1'b0;
          taken = 1'b0;
        end
      end
      @(posedge core_clk);
    endtask

    // The way macros are found by the names of the specification first, and
    // by the generate-loop form if the design uses that instead.
    static task find_ways(logic [1:0] bank, key_t pacer);
      bit taken;
      if (way_form != "") begin
        return;
      end
      offer_flip(bank, "u_way0", 8'd0, '0, pacer, 40, taken);
      if (taken) begin
        way_form = "u_way";
        return;
      end
      offer_flip(bank, "g_way[0]", 8'd0, '0, pacer, 40, taken);
      if (taken) begin
        way_form = "g_way";
        note("way macros are at u_bankB.g_way[W].u_way.u_ram, not at u_bankB.u_wayW.u_ram");
        return;
      end
      fail($sformatf("no way macro under u_bank%0d takes a flip", bank));
      way_form = "u_way";
    endtask

    static function string way_unit(int way);
      return way_form == "u_way" ? $sformatf("u_way%0d", way) : $sformatf("g_way[%0d]", way);
    endfunction

    static task flip_set(logic [1:0] bank, logic [7:0] set, logic [127:0] mask, key_t pacer,
                         bit settle = 1'b1);
      bit taken;
      find_ways(bank, pacer);
      for (int way = 0; way < 4; way++) begin
        offer_flip(bank, way_unit(way), set, mask, pacer, 200, taken);
        if (!taken) begin
          fail($sformatf("flip in u_bank%0d way %0d not taken", bank, way));
        end
      end
      if (settle) begin
        wait_requests(500, "flip pacing");
      end
    endtask

    // ====================================================================
    // Workload: 95% hits spread evenly over the banks
    // ====================================================================

    static bit   generating = 1'b0;
    static key_t workload_hot [$];

    // 128 hot keys, 32 in each bank, warmed into the cache
    static task warm_workload();
      key_t key;
      configure_all(8);
      workload_hot.delete();
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 32; i++) begin
          key = new_key(pasids[i % 8], 2'(bank), 8'(i * 2));
          describe(key, plain_descriptor(key));
          workload_hot.push_back(key);
        end
      end
      warm(workload_hot);
    endtask

    // Misses kept out of the hot sets
    static task offer_workload();
      generating = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int source = lane;
          begin
            key_t fresh;
            while (generating) begin
              @(posedge core_clk);
              while (request_queue[source].size() < 2) begin
                if (chance(95)) begin
                  request(source, workload_hot[random_below(workload_hot.size())]);
                end else begin
                  fresh = new_key(pasids[random_below(8)], 2'(random_below(4)),
                                  8'(128 + random_below(128)));
                  describe(fresh, plain_descriptor(fresh));
                  request(source, fresh);
                end
              end
            end
          end
        join_none
      end
    endtask

    static task measure_rate(int settle, int window, output real rate,
                             output longint unsigned start_cycle, output real start_ns);
      int unsigned earlier;
      cycles(settle);
      earlier = resolved_total();
      start_cycle = cycle;
      start_ns = $realtime;
      cycles(window);
      rate = real'(resolved_total() - earlier) / real'(window);
    endtask

    static task test_workload();
      longint unsigned start_cycle;
      real start_ns;
      real rate;

      warm_workload();
      fill_delay_min = 30;
      fill_delay_max = 60;
      reorder_percent = 20;
      offer_workload();
      measure_rate(300, 1500, rate, start_cycle, start_ns);
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", $realtime);
      generating = 1'b0;
      wait_quiet(3000, "workload drain");
      note($sformatf("workload: %0d results in %0d cycles from cycle %0d, %0d fetches",
                     resolved_total(), cycle, start_cycle, fetches_seen));
      $display("FIGURE resolutions_per_cycle %0.3f", rate);
      if (rate < 2.4) begin
        fail($sformatf("sustained rate %0.3f below 2.4 resolutions per cycle", rate));
      end
    endtask

    // ====================================================================
    // Tracker depth
    // ====================================================================

    // Every fill is held while the four lanes offer a new key in every
    // cycle, so the misses park until each tracker entry holds a fetch.
    // The 200 fetch credits cover every depth, so only the tracker and the
    // lanes can stop the fetches.
    static task test_tracker_depth();
      key_t key;
      int unsigned fetched;
      int unsigned seen;
      int unsigned taken [LANES];
      longint unsigned started;
      longint unsigned last_fetch;
      longint unsigned last_ready;
      string ready_text;

      fetch_credits = 200;
      core_reset_pulse(4);
      configure_all(4);

      // New keys with every fill held
      hold_all = 1'b1;
      foreach (taken[lane]) begin
        taken[lane] = accepted[lane];
      end
      fetched = fetches_seen;
      seen = fetches_seen;
      started = cycle;
      last_fetch = 0;
      last_ready = cycle;
      for (int step = 0; step < 300; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          while (request_queue[lane].size() < 2) begin
            key = new_key(pasids[random_below(4)], 2'(random_below(4)), 8'(random_below(256)));
            redescribe(key);
            request(lane, key);
          end
        end
        @(posedge core_clk);
        if (fetches_seen != seen) begin
          seen = fetches_seen;
          last_fetch = cycle;
        end
        if (seen_req_ready != 4'b0) begin
          last_ready = cycle;
        end
      end

      fetched = fetches_seen - fetched;
      foreach (taken[lane]) begin
        taken[lane] = accepted[lane] - taken[lane];
      end
      if (last_ready == cycle) begin
        ready_text = $sformatf("reqN_ready %b at the end", seen_req_ready);
      end else begin
        ready_text = $sformatf("every reqN_ready low from cycle %0d", last_ready + 1);
      end
      note($sformatf("tracker depth: %0d fetches from cycle %0d, the last at cycle %0d, %0d requests accepted, %s",
                     fetched, started, last_fetch, taken[0] + taken[1] + taken[2] + taken[3],
                     ready_text));
      if (fetched != tracker_entries) begin
        fail($sformatf("%0d tracker entries, every fill held and a new key offered on every lane in every cycle for 300 cycles from cycle %0d: %0d fetches sent, the last at cycle %0d, %0d requests accepted (%0d %0d %0d %0d by lane), %s; expected %0d fetches, one for each entry, before the lanes stop",
                       tracker_entries, started, fetched, last_fetch,
                       taken[0] + taken[1] + taken[2] + taken[3], taken[0], taken[1], taken[2],
                       taken[3], ready_text, tracker_entries));
      end

      // Fills released
      hold_all = 1'b0;
      wait_requests(4000, "requests of a full tracker after its fills are released");

      fetch_credits = 16;
      core_reset_pulse(4);
      configure_all(8);
    endtask

    // The workload's traffic against a fabric that returns each fill and
    // its fetch credit 224 cycles after the fetch. At about 0.12 misses a
    // cycle that round trip keeps about a quarter of 112 entries busy, so
    // the sustained rate must hold as in the workload run.
    static task test_deep_workload();
      longint unsigned start_cycle;
      real start_ns;
      real rate;
      int window;

      if (tracker_entries != 112) begin
        fail($sformatf("deep_workload is sized for 112 tracker entries, and this run has %0d (+tracker_entries)",
                       tracker_entries));
        return;
      end

      fetch_credits = 255;
      core_reset_pulse(4);
      warm_workload();

      // Fixed round trip
      fill_delay_min = 224;
      fill_delay_max = 224;
      credit_return_delay = 224;
      reorder_percent = 0;
      window = 40000;
      offer_workload();
      measure_rate(1000, window, rate, start_cycle, start_ns);
      generating = 1'b0;
      wait_quiet(3000, "deep workload drain");
      note($sformatf("deep workload: %0d results in %0d cycles from cycle %0d, %0d fetches",
                     resolved_total(), cycle, start_cycle, fetches_seen));
      $display("FIGURE deep_resolutions_per_cycle %0.3f", rate);
      if (rate < 2.4) begin
        fail($sformatf("sustained rate %0.3f resolutions per cycle over %0d cycles, with 112 tracker entries, 255 fetch credits and each fill and its credit returned 224 cycles after the fetch; expected at least 2.4",
                       rate, window));
      end

      fetch_credits = 16;
      credit_return_delay = 2;
      fill_delay_min = 10;
      fill_delay_max = 20;
      core_reset_pulse(4);
      configure_all(8);
    endtask

    // ====================================================================
    // Peak: each lane streams hits to its own bank
    // ====================================================================

    static task test_peak();
      key_t hot [4][$];
      key_t all [$];
      key_t key;
      int unsigned earlier;
      real rate;
      int window;

      configure_all(8);
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 16; i++) begin
          key = new_key(pasids[(i + bank) % 8], 2'(bank), 8'(i * 3));
          describe(key, plain_descriptor(key));
          hot[bank].push_back(key);
          all.push_back(key);
        end
      end
      warm(all);

      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 700; i++) begin
          request(lane, hot[lane][random_below(16)]);
        end
      end
      window = 400;
      cycles(100);
      earlier = resolved_total();
      cycles(window);
      rate = real'(resolved_total() - earlier) / real'(window);
      wait_quiet(3000, "peak drain");
      $display("FIGURE peak_resolutions_per_cycle %0.2f", rate);
      if (rate < 4.0) begin
        fail($sformatf("peak rate %0.3f below 4.0 resolutions per cycle", rate));
      end
    endtask

    // ====================================================================
    // Latency of hits without bank conflicts
    // ====================================================================

    static task test_latency();
      key_t hot [4][$];
      key_t all [$];
      key_t key;
      int unsigned longest;
      int unsigned shortest;

      configure_all(4);
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 8; i++) begin
          key = new_key(pasids[i % 4], 2'(bank), 8'(i * 5 + 1));
          describe(key, plain_descriptor(key));
          hot[bank].push_back(key);
          all.push_back(key);
        end
      end
      warm(all);

      longest = 0;
      shortest = 1000;

      // Single hits
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 8; i++) begin
          request(lane, hot[(lane + i) % 4][i]);
          wait_requests(100, "single hit");
          cycles(random_below(3));
          longest = last_latency[lane] > longest ? last_latency[lane] : longest;
          shortest = last_latency[lane] < shortest ? last_latency[lane] : shortest;
        end
      end

      // Four lanes, four banks
      for (int i = 0; i < 8; i++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          request(lane, hot[(lane + i) % 4][(i + lane) % 8]);
        end
        wait_requests(100, "parallel hits");
        for (int lane = 0; lane < LANES; lane++) begin
          longest = last_latency[lane] > longest ? last_latency[lane] : longest;
          shortest = last_latency[lane] < shortest ? last_latency[lane] : shortest;
        end
        cycles(2);
      end

      note($sformatf("hit latency from %0d to %0d cycles", shortest, longest));
      $display("FIGURE hit_latency_cycles %0d", longest);
      if (longest > 9) begin
        fail($sformatf("hit latency %0d cycles above 9", longest));
      end
    endtask

    // ====================================================================
    // Misses, merges, late misses, fill errors, unmapped fills
    // ====================================================================

    // Four fills back to back into an idle block, installed, errored and
    // unmapped. With empty queues and ready outputs every credit is back
    // within 20 cycles of its own fill.
    static task fill_turnaround(int round);
      key_t keys [4];
      int unsigned fills_before;
      int unsigned credits_before;
      int waited;
      longint unsigned worst;
      longint unsigned span;

      hold_all = 1'b1;
      for (int i = 0; i < 4; i++) begin
        keys[i] = new_key(pasids[i], 2'(i + round), 8'(200 + 4 * round + i));
        if (round == 1) begin
          describe_error(keys[i], plain_descriptor(keys[i]));
        end else if (round != 2) begin
          redescribe(keys[i]);
        end
        request(i, keys[i]);
      end
      for (waited = 0; fills_in_flight < 4 && waited < 300; waited++) begin
        @(posedge core_clk);
      end
      cycles(30);
      if (fill_credits_held != FILL_BUFFERS) begin
        fail($sformatf("idle block holds back %0d fill credits", FILL_BUFFERS - fill_credits_held));
      end
      fills_before = fill_cycles.size();
      credits_before = credit_cycles.size();
      hold_all = 1'b0;
      wait_requests(300, "back-to-back fills");
      cycles(40);
      worst = 0;
      for (int i = 0; i < 4; i++) begin
        if (credits_before + i >= credit_cycles.size()) begin
          fail($sformatf("fill %0d of four back to back got no credit back", i));
        end else if (credit_cycles[credits_before + i] - fill_cycles[fills_before + i] > worst) begin
          worst = credit_cycles[credits_before + i] - fill_cycles[fills_before + i];
        end
      end
      span = credit_cycles[credit_cycles.size() - 1] - fill_cycles[fills_before];
      if (worst > 20) begin
        fail($sformatf("four fills back to back: a credit came back %0d cycles after its fill, above 20",
                       worst));
      end
      note($sformatf("four fills back to back: credits back within %0d cycles, the last %0d cycles after the first fill",
                     worst, span));
    endtask

    static task test_miss();
      key_t key;
      key_t other;
      key_t twins [$];
      logic [19:0] twin_base = 20'h6c3e0;
      int unsigned statuses [8];
      int delays [4] = '{6, 14, 23, 40};

      configure_all(8);

      // Fill buffer turnaround
      fill_delay_min = 10;
      fill_delay_max = 10;
      for (int round = 0; round < 4; round++) begin
        fill_turnaround(round);
      end

      // Merged misses
      fill_delay_min = 80;
      fill_delay_max = 80;
      key = new_key(pasids[0], 2'd1, 8'd10);
      redescribe(key);
      for (int i = 0; i < 3; i++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          request(lane, key);
        end
      end
      wait_requests(400, "merged misses");
      if (fetches_of(key) != 1) begin
        fail($sformatf("twelve merged misses of one key gave %0d fetches", fetches_of(key)));
      end
      request(2, key);
      wait_requests(100, "hit after fill");
      if (fetches_of(key) != 1 || last_latency[2] > 9) begin
        fail($sformatf("access after the fill fetched again (%0d fetches, %0d cycles)",
                       fetches_of(key), last_latency[2]));
      end

      // Four keys fill every way of one set in each bank and all hit
      fill_delay_min = 10;
      fill_delay_max = 20;
      for (int bank = 0; bank < 4; bank++) begin
        key_t ways [4];
        int unsigned before_fetches;
        for (int way = 0; way < 4; way++) begin
          ways[way] = new_key(pasids[way + bank], 2'(bank), 8'd70);
          redescribe(ways[way]);
          request(way, ways[way]);
          wait_requests(200, "set fill");
        end
        before_fetches = fetches_seen;
        for (int round = 0; round < 2; round++) begin
          for (int way = 0; way < 4; way++) begin
            request((way + round) % LANES, ways[way]);
          end
          wait_requests(200, "full set");
        end
        if (fetches_seen != before_fetches) begin
          fail($sformatf("a set of bank %0d holding four keys fetched %0d of them again", bank,
                         fetches_seen - before_fetches));
        end
      end

      // Keys one bit apart, in flight together, never merge
      fill_delay_min = 60;
      fill_delay_max = 60;
      configure(twin_base, new_table());
      for (int b = 0; b < 8; b++) begin
        configure(twin_base ^ (20'h1 << b), new_table());
      end
      wait_commands(1000);
      for (int b = 0; b < 56; b++) begin
        key_t twin;
        if (b >= 8 && b < 20) begin
          continue;
        end
        key = new_key(twin_base, 2'(random_below(4)), 8'(random_below(256)));
        twin = key;
        if (b < 20) begin
          twin.pasid = key.pasid ^ (20'h1 << b);
        end else begin
          twin.granule = key.granule ^ (36'h1 << (b - 20));
        end
        redescribe(key);
        redescribe(twin);
        request(b % LANES, key);
        request((b + 1) % LANES, twin);
        twins.push_back(key);
        twins.push_back(twin);
      end
      wait_requests(1000, "keys one bit apart");
      foreach (twins[i]) begin
        if (fetches_of(twins[i]) != 1) begin
          fail($sformatf("key %h %h one bit from its twin fetched %0d times", twins[i].pasid,
                         twins[i].granule, fetches_of(twins[i])));
        end
      end

      // Hot key across its own fill
      foreach (delays[d]) begin
        fill_delay_min = delays[d];
        fill_delay_max = delays[d];
        key = new_key(pasids[d + 1], 2'(d), 8'(20 + d));
        redescribe(key);
        for (int i = 0; i < 60; i++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            request(lane, key);
          end
          @(posedge core_clk);
        end
        wait_requests(600, "stream across fill");
        if (fetches_of(key) != 1) begin
          fail($sformatf("key streamed across its fill (delay %0d) fetched %0d times",
                         delays[d], fetches_of(key)));
        end
      end

      // Fill errors
      fill_delay_min = 20;
      fill_delay_max = 30;
      statuses = status_count;
      key = new_key(pasids[2], 2'd2, 8'd40);
      describe_error(key, plain_descriptor(key));
      request(0, key);
      request(1, key);
      wait_requests(300, "fill error");
      request(2, key);
      wait_requests(300, "fill error again");
      if (fetches_of(key) < 2) begin
        fail("a fill with the error bit was installed");
      end
      void'(open_version());
      redescribe(key);
      invalidate_key(key);
      wait_commands(500);
      request(3, key);
      wait_requests(300, "repaired descriptor");

      key = new_key(pasids[3], 2'd3, 8'd41);
      redescribe(key);
      error_once[address_of(key)] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, key);
      end
      wait_requests(300, "single fill error");
      request(0, key);
      wait_requests(300, "after single fill error");
      if (fetches_of(key) != 2) begin
        fail($sformatf("key after one errored fill fetched %0d times, expected 2", fetches_of(key)));
      end
      if (status_count[ST_FILL_ERROR] - statuses[ST_FILL_ERROR] < 7) begin
        fail("fill errors did not reach every waiting request");
      end

      // Unmapped fills
      key = new_key(pasids[4], 2'd0, 8'd42);
      request(1, key);
      request(2, key);
      wait_requests(300, "unmapped");
      request(3, key);
      wait_requests(300, "unmapped again");
      if (fetches_of(key) < 2) begin
        fail("an unmapped fill was installed");
      end
      key = new_key(pasids[4], 2'd1, 8'd43);
      other = new_key(pasids[4], 2'd1, 8'd44);
      describe(key, plain_descriptor(other));
      request(0, key);
      wait_requests(300, "wrong tag");
      if (status_count[ST_UNMAPPED] - statuses[ST_UNMAPPED] < 4) begin
        fail("unmapped fills not resolved as unmapped");
      end

      // Two PASID invalidations, miss, fill, hit
      invalidate_pasid(pasids[5]);
      invalidate_pasid(pasids[5]);
      wait_commands(500);
      key = new_key(pasids[5], 2'd2, 8'd45);
      redescribe(key);
      request(1, key);
      wait_requests(300, "miss after two invalidations");
      cycles(10);
      request(2, key);
      wait_requests(100, "hit after two invalidations");
      if (fetches_of(key) != 1 || last_latency[2] > 9) begin
        fail($sformatf("after two PASID invalidations the filled key did not hit (%0d fetches, %0d cycles)",
                       fetches_of(key), last_latency[2]));
      end

      // Reserved home as a cached fault
      key = new_key(pasids[6], 2'd3, 8'd46);
      describe(key, descriptor(key, 2'd3, 9'd10, 9'd20, 3'b001));
      request_at(0, key, 9'd15, 7'h01);
      wait_requests(300, "reserved home");
      request_at(1, key, 9'd5, 7'h02);
      wait_requests(100, "reserved home hit");
      if (fetches_of(key) != 1) begin
        fail("a descriptor fault was not installed as a cached answer");
      end

      // Bounds and permission edges
      key = new_key(pasids[7], 2'd0, 8'd47);
      describe(key, descriptor(key, 2'd1, 9'd10, 9'd20, 3'b001));
      request_at(0, key, 9'd15, 7'h51);
      wait_requests(300, "bounds fill");
      request_at(0, key, 9'd9, 7'h01);
      request_at(1, key, 9'd10, 7'h01);
      request_at(2, key, 9'd20, 7'h01);
      request_at(3, key, 9'd21, 7'h01);
      request_at(0, key, 9'd15, 7'h02);
      request_at(1, key, 9'd15, 7'h05);
      request_at(2, key, 9'd5, 7'h02);
      request_at(3, key, 9'd15, 7'h00);
      send(1, 20'h99977, 36'h5, 21'h0, 7'h01);
      wait_requests(300, "bounds and permission");
      for (int status = 0; status < 7; status++) begin
        if (status_count[status] == 0) begin
          fail($sformatf("status %0d never seen in the miss run", status));
        end
      end
      note($sformatf("miss run: %0d fetches, %0d fills", fetches_seen, fills_sent));
    endtask

    // ====================================================================
    // Invalidation against hits, ready entries, stale fetches, fill buffers
    // ====================================================================

    static task stalled_hits(int lane, key_t key, logic [3:0] opcode);
      int unsigned seen;
      int unsigned fetched;
      ready_percent[lane] = 0;
      for (int i = 0; i < 12; i++) begin
        request(lane, key);
      end
      cycles(40);
      fetched = fetches_of(key);
      void'(open_version());
      redescribe(key);
      case (opcode)
        OP_INV_KEY:   invalidate_key(key);
        OP_INV_PASID: invalidate_pasid(key.pasid);
        default:      invalidate_all();
      endcase
      seen = completions_seen;
      cycles(150);
      if (completions_seen != seen) begin
        fail($sformatf("invalidation (opcode %0d) completed while old results wait in stalled rsp%0d",
                       opcode, lane));
      end
      ready_percent[lane] = 100;
      wait_quiet(1000, "stalled hits");
      request((lane + 1) % LANES, key);
      wait_requests(300, "after stalled invalidation");
      if (fetches_of(key) == fetched) begin
        fail($sformatf("key still hit its old way after invalidation opcode %0d", opcode));
      end
    endtask

    static task fill_buffer_sweep(int offset, bit by_pasid, logic [19:0] pasid, bit errored = 1'b0);
      key_t key;
      int unsigned sent;
      int lane;
      lane = offset % LANES;
      key = new_key(pasid, 2'(offset % 4), 8'(100 + offset));
      redescribe(key);
      hold(key, 1'b1);
      error_once[address_of(key)] = errored;
      request(lane, key);
      wait_fetch(key, 1, 200);
      cycles(4);
      ready_percent[lane] = 0;
      void'(open_version());
      redescribe(key);
      sent = commands_sent;
      if (by_pasid) begin
        invalidate_pasid(pasid);
      end else begin
        invalidate_key(key);
      end
      wait_handshake(sent + 1, 200);
      cycles(offset);
      hold(key, 1'b0);
      cycles(50 - offset);
      ready_percent[lane] = 100;
      wait_commands(500, "fill buffer sweep");
      wait_requests(300, "fill buffer sweep");
      request((lane + 1) % LANES, key);
      wait_requests(300, "after fill buffer sweep");
      request((lane + 2) % LANES, key);
      wait_requests(300, "after fill buffer sweep");
      if (fetches_of(key) != 2) begin
        fail($sformatf("key whose fill met an invalidation at offset %0d (error %b, by pasid %b) fetched %0d times, expected 2",
                       offset, errored, by_pasid, fetches_of(key)));
      end
    endtask

    // Three fill buffers stay busy with waiters that cannot replay, so the
    // fourth one takes the fill of K around its invalidation and the fill of
    // L can only arrive once a buffer has really been freed.
    static task crowded_buffers(int offset, key_t filler);
      key_t held [3];
      key_t key;
      key_t late;
      ready_percent[3] = 0;
      for (int i = 0; i < 3; i++) begin
        held[i] = new_key(pasids[i + 1], 2'(i), 8'(140 + offset));
        redescribe(held[i]);
        hold(held[i], 1'b1);
        request(3, held[i]);
        wait_fetch(held[i], 1, 200);
      end
      cycles(12);
      for (int i = 0; i < 8; i++) begin
        request(3, filler);
      end
      cycles(30);
      for (int i = 0; i < 3; i++) begin
        hold(held[i], 1'b0);
      end
      cycles(20);

      key = new_key(pasids[4], 2'(offset % 4), 8'(150 + offset));
      late = new_key(pasids[5], 2'(offset % 4), 8'(170 + offset));
      redescribe(key);
      redescribe(late);
      hold(key, 1'b1);
      hold(late, 1'b1);
      for (int lane = 0; lane < 3; lane++) begin
        request(lane, key);
      end
      request(1, late);
      wait_fetch(key, 1, 200);
      wait_fetch(late, 1, 200);

      void'(open_version());
      redescribe(key);
      invalidate_key(key);
      wait_handshake(commands_sent + 1, 200);
      cycles(offset);
      hold(key, 1'b0);
      hold(late, 1'b0);
      for (int i = 0; i < 40; i++) begin
        for (int lane = 0; lane < 3; lane++) begin
          request(lane, late);
          if (i % 8 == 0) begin
            request(lane, key);
          end
        end
        @(posedge core_clk);
      end
      cycles(40);
      ready_percent[3] = 100;
      wait_quiet(1500, "crowded fill buffers");
      if (fetches_of(late) != 1) begin
        fail($sformatf("key filled next to a cancelled buffer fetched %0d times (offset %0d)",
                       fetches_of(late), offset));
      end
    endtask

    // Every fetch id is used once with all fills held, then every fetch goes
    // stale. With refetch set the retries miss again and must refetch under
    // their own id once the stale fill is back. Otherwise the context is
    // cleared, the retries fault, and the ids must be free for new misses.
    static task stale_every_id(bit refetch);
      key_t keys [24];
      logic [19:0] pasid;
      int unsigned order [$];
      int unsigned pick;
      int unsigned first_id;

      pasid = refetch ? 20'hbdd0b : 20'hcee0c;
      configure(pasid, new_table());
      wait_commands(500);
      for (int i = 0; i < 24; i++) begin
        keys[i] = new_key(pasid, 2'(i % 4), 8'(180 + i));
        redescribe(keys[i]);
        hold(keys[i], 1'b1);
        request(i % LANES, keys[i]);
      end
      for (int i = 0; i < 24; i++) begin
        wait_fetch(keys[i], 1, 400);
      end
      check_every_id(keys, "with every fill held");

      void'(open_version());
      if (refetch) begin
        foreach (keys[i]) begin
          redescribe(keys[i]);
        end
        invalidate_pasid(pasid);
      end else begin
        set_context(pasid[7:0], 1'b0, 12'b0, 40'b0);
        command(OP_CTX_CLEAR, pasid, 40'b0, 36'b0);
      end
      wait_commands(800, "invalidation with every fetch id stale");
      cycles(20);
      foreach (keys[i]) begin
        if (fetches_of(keys[i]) != 1) begin
          fail($sformatf("fetch id %0d sent again before its stale fill returned",
                         fetch_ids[address_of(keys[i])][0]));
        end
      end

      for (int i = 0; i < 24; i++) begin
        order.push_back(i);
      end
      while (order.size() > 0) begin
        pick = random_below(order.size());
        hold(keys[order[pick]], 1'b0);
        order.delete(pick);
        cycles(1 + random_below(3));
      end
      wait_requests(1500, "stale fills of every fetch id");
      cycles(20);

      foreach (keys[i]) begin
        first_id = fetch_ids[address_of(keys[i])][0];
        if (!refetch && fetches_of(keys[i]) != 1) begin
          fail($sformatf("key of fetch id %0d fetched %0d times after its context was cleared", first_id,
                         fetches_of(keys[i])));
        end else if (refetch && fetches_of(keys[i]) != 2) begin
          fail($sformatf("key of fetch id %0d fetched %0d times around its stale fill, expected 2",
                         first_id, fetches_of(keys[i])));
        end else if (refetch && fetch_ids[address_of(keys[i])][1] != first_id) begin
          fail($sformatf("retried primary of fetch id %0d refetched under id %0d", first_id,
                         fetch_ids[address_of(keys[i])][1]));
        end
      end

      if (!refetch) begin
        configure(pasid, table_of[pasid]);
        wait_commands(500);
        reuse_every_id(pasid, 8'd210);
      end
    endtask

    // The 24 keys were fetched once each under 24 distinct ids
    static function void check_every_id(key_t keys [24], string when);
      bit used [128];
      int unsigned id;
      foreach (keys[i]) begin
        id = fetch_ids[address_of(keys[i])][fetch_ids[address_of(keys[i])].size() - 1];
        if (id >= tracker_entries || used[id]) begin
          fail($sformatf("%s: fetch id %0d out of range or outstanding twice", when, id));
        end
        used[id] = 1'b1;
      end
    endfunction

    static task reuse_every_id(logic [19:0] pasid, logic [7:0] set_base);
      key_t keys [24];
      hold_all = 1'b1;
      for (int i = 0; i < 24; i++) begin
        keys[i] = new_key(pasid, 2'(i % 4), set_base + 8'(i));
        redescribe(keys[i]);
        request(i % LANES, keys[i]);
      end
      for (int i = 0; i < 24; i++) begin
        wait_fetch(keys[i], 1, 600);
      end
      check_every_id(keys, "every id in use again");
      hold_all = 1'b0;
      wait_requests(800, "every fetch id reused");
    endtask

    // A context clear meets a lane whose output is stalled and whose slots
    // are all held by misses, with its window and ingress full behind them
    // and more requests at the port. The drain waits for those misses, so
    // their fills are released once the command is taken. The replays then
    // fill the held slots, but the window still cannot issue, so the lane's
    // reqN_ready stays low and the command does not complete while the
    // output is stalled. The next lane opens only after the act, once the
    // output runs again.
    static task held_retries(int lane, int count);
      key_t keys [5];
      logic [19:0] pasid;
      int unsigned seen;
      bit others_open;

      pasid = pasids[lane];
      for (int i = 0; i < 5; i++) begin
        keys[i] = new_key(pasid, 2'(i % 4), 8'(230 + i));
        redescribe(keys[i]);
        hold(keys[i], 1'b1);
      end
      for (int j = 0; j < count; j++) begin
        request(lane, keys[j % 5]);
      end
      for (int i = 0; i < 5; i++) begin
        wait_fetch(keys[i], 1, 300);
      end
      settle_accepts(10, 200);
      ready_percent[lane] = 0;
      cycles(4);

      void'(open_version());
      set_context(pasid[7:0], 1'b0, 12'b0, 40'b0);
      command(OP_CTX_CLEAR, pasid, 40'b0, 36'b0);
      seen = completions_seen;
      wait_handshake(commands_sent + 1, 200);
      foreach (keys[i]) begin
        hold(keys[i], 1'b0);
      end
      for (int waited = 0; waited < 200; waited++) begin
        @(posedge core_clk);
        if (seen_req_ready[lane] !== 1'b0 && waited > 12) begin
          fail($sformatf("req%0d_ready high while the lane's retries wait behind its stalled output",
                         lane));
          break;
        end
      end
      if (completions_seen != seen) begin
        fail($sformatf("context clear completed while retries of lane %0d wait behind its stalled output",
                       lane));
      end

      // Every lane is stopped until the act, so the next lane can only be
      // seen open between the act and the completion.
      ready_percent[lane] = 100;
      others_open = 1'b0;
      for (int waited = 0; waited < 600 && completions_seen == seen; waited++) begin
        @(posedge core_clk);
        if (seen_req_ready[(lane + 1) % LANES] === 1'b1) begin
          others_open = 1'b1;
        end
      end
      wait_commands(600, "context clear with held retries");
      if (!others_open) begin
        fail($sformatf("req%0d_ready stayed low although the lane has no retries",
                       (lane + 1) % LANES));
      end
      wait_requests(600, "held retries");
      configure(pasid, table_of[pasid]);
      wait_commands(500);
    endtask

    // A lane whose output is stalled cannot take back all of its retries
    // after a context clear, and its reqN_ready must stay low while any of
    // them wait in the tracker. A lane holds at most half the tracker, so
    // 12 misses are parked, and the output first keeps ahead hit results
    // in slots that the faulting retries would need. The free slots, the
    // window and the ingress then take 12 - ahead of the retries.
    static task pending_retries_round(int lane, int ahead);
      key_t keys [$];
      key_t hit;
      key_t key;
      logic [19:0] pasid;
      int unsigned share;
      int unsigned parked;
      int unsigned seen;
      bit stopped;
      bit leaked;
      bit others_open;

      pasid = pasids[lane];
      share = tracker_entries / 2;
      hit = new_key(pasid, 2'(lane), 8'd228);
      redescribe(hit);
      request(lane, hit);
      wait_requests(300, "hit key before the held retries");

      // Hit results in the stalled output, then the misses
      ready_percent[lane] = 0;
      for (int i = 0; i < ahead; i++) begin
        request(lane, hit);
      end
      settle_accepts(10, 200);
      for (int i = 0; i < share; i++) begin
        key = new_key(pasid, 2'(i % 4), 8'(230 + i));
        redescribe(key);
        hold(key, 1'b1);
        request(lane, key);
        keys.push_back(key);
      end
      parked = 0;
      for (int waited = 0; waited < 600 && parked < share; waited++) begin
        @(posedge core_clk);
        parked = 0;
        foreach (keys[i]) begin
          parked += fetches_of(keys[i]) > 0;
        end
      end
      settle_accepts(10, 200);
      if (parked != share || open_count[lane] != ahead + share) begin
        fail($sformatf("held retries lane %0d set-up: %0d misses parked and %0d requests open, expected %0d and %0d",
                       lane, parked, open_count[lane], share, ahead + share));
        ready_percent[lane] = 100;
        foreach (keys[i]) begin
          hold(keys[i], 1'b0);
        end
        wait_quiet(1000, "held retries set-up");
        return;
      end
      cycles(4);

      void'(open_version());
      set_context(pasid[7:0], 1'b0, 12'b0, 40'b0);
      command(OP_CTX_CLEAR, pasid, 40'b0, 36'b0);
      seen = completions_seen;
      wait_handshake(commands_sent + 1, 200);

      // The next lane stops with the others and must open after the act
      stopped = 1'b0;
      leaked = 1'b0;
      others_open = 1'b0;
      for (int waited = 0; waited < 200; waited++) begin
        @(posedge core_clk);
        if (seen_req_ready[lane] !== 1'b0 && waited > 12 && !leaked) begin
          fail($sformatf("req%0d_ready high %0d cycles after the context clear was taken, %0d of its slots held by hit results and its output stalled; expected low while its retries wait",
                         lane, waited, ahead));
          leaked = 1'b1;
        end
        if (seen_req_ready[(lane + 1) % LANES] === 1'b0) begin
          stopped = 1'b1;
        end else if (stopped && seen_req_ready[(lane + 1) % LANES] === 1'b1) begin
          others_open = 1'b1;
        end
      end
      if (completions_seen != seen) begin
        fail($sformatf("context clear completed while retries of lane %0d wait behind its stalled output",
                       lane));
      end
      if (!others_open) begin
        fail($sformatf("req%0d_ready did not rise after the context clear's act although the lane has no retries",
                       (lane + 1) % LANES));
      end

      // The retries fault once the output runs, with every fill still held
      ready_percent[lane] = 100;
      wait_commands(600, "context clear with held retries");
      foreach (keys[i]) begin
        hold(keys[i], 1'b0);
      end
      wait_requests(600, "held retries");
      configure(pasid, table_of[pasid]);
      wait_commands(500);
    endtask

    static task test_pending_retries();
      configure_all(8);
      fill_delay_min = 15;
      fill_delay_max = 30;
      for (int ahead = 1; ahead <= 6; ahead++) begin
        pending_retries_round(ahead % LANES, ahead);
      end
    endtask

    static task test_invalidate();
      key_t hot [$];
      key_t key;
      key_t hit_key;
      int unsigned earlier;
      int unsigned fetched [$];
      logic [19:0] pasid;
      logic [39:0] old_table;

      configure_all(8);
      for (int i = 0; i < 16; i++) begin
        key = new_key(pasids[i % 8], 2'(i % 4), 8'(i * 4));
        redescribe(key);
        hot.push_back(key);
      end
      warm(hot);
      fill_delay_min = 15;
      fill_delay_max = 30;

      // Hits behind stalled outputs
      stalled_hits(0, hot[0], OP_INV_KEY);
      stalled_hits(1, hot[1], OP_INV_PASID);
      stalled_hits(2, hot[2], OP_INV_ALL);
      warm(hot);

      // Ready entries with a full output
      key = new_key(pasids[3], 2'd3, 8'd60);
      redescribe(key);
      hold(key, 1'b1);
      for (int i = 0; i < 4; i++) begin
        request(3, key);
      end
      wait_fetch(key, 1, 200);
      cycles(20);
      ready_percent[3] = 0;
      for (int i = 0; i < 8; i++) begin
        request(3, hot[3]);
      end
      cycles(30);
      hold(key, 1'b0);
      cycles(30);
      earlier = completions_seen;
      void'(open_version());
      redescribe(key);
      invalidate_key(key);
      cycles(120);
      if (completions_seen != earlier) begin
        fail("invalidation completed while drained results wait in stalled rsp3");
      end

      // A slow output keeps any uncounted old result in the lane past the
      // completion, where the result check sees it.
      ready_percent[3] = 10;
      wait_commands(1500, "ready entries");
      ready_percent[3] = 100;
      wait_quiet(1000, "ready entries");

      // Stale fill first, same fetch id
      key = new_key(pasids[0], 2'd0, 8'd61);
      redescribe(key);
      hold(key, 1'b1);
      request(0, key);
      wait_fetch(key, 1, 200);
      void'(open_version());
      redescribe(key);
      invalidate_key(key);
      wait_commands(600, "stale fetch, invalidation");
      request(1, key);
      request(2, key);
      cycles(40);
      hold(key, 1'b0);
      wait_requests(600, "stale fill first");
      request(3, key);
      wait_requests(200, "after stale fill");
      if (fetches_of(key) != 2) begin
        fail($sformatf("stale fetch then refetch gave %0d fetches, expected 2", fetches_of(key)));
      end

      // Stale fetch, new fill first: the context is cleared and rewritten, so
      // the new miss takes another entry while the stale fetch holds its own.
      for (int order = 0; order < 2; order++) begin
        pasid = order == 0 ? 20'h9bb09 : 20'hacc0a;
        configure(pasid, new_table());
        wait_commands(500);
        key = new_key(pasid, 2'(order + 1), 8'd62);
        redescribe(key);
        hold(key, 1'b1);
        request(0, key);
        wait_fetch(key, 1, 200);
        old_table = table_of[pasid];
        void'(open_version());
        set_context(pasid[7:0], 1'b0, 12'b0, 40'b0);
        command(OP_CTX_CLEAR, pasid, 40'b0, 36'b0);
        wait_commands(600, "stale fetch, context clear");
        wait_requests(300, "retry faults on the cleared context");
        configure(pasid, new_table());
        redescribe(key);
        hold(key, 1'b1);
        wait_commands(600, "stale fetch, context write");
        request(1, key);
        wait_fetch(key, 1, 300);
        if (order == 0) begin
          hold(key, 1'b0);
          wait_requests(300, "new fill before stale fill");
          hold_address[fetch_address(old_table, key.granule)] = 1'b0;
        end else begin
          hold_address[fetch_address(old_table, key.granule)] = 1'b0;
          cycles(40);
          hold(key, 1'b0);
          wait_requests(300, "stale fill before new fill");
        end
        cycles(60);
        request(2, key);
        wait_requests(200, "after stale fill discarded");
        if (fetches_of(key) != 1) begin
          fail($sformatf("new table key fetched %0d times, expected 1 (order %0d)", fetches_of(key),
                         order));
        end
      end

      // Fill time swept across the invalidation
      for (int offset = 0; offset < 20; offset++) begin
        fill_buffer_sweep(offset, 1'b0, pasids[6]);
        fill_buffer_sweep(offset, 1'b1, pasids[7]);
        fill_buffer_sweep(offset, 1'b0, pasids[6], 1'b1);
        fill_buffer_sweep(offset, 1'b1, pasids[7], 1'b1);
      end

      // Stale fill of every fetch id
      stale_every_id(1'b1);
      stale_every_id(1'b0);

      // Retries held back by a stalled output
      for (int count = 14; count <= 21; count++) begin
        held_retries(count % LANES, count);
      end

      // Crowded fill buffers
      for (int offset = 0; offset < 12; offset++) begin
        crowded_buffers(offset, hot[3]);
      end

      // Invalidate-all
      warm(hot);
      foreach (hot[i]) begin
        fetched.push_back(fetches_of(hot[i]));
      end
      void'(open_version());
      for (int i = 0; i < 4; i++) begin
        redescribe(hot[i * 3]);
      end
      invalidate_all();
      wait_commands(600, "invalidate all");
      warm(hot);
      foreach (hot[i]) begin
        if (fetches_of(hot[i]) != fetched[i] + 1) begin
          fail($sformatf("hot key %0d fetched %0d times after invalidate-all, expected %0d", i,
                         fetches_of(hot[i]), fetched[i] + 1));
        end
      end

      // Unknown opcodes
      fetched.delete();
      foreach (hot[i]) begin
        fetched.push_back(fetches_of(hot[i]));
      end
      raw_command(64'h0000_0000_0000_0000);
      raw_command({hot[0].granule, hot[0].pasid, 4'd6} | 64'h0);
      raw_command(64'hffff_ffff_ffff_ffff);
      raw_command({24'b0, hot[1].pasid, 4'd9} | 64'h0);
      wait_commands(600, "unknown opcodes");
      warm(hot);
      foreach (hot[i]) begin
        if (fetches_of(hot[i]) != fetched[i]) begin
          fail($sformatf("unknown opcode changed the cache: hot key %0d fetched again", i));
        end
      end

      // Command burst under traffic
      cpl_ready_percent = 30;
      generating = 1'b1;
      fork
        begin
          while (generating) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (request_queue[lane].size() < 2) begin
                request(lane, hot[random_below(hot.size())]);
              end
            end
            @(posedge core_clk);
          end
        end
      join_none
      for (int round = 0; round < 6; round++) begin
        void'(open_version());
        hit_key = hot[random_below(hot.size())];
        redescribe(hit_key);
        invalidate_key(hit_key);
        invalidate_pasid(pasids[round]);
        raw_command(64'h0000_0000_0000_000c);
        hit_key = hot[random_below(hot.size())];
        void'(open_version());
        redescribe(hit_key);
        invalidate_all();
        configure(pasids[round + 1], table_of[pasids[round + 1]]);
        cycles(30);
      end
      wait_commands(3000, "command burst");
      generating = 1'b0;
      cpl_ready_percent = 100;
      wait_quiet(1000, "command burst");
    endtask

    // ====================================================================
    // SEC-DED errors in the descriptor ways
    // ====================================================================

    static task test_ecc();
      key_t keys [$];
      key_t pacer [4];
      key_t key;
      key_t twin;
      logic [127:0] masks [$];
      logic [127:0] mask;
      logic [127:0] word;
      logic [7:0] epoch;
      int unsigned fetched;

      configure_all(8);
      fill_delay_min = 10;
      fill_delay_max = 20;
      for (int bank = 0; bank < 4; bank++) begin
        pacer[bank] = new_key(pasids[bank], 2'(bank), 8'd250);
        redescribe(pacer[bank]);
        keys.push_back(pacer[bank]);
      end

      // Single and double flips
      masks.push_back(128'h1 << 2);
      masks.push_back(128'h1 << 25);
      masks.push_back(128'h1 << 46);
      masks.push_back(128'h1 << 70);
      masks.push_back(128'h1 << 110);
      masks.push_back(128'h1 << 123);
      masks.push_back((128'h1 << 2) | (128'h1 << 70));
      masks.push_back((128'h1 << 46) | (128'h1 << 47));
      masks.push_back((128'h1 << 60) | (128'h1 << 127));
      masks.push_back((128'h1 << 118) | (128'h1 << 119));
      foreach (masks[m]) begin
        key = new_key(pasids[m % 8], 2'(m % 4), 8'(10 + m));
        redescribe(key);
        keys.push_back(key);
        request(m % LANES, key);
        wait_requests(200, "ecc fill");
        fetched = fetches_of(key);
        flip_set(key_bank(key), key_set(key), masks[m], pacer[key_bank(key)]);
        for (int lane = 0; lane < LANES; lane++) begin
          request(lane, key);
        end
        wait_requests(300, "ecc access");
        if (fetches_of(key) != fetched + 1) begin
          fail($sformatf("word with flip mask %h: %0d fetches after the flip, expected 1",
                         masks[m], fetches_of(key) - fetched));
        end
        request(m % LANES, key);
        wait_requests(200, "ecc refilled");
      end

      // Two tag bits that keep the set turn the way into its twin's
      key = new_key(pasids[1], 2'd2, 8'd30);
      twin = key;
      twin.granule = key.granule ^ (36'h1 << 10) ^ (36'h1 << 20);
      if (key_set(twin) != key_set(key) || key_bank(twin) != key_bank(key)) begin
        fail("twin key does not share the set");
      end
      redescribe(key);
      redescribe(twin);
      request(0, key);
      wait_requests(200, "twin fill");
      flip_set(key_bank(key), key_set(key), (128'h1 << 20) | (128'h1 << 30), pacer[key_bank(key)]);
      request(1, twin);
      wait_requests(200, "twin access");
      if (fetches_of(twin) != 1) begin
        fail("twin key resolved from the flipped way of another key");
      end
      request(2, key);
      wait_requests(200, "twin original");

      // Stale way made current
      key = new_key(pasids[2], 2'd1, 8'd31);
      redescribe(key);
      request(0, key);
      wait_requests(200, "stale epoch fill");
      epoch = 8'(epoch_count[pasids[2][7:0]]);
      void'(open_version());
      redescribe(key);
      invalidate_pasid(pasids[2]);
      wait_commands(500);
      mask = '0;
      mask[53:46] = epoch ^ (epoch + 8'd1);
      flip_set(key_bank(key), key_set(key), mask, pacer[key_bank(key)]);
      fetched = fetches_of(key);
      request(1, key);
      wait_requests(200, "stale epoch access");
      if (fetches_of(key) != fetched + 1) begin
        fail("a way with a flipped epoch hit after its PASID was invalidated");
      end

      // Stuck bit in every way of a set
      key = new_key(pasids[3], 2'd3, 8'd32);
      word = plain_descriptor(key);
      describe(key, word);
      request(0, key);
      wait_requests(200, "stuck fill");
      stuck_scope = $sformatf("u_bank%0d", key_bank(key));
      find_ways(key_bank(key), pacer[key_bank(key)]);
      stuck_unit = way_form;
      stuck_address = key_set(key);
      stuck_mask = 128'h1 << 75;
      stuck_value = word[75] ? 128'h0 : 128'h1 << 75;
      stuck_on = 1'b1;
      fetched = fetches_of(key);
      for (int i = 0; i < 6; i++) begin
        request(i % LANES, key);
        wait_requests(200, "stuck access");
      end
      if (fetches_of(key) < fetched + 6) begin
        fail($sformatf("stuck bit: %0d refetches for 6 accesses", fetches_of(key) - fetched));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, key);
        request(lane, key);
      end
      wait_requests(400, "stuck burst");
      void'(open_version());
      redescribe(key);
      invalidate_key(key);
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, key);
      end
      wait_quiet(600, "invalidation with a stuck bit");
      stuck_on = 1'b0;
      request(1, key);
      request(2, key);
      wait_requests(200, "stuck released");

      // A word encoded by the specification's code reads as clean and hits,
      // so the design's check bits are the specification's
      key = new_key(pasids[4], 2'd0, 8'd33);
      redescribe(key);
      request(0, key);
      wait_requests(200, "forged word fill");
      word = plain_descriptor(key);
      word[53:46] = 8'(epoch_count[pasids[4][7:0]]);
      word = with_ecc(word);
      void'(open_version());
      describe(key, word);
      find_ways(key_bank(key), pacer[key_bank(key)]);
      stuck_scope = $sformatf("u_bank%0d", key_bank(key));
      stuck_unit = way_form;
      stuck_address = key_set(key);
      stuck_mask = '1;
      stuck_value = word;
      stuck_on = 1'b1;
      fetched = fetches_of(key);
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, key);
      end
      wait_requests(200, "forged word");
      stuck_on = 1'b0;
      if (fetches_of(key) != fetched) begin
        fail("a word with the check bits of the specification read as an error");
      end
      invalidate_key(key);
      wait_commands(500);

      // Every key resolves
      warm(keys);
      note($sformatf("ecc run: %0d fetches", fetches_seen));
    endtask

    // ====================================================================
    // Context entries, context reset and epoch wrap
    // ====================================================================

    static task test_context();
      key_t key;
      key_t keys [$];
      key_t shared_key;
      logic [19:0] stranger;
      logic [19:0] first;
      logic [19:0] second;
      logic [39:0] table_base;
      logic [63:0] mask;
      int unsigned advances;
      int unsigned fetched;
      bit flipped;

      configure_all(6);
      fill_delay_min = 10;
      fill_delay_max = 25;
      for (int i = 0; i < 12; i++) begin
        key = new_key(pasids[i % 6], 2'(i % 4), 8'(i * 7));
        redescribe(key);
        keys.push_back(key);
      end
      warm(keys);

      // Context misses
      stranger = {12'h777, pasids[0][7:0]};
      table_of[stranger] = new_table();
      request(0, '{pasid: stranger, granule: 36'h123});
      request(1, '{pasid: 20'h99977, granule: 36'h456});
      wait_requests(200, "context misses");
      if (status_count[ST_CTX_FAULT] < 2) begin
        fail("requests without a context entry did not fault");
      end

      // Clear, rewrite, new table
      void'(open_version());
      set_context(pasids[1][7:0], 1'b0, 12'b0, 40'b0);
      command(OP_CTX_CLEAR, pasids[1], 40'b0, 36'b0);
      for (int i = 0; i < 8; i++) begin
        request(i % LANES, keys[1]);
      end
      wait_quiet(500, "context clear");
      fetched = fetches_of(keys[1]);
      configure(pasids[1], table_of[pasids[1]]);
      wait_commands(500);
      request(0, keys[1]);
      wait_requests(200, "context rewritten");
      if (fetches_of(keys[1]) != fetched + 1) begin
        fail("descriptor of an old epoch hit after its context was rewritten");
      end
      configure(pasids[1], new_table());
      redescribe(keys[1]);
      redescribe(keys[7]);
      wait_commands(500);
      request(1, keys[1]);
      request(2, keys[7]);
      wait_requests(200, "new region table");

      // Index taken by another PASID
      first = pasids[2];
      second = {first[19:8] ^ 12'h5a5, first[7:0]};
      configure(second, new_table());
      shared_key = new_key(second, 2'd1, 8'd90);
      redescribe(shared_key);
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, keys[2]);
      end
      wait_quiet(500, "context overwritten");
      request(0, keys[2]);
      request(1, shared_key);
      wait_requests(200, "context overwritten");

      // Epoch wrap: A caches D, B takes the index and wraps its epoch, and A
      // comes back at the same epoch with a new table.
      first = 20'h00112;
      second = 20'h00212;
      configure(first, new_table());
      wait_commands(500);
      key = new_key(first, 2'd2, 8'd91);
      redescribe(key);
      request(0, key);
      wait_requests(200, "epoch wrap fill");
      advances = epoch_count[first[7:0]];
      configure(second, new_table());
      while (((epoch_count[first[7:0]] + 1) % 256) != (advances % 256)) begin
        invalidate_pasid(second);
        if (command_queue.size() > 6) begin
          wait_commands(2000, "epoch advances");
        end
      end
      wait_commands(2000, "epoch advances");
      fetched = fetches_of(key);
      configure(first, new_table());
      redescribe(key);
      wait_commands(500);
      note($sformatf("epoch at index %h back to %0d after 256 advances", first[7:0],
                     epoch_count[first[7:0]] % 256));
      request(1, key);
      wait_requests(200, "after epoch wrap");
      if (fetches_of(key) != 1) begin
        fail("descriptor from the old region table hit after the epoch wrapped");
      end

      // A context written before a core reset must fault after it, and so must
      // entries that read as valid in the context SRAMs before initialization.
      key = keys[4];
      cycles(5);
      #(core_period * 0.4);
      core_rst_n = 1'b0;
      cycles(3);
      flipped = 1'b1;
      mask = '0;
      mask[0] = 1'b1;
      mask[12:1] = pasids[5][19:8];
      mask[60:21] = table_of[pasids[5]];
      for (int lane = 0; lane < LANES; lane++) begin
        @(negedge core_clk);
        flip_scope = $sformatf("u_lane%0d", lane);
        flip_unit = "u_ctx";
        flip_address = pasids[5][7:0];
        flip_mask = {64'b0, mask};
        flip_request <= 1'b1;
        cycles(4);
        if (flip_request) begin
          flip_request <= 1'b0;
          flipped = 1'b0;
        end
      end
      if (!flipped) begin
        note("a context SRAM took no clock in reset, so not every power-up entry was set");
      end
      cycles(10);
      #(core_period * 0.6);
      core_rst_n = 1'b1;
      wait_lanes_ready(600);
      fetched = fetches_seen;
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, key);
        request(lane, keys[5]);
      end
      wait_requests(200, "context after core reset");
      if (fetches_seen != fetched) begin
        fail("a request fetched through a context entry that was written before the core reset");
      end
    endtask

    // ====================================================================
    // Tracker full, retries, credit exhaustion, output backpressure
    // ====================================================================

    static task fill_tracker(int per_lane, int set_base);
      key_t key;
      for (int i = 0; i < per_lane; i++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          key = new_key(pasids[(i + lane) % 8], 2'(random_below(4)), 8'(set_base + random_below(64)));
          redescribe(key);
          request(lane, key);
        end
      end
    endtask

    static task settle_accepts(int quiet_cycles, int limit);
      int unsigned last;
      int still;
      last = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      still = 0;
      for (int waited = 0; waited < limit && still < quiet_cycles; waited++) begin
        @(posedge core_clk);
        if (accepted[0] + accepted[1] + accepted[2] + accepted[3] == last) begin
          still++;
        end else begin
          still = 0;
          last = accepted[0] + accepted[1] + accepted[2] + accepted[3];
        end
      end
    endtask

    static task release_slowly(int spacing, int limit);
      int waited;
      waited = 0;
      hold_all = 1'b0;
      while (fills_in_flight > 0 && waited < limit) begin
        hold_all = 1'b1;
        cycles(spacing);
        hold_all = 1'b0;
        @(posedge core_clk);
        waited += spacing + 1;
      end
      hold_all = 1'b0;
    endtask

    // The tracker is full and a new request of the lane, left in its ingress
    // by the invalidation, waits in its window for an entry, with the lane's
    // retries to the same bank behind it. Only they can free an entry, so
    // they must be the bank's candidate. A lane has at most eight requests
    // in flight, so the 24 entries are filled from every lane: seven keepers
    // of another PASID on the next lane, seven misses on each of the two
    // lanes after it, and three of this lane, whose window and ingress fill
    // behind them. Each keeper freed in the drain lets one more miss of the
    // lane into the tracker. Every lane stays below eight misses, so no
    // window waits for a slot.
    static task window_rule(int lane, logic [1:0] bank);
      key_t keepers [7];
      key_t keys [$];
      key_t key;
      logic [19:0] pasid;
      int keeper_lane;
      int unsigned base;
      int unsigned others;
      int unsigned fetched;
      int unsigned seen;
      int released;

      pasid = pasids[lane];
      keeper_lane = (lane + 1) % LANES;
      foreach (keepers[i]) begin
        keepers[i] = new_key(pasids[4 + lane], 2'(i), 8'(40 + i));
        redescribe(keepers[i]);
        hold(keepers[i], 1'b1);
        request(keeper_lane, keepers[i]);
        wait_fetch(keepers[i], 1, 300);
      end
      for (int other = 2; other < 4; other++) begin
        for (int i = 0; i < 7; i++) begin
          key = new_key(pasid, 2'(i), 8'(30 + 7 * other + i));
          redescribe(key);
          hold(key, 1'b1);
          request((lane + other) % LANES, key);
          wait_fetch(key, 1, 300);
          keys.push_back(key);
        end
      end
      others = keys.size();
      base = accepted[lane];
      for (int i = 0; i < 9; i++) begin
        key = new_key(pasid, bank, 8'(60 + 7 * i));
        redescribe(key);
        hold(key, 1'b1);
        request(lane, key);
        keys.push_back(key);
      end
      settle_accepts(30, 600);

      seen = completions_seen;
      invalidate_pasid(pasid);
      wait_handshake(commands_sent + 1, 200);
      cycles(12);

      // Free keeper entries until only the request in the ingress is left
      released = 0;
      foreach (keepers[i]) begin
        fetched = 0;
        foreach (keys[k]) begin
          fetched += fetches_of(keys[k]) > 0;
        end
        if (accepted[lane] - base + others <= fetched + 1) begin
          break;
        end
        hold(keepers[i], 1'b0);
        released++;
        for (int waited = 0; waited < 100; waited++) begin
          int unsigned now_fetched;
          @(posedge core_clk);
          now_fetched = 0;
          foreach (keys[k]) begin
            now_fetched += fetches_of(keys[k]) > 0;
          end
          if (now_fetched > fetched) begin
            break;
          end
        end
        cycles(4);
      end
      if (trace) begin
        note($sformatf("window rule lane %0d bank %0d: %0d accepted, %0d keepers freed", lane, bank,
                       accepted[lane] - base, released));
      end

      // Held fetches of 24 ids mean that every entry is held
      fetched = 0;
      foreach (keys[k]) begin
        fetched += fetches_of(keys[k]) > 0;
      end
      if (fills_in_flight != 24 || accepted[lane] - base + others != fetched + 1) begin
        fail($sformatf("window rule lane %0d bank %0d set-up: %0d fetches held and %0d requests of the lane outside the tracker, expected 24 and 1",
                       lane, bank, fills_in_flight, accepted[lane] - base + others - fetched));
      end

      for (int waited = 0; waited < 600 && completions_seen == seen; waited++) begin
        @(posedge core_clk);
      end
      if (completions_seen == seen) begin
        fail($sformatf("PASID invalidation with the tracker full did not complete: lane %0d retries to bank %0d stuck behind a new request",
                       lane, bank));
      end
      foreach (keepers[i]) begin
        hold(keepers[i], 1'b0);
      end
      foreach (keys[i]) begin
        hold(keys[i], 1'b0);
      end
      wait_quiet(2000, "window candidate rule");
    endtask

    // The window rule with more misses of the lane parked than it has
    // slots. The lane may hold half the tracker, 12 entries. Four keepers
    // of another PASID on the next lane and six misses on each of the two
    // lanes after it leave the lane eight entries, so of its 14 misses to
    // one bank eight park, five wait in the window and the ingress, and
    // one stays at the port. The four keepers are freed in the drain, so
    // the lane parks 12 and its new request in the ingress goes into the
    // window ahead of its retries.
    static task window_parked_round(int lane, logic [1:0] bank);
      key_t keepers [4];
      key_t keys [$];
      key_t key;
      logic [19:0] pasid;
      int keeper_lane;
      int unsigned base;
      int unsigned others;
      int unsigned fetched;
      int unsigned seen;
      int released;

      pasid = pasids[lane];
      keeper_lane = (lane + 1) % LANES;
      foreach (keepers[i]) begin
        keepers[i] = new_key(pasids[4 + lane], 2'(i), 8'(40 + i));
        redescribe(keepers[i]);
        hold(keepers[i], 1'b1);
        request(keeper_lane, keepers[i]);
        wait_fetch(keepers[i], 1, 300);
      end
      for (int other = 2; other < 4; other++) begin
        for (int i = 0; i < 6; i++) begin
          key = new_key(pasid, 2'(i), 8'(30 + 6 * other + i));
          redescribe(key);
          hold(key, 1'b1);
          request((lane + other) % LANES, key);
          wait_fetch(key, 1, 300);
          keys.push_back(key);
        end
      end
      others = keys.size();
      base = accepted[lane];
      for (int i = 0; i < 14; i++) begin
        key = new_key(pasid, bank, 8'(60 + 7 * i));
        redescribe(key);
        hold(key, 1'b1);
        request(lane, key);
        keys.push_back(key);
      end
      settle_accepts(30, 600);

      seen = completions_seen;
      invalidate_pasid(pasid);
      wait_handshake(commands_sent + 1, 200);
      cycles(12);

      // Free keeper entries until only the request in the ingress is left
      released = 0;
      foreach (keepers[i]) begin
        fetched = 0;
        foreach (keys[k]) begin
          fetched += fetches_of(keys[k]) > 0;
        end
        if (accepted[lane] - base + others <= fetched + 1) begin
          break;
        end
        hold(keepers[i], 1'b0);
        released++;
        for (int waited = 0; waited < 100; waited++) begin
          int unsigned now_fetched;
          @(posedge core_clk);
          now_fetched = 0;
          foreach (keys[k]) begin
            now_fetched += fetches_of(keys[k]) > 0;
          end
          if (now_fetched > fetched) begin
            break;
          end
        end
        cycles(4);
      end
      if (trace) begin
        note($sformatf("window parked lane %0d bank %0d: %0d accepted, %0d keepers freed", lane, bank,
                       accepted[lane] - base, released));
      end

      // 24 held fetches, 12 of them the lane's, and one request in its ingress
      fetched = 0;
      foreach (keys[k]) begin
        fetched += fetches_of(keys[k]) > 0;
      end
      if (fills_in_flight != 24 || fetched - others != 12 || accepted[lane] - base + others != fetched + 1) begin
        fail($sformatf("window parked lane %0d bank %0d set-up: %0d fetches held, %0d misses of the lane parked and %0d of its requests outside the tracker, expected 24, 12 and 1",
                       lane, bank, fills_in_flight, fetched - others,
                       accepted[lane] - base + others - fetched));
      end else begin
        for (int waited = 0; waited < 600 && completions_seen == seen; waited++) begin
          @(posedge core_clk);
        end
        if (completions_seen == seen) begin
          fail($sformatf("PASID invalidation with 12 misses of lane %0d parked and the tracker full did not complete: retries to bank %0d stuck behind a new request",
                         lane, bank));
        end
      end
      foreach (keepers[i]) begin
        hold(keepers[i], 1'b0);
      end
      foreach (keys[i]) begin
        hold(keys[i], 1'b0);
      end
      wait_quiet(2000, "window rule with parked misses");
    endtask

    static task test_window_parked();
      configure_all(8);
      fill_delay_min = 10;
      fill_delay_max = 20;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          window_parked_round(lane, 2'(bank));
        end
      end
    endtask

    static task test_pressure();
      key_t hot [$];
      key_t broken;
      key_t key;
      int unsigned held;

      configure_all(8);
      fill_delay_min = 5;
      fill_delay_max = 15;
      for (int i = 0; i < 16; i++) begin
        key = new_key(pasids[i % 8], 2'(i % 4), 8'(i * 2));
        redescribe(key);
        hot.push_back(key);
      end
      broken = new_key(pasids[0], 2'd1, 8'd99);
      redescribe(broken);
      hot.push_back(broken);
      warm(hot);

      // Tracker full
      flip_set(key_bank(broken), key_set(broken), (128'h1 << 5) | (128'h1 << 90), hot[1]);
      hold_all = 1'b1;
      fill_tracker(40, 128);
      settle_accepts(60, 2000);
      held = open_total();
      note($sformatf("tracker full: %0d requests open, %0d fetches held", held, fills_in_flight));
      if (queued_total() == 0) begin
        fail("tracker never filled: every request was accepted");
      end

      // Double-bit hit with no spare entry
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, broken.pasid, broken.granule, 21'h1000, 7'h01);
      end
      fill_tracker(2, 128);
      release_slowly(6, 6000);
      wait_requests(3000, "tracker full");

      // Invalidate-all with the tracker full
      hold_all = 1'b1;
      fill_tracker(40, 192);
      settle_accepts(60, 2000);
      invalidate_all();
      cycles(50);
      fill_tracker(4, 192);
      release_slowly(3, 6000);
      wait_quiet(4000, "retries after invalidate-all");

      // Fetch credit exhaustion
      fetch_credits = 2;
      credit_return_delay = 0;
      core_reset_pulse(4);
      configure_all(8);
      fill_delay_min = 20;
      fill_delay_max = 40;
      fill_tracker(16, 0);
      wait_requests(6000, "fetch credit exhaustion");
      fetch_credits = 16;
      credit_return_delay = 2;
      core_reset_pulse(4);
      configure_all(8);

      // Misses to one bank keep its miss queue near full while a fill for
      // that bank arrives, so its install must wait for queue space.
      fill_delay_min = 12;
      fill_delay_max = 24;
      for (int bank = 0; bank < 4; bank++) begin
        key = new_key(pasids[bank], 2'(bank), 8'd120);
        redescribe(key);
        request(0, key);
        for (int i = 0; i < 40; i++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            broken = new_key(pasids[(i + lane) % 8], chance(75) ? 2'(bank) : 2'(random_below(4)),
                             8'(128 + random_below(128)));
            redescribe(broken);
            request(lane, broken);
            if (i % 10 == 9) begin
              request(lane, key);
            end
          end
        end
        wait_requests(4000, "miss queue near full");
        request(1, key);
        wait_requests(200, "miss queue near full");
        if (fetches_of(key) != 1) begin
          fail($sformatf("key filled into a busy bank %0d fetched %0d times", bank, fetches_of(key)));
        end
      end

      // Window candidate rule on every lane and bank
      fill_delay_min = 10;
      fill_delay_max = 20;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          window_rule(lane, 2'(bank));
        end
      end

      // Backpressure on every output
      warm(hot);
      fill_delay_min = 10;
      fill_delay_max = 60;
      reorder_percent = 30;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 30 + 15 * lane;
      end
      for (int i = 0; i < 150; i++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (chance(80)) begin
            request(lane, hot[random_below(hot.size())]);
          end else begin
            key = new_key(pasids[random_below(8)], 2'(random_below(4)), 8'(128 + random_below(128)));
            redescribe(key);
            request(lane, key);
          end
        end
      end
      cycles(200);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 0;
      end
      cycles(100);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 50;
      end
      wait_requests(4000, "backpressure");
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
      end
    endtask

    // ====================================================================
    // Core reset alone
    // ====================================================================

    static task core_reset_pulse(int length);
      @(posedge core_clk);
      #(core_period * 0.37);
      core_rst_n = 1'b0;
      cycles(length);
      #(core_period * 0.21);
      core_rst_n = 1'b1;
      wait_lanes_ready(600);
    endtask

    static task test_core_reset();
      key_t hot [$];
      key_t key;
      longint unsigned released;
      longint unsigned first_ready;
      int unsigned completions_before;

      // Fabric released late, first credit at the earliest cycle
      fabric_release_delay = 9;
      fabric_credit_delay = CREDIT_START;
      configure_all(8);
      for (int i = 0; i < 16; i++) begin
        key = new_key(pasids[i % 8], 2'(i % 4), 8'(i * 3));
        redescribe(key);
        hot.push_back(key);
      end
      warm(hot);

      for (int round = 0; round < 3; round++) begin
        // Traffic
        fill_delay_min = 10;
        fill_delay_max = 50;
        cpl_ready_percent = 60;
        for (int i = 0; i < 60; i++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (chance(70)) begin
              request(lane, hot[random_below(hot.size())]);
            end else begin
              key = new_key(pasids[random_below(8)], 2'(random_below(4)), 8'(128 + random_below(64)));
              redescribe(key);
              request(lane, key);
            end
          end
        end
        for (int i = 0; i < 4; i++) begin
          void'(open_version());
          key = hot[random_below(hot.size())];
          redescribe(key);
          invalidate_key(key);
        end
        ready_percent[round] = 40;
        cycles(60 + 37 * round);

        // Reset in mid-traffic, requests and commands waiting at release
        @(posedge core_clk);
        #(core_period * (0.2 + 0.25 * round));
        core_rst_n = 1'b0;
        cycles(2);
        for (int check = 0; check < 8 + round * 5; check++) begin
          @(negedge core_clk);
          check_core_ports_low("core reset asserted");
        end
        for (int lane = 0; lane < LANES; lane++) begin
          request_queue[lane].delete();
          request(lane, hot[lane]);
        end
        configure_all(8, 1'b0);
        completions_before = completions_seen;
        #(core_period * 0.45);
        core_rst_n = 1'b1;
        released = cycle;
        first_ready = 0;
        while (first_ready == 0 && cycle < released + 1000) begin
          @(posedge core_clk);
          if (seen_req_ready != 4'b0) begin
            first_ready = cycle;
          end
        end
        if (first_ready < released + 256) begin
          fail($sformatf("reqN_ready %b rose %0d cycles after core reset release, within context initialization",
                         seen_req_ready, first_ready - released));
        end
        while (completions_seen == completions_before && cycle < released + 2000) begin
          @(posedge core_clk);
        end
        if (last_completion_cycle < released + 256) begin
          fail($sformatf("command completed %0d cycles after core reset release, within context initialization",
                         last_completion_cycle - released));
        end
        ready_percent[round] = 100;
        cpl_ready_percent = 100;
        wait_quiet(2000, "after core reset");
        warm(hot);
      end

      // One-cycle reset
      core_reset_pulse(1);
      configure_all(8);
      for (int i = 0; i < 30; i++) begin
        key = new_key(pasids[i % 8], 2'(i % 4), 8'(200 + i));
        redescribe(key);
        request(i % LANES, key);
      end
      wait_quiet(2000, "misses after short reset");
    endtask

    // ====================================================================
    // Command reset alone
    // ====================================================================

    // A cmd_rst_n pulse covering one or more cmd_clk edges. The reset
    // synchronizer releases the command side at the second edge after
    // cmd_rst_n rises, so cmd_ready is first seen high after that edge.
    static task short_cmd_reset(int length, real phase, output int rise);
      @(posedge cmd_clk);
      #(cmd_period * phase);
      cmd_rst_n = 1'b0;
      repeat (length) @(posedge cmd_clk);
      #(cmd_period * phase);
      cmd_rst_n = 1'b1;
      rise = 0;
      for (int edge_count = 1; edge_count <= 20 && rise == 0; edge_count++) begin
        @(posedge cmd_clk);
        @(negedge cmd_clk);
        if (seen_cmd_ready === 1'b1) begin
          rise = edge_count;
        end
      end
    endtask

    static task test_cmd_reset();
      key_t hot [$];
      key_t key;
      int unsigned earlier;

      configure_all(8);
      for (int i = 0; i < 16; i++) begin
        key = new_key(pasids[i % 8], 2'(i % 4), 8'(i * 3));
        redescribe(key);
        hot.push_back(key);
      end
      warm(hot);
      fill_delay_min = 10;
      fill_delay_max = 40;

      for (int round = 0; round < 4; round++) begin
        generating = 1'b1;
        fork
          begin
            key_t fresh;
            while (generating) begin
              for (int lane = 0; lane < LANES; lane++) begin
                if (request_queue[lane].size() < 2) begin
                  if (chance(85)) begin
                    request(lane, hot[random_below(hot.size())]);
                  end else begin
                    fresh = new_key(pasids[random_below(8)], 2'(random_below(4)),
                                    8'(128 + random_below(128)));
                    redescribe(fresh);
                    request(lane, fresh);
                  end
                end
              end
              @(posedge core_clk);
            end
          end
        join_none

        // Commands in flight
        cpl_ready_percent = round == 2 ? 0 : 40;
        ready_percent[round] = round == 3 ? 0 : 100;
        for (int i = 0; i < 8; i++) begin
          key = hot[random_below(hot.size())];
          if (i % 4 == 2) begin
            raw_command(64'h0000_0000_0000_0007);
            continue;
          end
          void'(open_version());
          redescribe(key);
          case (i % 4)
            0:       invalidate_key(key);
            1:       invalidate_pasid(key.pasid);
            default: invalidate_all();
          endcase
        end
        cycles(25 + 11 * round);

        // The command under way finishes in the core, then requests flow on
        @(posedge cmd_clk);
        #(cmd_period * (0.3 + 0.15 * round));
        cmd_rst_n = 1'b0;
        for (int check = 0; check < 60; check++) begin
          @(negedge cmd_clk);
          if (seen_cmd_ready !== 1'b0 || seen_cpl_valid !== 1'b0) begin
            fail($sformatf("cmd reset asserted: cmd_ready %b cpl_valid %b", seen_cmd_ready,
                           seen_cpl_valid));
          end
          if (check == 30) begin
            earlier = resolved_total();
            void'(open_version());
            key = hot[random_below(hot.size())];
            redescribe(key);
            invalidate_key(key);
          end
        end
        if (resolved_total() == earlier) begin
          fail("requests stopped resolving while only the command side was in reset");
        end
        #(cmd_period * 0.4);
        cmd_rst_n = 1'b1;
        cycles(20);
        cpl_ready_percent = 100;
        ready_percent[round] = 100;
        wait_commands(3000, "commands after cmd reset");
        generating = 1'b0;
        wait_quiet(2000, "after cmd reset");
      end
      warm(hot);

      // Short command resets
      for (int length = 1; length <= 2; length++) begin
        for (int step = 0; step < 8; step++) begin
          int rise;
          short_cmd_reset(length, 0.1 + 0.1 * step, rise);
          if (rise != 2) begin
            fail($sformatf("cmd_rst_n pulse of %0d cmd_clk cycles: cmd_ready rose after edge %0d of the release, expected 2",
                           length, rise));
          end
          configure(pasids[step], table_of[pasids[step]]);
          wait_commands(300, "after short cmd reset");
          cycles(random_below(7));
        end
      end
    endtask

    // ====================================================================
    // Random mixed traffic
    // ====================================================================

    static function key_t pacer_for(logic [1:0] bank, key_t pool [$]);
      foreach (pool[i]) begin
        if (key_bank(pool[i]) == bank) begin
          return pool[i];
        end
      end
      return pool[0];
    endfunction

    static task test_random();
      key_t pool [$];
      key_t key;
      logic [19:0] pasid;
      logic [127:0] mask;
      int choice;
      int length;

      configure_all(8);
      pasid = {pasids[0][19:8] ^ 12'h3c3, pasids[0][7:0]};
      for (int i = 0; i < 96; i++) begin
        key = new_key(pasids[i % 8], 2'(random_below(4)), 8'(random_below(256)));
        case (random_below(20))
          0:       describe(key, descriptor(key, 2'd3, 9'd0, 9'd511, 3'b111));
          1:       describe(key, descriptor(key, 2'd2, 9'(random_below(200)), 9'(300 + random_below(200)),
                                            3'(random_below(8))));
          2:       ;
          3:       describe_error(key, plain_descriptor(key));
          default: redescribe(key);
        endcase
        pool.push_back(key);
      end
      fill_delay_min = 4;
      fill_delay_max = 90;
      reorder_percent = 40;
      error_percent = 2;
      cpl_ready_percent = 70;

      generating = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int source = lane;
          begin
            int rate;
            rate = 30 + random_below(70);
            while (generating) begin
              @(posedge core_clk);
              if (request_queue[source].size() < 3 && chance(rate)) begin
                request(source, pool[random_below(pool.size())]);
              end
              if (chance(1)) begin
                rate = 10 + random_below(90);
                ready_percent[source] = chance(20) ? 5 : 40 + random_below(61);
              end
            end
          end
        join_none
      end

      for (int step = 0; step < 60; step++) begin
        cycles(40 + random_below(60));
        key = pool[random_below(pool.size())];
        choice = random_below(10);
        case (choice)
          0, 1, 2: begin
            void'(open_version());
            redescribe(key);
            invalidate_key(key);
          end
          3, 4: begin
            void'(open_version());
            redescribe(key);
            foreach (pool[i]) begin
              if (pool[i].pasid == key.pasid && chance(30)) begin
                redescribe(pool[i]);
              end
            end
            invalidate_pasid(key.pasid);
          end
          5: begin
            void'(open_version());
            redescribe(key);
            invalidate_all();
          end
          6: begin
            configure(key.pasid, table_of[key.pasid]);
          end
          7: begin
            configure(pasid, new_table());
            cycles(30);
            configure(pasids[0], table_of[pasids[0]]);
          end
          8: raw_command({60'(random32()), 4'd14});
          default: begin
            if (!stuck_on) begin
              mask = '0;
              mask[random_below(128)] = 1'b1;
              if (chance(50)) begin
                mask[random_below(128)] = 1'b1;
              end
              flip_set(key_bank(key), key_set(key), mask, pacer_for(key_bank(key), pool), 1'b0);
            end
          end
        endcase
      end
      generating = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
      end
      cpl_ready_percent = 100;
      wait_quiet(6000, "random drain");
      note($sformatf("random run: %0d results, %0d fetches, %0d commands, statuses %0d %0d %0d %0d %0d %0d %0d",
                     resolved_total(), fetches_seen, completions_seen, status_count[0],
                     status_count[1], status_count[2], status_count[3], status_count[4],
                     status_count[5], status_count[6]));
    endtask

    // ====================================================================
    // Directed runs: controls, hot keys
    // ====================================================================

    static function void quiet_controls();
      hold_all = 1'b0;
      hold_address.delete();
      error_once.delete();
      error_percent = 0;
      reorder_percent = 0;
      fill_delay_min = 10;
      fill_delay_max = 20;
      cpl_ready_percent = 100;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
      end
    endfunction

    // One warm key in each bank, in sets below 64
    static task hot_keys(output key_t hits [4], input logic [7:0] set);
      key_t keys [$];
      for (int bank = 0; bank < 4; bank++) begin
        hits[bank] = new_key(pasids[bank], 2'(bank), set);
        redescribe(hits[bank]);
        keys.push_back(hits[bank]);
      end
      warm(keys);
    endtask

    // ====================================================================
    // Install at the act of INV_ALL and of an epoch wrap
    // ====================================================================

    // A miss of K waits with its fill held. K's descriptor changes, the
    // command is sent, and the fill is released a set number of cycles after
    // the command handshake, so that it arrives before, inside and after the
    // hold of the installs. Once the command has completed, K must resolve
    // from its new descriptor on another lane. An install that wrote the old
    // word after the clear would hit there.
    static task install_at_clear(int offset, logic [19:0] pasid);
      key_t key;
      int unsigned sent;
      int lane;
      lane = offset % LANES;
      key = new_key(pasid, 2'(offset % 4), 8'(64 + offset));
      redescribe(key);
      hold(key, 1'b1);
      request(lane, key);
      wait_fetch(key, 1, 200);
      cycles(4);
      void'(open_version());
      redescribe(key);
      sent = commands_sent;
      invalidate_all();
      wait_handshake(sent + 1, 200);
      cycles(offset);
      hold(key, 1'b0);
      wait_commands(500, "install at the clear");
      wait_requests(300, "install at the clear");
      for (int i = 1; i < LANES; i++) begin
        request((lane + i) % LANES, key);
      end
      wait_requests(300, "after install at the clear");
      if (fetches_of(key) != 2) begin
        fail($sformatf("key whose fill met INV_ALL %0d cycles after the handshake fetched %0d times, expected 2",
                       offset, fetches_of(key)));
      end
    endtask

    static task advance_epoch(logic [19:0] pasid, int unsigned target);
      while ((epoch_count[pasid[7:0]] % 256) != target) begin
        invalidate_pasid(pasid);
        if (command_queue.size() > 6) begin
          wait_commands(2000, "epoch advances");
        end
      end
      wait_commands(2000, "epoch advances");
    endtask

    // The fill of K, a key of the wrapping PASID, meets the act of the
    // CTX_CLEAR that takes the index from epoch 0xff to 0. K's retry then
    // faults and fetches nothing, so an install that outlived the clear
    // would keep K's old word valid at epoch 0xff, and the lookup after the
    // next 255 advances would hit it.
    static task wrap_at_clear(int offset, logic [19:0] pasid);
      key_t key;
      int unsigned sent;
      int lane;
      lane = offset % LANES;
      advance_epoch(pasid, 255);
      key = new_key(pasid, 2'(offset % 4), 8'(96 + offset));
      redescribe(key);
      hold(key, 1'b1);
      request(lane, key);
      wait_fetch(key, 1, 200);
      cycles(4);
      void'(open_version());
      redescribe(key);
      set_context(pasid[7:0], 1'b0, 12'b0, 40'b0);
      sent = commands_sent;
      command(OP_CTX_CLEAR, pasid, 40'b0, 36'b0);
      wait_handshake(sent + 1, 200);
      cycles(offset);
      hold(key, 1'b0);
      wait_commands(500, "fill at the epoch wrap");
      wait_requests(300, "fill at the epoch wrap");
      configure(pasid, table_of[pasid]);
      advance_epoch(pasid, 255);
      for (int i = 1; i < LANES; i++) begin
        request((lane + i) % LANES, key);
      end
      wait_requests(300, "after the epoch wrap");
      if (fetches_of(key) != 2) begin
        fail($sformatf("key whose fill met the epoch wrap %0d cycles after the handshake fetched %0d times, expected 2",
                       offset, fetches_of(key)));
      end
    endtask

    static task test_install_clear();
      logic [19:0] wrap_pasid;

      configure_all(8);
      fill_delay_min = 6;
      fill_delay_max = 6;

      // INV_ALL
      for (int offset = 0; offset < 28; offset++) begin
        install_at_clear(offset, pasids[offset % 8]);
      end

      // Epoch wrap. Each wrap costs 255 commands on either side, so only one
      // is timed, at the offset where an install that is not held reaches the
      // act in the INV_ALL sweep.
      wrap_pasid = 20'h3a1c1;
      configure(wrap_pasid, new_table());
      wait_commands(500);
      wrap_at_clear(11, wrap_pasid);
    endtask

    // ====================================================================
    // Context faults beside issues and replays for one output slot
    // ====================================================================

    // Faults and hits of one lane alternate back to back, so that every hit
    // is issued in the cycle after the fault ahead of it takes its slot.
    // The first hit holds the output register. Each result must come out
    // exactly once, which fails if the hit is given the fault's slot.
    static task slot_pairs(int lane, key_t hits [4], bit fault_first, int unsigned ready);
      ready_percent[lane] = ready;
      request(lane, hits[lane]);
      for (int i = 0; i < 3; i++) begin
        if (fault_first) begin
          send(lane, 20'h99977, 36'(i + 1), 21'h0, 7'h01);
        end
        request(lane, hits[(lane + i + 1) % 4]);
        if (!fault_first) begin
          send(lane, 20'h99977, 36'(i + 1), 21'h0, 7'h01);
        end
      end
      cycles(40);
      ready_percent[lane] = 100;
      wait_requests(400, "faults beside hits");
    endtask

    // A replay of a parked miss meets the fault and hit pair at an offset
    static task slot_replay(int lane, key_t hits [4], int offset);
      key_t key;
      key = new_key(pasids[lane + 4], 2'(offset % 4), 8'(200 + 8 * lane + offset));
      redescribe(key);
      hold(key, 1'b1);
      request(lane, key);
      wait_fetch(key, 1, 200);
      cycles(20);
      ready_percent[lane] = 0;
      request(lane, hits[lane]);
      cycles(12);
      hold(key, 1'b0);
      cycles(offset);
      send(lane, 20'h99977, 36'(offset), 21'h0, 7'h01);
      request(lane, hits[(lane + 1) % 4]);
      send(lane, 20'h99977, 36'(offset + 1), 21'h0, 7'h01);
      cycles(40);
      ready_percent[lane] = 100;
      wait_requests(400, "replay beside a fault");
    endtask

    static task test_output_slot();
      key_t hits [4];
      configure_all(8);
      hot_keys(hits, 8'd12);
      for (int lane = 0; lane < LANES; lane++) begin
        slot_pairs(lane, hits, 1'b1, 0);
        slot_pairs(lane, hits, 1'b0, 0);
        slot_pairs(lane, hits, 1'b1, 100);
        slot_pairs(lane, hits, 1'b1, 50);
        for (int offset = 0; offset < 12; offset++) begin
          slot_replay(lane, hits, offset);
        end
      end
      if (status_count[ST_CTX_FAULT] < 16 * LANES) begin
        fail($sformatf("only %0d context faults resolved in the output slot run",
                       status_count[ST_CTX_FAULT]));
      end
    endtask

    // ====================================================================
    // Retries of one lane in its window, by bank order
    // ====================================================================

    // Misses of one lane to the banks of the list are parked one by one with
    // their fills held, and the tracker retries them in the order of their
    // entries. Hits fill the lane's stalled output, the PASID invalidation
    // turns the misses into retries, and the retries wait in the window until
    // the output drains at drain_percent. Every request resolves, and a retry
    // taken as a new request would keep a reservation, which the 24 misses
    // of the idle check at the end of the run then find missing.
    static task retry_round(int lane, logic [19:0] pasid, logic [1:0] banks [$], key_t hits [4],
                            int hit_count, logic [1:0] last_hit, int unsigned drain_percent);
      key_t keys [$];
      key_t key;
      int unsigned sent;
      foreach (banks[i]) begin
        key = new_key(pasid, banks[i], 8'(128 + random_below(128)));
        redescribe(key);
        hold(key, 1'b1);
        request(lane, key);
        wait_fetch(key, 1, 300);
        keys.push_back(key);
      end
      cycles(8);
      ready_percent[lane] = 0;
      for (int i = 0; i < hit_count; i++) begin
        request(lane, hits[last_hit - 2'(hit_count - 1 - i)]);
      end
      cycles(30);
      void'(open_version());
      foreach (keys[i]) begin
        if (chance(50)) begin
          redescribe(keys[i]);
        end
      end
      sent = commands_sent;
      invalidate_pasid(pasid);
      wait_handshake(sent + 1, 200);
      cycles(40);
      ready_percent[lane] = drain_percent;
      cycles(60);
      ready_percent[lane] = 100;
      foreach (keys[i]) begin
        hold(keys[i], 1'b0);
      end
      wait_quiet(1500, "retries in the window");
    endtask

    // The first miss of a round takes the entry that the tracker holds ready,
    // the others the lowest free ones, so the window fills with retries to
    // banks B, B, C, B. The last hit leaves the lane's acceptance pointer on
    // C, so the retry to C leaves first, and the slow output lets the next
    // retry take its entry before the first retry to B issues, with the last
    // one to B waiting behind it. Every pair of banks is used on every lane.
    static task test_retry_window();
      key_t hits [4];
      logic [19:0] pasid;
      logic [1:0] banks [$];
      logic [1:0] first;
      logic [1:0] other;
      configure_all(8);
      hot_keys(hits, 8'd20);
      for (int lane = 0; lane < LANES; lane++) begin
        pasid = {12'h5e0 + 12'(lane), 8'h60 + 8'(lane)};
        configure(pasid, new_table());
        wait_commands(500);
        for (int round = 0; round < 12; round++) begin
          first = 2'(round / 3);
          other = first + 2'(1 + round % 3);
          banks = '{other, first, first, other, first};
          retry_round(lane, pasid, banks, hits, 7, other - 2'd1, 10 + 10 * (round % 2));
        end
      end
    endtask

    // ====================================================================
    // Invalidation over a full tracker
    // ====================================================================

    // Drops what a hung block still holds, so that the rest of the run
    // goes on checking
    static task recover(int contexts);
      hold_all = 1'b0;
      hold_address.delete();
      fill_spacing = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
        request_queue[lane].delete();
      end
      core_reset_pulse(4);
      configure_all(contexts);
    endtask

    // Every lane offers a new key in every cycle with all fills held, so all
    // 24 entries park and the windows and ingress registers fill behind
    // them. INV_ALL is sent, and 30 cycles later the fabric returns every
    // fill in fetch order, one every spacing cycles. The windows can only
    // drain as those fills free entries, and the retries then wait for
    // their stale fills.
    static task full_tracker_round(int spacing, output bit hung);
      key_t key;
      int unsigned sent;
      int unsigned progress;
      int unsigned last_progress;
      int still;
      longint unsigned handshake;

      hung = 1'b0;
      hold_all = 1'b1;
      for (int step = 0; step < 120; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          while (request_queue[lane].size() < 2) begin
            key = new_key(pasids[random_below(3)], 2'(random_below(4)), 8'(random_below(256)));
            redescribe(key);
            request(lane, key);
          end
        end
        @(posedge core_clk);
      end

      sent = commands_sent;
      invalidate_all();
      wait_handshake(sent + 1, 300);
      handshake = cycle;
      cycles(30);
      fill_spacing = spacing;
      hold_all = 1'b0;

      // Hung once nothing moves for the time of eight fills
      still = 0;
      last_progress = 0;
      while (!commands_idle() && still < 8 * spacing + 200) begin
        @(posedge core_clk);
        progress = fills_sent + fetches_seen + resolved_total();
        still = progress == last_progress ? still + 1 : 0;
        last_progress = progress;
      end
      if (!commands_idle()) begin
        fail($sformatf("INV_ALL over a full tracker, fills every %0d cycles: no completion %0d cycles after its handshake, no fetch, fill or result for the last %0d, reqN_ready %b, %0d requests open; expected the completion and every request resolved",
                       spacing, cycle - handshake, still, seen_req_ready, open_total()));
        hung = 1'b1;
        return;
      end
      wait_requests(100 * spacing + 1000, $sformatf("INV_ALL over a full tracker, fills every %0d cycles",
                                                    spacing));
      fill_spacing = 0;
    endtask

    // One fetch credit, fills 13 to 34 cycles after their fetch in any
    // order, four lanes offering new keys in every cycle, and an INV_ALL
    // every 120 to 240 cycles
    static task credit_rounds(int unsigned seed, int rounds, output bit hung);
      int unsigned sent;
      int unsigned progress;
      int unsigned last_progress;
      int still;
      longint unsigned started;

      seed_random(seed);
      core_reset_pulse(4);
      configure_all(3);
      hung = 1'b0;
      generating = 1'b1;
      fork
        begin
          key_t fresh;
          while (generating) begin
            for (int lane = 0; lane < LANES; lane++) begin
              while (request_queue[lane].size() < 2) begin
                fresh = new_key(pasids[random_below(3)], 2'(random_below(4)), 8'(random_below(256)));
                redescribe(fresh);
                request(lane, fresh);
              end
            end
            @(posedge core_clk);
          end
        end
      join_none

      for (int round = 0; round < rounds && !hung; round++) begin
        cycles(120 + random_below(121));
        sent = completions_seen;
        started = cycle;
        invalidate_all();
        still = 0;
        last_progress = 0;
        while (completions_seen == sent && still < 400) begin
          @(posedge core_clk);
          progress = fills_sent + fetches_seen + resolved_total();
          still = progress == last_progress ? still + 1 : 0;
          last_progress = progress;
        end
        if (completions_seen == sent) begin
          fail($sformatf("INV_ALL %0d with one fetch credit, seed %0d: no completion %0d cycles after it was sent, no fetch, fill or result for the last %0d, reqN_ready %b, %0d requests open; expected the completion",
                         round + 1, seed, cycle - started, still, seen_req_ready, open_total()));
          hung = 1'b1;
        end
      end
      generating = 1'b0;
      if (!hung) begin
        wait_requests(4000, "INV_ALL with one fetch credit");
      end
    endtask

    // The hang of the full tracker depends on the state that earlier
    // traffic leaves in the block, so a round at six cycles runs first and
    // the round at 26 cycles right after it, both from seed 24 and a core
    // reset. That seed also hung at 18 and 34 cycles, at every phase of
    // cmd_clk tried. With one fetch credit, seed 11 hung at its second
    // INV_ALL.
    static task test_full_tracker();
      bit hung;

      // 255 fetch credits, each returned with its fill
      fetch_credits = 255;
      credit_return_delay = 0;
      fill_delay_min = 20;
      fill_delay_max = 40;
      seed_random(24);
      core_reset_pulse(4);
      configure_all(3);
      full_tracker_round(6, hung);
      if (!hung) begin
        full_tracker_round(26, hung);
      end
      if (hung) begin
        recover(3);
      end

      // One fetch credit
      fetch_credits = 1;
      fill_delay_min = 13;
      fill_delay_max = 34;
      reorder_percent = 50;
      credit_rounds(11, 4, hung);
      if (hung) begin
        recover(3);
      end

      fetch_credits = 16;
      credit_return_delay = 2;
      fill_spacing = 0;
      reorder_percent = 0;
      core_reset_pulse(4);
      configure_all(8);
    endtask

    // ====================================================================
    // Misses of other lanes beside a stalled output
    // ====================================================================

    // Lanes 1 to 3 stream hits to their own banks, and each lane's results
    // per cycle are counted over the window
    static task lane_rates(key_t hits [4], int window, output real rates [4]);
      int unsigned counted [4];
      generating = 1'b1;
      fork
        begin
          while (generating) begin
            for (int lane = 1; lane < LANES; lane++) begin
              while (request_queue[lane].size() < 2) begin
                request(lane, hits[lane]);
              end
            end
            @(posedge core_clk);
          end
        end
      join_none
      cycles(40);
      foreach (counted[lane]) begin
        counted[lane] = resolved[lane];
      end
      cycles(window);
      foreach (rates[lane]) begin
        rates[lane] = real'(resolved[lane] - counted[lane]) / real'(window);
      end
      generating = 1'b0;
      for (int waited = 0; waited < 200; waited++) begin
        @(posedge core_clk);
        if (queued_total() == request_queue[0].size() &&
            open_count[1] + open_count[2] + open_count[3] == 0) begin
          break;
        end
      end
    endtask

    // Misses of new keys on lane 0, spacing cycles apart, in the given bank
    // or spread over all four
    static task lane0_misses(int count, int spacing, int bank);
      key_t key;
      for (int i = 0; i < count; i++) begin
        key = new_key(pasids[4 + i % 4], bank < 0 ? 2'(i % 4) : 2'(bank),
                      8'(128 + random_below(128)));
        redescribe(key);
        request(0, key);
        cycles(spacing);
      end
    endtask

    // Lane 0's output is stalled before its misses are sent, and lane 1's
    // miss must still resolve once its fill returns. Then lane 0 is
    // stalled again with a burst of misses in bank 0, and lanes 1 to 3
    // must keep the rate of hits that they had before. Each hits its own
    // bank and takes one result a cycle when nothing else holds it back,
    // and lane 0's installs never reach those banks. The bound of 0.9 a
    // cycle fails a block in which the stalled lane's misses keep the
    // tracker entries that the hits of the other lanes need. Last, lane 0's
    // parked misses are made to give up their fill buffers in rounds placed
    // across the tracker entries.
    static task test_stalled_lane();
      key_t hits [4];
      key_t key;
      real free_rates [4];
      real stalled_rates [4];
      longint unsigned last_miss;
      longint unsigned sent_cycle;
      int unsigned done;
      string ids_text;

      configure_all(8);
      hot_keys(hits, 8'd24);
      fill_delay_min = 20;
      fill_delay_max = 20;
      lane_rates(hits, 200, free_rates);

      // Lane 0 stalled with 16 misses
      ready_percent[0] = 0;
      lane0_misses(16, 2, -1);
      last_miss = cycle;

      // A miss of lane 1, 300 cycles later
      while (cycle < last_miss + 300) begin
        @(posedge core_clk);
      end
      key = new_key(pasids[5], 2'd1, 8'd250);
      redescribe(key);
      done = resolved[1];
      request(1, key);
      sent_cycle = cycle;
      while (resolved[1] == done && cycle < sent_cycle + 400) begin
        @(posedge core_clk);
      end
      if (resolved[1] == done) begin
        fail($sformatf("lane 1's miss not resolved %0d cycles after it was sent, with rsp0_ready low and %0d fetches of its key; expected it to resolve once its fill returned",
                       cycle - sent_cycle, fetches_of(key)));
      end
      ready_percent[0] = 100;
      wait_requests(2000, "stalled lane 0 released");

      // Hits on lanes 1 to 3 beside 24 misses of the stalled lane 0
      ready_percent[0] = 0;
      lane0_misses(24, 1, 0);
      cycles(200);
      lane_rates(hits, 200, stalled_rates);
      for (int lane = 1; lane < LANES; lane++) begin
        if (stalled_rates[lane] < 0.9) begin
          fail($sformatf("lane %0d took %0.2f hits a cycle beside 24 misses of lane 0 with rsp0_ready low, against %0.2f with it high; expected at least 0.9",
                         lane, stalled_rates[lane], free_rates[lane]));
        end
      end
      ready_percent[0] = 100;
      wait_requests(2000, "stalled lane 0 released");

      // Give-ups at shifted tracker entries
      gave_up_ids.delete();
      give_up_round(0, 1'b0);
      give_up_round(0, 1'b1);
      give_up_round(12, 1'b0);
      give_up_round(12, 1'b1);
      ids_text = "";
      foreach (gave_up_ids[i]) begin
        ids_text = {ids_text, $sformatf(" %0d", gave_up_ids[i])};
      end
      note($sformatf("stalled lane: %0d requests gave up their fill buffer, under fetch ids%s",
                     gave_up_ids.size(), ids_text));
    endtask

    // ====================================================================
    // Fill buffers given up by a stalled lane
    // ====================================================================

    static bit              stamping = 1'b0;
    static longint unsigned taken_cycles [$];
    static int unsigned     gave_up_ids [$];

    // Stamps each logged result with the cycle in which it is seen
    static task stamp_results();
      stamping = 1'b1;
      taken_cycles.delete();
      fork
        begin
          while (stamping) begin
            @(posedge core_clk);
            while (taken_cycles.size() < result_log.size()) begin
              taken_cycles.push_back(cycle);
            end
          end
        end
      join_none
    endtask

    // Blocker misses of lanes 1 to 3, their fills held, take the lowest
    // tracker entries, and twelve misses of the stalled lane 0 park in the
    // entries above them with their fills held too. Context faults then
    // take lane 0's output slots, so its fills find no slot and hold the
    // fill buffers. The first fill released can still take a slot, so the
    // order of release is reversed in every other round. The tracker takes
    // the lowest free entry, and a give-up shows at the ports as a second
    // fetch of the key under the same id.
    static task give_up_round(int blockers, bit reverse);
      key_t blocking [$];
      key_t misses [$];
      key_t key;
      logic [47:0] address;
      longint unsigned sent_cycle;
      longint unsigned last_fill;
      int unsigned done;
      int unsigned given;
      int unsigned filled;
      int found;

      // Blockers
      for (int i = 0; i < blockers; i++) begin
        key = new_key(pasids[i % 8], 2'(i % 4), 8'(128 + random_below(128)));
        redescribe(key);
        hold(key, 1'b1);
        request(1 + i % 3, key);
        blocking.push_back(key);
      end
      foreach (blocking[i]) begin
        wait_fetch(blocking[i], 1, 300);
      end

      // Lane 0's misses, then its slots taken by faults
      ready_percent[0] = 0;
      for (int i = 0; i < 12; i++) begin
        key = new_key(pasids[4 + i % 4], 2'(i % 4), 8'(128 + random_below(128)));
        redescribe(key);
        hold(key, 1'b1);
        request(0, key);
        misses.push_back(key);
      end
      foreach (misses[i]) begin
        wait_fetch(misses[i], 1, 400);
      end
      for (int i = 0; i < 8; i++) begin
        send(0, 20'h99977, 36'(i + 1), 21'h0, 7'h01);
      end
      cycles(40);

      // Lane 0's fills
      for (int i = 0; i < 12; i++) begin
        hold(misses[reverse ? 11 - i : i], 1'b0);
        @(posedge core_clk);
      end
      for (int waited = 0; waited < 300; waited++) begin
        filled = 0;
        foreach (misses[i]) begin
          filled += fill_cycles_of.exists(address_of(misses[i]));
        end
        if (filled == misses.size()) begin
          break;
        end
        @(posedge core_clk);
      end
      cycles(20);

      // Blockers released while lane 0 still stalls
      foreach (blocking[i]) begin
        hold(blocking[i], 1'b0);
      end
      for (int waited = 0; open_count[1] + open_count[2] + open_count[3] != 0; waited++) begin
        if (waited == 600) begin
          fail($sformatf("%0d misses of lanes 1 to 3 still open 600 cycles after their fills were released, with rsp0_ready low and 12 misses of lane 0 parked",
                         open_count[1] + open_count[2] + open_count[3]));
          break;
        end
        @(posedge core_clk);
      end

      // A miss of lane 1 while lane 0 still stalls. Its fetch, the 20-cycle fill
      // and the 8 cycles from fill to result take about 40, so 100 leaves a margin.
      key = new_key(pasids[5], 2'd1, 8'(128 + random_below(128)));
      redescribe(key);
      done = resolved[1];
      request(1, key);
      sent_cycle = cycle;
      while (resolved[1] == done && cycle < sent_cycle + 100) begin
        @(posedge core_clk);
      end
      if (resolved[1] == done) begin
        fail($sformatf("lane 1's miss not resolved 100 cycles after it was sent, with rsp0_ready low, 12 misses of lane 0 parked and %0d fetches of its key; expected it to resolve, because a ready entry with no free slot gives up its buffer when all four are in use",
                       fetches_of(key)));
      end

      // Lane 0 released
      result_log.delete();
      log_results = 1'b1;
      stamp_results();
      ready_percent[0] = 100;
      wait_requests(2000, "stalled lane 0 released after its give-ups");
      cycles(2);
      stamping = 1'b0;
      log_results = 1'b0;

      // Give-ups, each resolved from its own later fetch
      given = 0;
      foreach (misses[i]) begin
        address = address_of(misses[i]);
        if (fetches_of(misses[i]) < 2) begin
          continue;
        end
        given++;
        gave_up_ids.push_back(fetch_ids[address][0]);
        foreach (fetch_ids[address][j]) begin
          if (fetch_ids[address][j] != fetch_ids[address][0]) begin
            fail($sformatf("lane 0's key of fetch id %0d fetched again under id %0d after it gave up its buffer; expected its own id",
                           fetch_ids[address][0], fetch_ids[address][j]));
          end
        end
        last_fill = fill_cycles_of[address][fill_cycles_of[address].size() - 1];
        found = -1;
        foreach (result_log[j]) begin
          if (result_log[j].pasid == misses[i].pasid && result_log[j].granule == misses[i].granule) begin
            found = j;
          end
        end
        if (found < 0) begin
          fail($sformatf("no result logged for lane 0's key of fetch id %0d", fetch_ids[address][0]));
        end else if (taken_cycles[found] <= last_fill) begin
          fail($sformatf("lane 0's request of fetch id %0d, which gave up its fill buffer, was taken by cycle %0d, before the fill of its fetch %0d at cycle %0d; expected it to wait for that fill, which otherwise wakes no request",
                         fetch_ids[address][0], taken_cycles[found], fetches_of(misses[i]), last_fill));
        end
      end
      if (given == 0) begin
        fail($sformatf("no request of the stalled lane 0 gave up its fill buffer (entries from %0d), so the give-up was not checked",
                       blockers));
      end
    endtask

    // ====================================================================
    // Misses after an errored or unmapped fill
    // ====================================================================

    // K misses on lanes 0 and 1 and its fill is held. Both lanes then send
    // K in every cycle, the fill is released lead cycles later with the
    // error bit or with another key's word, and the lanes go on for 40
    // cycles after it. The fabric holds a good descriptor for any later
    // fetch. A miss that reaches the merge port after the wake-up must
    // fetch again, so requests accepted 20 cycles after the fill resolve
    // from the new word.
    static task refetch_round(bit unmapped, logic [1:0] bank, int lead);
      key_t key;
      key_t other;
      logic [47:0] address;
      longint unsigned filled;
      int unsigned late;
      int unsigned late_status [8];
      string kind;

      kind = unmapped ? "unmapped fill" : "fill error";
      key = new_key(pasids[2 + unmapped], bank, 8'(60 + 2 * lead + unmapped));
      address = address_of(key);
      if (unmapped) begin
        other = new_key(pasids[2 + unmapped], bank, 8'(61 + 2 * lead));
        describe(key, plain_descriptor(other));
      end else begin
        redescribe(key);
        error_once[address] = 1'b1;
      end
      hold(key, 1'b1);
      request(0, key);
      request(1, key);
      wait_fetch(key, 1, 200);
      if (unmapped) begin
        void'(open_version());
        redescribe(key);
      end
      result_log.delete();
      log_results = 1'b1;

      generating = 1'b1;
      fork
        begin
          while (generating) begin
            for (int lane = 0; lane < 2; lane++) begin
              if (request_queue[lane].size() < 2) begin
                request(lane, key);
              end
            end
            @(posedge core_clk);
          end
        end
      join_none
      cycles(lead);
      hold(key, 1'b0);
      for (int waited = 0; !fill_cycles_of.exists(address) && waited < 100; waited++) begin
        @(posedge core_clk);
      end
      if (!fill_cycles_of.exists(address)) begin
        fail($sformatf("%s: K's fill not taken 100 cycles after its release", kind));
        generating = 1'b0;
        log_results = 1'b0;
        return;
      end
      filled = fill_cycles_of[address][0];
      while (cycle < filled + 40) begin
        @(posedge core_clk);
      end
      generating = 1'b0;
      wait_requests(600, kind);
      log_results = 1'b0;

      late = 0;
      late_status = '{default: 0};
      foreach (result_log[i]) begin
        if (result_log[i].pasid == key.pasid && result_log[i].granule == key.granule &&
            result_log[i].accept_cycle >= filled + 20) begin
          late++;
          late_status[result_log[i].status]++;
        end
      end
      if (fetches_of(key) < 2) begin
        fail($sformatf("%s at cycle %0d: K, sent on two lanes in every cycle until 40 cycles after it, fetched %0d times; expected a new fetch for the misses after the fill",
                       kind, filled, fetches_of(key)));
      end
      if (late == 0) begin
        fail($sformatf("%s: no request of K accepted 20 or more cycles after the fill", kind));
      end else if (late_status[ST_OK] != late) begin
        fail($sformatf("%s at cycle %0d: of %0d requests of K accepted 20 or more cycles later, %0d resolved ok, %0d as fill error, %0d as unmapped; expected all ok from a new fill",
                       kind, filled, late, late_status[ST_OK], late_status[ST_FILL_ERROR],
                       late_status[ST_UNMAPPED]));
      end
    endtask

    // Fills are released from their hold at once, so the lead sets the
    // misses in flight at the fill
    static task test_fill_refetch();
      int leads [2] = '{8, 12};
      configure_all(8);
      fill_delay_min = 2;
      fill_delay_max = 2;
      foreach (leads[i]) begin
        refetch_round(1'b0, 2'd1, leads[i]);
        refetch_round(1'b1, 2'd2, leads[i]);
      end
    endtask

    // ====================================================================
    // Queued fetch at the act of an invalidation
    // ====================================================================

    // With one fetch credit, X takes it and K of PASID P queues behind it.
    // The command acts on K's parked miss while its fetch is still queued.
    // After CTX_CLEAR the retry faults and nothing may fetch K. After
    // INV_PASID the retry misses again and K is fetched exactly once.
    static task queued_fetch_round(bit clear, logic [19:0] pasid);
      key_t x_key;
      key_t key;
      string what;

      what = clear ? "CTX_CLEAR" : "INV_PASID";
      x_key = new_key(pasids[0], 2'd0, 8'(30 + clear));
      key = new_key(pasid, 2'd1, 8'(32 + clear));
      redescribe(x_key);
      redescribe(key);
      hold(x_key, 1'b1);
      request(0, x_key);
      wait_fetch(x_key, 1, 200);
      request(1, key);
      cycles(20);
      if (fetches_of(key) != 0) begin
        fail($sformatf("%s: K fetched with the only credit held by X", what));
      end

      void'(open_version());
      if (clear) begin
        set_context(pasid[7:0], 1'b0, 12'b0, 40'b0);
        command(OP_CTX_CLEAR, pasid, 40'b0, 36'b0);
      end else begin
        invalidate_pasid(pasid);
      end
      wait_commands(600, $sformatf("%s with a queued fetch", what));

      // X's fill brings the credit back
      hold(x_key, 1'b0);
      wait_requests(600, $sformatf("%s with a queued fetch", what));
      cycles(40);
      if (clear && fetches_of(key) != 0) begin
        fail($sformatf("CTX_CLEAR of %h acted on K's queued fetch, and K was fetched %0d times under the old table once X's fill returned the credit; expected no fetch",
                       pasid, fetches_of(key)));
      end else if (!clear && fetches_of(key) != 1) begin
        fail($sformatf("INV_PASID of %h acted on K's queued fetch, and K was fetched %0d times once X's fill returned the credit; expected exactly one, by its retry",
                       pasid, fetches_of(key)));
      end
    endtask

    static task test_queued_fetch();
      logic [19:0] pasid;

      // One fetch credit, returned with its fill
      fetch_credits = 1;
      credit_return_delay = 0;
      core_reset_pulse(4);
      configure_all(8);
      pasid = 20'h4f10e;
      configure(pasid, table_of.exists(pasid) ? table_of[pasid] : new_table());
      wait_commands(500);
      queued_fetch_round(1'b1, pasid);
      configure(pasid, table_of[pasid]);
      wait_commands(500);
      queued_fetch_round(1'b0, pasid);

      fetch_credits = 16;
      credit_return_delay = 2;
      core_reset_pulse(4);
      configure_all(8);
    endtask

    // ====================================================================
    // Short core reset after a command handshake
    // ====================================================================

    // core_rst_n falls 20 ps after the cmd_clk edge that takes an
    // INV_PASID and rises 40 ps before the next core_clk edge, 260 to 400 ps
    // later. The command is queued at the falling edge of cmd_clk one and a
    // half cycles ahead of a handshake edge that gives such a gap. Every
    // command from before the reset is lost, so no completion may follow,
    // the lanes must not stop, and the context stays zeroed.
    static task test_reset_replay();
      key_t key;
      real handshake;
      real fall;
      real gap;
      bit found;
      int unsigned fetched;
      int unsigned faults;
      longint unsigned released;

      cmd_period = 2.4;
      cycles(10);
      configure_all(2);
      key = new_key(pasids[0], 2'd2, 8'd77);
      redescribe(key);
      request(0, key);
      wait_requests(300, "key before the short reset");

      // Handshake edge with the core_clk edge a few hundred ps after it
      found = 1'b0;
      for (int waited = 0; waited < 100 && !found; waited++) begin
        @(negedge cmd_clk);
        handshake = $realtime + 1.5 * cmd_period;
        fall = handshake + 0.020;
        gap = ($floor(fall / core_period - 0.5) + 1.5) * core_period - fall;
        found = gap >= 0.26 && gap <= 0.40;
      end
      if (!found) begin
        fail("no cmd_clk edge within 100 cycles lies 280 to 420 ps before a core_clk edge");
        cmd_period = 1.25;
        return;
      end
      invalidate_pasid(pasids[1]);
      @(negedge cmd_clk);
      if (seen_cmd_valid !== 1'b1 || seen_cmd_ready !== 1'b1) begin
        fail($sformatf("INV_PASID not offered with cmd_ready high before the planned handshake (cmd_valid %b cmd_ready %b)",
                       seen_cmd_valid, seen_cmd_ready));
      end
      @(posedge cmd_clk);
      #0.020;
      core_rst_n = 1'b0;
      #(gap - 0.040);
      core_rst_n = 1'b1;
      released = cycle;
      wait_lanes_ready(600);

      // Nothing may run
      for (int waited = 0; waited < 400; waited++) begin
        @(posedge core_clk);
        if (seen_cpl_valid === 1'b1) begin
          fail($sformatf("completion %h presented %0d cycles after a core reset pulse of %0.0f ps with no command sent since; expected none",
                         seen_cpl_data, cycle - released, (gap - 0.040) * 1000.0));
          break;
        end
        if (seen_req_ready !== 4'hf) begin
          fail($sformatf("reqN_ready %b fell %0d cycles after a core reset pulse of %0.0f ps with no command sent since; expected no command to run",
                         seen_req_ready, cycle - released, (gap - 0.040) * 1000.0));
          break;
        end
      end
      fetched = fetches_seen;
      faults = status_count[ST_CTX_FAULT];
      request(1, key);
      wait_requests(300, "request after the short reset");
      if (fetches_seen != fetched || status_count[ST_CTX_FAULT] != faults + 1) begin
        fail($sformatf("request of PASID %h after a short core reset: %0d fetches, %0d context faults; expected a context fault and no fetch",
                       key.pasid, fetches_seen - fetched, status_count[ST_CTX_FAULT] - faults));
      end

      cmd_period = 1.25;
      cycles(10);
      configure_all(8);
    endtask

    // ====================================================================
    // Run
    // ====================================================================

    // With the block idle, all 24 fetch ids can be outstanding at once and
    // every fill credit comes back.
    static task idle_links();
      logic [19:0] pasid;
      hold_all = 1'b0;
      hold_address.delete();
      error_percent = 0;
      fill_delay_min = 10;
      fill_delay_max = 20;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
      end
      pasid = 20'hd110d;
      configure(pasid, table_of.exists(pasid) ? table_of[pasid] : new_table());
      wait_commands(1000, "idle check set-up");
      reuse_every_id(pasid, 8'd0);
      wait_quiet(1000, "idle check");
    endtask

    static task run_one(string test);
      case (test)
        "workload":        test_workload();
        "peak":            test_peak();
        "latency":         test_latency();
        "miss":            test_miss();
        "invalidate":      test_invalidate();
        "ecc":             test_ecc();
        "context":         test_context();
        "pressure":        test_pressure();
        "core_reset":      test_core_reset();
        "cmd_reset":       test_cmd_reset();
        "random":          test_random();
        "install_clear":   test_install_clear();
        "output_slot":     test_output_slot();
        "retry_window":    test_retry_window();
        "full_tracker":    test_full_tracker();
        "stalled_lane":    test_stalled_lane();
        "fill_refetch":    test_fill_refetch();
        "queued_fetch":    test_queued_fetch();
        "reset_replay":    test_reset_replay();
        "tracker_depth":   test_tracker_depth();
        "deep_workload":   test_deep_workload();
        "pending_retries": test_pending_retries();
        "window_parked":   test_window_parked();
        default:           fail($sformatf("unknown test %s", test));
      endcase
    endtask

    // The sign-off bench allows twelve runs, so one run can name several
    // tests, separated by commas, which follow each other on the same block.
    static task run(string test);
      string names [$];
      int start;
      start = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          names.push_back(test.substr(start, i - 1));
          start = i + 1;
        end
      end
      start_up();
      foreach (names[i]) begin
        if (i > 0) begin
          wait_quiet(4000, $sformatf("end of %s", names[i - 1]));
          quiet_controls();
        end
        run_one(names[i]);
      end
      wait_quiet(4000, "end of run");
      idle_links();
      cycles(30);
      if (fills_in_flight != 0) begin
        fail($sformatf("%0d fetches never filled at the end of the run", fills_in_flight));
      end
      if (fill_credits_held != FILL_BUFFERS) begin
        fail($sformatf("fabric holds %0d fill credits with the block idle, expected %0d",
                       fill_credits_held, FILL_BUFFERS));
      end
      note($sformatf("%s: %0d requests, %0d results, %0d commands, %0d fetches in %0d cycles, fewest fill credits %0d",
                     test, accepted[0] + accepted[1] + accepted[2] + accepted[3],
                     resolved_total(), completions_seen, fetches_seen, cycle, fill_credits_low));
    endtask

  endclass

endpackage
