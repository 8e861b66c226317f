// Recovery control and group state

module rru_replay_ctrl #(
  parameter int REPLAY_GROUPS = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       rc_valid,
  input  logic [6:0]                 rc_group,
  input  logic [2:0]                 rc_slot,

  input  logic                       rn_alloc_valid,
  input  logic [6:0]                 rn_alloc_group,
  output logic                       rn_ready,
  output logic                       alloc_fire,

  input  logic                       ret_last,
  input  logic [6:0]                 ret_group,

  output logic                       restart,

  output logic [REPLAY_GROUPS-1:0]   log_ce,
  output logic [REPLAY_GROUPS-1:0]   log_we,
  output logic [5*REPLAY_GROUPS-1:0] log_addr,

  output logic                       batch_valid,
  output logic [1:0]                 batch_rotate,
  output logic [6*REPLAY_GROUPS-1:0] batch_mask,

  output logic                       walk_valid,
  output logic [REPLAY_GROUPS-1:0]   walk_bank,
  output logic [5:0]                 walk_mask,

  output logic [1:0]                 status,
  output logic [6:0]                 head,
  output logic [6:0]                 count,
  output logic [5:0]                 events
);

  localparam int P = REPLAY_GROUPS;
  localparam int GROUPS = 96;
  localparam int WORDS = GROUPS / P;

  // next word of a bank, wrapping at the bank depth
  function automatic logic [4:0] word_increment(input logic [4:0] word);
    logic [4:0] result;
    result = word + 5'd1;
    if (word == 5'(WORDS - 1)) begin
      result = 5'd0;
    end
    return result;
  endfunction

  // (later - earlier - 1) mod WORDS
  function automatic logic [4:0] word_gap(input logic [4:0] later, input logic [4:0] earlier);
    logic [5:0] difference;
    difference = {1'b0, later} - {1'b0, earlier} - 6'd1;
    if (difference[5]) begin
      difference = difference + 6'(WORDS);
    end
    return difference[4:0];
  endfunction

  // one-hot bank of the following group
  function automatic logic [P-1:0] bank_rotate(input logic [P-1:0] bank);
    return {bank[P-2:0], bank[P-1]};
  endfunction

  // one-hot group from bank and word
  function automatic logic [GROUPS-1:0] group_select(input logic [P-1:0] bank, input logic [4:0] word);
    logic [GROUPS-1:0] select;
    for (int g = 0; g < GROUPS; g++) begin
      select[g] = bank[g % P] & (word == 5'(g / P));
    end
    return select;
  endfunction

  // word of the selected bank
  function automatic logic [4:0] bank_word(input logic [P-1:0][4:0] words, input logic [P-1:0] bank);
    logic [4:0] word;
    word = '0;
    for (int b = 0; b < P; b++) begin
      word = word | (words[b] & {5{bank[b]}});
    end
    return word;
  endfunction

  // slot count of the selected group
  function automatic logic [2:0] group_count(input logic [GROUPS-1:0][2:0] counts, input logic [GROUPS-1:0] select);
    logic [2:0] value;
    value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      value = value | (counts[g] & {3{select[g]}});
    end
    return value;
  endfunction

  // slot count of one bank at a word
  function automatic logic [2:0] bank_count(input logic [GROUPS-1:0][2:0] counts, input int bank, input logic [4:0] word);
    logic [2:0] value;
    value = '0;
    for (int w = 0; w < WORDS; w++) begin
      value = value | (counts[w*P + bank] & {3{word == 5'(w)}});
    end
    return value;
  endfunction

  // banks whose group is younger than the end group, in a batch that holds it
  function automatic logic [P-1:0] past_end(input logic [P-1:0] rotate, input logic [P-1:0] end_bank);
    logic [P-1:0] past;
    past = '0;
    for (int r = 0; r < P; r++) begin
      for (int e = 0; e < P; e++) begin
        for (int b = 0; b < P; b++) begin
          if ((b - r + P) % P > (e - r + P) % P) begin
            past[b] = past[b] | (rotate[r] & end_bank[e]);
          end
        end
      end
    end
    return past;
  endfunction

  // group state, clock gated
  logic                   group_clk;
  logic                   group_write;
  logic [GROUPS-1:0][2:0] live_count_q;
  logic [GROUPS-1:0][2:0] walk_bound_q;
  logic [GROUPS-1:0]      walk_pending_q;
  logic [GROUPS-1:0]      group_live_q;

  // pointers
  logic [6:0]        head_q;
  logic [P-1:0]      head_bank_q;
  logic [P-1:0][4:0] head_word_q;
  logic [6:0]        count_q;
  logic [6:0]        next_group_q;
  logic [P-1:0]      next_bank_q;
  logic [4:0]        next_word_q;
  logic [P-1:0]      visit_bank_q;
  logic [4:0]        visit_word_q;

  // recovery port and replay state
  logic              request_valid_q;
  logic [6:0]        request_group_q;
  logic [2:0]        request_slot_q;
  logic              addressing_q;
  logic [4:0]        batches_left_q;
  logic [P-1:0][4:0] replay_word_q;
  logic [P-1:0]      replay_rotate_q;
  logic [P-1:0]      end_bank_q;
  logic [2:0]        end_limit_q;
  logic              batch_valid_q;
  logic              replay_write_q;
  logic              walk_enable_q;
  logic              ready_q;

  // outputs to the data cycle
  logic [1:0]        batch_rotate_q;
  logic [6*P-1:0]    batch_mask_q;
  logic              walk_valid_q;
  logic [P-1:0]      walk_bank_q;
  logic [5:0]        walk_mask_q;

  // capture the recovery port
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_group_q <= '0;
      request_slot_q  <= '0;
    end else if (rc_valid) begin
      request_group_q <= rc_group;
      request_slot_q  <= rc_slot;
    end
  end

  // decode the request
  logic [GROUPS-1:0] request_select;
  logic [127:0]      request_fits;
  logic [127:0]      request_live;
  logic [P-1:0]      request_bank;
  logic [4:0]        request_word;
  logic [2:0]        request_limit;
  logic              request_flush;

  always_comb begin
    request_bank = '0;
    request_word = '0;
    request_fits = '0;
    request_live = '0;
    for (int g = 0; g < GROUPS; g++) begin
      request_select[g] = request_group_q == 7'(g);
      request_fits[g] = group_live_q[g] & (request_slot_q < live_count_q[g]);
      request_live[g] = group_live_q[g];
      request_bank[g % P] = request_bank[g % P] | request_select[g];
      request_word = request_word | (5'(g / P) & {5{request_select[g]}});
    end
  end

  // Slot 7 asks for a flush from the oldest group that is live after this cycle's retire, and
  // its limit wraps to 0.
  assign request_limit = request_slot_q + 3'd1;
  assign request_flush = request_slot_q == 3'd7;

  // check the retire
  logic retire_ok;
  logic retire_error;
  logic [6:0] retire_next;

  assign retire_ok = ret_last & ~rst & (count_q != 7'd0) & (ret_group == head_q);
  assign retire_error = ret_last & ~rst & ~retire_ok;
  assign retire_next = (head_q == 7'd95) ? 7'd0 : head_q + 7'd1;

  // check the request
  logic request_check;
  logic flush_fits;
  logic accept;
  logic reject;

  assign flush_fits = request_flush & request_live[request_group_q]
                    & (request_group_q == (retire_ok ? retire_next : head_q));
  assign request_check = request_valid_q & ~rst;
  assign accept = request_check & (request_fits[request_group_q] | flush_fits);
  assign reject = request_check & ~accept;

  // choose restart or lower
  assign restart = accept;

  // accept the allocation
  logic [2:0] alloc_count;
  logic       alloc_error;

  assign rn_ready = ready_q & ~rst;
  assign alloc_fire = rn_alloc_valid & rn_ready;
  assign alloc_error = alloc_fire & (rn_alloc_group != next_group_q);

  // Every slot counts, so a request can name an op without a destination.
  assign alloc_count = 3'd6;

  // find the live groups younger than the request
  logic [GROUPS-1:0] younger;
  logic [GROUPS-1:0] head_select;
  logic [GROUPS-1:0] retire_select;
  logic              request_from_head;

  assign request_from_head = request_group_q >= head_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic above_request;
      logic below_head;
      above_request = 7'(g) > request_group_q;
      below_head = 7'(g) < head_q;
      head_select[g] = head_q == 7'(g);
      retire_select[g] = retire_ok & head_select[g];
      if (request_from_head) begin
        younger[g] = group_live_q[g] & (above_request | below_head);
      end else begin
        younger[g] = group_live_q[g] & above_request & below_head;
      end
    end
  end

  // look up the walk and the next allocation
  logic [GROUPS-1:0] visit_select;
  logic [GROUPS-1:0] next_select;
  logic [GROUPS-1:0] after_select;
  logic              visit_pending;
  logic              any_pending;
  logic              next_pending;
  logic              after_pending;
  logic              visit_is_next;
  logic              visit_is_after;
  logic              bank_conflict;
  logic [2:0]        visit_count;
  logic [2:0]        visit_bound;

  assign visit_select = group_select(visit_bank_q, visit_word_q);
  assign next_select = group_select(next_bank_q, next_word_q);
  assign after_select = {next_select[GROUPS-2:0], next_select[GROUPS-1]};
  assign visit_pending = |(visit_select & walk_pending_q);
  assign any_pending = |walk_pending_q;
  assign next_pending = |(next_select & walk_pending_q);
  assign after_pending = |(after_select & walk_pending_q);
  assign visit_is_next = |(visit_select & next_select);
  assign visit_is_after = |(visit_select & after_select);
  assign bank_conflict = |(visit_bank_q & next_bank_q);
  assign visit_count = group_count(live_count_q, visit_select);
  assign visit_bound = group_count(walk_bound_q, visit_select);

  // walk one group
  logic walk_ready;
  logic walk_ready_beside;
  logic walk_visit;
  logic walk_wait;
  logic walk_read;
  logic walk_advance;

  assign walk_ready = walk_enable_q & visit_pending;
  assign walk_ready_beside = walk_ready & ~bank_conflict;
  assign walk_visit = walk_enable_q & any_pending & ~restart;
  assign walk_wait = visit_pending & alloc_fire & bank_conflict;
  assign walk_read = walk_visit & visit_pending & ~walk_wait;
  assign walk_advance = walk_visit & ~walk_wait;

  // address the batch of this cycle
  logic              replay_select;
  logic [P-1:0]      cycle_rotate;
  logic [P-1:0][4:0] cycle_word;
  logic              cycle_last;
  logic              request_first_last;
  logic              replay_last;
  logic [4:0]        request_left;
  logic [4:0]        batches_left_d;
  logic [6*P-1:0]    cycle_mask;
  logic [1:0]        cycle_rotate_index;

  // A flush reads no batch.
  assign replay_select = restart ? ~request_flush : addressing_q;
  assign cycle_rotate = restart ? head_bank_q : replay_rotate_q;
  assign request_left = word_gap(request_word, bank_word(head_word_q, request_bank));
  assign request_first_last = request_word == bank_word(head_word_q, request_bank);
  assign replay_last = batches_left_q == 5'd0;
  assign cycle_last = restart ? request_first_last : replay_last;

  always_comb begin
    batches_left_d = batches_left_q - 5'd1;
    if (restart) begin
      batches_left_d = request_left;
    end
  end

  // mask the banks of a batch and put them in age order
  function automatic logic [6*P-1:0] batch_slots(input logic [P-1:0] rotate, input logic [P-1:0] end_bank,
                                                 input logic [2:0] end_limit, input logic last,
                                                 input logic [P-1:0][2:0] counts);
    logic [P-1:0]      past;
    logic [P-1:0][2:0] limit;
    logic [6*P-1:0]    slots;
    past = past_end(rotate, end_bank);
    for (int b = 0; b < P; b++) begin
      limit[b] = counts[b];
      if (last & end_bank[b]) begin
        limit[b] = end_limit;
      end
      if (last & past[b]) begin
        limit[b] = 3'd0;
      end
    end
    slots = '0;
    for (int r = 0; r < P; r++) begin
      for (int a = 0; a < P; a++) begin
        for (int s = 0; s < 6; s++) begin
          slots[6*a + s] = slots[6*a + s] | (rotate[r] & (limit[(r + a) % P] > 3'(s)));
        end
      end
    end
    return slots;
  endfunction

  // Build both masks and pick one with the request last, since it arrives late.
  logic [P-1:0][2:0] head_count;
  logic [P-1:0][2:0] replay_count;
  logic [6*P-1:0]    head_mask;
  logic [6*P-1:0]    replay_mask;
  logic [P-1:0][4:0] head_word_next;
  logic [P-1:0][4:0] replay_word_next;

  always_comb begin
    for (int b = 0; b < P; b++) begin
      cycle_word[b] = restart ? head_word_q[b] : replay_word_q[b];
      head_count[b] = bank_count(live_count_q, b, head_word_q[b]);
      replay_count[b] = bank_count(live_count_q, b, replay_word_q[b]);
      head_word_next[b] = word_increment(head_word_q[b]);
      replay_word_next[b] = word_increment(replay_word_q[b]);
    end
  end

  assign head_mask = batch_slots(head_bank_q, request_bank, request_limit, request_first_last, head_count);
  assign replay_mask = batch_slots(replay_rotate_q, end_bank_q, end_limit_q, replay_last, replay_count);
  assign cycle_mask = restart ? head_mask : replay_mask;

  always_comb begin
    cycle_rotate_index = '0;
    for (int r = 0; r < P; r++) begin
      cycle_rotate_index = cycle_rotate_index | (2'(r) & {2{cycle_rotate[r]}});
    end
  end

  // drive the log
  logic [P-1:0] alloc_bank;

  assign alloc_bank = next_bank_q & {P{alloc_fire}};
  assign log_we = alloc_bank;
  assign log_ce = alloc_bank | {P{replay_select}} | (visit_bank_q & {P{walk_enable_q & visit_pending}});

  always_comb begin
    for (int b = 0; b < P; b++) begin
      if (alloc_bank[b]) begin
        log_addr[5*b +: 5] = next_word_q;
      end else if (replay_select) begin
        log_addr[5*b +: 5] = cycle_word[b];
      end else begin
        log_addr[5*b +: 5] = visit_word_q;
      end
    end
  end

  // update the replay state
  always_ff @(posedge clk) begin
    if (rst) begin
      addressing_q   <= 1'b0;
      batch_valid_q  <= 1'b0;
      replay_write_q <= 1'b0;
      walk_enable_q  <= 1'b0;
    end else begin
      addressing_q   <= replay_select & ~cycle_last;
      batch_valid_q  <= replay_select;
      replay_write_q <= batch_valid_q & ~restart;
      walk_enable_q  <= (walk_enable_q & ~restart) | (replay_select & cycle_last) | (restart & request_flush);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batches_left_q  <= '0;
      batch_rotate_q  <= '0;
      batch_mask_q    <= '0;
      replay_word_q   <= '0;
      replay_rotate_q <= P'(1);
    end else if (replay_select) begin
      batches_left_q <= batches_left_d;
      batch_rotate_q <= cycle_rotate_index;
      batch_mask_q   <= cycle_mask;
      replay_word_q <= restart ? head_word_next : replay_word_next;
      if (restart) begin
        replay_rotate_q <= head_bank_q;
      end
    end
  end

  // load the end point on every accepted request
  always_ff @(posedge clk) begin
    if (rst) begin
      end_bank_q  <= '0;
      end_limit_q <= '0;
    end else if (accept) begin
      end_bank_q  <= request_bank;
      end_limit_q <= request_limit;
    end
  end

  // move the walk
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_bank_q <= P'(1);
      visit_word_q <= '0;
    end else if (accept) begin
      visit_bank_q <= request_bank;
      visit_word_q <= request_word;
    end else if (walk_advance) begin
      visit_bank_q <= bank_rotate(visit_bank_q);
      if (visit_bank_q[P-1]) begin
        visit_word_q <= word_increment(visit_word_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid_q <= 1'b0;
    end else begin
      walk_valid_q <= walk_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_bank_q <= '0;
      walk_mask_q <= '0;
    end else if (walk_read) begin
      walk_bank_q <= visit_bank_q;
      for (int s = 0; s < 6; s++) begin
        walk_mask_q[s] <= (3'(s) >= visit_count) & (3'(s) < visit_bound);
      end
    end
  end

  // update head, count and next group
  logic [7:0] offset_difference;
  logic [6:0] request_offset;
  logic [6:0] count_retired;
  logic [6:0] count_allocated;

  assign offset_difference = {1'b0, request_group_q} - {1'b0, head_q};
  assign request_offset = offset_difference[7] ? offset_difference[6:0] + 7'd96 : offset_difference[6:0];
  assign count_retired = count_q - {6'd0, retire_ok};
  assign count_allocated = count_q + {6'd0, ~retire_ok};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (accept) begin
      count_q <= request_flush ? 7'd0 : request_offset + {6'd0, ~retire_ok};
    end else if (alloc_fire) begin
      count_q <= count_allocated;
    end else begin
      count_q <= count_retired;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q      <= '0;
      head_bank_q <= P'(1);
      head_word_q <= '0;
    end else if (retire_ok) begin
      head_q      <= retire_next;
      head_bank_q <= bank_rotate(head_bank_q);
      for (int b = 0; b < P; b++) begin
        if (head_bank_q[b]) begin
          head_word_q[b] <= word_increment(head_word_q[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_group_q <= '0;
      next_bank_q  <= P'(1);
      next_word_q  <= '0;
    end else if (accept & request_flush) begin
      next_group_q <= request_group_q;
      next_bank_q  <= request_bank;
      next_word_q  <= request_word;
    end else if (accept) begin
      next_group_q <= (request_group_q == 7'd95) ? 7'd0 : request_group_q + 7'd1;
      next_bank_q  <= bank_rotate(request_bank);
      next_word_q  <= request_bank[P-1] ? word_increment(request_word) : request_word;
    end else if (alloc_fire) begin
      next_group_q <= (next_group_q == 7'd95) ? 7'd0 : next_group_q + 7'd1;
      next_bank_q  <= bank_rotate(next_bank_q);
      if (next_bank_q[P-1]) begin
        next_word_q <= word_increment(next_word_q);
      end
    end
  end

  // update the group state
  logic [2:0] request_bound;
  logic       request_pending;

  assign request_bound = group_count(walk_bound_q, request_select);
  assign request_pending = request_bound > request_limit;
  assign group_write = alloc_fire | request_valid_q | walk_enable_q | ret_last;

  rru_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_write | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // Select on the request and the allocation last, since both arrive late. A request never meets an
  // allocation, and no walk read is made in the cycle of an accepted request.
  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        live_count_q[g]   <= '0;
        walk_bound_q[g]   <= '0;
        walk_pending_q[g] <= 1'b0;
        group_live_q[g]   <= 1'b0;
      end else if (accept) begin
        if (request_select[g]) begin
          live_count_q[g]   <= request_limit;
          walk_pending_q[g] <= request_pending;
        end
        if (younger[g]) begin
          live_count_q[g]   <= '0;
          walk_pending_q[g] <= walk_bound_q[g] != 3'd0;
        end
        group_live_q[g] <= group_live_q[g] & ~younger[g] & ~retire_select[g]
                         & ~(request_flush & request_select[g]);
      end else if (alloc_fire & next_select[g]) begin
        live_count_q[g]   <= alloc_count;
        walk_bound_q[g]   <= alloc_count;
        walk_pending_q[g] <= 1'b0;
        group_live_q[g]   <= 1'b1;
      end else begin
        if (alloc_fire ? (walk_ready_beside & visit_select[g]) : (walk_ready & visit_select[g])) begin
          walk_bound_q[g]   <= live_count_q[g];
          walk_pending_q[g] <= 1'b0;
        end
        if (retire_select[g]) begin
          group_live_q[g] <= 1'b0;
        end
      end
    end
  end

  // hold rename off until the next group is free
  logic count_full;
  logic next_free;

  assign count_full = ~retire_ok & ((count_q == 7'd96) | ((count_q == 7'd95) & alloc_fire));

  // A walk read of Y+2 never meets the allocation of Y+1, since consecutive groups lie in different banks.
  assign next_free = alloc_fire ? (~after_pending | (walk_enable_q & visit_is_after))
                                : (~next_pending | (walk_enable_q & visit_is_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~rc_valid & ~restart & ~addressing_q & ~batch_valid_q & ~count_full & next_free;
    end
  end

  // report
  assign batch_valid = batch_valid_q;
  assign batch_rotate = batch_rotate_q;
  assign batch_mask = batch_mask_q;
  assign walk_valid = walk_valid_q;
  assign walk_bank = walk_bank_q;
  assign walk_mask = walk_mask_q;
  assign status = {any_pending, restart | addressing_q | batch_valid_q | replay_write_q};
  assign head = head_q;
  assign count = count_q;
  assign events = {alloc_error | retire_error, alloc_fire, walk_read, replay_select, reject, accept} & {6{~rst}};

endmodule
