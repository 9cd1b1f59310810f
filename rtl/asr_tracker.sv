// ----------------------------------------------------------------------
// asr_tracker.sv : parked misses, merge port, fetch, replay, retry
// ----------------------------------------------------------------------

module asr_tracker
  import asr_pkg::LANES, asr_pkg::BANKS, asr_pkg::MQ_DEPTH, asr_pkg::FILL_BUFFERS,
         asr_pkg::FETCH_ID_W, asr_pkg::key_t, asr_pkg::way_word_t, asr_pkg::status_t,
         asr_pkg::ST_OK, asr_pkg::rsp_word_t, asr_pkg::req_word_t, asr_pkg::miss_rec_t,
         asr_pkg::MQ_MISS, asr_pkg::MQ_MARKER, asr_pkg::done_rec_t, asr_pkg::inv_kind_t,
         asr_pkg::INV_INDEX, asr_pkg::INV_ALL, asr_pkg::resolve, asr_pkg::fault_word;
#(
  parameter int TRACKER_ENTRIES = 96
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  output logic [2:0]              trk_free_new,
  output logic                    trk_new_open,
  input  logic [2:0]              new_grants,

  input  logic [BANKS-1:0]        miss_valid,
  input  miss_rec_t               miss [BANKS],
  output logic [BANKS-1:0]        mq_pop,
  input  logic [BANKS-1:0]        bank_done_valid,
  input  done_rec_t               bank_done [BANKS],

  input  logic [LANES-1:0]        slot_free,
  output logic [LANES-1:0]        replay_take,
  input  logic [2:0]              replay_slot [LANES],
  output logic [LANES-1:0]        replay_wr_valid,
  output logic [2:0]              replay_wr_slot [LANES],
  output rsp_word_t               replay_wr_word [LANES],

  output logic [LANES-1:0]        retry_pending,
  output logic [LANES-1:0]        retry_valid,
  output req_word_t               retry_word [LANES],
  output logic [FETCH_ID_W-1:0]   retry_entry [LANES],
  input  logic [LANES-1:0]        retry_ready,
  input  logic [LANES-1:0]        ctx_fault_retry_valid,
  input  logic [FETCH_ID_W-1:0]   ctx_fault_retry_entry [LANES],

  output logic                    fetch_req_valid,
  output logic [FETCH_ID_W-1:0]   fetch_req_id,
  output key_t                    fetch_req_key,
  output logic [1:0]              fetch_req_lane,
  input  logic                    fetch_req_taken,

  input  logic [FETCH_ID_W-1:0]   fill_id,
  output key_t                    entry_key,
  output logic [7:0]              entry_epoch,
  output logic                    entry_fetch_stale,
  output logic                    entry_fetch_again,
  input  logic                    fill_wake_valid,
  input  logic [FETCH_ID_W-1:0]   fill_wake_id,
  input  logic [1:0]              fill_wake_buf,
  input  logic                    fill_discard_valid,
  input  logic [FETCH_ID_W-1:0]   fill_discard_id,
  input  logic [FILL_BUFFERS-1:0] buf_match_valid,
  input  key_t                    buf_key [FILL_BUFFERS],
  input  way_word_t               buf_word [FILL_BUFFERS],
  input  status_t                 buf_status [FILL_BUFFERS],
  output logic [FILL_BUFFERS-1:0] buf_busy,
  input  logic                    buf_full,
  output logic                    marker_seen_valid,
  output logic [1:0]              marker_buf,

  input  logic                    inv_armed,
  input  logic                    inv_valid,
  input  inv_kind_t               inv_kind,
  input  logic [19:0]             inv_pasid,
  input  logic [35:0]             inv_granule,
  input  logic                    replay_hold,
  output logic                    mq_empty,
  output logic                    replay_empty,
  output logic                    retry_busy
);

  localparam int E      = TRACKER_ENTRIES;
  localparam int ID_W   = FETCH_ID_W;
  localparam int LEAVES = 1 << $clog2(E);
  localparam int GROUP  = 8;
  localparam int GROUPS = (E + GROUP - 1) / GROUP;
  localparam int QUARTER_GROUPS = (GROUPS + 3) / 4;
  localparam int QUEUE_W = $clog2(MQ_DEPTH);

  typedef logic [E-1:0]    vector_t;
  typedef logic [ID_W-1:0] id_t;

  typedef enum logic [1:0] {
    FETCH_NONE        = 2'd0,
    FETCH_QUEUED      = 2'd1,
    FETCH_OUTSTANDING = 2'd2,
    FETCH_STALE       = 2'd3
  } fetch_state_t;

  typedef enum logic [1:0] {
    OUT_READY   = 2'd0,
    OUT_MERGE   = 2'd1,
    OUT_PRIMARY = 2'd2
  } outcome_kind_t;

  // --------------------------------------------------------------------
  // Vector helpers
  // --------------------------------------------------------------------

  function automatic vector_t onehot(id_t index);
    vector_t result;
    for (int i = 0; i < E; i++) begin
      result[i] = index == id_t'(i);
    end
    return result;
  endfunction

  // Lowest set bit as {found, index}, found by a binary tree of two-way choices
  function automatic logic [ID_W:0] find_first(vector_t vector);
    logic [LEAVES-1:0]        padded;
    logic [2*LEAVES-1:1]      found;
    id_t                      index [2*LEAVES];
    padded = LEAVES'(vector);
    for (int i = 0; i < LEAVES; i++) begin
      found[LEAVES + i] = padded[i];
      index[LEAVES + i] = id_t'(i);
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      found[n] = found[2 * n] | found[2 * n + 1];
      index[n] = found[2 * n] ? index[2 * n] : index[2 * n + 1];
    end
    return {found[1], index[1]};
  endfunction

  // Round robin: lowest set bit at or above start, else lowest overall
  function automatic logic [ID_W:0] find_next(vector_t vector, id_t start);
    vector_t       upper;
    logic [ID_W:0] high;
    logic [ID_W:0] low;
    for (int i = 0; i < E; i++) begin
      upper[i] = vector[i] && id_t'(i) >= start;
    end
    high = find_first(upper);
    low = find_first(vector);
    return high[ID_W] ? high : low;
  endfunction

  function automatic id_t encode(vector_t vector);
    id_t result;
    result = '0;
    for (int i = 0; i < E; i++) begin
      result = result | ({ID_W{vector[i]}} & id_t'(i));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------

  vector_t      parked;
  vector_t      ready;
  vector_t      retry;
  vector_t      inflight;
  vector_t      refetch;
  vector_t      gave_up;
  vector_t      again;
  fetch_state_t fetch_state [E];
  id_t          wait_id [E];
  logic [1:0]   ready_buf [E];
  key_t         key [E];
  logic [7:0]   epoch [E];
  logic [1:0]   lane [E];

  vector_t      free;
  vector_t      queued;
  vector_t      mergeable;
  vector_t      stale;
  vector_t      lane_match [LANES];

  for (genvar i = 0; i < E; i++) begin : g_view
    assign free[i] = !parked[i] && !retry[i] && !inflight[i] && fetch_state[i] == FETCH_NONE;
    assign queued[i] = fetch_state[i] == FETCH_QUEUED;
    assign stale[i] = fetch_state[i] == FETCH_STALE;
    assign mergeable[i] = (queued[i] || fetch_state[i] == FETCH_OUTSTANDING || (stale[i] && refetch[i]))
                       && !again[i];
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_match[l][i] = lane[i] == 2'(l);
    end
  end

  // --------------------------------------------------------------------
  // Miss queues
  // --------------------------------------------------------------------

  logic [QUEUE_W:0]   queue_count [BANKS];
  logic [QUEUE_W:0]   queue_count_next [BANKS];
  logic [QUEUE_W-1:0] queue_read [BANKS];
  logic [QUEUE_W-1:0] queue_write [BANKS];
  miss_rec_t          queue_head [BANKS];
  logic [BANKS-1:0]   queue_busy;
  logic [BANKS-1:0]   queue_busy_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    miss_rec_t store [MQ_DEPTH];

    assign queue_count_next[b] = queue_count[b] + (QUEUE_W + 1)'(miss_valid[b])
                               - (QUEUE_W + 1)'(mq_pop[b]);
    assign queue_busy_next[b] = queue_count_next[b] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count[b] <= '0;
        queue_read[b] <= '0;
        queue_write[b] <= '0;
      end else begin
        queue_count[b] <= queue_count_next[b];
        if (miss_valid[b]) begin
          queue_write[b] <= queue_write[b] + 1'b1;
        end
        if (mq_pop[b]) begin
          queue_read[b] <= queue_read[b] + 1'b1;
        end
      end
    end

    for (genvar slot = 0; slot < MQ_DEPTH; slot++) begin : g_slot
      logic      slot_clk;
      miss_rec_t record;

      asr_clock_gate u_gate (
        .clk         (clk),
        .enable      (miss_valid[b] && queue_write[b] == QUEUE_W'(slot)),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record <= miss[b];
      end

      assign store[slot] = record;
    end

    assign queue_head[b] = store[queue_read[b]];
    assign queue_busy[b] = queue_count[b] != '0;
  end

  // --------------------------------------------------------------------
  // Merge port M0: round robin over the banks
  // --------------------------------------------------------------------

  logic       m1_valid;
  miss_rec_t  m1;
  miss_rec_t  m1_next;
  logic       m1_advance;
  logic       m1_load;
  logic [1:0] bank_pointer;
  logic [1:0] pointer_next;
  logic [1:0] bank_pick;
  logic [1:0] bank_pick_next;
  logic       bank_found;
  logic       bank_found_next;
  logic       m1_clk;

  // The pick is made a cycle ahead from the next queue counts and pointer, so that the
  // record mux starts from flops
  assign pointer_next = m1_load ? bank_pick + 2'd1 : bank_pointer;

  always_comb begin
    bank_found_next = 1'b0;
    bank_pick_next = pointer_next;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (queue_busy_next[2'(pointer_next + 2'(step))]) begin
        bank_found_next = 1'b1;
        bank_pick_next = 2'(pointer_next + 2'(step));
      end
    end
  end

  // The merge port takes nothing while an invalidation is armed, because its CAM then
  // compares the invalidation key, which is loaded into m1 for that time
  assign m1_load = bank_found & ~inv_armed & (~m1_valid | m1_advance);

  for (genvar b = 0; b < BANKS; b++) begin : g_pop
    assign mq_pop[b] = m1_load && bank_pick == 2'(b);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m1_valid <= 1'b0;
      bank_pointer <= 2'd0;
      bank_pick <= 2'd0;
      bank_found <= 1'b0;
    end else begin
      if (m1_load) begin
        m1_valid <= 1'b1;
      end else if (m1_advance) begin
        m1_valid <= 1'b0;
      end
      bank_pointer <= pointer_next;
      bank_pick <= bank_pick_next;
      bank_found <= bank_found_next;
    end
  end

  always_comb begin
    m1_next = queue_head[bank_pick];
    if (inv_armed) begin
      m1_next.key = key_t'({inv_granule, inv_pasid});
    end
  end

  asr_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (m1_load | inv_armed),
    .test_enable (test_enable),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1 <= m1_next;
  end

  // --------------------------------------------------------------------
  // Merge port M1: CAM over entries and fill buffers
  // --------------------------------------------------------------------

  vector_t                 cam_full;
  vector_t                 cam_index;
  vector_t                 wake_owner;
  vector_t                 merge_now;
  logic [FILL_BUFFERS-1:0] buffer_hit;
  logic                    m1_buffer_found;
  logic [1:0]              m1_buffer;

  assign wake_owner = fill_wake_valid ? onehot(fill_wake_id) : '0;

  for (genvar i = 0; i < E; i++) begin : g_cam
    assign cam_index[i] = key[i].pasid[7:0] == m1.key.pasid[7:0];
    assign cam_full[i] = cam_index[i] && key[i].pasid[19:8] == m1.key.pasid[19:8]
                      && key[i].granule == m1.key.granule;
  end

  assign merge_now = cam_full & mergeable;

  for (genvar b = 0; b < FILL_BUFFERS; b++) begin : g_buffer_cam
    assign buffer_hit[b] = buf_match_valid[b] && buf_key[b] == m1.key;
  end

  // A fetch whose fill wakes its waiters in this cycle is taken as a hit on that buffer
  always_comb begin
    m1_buffer_found = (merge_now & wake_owner) != '0;
    m1_buffer = fill_wake_buf;
    for (int b = FILL_BUFFERS - 1; b >= 0; b--) begin
      if (buffer_hit[b]) begin
        m1_buffer_found = 1'b1;
        m1_buffer = 2'(b);
      end
    end
  end

  // --------------------------------------------------------------------
  // Merge port M2: park
  // --------------------------------------------------------------------

  logic          m2_valid;
  miss_rec_t     m2;
  vector_t       m2_merge;
  logic          m2_buffer_found;
  logic [1:0]    m2_buffer;
  logic          m2_same;
  logic          m2_woken;
  logic [1:0]    m2_woken_buffer;
  key_t          m2_key;
  logic          m2_clk;
  vector_t       cam_vector;

  outcome_kind_t last_kind;
  id_t           last_id;
  logic [1:0]    last_buffer;

  outcome_kind_t base_kind;
  id_t           base_id;
  logic [1:0]    base_buffer;
  outcome_kind_t outcome_kind;
  id_t           outcome_id;
  logic [1:0]    outcome_buffer;

  logic          cand_valid;
  id_t           cand;
  logic          m2_stall;
  logic          m2_proceed;
  logic          m2_park;
  logic          alloc_now;
  id_t           park_entry;
  vector_t       park_vector;

  always_comb begin
    if (m2_same) begin
      base_kind = last_kind;
      base_id = last_id;
      base_buffer = last_buffer;
    end else if (m2_buffer_found) begin
      base_kind = OUT_READY;
      base_id = '0;
      base_buffer = m2_buffer;
    end else if (m2_merge != '0) begin
      base_kind = OUT_MERGE;
      base_id = encode(m2_merge);
      base_buffer = m2_buffer;
    end else begin
      base_kind = OUT_PRIMARY;
      base_id = '0;
      base_buffer = m2_buffer;
    end
  end

  // A merge meets its fill here at the latest, while M2 waits for a free entry
  always_comb begin
    outcome_kind = base_kind;
    outcome_id = base_id;
    outcome_buffer = base_buffer;
    if (m2_woken) begin
      outcome_kind = OUT_READY;
      outcome_buffer = m2_woken_buffer;
    end else if (base_kind == OUT_MERGE && fill_wake_valid && fill_wake_id == base_id) begin
      outcome_kind = OUT_READY;
      outcome_buffer = fill_wake_buf;
    end
  end

  assign m2_stall = m2_valid & (m2.kind == MQ_MISS) & ~m2.is_retry & ~cand_valid;
  assign m2_proceed = m2_valid & ~m2_stall;
  assign m2_park = m2_proceed & (m2.kind == MQ_MISS);
  assign alloc_now = m2_park & ~m2.is_retry;
  assign park_entry = m2.is_retry ? m2.entry : cand;
  assign park_vector = m2_park ? onehot(park_entry) : '0;
  assign m1_advance = m1_valid & (~m2_valid | m2_proceed);

  assign marker_seen_valid = m2_proceed & (m2.kind == MQ_MARKER);
  assign marker_buf = m2.marker_buf;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m2_valid <= 1'b0;
      m2_woken <= 1'b0;
      last_kind <= OUT_PRIMARY;
    end else begin
      if (m1_advance) begin
        m2_valid <= 1'b1;
      end else if (m2_proceed) begin
        m2_valid <= 1'b0;
      end
      if (m1_advance) begin
        m2_woken <= 1'b0;
      end else if (m2_stall && outcome_kind == OUT_READY) begin
        m2_woken <= 1'b1;
      end
      if (m2_park) begin
        last_kind <= outcome_kind == OUT_PRIMARY ? OUT_MERGE : outcome_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m2_park) begin
      last_id <= outcome_kind == OUT_PRIMARY ? park_entry : outcome_id;
      last_buffer <= outcome_buffer;
    end
    if (m2_stall) begin
      m2_woken_buffer <= outcome_buffer;
    end
  end

  asr_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_advance),
    .test_enable (test_enable),
    .gated_clk   (m2_clk)
  );

  // The record just ahead parks at this edge, so a record of the same key takes its outcome,
  // unless that outcome is a buffer that no longer matches. The key is kept twice, because
  // m2.key also loads every entry.
  always_ff @(posedge m2_clk) begin
    m2 <= m1;
    m2_key <= m1.key;
    m2_merge <= merge_now & ~wake_owner;
    m2_buffer_found <= m1_buffer_found;
    m2_buffer <= m1_buffer;
    m2_same <= m2_park && m1.kind == MQ_MISS && m1.key == m2_key
            && !(outcome_kind == OUT_READY && !buf_match_valid[outcome_buffer]);
  end

  // Invalidation match, registered from the armed CAM one cycle ahead of inv_valid
  always_ff @(posedge clk) begin
    cam_vector <= inv_kind == INV_INDEX ? cam_index : cam_full;
  end

  // --------------------------------------------------------------------
  // Free entry for a new miss
  // --------------------------------------------------------------------

  logic [ID_W:0] cand_next;

  // Each pick below is searched with its own entry left out and is replaced only when it is
  // used, so the late use signal only selects a register input. A pick stays good until its
  // own path uses it, because nothing else takes its entry out of the searched set, but an
  // invalidation drops the fetch and replay picks.
  assign cand_next = find_first(free & ~(cand_valid ? onehot(cand) : '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand <= '0;
    end else if (alloc_now || !cand_valid) begin
      cand_valid <= cand_next[ID_W];
      cand <= cand_next[ID_W-1:0];
    end
  end

  // --------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------

  // The free count lags the entries by three cycles, so the allocations of those cycles are
  // taken off again as it passes. Entries freed in that time are only counted later.
  logic [3:0]        group_count [GROUPS];
  logic [5:0]        quarter_count [4];
  logic signed [9:0] free_count;
  logic signed [9:0] free_count_next;
  logic [7:0]        reserved;
  logic [2:0]        done_new;
  logic              alloc_last;
  logic              alloc_before;
  logic signed [9:0] available;
  logic signed [9:0] unreserved;

  logic [3:0] group_next [GROUPS];
  logic [5:0] quarter_next [4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = 4'd0;
      for (int k = 0; k < GROUP; k++) begin
        if (g * GROUP + k < E) begin
          group_next[g] = group_next[g] + 4'(free[g * GROUP + k]);
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      quarter_next[q] = 6'd0;
      for (int g = q * QUARTER_GROUPS; g < (q + 1) * QUARTER_GROUPS; g++) begin
        if (g < GROUPS) begin
          quarter_next[q] = quarter_next[q] + 6'(group_count[g]);
        end
      end
    end
  end

  assign free_count_next = $signed(10'(quarter_count[0])) + $signed(10'(quarter_count[1]))
                         + $signed(10'(quarter_count[2])) + $signed(10'(quarter_count[3]))
                         - $signed({9'd0, alloc_before}) - $signed({9'd0, alloc_last})
                         - $signed({9'd0, alloc_now});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_count <= '{default: '0};
      quarter_count <= '{default: '0};
      free_count <= '0;
    end else begin
      group_count <= group_next;
      quarter_count <= quarter_next;
      free_count <= free_count_next;
    end
  end

  always_comb begin
    done_new = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      done_new = done_new + 3'(bank_done_valid[b] && !bank_done[b].is_retry && bank_done[b].resolved);
    end
    available = free_count - $signed({2'b00, reserved}) + $signed({7'd0, done_new});
  end

  // new_grants comes late from the allocator, so both results are built for each of its
  // values and picked by it at the end
  logic [2:0] free_new_by_grants [8];
  logic [7:0] new_open_by_grants;
  logic [7:0] reserved_by_grants [8];
  logic [7:0] reserved_base;

  assign reserved_base = reserved - 8'(done_new) - 8'(alloc_now);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      unreserved = available - $signed(10'(k));
      if (unreserved < 0) begin
        free_new_by_grants[k] = 3'd0;
      end else if (unreserved > 4) begin
        free_new_by_grants[k] = 3'd4;
      end else begin
        free_new_by_grants[k] = 3'(unreserved);
      end
      new_open_by_grants[k] = unreserved > 0;
      reserved_by_grants[k] = reserved_base + 8'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 8'd0;
      alloc_last <= 1'b0;
      alloc_before <= 1'b0;
      trk_free_new <= 3'd0;
      trk_new_open <= 1'b0;
    end else begin
      reserved <= reserved_by_grants[new_grants];
      alloc_last <= alloc_now;
      alloc_before <= alloc_last;
      trk_free_new <= free_new_by_grants[new_grants];
      trk_new_open <= new_open_by_grants[new_grants];
    end
  end

  // --------------------------------------------------------------------
  // Fetch selection
  // --------------------------------------------------------------------

  logic          fetch_pick_valid;
  id_t           fetch_pick;
  logic          retry_pick_valid;
  id_t           retry_pick;
  logic          fetch_wanted;
  logic          port_to_fetch;
  logic          fetch_load;
  logic [ID_W:0] fetch_next;
  logic          fetch_clk;

  // The fetch request and the retry path share one key read port. The fetch has it while its
  // register is empty, else a waiting retry pick has it first.
  assign fetch_wanted = fetch_pick_valid & ~inv_valid;
  assign port_to_fetch = fetch_wanted & (~fetch_req_valid | ~retry_pick_valid);
  assign fetch_load = port_to_fetch & (~fetch_req_valid | fetch_req_taken);
  assign fetch_next = find_next(queued & ~(fetch_pick_valid ? onehot(fetch_pick) : '0)
                              & ~(fetch_req_valid ? onehot(fetch_req_id) : '0), fetch_pick);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pick_valid <= 1'b0;
      fetch_pick <= '0;
      fetch_req_valid <= 1'b0;
    end else begin
      if (fetch_load || !fetch_wanted) begin
        fetch_pick_valid <= fetch_next[ID_W] & ~inv_valid;
        fetch_pick <= fetch_next[ID_W-1:0];
      end
      // A waiting request is dropped at an invalidation and picked again if it still stands
      if (fetch_load) begin
        fetch_req_valid <= 1'b1;
      end else if (fetch_req_taken | inv_valid) begin
        fetch_req_valid <= 1'b0;
      end
    end
  end

  asr_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  // --------------------------------------------------------------------
  // Key read port
  // --------------------------------------------------------------------

  vector_t    read_select;
  key_t       read_key;
  logic [1:0] read_lane;

  assign read_select = port_to_fetch ? onehot(fetch_pick) : onehot(retry_pick);

  always_comb begin
    read_key = '0;
    read_lane = '0;
    for (int i = 0; i < E; i++) begin
      read_key = read_key | ({$bits(key_t){read_select[i]}} & key[i]);
      read_lane = read_lane | ({2{read_select[i]}} & lane[i]);
    end
  end

  always_ff @(posedge fetch_clk) begin
    fetch_req_id <= fetch_pick;
    fetch_req_key <= read_key;
    fetch_req_lane <= read_lane;
  end

  // --------------------------------------------------------------------
  // Fill lookup
  // --------------------------------------------------------------------

  vector_t fill_select;

  assign fill_select = onehot(fill_id);

  always_comb begin
    entry_key = '0;
    entry_epoch = '0;
    entry_fetch_stale = 1'b0;
    entry_fetch_again = 1'b0;
    for (int i = 0; i < E; i++) begin
      entry_key = entry_key | ({$bits(key_t){fill_select[i]}} & key[i]);
      entry_epoch = entry_epoch | ({8{fill_select[i]}} & epoch[i]);
      entry_fetch_stale = entry_fetch_stale | (fill_select[i] & stale[i]);
      entry_fetch_again = entry_fetch_again | (fill_select[i] & again[i]);
    end
  end

  // --------------------------------------------------------------------
  // Payload SRAMs
  // --------------------------------------------------------------------

  // The payload of a parked miss is written one cycle after M2 from its own register, so
  // that the port check of the replay and retry reads starts from flops. The earliest read of
  // that entry comes one cycle later still.
  logic [LANES-1:0] payload_write;
  logic [LANES-1:0] retry_read;
  logic [63:0]      payload_data [LANES];
  id_t              replay_pick [LANES];
  id_t              write_entry;
  logic [39:0]      write_payload;
  logic             payload_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_write <= '0;
    end else begin
      payload_write <= m2_park ? LANES'(1) << m2.lane : '0;
    end
  end

  asr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (m2_park),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write_entry <= park_entry;
    write_payload <= {m2.attr, m2.rtag, m2.offset};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_payload
    logic enable;
    id_t  address;

    assign enable = payload_write[l] | replay_take[l] | retry_read[l];

    always_comb begin
      if (payload_write[l]) begin
        address = write_entry;
      end else if (replay_take[l]) begin
        address = replay_pick[l];
      end else begin
        address = retry_pick;
      end
    end

    asr_sram_payload u_payload (
      .clk        (clk),
      .enable     (enable),
      .write      (payload_write[l]),
      .address    (address),
      .write_data ({24'd0, write_payload}),
      .read_data  (payload_data[l])
    );
  end

  // --------------------------------------------------------------------
  // Replay, one path per lane
  // --------------------------------------------------------------------

  logic [LANES-1:0] replay_read;
  logic [LANES-1:0] give_up;
  logic [1:0]       replay_buffer [LANES];
  vector_t          replay_vector [LANES];

  // A ready entry that finds no free slot in its lane while every fill buffer
  // is in use gives up its buffer, so that a stalled output never holds one.
  // It is fetched again once its lane has a free slot (entry updates below).

  for (genvar l = 0; l < LANES; l++) begin : g_replay
    logic          pick_valid;
    logic [ID_W:0] pick_next;
    vector_t       select;
    logic [1:0]    pick_buffer;
    rsp_word_t     result;
    logic          read_clk;
    logic          write_clk;
    logic [1:0]    read_buffer;
    logic [2:0]    read_slot;
    logic [2:0]    write_slot;
    rsp_word_t     write_word;

    assign select = onehot(replay_pick[l]);
    assign replay_vector[l] = ready & lane_match[l];
    assign replay_take[l] = pick_valid && slot_free[l] && !replay_hold && !payload_write[l];
    assign give_up[l] = pick_valid && !slot_free[l] && !replay_hold && buf_full;
    assign pick_next = find_next(replay_vector[l] & ~(pick_valid ? select : '0), replay_pick[l]);

    always_comb begin
      pick_buffer = 2'd0;
      for (int i = 0; i < E; i++) begin
        pick_buffer = pick_buffer | ({2{select[i]}} & ready_buf[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pick_valid <= 1'b0;
        replay_pick[l] <= '0;
        replay_read[l] <= 1'b0;
        replay_wr_valid[l] <= 1'b0;
      end else begin
        if (replay_take[l] || give_up[l] || !pick_valid || inv_valid) begin
          pick_valid <= pick_next[ID_W] & ~inv_valid;
          replay_pick[l] <= pick_next[ID_W-1:0];
        end
        replay_read[l] <= replay_take[l];
        replay_wr_valid[l] <= replay_read[l];
      end
    end

    asr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (replay_take[l]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_buffer <= pick_buffer;
      read_slot <= replay_slot[l];
    end

    assign replay_buffer[l] = read_buffer;

    always_comb begin
      if (buf_status[replay_buffer[l]] == ST_OK) begin
        result = resolve(buf_word[replay_buffer[l]], payload_data[l][20:0], payload_data[l][32:21],
                         payload_data[l][39:33]);
      end else begin
        result = fault_word(buf_status[replay_buffer[l]], payload_data[l][32:21],
                            payload_data[l][39:33]);
      end
    end

    asr_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (replay_read[l]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_slot <= read_slot;
      write_word <= result;
    end

    assign replay_wr_slot[l] = write_slot;
    assign replay_wr_word[l] = write_word;
  end

  assign replay_empty = replay_read == '0 && replay_wr_valid == '0;

  // --------------------------------------------------------------------
  // Retry, one pick for all lanes
  // --------------------------------------------------------------------

  // Retries come only after an invalidation and are all taken before the next one, so the
  // lowest entry goes first
  logic [LANES-1:0] retry_stage;
  logic [LANES-1:0] lane_open;
  vector_t          retry_candidates;
  logic [ID_W:0]    retry_next;
  vector_t          retry_select;
  vector_t          retry_issue_vector;
  logic [1:0]       retry_lane;
  logic             retry_wanted;
  logic             retry_issue;

  assign lane_open = ~retry_stage & ~retry_valid;
  assign retry_select = onehot(retry_pick);

  always_comb begin
    retry_candidates = '0;
    for (int l = 0; l < LANES; l++) begin
      retry_candidates = retry_candidates | ({E{lane_open[l]}} & lane_match[l]);
    end
    retry_candidates = retry_candidates & retry;
  end

  always_comb begin
    retry_lane = '0;
    for (int i = 0; i < E; i++) begin
      retry_lane = retry_lane | ({2{retry_select[i]}} & lane[i]);
    end
  end

  assign retry_wanted = retry_pick_valid && lane_open[retry_lane] && !payload_write[retry_lane]
                     && !replay_take[retry_lane];
  assign retry_issue = retry_wanted & ~port_to_fetch;
  assign retry_issue_vector = retry_issue ? retry_select : '0;
  assign retry_next = find_first(retry_candidates & ~(retry_pick_valid ? retry_select : '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_pick_valid <= 1'b0;
      retry_pick <= '0;
    end else if (retry_issue || !retry_wanted) begin
      retry_pick_valid <= retry_next[ID_W];
      retry_pick <= retry_next[ID_W-1:0];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_retry
    key_t      stage_key;
    id_t       stage_entry;
    logic      stage_clk;
    logic      out_clk;
    req_word_t out_word;
    id_t       out_entry;

    assign retry_read[l] = retry_issue && retry_lane == 2'(l);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        retry_stage[l] <= 1'b0;
        retry_valid[l] <= 1'b0;
      end else begin
        retry_stage[l] <= retry_read[l];
        if (retry_stage[l]) begin
          retry_valid[l] <= 1'b1;
        end else if (retry_ready[l]) begin
          retry_valid[l] <= 1'b0;
        end
      end
    end

    asr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (retry_read[l]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_key <= read_key;
      stage_entry <= retry_pick;
    end

    asr_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (retry_stage[l]),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_word.pasid <= stage_key.pasid;
      out_word.va <= {stage_key.granule, payload_data[l][20:0]};
      out_word.rtag <= payload_data[l][32:21];
      out_word.attr <= payload_data[l][39:33];
      out_entry <= stage_entry;
    end

    assign retry_word[l] = out_word;
    assign retry_entry[l] = out_entry;
  end

  // --------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------

  vector_t inv_hit;
  vector_t wake_hit;
  vector_t discard_owner;
  vector_t fetch_owner;
  vector_t replay_taken;
  vector_t given_up;
  vector_t retry_done;
  vector_t lane_slot_free;
  vector_t fetch_again;

  assign inv_hit = !inv_valid ? '0 : inv_kind == INV_ALL ? '1 : cam_vector;
  assign discard_owner = fill_discard_valid ? onehot(fill_discard_id) : '0;
  assign fetch_owner = fetch_req_valid && fetch_req_taken ? onehot(fetch_req_id) : '0;

  always_comb begin
    replay_taken = '0;
    given_up = '0;
    retry_done = '0;
    lane_slot_free = '0;
    for (int l = 0; l < LANES; l++) begin
      replay_taken = replay_taken | (replay_take[l] ? onehot(replay_pick[l]) : '0);
      given_up = given_up | (give_up[l] ? onehot(replay_pick[l]) : '0);
      lane_slot_free = lane_slot_free | ({E{slot_free[l]}} & lane_match[l]);
      retry_done = retry_done | (ctx_fault_retry_valid[l] ? onehot(ctx_fault_retry_entry[l]) : '0);
    end
    for (int b = 0; b < BANKS; b++) begin
      retry_done = retry_done
                 | (bank_done_valid[b] && bank_done[b].is_retry && bank_done[b].resolved
                    ? onehot(bank_done[b].entry) : '0);
    end
  end

  for (genvar i = 0; i < E; i++) begin : g_entry
    logic       entry_clk;
    key_t       entry_key_q;
    logic [7:0] entry_epoch_q;
    logic [1:0] entry_lane_q;

    assign wake_hit[i] = fill_wake_valid && parked[i] && !ready[i] && !gave_up[i]
                      && wait_id[i] == fill_wake_id;
    assign fetch_again[i] = gave_up[i] && lane_slot_free[i] && !replay_hold;

    // Request side: an invalidation turns every parked request into a retry
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        parked[i] <= 1'b0;
        ready[i] <= 1'b0;
        retry[i] <= 1'b0;
        inflight[i] <= 1'b0;
      end else if (inv_hit[i] && parked[i]) begin
        parked[i] <= 1'b0;
        ready[i] <= 1'b0;
        retry[i] <= 1'b1;
      end else if (park_vector[i]) begin
        parked[i] <= 1'b1;
        ready[i] <= outcome_kind == OUT_READY;
        inflight[i] <= 1'b0;
      end else begin
        if (replay_taken[i]) begin
          parked[i] <= 1'b0;
          ready[i] <= 1'b0;
        end else if (given_up[i]) begin
          ready[i] <= 1'b0;
        end else if (wake_hit[i]) begin
          ready[i] <= 1'b1;
        end
        if (retry_issue_vector[i]) begin
          retry[i] <= 1'b0;
          inflight[i] <= 1'b1;
        end else if (retry_done[i]) begin
          inflight[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park_vector[i]) begin
        wait_id[i] <= outcome_kind == OUT_MERGE ? outcome_id : park_entry;
        ready_buf[i] <= outcome_buffer;
      end else if (given_up[i]) begin
        wait_id[i] <= id_t'(i);
      end else if (wake_hit[i]) begin
        ready_buf[i] <= fill_wake_buf;
      end
    end

    // An entry that gave up its buffer waits for a free slot in its lane and
    // is then fetched again under its own index. That fill is not installed,
    // so it matches no other miss, and no other miss merges with it.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        gave_up[i] <= 1'b0;
        again[i] <= 1'b0;
      end else if ((inv_hit[i] && parked[i]) || park_vector[i]) begin
        gave_up[i] <= 1'b0;
        again[i] <= 1'b0;
      end else if (given_up[i]) begin
        gave_up[i] <= 1'b1;
      end else if (fetch_again[i]) begin
        gave_up[i] <= 1'b0;
        again[i] <= 1'b1;
      end else if (wake_owner[i]) begin
        again[i] <= 1'b0;
      end
    end

    // Fetch side: a returned fill wins over an invalidation in the same cycle, because
    // that id is then no longer outstanding
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fetch_state[i] <= FETCH_NONE;
        refetch[i] <= 1'b0;
      end else if (wake_owner[i]) begin
        fetch_state[i] <= FETCH_NONE;
      end else if (discard_owner[i]) begin
        if ((refetch[i] || fetch_again[i] || (park_vector[i] && outcome_kind == OUT_PRIMARY))
            && !inv_hit[i]) begin
          fetch_state[i] <= FETCH_QUEUED;
        end else begin
          fetch_state[i] <= FETCH_NONE;
        end
        refetch[i] <= 1'b0;
      end else if (inv_hit[i] && parked[i]) begin
        if (fetch_state[i] == FETCH_QUEUED && !fetch_owner[i]) begin
          fetch_state[i] <= FETCH_NONE;
        end else if (fetch_state[i] != FETCH_NONE) begin
          fetch_state[i] <= FETCH_STALE;
        end
        refetch[i] <= 1'b0;
      end else if ((park_vector[i] && outcome_kind == OUT_PRIMARY) || fetch_again[i]) begin
        if (stale[i]) begin
          refetch[i] <= 1'b1;
        end else begin
          fetch_state[i] <= FETCH_QUEUED;
        end
      end else if (fetch_owner[i]) begin
        fetch_state[i] <= FETCH_OUTSTANDING;
      end
    end

    // Key, epoch and lane load only when a miss parks here
    asr_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_vector[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key_q <= m2.key;
      entry_epoch_q <= m2.epoch;
      entry_lane_q <= m2.lane;
    end

    assign key[i] = entry_key_q;
    assign epoch[i] = entry_epoch_q;
    assign lane[i] = entry_lane_q;
  end

  // --------------------------------------------------------------------
  // Status for the fill link and the command unit
  // --------------------------------------------------------------------

  logic [FILL_BUFFERS-1:0] buffer_holders;

  always_comb begin
    buffer_holders = '0;
    for (int i = 0; i < E; i++) begin
      buffer_holders[ready_buf[i]] = buffer_holders[ready_buf[i]] | ready[i];
    end
    for (int l = 0; l < LANES; l++) begin
      buffer_holders[replay_buffer[l]] = buffer_holders[replay_buffer[l]] | replay_read[l];
    end
    if (m2_valid && m2.kind == MQ_MISS && outcome_kind == OUT_READY) begin
      buffer_holders[outcome_buffer] = 1'b1;
    end
  end

  // A lane takes no new request while it has a retry left, so every retry passes CX first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_busy <= '0;
      retry_busy <= 1'b0;
      retry_pending <= '0;
    end else begin
      buf_busy <= buffer_holders;
      retry_busy <= retry != '0 || inflight != '0 || retry_stage != '0 || retry_valid != '0;
      for (int l = 0; l < LANES; l++) begin
        retry_pending[l] <= (retry & lane_match[l]) != '0 || retry_stage[l] || retry_valid[l];
      end
    end
  end

  assign mq_empty = queue_busy == '0 && !m1_valid && !m2_valid;

endmodule
