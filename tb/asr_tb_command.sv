// ----------------------------------------------------------------------
// asr_tb_command.sv : command driver and completion checker
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_tb_command (
  input  logic        clk,
  input  logic        cmd_rst_n,
  input  logic        core_rst_n,
  output logic        cmd_valid,
  output logic [63:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        cpl_valid,
  input  logic [31:0] cpl_data,
  output logic        cpl_ready
);

  import asr_tb_pkg::*;

  command_t    held;
  logic [23:0] next_seq;
  logic        offered;
  logic [31:0] offered_data;
  int unsigned core_reset_edges;
  bit          in_cmd_reset;
  bit          core_reset_seen;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_ready = 1'b0;
    next_seq = '0;
    offered = 1'b0;
    in_cmd_reset = 1'b0;
    core_reset_edges = 0;
    core_reset_seen = 1'b0;
  end

  // A core reset pulse can fall between two clock edges
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  // Commands accepted before a reset whose completion was not taken are lost
  function automatic void requeue_lost();
    command_t entry;
    if (cmd_valid) begin
      command_queue.push_front(held);
    end
    while (expected_completions.size() > 0) begin
      entry.word = expected_completions[$].word;
      entry.version = expected_completions[$].version;
      command_queue.push_front(entry);
      void'(expected_completions.pop_back());
    end
  endfunction

  function automatic void present();
    if (command_queue.size() == 0) begin
      cmd_valid <= 1'b0;
      return;
    end
    held = command_queue.pop_front();
    cmd_valid <= 1'b1;
    cmd_data <= held.word;
  endfunction

  function automatic void take_completion();
    expected_t entry;
    if (expected_completions.size() == 0) begin
      fail($sformatf("completion %h with no command outstanding", cpl_data));
      return;
    end
    entry = expected_completions.pop_front();
    if (cpl_data !== {entry.status, entry.opcode, entry.seq}) begin
      fail($sformatf("completion %h, expected seq %0d opcode %0d status %0d",
                     cpl_data, entry.seq, entry.opcode, entry.status));
    end
    complete_version(entry.version);
    if (trace) begin
      note($sformatf("completion %h of %h, version %0d", cpl_data, entry.word, entry.version));
    end
    completions_seen++;
    last_completion_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n || core_reset_seen) begin
      core_reset_seen = 1'b0;
      core_reset_edges++;
      if (core_reset_edges > 3 && cmd_ready) begin
        fail("cmd_ready high while core reset is asserted");
      end
      if (core_reset_edges > 3 && cpl_valid) begin
        fail("cpl_valid high while core reset is asserted");
      end
      expected_completions.delete();
      next_seq <= '0;
      cmd_valid <= 1'b0;
      offered <= 1'b0;
      cpl_ready <= 1'b0;
    end else if (!cmd_rst_n) begin
      core_reset_edges = 0;
      if (cmd_ready) begin
        fail("cmd_ready high while cmd reset is asserted");
      end
      if (cpl_valid) begin
        fail("cpl_valid high while cmd reset is asserted");
      end
      if (!in_cmd_reset) begin
        requeue_lost();
        cmd_valid <= 1'b0;
      end
      in_cmd_reset = 1'b1;
      next_seq <= '0;
      offered <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      core_reset_edges = 0;
      in_cmd_reset = 1'b0;

      // Completions
      if (offered && cpl_data !== offered_data) begin
        fail($sformatf("completion %h changed before it was taken", offered_data));
      end
      if (offered && !cpl_valid) begin
        fail($sformatf("completion %h dropped before it was taken", offered_data));
      end
      if (cpl_valid && cpl_ready) begin
        take_completion();
      end
      offered <= cpl_valid && !cpl_ready;
      offered_data <= cpl_data;
      cpl_ready <= cpl_ready_percent >= 100 ? 1'b1 : chance(cpl_ready_percent);

      // Commands
      if (cmd_valid && cmd_ready) begin
        expected_completions.push_back('{seq: next_seq, opcode: held.word[3:0],
                             status: (held.word[3:0] >= 4'd1 && held.word[3:0] <= 4'd5) ? 4'd0 : 4'd1,
                             version: held.version, word: held.word});
        next_seq <= next_seq + 24'd1;
        commands_sent++;
        if (trace) begin
          note($sformatf("command %h accepted as seq %0d, version %0d", held.word, next_seq,
                         held.version));
        end
        present();
      end else if (!cmd_valid) begin
        present();
      end
    end
  end

endmodule
