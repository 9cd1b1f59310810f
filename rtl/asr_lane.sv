// ----------------------------------------------------------------------
// asr_lane.sv : request lane, from ingress to resolved output
// ----------------------------------------------------------------------

module asr_lane
  import asr_pkg::*;
(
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

  // Next state of the window, for the registered request bits. The
  // acceptance comes late from the allocator, so every figure that it
  // changes is built both ways and picked by it at the end.
  logic [WINDOW_DEPTH-1:0]                   valid_early;
  logic [WINDOW_DEPTH-1:0]                   valid_next;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older_next;
  logic [WINDOW_DEPTH-1:0]                   fault_next;
  logic [WINDOW_DEPTH-1:0][1:0]              bank_next;
  logic [WINDOW_DEPTH-1:0][7:0]              set_next;
  logic [WINDOW_DEPTH-1:0]                   retry_next;

  assign valid_early = (win_valid_q & ~fault_remove) | insert;
  assign valid_next = valid_early & ~issue_remove;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      fault_next[i] = insert[i] ? ck_fault : win_q[i].fault;
      bank_next[i] = insert[i] ? cx_bank_q : win_q[i].bank;
      set_next[i] = insert[i] ? cx_set_q : win_q[i].rec.set;
      retry_next[i] = insert[i] ? cx_retry_q : win_q[i].rec.is_retry;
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
  logic [OUT_SLOTS-1:0]            drain_q;
  logic [RSP_W-1:0]                slot_word_q [OUT_SLOTS];
  logic [2:0][2:0]                 free_slot_q;
  logic                            slot_free_q;

  logic                  out_valid_q;
  logic [RSP_W-1:0]      out_word_q;
  logic [2:0]            out_slot_q;
  logic [2:0]            out_ptr_q;

  logic [2:0]            fault_slot;
  logic [2:0]            issue_slot;
  logic                  take;
  logic [OUT_SLOTS-1:0]  reserve_early;
  logic [OUT_SLOTS-1:0]  reserve_issue;
  logic [OUT_SLOTS-1:0]  fill_result;
  logic [OUT_SLOTS-1:0]  fill_replay;
  logic [OUT_SLOTS-1:0]  fill_fault;
  logic [OUT_SLOTS-1:0]  release_slot;
  logic [OUT_SLOTS-1:0]  release_q;
  logic [OUT_SLOTS-1:0]  free_slot;
  logic [OUT_SLOTS-1:0]  busy_early;
  logic [OUT_SLOTS-1:0]  busy_next;
  logic [OUT_SLOTS-1:0]  filled_next;
  logic [3:0]            free_count;
  logic [3:0][2:0]       free_early;
  logic [2:0][2:0]       free_issued;
  logic [2:0][2:0]       free_slot_next;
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
    free_slot = release_q;
    if (take) begin
      free_slot[out_slot_q] = 1'b1;
    end
  end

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

  assign busy_early = (busy_q | reserve_early) & ~free_slot;
  assign busy_next = busy_early | (reserve_issue & {OUT_SLOTS{acc_valid}});
  assign filled_next = (filled_q | fill_result | fill_replay | fill_fault) & ~free_slot;

  // Free slots before the issue: their count and the first four
  always_comb begin
    free_count = '0;
    free_early = '0;
    for (int s = 0; s < OUT_SLOTS; s++) begin
      if (!busy_early[s]) begin
        if (free_count < 4'd4) begin
          free_early[free_count[1:0]] = 3'(s);
        end
        free_count = free_count + 4'd1;
      end
    end
  end

  // The first three once the issue has taken its slot, one of the first four
  always_comb begin
    if (issue_slot == free_early[0]) begin
      free_issued = {free_early[3], free_early[2], free_early[1]};
    end else if (issue_slot == free_early[1]) begin
      free_issued = {free_early[3], free_early[2], free_early[0]};
    end else if (issue_slot == free_early[2]) begin
      free_issued = {free_early[3], free_early[1], free_early[0]};
    end else begin
      free_issued = {free_early[2], free_early[1], free_early[0]};
    end
  end

  assign free_slot_next = acc_valid ? free_issued : free_early[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      filled_q <= '0;
      drain_q <= '0;
      free_slot_q <= '0;
      slot_free_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      filled_q <= filled_next;
      drain_q <= (drain_q | ({OUT_SLOTS{drain_mark}} & filled_next)) & ~free_slot;
      free_slot_q <= free_slot_next;
      slot_free_q <= free_count > 4'(acc_valid);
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
      .enable      (fill_result[s] || fill_replay[s] || fill_fault[s]),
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

  logic [BANKS-1:0][WINDOW_DEPTH-1:0] cand_next;
  logic [BANKS-1:0]                   bank_any;
  logic [WINDOW_DEPTH-1:0]            fault_mask;
  logic [WINDOW_DEPTH-1:0]            fault_pick_next;
  logic                               fault_if_idle;
  logic                               fault_if_issue;
  logic                               fault_write_next;
  logic                               issue_allowed;
  logic [2:0]                         window_count;
  logic                               front_space_next;
  logic [BANKS-1:0][7:0]              cand_set_next;
  logic [BANKS-1:0]                   cand_retry_next;

  always_comb begin
    window_count = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      window_count = window_count + 3'(valid_early[i]);
    end
  end

  // An issue always leaves, so the front has room for one more then
  assign front_space_next = 3'(cx_go) + window_count < (acc_valid ? 3'd5 : 3'd4);

  assign fault_mask = valid_early & fault_next;
  assign fault_pick_next = oldest(fault_mask, older_next);

  // Keep one slot free for a replay in every cycle, and one for a fault
  assign fault_if_idle = fault_mask != '0 && free_count >= 4'd2;
  assign fault_if_issue = fault_mask != '0 && free_count >= 4'd3;
  assign fault_write_next = acc_valid ? fault_if_issue : fault_if_idle;

  always_comb begin
    if (acc_valid) begin
      issue_allowed = free_count >= (fault_if_issue ? 4'd4 : 4'd3);
    end else begin
      issue_allowed = free_count >= (fault_if_idle ? 4'd3 : 4'd2);
    end
  end

  // Per bank: the oldest entry, and the oldest once its candidate has left.
  // Retries go ahead of new requests, because a new request can wait for a
  // tracker entry that only a retry behind it would free.
  function automatic logic [WINDOW_DEPTH-1:0] retry_first(
      logic [WINDOW_DEPTH-1:0] mask, logic [WINDOW_DEPTH-1:0] retry,
      logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older);
    if ((mask & retry) != '0) begin
      return oldest(mask & retry, older);
    end
    return oldest(mask, older);
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [WINDOW_DEPTH-1:0] mask;
      logic [WINDOW_DEPTH-1:0] mask_issued;
      logic [WINDOW_DEPTH-1:0] pick;
      logic [WINDOW_DEPTH-1:0] pick_issued;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        mask[i] = valid_early[i] && !fault_next[i] && bank_next[i] == 2'(b);
      end
      mask_issued = mask & ~cand_q[b];
      pick = retry_first(mask, retry_next, older_next);
      pick_issued = retry_first(mask_issued, retry_next, older_next);
      if (acc_valid && acc_bank == 2'(b)) begin
        cand_next[b] = pick_issued;
        bank_any[b] = mask_issued != '0;
      end else begin
        cand_next[b] = pick;
        bank_any[b] = mask != '0;
      end
      cand_set_next[b] = '0;
      cand_retry_next[b] = 1'b0;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        cand_set_next[b] = cand_set_next[b] | ({8{cand_next[b][i]}} & set_next[i]);
        cand_retry_next[b] = cand_retry_next[b] | (cand_next[b][i] && retry_next[i]);
      end
    end
  end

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
    end else begin
      win_valid_q <= valid_next;
      older_q <= older_next;
      cand_q <= cand_next;
      win_bank_req_q <= bank_any & {BANKS{issue_allowed}};
      win_retry_q <= cand_retry_next;
      win_set_q <= cand_set_next;
      fault_write_q <= fault_write_next;
      fault_pick_q <= fault_pick_next;
      front_space_q <= front_space_next;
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

  logic [OUT_SLOTS-1:0] shown;
  logic [OUT_SLOTS-1:0] pending;
  logic                 load;
  logic [2:0]           pick;
  logic                 out_clk;

  always_comb begin
    shown = '0;
    shown[out_slot_q] = out_valid_q;
  end

  assign pending = filled_q & ~shown;
  assign load = (!out_valid_q || take) && pending != '0;

  // Round robin from the slot after the last one sent
  always_comb begin
    logic found;
    logic [2:0] index;
    found = 1'b0;
    pick = out_ptr_q;
    for (int k = 0; k < OUT_SLOTS; k++) begin
      index = out_ptr_q + 3'(k);
      if (!found && pending[index]) begin
        found = 1'b1;
        pick = index;
      end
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
      out_slot_q <= 3'd0;
      out_ptr_q <= 3'd0;
    end else begin
      out_valid_q <= load || (out_valid_q && !take);
      if (load) begin
        out_slot_q <= pick;
        out_ptr_q <= pick + 3'd1;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_word_q <= slot_word_q[pick];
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
    end
  end

endmodule
