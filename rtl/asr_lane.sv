// ----------------------------------------------------------------------
// asr_lane.sv : request lane, from ingress to resolved output
// ----------------------------------------------------------------------

module asr_lane
  import asr_pkg::*;
#(
  parameter int SHARE = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Requests
  input  logic                  req_valid,
  input  logic [REQ_W-1:0]      req_data,
  output logic                  req_ready,

  // Retries
  input  logic                  retry_valid,
  input  logic [REQ_W-1:0]      retry_word,
  input  logic [FETCH_ID_W-1:0] retry_entry,
  input  logic                  retry_pending,
  output logic                  retry_ready,

  // Context memory ports
  input  logic                  ctx_wr_valid,
  input  logic [7:0]            ctx_wr_index,
  input  logic [CTX_W-1:0]      ctx_wr_data,
  input  logic                  ctx_rd_valid,
  input  logic [7:0]            ctx_rd_index,
  output logic [CTX_W-1:0]      ctx_rd_data,
  input  logic                  fet_ctx_req,
  input  logic [7:0]            fet_ctx_index,
  output logic                  fet_ctx_gnt,
  output logic [CTX_W-1:0]      fet_ctx_data,
  output logic                  init_done,

  // Command unit
  input  logic                  stop,
  input  logic                  drain_mark,
  output logic                  front_empty,
  output logic                  drain_pending,

  // Issue window
  output logic [BANKS-1:0]      win_bank_req,
  output logic [BANKS-1:0]      win_retry,
  output logic [BANKS-1:0][7:0] win_set,
  output issue_rec_t            win_entry,
  input  logic                  acc_valid,
  input  logic [1:0]            acc_bank,
  output logic                  ctx_fault_retry_valid,
  output logic [FETCH_ID_W-1:0] ctx_fault_retry_entry,

  // Output queue
  input  logic                  res_valid,
  input  res_kind_t             res_kind,
  input  logic [2:0]            res_slot,
  input  logic [RSP_W-1:0]      res_word,
  output logic                  slot_free,
  input  logic                  replay_take,
  output logic [2:0]            replay_slot,
  input  logic                  replay_wr_valid,
  input  logic [2:0]            replay_wr_slot,
  input  logic [RSP_W-1:0]      replay_wr_word,

  // Resolved output
  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,
  input  logic                  rsp_ready
);

  typedef struct packed {
    logic       fault;
    logic [1:0] bank;
    issue_rec_t rec;
  } window_entry_t;

  // --------------------------------------------------------------------
  // Context initialization
  // --------------------------------------------------------------------

  logic [7:0] init_count_q;
  logic       init_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= 8'd0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_count_q <= init_count_q + 8'd1;
      init_done_q <= init_count_q == 8'hff;
    end
  end

  assign init_done = init_done_q;

  // --------------------------------------------------------------------
  // RQ: ingress register
  // --------------------------------------------------------------------

  logic                  rq_valid_q;
  req_word_t             rq_word_q;
  logic                  rq_retry_q;
  logic [FETCH_ID_W-1:0] rq_entry_q;
  logic                  front_space_q;
  logic                  port_busy;
  logic                  cx_go;
  logic                  rq_open;
  logic                  rq_load;
  logic                  rq_clk;

  // A command or fetch access to the context memory holds the request in RQ
  assign port_busy = !init_done_q || ctx_wr_valid || ctx_rd_valid || fet_ctx_req;
  assign cx_go = rq_valid_q && !stop && !port_busy && front_space_q;

  // Ready falls with the asynchronous assert of rst_n. New requests wait
  // while the tracker still holds retries of this lane.
  assign rq_open = rst_n && init_done_q && !stop && (!rq_valid_q || cx_go);
  assign retry_ready = rq_open && retry_valid;
  assign req_ready = rq_open && !retry_valid && !retry_pending;
  assign rq_load = retry_ready || (req_valid && req_ready);

  asr_clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (rq_load),
    .test_enable (test_enable),
    .gated_clk   (rq_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid_q <= 1'b0;
    end else begin
      rq_valid_q <= rq_load || (rq_valid_q && !cx_go);
    end
  end

  always_ff @(posedge rq_clk) begin
    rq_word_q <= retry_valid ? retry_word : req_data;
    rq_retry_q <= retry_valid;
    rq_entry_q <= retry_entry;
  end

  // --------------------------------------------------------------------
  // CX: context read and hash
  // --------------------------------------------------------------------

  key_t                  rq_key;
  logic                  ctx_enable;
  logic                  ctx_write;
  logic [7:0]            ctx_address;
  logic [CTX_W-1:0]      ctx_write_data;
  logic [CTX_W-1:0]      ctx_read_data;

  assign rq_key.pasid = rq_word_q.pasid;
  assign rq_key.granule = rq_word_q.va[56:21];

  // Port order: initialization, command write, command read, fetch, CX
  assign fet_ctx_gnt = fet_ctx_req && init_done_q && !ctx_wr_valid && !ctx_rd_valid;
  assign ctx_enable = !init_done_q || ctx_wr_valid || ctx_rd_valid || fet_ctx_gnt || cx_go;
  assign ctx_write = !init_done_q || ctx_wr_valid;
  assign ctx_write_data = init_done_q ? ctx_wr_data : '0;

  always_comb begin
    if (!init_done_q) begin
      ctx_address = init_count_q;
    end else if (ctx_wr_valid) begin
      ctx_address = ctx_wr_index;
    end else if (ctx_rd_valid) begin
      ctx_address = ctx_rd_index;
    end else if (fet_ctx_gnt) begin
      ctx_address = fet_ctx_index;
    end else begin
      ctx_address = rq_word_q.pasid[7:0];
    end
  end

  asr_sram_ctx u_ctx (
    .clk        (clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .address    (ctx_address),
    .write_data (ctx_write_data),
    .read_data  (ctx_read_data)
  );

  // Read data are valid only in the cycle after the read
  assign ctx_rd_data = ctx_read_data;
  assign fet_ctx_data = ctx_read_data;

  logic                  cx_valid_q;
  req_word_t             cx_word_q;
  logic                  cx_retry_q;
  logic [FETCH_ID_W-1:0] cx_entry_q;
  logic [1:0]            cx_bank_q;
  logic [7:0]            cx_set_q;
  logic                  cx_clk;

  asr_clock_gate u_cx_gate (
    .clk         (clk),
    .enable      (cx_go),
    .test_enable (test_enable),
    .gated_clk   (cx_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cx_valid_q <= 1'b0;
    end else begin
      cx_valid_q <= cx_go;
    end
  end

  always_ff @(posedge cx_clk) begin
    cx_word_q <= rq_word_q;
    cx_retry_q <= rq_retry_q;
    cx_entry_q <= rq_entry_q;
    cx_bank_q <= key_bank(rq_key);
    cx_set_q <= key_set(rq_key);
  end

  // --------------------------------------------------------------------
  // CK: context check
  // --------------------------------------------------------------------

  ctx_word_t  context_word;
  logic       ck_fault;
  issue_rec_t ck_rec;

  // The lane uses valid, tag and epoch; the fetch link reads the table base
  assign context_word = ctx_word_t'(ctx_read_data);
  assign ck_fault = !(context_word.valid && context_word.ctag == cx_word_q.pasid[19:8]);

  always_comb begin
    ck_rec = '0;
    ck_rec.key.pasid = cx_word_q.pasid;
    ck_rec.key.granule = cx_word_q.va[56:21];
    ck_rec.set = cx_set_q;
    ck_rec.epoch = context_word.epoch;
    ck_rec.offset = cx_word_q.va[20:0];
    ck_rec.rtag = cx_word_q.rtag;
    ck_rec.attr = cx_word_q.attr;
    ck_rec.is_retry = cx_retry_q;
    ck_rec.entry = cx_entry_q;
  end

  // --------------------------------------------------------------------
  // Issue window
  // --------------------------------------------------------------------

  logic [WINDOW_DEPTH-1:0]                   win_valid_q;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older_q;
  window_entry_t                             win_q [WINDOW_DEPTH];
  logic [BANKS-1:0][WINDOW_DEPTH-1:0]        cand_q;
  logic [BANKS-1:0]                          win_bank_req_q;
  logic [BANKS-1:0]                          win_retry_q;
  logic [BANKS-1:0][7:0]                     win_set_q;
  logic                                      fault_write_q;
  logic [WINDOW_DEPTH-1:0]                   fault_pick_q;

  logic [WINDOW_DEPTH-1:0] insert;
  logic [WINDOW_DEPTH-1:0] issue_remove;
  logic [WINDOW_DEPTH-1:0] fault_remove;

  // Insert into the first free entry. There is always one, because CX
  // takes a request only while CX and the window hold three or fewer.
  always_comb begin
    logic found;
    found = 1'b0;
    insert = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (!found && !win_valid_q[i]) begin
        found = 1'b1;
        insert[i] = cx_valid_q;
      end
    end
  end

  assign issue_remove = acc_valid ? cand_q[acc_bank] : '0;
  assign fault_remove = fault_write_q ? fault_pick_q : '0;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic entry_clk;

    asr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    window_entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q.fault <= ck_fault;
      entry_q.bank <= cx_bank_q;
      entry_q.rec <= ck_rec;
    end

    assign win_q[i] = entry_q;
  end

  // Next state of the window. The acceptance comes late from the allocator,
  // so every figure that it changes is built both ways and picked by it at
  // the end.
  logic [WINDOW_DEPTH-1:0]                   valid_early;
  logic [WINDOW_DEPTH-1:0]                   valid_next;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older_next;

  assign valid_early = (win_valid_q & ~fault_remove) | insert;
  assign valid_next = valid_early & ~issue_remove;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (insert[j]) begin
          older_next[i][j] = i != j;
        end else if (insert[i]) begin
          older_next[i][j] = 1'b0;
        end else begin
          older_next[i][j] = older_q[i][j];
        end
      end
    end
  end

  function automatic logic [WINDOW_DEPTH-1:0] oldest(
      logic [WINDOW_DEPTH-1:0] mask, logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older);
    logic [WINDOW_DEPTH-1:0] pick;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      pick[i] = mask[i];
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (j != i && mask[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // --------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------

  logic [OUT_SLOTS-1:0]            busy_q;
  logic [OUT_SLOTS-1:0]            filled_q;
  logic [OUT_SLOTS-1:0]            queued_q;
  logic [OUT_SLOTS-1:0]            drain_q;
  logic [RSP_W-1:0]                slot_word_q [OUT_SLOTS];
  logic [2:0][2:0]                 free_slot_q;
  logic                            slot_free_q;

  logic                  out_valid_q;
  logic [RSP_W-1:0]      out_word_q;
  logic [OUT_SLOTS-1:0]  shown_q;
  logic [OUT_SLOTS-1:0]  after_q;

  logic [2:0]            fault_slot;
  logic [2:0]            issue_slot;
  logic                  take;
  logic [OUT_SLOTS-1:0]  reserve_early;
  logic [OUT_SLOTS-1:0]  reserve_issue;
  logic [OUT_SLOTS-1:0]  fill_result;
  logic [OUT_SLOTS-1:0]  fill_replay;
  logic [OUT_SLOTS-1:0]  fill_fault;
  logic [OUT_SLOTS-1:0]  fill_any;
  logic [OUT_SLOTS-1:0]  release_slot;
  logic [OUT_SLOTS-1:0]  release_q;
  logic [OUT_SLOTS-1:0]  taken_slot;
  logic [OUT_SLOTS-1:0]  busy_kept;
  logic [OUT_SLOTS-1:0]  busy_next;
  logic [OUT_SLOTS-1:0]  filled_next;
  window_entry_t         fault_entry;
  rsp_word_t             fault_result;

  // Replay takes the first free slot, a context fault the next, an issue the next
  assign replay_slot = free_slot_q[0];
  assign fault_slot = replay_take ? free_slot_q[1] : free_slot_q[0];

  always_comb begin
    if (replay_take && fault_write_q) begin
      issue_slot = free_slot_q[2];
    end else if (replay_take || fault_write_q) begin
      issue_slot = free_slot_q[1];
    end else begin
      issue_slot = free_slot_q[0];
    end
  end

  assign take = rsp_valid && rsp_ready;

  always_comb begin
    reserve_early = '0;
    reserve_issue = '0;
    fill_result = '0;
    fill_replay = '0;
    fill_fault = '0;
    if (replay_take) begin
      reserve_early[replay_slot] = 1'b1;
    end
    if (fault_write_q) begin
      reserve_early[fault_slot] = 1'b1;
      fill_fault[fault_slot] = 1'b1;
    end
    reserve_issue[issue_slot] = 1'b1;
    if (res_valid && res_kind == RES_RESULT) begin
      fill_result[res_slot] = 1'b1;
    end
    if (replay_wr_valid) begin
      fill_replay[replay_wr_slot] = 1'b1;
    end
  end

  assign fill_any = fill_result | fill_replay | fill_fault;

  // A release from a bank frees its slot one cycle late, which keeps the
  // crossing from the far banks out of the slot count
  always_comb begin
    release_slot = '0;
    if (res_valid && res_kind == RES_RELEASE) begin
      release_slot[res_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_slot;
    end
  end

  // The shown slot is freed when the output is taken. rsp_ready comes late,
  // so it enters each slot register last.
  assign taken_slot = shown_q & {OUT_SLOTS{rsp_ready}};
  assign busy_kept = (busy_q | reserve_early) & ~release_q;
  assign busy_next = (busy_kept & ~taken_slot) | (reserve_issue & {OUT_SLOTS{acc_valid}});
  assign filled_next = (filled_q | fill_any) & ~release_q & ~taken_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      filled_q <= '0;
      drain_q <= '0;
    end else begin
      busy_q <= busy_next;
      filled_q <= filled_next;
      drain_q <= (drain_q | ({OUT_SLOTS{drain_mark}} & filled_next)) & ~release_q & ~taken_slot;
    end
  end

  assign slot_free = slot_free_q;
  assign drain_pending = drain_q != '0;

  // Context fault word
  always_comb begin
    fault_entry = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (fault_pick_q[i]) begin
        fault_entry = fault_entry | win_q[i];
      end
    end
  end

  assign fault_result = fault_word(ST_CTX_FAULT, fault_entry.rec.rtag, fault_entry.rec.attr);

  // Slot words
  for (genvar s = 0; s < OUT_SLOTS; s++) begin : g_slot
    logic slot_clk;

    asr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fill_any[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    logic [RSP_W-1:0] word_q;

    always_ff @(posedge slot_clk) begin
      word_q <= ({RSP_W{fill_result[s]}} & res_word)
              | ({RSP_W{fill_replay[s]}} & replay_wr_word)
              | ({RSP_W{fill_fault[s]}} & fault_result);
    end

    assign slot_word_q[s] = word_q;
  end

  // --------------------------------------------------------------------
  // Registered request bits and candidates
  // --------------------------------------------------------------------

  // Every pick below is made among the entries already in the window, from
  // registers alone. The entry written this cycle is the youngest, so it
  // only wins where the registered entries have nothing better, and its
  // context check, which comes late from the memory, decides at the end.
  logic [WINDOW_DEPTH-1:0]            entry_fault;
  logic [WINDOW_DEPTH-1:0]            entry_retry;
  logic                               new_fault;
  logic                               new_retry;
  logic [WINDOW_DEPTH-1:0]            fault_held;
  logic [WINDOW_DEPTH-1:0]            fault_pick_next;
  logic                               fault_any;
  logic [BANKS-1:0][WINDOW_DEPTH-1:0] cand_next;
  logic [BANKS-1:0]                   bank_any;
  logic [BANKS-1:0][7:0]              cand_set_next;
  logic [BANKS-1:0]                   cand_retry_next;
  logic [2:0]                         window_count;
  logic                               front_space_next;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      entry_fault[i] = win_q[i].fault;
      entry_retry[i] = win_q[i].rec.is_retry;
    end
  end

  assign new_fault = cx_valid_q && ck_fault;
  assign new_retry = cx_valid_q && !ck_fault && cx_retry_q;

  always_comb begin
    window_count = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      window_count = window_count + 3'(valid_early[i]);
    end
  end

  // An issue always leaves, so the front has room for one more then
  assign front_space_next = 3'(cx_go) + window_count < (acc_valid ? 3'd5 : 3'd4);

  // Oldest context fault
  assign fault_held = win_valid_q & ~fault_remove & entry_fault;
  assign fault_any = fault_held != '0 || new_fault;
  assign fault_pick_next = fault_held != '0 ? oldest(fault_held, older_q)
                                            : insert & {WINDOW_DEPTH{ck_fault}};

  // Per bank: the oldest retry, else the oldest entry, both before and
  // after the current candidate leaves. Retries go ahead of new requests,
  // because a new request can wait for a tracker entry that only a retry
  // behind it would free.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0][WINDOW_DEPTH-1:0] held;
      logic [1:0][WINDOW_DEPTH-1:0] pick;
      logic [1:0][7:0]              set;
      logic [1:0]                   retry;
      logic [1:0]                   any;
      logic                         new_here;
      logic                         issued;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        held[0][i] = win_valid_q[i] && !entry_fault[i] && win_q[i].bank == 2'(b);
      end
      held[1] = held[0] & ~cand_q[b];
      new_here = cx_valid_q && !ck_fault && cx_bank_q == 2'(b);
      for (int k = 0; k < 2; k++) begin
        logic [WINDOW_DEPTH-1:0] oldest_retry;
        logic [WINDOW_DEPTH-1:0] oldest_any;
        logic                    take_retry;
        logic                    take_new_retry;
        logic                    take_oldest;
        logic                    take_new;
        oldest_retry = oldest(held[k] & entry_retry, older_q);
        oldest_any = oldest(held[k], older_q);
        take_retry = (held[k] & entry_retry) != '0;
        take_new_retry = !take_retry && new_here && new_retry;
        take_oldest = !take_retry && !take_new_retry && held[k] != '0;
        take_new = !take_retry && !take_new_retry && held[k] == '0 && new_here;
        pick[k] = ({WINDOW_DEPTH{take_retry}} & oldest_retry)
                | ({WINDOW_DEPTH{take_oldest}} & oldest_any)
                | ({WINDOW_DEPTH{take_new_retry || take_new}} & insert);
        set[k] = {8{take_new_retry || take_new}} & cx_set_q;
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
          set[k] = set[k]
                 | ({8{take_retry && oldest_retry[i]}} & win_q[i].rec.set)
                 | ({8{take_oldest && oldest_any[i]}} & win_q[i].rec.set);
        end
        retry[k] = take_retry || take_new_retry;
        any[k] = held[k] != '0 || new_here;
      end
      issued = acc_valid && acc_bank == 2'(b);
      cand_next[b] = issued ? pick[1] : pick[0];
      cand_set_next[b] = issued ? set[1] : set[0];
      cand_retry_next[b] = issued ? retry[1] : retry[0];
      bank_any[b] = issued ? any[1] : any[0];
    end
  end

  // Rank of each free slot among the free ones, counted from slot 0
  function automatic logic [OUT_SLOTS-1:0][2:0] free_rank(logic [OUT_SLOTS-1:0] free);
    logic [OUT_SLOTS-1:0][2:0] rank;
    for (int s = 0; s < OUT_SLOTS; s++) begin
      rank[s] = '0;
      for (int j = 0; j < s; j++) begin
        rank[s] = rank[s] + 3'(free[j]);
      end
    end
    return rank;
  endfunction

  // The first three free slots
  function automatic logic [2:0][2:0] first_free(logic [OUT_SLOTS-1:0] free);
    logic [OUT_SLOTS-1:0][2:0] rank;
    logic [2:0][2:0]           first;
    rank = free_rank(free);
    first = '0;
    for (int s = 0; s < OUT_SLOTS; s++) begin
      for (int k = 0; k < 3; k++) begin
        if (free[s] && rank[s] == 3'(k)) begin
          first[k] = 3'(s);
        end
      end
    end
    return first;
  endfunction

  // Bit k set: more than k slots are free, for k up to three
  function automatic logic [3:0] more_free(logic [OUT_SLOTS-1:0] free);
    logic [OUT_SLOTS-1:0][2:0] rank;
    logic [3:0]                more;
    rank = free_rank(free);
    more = '0;
    for (int s = 0; s < OUT_SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (free[s] && rank[s] == 3'(k)) begin
          more[k] = 1'b1;
        end
      end
    end
    return more;
  endfunction

  // --------------------------------------------------------------------
  // Share of the tracker
  // --------------------------------------------------------------------

  // A request is counted from its grant until its result is written into a
  // slot. New requests wait in the window while SHARE are counted, so a
  // stalled output never holds more than SHARE tracker entries. Retries are
  // counted already and always go.
  logic [7:0] share_count_q;
  logic [7:0] share_left;
  logic [1:0] share_done;
  logic       share_grant;
  logic       share_open_next;

  assign share_done = 2'(res_valid && res_kind == RES_RESULT) + 2'(replay_wr_valid)
                    + 2'(fault_write_q && fault_entry.rec.is_retry);
  assign share_left = share_count_q - 8'(share_done);
  assign share_grant = acc_valid && !win_retry_q[acc_bank];

  // acc_valid comes late, so both outcomes are compared first
  assign share_open_next = share_grant ? share_left < 8'(SHARE - 1) : share_left < 8'(SHARE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_count_q <= '0;
    end else begin
      share_count_q <= share_left + 8'(share_grant);
    end
  end

  // Slot figures for the four outcomes of replay_take and rsp_ready, both
  // late inputs, which pick among them at the registers. Case v has a
  // replay when v[1] is set and the shown slot taken when v[0] is set.
  logic [3:0][2:0][2:0] free_slot_next;
  logic [3:0]           slot_free_next;
  logic [3:0]           fault_write_next;
  logic [3:0]           issue_allowed;
  logic [1:0]           outcome;

  for (genvar v = 0; v < 4; v++) begin : g_outcome
    localparam bit REPLAY = v >= 2;
    localparam bit TAKEN  = v % 2 == 1;

    logic [OUT_SLOTS-1:0] reserved;
    logic [OUT_SLOTS-1:0] freed;
    logic [OUT_SLOTS-1:0] free;
    logic [OUT_SLOTS-1:0] issue_mask;
    logic [2:0]           fault_at;
    logic [2:0]           issue_at;
    logic [3:0]           more;
    logic                 fault_if_idle;
    logic                 fault_if_issue;

    assign fault_at = REPLAY ? free_slot_q[1] : free_slot_q[0];

    always_comb begin
      if (REPLAY && fault_write_q) begin
        issue_at = free_slot_q[2];
      end else if (REPLAY || fault_write_q) begin
        issue_at = free_slot_q[1];
      end else begin
        issue_at = free_slot_q[0];
      end
    end

    always_comb begin
      reserved = '0;
      issue_mask = '0;
      if (REPLAY) begin
        reserved[free_slot_q[0]] = 1'b1;
      end
      if (fault_write_q) begin
        reserved[fault_at] = 1'b1;
      end
      issue_mask[issue_at] = 1'b1;
    end

    assign freed = TAKEN ? release_q | shown_q : release_q;
    assign free = ~((busy_q | reserved) & ~freed);
    assign more = more_free(free);
    assign free_slot_next[v] = acc_valid ? first_free(free & ~issue_mask) : first_free(free);
    assign slot_free_next[v] = acc_valid ? more[1] : more[0];

    // Keep one slot free for a replay in every cycle, and one for a fault
    assign fault_if_idle = fault_any && more[1];
    assign fault_if_issue = fault_any && more[2];
    assign fault_write_next[v] = acc_valid ? fault_if_issue : fault_if_idle;
    assign issue_allowed[v] = acc_valid ? (fault_if_issue ? more[3] : more[2])
                                        : (fault_if_idle ? more[2] : more[1]);
  end

  assign outcome = {replay_take, rsp_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid_q <= '0;
      older_q <= '0;
      cand_q <= '0;
      win_bank_req_q <= '0;
      win_retry_q <= '0;
      win_set_q <= '0;
      fault_write_q <= 1'b0;
      fault_pick_q <= '0;
      front_space_q <= 1'b0;
      free_slot_q <= '0;
      slot_free_q <= 1'b0;
    end else begin
      win_valid_q <= valid_next;
      older_q <= older_next;
      cand_q <= cand_next;
      win_bank_req_q <= bank_any & {BANKS{issue_allowed[outcome]}}
                      & (cand_retry_next | {BANKS{share_open_next}});
      win_retry_q <= cand_retry_next;
      win_set_q <= cand_set_next;
      fault_write_q <= fault_write_next[outcome];
      fault_pick_q <= fault_pick_next;
      front_space_q <= front_space_next;
      free_slot_q <= free_slot_next[outcome];
      slot_free_q <= slot_free_next[outcome];
    end
  end

  assign win_bank_req = win_bank_req_q;
  assign win_retry = win_retry_q;
  assign win_set = win_set_q;
  assign front_empty = !cx_valid_q && win_valid_q == '0;

  // The accepted entry, with the slot it reserves
  always_comb begin
    win_entry = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (cand_q[acc_bank][i]) begin
        win_entry = win_entry | win_q[i].rec;
      end
    end
    win_entry.slot = issue_slot;
  end

  // Context fault of a retried request
  logic                  fault_retry_valid_q;
  logic [FETCH_ID_W-1:0] fault_retry_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_retry_valid_q <= 1'b0;
      fault_retry_entry_q <= '0;
    end else begin
      fault_retry_valid_q <= fault_write_q && fault_entry.rec.is_retry;
      fault_retry_entry_q <= fault_entry.rec.entry;
    end
  end

  assign ctx_fault_retry_valid = fault_retry_valid_q;
  assign ctx_fault_retry_entry = fault_retry_entry_q;

  // --------------------------------------------------------------------
  // OUT: output register
  // --------------------------------------------------------------------

  // queued_q holds the filled slots not yet loaded into the output
  // register, which keeps the slot select on registers alone
  logic [OUT_SLOTS-1:0] pick;
  logic [OUT_SLOTS-1:0] pick_after;
  logic                 load;
  logic [RSP_W-1:0]     pick_word;
  logic                 out_clk;

  assign load = (!out_valid_q || take) && queued_q != '0;

  // Round robin from the slot after the last one sent. after_q marks the
  // slots above it, none after slot 7.
  function automatic logic [OUT_SLOTS-1:0] first_one(logic [OUT_SLOTS-1:0] bits);
    logic [OUT_SLOTS-1:0] first;
    logic                 seen;
    seen = 1'b0;
    for (int s = 0; s < OUT_SLOTS; s++) begin
      first[s] = bits[s] && !seen;
      seen = seen || bits[s];
    end
    return first;
  endfunction

  always_comb begin
    logic [OUT_SLOTS-1:0] upper;
    upper = queued_q & after_q;
    pick = upper != '0 ? first_one(upper) : first_one(queued_q);
    for (int s = 0; s < OUT_SLOTS; s++) begin
      pick_after[s] = (pick & ((OUT_SLOTS'(1) << s) - OUT_SLOTS'(1))) != '0;
    end
  end

  asr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      shown_q <= '0;
      queued_q <= '0;
      after_q <= '0;
    end else begin
      out_valid_q <= load || (out_valid_q && !take);
      queued_q <= (queued_q & ~(pick & {OUT_SLOTS{load}})) | fill_any;
      if (load) begin
        shown_q <= pick;
        after_q <= pick_after;
      end else if (take) begin
        shown_q <= '0;
      end
    end
  end

  always_comb begin
    pick_word = '0;
    for (int s = 0; s < OUT_SLOTS; s++) begin
      pick_word = pick_word | ({RSP_W{pick[s]}} & slot_word_q[s]);
    end
  end

  always_ff @(posedge out_clk) begin
    out_word_q <= pick_word;
  end

  assign rsp_valid = out_valid_q && rst_n;
  assign rsp_data = out_word_q;

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      accept_only_requested: assert (!acc_valid || win_bank_req_q[acc_bank]);
      replay_only_with_slot: assert (!replay_take || slot_free_q);
      window_never_overrun: assert (!cx_valid_q || win_valid_q != '1);
      result_into_reserved_slot: assert (!res_valid || (busy_q[res_slot] && !filled_q[res_slot]));
      replay_into_reserved_slot: assert (!replay_wr_valid || (busy_q[replay_wr_slot] && !filled_q[replay_wr_slot]));
      one_context_access: assert (!(ctx_wr_valid && ctx_rd_valid));
      share_never_exceeded: assert (share_count_q <= 8'(SHARE));
      share_never_below_zero: assert (share_count_q >= 8'(share_done));
    end
  end

endmodule
