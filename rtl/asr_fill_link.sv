// ----------------------------------------------------------------------
// asr_fill_link.sv : fill register, fill buffers, installs, credits
// ----------------------------------------------------------------------

module asr_fill_link
  import asr_pkg::BANKS, asr_pkg::FILL_BUFFERS, asr_pkg::FETCH_ID_W, asr_pkg::FIL_W,
         asr_pkg::DATA_W, asr_pkg::key_t, asr_pkg::way_word_t, asr_pkg::fil_word_t,
         asr_pkg::status_t, asr_pkg::ST_OK, asr_pkg::ST_FILL_ERROR, asr_pkg::ST_UNMAPPED,
         asr_pkg::inv_kind_t, asr_pkg::INV_KEY, asr_pkg::INV_INDEX, asr_pkg::INV_ALL,
         asr_pkg::key_bank, asr_pkg::key_set, asr_pkg::key_tag, asr_pkg::ecc_encode;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  fil_valid,
  input  logic [FIL_W-1:0]      fil_data,
  output logic                  fil_credit,

  output logic [FETCH_ID_W-1:0] fill_id,
  input  key_t                  entry_key,
  input  logic [7:0]            entry_epoch,
  input  logic                  entry_fetch_stale,
  input  logic                  entry_fetch_again,

  output logic                  fill_wake_valid,
  output logic [FETCH_ID_W-1:0] fill_wake_id,
  output logic [1:0]            fill_wake_buf,
  output logic                  fill_discard_valid,
  output logic [FETCH_ID_W-1:0] fill_discard_id,

  output logic [FILL_BUFFERS-1:0] buf_match_valid,
  output key_t                  buf_key [FILL_BUFFERS],
  output way_word_t             buf_word [FILL_BUFFERS],
  output status_t               buf_status [FILL_BUFFERS],
  input  logic [FILL_BUFFERS-1:0] buf_busy,
  output logic                  buf_full,
  input  logic                  marker_seen_valid,
  input  logic [1:0]            marker_buf,

  output logic [BANKS-1:0]      inst_valid,
  output logic [7:0]            inst_set [BANKS],
  output key_t                  inst_key [BANKS],
  output way_word_t             inst_word [BANKS],
  output logic [1:0]            inst_buf [BANKS],
  input  logic [BANKS-1:0]      inst_taken,
  input  logic                  install_hold,

  input  logic                  inv_valid,
  input  inv_kind_t             inv_kind,
  input  logic [19:0]           inv_pasid,
  input  logic [35:0]           inv_granule
);

  // --------------------------------------------------------------------
  // Fill register
  // --------------------------------------------------------------------

  logic      fill_valid;
  fil_word_t fill;
  logic      fill_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fil_valid;
    end
  end

  asr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fil_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill <= fil_data;
  end

  assign fill_id = fill.id;

  // --------------------------------------------------------------------
  // Epoch rewrite
  // --------------------------------------------------------------------

  logic [DATA_W-1:0] base_data;
  way_word_t         rewritten;

  // The code is linear: the buffer keeps the code of the word with a zero epoch, and the
  // part of the epoch is added on the way out, so the late lookup only reaches registers
  function automatic logic [7:0] epoch_code(logic [7:0] epoch);
    logic [DATA_W-1:0] data;
    data = '0;
    data[53:46] = epoch;
    return ecc_encode(data);
  endfunction

  always_comb begin
    base_data = fill.word[DATA_W-1:0];
    base_data[53:46] = 8'd0;
    rewritten = fill.word;
    rewritten.epoch = entry_epoch;
    rewritten.ecc = ecc_encode(base_data);
  end

  // --------------------------------------------------------------------
  // Buffer choice
  // --------------------------------------------------------------------

  logic [FILL_BUFFERS-1:0] buf_used;
  logic [FILL_BUFFERS-1:0] allocate;
  logic [1:0]              allocate_buf;
  logic                    keep_fill;
  logic                    discard_fill;

  assign keep_fill = fill_valid & ~entry_fetch_stale;
  assign buf_full = buf_used == '1;
  assign discard_fill = fill_valid & entry_fetch_stale;

  always_comb begin
    allocate = '0;
    allocate_buf = 2'd0;
    for (int b = FILL_BUFFERS - 1; b >= 0; b--) begin
      if (!buf_used[b]) begin
        allocate = '0;
        allocate[b] = keep_fill;
        allocate_buf = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_wake_valid <= 1'b0;
      fill_discard_valid <= 1'b0;
    end else begin
      fill_wake_valid <= keep_fill;
      fill_discard_valid <= discard_fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_wake_id <= fill.id;
    fill_wake_buf <= allocate_buf;
    fill_discard_id <= fill.id;
  end

  // --------------------------------------------------------------------
  // Fill buffers
  // --------------------------------------------------------------------

  logic                    inv_late;
  logic [FILL_BUFFERS-1:0] buf_free;
  logic [FILL_BUFFERS-1:0] buf_install;
  logic [FILL_BUFFERS-1:0] buf_pending;
  logic [FILL_BUFFERS-1:0] buf_cancel;
  logic [1:0]              buf_bank [FILL_BUFFERS];
  logic [7:0]              buf_set [FILL_BUFFERS];

  // A buffer written in the invalidation cycle is checked again one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_late <= 1'b0;
    end else begin
      inv_late <= inv_valid;
    end
  end

  for (genvar b = 0; b < FILL_BUFFERS; b++) begin : g_buffer
    logic       live;
    logic       matching;
    logic       marker_due;
    logic [1:0] quiet;
    logic       inv_match;
    logic       installed;
    logic       buffer_clk;
    key_t       key;
    way_word_t  word;
    logic       error;
    logic       mapped;
    logic [1:0] bank;
    logic [7:0] set;

    always_comb begin
      case (inv_kind)
        INV_KEY:   inv_match = buf_key[b] == {inv_granule, inv_pasid};
        INV_INDEX: inv_match = buf_key[b].pasid[7:0] == inv_pasid[7:0];
        INV_ALL:   inv_match = 1'b1;
        default:   inv_match = 1'b0;
      endcase
    end

    always_comb begin
      installed = 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        installed = installed | (inst_taken[k] && inst_valid[k] && inst_buf[k] == 2'(b));
      end
    end

    // Freed only after three quiet cycles, so that a merge-port match or a wake-up still in
    // flight has reached buf_busy first. A written install keeps its buffer until the marker
    // has passed the merge port, cancelled or not, so that it never retires a later fill.
    assign buf_free[b] = buf_used[b] & ~matching & ~marker_due & (quiet == 2'd3) & ~buf_busy[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        buf_used[b] <= 1'b0;
        live <= 1'b0;
        marker_due <= 1'b0;
        quiet <= 2'd0;
        buf_install[b] <= 1'b0;
      end else if (allocate[b]) begin
        buf_used[b] <= 1'b1;
        live <= ~fill.error & ~entry_fetch_again;
        marker_due <= 1'b0;
        quiet <= 2'd0;
        buf_install[b] <= ~fill.error & ~entry_fetch_again;
      end else begin
        if (installed) begin
          marker_due <= 1'b1;
        end else if (marker_seen_valid && marker_buf == 2'(b)) begin
          marker_due <= 1'b0;
        end
        if (buf_free[b]) begin
          buf_used[b] <= 1'b0;
        end
        if (buf_cancel[b]) begin
          live <= 1'b0;
        end else if (marker_seen_valid && marker_buf == 2'(b)) begin
          live <= 1'b0;
        end
        if (matching) begin
          quiet <= 2'd0;
        end else if (quiet != 2'd3) begin
          quiet <= quiet + 2'd1;
        end
        if (buf_cancel[b]) begin
          buf_install[b] <= 1'b0;
        end else if (installed) begin
          buf_install[b] <= 1'b0;
        end
      end
    end

    asr_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[b]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      key <= entry_key;
      word <= rewritten;
      error <= fill.error;
      bank <= key_bank(entry_key);
      set <= key_set(entry_key);
      mapped <= {fill.word.tag_granule, fill.word.tag_pasid} == key_tag(entry_key);
    end

    assign matching = live & mapped;

    always_comb begin
      if (error) begin
        buf_status[b] = ST_FILL_ERROR;
      end else if (!mapped) begin
        buf_status[b] = ST_UNMAPPED;
      end else begin
        buf_status[b] = ST_OK;
      end
    end

    always_comb begin
      buf_word[b] = word;
      buf_word[b].ecc = word.ecc ^ epoch_code(word.epoch);
    end

    assign buf_key[b] = key;
    assign buf_bank[b] = bank;
    assign buf_set[b] = set;
    assign buf_pending[b] = buf_install[b] & mapped;
    assign buf_cancel[b] = (inv_valid | inv_late) & inv_match;
    assign buf_match_valid[b] = matching;
  end

  // --------------------------------------------------------------------
  // Installs, lowest buffer first in each bank
  // --------------------------------------------------------------------

  // The bank takes an install straight into its SRAM address, so every install output is a
  // register loaded with the choice for the next cycle. The bank that takes an install gets
  // none in the next cycle, since that buffer is still the choice there. No install is offered
  // in the cycle after an invalidation, because a buffer written in the invalidation cycle is
  // only cancelled one cycle later. The hold acts one cycle after it rises, which the command
  // unit's quiet cycles cover.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_install
    logic       found;
    logic [1:0] choice;
    logic       install_clk;
    logic [1:0] buffer_q;
    logic [7:0] set_q;
    key_t       key_q;
    way_word_t  word_q;

    always_comb begin
      found = 1'b0;
      choice = 2'd0;
      for (int b = FILL_BUFFERS - 1; b >= 0; b--) begin
        if (buf_pending[b] && !buf_cancel[b] && buf_bank[b] == 2'(bank)) begin
          found = 1'b1;
          choice = 2'(b);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        inst_valid[bank] <= 1'b0;
      end else begin
        inst_valid[bank] <= found & ~inst_taken[bank] & ~install_hold & ~inv_valid;
      end
    end

    asr_clock_gate u_gate (
      .clk         (clk),
      .enable      (found),
      .test_enable (test_enable),
      .gated_clk   (install_clk)
    );

    always_ff @(posedge install_clk) begin
      buffer_q <= choice;
      set_q <= buf_set[choice];
      key_q <= buf_key[choice];
      word_q <= buf_word[choice];
    end

    assign inst_buf[bank] = buffer_q;
    assign inst_set[bank] = set_q;
    assign inst_key[bank] = key_q;
    assign inst_word[bank] = word_q;
  end

  // --------------------------------------------------------------------
  // Fill credits
  // --------------------------------------------------------------------

  logic [4:0] start_count;
  logic       started;
  logic [2:0] credit_owed;
  logic       credit_pulse;
  logic [2:0] credit_returned;

  assign started = start_count == 5'd16;

  always_comb begin
    credit_returned = {2'd0, discard_fill};
    for (int b = 0; b < FILL_BUFFERS; b++) begin
      credit_returned = credit_returned + {2'd0, buf_free[b]};
    end
  end

  // All four credits are owed after reset and go out from the sixteenth cycle on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_count <= 5'd0;
      credit_owed <= 3'(FILL_BUFFERS);
      credit_pulse <= 1'b0;
    end else begin
      if (!started) begin
        start_count <= start_count + 5'd1;
      end
      credit_pulse <= started && credit_owed != 3'd0;
      credit_owed <= credit_owed + credit_returned - {2'd0, started && credit_owed != 3'd0};
    end
  end

  assign fil_credit = credit_pulse & reset_n;

endmodule
