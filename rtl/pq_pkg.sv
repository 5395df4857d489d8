// Shared word layouts and helper functions of the core units
package pq_pkg;

  localparam int MEMBERS = 16;

  // map word, as read back through MAP_DATA
  typedef struct packed {
    logic [12:0] drain_count;
    logic [3:0]  drain_member;
    logic        drain_valid;
    logic [9:0]  ring_next;
    logic [3:0]  member;
  } map_word_t;

  // queue table word
  typedef struct packed {
    logic [11:0] count;
    logic [10:0] tail;
    logic [10:0] head;
  } queue_word_t;

  // ring context of one member, with the override of the current bucket's next link
  typedef struct packed {
    logic        valid;
    logic        single;
    logic        next_valid;
    logic [9:0]  next;
    logic [9:0]  cur;
    logic [9:0]  prev;
    map_word_t   prev_word;
  } ring_context_t;

  // ring edits from the dequeue pipeline
  localparam logic [1:0] RING_ADVANCE = 2'd0;
  localparam logic [1:0] RING_REMOVE = 2'd1;
  localparam logic [1:0] RING_UNLINK = 2'd2;
  localparam logic [1:0] RING_RETAG = 2'd3;

  // ring edits from the relink controller
  localparam logic [1:0] EDIT_INSERT = 2'd0;
  localparam logic [1:0] EDIT_WRITE = 2'd1;
  localparam logic [1:0] EDIT_TAKE = 2'd2;

  // relink engine jobs
  localparam logic [1:0] JOB_FAILOVER = 2'd0;
  localparam logic [1:0] JOB_MOVE = 2'd1;
  localparam logic [1:0] JOB_SWEEP = 2'd2;

  function automatic logic [9:0] fold_hash(input logic [31:0] hash);
    fold_hash = hash[9:0] ^ hash[19:10] ^ hash[29:20] ^ {8'b0, hash[31:30]};
  endfunction

  // The marker is map word bits 31:14. It holds its bucket while it lies 1 to 2,052 ahead of the
  // drain member's completions: 2,048 words delivered and not completed, and up to four dequeued
  // toward the member and not yet delivered.
  function automatic logic marker_held(
    input logic [17:0] marker,
    input logic [MEMBERS*13-1:0] completions,
    input logic [MEMBERS-1:0] in_service
  );
    logic [12:0] ahead;
    logic [3:0] drain_member;
    drain_member = marker[4:1];
    ahead = marker[17:5] - completions[drain_member*13 +: 13];
    marker_held = marker[0] && in_service[drain_member] && (ahead != 13'd0) && (ahead <= 13'd2052);
  endfunction

  // Failover choice, first half: a one-hot grant of the first slot from the bucket's own slot
  // onward (modulo 16) whose member is in service. The usable bits of every entry are formed once
  // in the top.
  function automatic logic [15:0] survivor_grant(
    input logic [15:0] usable,
    input logic [3:0] slot
  );
    logic [15:0] ahead;
    logic [15:0] first_ahead;
    logic [15:0] first_any;
    logic ahead_seen;
    logic any_seen;
    ahead_seen = 1'b0;
    any_seen = 1'b0;
    for (int s = 0; s < 16; s++) begin
      ahead[s] = usable[s] && 4'(s) >= slot;
      first_ahead[s] = ahead[s] && !ahead_seen;
      first_any[s] = usable[s] && !any_seen;
      ahead_seen = ahead_seen || ahead[s];
      any_seen = any_seen || usable[s];
    end
    survivor_grant = ahead_seen ? first_ahead : first_any;
  endfunction

  // Failover choice, second half: the member named in the granted slot, by AND-OR.
  function automatic logic [3:0] survivor_member(
    input logic [63:0] entry,
    input logic [15:0] grant
  );
    survivor_member = 4'd0;
    for (int s = 0; s < 16; s++) begin
      survivor_member = survivor_member | ({4{grant[s]}} & entry[s*4 +: 4]);
    end
  endfunction

  // Round-robin grant among up to sixteen requesters: the first request above the last grant,
  // else the first request. The mask holds the bits above the last grant.
  function automatic logic [15:0] round_robin_grant(
    input logic [15:0] request,
    input logic [15:0] mask
  );
    logic [15:0] upper;
    logic [15:0] first_upper;
    logic [15:0] first_any;
    logic upper_seen;
    logic any_seen;
    upper = request & mask;
    upper_seen = 1'b0;
    any_seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first_upper[i] = upper[i] && !upper_seen;
      first_any[i] = request[i] && !any_seen;
      upper_seen = upper_seen || upper[i];
      any_seen = any_seen || request[i];
    end
    round_robin_grant = upper_seen ? first_upper : first_any;
  endfunction

  // Mask for the next round-robin grant: every bit above the one granted
  function automatic logic [15:0] round_robin_mask(
    input logic [15:0] grant
  );
    logic below;
    below = 1'b0;
    for (int i = 0; i < 16; i++) begin
      round_robin_mask[i] = below;
      below = below || grant[i];
    end
  endfunction

endpackage
