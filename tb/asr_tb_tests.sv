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

    static bit generating = 1'b0;

    static task test_workload();
      key_t hot [$];
      key_t key;
      int unsigned earlier;
      longint unsigned start_cycle;
      real start_ns;
      real rate;
      int window;

      configure_all(8);
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 32; i++) begin
          key = new_key(pasids[i % 8], 2'(bank), 8'(i * 2));
          describe(key, plain_descriptor(key));
          hot.push_back(key);
        end
      end
      warm(hot);

      // Misses kept out of the hot sets
      fill_delay_min = 30;
      fill_delay_max = 60;
      reorder_percent = 20;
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
                  request(source, hot[random_below(hot.size())]);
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

      window = 1500;
      cycles(300);
      earlier = resolved_total();
      start_cycle = cycle;
      start_ns = $realtime;
      cycles(window);
      rate = real'(resolved_total() - earlier) / real'(window);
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

    // The 24 keys were fetched once each under the 24 distinct ids
    static function void check_every_id(key_t keys [24], string when);
      bit used [128];
      int unsigned id;
      foreach (keys[i]) begin
        id = fetch_ids[address_of(keys[i])][fetch_ids[address_of(keys[i])].size() - 1];
        if (id >= 24 || used[id]) begin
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

    // A lane whose output is stalled cannot take back its retries after a
    // context clear. Eight slots, four window entries and the ingress hold at
    // most 13 of them, so with 14 or more one is still waiting. Its
    // reqN_ready stays low and the command does not complete meanwhile.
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
      others_open = 1'b0;
      for (int waited = 0; waited < 200; waited++) begin
        @(posedge core_clk);
        if (seen_req_ready[lane] !== 1'b0 && waited > 12) begin
          fail($sformatf("req%0d_ready high while the lane's retries wait behind its stalled output",
                         lane));
          break;
        end
        if (seen_req_ready[(lane + 1) % LANES] === 1'b1) begin
          others_open = 1'b1;
        end
      end
      if (completions_seen != seen) begin
        fail($sformatf("context clear completed while retries of lane %0d wait behind its stalled output",
                       lane));
      end
      if (!others_open) begin
        fail($sformatf("req%0d_ready stayed low although the lane has no retries",
                       (lane + 1) % LANES));
      end
      ready_percent[lane] = 100;
      wait_commands(600, "context clear with held retries");
      foreach (keys[i]) begin
        hold(keys[i], 1'b0);
      end
      wait_requests(600, "held retries");
      configure(pasid, table_of[pasid]);
      wait_commands(500);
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
    // by the invalidation, waits in its window for an entry. The retries of
    // the other lanes take turns with this lane's, so its later retries to
    // the same bank arrive behind the new request. Only they can free an
    // entry, so they must be the bank's candidate.
    static task window_rule(int lane, logic [1:0] bank);
      key_t keepers [4];
      key_t keys [$];
      key_t key;
      logic [19:0] pasid;
      int keeper_lane;
      int unsigned base;
      int unsigned fetched;
      int unsigned seen;
      int released;

      pasid = pasids[lane];
      keeper_lane = (lane + 1) % LANES;
      for (int i = 0; i < 4; i++) begin
        keepers[i] = new_key(pasids[4 + lane], 2'(i), 8'(40 + i));
        redescribe(keepers[i]);
        hold(keepers[i], 1'b1);
        request(keeper_lane, keepers[i]);
        wait_fetch(keepers[i], 1, 300);
      end
      for (int other = 2; other < 4; other++) begin
        for (int i = 0; i < 5; i++) begin
          key = new_key(pasid, 2'(i), 8'(30 + 5 * other + i));
          redescribe(key);
          hold(key, 1'b1);
          request((lane + other) % LANES, key);
          wait_fetch(key, 1, 300);
          keys.push_back(key);
        end
      end
      base = accepted[lane];
      for (int i = 0; i < 16; i++) begin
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
      for (int i = 0; i < 4; i++) begin
        fetched = 0;
        foreach (keys[k]) begin
          fetched += fetches_of(keys[k]) > 0;
        end
        if (accepted[lane] - base + 10 <= fetched + 1) begin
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

    static task run(string test);
      start_up();
      case (test)
        "workload":    test_workload();
        "peak":        test_peak();
        "latency":     test_latency();
        "miss":        test_miss();
        "invalidate":  test_invalidate();
        "ecc":         test_ecc();
        "context":     test_context();
        "pressure":    test_pressure();
        "core_reset":  test_core_reset();
        "cmd_reset":   test_cmd_reset();
        "random":      test_random();
        default:       fail($sformatf("unknown test %s", test));
      endcase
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
