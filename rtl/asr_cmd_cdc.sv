// ----------------------------------------------------------------------
// asr_cmd_cdc.sv : command and completion FIFOs between clocks
// ----------------------------------------------------------------------

module asr_cmd_cdc
  import asr_pkg::CMD_W, asr_pkg::CPL_W;
(
  input  logic             cmd_clk,
  input  logic             cmd_reset_n,
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             test_mode,
  input  logic             test_enable,

  input  logic             cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic             cmd_ready,
  output logic             cpl_valid,
  output logic [CPL_W-1:0] cpl_data,
  input  logic             cpl_ready,

  output logic             command_valid,
  output logic [CMD_W-1:0] command_data,
  input  logic             command_pop,
  input  logic             completion_valid,
  input  logic [CPL_W-1:0] completion_data,
  output logic             completion_ready,
  output logic             command_flush
);

  localparam int DEPTH   = 4;
  localparam int INDEX_W = 2;
  localparam int PTR_W   = INDEX_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic is_full(logic [PTR_W-1:0] write_gray, logic [PTR_W-1:0] read_gray);
    return write_gray == {~read_gray[PTR_W-1:PTR_W-2], read_gray[PTR_W-3:0]};
  endfunction

  // --------------------------------------------------------------------
  // Resets across the domains
  // --------------------------------------------------------------------

  logic core_reset_cmd_n;
  logic cmd_reset_core_n;
  logic cmd_up;
  logic core_up;
  logic core_reset_seen_cmd;
  logic core_reset_seen_core;
  logic cmd_reset_seen_core;
  logic cmd_reset_seen_cmd;
  logic core_wait_down;
  logic core_open;
  logic cmd_wait_down;
  logic cmd_open;

  asr_reset_sync u_core_reset_cmd_sync (
    .clk        (cmd_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_cmd_n)
  );

  asr_reset_sync u_cmd_reset_core_sync (
    .clk        (core_clk),
    .rst_n      (cmd_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (cmd_reset_core_n)
  );

  // Either reset flushes both sides, and both sides stay closed until both domains are up.
  // A side's pointers are cleared only at its own clock edges, so after its own reset a
  // reading side also waits until it has seen the other side held in that reset and
  // released again. Without this, a short reset could open the core side while the
  // command side still shows its old write pointer, and the FIFO would look full of old
  // words. The command side waits in the same way before it takes a completion, and its
  // ready follows its own release, because an old read pointer can only hold it off. The
  // two synchronizers of this handshake run through resets, so that a side in reset
  // already sees the other.
  always_ff @(posedge cmd_clk) begin
    core_reset_seen_cmd <= ~core_reset_cmd_n;
  end

  always_ff @(posedge core_clk) begin
    cmd_reset_seen_core <= ~cmd_reset_core_n;
  end

  asr_sync #(
    .WIDTH (1)
  ) u_core_reset_seen_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_reset_seen_cmd),
    .sync_out (core_reset_seen_core)
  );

  asr_sync #(
    .WIDTH (1)
  ) u_cmd_reset_seen_sync (
    .clk      (cmd_clk),
    .rst_n    (1'b1),
    .async_in (cmd_reset_seen_core),
    .sync_out (cmd_reset_seen_cmd)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_wait_down <= 1'b1;
      core_open <= 1'b0;
    end else if (core_wait_down) begin
      core_wait_down <= ~core_reset_seen_core;
    end else if (!core_reset_seen_core) begin
      core_open <= 1'b1;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (!cmd_reset_n) begin
      cmd_wait_down <= 1'b1;
      cmd_open <= 1'b0;
    end else if (cmd_wait_down) begin
      cmd_wait_down <= ~cmd_reset_seen_cmd;
    end else if (!cmd_reset_seen_cmd) begin
      cmd_open <= 1'b1;
    end
  end

  assign cmd_up = cmd_reset_n & core_reset_cmd_n;
  assign core_up = core_reset_n & cmd_reset_core_n & core_open;
  assign command_flush = ~core_up;

  // --------------------------------------------------------------------
  // Command FIFO, write side (cmd_clk)
  // --------------------------------------------------------------------

  logic [PTR_W-1:0] command_write_binary;
  logic [PTR_W-1:0] command_write_gray;
  logic [PTR_W-1:0] command_read_gray_cmd;
  logic [PTR_W-1:0] command_read_gray;
  logic [CMD_W-1:0] command_storage [DEPTH];
  logic             command_push;

  assign cmd_ready = cmd_up & ~is_full(command_write_gray, command_read_gray_cmd);
  assign command_push = cmd_valid & cmd_ready;

  always_ff @(posedge cmd_clk) begin
    if (!cmd_up) begin
      command_write_binary <= '0;
      command_write_gray <= '0;
    end else if (command_push) begin
      command_write_binary <= command_write_binary + 1'b1;
      command_write_gray <= to_gray(command_write_binary + 1'b1);
    end
  end

  for (genvar word = 0; word < DEPTH; word++) begin : g_command_word
    logic             word_clk;
    logic [CMD_W-1:0] stored;

    asr_clock_gate u_gate (
      .clk         (cmd_clk),
      .enable      (command_push && command_write_binary[INDEX_W-1:0] == INDEX_W'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= cmd_data;
    end

    assign command_storage[word] = stored;
  end

  asr_sync #(
    .WIDTH (PTR_W)
  ) u_command_read_sync (
    .clk      (cmd_clk),
    .rst_n    (cmd_up),
    .async_in (command_read_gray),
    .sync_out (command_read_gray_cmd)
  );

  // --------------------------------------------------------------------
  // Command FIFO, read side (core_clk)
  // --------------------------------------------------------------------

  logic [PTR_W-1:0] command_read_binary;
  logic [PTR_W-1:0] command_write_gray_core;
  logic             command_load;
  logic             command_data_clk;

  asr_sync #(
    .WIDTH (PTR_W)
  ) u_command_write_sync (
    .clk      (core_clk),
    .rst_n    (core_up),
    .async_in (command_write_gray),
    .sync_out (command_write_gray_core)
  );

  assign command_load = (command_read_gray != command_write_gray_core) & (~command_valid | command_pop);

  always_ff @(posedge core_clk) begin
    if (!core_up) begin
      command_read_binary <= '0;
      command_read_gray <= '0;
      command_valid <= 1'b0;
    end else begin
      if (command_load) begin
        command_read_binary <= command_read_binary + 1'b1;
        command_read_gray <= to_gray(command_read_binary + 1'b1);
      end
      if (command_load) begin
        command_valid <= 1'b1;
      end else if (command_pop) begin
        command_valid <= 1'b0;
      end
    end
  end

  asr_clock_gate u_command_data_gate (
    .clk         (core_clk),
    .enable      (command_load),
    .test_enable (test_enable),
    .gated_clk   (command_data_clk)
  );

  // Qualified crossing: the word is taken only under the synchronized write pointer
  always_ff @(posedge command_data_clk) begin
    command_data <= command_storage[command_read_binary[INDEX_W-1:0]];
  end

  // --------------------------------------------------------------------
  // Completion FIFO, write side (core_clk)
  // --------------------------------------------------------------------

  logic [PTR_W-1:0] completion_write_binary;
  logic [PTR_W-1:0] completion_write_gray;
  logic [PTR_W-1:0] completion_read_gray_core;
  logic [PTR_W-1:0] completion_read_gray;
  logic [CPL_W-1:0] completion_storage [DEPTH];
  logic             completion_push;

  assign completion_ready = core_up & ~is_full(completion_write_gray, completion_read_gray_core);
  assign completion_push = completion_valid & completion_ready;

  always_ff @(posedge core_clk) begin
    if (!core_up) begin
      completion_write_binary <= '0;
      completion_write_gray <= '0;
    end else if (completion_push) begin
      completion_write_binary <= completion_write_binary + 1'b1;
      completion_write_gray <= to_gray(completion_write_binary + 1'b1);
    end
  end

  for (genvar word = 0; word < DEPTH; word++) begin : g_completion_word
    logic             word_clk;
    logic [CPL_W-1:0] stored;

    asr_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (completion_push && completion_write_binary[INDEX_W-1:0] == INDEX_W'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= completion_data;
    end

    assign completion_storage[word] = stored;
  end

  asr_sync #(
    .WIDTH (PTR_W)
  ) u_completion_read_sync (
    .clk      (core_clk),
    .rst_n    (core_up),
    .async_in (completion_read_gray),
    .sync_out (completion_read_gray_core)
  );

  // --------------------------------------------------------------------
  // Completion FIFO, read side (cmd_clk)
  // --------------------------------------------------------------------

  logic [PTR_W-1:0] completion_read_binary;
  logic [PTR_W-1:0] completion_write_gray_cmd;
  logic             completion_load;
  logic             completion_out_valid;
  logic             completion_data_clk;

  asr_sync #(
    .WIDTH (PTR_W)
  ) u_completion_write_sync (
    .clk      (cmd_clk),
    .rst_n    (cmd_up),
    .async_in (completion_write_gray),
    .sync_out (completion_write_gray_cmd)
  );

  assign completion_load = cmd_open & (completion_read_gray != completion_write_gray_cmd)
                         & (~completion_out_valid | cpl_ready);

  always_ff @(posedge cmd_clk) begin
    if (!cmd_up) begin
      completion_read_binary <= '0;
      completion_read_gray <= '0;
      completion_out_valid <= 1'b0;
    end else begin
      if (completion_load) begin
        completion_read_binary <= completion_read_binary + 1'b1;
        completion_read_gray <= to_gray(completion_read_binary + 1'b1);
      end
      if (completion_load) begin
        completion_out_valid <= 1'b1;
      end else if (cpl_ready) begin
        completion_out_valid <= 1'b0;
      end
    end
  end

  asr_clock_gate u_completion_data_gate (
    .clk         (cmd_clk),
    .enable      (completion_load),
    .test_enable (test_enable),
    .gated_clk   (completion_data_clk)
  );

  always_ff @(posedge completion_data_clk) begin
    cpl_data <= completion_storage[completion_read_binary[INDEX_W-1:0]];
  end

  assign cpl_valid = completion_out_valid & cmd_up;

endmodule
