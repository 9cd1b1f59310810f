// ----------------------------------------------------------------------
// asr_tb_fabric.sv : memory fabric model on the fetch and fill links
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_tb_fabric (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         fet_valid,
  input  logic [63:0]  fet_data,
  output logic         fet_credit,
  output logic         fil_valid,
  output logic [135:0] fil_data,
  input  logic         fil_credit
);

  import asr_tb_pkg::*;

  typedef struct packed {
    logic [6:0]   id;
    logic [47:0]  address;
    logic [127:0] word;
    logic         error;
    logic [63:0]  due;
  } fill_t;

  fill_t       fills [$];
  logic [63:0] credit_due [$];
  bit          outstanding [128];
  int unsigned release_edges;
  bit          fabric_reset;
  int unsigned credits_to_give;
  int          block_credits;
  int unsigned fill_credits;
  logic [63:0] last_fill;
  bit          reset_seen;

  initial begin
    fet_credit = 1'b0;
    fil_valid = 1'b0;
    fil_data = '0;
    fabric_reset = 1'b1;
    release_edges = 0;
    reset_seen = 1'b0;
  end

  // A core reset pulse can fall between two clock edges
  always @(negedge core_rst_n) begin
    reset_seen = 1'b1;
  end

  function automatic void clear();
    fills.delete();
    credit_due.delete();
    foreach (outstanding[i]) begin
      outstanding[i] = 1'b0;
    end
    credits_to_give = 0;
    block_credits = 0;
    fill_credits = 0;
    last_fill = 0;
    fill_credits_held = 0;
    fills_in_flight = 0;
  endfunction

  // Fetch from the block
  function automatic void take_fetch();
    fill_t          fill;
    memory_record_t record;
    int unsigned    delay;
    if (fet_data[63:55] != 9'b0) begin
      fail($sformatf("fetch word %h has nonzero bits [63:55]", fet_data));
    end
    if (block_credits <= 0) begin
      fail($sformatf("fetch %h sent with no fetch credit", fet_data));
    end
    block_credits--;
    fill.id = fet_data[6:0];
    fill.address = fet_data[54:7];
    if (fill.id >= tracker_entries) begin
      fail($sformatf("fetch id %0d outside the %0d tracker entries (address %h)", fill.id,
                     tracker_entries, fill.address));
    end
    if (outstanding[fill.id]) begin
      fail($sformatf("fetch id %0d sent again while its fill is outstanding (address %h)",
                     fill.id, fill.address));
    end
    outstanding[fill.id] = 1'b1;
    record = memory_now(fill.address);
    fill.word = record.word;
    fill.error = record.error;
    delay = fill_delay_min + random_below(fill_delay_max - fill_delay_min + 1);
    fill.due = cycle + delay;
    fills.push_back(fill);
    if (trace) begin
      note($sformatf("fetch id %0d address %h", fill.id, fill.address));
    end
    fetches_seen++;
    fills_in_flight++;
    fetch_count[fill.address] = fetch_count.exists(fill.address) ? fetch_count[fill.address] + 1 : 1;
    fetch_ids[fill.address].push_back(fill.id);
    if (credit_return_delay > 0) begin
      credit_due.push_back(cycle + credit_return_delay);
    end
  endfunction

  function automatic bit eligible(fill_t fill);
    if (fill.due > cycle || hold_all) begin
      return 1'b0;
    end
    return !(hold_address.exists(fill.address) && hold_address[fill.address]);
  endfunction

  // Pick the oldest eligible fill, or sometimes a later one
  function automatic int pick_fill();
    int choice;
    choice = -1;
    foreach (fills[i]) begin
      if (eligible(fills[i])) begin
        if (choice < 0) begin
          choice = i;
        end else if (reorder_percent > 0 && chance(reorder_percent)) begin
          choice = i;
        end
      end
    end
    return choice;
  endfunction

  always @(posedge clk) begin
    int choice;
    fill_t fill;
    logic [127:0] word;
    logic error;

    if (!core_rst_n || reset_seen) begin
      reset_seen = 1'b0;
      fabric_reset = 1'b1;
      release_edges = 0;
      clear();
      fet_credit <= 1'b0;
      fil_valid <= 1'b0;
      if (fil_credit) begin
        fail("fil_credit pulsed while core reset is asserted");
      end
      if (fet_valid) begin
        fail("fet_valid high while core reset is asserted");
      end
    end else begin
      release_edges++;
      if (fabric_reset && release_edges >= fabric_release_delay) begin
        fabric_reset = 1'b0;
        credits_to_give = fetch_credits;
      end

      // Fill credits from the block
      if (fil_credit) begin
        if (release_edges < CREDIT_START) begin
          fail($sformatf("first fil_credit pulse %0d cycles after core reset release, below %0d",
                         release_edges, CREDIT_START));
        end
        if (fabric_reset) begin
          fail("fil_credit pulse lost while the fabric side is still in reset");
        end else begin
          fill_credits++;
          fill_credits_held = fill_credits;
          credit_cycles.push_back(cycle);
          if (trace) begin
            note($sformatf("fill credit, %0d held", fill_credits));
          end
          if (fill_credits > FILL_BUFFERS) begin
            fail($sformatf("block granted %0d fill credits, above its %0d fill buffers",
                           fill_credits, FILL_BUFFERS));
          end
        end
      end

      // Fetches
      if (fet_valid) begin
        if (fabric_reset) begin
          fail("fetch sent while the fabric side is still in reset");
        end else begin
          take_fetch();
        end
      end

      // Fetch credits to the block
      fet_credit <= 1'b0;
      if (!fabric_reset) begin
        while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          credits_to_give++;
        end
        if (credits_to_give > 0 && release_edges >= fabric_credit_delay) begin
          fet_credit <= 1'b1;
          credits_to_give--;
          block_credits++;
        end
      end

      // Fills to the block
      fil_valid <= 1'b0;
      if (!fabric_reset && fill_credits > 0 &&
          (fill_spacing == 0 || cycle >= last_fill + fill_spacing)) begin
        choice = pick_fill();
        if (choice >= 0) begin
          fill = fills[choice];
          fills.delete(choice);
          word = fill.word;
          error = fill.error;
          if (error_once.exists(fill.address) && error_once[fill.address]) begin
            error_once[fill.address] = 1'b0;
            error = 1'b1;
          end else if (error_percent > 0 && chance(error_percent)) begin
            error = 1'b1;
          end
          if (error && !fill.error) begin
            error_fill_ps[fill.address].push_back(now_ps());
          end
          // The block must ignore the epoch and check bits of a fill
          word[53:46] = random32();
          word[127:120] = random32();
          fil_valid <= 1'b1;
          fil_data <= {error, fill.id, word};
          if (trace) begin
            note($sformatf("fill id %0d address %h error %b word %h", fill.id, fill.address, error,
                           word));
          end
          fill_credits--;
          last_fill = cycle;
          fill_cycles.push_back(cycle);
          fill_cycles_of[fill.address].push_back(cycle);
          outstanding[fill.id] = 1'b0;
          fills_sent++;
          fill_credits_held = fill_credits;
          if (fill_credits < fill_credits_low) begin
            fill_credits_low = fill_credits;
          end
          fills_in_flight--;
          if (credit_return_delay == 0) begin
            credits_to_give++;
          end
        end
      end
    end
  end

endmodule
