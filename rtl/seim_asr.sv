// ----------------------------------------------------------------------
// seim_asr.sv : PASID address-space resolver, top level
// ----------------------------------------------------------------------

module seim_asr
  import asr_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               cmd_clk,
  input  logic               cmd_rst_n,

  input  logic               req0_valid,
  input  logic [REQ_W-1:0]   req0_data,
  output logic               req0_ready,
  input  logic               req1_valid,
  input  logic [REQ_W-1:0]   req1_data,
  output logic               req1_ready,
  input  logic               req2_valid,
  input  logic [REQ_W-1:0]   req2_data,
  output logic               req2_ready,
  input  logic               req3_valid,
  input  logic [REQ_W-1:0]   req3_data,
  output logic               req3_ready,

  output logic               rsp0_valid,
  output logic [RSP_W-1:0]   rsp0_data,
  input  logic               rsp0_ready,
  output logic               rsp1_valid,
  output logic [RSP_W-1:0]   rsp1_data,
  input  logic               rsp1_ready,
  output logic               rsp2_valid,
  output logic [RSP_W-1:0]   rsp2_data,
  input  logic               rsp2_ready,
  output logic               rsp3_valid,
  output logic [RSP_W-1:0]   rsp3_data,
  input  logic               rsp3_ready,

  output logic               fet_valid,
  output logic [FET_W-1:0]   fet_data,
  input  logic               fet_credit,

  input  logic               fil_valid,
  input  logic [FIL_W-1:0]   fil_data,
  output logic               fil_credit,

  input  logic               cmd_valid,
  input  logic [CMD_W-1:0]   cmd_data,
  output logic               cmd_ready,

  output logic               cpl_valid,
  output logic [CPL_W-1:0]   cpl_data,
  input  logic               cpl_ready,

  input  logic               scan_en,
  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in layout
  input  logic [16:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]        scan_out
);

  // --------------------------------------------------------------------
  // Resets and test controls
  // --------------------------------------------------------------------

  // The synchronized core reset also clears the command-side reset synchronizer, so that
  // the command side leaves reset after the core side
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic cmd_reset_n;
  logic test_enable;

  asr_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  asr_reset_sync u_cmd_rst_sync (
    .clk        (cmd_clk),
    .rst_n      (cmd_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cmd_reset_n)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // --------------------------------------------------------------------
  // Nets between the units
  // --------------------------------------------------------------------

  logic [LANES-1:0]                 lane_req_valid;
  logic [REQ_W-1:0]                 lane_req_data [LANES];
  logic [LANES-1:0]                 lane_req_ready;
  logic [LANES-1:0]                 lane_rsp_valid;
  logic [RSP_W-1:0]                 lane_rsp_data [LANES];
  logic [LANES-1:0]                 lane_rsp_ready;

  logic [LANES-1:0]                 retry_pending;
  logic [LANES-1:0]                 retry_valid;
  req_word_t                        retry_word [LANES];
  logic [FETCH_ID_W-1:0]            retry_entry [LANES];
  logic [LANES-1:0]                 retry_ready;
  logic [LANES-1:0]                 ctx_fault_retry_valid;
  logic [FETCH_ID_W-1:0]            ctx_fault_retry_entry [LANES];

  logic                             ctx_wr_valid;
  logic [7:0]                       ctx_wr_index;
  ctx_word_t                        ctx_wr_data;
  logic                             ctx_rd_valid;
  logic [7:0]                       ctx_rd_index;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only lane 0 serves the command unit's context reads
  ctx_word_t                        lane_ctx_rd_data [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]                 fet_ctx_req;
  logic [7:0]                       fet_ctx_index;
  logic [LANES-1:0]                 fet_ctx_gnt;
  ctx_word_t                        fet_ctx_data [LANES];
  logic [LANES-1:0]                 init_done;

  logic                             stop;
  logic                             drain_mark;
  logic [LANES-1:0]                 front_empty;
  logic [LANES-1:0]                 drain_pending;

  logic [LANES-1:0][BANKS-1:0]      win_bank_req;
  logic [LANES-1:0][BANKS-1:0]      win_retry;
  logic [LANES-1:0][BANKS-1:0][7:0] win_set;
  issue_rec_t [LANES-1:0]           win_entry;
  logic [LANES-1:0]                 acc_valid;
  logic [LANES-1:0][1:0]            acc_bank;
  logic [2:0]                       trk_free_new;
  logic                             trk_new_open;
  logic [2:0]                       new_grants;
  logic [BANKS-1:0]                 bank_can_take;
  logic [BANKS-1:0]                 bank_requested;
  logic [BANKS-1:0]                 bank_issue_valid;
  issue_rec_t [BANKS-1:0]           bank_issue;

  logic [BANKS-1:0]                 bank_res_valid;
  res_rec_t [BANKS-1:0]             bank_res;
  logic [LANES-1:0]                 lane_res_valid;
  res_kind_t [LANES-1:0]            lane_res_kind;
  logic [LANES-1:0][2:0]            lane_res_slot;
  logic [LANES-1:0][RSP_W-1:0]      lane_res_word;

  logic [BANKS-1:0]                 bank_done_valid;
  done_rec_t                        bank_done [BANKS];
  logic [BANKS-1:0]                 miss_valid;
  miss_rec_t                        miss [BANKS];
  logic [BANKS-1:0]                 mq_pop;

  logic [LANES-1:0]                 slot_free;
  logic [LANES-1:0]                 replay_take;
  logic [2:0]                       replay_slot [LANES];
  logic [LANES-1:0]                 replay_wr_valid;
  logic [2:0]                       replay_wr_slot [LANES];
  rsp_word_t                        replay_wr_word [LANES];

  logic [BANKS-1:0]                 inst_valid;
  logic [7:0]                       inst_set [BANKS];
  key_t                             inst_key [BANKS];
  way_word_t                        inst_word [BANKS];
  logic [1:0]                       inst_buf [BANKS];
  logic [BANKS-1:0]                 inst_taken;
  logic                             install_hold;

  logic                             inv_armed;
  logic                             inv_valid;
  inv_kind_t                        inv_kind;
  logic [19:0]                      inv_pasid;
  logic [35:0]                      inv_granule;
  logic                             wrap_clear;
  logic [BANKS-1:0]                 inv_key_done;
  logic [BANKS-1:0]                 bank_empty;
  logic                             mq_empty;
  logic                             replay_empty;
  logic                             retry_busy;
  logic                             replay_hold;

  logic                             fetch_req_valid;
  logic [FETCH_ID_W-1:0]            fetch_req_id;
  key_t                             fetch_req_key;
  logic [1:0]                       fetch_req_lane;
  logic                             fetch_req_taken;

  logic [FETCH_ID_W-1:0]            fill_id;
  key_t                             entry_key;
  logic [7:0]                       entry_epoch;
  logic                             entry_fetch_stale;
  logic                             entry_fetch_again;
  logic                             fill_wake_valid;
  logic [FETCH_ID_W-1:0]            fill_wake_id;
  logic [1:0]                       fill_wake_buf;
  logic                             fill_discard_valid;
  logic [FETCH_ID_W-1:0]            fill_discard_id;
  logic [FILL_BUFFERS-1:0]          buf_match_valid;
  key_t                             buf_key [FILL_BUFFERS];
  way_word_t                        buf_word [FILL_BUFFERS];
  status_t                          buf_status [FILL_BUFFERS];
  logic [FILL_BUFFERS-1:0]          buf_busy;
  logic                             buf_full;
  logic                             marker_seen_valid;
  logic [1:0]                       marker_buf;

  logic                             command_valid;
  logic [CMD_W-1:0]                 command_data;
  logic                             command_pop;
  logic                             completion_valid;
  logic [CPL_W-1:0]                 completion_data;
  logic                             completion_ready;
  logic                             command_flush;

  // --------------------------------------------------------------------
  // Lane ports
  // --------------------------------------------------------------------

  assign lane_req_valid[0] = req0_valid;
  assign lane_req_data[0] = req0_data;
  assign req0_ready = lane_req_ready[0];
  assign rsp0_valid = lane_rsp_valid[0];
  assign rsp0_data = lane_rsp_data[0];
  assign lane_rsp_ready[0] = rsp0_ready;

  assign lane_req_valid[1] = req1_valid;
  assign lane_req_data[1] = req1_data;
  assign req1_ready = lane_req_ready[1];
  assign rsp1_valid = lane_rsp_valid[1];
  assign rsp1_data = lane_rsp_data[1];
  assign lane_rsp_ready[1] = rsp1_ready;

  assign lane_req_valid[2] = req2_valid;
  assign lane_req_data[2] = req2_data;
  assign req2_ready = lane_req_ready[2];
  assign rsp2_valid = lane_rsp_valid[2];
  assign rsp2_data = lane_rsp_data[2];
  assign lane_rsp_ready[2] = rsp2_ready;

  assign lane_req_valid[3] = req3_valid;
  assign lane_req_data[3] = req3_data;
  assign req3_ready = lane_req_ready[3];
  assign rsp3_valid = lane_rsp_valid[3];
  assign rsp3_data = lane_rsp_data[3];
  assign lane_rsp_ready[3] = rsp3_ready;

  // --------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------

  asr_lane #(
    .SHARE (TRACKER_ENTRIES / 2)
  ) u_lane0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (test_enable),
    .req_valid             (lane_req_valid[0]),
    .req_data              (lane_req_data[0]),
    .req_ready             (lane_req_ready[0]),
    .retry_pending         (retry_pending[0]),
    .retry_valid           (retry_valid[0]),
    .retry_word            (retry_word[0]),
    .retry_entry           (retry_entry[0]),
    .retry_ready           (retry_ready[0]),
    .ctx_wr_valid          (ctx_wr_valid),
    .ctx_wr_index          (ctx_wr_index),
    .ctx_wr_data           (ctx_wr_data),
    .ctx_rd_valid          (ctx_rd_valid),
    .ctx_rd_index          (ctx_rd_index),
    .ctx_rd_data           (lane_ctx_rd_data[0]),
    .fet_ctx_req           (fet_ctx_req[0]),
    .fet_ctx_index         (fet_ctx_index),
    .fet_ctx_gnt           (fet_ctx_gnt[0]),
    .fet_ctx_data          (fet_ctx_data[0]),
    .init_done             (init_done[0]),
    .stop                  (stop),
    .drain_mark            (drain_mark),
    .front_empty           (front_empty[0]),
    .drain_pending         (drain_pending[0]),
    .win_bank_req          (win_bank_req[0]),
    .win_retry             (win_retry[0]),
    .win_set               (win_set[0]),
    .win_entry             (win_entry[0]),
    .acc_valid             (acc_valid[0]),
    .acc_bank              (acc_bank[0]),
    .ctx_fault_retry_valid (ctx_fault_retry_valid[0]),
    .ctx_fault_retry_entry (ctx_fault_retry_entry[0]),
    .res_valid             (lane_res_valid[0]),
    .res_kind              (lane_res_kind[0]),
    .res_slot              (lane_res_slot[0]),
    .res_word              (lane_res_word[0]),
    .slot_free             (slot_free[0]),
    .replay_take           (replay_take[0]),
    .replay_slot           (replay_slot[0]),
    .replay_wr_valid       (replay_wr_valid[0]),
    .replay_wr_slot        (replay_wr_slot[0]),
    .replay_wr_word        (replay_wr_word[0]),
    .rsp_valid             (lane_rsp_valid[0]),
    .rsp_data              (lane_rsp_data[0]),
    .rsp_ready             (lane_rsp_ready[0])
  );

  asr_lane #(
    .SHARE (TRACKER_ENTRIES / 2)
  ) u_lane1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (test_enable),
    .req_valid             (lane_req_valid[1]),
    .req_data              (lane_req_data[1]),
    .req_ready             (lane_req_ready[1]),
    .retry_pending         (retry_pending[1]),
    .retry_valid           (retry_valid[1]),
    .retry_word            (retry_word[1]),
    .retry_entry           (retry_entry[1]),
    .retry_ready           (retry_ready[1]),
    .ctx_wr_valid          (ctx_wr_valid),
    .ctx_wr_index          (ctx_wr_index),
    .ctx_wr_data           (ctx_wr_data),
    .ctx_rd_valid          (1'b0),
    .ctx_rd_index          (ctx_rd_index),
    .ctx_rd_data           (lane_ctx_rd_data[1]),
    .fet_ctx_req           (fet_ctx_req[1]),
    .fet_ctx_index         (fet_ctx_index),
    .fet_ctx_gnt           (fet_ctx_gnt[1]),
    .fet_ctx_data          (fet_ctx_data[1]),
    .init_done             (init_done[1]),
    .stop                  (stop),
    .drain_mark            (drain_mark),
    .front_empty           (front_empty[1]),
    .drain_pending         (drain_pending[1]),
    .win_bank_req          (win_bank_req[1]),
    .win_retry             (win_retry[1]),
    .win_set               (win_set[1]),
    .win_entry             (win_entry[1]),
    .acc_valid             (acc_valid[1]),
    .acc_bank              (acc_bank[1]),
    .ctx_fault_retry_valid (ctx_fault_retry_valid[1]),
    .ctx_fault_retry_entry (ctx_fault_retry_entry[1]),
    .res_valid             (lane_res_valid[1]),
    .res_kind              (lane_res_kind[1]),
    .res_slot              (lane_res_slot[1]),
    .res_word              (lane_res_word[1]),
    .slot_free             (slot_free[1]),
    .replay_take           (replay_take[1]),
    .replay_slot           (replay_slot[1]),
    .replay_wr_valid       (replay_wr_valid[1]),
    .replay_wr_slot        (replay_wr_slot[1]),
    .replay_wr_word        (replay_wr_word[1]),
    .rsp_valid             (lane_rsp_valid[1]),
    .rsp_data              (lane_rsp_data[1]),
    .rsp_ready             (lane_rsp_ready[1])
  );

  asr_lane #(
    .SHARE (TRACKER_ENTRIES / 2)
  ) u_lane2 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (test_enable),
    .req_valid             (lane_req_valid[2]),
    .req_data              (lane_req_data[2]),
    .req_ready             (lane_req_ready[2]),
    .retry_pending         (retry_pending[2]),
    .retry_valid           (retry_valid[2]),
    .retry_word            (retry_word[2]),
    .retry_entry           (retry_entry[2]),
    .retry_ready           (retry_ready[2]),
    .ctx_wr_valid          (ctx_wr_valid),
    .ctx_wr_index          (ctx_wr_index),
    .ctx_wr_data           (ctx_wr_data),
    .ctx_rd_valid          (1'b0),
    .ctx_rd_index          (ctx_rd_index),
    .ctx_rd_data           (lane_ctx_rd_data[2]),
    .fet_ctx_req           (fet_ctx_req[2]),
    .fet_ctx_index         (fet_ctx_index),
    .fet_ctx_gnt           (fet_ctx_gnt[2]),
    .fet_ctx_data          (fet_ctx_data[2]),
    .init_done             (init_done[2]),
    .stop                  (stop),
    .drain_mark            (drain_mark),
    .front_empty           (front_empty[2]),
    .drain_pending         (drain_pending[2]),
    .win_bank_req          (win_bank_req[2]),
    .win_retry             (win_retry[2]),
    .win_set               (win_set[2]),
    .win_entry             (win_entry[2]),
    .acc_valid             (acc_valid[2]),
    .acc_bank              (acc_bank[2]),
    .ctx_fault_retry_valid (ctx_fault_retry_valid[2]),
    .ctx_fault_retry_entry (ctx_fault_retry_entry[2]),
    .res_valid             (lane_res_valid[2]),
    .res_kind              (lane_res_kind[2]),
    .res_slot              (lane_res_slot[2]),
    .res_word              (lane_res_word[2]),
    .slot_free             (slot_free[2]),
    .replay_take           (replay_take[2]),
    .replay_slot           (replay_slot[2]),
    .replay_wr_valid       (replay_wr_valid[2]),
    .replay_wr_slot        (replay_wr_slot[2]),
    .replay_wr_word        (replay_wr_word[2]),
    .rsp_valid             (lane_rsp_valid[2]),
    .rsp_data              (lane_rsp_data[2]),
    .rsp_ready             (lane_rsp_ready[2])
  );

  asr_lane #(
    .SHARE (TRACKER_ENTRIES / 2)
  ) u_lane3 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (test_enable),
    .req_valid             (lane_req_valid[3]),
    .req_data              (lane_req_data[3]),
    .req_ready             (lane_req_ready[3]),
    .retry_pending         (retry_pending[3]),
    .retry_valid           (retry_valid[3]),
    .retry_word            (retry_word[3]),
    .retry_entry           (retry_entry[3]),
    .retry_ready           (retry_ready[3]),
    .ctx_wr_valid          (ctx_wr_valid),
    .ctx_wr_index          (ctx_wr_index),
    .ctx_wr_data           (ctx_wr_data),
    .ctx_rd_valid          (1'b0),
    .ctx_rd_index          (ctx_rd_index),
    .ctx_rd_data           (lane_ctx_rd_data[3]),
    .fet_ctx_req           (fet_ctx_req[3]),
    .fet_ctx_index         (fet_ctx_index),
    .fet_ctx_gnt           (fet_ctx_gnt[3]),
    .fet_ctx_data          (fet_ctx_data[3]),
    .init_done             (init_done[3]),
    .stop                  (stop),
    .drain_mark            (drain_mark),
    .front_empty           (front_empty[3]),
    .drain_pending         (drain_pending[3]),
    .win_bank_req          (win_bank_req[3]),
    .win_retry             (win_retry[3]),
    .win_set               (win_set[3]),
    .win_entry             (win_entry[3]),
    .acc_valid             (acc_valid[3]),
    .acc_bank              (acc_bank[3]),
    .ctx_fault_retry_valid (ctx_fault_retry_valid[3]),
    .ctx_fault_retry_entry (ctx_fault_retry_entry[3]),
    .res_valid             (lane_res_valid[3]),
    .res_kind              (lane_res_kind[3]),
    .res_slot              (lane_res_slot[3]),
    .res_word              (lane_res_word[3]),
    .slot_free             (slot_free[3]),
    .replay_take           (replay_take[3]),
    .replay_slot           (replay_slot[3]),
    .replay_wr_valid       (replay_wr_valid[3]),
    .replay_wr_slot        (replay_wr_slot[3]),
    .replay_wr_word        (replay_wr_word[3]),
    .rsp_valid             (lane_rsp_valid[3]),
    .rsp_data              (lane_rsp_data[3]),
    .rsp_ready             (lane_rsp_ready[3])
  );

  // --------------------------------------------------------------------
  // Crossbars
  // --------------------------------------------------------------------

  asr_req_xbar u_req_xbar (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .win_bank_req     (win_bank_req),
    .win_retry        (win_retry),
    .win_set          (win_set),
    .win_entry        (win_entry),
    .acc_valid        (acc_valid),
    .acc_bank         (acc_bank),
    .trk_free_new     (trk_free_new),
    .trk_new_open     (trk_new_open),
    .new_grants       (new_grants),
    .bank_can_take    (bank_can_take),
    .bank_requested   (bank_requested),
    .bank_issue_valid (bank_issue_valid),
    .bank_issue       (bank_issue)
  );

  asr_rsp_xbar u_rsp_xbar (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .bank_res_valid (bank_res_valid),
    .bank_res       (bank_res),
    .lane_res_valid (lane_res_valid),
    .lane_res_kind  (lane_res_kind),
    .lane_res_slot  (lane_res_slot),
    .lane_res_word  (lane_res_word)
  );

  // --------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------

  asr_bank u_bank0 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .bank_index       (2'd0),
    .bank_can_take    (bank_can_take[0]),
    .bank_requested   (bank_requested[0]),
    .bank_issue_valid (bank_issue_valid[0]),
    .bank_issue       (bank_issue[0]),
    .inst_valid       (inst_valid[0]),
    .inst_set         (inst_set[0]),
    .inst_key         (inst_key[0]),
    .inst_word        (inst_word[0]),
    .inst_buf         (inst_buf[0]),
    .inst_taken       (inst_taken[0]),
    .inv_valid        (inv_valid),
    .inv_kind         (inv_kind),
    .inv_pasid        (inv_pasid),
    .inv_granule      (inv_granule),
    .wrap_clear       (wrap_clear),
    .inv_key_done     (inv_key_done[0]),
    .bank_empty       (bank_empty[0]),
    .bank_res_valid   (bank_res_valid[0]),
    .bank_res         (bank_res[0]),
    .bank_done_valid  (bank_done_valid[0]),
    .bank_done        (bank_done[0]),
    .miss_valid       (miss_valid[0]),
    .miss             (miss[0]),
    .mq_pop           (mq_pop[0])
  );

  asr_bank u_bank1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .bank_index       (2'd1),
    .bank_can_take    (bank_can_take[1]),
    .bank_requested   (bank_requested[1]),
    .bank_issue_valid (bank_issue_valid[1]),
    .bank_issue       (bank_issue[1]),
    .inst_valid       (inst_valid[1]),
    .inst_set         (inst_set[1]),
    .inst_key         (inst_key[1]),
    .inst_word        (inst_word[1]),
    .inst_buf         (inst_buf[1]),
    .inst_taken       (inst_taken[1]),
    .inv_valid        (inv_valid),
    .inv_kind         (inv_kind),
    .inv_pasid        (inv_pasid),
    .inv_granule      (inv_granule),
    .wrap_clear       (wrap_clear),
    .inv_key_done     (inv_key_done[1]),
    .bank_empty       (bank_empty[1]),
    .bank_res_valid   (bank_res_valid[1]),
    .bank_res         (bank_res[1]),
    .bank_done_valid  (bank_done_valid[1]),
    .bank_done        (bank_done[1]),
    .miss_valid       (miss_valid[1]),
    .miss             (miss[1]),
    .mq_pop           (mq_pop[1])
  );

  asr_bank u_bank2 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .bank_index       (2'd2),
    .bank_can_take    (bank_can_take[2]),
    .bank_requested   (bank_requested[2]),
    .bank_issue_valid (bank_issue_valid[2]),
    .bank_issue       (bank_issue[2]),
    .inst_valid       (inst_valid[2]),
    .inst_set         (inst_set[2]),
    .inst_key         (inst_key[2]),
    .inst_word        (inst_word[2]),
    .inst_buf         (inst_buf[2]),
    .inst_taken       (inst_taken[2]),
    .inv_valid        (inv_valid),
    .inv_kind         (inv_kind),
    .inv_pasid        (inv_pasid),
    .inv_granule      (inv_granule),
    .wrap_clear       (wrap_clear),
    .inv_key_done     (inv_key_done[2]),
    .bank_empty       (bank_empty[2]),
    .bank_res_valid   (bank_res_valid[2]),
    .bank_res         (bank_res[2]),
    .bank_done_valid  (bank_done_valid[2]),
    .bank_done        (bank_done[2]),
    .miss_valid       (miss_valid[2]),
    .miss             (miss[2]),
    .mq_pop           (mq_pop[2])
  );

  asr_bank u_bank3 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .bank_index       (2'd3),
    .bank_can_take    (bank_can_take[3]),
    .bank_requested   (bank_requested[3]),
    .bank_issue_valid (bank_issue_valid[3]),
    .bank_issue       (bank_issue[3]),
    .inst_valid       (inst_valid[3]),
    .inst_set         (inst_set[3]),
    .inst_key         (inst_key[3]),
    .inst_word        (inst_word[3]),
    .inst_buf         (inst_buf[3]),
    .inst_taken       (inst_taken[3]),
    .inv_valid        (inv_valid),
    .inv_kind         (inv_kind),
    .inv_pasid        (inv_pasid),
    .inv_granule      (inv_granule),
    .wrap_clear       (wrap_clear),
    .inv_key_done     (inv_key_done[3]),
    .bank_empty       (bank_empty[3]),
    .bank_res_valid   (bank_res_valid[3]),
    .bank_res         (bank_res[3]),
    .bank_done_valid  (bank_done_valid[3]),
    .bank_done        (bank_done[3]),
    .miss_valid       (miss_valid[3]),
    .miss             (miss[3]),
    .mq_pop           (mq_pop[3])
  );

  // --------------------------------------------------------------------
  // Tracker and links
  // --------------------------------------------------------------------

  asr_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .test_enable           (test_enable),
    .trk_free_new          (trk_free_new),
    .trk_new_open          (trk_new_open),
    .new_grants            (new_grants),
    .miss_valid            (miss_valid),
    .miss                  (miss),
    .mq_pop                (mq_pop),
    .bank_done_valid       (bank_done_valid),
    .bank_done             (bank_done),
    .slot_free             (slot_free),
    .replay_take           (replay_take),
    .replay_slot           (replay_slot),
    .replay_wr_valid       (replay_wr_valid),
    .replay_wr_slot        (replay_wr_slot),
    .replay_wr_word        (replay_wr_word),
    .retry_pending         (retry_pending),
    .retry_valid           (retry_valid),
    .retry_word            (retry_word),
    .retry_entry           (retry_entry),
    .retry_ready           (retry_ready),
    .ctx_fault_retry_valid (ctx_fault_retry_valid),
    .ctx_fault_retry_entry (ctx_fault_retry_entry),
    .fetch_req_valid       (fetch_req_valid),
    .fetch_req_id          (fetch_req_id),
    .fetch_req_key         (fetch_req_key),
    .fetch_req_lane        (fetch_req_lane),
    .fetch_req_taken       (fetch_req_taken),
    .fill_id               (fill_id),
    .entry_key             (entry_key),
    .entry_epoch           (entry_epoch),
    .entry_fetch_stale     (entry_fetch_stale),
    .entry_fetch_again     (entry_fetch_again),
    .fill_wake_valid       (fill_wake_valid),
    .fill_wake_id          (fill_wake_id),
    .fill_wake_buf         (fill_wake_buf),
    .fill_discard_valid    (fill_discard_valid),
    .fill_discard_id       (fill_discard_id),
    .buf_match_valid       (buf_match_valid),
    .buf_key               (buf_key),
    .buf_word              (buf_word),
    .buf_status            (buf_status),
    .buf_busy              (buf_busy),
    .buf_full              (buf_full),
    .marker_seen_valid     (marker_seen_valid),
    .marker_buf            (marker_buf),
    .inv_armed             (inv_armed),
    .inv_valid             (inv_valid),
    .inv_kind              (inv_kind),
    .inv_pasid             (inv_pasid),
    .inv_granule           (inv_granule),
    .replay_hold           (replay_hold),
    .mq_empty              (mq_empty),
    .replay_empty          (replay_empty),
    .retry_busy            (retry_busy)
  );

  asr_fetch_link u_fetch_link (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .test_enable     (test_enable),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_id    (fetch_req_id),
    .fetch_req_key   (fetch_req_key),
    .fetch_req_lane  (fetch_req_lane),
    .fetch_req_taken (fetch_req_taken),
    .fet_ctx_req     (fet_ctx_req),
    .fet_ctx_index   (fet_ctx_index),
    .fet_ctx_gnt     (fet_ctx_gnt),
    .fet_ctx_data    (fet_ctx_data),
    .fet_valid       (fet_valid),
    .fet_data        (fet_data),
    .fet_credit      (fet_credit)
  );

  asr_fill_link u_fill_link (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (test_enable),
    .fil_valid          (fil_valid),
    .fil_data           (fil_data),
    .fil_credit         (fil_credit),
    .fill_id            (fill_id),
    .entry_key          (entry_key),
    .entry_epoch        (entry_epoch),
    .entry_fetch_stale  (entry_fetch_stale),
    .entry_fetch_again  (entry_fetch_again),
    .fill_wake_valid    (fill_wake_valid),
    .fill_wake_id       (fill_wake_id),
    .fill_wake_buf      (fill_wake_buf),
    .fill_discard_valid (fill_discard_valid),
    .fill_discard_id    (fill_discard_id),
    .buf_match_valid    (buf_match_valid),
    .buf_key            (buf_key),
    .buf_word           (buf_word),
    .buf_status         (buf_status),
    .buf_busy           (buf_busy),
    .buf_full           (buf_full),
    .marker_seen_valid  (marker_seen_valid),
    .marker_buf         (marker_buf),
    .inst_valid         (inst_valid),
    .inst_set           (inst_set),
    .inst_key           (inst_key),
    .inst_word          (inst_word),
    .inst_buf           (inst_buf),
    .inst_taken         (inst_taken),
    .install_hold       (install_hold),
    .inv_valid          (inv_valid),
    .inv_kind           (inv_kind),
    .inv_pasid          (inv_pasid),
    .inv_granule        (inv_granule)
  );

  // --------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------

  asr_cmd_unit u_cmd_unit (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .test_enable      (test_enable),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_pop      (command_pop),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .completion_ready (completion_ready),
    .command_flush    (command_flush),
    .init_done        (init_done),
    .stop             (stop),
    .drain_mark       (drain_mark),
    .front_empty      (front_empty),
    .drain_pending    (drain_pending),
    .ctx_wr_valid     (ctx_wr_valid),
    .ctx_wr_index     (ctx_wr_index),
    .ctx_wr_data      (ctx_wr_data),
    .ctx_rd_valid     (ctx_rd_valid),
    .ctx_rd_index     (ctx_rd_index),
    .ctx_rd_data      (lane_ctx_rd_data[0]),
    .bank_empty       (bank_empty),
    .inv_key_done     (inv_key_done),
    .wrap_clear       (wrap_clear),
    .mq_empty         (mq_empty),
    .replay_empty     (replay_empty),
    .retry_busy       (retry_busy),
    .replay_hold      (replay_hold),
    .install_hold     (install_hold),
    .inv_armed        (inv_armed),
    .inv_valid        (inv_valid),
    .inv_kind         (inv_kind),
    .inv_pasid        (inv_pasid),
    .inv_granule      (inv_granule)
  );

  asr_cmd_cdc u_cmd_cdc (
    .cmd_clk          (cmd_clk),
    .cmd_reset_n      (cmd_reset_n),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_ready        (cpl_ready),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_pop      (command_pop),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .completion_ready (completion_ready),
    .command_flush    (command_flush)
  );

endmodule
