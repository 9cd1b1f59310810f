// ----------------------------------------------------------------------
// asr_tb_pkg.sv : testbench reference functions and shared state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package asr_tb_pkg;

  localparam int LANES        = 4;
  localparam int FILL_BUFFERS = 4;
  localparam int TAGS         = 4096;
  localparam int CREDIT_START = 16;

  localparam logic [2:0] ST_OK         = 3'd0;
  localparam logic [2:0] ST_CTX_FAULT  = 3'd1;
  localparam logic [2:0] ST_BOUNDS     = 3'd2;
  localparam logic [2:0] ST_PERM       = 3'd3;
  localparam logic [2:0] ST_FILL_ERROR = 3'd4;
  localparam logic [2:0] ST_UNMAPPED   = 3'd5;
  localparam logic [2:0] ST_DESC_FAULT = 3'd6;

  localparam logic [3:0] OP_CTX_WRITE = 4'd1;
  localparam logic [3:0] OP_CTX_CLEAR = 4'd2;
  localparam logic [3:0] OP_INV_KEY   = 4'd3;
  localparam logic [3:0] OP_INV_PASID = 4'd4;
  localparam logic [3:0] OP_INV_ALL   = 4'd5;

  // Tag of the word that the fabric returns for an address it does not hold.
  // No test uses PASID 0xfffff, so this word never matches a fetched key.
  localparam logic [45:0] UNMAPPED_TAG = '1;

  // ====================================================================
  // Run state
  // ====================================================================

  real  core_period = 0.952;
  real  cmd_period  = 1.25;
  logic core_clk    = 1'b0;
  logic cmd_clk     = 1'b0;
  logic core_rst_n  = 1'b1;
  logic cmd_rst_n   = 1'b1;

  // Ports that the sequences watch
  logic [3:0]  seen_req_valid;
  logic [3:0]  seen_req_ready;
  logic [3:0]  seen_rsp_valid;
  logic        seen_fet_valid;
  logic        seen_fil_credit;
  logic        seen_cmd_valid;
  logic        seen_cmd_ready;
  logic        seen_cpl_valid;
  logic [31:0] seen_cpl_data;

  longint unsigned watchdog_cycles = 60000;
  longint unsigned core_release_cycle = 0;

  // The ports do not show the tracker depth, so a build that sets
  // TRACKER_ENTRIES gives it to the bench as +tracker_entries
  int unsigned tracker_entries = 24;

  longint unsigned cycle = 0;
  int unsigned     errors = 0;
  int unsigned     max_errors = 20;
  bit              trace = 1'b0;
  int unsigned     core_resets = 0;

  function automatic longint unsigned now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void check_core_ports_low(string when);
    if (seen_req_ready !== 4'b0 || seen_rsp_valid !== 4'b0 || seen_fet_valid !== 1'b0 ||
        seen_fil_credit !== 1'b0) begin
      fail($sformatf("%s: reqN_ready %b rspN_valid %b fet_valid %b fil_credit %b not all low", when,
                     seen_req_ready, seen_rsp_valid, seen_fet_valid, seen_fil_credit));
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Own generator so that the runs repeat on every simulator
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5bd1_e995, seed};
    repeat (8) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ====================================================================
  // Hash, SEC-DED and word layouts
  // ====================================================================

  function automatic logic [9:0] hash_index(logic [19:0] pasid, logic [35:0] granule);
    logic [9:0] fold;
    fold = pasid[9:0] ^ pasid[19:10] ^ granule[19:10] ^ granule[29:20] ^ {4'b0, granule[35:30]};
    return granule[9:0] ^ fold;
  endfunction

  function automatic logic [1:0] bank_of(logic [19:0] pasid, logic [35:0] granule);
    logic [9:0] index;
    index = hash_index(pasid, granule);
    return index[1:0];
  endfunction

  function automatic logic [7:0] set_of(logic [19:0] pasid, logic [35:0] granule);
    logic [9:0] index;
    index = hash_index(pasid, granule);
    return index[9:2];
  endfunction

  // Granule whose low ten bits steer the key to one bank and set
  function automatic logic [35:0] steer_granule(logic [19:0] pasid, logic [25:0] upper,
                                                 logic [1:0] bank, logic [7:0] set);
    logic [35:0] granule;
    granule = {upper, 10'b0};
    granule[9:0] = {set, bank} ^ hash_index(pasid, granule);
    return granule;
  endfunction

  function automatic logic [45:0] tag_of(logic [19:0] pasid, logic [35:0] granule);
    return {granule[35:10], pasid};
  endfunction

  // Hamming positions of the 120 data bits, skipping powers of two
  function automatic logic [6:0] ecc_position(int bit_index);
    int found;
    found = -1;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        found++;
        if (found == bit_index) begin
          return 7'(position);
        end
      end
    end
    return 7'd0;
  endfunction

  logic [6:0] position_table [120];
  bit         position_ready = 1'b0;

  function automatic logic [7:0] ecc_bits(logic [119:0] data);
    logic [7:0] check;
    if (!position_ready) begin
      for (int j = 0; j < 120; j++) begin
        position_table[j] = ecc_position(j);
      end
      position_ready = 1'b1;
    end
    check = '0;
    for (int j = 0; j < 120; j++) begin
      if (data[j]) begin
        check[6:0] ^= position_table[j];
      end
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic logic [127:0] with_ecc(logic [127:0] word);
    word[127:120] = ecc_bits(word[119:0]);
    return word;
  endfunction

  function automatic logic [127:0] way_word(logic [45:0] tag, logic [7:0] epoch, logic [1:0] home,
                                            logic [11:0] target, logic [30:0] base,
                                            logic [8:0] lower, logic [8:0] upper,
                                            logic [2:0] perm);
    logic [127:0] word;
    word = '0;
    word[45:0]    = tag;
    word[53:46]   = epoch;
    word[55:54]   = home;
    word[67:56]   = target;
    word[98:68]   = base;
    word[107:99]  = lower;
    word[116:108] = upper;
    word[119:117] = perm;
    return with_ecc(word);
  endfunction

  function automatic logic [103:0] fault_result(logic [2:0] status, logic [11:0] rtag,
                                                logic [6:0] attr);
    logic [103:0] result;
    result = '0;
    result[11:0]  = rtag;
    result[14:12] = status;
    result[90:84] = attr;
    return result;
  endfunction

  // Result from a descriptor: reserved home, then bounds, then permission
  function automatic logic [103:0] descriptor_result(logic [127:0] word, logic [20:0] offset,
                                                     logic [11:0] rtag, logic [6:0] attr);
    logic [103:0] result;
    logic [8:0]   page;
    page = offset[20:12];
    if (word[55:54] == 2'd3) begin
      return fault_result(ST_DESC_FAULT, rtag, attr);
    end
    if (page < word[107:99] || page > word[116:108]) begin
      return fault_result(ST_BOUNDS, rtag, attr);
    end
    if ((attr[2:0] & ~word[119:117]) != 3'b000) begin
      return fault_result(ST_PERM, rtag, attr);
    end
    result = fault_result(ST_OK, rtag, attr);
    result[16:15] = word[55:54];
    result[28:17] = word[67:56];
    result[31:29] = word[119:117];
    result[83:32] = {word[98:68], offset};
    return result;
  endfunction

  function automatic logic [95:0] request_word(logic [19:0] pasid, logic [56:0] va,
                                               logic [11:0] rtag, logic [6:0] attr);
    return {attr, rtag, va, pasid};
  endfunction

  function automatic logic [47:0] fetch_address(logic [39:0] table_base, logic [35:0] granule);
    logic [51:0] address;
    address = {table_base, 12'b0} + {12'b0, granule, 4'b0};
    return address[51:4];
  endfunction

  function automatic logic [63:0] command_word(logic [3:0] opcode, logic [19:0] pasid,
                                               logic [39:0] table_base, logic [35:0] granule);
    logic [63:0] word;
    word = '0;
    word[3:0]  = opcode;
    word[23:4] = pasid;
    if (opcode == OP_CTX_WRITE) begin
      word[63:24] = table_base;
    end else if (opcode == OP_INV_KEY) begin
      word[59:24] = granule;
    end
    return word;
  endfunction

  // ====================================================================
  // Versioned reference state
  // ====================================================================

  // Every change of the context table or the descriptor memory opens a new
  // version. A command carries the version that was current when it was
  // queued, and its completion makes that version the oldest legal one.
  typedef struct packed {
    logic [31:0] version;
    logic        valid;
    logic [11:0] ctag;
    logic [39:0] table_base;
  } context_record_t;

  typedef struct packed {
    logic [31:0]  version;
    logic [127:0] word;
    logic         error;
  } memory_record_t;

  int unsigned     version = 0;
  int unsigned     completed_version = 0;
  int unsigned     completed_before = 0;
  longint unsigned completed_ps = 0;

  context_record_t context_history [256][$];
  memory_record_t  memory_history [logic [47:0]][$];
  int unsigned     epoch_count [256];

  // Fills sent with the error bit for an address that holds no error
  longint unsigned error_fill_ps [logic [47:0]][$];
  int unsigned     fetch_count [logic [47:0]];

  function automatic int unsigned open_version();
    version++;
    return version;
  endfunction

  function automatic void set_context(logic [7:0] index, logic valid, logic [11:0] ctag,
                                      logic [39:0] table_base);
    context_record_t record;
    record.version = version;
    record.valid = valid;
    record.ctag = ctag;
    record.table_base = table_base;
    context_history[index].push_back(record);
  endfunction

  function automatic void set_memory(logic [47:0] address, logic [127:0] word, logic error);
    memory_record_t record;
    record.version = version;
    record.word = word;
    record.error = error;
    memory_history[address].push_back(record);
  endfunction

  function automatic context_record_t context_at(logic [7:0] index, int unsigned at);
    context_record_t found;
    found = '0;
    for (int i = 0; i < context_history[index].size(); i++) begin
      if (context_history[index][i].version <= at) begin
        found = context_history[index][i];
      end
    end
    return found;
  endfunction

  function automatic memory_record_t memory_at(logic [47:0] address, int unsigned at);
    memory_record_t found;
    found = '0;
    found.word = with_ecc({82'b0, UNMAPPED_TAG});
    if (memory_history.exists(address)) begin
      for (int i = 0; i < memory_history[address].size(); i++) begin
        if (memory_history[address][i].version <= at) begin
          found = memory_history[address][i];
        end
      end
    end
    return found;
  endfunction

  function automatic memory_record_t memory_now(logic [47:0] address);
    return memory_at(address, version);
  endfunction

  // Core reset clears every context entry at once
  function automatic void reset_contexts();
    void'(open_version());
    for (int index = 0; index < 256; index++) begin
      set_context(8'(index), 1'b0, 12'b0, 40'b0);
      epoch_count[index] = 0;
    end
    completed_before = version;
    completed_version = version;
    completed_ps = now_ps();
  endfunction

  function automatic void complete_version(int unsigned done);
    if (done < completed_version) begin
      fail($sformatf("completion carries version %0d below %0d", done, completed_version));
    end
    completed_before = completed_version;
    completed_version = done;
    completed_ps = now_ps();
  endfunction

  function automatic int unsigned oldest_legal();
    if (completed_ps == now_ps()) begin
      return completed_before;
    end
    return completed_version;
  endfunction

  // ====================================================================
  // Requests in flight
  // ====================================================================

  typedef struct packed {
    logic [19:0] pasid;
    logic [56:0] va;
    logic [6:0]  attr;
  } request_t;

  typedef struct packed {
    logic        open;
    logic [19:0] pasid;
    logic [56:0] va;
    logic [6:0]  attr;
    logic [63:0] accept_cycle;
    logic [63:0] accept_ps;
  } pending_t;

  request_t    request_queue [LANES][$];
  pending_t    pending [LANES][TAGS];
  int unsigned open_count [LANES];
  int unsigned accepted [LANES];
  int unsigned resolved [LANES];
  logic [11:0] next_rtag [LANES] = '{default: '0};

  // Ready policy of each output: percent of cycles with rspN_ready high
  int unsigned ready_percent [LANES] = '{100, 100, 100, 100};

  // Latency of the last result of each lane, and status counts
  int unsigned last_latency [LANES];
  int unsigned status_count [8];

  // Results kept for a test to inspect while log_results is set
  typedef struct packed {
    logic [19:0] pasid;
    logic [35:0] granule;
    logic [63:0] accept_cycle;
    logic [2:0]  status;
  } result_record_t;

  bit             log_results = 1'b0;
  result_record_t result_log [$];

  function automatic int unsigned open_total();
    return open_count[0] + open_count[1] + open_count[2] + open_count[3];
  endfunction

  function automatic int unsigned queued_total();
    return request_queue[0].size() + request_queue[1].size() + request_queue[2].size()
         + request_queue[3].size();
  endfunction

  function automatic int unsigned resolved_total();
    return resolved[0] + resolved[1] + resolved[2] + resolved[3];
  endfunction

  function automatic void send(int lane, logic [19:0] pasid, logic [35:0] granule,
                               logic [20:0] offset, logic [6:0] attr);
    request_t request;
    request.pasid = pasid;
    request.va = {granule, offset};
    request.attr = attr;
    request_queue[lane].push_back(request);
  endfunction

  // Requests accepted before a core reset are lost with no result
  function automatic void drop_open_requests();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int rtag = 0; rtag < TAGS; rtag++) begin
        pending[lane][rtag].open = 1'b0;
      end
      open_count[lane] = 0;
    end
  endfunction

  // ====================================================================
  // Result check
  // ====================================================================

  function automatic logic [103:0] expected_from_memory(memory_record_t record, request_t request,
                                                        logic [11:0] rtag);
    logic [45:0] tag;
    tag = tag_of(request.pasid, request.va[56:21]);
    if (record.error) begin
      return fault_result(ST_FILL_ERROR, rtag, request.attr);
    end
    if (record.word[45:0] != tag) begin
      return fault_result(ST_UNMAPPED, rtag, request.attr);
    end
    return descriptor_result(record.word, request.va[20:0], rtag, request.attr);
  endfunction

  // A result is legal when some pair of context and memory versions between
  // the oldest legal one and the newest gives it, or when a fill of its
  // address carried the error bit while the request was open.
  function automatic bit result_legal(request_t request, logic [11:0] rtag, logic [103:0] result,
                                      longint unsigned accept_ps, output string expected);
    int unsigned     oldest;
    context_record_t context_entry;
    memory_record_t  memory_entry;
    logic [47:0]     address;
    logic [103:0]    candidate;
    logic [7:0]      index;
    oldest = oldest_legal();
    index = request.pasid[7:0];
    expected = "";
    for (int unsigned context_version = oldest; context_version <= version; context_version++) begin
      context_entry = context_at(index, context_version);
      if (!context_entry.valid || context_entry.ctag != request.pasid[19:8]) begin
        candidate = fault_result(ST_CTX_FAULT, rtag, request.attr);
        if (candidate == result) begin
          return 1'b1;
        end
        expected = {expected, $sformatf(" %h", candidate)};
        continue;
      end
      address = fetch_address(context_entry.table_base, request.va[56:21]);
      for (int unsigned memory_version = oldest; memory_version <= version; memory_version++) begin
        memory_entry = memory_at(address, memory_version);
        candidate = expected_from_memory(memory_entry, request, rtag);
        if (candidate == result) begin
          return 1'b1;
        end
        if (expected.len() < 400) begin
          expected = {expected, $sformatf(" %h", candidate)};
        end
      end
      if (result == fault_result(ST_FILL_ERROR, rtag, request.attr) &&
          error_fill_ps.exists(address)) begin
        for (int i = 0; i < error_fill_ps[address].size(); i++) begin
          if (error_fill_ps[address][i] > accept_ps) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_result(int lane, logic [103:0] result);
    logic [11:0] rtag;
    pending_t    entry;
    request_t    request;
    string       expected;
    string       why;
    rtag = result[11:0];
    why = "";
    entry = pending[lane][rtag];
    if (!entry.open) begin
      fail($sformatf("lane %0d result %h has rtag %h with no open request", lane, result, rtag));
      return;
    end
    request.pasid = entry.pasid;
    request.va = entry.va;
    request.attr = entry.attr;
    if (result[103:91] != 13'b0) begin
      fail($sformatf("lane %0d rtag %h reserved bits set: %h", lane, rtag, result));
    end
    if (!result_legal(request, rtag, result, entry.accept_ps, expected)) begin
      if (result[14:12] == ST_FILL_ERROR) begin
        why = " (fill error, but no fill of its address had the error bit after it was accepted)";
      end
      fail($sformatf("lane %0d rtag %h pasid %h va %h attr %h accepted at cycle %0d: result %h%s, legal:%s (versions %0d..%0d)",
                     lane, rtag, entry.pasid, entry.va, entry.attr, entry.accept_cycle, result, why,
                     expected, oldest_legal(), version));
    end
    if (trace) begin
      note($sformatf("result lane %0d rtag %h pasid %h va %h: %h", lane, rtag, entry.pasid, entry.va,
                     result));
    end
    if (log_results) begin
      result_log.push_back('{pasid: entry.pasid, granule: entry.va[56:21],
                             accept_cycle: entry.accept_cycle, status: result[14:12]});
    end
    pending[lane][rtag].open = 1'b0;
    open_count[lane]--;
    resolved[lane]++;
    status_count[result[14:12]]++;
    last_latency[lane] = int'(cycle - entry.accept_cycle);
  endfunction

  // ====================================================================
  // Fabric controls
  // ====================================================================

  int unsigned fetch_credits = 16;
  int unsigned fill_delay_min = 20;
  int unsigned fill_delay_max = 40;
  int unsigned credit_return_delay = 2;
  int unsigned reorder_percent = 0;
  int unsigned fill_spacing = 0;
  int unsigned error_percent = 0;
  int unsigned fabric_release_delay = 5;
  int unsigned fabric_credit_delay = 20;
  bit          hold_all = 1'b0;
  bit          hold_address [logic [47:0]];
  bit          error_once [logic [47:0]];
  int unsigned fills_sent = 0;
  int unsigned fill_credits_held = 0;
  int unsigned fill_credits_low = FILL_BUFFERS;
  int unsigned fetches_seen = 0;
  int unsigned fills_in_flight = 0;

  // Fetch ids by address, and the cycles of fills and fill credits
  int unsigned     fetch_ids [logic [47:0]][$];
  longint unsigned fill_cycles [$];
  longint unsigned credit_cycles [$];

  // Fill cycles by address
  longint unsigned fill_cycles_of [logic [47:0]][$];

  // Command channel
  typedef struct packed {
    logic [63:0] word;
    logic [31:0] version;
  } command_t;

  typedef struct packed {
    logic [23:0] seq;
    logic [3:0]  opcode;
    logic [3:0]  status;
    logic [31:0] version;
    logic [63:0] word;
  } expected_t;

  command_t    command_queue [$];
  expected_t   expected_completions [$];
  logic [39:0] table_of [logic [19:0]];
  int unsigned commands_sent = 0;
  int unsigned completions_seen = 0;
  int unsigned cpl_ready_percent = 100;
  longint unsigned last_completion_cycle = 0;

  function automatic void command(logic [3:0] opcode, logic [19:0] pasid, logic [39:0] table_base,
                                  logic [35:0] granule);
    command_t entry;
    entry.word = command_word(opcode, pasid, table_base, granule);
    entry.version = version;
    command_queue.push_back(entry);
    if (opcode == OP_CTX_WRITE || opcode == OP_CTX_CLEAR || opcode == OP_INV_PASID) begin
      epoch_count[pasid[7:0]]++;
    end
  endfunction

  function automatic void raw_command(logic [63:0] word);
    command_t entry;
    entry.word = word;
    entry.version = version;
    command_queue.push_back(entry);
  endfunction

endpackage
