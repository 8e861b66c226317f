// B0 lower and restart terms on A0 nets

module b0_lower (
  input  logic        accept,
  input  logic [4:0]  request_word,
  input  logic [2:0]  request_bank,
  input  logic [14:0] replay_word_q,
  input  logic [4:0]  batches_left_q,
  input  logic [2:0]  end_bank_q,
  input  logic [2:0]  end_limit_q,
  input  logic [2:0]  request_slot_q,
  input  logic        addressing_q,
  input  logic [4:0]  batches_left_a0,
  input  logic        accept_side,
  output logic        restart,
  output logic        restart_side,
  output logic        restart_n,
  output logic [4:0]  batches_left_b0
);

  // word of the request's bank in the replay pointer
  logic [4:0] replay_word;

  assign replay_word = (replay_word_q[4:0] & {5{request_bank[0]}})
                     | (replay_word_q[9:5] & {5{request_bank[1]}})
                     | (replay_word_q[14:10] & {5{request_bank[2]}});

  // The bank depth is 32 words, so the gap wraps in five bits. One subtraction
  // of the gap from batches_left gives both compares.
  logic [4:0] lower_left;
  logic [5:0] room;
  logic [2:0] request_limit;
  logic       request_flush;
  logic       request_later;
  logic       request_at_end;
  (* keep *) logic ready;
  logic       lower;

  assign lower_left = request_word + ~replay_word;
  assign room = {1'b0, batches_left_q} + {1'b1, ~lower_left};
  assign request_limit = request_slot_q + 3'd1;
  assign request_flush = &request_slot_q;
  assign request_later = ~room[5];
  assign request_at_end = (request_bank == end_bank_q) & (request_limit == end_limit_q) & (room == 6'd0);

  // Every term of ready comes from registers, while accept arrives late in the
  // cycle. Keeping ready as a net of its own stops the mapper from folding
  // accept into the compares, so accept passes through the final gates alone.
  assign ready = ~request_flush & addressing_q & request_later & ~request_at_end;
  assign lower = accept & ready;

  // restart, and the batches_left mux ahead of A0's register inputs
  // Gates that AND the two inputs of A0's accept gate on their own pins take
  // restart_side in place of one of them.
  assign restart = accept & ~lower;
  assign restart_n = ~restart;
  assign restart_side = accept_side & ~lower;
  assign batches_left_b0 = lower ? lower_left : batches_left_a0;

endmodule
