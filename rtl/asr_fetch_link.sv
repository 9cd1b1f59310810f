// ----------------------------------------------------------------------
// asr_fetch_link.sv : fetch credits, region-table read, fetch word
// ----------------------------------------------------------------------

module asr_fetch_link
  import asr_pkg::LANES, asr_pkg::FETCH_ID_W, asr_pkg::FET_W, asr_pkg::key_t, asr_pkg::ctx_word_t,
         asr_pkg::fet_word_t;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  fetch_req_valid,
  input  logic [FETCH_ID_W-1:0] fetch_req_id,
  input  key_t                  fetch_req_key,
  input  logic [1:0]            fetch_req_lane,
  output logic                  fetch_req_taken,

  output logic [LANES-1:0]      fet_ctx_req,
  output logic [7:0]            fet_ctx_index,
  input  logic [LANES-1:0]      fet_ctx_gnt,
  input  ctx_word_t             fet_ctx_data [LANES],

  output logic                  fet_valid,
  output logic [FET_W-1:0]      fet_data,
  input  logic                  fet_credit
);

  // --------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------

  // A fetch takes its credit when it leaves the tracker, so a fetch that
  // waits for a credit is still queued there and an invalidation drops it
  logic       credit_pulse;
  logic [7:0] credit_count;
  logic [7:0] credit_next;
  logic       credit_held;
  logic       granted;

  assign credit_next = credit_count + {7'd0, credit_pulse} - {7'd0, fetch_req_taken};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pulse <= 1'b0;
      credit_count <= '0;
      credit_held <= 1'b0;
    end else begin
      credit_pulse <= fet_credit;
      credit_count <= credit_next;
      credit_held <= credit_next != 8'd0;
    end
  end

  // --------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------

  logic                  held_valid;
  logic [FETCH_ID_W-1:0] held_id;
  logic [35:0]           held_granule;
  logic [7:0]            held_index;
  logic [1:0]            held_lane;
  logic                  held_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ctx_req
    assign fet_ctx_req[lane] = held_valid && held_lane == 2'(lane);
  end

  assign fet_ctx_index = held_index;
  assign granted = |(fet_ctx_req & fet_ctx_gnt);
  assign fetch_req_taken = fetch_req_valid & credit_held & (~held_valid | granted);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (fetch_req_taken) begin
      held_valid <= 1'b1;
    end else if (granted) begin
      held_valid <= 1'b0;
    end
  end

  asr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fetch_req_taken),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id <= fetch_req_id;
    held_granule <= fetch_req_key.granule;
    held_index <= fetch_req_key.pasid[7:0];
    held_lane <= fetch_req_lane;
  end

  // --------------------------------------------------------------------
  // Context read and table base
  // --------------------------------------------------------------------

  logic                  read_valid;
  logic [FETCH_ID_W-1:0] read_id;
  logic [35:0]           read_granule;
  logic [1:0]            read_lane;
  logic                  read_clk;

  logic                  table_valid;
  logic [FETCH_ID_W-1:0] table_id;
  logic [35:0]           table_granule;
  logic [39:0]           table_base;
  logic                  table_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      read_valid <= granted;
      table_valid <= read_valid;
    end
  end

  asr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_id <= held_id;
    read_granule <= held_granule;
    read_lane <= held_lane;
  end

  asr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_id <= read_id;
    table_granule <= read_granule;
    table_base <= fet_ctx_data[read_lane].table_base;
  end

  // --------------------------------------------------------------------
  // Fetch word
  // --------------------------------------------------------------------

  // PA[51:4] is table * 256 + granule in units of 16 B. The sum is split over two cycles at
  // bit 28, below which the granule bits end.
  logic                  sum_valid;
  logic [FETCH_ID_W-1:0] sum_id;
  logic [20:0]           sum_low;
  logic [19:0]           sum_table;
  logic [7:0]            sum_granule;
  logic [7:0]            sum_offset;
  logic                  sum_clk;

  fet_word_t             fet_word;
  logic                  fet_pending;
  logic                  fet_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      fet_pending <= 1'b0;
    end else begin
      sum_valid <= table_valid;
      fet_pending <= sum_valid;
    end
  end

  asr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_id <= table_id;
    sum_low <= {1'b0, table_base[19:0]} + {1'b0, table_granule[27:8]};
    sum_table <= table_base[39:20];
    sum_granule <= table_granule[35:28];
    sum_offset <= table_granule[7:0];
  end

  asr_clock_gate u_fet_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (fet_clk)
  );

  always_ff @(posedge fet_clk) begin
    fet_word.spare <= '0;
    fet_word.address <= {sum_table + {12'd0, sum_granule} + {19'd0, sum_low[20]}, sum_low[19:0],
                         sum_offset};
    fet_word.id <= sum_id;
  end

  assign fet_valid = fet_pending & reset_n;
  assign fet_data = fet_word;

endmodule
