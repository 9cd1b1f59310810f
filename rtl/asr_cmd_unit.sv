// ----------------------------------------------------------------------
// asr_cmd_unit.sv : command execution and invalidation sequence
// ----------------------------------------------------------------------

module asr_cmd_unit
  import asr_pkg::LANES, asr_pkg::BANKS, asr_pkg::CMD_W, asr_pkg::CPL_W, asr_pkg::ctx_word_t,
         asr_pkg::cpl_word_t, asr_pkg::opcode_t, asr_pkg::OP_CTX_WRITE, asr_pkg::OP_CTX_CLEAR,
         asr_pkg::OP_INV_KEY, asr_pkg::OP_INV_PASID, asr_pkg::OP_INV_ALL, asr_pkg::inv_kind_t,
         asr_pkg::INV_KEY, asr_pkg::INV_INDEX, asr_pkg::INV_ALL;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             command_valid,
  input  logic [CMD_W-1:0] command_data,
  output logic             command_pop,
  output logic             completion_valid,
  output logic [CPL_W-1:0] completion_data,
  input  logic             completion_ready,
  input  logic             command_flush,

  input  logic [LANES-1:0] init_done,
  output logic             stop,
  output logic             drain_mark,
  input  logic [LANES-1:0] front_empty,
  input  logic [LANES-1:0] drain_pending,

  output logic             ctx_wr_valid,
  output logic [7:0]       ctx_wr_index,
  output ctx_word_t        ctx_wr_data,
  output logic             ctx_rd_valid,
  output logic [7:0]       ctx_rd_index,
  input  ctx_word_t        ctx_rd_data,

  input  logic [BANKS-1:0] bank_empty,
  input  logic [BANKS-1:0] inv_key_done,
  output logic             wrap_clear,

  input  logic             mq_empty,
  input  logic             replay_empty,
  input  logic             retry_busy,
  output logic             replay_hold,
  output logic             install_hold,
  output logic             inv_armed,

  output logic             inv_valid,
  output inv_kind_t        inv_kind,
  output logic [19:0]      inv_pasid,
  output logic [35:0]      inv_granule
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    HOLD,
    ARM,
    ACT,
    CLEAR,
    REOPEN,
    FINISH,
    REPORT
  } state_t;

  // Cycles a drain condition must hold, to cover status registered on either side
  localparam logic [2:0] QUIET_CYCLES  = 3'd4;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  state_t      state;
  logic [2:0]  count;
  logic        known_now;
  inv_kind_t   kind_now;
  logic        quiet;
  logic        settled;
  logic        done;

  logic [3:0]  opcode;
  logic [19:0] pasid;
  logic [35:0] granule;
  logic [39:0] table_base;
  logic [23:0] seq;
  logic [23:0] command_seq;
  logic        counted;
  logic        known;
  logic        dropped;
  ctx_word_t   context_word;
  logic        command_clk;
  logic        context_clk;

  // --------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------

  assign command_pop = state == IDLE && command_valid && init_done == '1;
  assign known_now = command_data[3:0] inside {OP_CTX_WRITE, OP_CTX_CLEAR, OP_INV_KEY, OP_INV_PASID,
                                               OP_INV_ALL};

  always_comb begin
    case (opcode_t'(command_data[3:0]))
      OP_INV_KEY: kind_now = INV_KEY;
      OP_INV_ALL: kind_now = INV_ALL;
      default:    kind_now = INV_INDEX;
    endcase
  end

  asr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_pop),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    opcode <= command_data[3:0];
    pasid <= command_data[23:4];
    granule <= command_data[59:24];
    table_base <= command_data[63:24];
    command_seq <= seq;
    known <= known_now;
    inv_kind <= kind_now;
  end

  // A cmd-side reset drops the completion of the command in hand and restarts the count.
  // The count steps one cycle after the pop, which is early enough because the next pop
  // comes two cycles later at the soonest.
  always_ff @(posedge clk) begin
    if (!reset_n || command_flush) begin
      counted <= 1'b0;
      seq <= '0;
    end else begin
      counted <= command_pop;
      if (counted) begin
        seq <= seq + 24'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
    end else if (command_pop) begin
      dropped <= 1'b0;
    end else if (command_flush) begin
      dropped <= 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  assign quiet = front_empty == '1 && bank_empty == '1 && mq_empty && !retry_busy;
  assign settled = bank_empty == '1 && mq_empty && replay_empty;
  assign done = drain_pending == '0 && !retry_busy;

  state_t     state_next;
  logic [2:0] count_next;

  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      IDLE: begin
        count_next = '0;
        if (command_pop) begin
          state_next = known_now ? DRAIN : REPORT;
        end
      end
      DRAIN: begin
        count_next = quiet ? count + 3'd1 : 3'd0;
        if (quiet && count == QUIET_CYCLES - 3'd1) begin
          state_next = HOLD;
          count_next = '0;
        end
      end
      HOLD: begin
        count_next = settled ? count + 3'd1 : 3'd0;
        if (settled && count == QUIET_CYCLES - 3'd1) begin
          state_next = ARM;
          count_next = '0;
        end
      end
      ARM: begin
        count_next = count + 3'd1;
        if (count == QUIET_CYCLES - 3'd1) begin
          state_next = ACT;
        end
      end
      ACT: begin
        count_next = '0;
        state_next = inv_kind == INV_KEY ? CLEAR : REOPEN;
      end
      CLEAR: begin
        if (inv_key_done != '0) begin
          state_next = REOPEN;
        end
      end
      REOPEN: begin
        count_next = count + 3'd1;
        if (count == SETTLE_CYCLES - 3'd1) begin
          state_next = FINISH;
          count_next = '0;
        end
      end
      FINISH: begin
        count_next = done ? count + 3'd1 : 3'd0;
        if (done && count == QUIET_CYCLES - 3'd1) begin
          state_next = REPORT;
        end
      end
      REPORT: begin
        if (completion_ready || dropped || command_flush) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------

  // Every control is a flop, because most of them reach all lanes, banks and entries.
  // Installs and replays are held before the CAM is armed, so that every install marker
  // has left the miss queues when the fill buffers are cancelled. The lanes stay closed one
  // cycle past the act, until the tracker shows its retries.
  logic wrap;
  logic index_kind;

  assign index_kind = inv_kind == INV_INDEX;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      count <= '0;
      stop <= 1'b0;
      install_hold <= 1'b0;
      replay_hold <= 1'b0;
      inv_armed <= 1'b0;
      inv_valid <= 1'b0;
      drain_mark <= 1'b0;
      ctx_rd_valid <= 1'b0;
      ctx_wr_valid <= 1'b0;
      wrap_clear <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      stop <= state_next inside {DRAIN, HOLD, ARM, ACT, CLEAR}
           || (state_next == REOPEN && count_next == 3'd0);
      install_hold <= state_next inside {HOLD, ARM, ACT, CLEAR};
      replay_hold <= state_next inside {HOLD, ARM, ACT};
      inv_armed <= state_next inside {ARM, ACT};
      inv_valid <= state_next == ACT;
      drain_mark <= state_next == ACT;
      ctx_rd_valid <= state_next == ARM && count_next == 3'd0 && index_kind;
      ctx_wr_valid <= state_next == ACT && index_kind;
      wrap_clear <= state_next == ACT && index_kind && wrap;
    end
  end

  assign inv_pasid = pasid;
  assign inv_granule = granule;

  // --------------------------------------------------------------------
  // Context read-modify-write
  // --------------------------------------------------------------------

  assign ctx_rd_index = pasid[7:0];

  asr_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (state == ARM && count == 3'd1),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_word <= ctx_rd_data;
  end

  always_comb begin
    ctx_wr_data = context_word;
    ctx_wr_data.spare = '0;
    ctx_wr_data.epoch = context_word.epoch + 8'd1;
    if (opcode == OP_CTX_WRITE) begin
      ctx_wr_data.valid = 1'b1;
      ctx_wr_data.ctag = pasid[19:8];
      ctx_wr_data.table_base = table_base;
    end else if (opcode == OP_CTX_CLEAR) begin
      ctx_wr_data.valid = 1'b0;
    end
  end

  assign wrap = context_word.epoch == 8'hff;
  assign ctx_wr_index = pasid[7:0];

  // --------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------

  cpl_word_t completion;

  always_comb begin
    completion.seq = command_seq;
    completion.opcode = opcode;
    completion.status = known ? 4'd0 : 4'd1;
  end

  assign completion_valid = state == REPORT && !dropped && !command_flush;
  assign completion_data = completion;

endmodule
