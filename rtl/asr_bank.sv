// ----------------------------------------------------------------------
// asr_bank.sv : four-way descriptor bank with its pipeline
// ----------------------------------------------------------------------

module asr_bank
  import asr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [1:0]        bank_index,

  // Lookups
  output logic              bank_can_take,
  input  logic              bank_requested,
  input  logic              bank_issue_valid,
  input  issue_rec_t        bank_issue,

  // Installs
  input  logic              inst_valid,
  input  logic [7:0]        inst_set,
  input  key_t              inst_key,
  input  logic [WORD_W-1:0] inst_word,
  input  logic [1:0]        inst_buf,
  output logic              inst_taken,

  // Invalidation
  input  logic              inv_valid,
  input  inv_kind_t         inv_kind,
  input  logic [19:0]       inv_pasid,
  input  logic [35:0]       inv_granule,
  input  logic              wrap_clear,
  output logic              inv_key_done,
  output logic              bank_empty,

  // Results and misses
  output logic              bank_res_valid,
  output res_rec_t          bank_res,
  output logic              bank_done_valid,
  output done_rec_t         bank_done,
  output logic              miss_valid,
  output miss_rec_t         miss,
  input  logic              mq_pop
);

  // --------------------------------------------------------------------
  // Invalidation
  // --------------------------------------------------------------------

  key_t inv_key;
  logic inv_key_here;
  logic all_clear;

  assign inv_key.pasid = inv_pasid;
  assign inv_key.granule = inv_granule;
  assign inv_key_here = inv_valid && inv_kind == INV_KEY && key_bank(inv_key) == bank_index;
  assign all_clear = (inv_valid && inv_kind == INV_ALL) || wrap_clear;

  // --------------------------------------------------------------------
  // IS: operation start and way memory read
  // --------------------------------------------------------------------

  logic             clear_pending_q;
  key_t             clear_key_q;
  logic [7:0]       clear_set_q;
  logic [3:0]       queue_use_q;
  logic             is_lookup_q;
  logic             is_install_q;
  logic             is_clear_q;
  issue_rec_t       is_rec_q;
  logic [1:0]       is_buf_q;
  logic [WORD_W-1:0] is_word_q;

  logic             write_op_in_tc;
  logic             credit_ok;
  logic             lookup_start;
  logic             install_start;
  logic             clear_start;
  logic [7:0]       start_set;
  issue_rec_t       start_rec;
  logic [WAYS-1:0]  install_way;

  assign write_op_in_tc = is_install_q || is_clear_q;
  assign credit_ok = queue_use_q != 4'(MQ_DEPTH);

  // The bank takes no lookup while an install or clear is in IS or TC, so
  // every lookup that read a set is ahead of a write to it.
  assign bank_can_take = !inst_valid && !clear_pending_q && !write_op_in_tc && credit_ok;

  assign lookup_start = bank_issue_valid;
  assign clear_start = clear_pending_q && !write_op_in_tc;
  assign install_start = inst_valid && !clear_pending_q && !write_op_in_tc && credit_ok;
  assign inst_taken = install_start;

  // The crossbar drives every field but the set to zero while the bank
  // cannot take a lookup, so only the key needs a select
  always_comb begin
    start_rec = bank_issue;
    start_rec.set = start_set;
    if (install_start) begin
      start_rec.key = inst_key;
    end
    if (clear_start) begin
      start_rec.key = clear_key_q;
    end
  end

  // Way memories
  logic [7:0]                  way_address;
  logic                        way_enable;
  logic [WAYS-1:0][WORD_W-1:0] way_data;

  // The memories read on every request, accepted or not, because the
  // acceptance settles too late for the enable. The set of a lookup comes
  // from the lanes' registers by the crossbar's grant, before bank_can_take
  // is known, so the install and clear sets, whose selects come from
  // registers, take precedence over it. An install reads its set in IS and
  // writes its way in TC.
  always_comb begin
    if (install_start) begin
      start_set = inst_set;
    end else if (clear_start) begin
      start_set = clear_set_q;
    end else begin
      start_set = bank_issue.set;
    end
  end

  assign way_enable = bank_requested || install_start || clear_start || is_install_q;
  assign way_address = is_install_q ? is_rec_q.set : start_set;

  asr_sram_way u_way0 (
    .clk        (clk),
    .enable     (way_enable),
    .write      (is_install_q && install_way[0]),
    .address    (way_address),
    .write_data (is_word_q),
    .read_data  (way_data[0])
  );

  asr_sram_way u_way1 (
    .clk        (clk),
    .enable     (way_enable),
    .write      (is_install_q && install_way[1]),
    .address    (way_address),
    .write_data (is_word_q),
    .read_data  (way_data[1])
  );

  asr_sram_way u_way2 (
    .clk        (clk),
    .enable     (way_enable),
    .write      (is_install_q && install_way[2]),
    .address    (way_address),
    .write_data (is_word_q),
    .read_data  (way_data[2])
  );

  asr_sram_way u_way3 (
    .clk        (clk),
    .enable     (way_enable),
    .write      (is_install_q && install_way[3]),
    .address    (way_address),
    .write_data (is_word_q),
    .read_data  (way_data[3])
  );

  // Pending KEY clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b0;
    end else if (inv_key_here) begin
      clear_pending_q <= 1'b1;
    end else if (clear_start) begin
      clear_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_key_here) begin
      clear_key_q <= inv_key;
      clear_set_q <= key_set(inv_key);
    end
  end

  // Bank request register. Its gate opens on a request from any lane,
  // because the acceptance comes too late for the gate's enable.
  logic is_clk;
  logic word_clk;
  logic is_load;

  assign is_load = bank_requested || install_start || clear_start;

  asr_clock_gate u_is_gate (
    .clk         (clk),
    .enable      (is_load),
    .test_enable (test_enable),
    .gated_clk   (is_clk)
  );

  asr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (install_start),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_lookup_q <= 1'b0;
      is_install_q <= 1'b0;
      is_clear_q <= 1'b0;
    end else begin
      is_lookup_q <= lookup_start;
      is_install_q <= install_start;
      is_clear_q <= clear_start;
    end
  end

  always_ff @(posedge is_clk) begin
    is_rec_q <= start_rec;
    is_buf_q <= inst_buf;
  end

  always_ff @(posedge word_clk) begin
    is_word_q <= inst_word;
  end

  // Valid bits, and the row of the set in TC, read in IS
  logic [SETS-1:0][WAYS-1:0] valid_q;
  logic                      row_write;
  logic [WAYS-1:0]           row_next;
  logic                      write_q;
  logic [7:0]                write_set_q;
  logic [WAYS-1:0]           write_row_q;
  logic [WAYS-1:0]           start_row;
  logic [WAYS-1:0]           is_row_q;
  logic [WAYS-1:0]           way_valid;

  assign way_valid = is_row_q;

  // --------------------------------------------------------------------
  // TC: tag compare, way select, install way
  // --------------------------------------------------------------------

  way_word_t        stored [WAYS];
  logic [TAG_W-1:0] op_tag;
  logic [WAYS-1:0]  tag_equal;
  logic [WAYS-1:0]  hit_way;
  logic [WAYS-1:0]  hit_pick;
  logic [WAYS-1:0]  key_way;
  logic [WAYS-1:0]  key_pick;
  logic [WAYS-1:0]  free_pick;
  logic [WAYS-1:0]  victim_way;
  logic             victim_used;
  logic [1:0]       victim_q;
  logic [WORD_W-1:0] selected_word;

  assign op_tag = key_tag(is_rec_q.key);

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign stored[w] = way_data[w];
    assign tag_equal[w] = {stored[w].tag_granule, stored[w].tag_pasid} == op_tag;
    assign key_way[w] = way_valid[w] && tag_equal[w];
    assign hit_way[w] = key_way[w] && stored[w].epoch == is_rec_q.epoch;
  end

  // A set holds one valid way per tag, but a flipped tag bit can make two
  // ways compare equal, so the first one is taken and its check fails in EC.
  assign hit_pick[0] = hit_way[0];
  assign hit_pick[1] = hit_way[1] && !hit_way[0];
  assign hit_pick[2] = hit_way[2] && !hit_way[1] && !hit_way[0];
  assign hit_pick[3] = hit_way[3] && !hit_way[2] && !hit_way[1] && !hit_way[0];

  assign key_pick[0] = key_way[0];
  assign key_pick[1] = key_way[1] && !key_way[0];
  assign key_pick[2] = key_way[2] && !key_way[1] && !key_way[0];
  assign key_pick[3] = key_way[3] && !key_way[2] && !key_way[1] && !key_way[0];

  assign free_pick[0] = !way_valid[0];
  assign free_pick[1] = !way_valid[1] && way_valid[0];
  assign free_pick[2] = !way_valid[2] && way_valid[1] && way_valid[0];
  assign free_pick[3] = !way_valid[3] && way_valid[2] && way_valid[1] && way_valid[0];

  assign victim_way = WAYS'(1) << victim_q;
  assign victim_used = key_way == '0 && way_valid == '1;

  // Install way: the way of this key, else the first free way, else the victim
  always_comb begin
    if (key_way != '0) begin
      install_way = key_pick;
    end else if (way_valid != '1) begin
      install_way = free_pick;
    end else begin
      install_way = victim_way;
    end
  end

  always_comb begin
    selected_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_word = selected_word | ({WORD_W{hit_pick[w]}} & way_data[w]);
    end
  end

  // TC register
  logic              tc_lookup_q;
  logic              tc_install_q;
  logic              tc_clear_q;
  logic              tc_hit_q;
  issue_rec_t        tc_rec_q;
  logic [1:0]        tc_buf_q;
  logic [WAYS-1:0]   tc_way_q;
  logic              tc_victim_used_q;
  logic [WAYS-1:0]   tc_row_q;
  logic [WORD_W-1:0] tc_word_q;
  logic              is_busy;
  logic              tc_clk;

  assign is_busy = is_lookup_q || is_install_q || is_clear_q;

  asr_clock_gate u_tc_gate (
    .clk         (clk),
    .enable      (is_busy),
    .test_enable (test_enable),
    .gated_clk   (tc_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_lookup_q <= 1'b0;
      tc_install_q <= 1'b0;
      tc_clear_q <= 1'b0;
      tc_hit_q <= 1'b0;
    end else begin
      tc_lookup_q <= is_lookup_q;
      tc_install_q <= is_install_q;
      tc_clear_q <= is_clear_q;
      tc_hit_q <= is_lookup_q && hit_way != '0;
    end
  end

  always_ff @(posedge tc_clk) begin
    tc_rec_q <= is_rec_q;
    tc_buf_q <= is_buf_q;
    tc_word_q <= selected_word;
    tc_victim_used_q <= victim_used;
    if (all_clear) begin
      tc_row_q <= '0;
    end else if (row_write && tc_rec_q.set == is_rec_q.set) begin
      tc_row_q <= row_next;
    end else begin
      tc_row_q <= way_valid;
    end
    if (is_lookup_q) begin
      tc_way_q <= hit_pick;
    end else if (is_install_q) begin
      tc_way_q <= install_way;
    end else begin
      tc_way_q <= key_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= 2'd0;
    end else if (tc_install_q && tc_victim_used_q) begin
      victim_q <= victim_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------
  // EC: resolved word, SEC-DED check, records for XR
  // --------------------------------------------------------------------

  rsp_word_t resolved;
  logic      word_error;
  logic      hit_clean;

  assign resolved = resolve(way_word_t'(tc_word_q), tc_rec_q.offset, tc_rec_q.rtag, tc_rec_q.attr);
  assign word_error = ecc_error(tc_word_q);
  assign hit_clean = tc_hit_q && !word_error;

  res_rec_t   result_next;
  done_rec_t  done_next;
  miss_rec_t  miss_next;

  always_comb begin
    result_next.lane = tc_rec_q.lane;
    result_next.slot = tc_rec_q.slot;
    result_next.kind = hit_clean ? RES_RESULT : RES_RELEASE;
    result_next.word = resolved;

    done_next.is_retry = tc_rec_q.is_retry;
    done_next.entry = tc_rec_q.entry;
    done_next.resolved = hit_clean;

    miss_next.kind = tc_install_q ? MQ_MARKER : MQ_MISS;
    miss_next.marker_buf = tc_buf_q;
    miss_next.lane = tc_rec_q.lane;
    miss_next.is_retry = tc_rec_q.is_retry;
    miss_next.entry = tc_rec_q.entry;
    miss_next.epoch = tc_rec_q.epoch;
    miss_next.attr = tc_rec_q.attr;
    miss_next.rtag = tc_rec_q.rtag;
    miss_next.offset = tc_rec_q.offset;
    miss_next.key = tc_rec_q.key;
  end

  // EC register, which drives the XR outputs
  logic       ec_lookup_q;
  logic       ec_miss_valid_q;
  logic       ec_key_done_q;
  logic       ec_busy_q;
  res_rec_t   ec_res_q;
  done_rec_t  ec_done_q;
  miss_rec_t  ec_miss_q;
  logic       tc_busy;
  logic       ec_clk;

  assign tc_busy = tc_lookup_q || tc_install_q || tc_clear_q;

  asr_clock_gate u_ec_gate (
    .clk         (clk),
    .enable      (tc_busy),
    .test_enable (test_enable),
    .gated_clk   (ec_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ec_lookup_q <= 1'b0;
      ec_miss_valid_q <= 1'b0;
      ec_key_done_q <= 1'b0;
      ec_busy_q <= 1'b0;
    end else begin
      ec_lookup_q <= tc_lookup_q;
      ec_miss_valid_q <= (tc_lookup_q && !hit_clean) || tc_install_q;
      ec_key_done_q <= tc_clear_q;
      ec_busy_q <= tc_busy;
    end
  end

  always_ff @(posedge ec_clk) begin
    ec_res_q <= result_next;
    ec_done_q <= done_next;
    ec_miss_q <= miss_next;
  end

  // The clear pulse follows the valid write, one cycle after XR
  logic key_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_done_q <= 1'b0;
    end else begin
      key_done_q <= ec_key_done_q;
    end
  end

  assign bank_res_valid = ec_lookup_q;
  assign bank_res = ec_res_q;
  assign bank_done_valid = ec_lookup_q;
  assign bank_done = ec_done_q;
  assign miss_valid = ec_miss_valid_q;
  assign miss = ec_miss_q;
  assign inv_key_done = key_done_q;
  assign bank_empty = !is_busy && !tc_busy && !ec_busy_q && !clear_pending_q;

  // --------------------------------------------------------------------
  // Valid bit update
  // --------------------------------------------------------------------

  // One set is written per cycle by the operation that read it in TC: an
  // install sets its way, a KEY clear or a word with an error clears ways.
  // The row is built in EC and written at the end of XR from a register, so
  // the decode into the valid bits has a whole cycle. ALL and wrap clears win
  // over the write and drop the one in the register.
  assign row_write = tc_install_q || tc_clear_q || (tc_hit_q && word_error);

  always_comb begin
    if (tc_install_q) begin
      row_next = tc_row_q | tc_way_q;
    end else begin
      row_next = tc_row_q & ~tc_way_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || all_clear) begin
      write_q <= 1'b0;
    end else begin
      write_q <= row_write;
    end
  end

  always_ff @(posedge ec_clk) begin
    write_set_q <= tc_rec_q.set;
    write_row_q <= row_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || all_clear) begin
      valid_q <= '0;
    end else if (write_q) begin
      valid_q[write_set_q] <= write_row_q;
    end
  end

  // Row read for the operation in IS. The rows of the two writes not yet in
  // the valid bits are forwarded, the one built in EC first, because it is
  // the later. The TC register forwards the next one, so TC sees every write
  // of the operations ahead but the one just in front, as the install rules
  // expect.
  always_comb begin
    if (row_write && tc_rec_q.set == start_set) begin
      start_row = row_next;
    end else if (write_q && write_set_q == start_set) begin
      start_row = write_row_q;
    end else begin
      start_row = valid_q[start_set];
    end
  end

  always_ff @(posedge is_clk) begin
    if (all_clear) begin
      is_row_q <= '0;
    end else begin
      is_row_q <= start_row;
    end
  end

  // --------------------------------------------------------------------
  // Miss-queue credit
  // --------------------------------------------------------------------

  // Counts every lookup and install from IS until its record leaves the
  // miss queue, or until EC when it makes no record.
  logic no_record;

  assign no_record = tc_lookup_q && hit_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_use_q <= 4'd0;
    end else begin
      queue_use_q <= queue_use_q + 4'(lookup_start || install_start) - 4'(no_record) - 4'(mq_pop);
    end
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      issue_taken_when_able: assert (!bank_issue_valid || (bank_can_take && bank_requested));
      idle_issue_is_zero: assert (bank_can_take || bank_issue.key == '0);
      queue_use_in_range: assert (queue_use_q <= 4'(MQ_DEPTH));
      install_quiet_at_clear: assert (!(inv_valid || wrap_clear)
                                      || !(install_start || is_install_q || tc_install_q));
    end
  end

endmodule
