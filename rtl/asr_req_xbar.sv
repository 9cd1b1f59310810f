// ----------------------------------------------------------------------
// asr_req_xbar.sv : lane-to-bank allocator and request crossbar
// ----------------------------------------------------------------------

module asr_req_xbar
  import asr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Lanes
  input  logic [LANES-1:0][BANKS-1:0]      win_bank_req,
  input  logic [LANES-1:0][BANKS-1:0]      win_retry,
  input  logic [LANES-1:0][BANKS-1:0][7:0] win_set,
  input  issue_rec_t [LANES-1:0]           win_entry,
  output logic [LANES-1:0]                 acc_valid,
  output logic [LANES-1:0][1:0]            acc_bank,

  // Tracker reservations
  input  logic [2:0]                       trk_free_new,
  input  logic                             trk_new_open,
  output logic [2:0]                       new_grants,

  // Banks
  input  logic [BANKS-1:0]                 bank_can_take,
  output logic [BANKS-1:0]                 bank_requested,
  output logic [BANKS-1:0]                 bank_issue_valid,
  output issue_rec_t [BANKS-1:0]           bank_issue
);

  // Round robin over four requesters: the first at or after the pointer,
  // else the first from zero. Both encoders run side by side.
  function automatic logic [3:0] first_one(logic [3:0] bits);
    logic [3:0] pick;
    pick[0] = bits[0];
    pick[1] = bits[1] && !bits[0];
    pick[2] = bits[2] && !bits[1] && !bits[0];
    pick[3] = bits[3] && !bits[2] && !bits[1] && !bits[0];
    return pick;
  endfunction

  function automatic logic [3:0] round_robin(logic [3:0] bits, logic [1:0] pointer);
    logic [3:0] upper;
    upper = bits & ~((4'd1 << pointer) - 4'd1);
    return upper != '0 ? first_one(upper) : first_one(bits);
  endfunction

  function automatic logic [1:0] encode(logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      index = index | ({2{onehot[i]}} & 2'(i));
    end
    return index;
  endfunction

  // --------------------------------------------------------------------
  // Request, grant, accept
  // --------------------------------------------------------------------

  logic [BANKS-1:0][1:0]          grant_ptr_q;
  logic [LANES-1:0][1:0]          accept_ptr_q;
  logic [1:0]                     limit_ptr_q;
  logic [BANKS-1:0][LANES-1:0]    grant;
  logic [BANKS-1:0][LANES-1:0]    grant_early;
  logic [LANES-1:0][BANKS-1:0]    accept;
  logic [LANES-1:0]               accepted;
  logic [LANES-1:0]               accepted_new;
  logic [LANES-1:0]               kept;
  logic [LANES-1:0][BANKS-1:0]    final_accept;
  logic                           limit_cut;

  // A new request is not granted while every tracker entry is reserved, so
  // the limit below never cuts a grant that a retry could have had.
  // bank_requested comes from the lanes' registers alone, early enough to
  // enable the clock gate of a bank request register.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] asked;
      logic [LANES-1:0] eligible;
      logic [LANES-1:0] request;
      for (int l = 0; l < LANES; l++) begin
        asked[l] = win_bank_req[l][b];
        eligible[l] = asked[l] && (win_retry[l][b] || trk_new_open);
        request[l] = eligible[l] && bank_can_take[b];
      end
      bank_requested[b] = (asked & {LANES{bank_can_take[b]}}) != '0;
      grant[b] = round_robin(request, grant_ptr_q[b]);
      grant_early[b] = round_robin(eligible, grant_ptr_q[b]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [BANKS-1:0] offer;
      for (int b = 0; b < BANKS; b++) begin
        offer[b] = grant[b][l];
      end
      accept[l] = round_robin(offer, accept_ptr_q[l]);
      accepted[l] = accept[l] != '0;
      accepted_new[l] = accepted[l] && (accept[l] & win_retry[l]) == '0;
    end
  end

  // Tracker limit: new requests beyond the unreserved entries are dropped,
  // counted from a lane that rotates after every cut
  always_comb begin
    logic [2:0] count;
    logic [1:0] lane;
    count = 3'd0;
    kept = accepted;
    for (int k = 0; k < LANES; k++) begin
      lane = limit_ptr_q + 2'(k);
      if (accepted_new[lane]) begin
        if (count < trk_free_new) begin
          count = count + 3'd1;
        end else begin
          kept[lane] = 1'b0;
        end
      end
    end
    new_grants = count;
  end

  assign limit_cut = kept != accepted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      final_accept[l] = accept[l] & {BANKS{kept[l]}};
      acc_valid[l] = kept[l];
      acc_bank[l] = encode(accept[l]);
    end
  end

  // Pointers move only on a kept acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ptr_q <= '0;
      accept_ptr_q <= '0;
      limit_ptr_q <= 2'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (kept[l]) begin
          accept_ptr_q[l] <= encode(accept[l]) + 2'd1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        logic [LANES-1:0] taken;
        for (int l = 0; l < LANES; l++) begin
          taken[l] = final_accept[l][b];
        end
        if (taken != '0) begin
          grant_ptr_q[b] <= encode(taken) + 2'd1;
        end
      end
      if (limit_cut) begin
        limit_ptr_q <= limit_ptr_q + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------

  // The record follows the acceptance before the tracker limit. The set
  // follows the grant made from the lanes' registers alone, without
  // bank_can_take, which picks the same lane whenever the bank issues. A
  // bank ignores both unless bank_issue_valid is set, and the set is the
  // only field that is not zero while bank_can_take is low.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_issue_valid[b] = 1'b0;
      bank_issue[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_issue_valid[b] = bank_issue_valid[b] || final_accept[l][b];
        if (accept[l][b]) begin
          bank_issue[b] = bank_issue[b] | win_entry[l];
          bank_issue[b].lane = bank_issue[b].lane | 2'(l);
        end
      end
      bank_issue[b].set = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_issue[b].set = bank_issue[b].set | ({8{grant_early[b][l]}} & win_set[l][b]);
      end
    end
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      new_grants_within_free: assert (new_grants <= trk_free_new);
      no_new_grant_when_closed: assert (trk_new_open || new_grants == 3'd0);
    end
  end

endmodule
