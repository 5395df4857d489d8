// Ring manager, the only writer of the map. Each member's ring context holds the current and the
// previous bucket, whether they are the same, and the previous bucket's whole map word, so an edit
// never needs a read. A traffic edit (slot A) is first copied into a stage register together with
// its member's context, and is decided and applied from there in the next cycle, while the relink
// controller's edit (slot B) is decided beside it; updates made meanwhile are forwarded into the
// stage register. Every write is broadcast so that holders of a word keep it current. The stage,
// slot B's context, the ring contexts, the write register and the delayed lanes each have a clock
// gate of their own, opened a cycle ahead only when that group can change.
module pq_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // work that may reach the ring manager at the next edge
  input  logic          enq_wake,
  input  logic          deq_wake,
  input  logic          relink_wake,

  // inserts from the enqueue pipeline
  input  logic          enq_valid,
  input  logic [9:0]    enq_bucket,
  input  logic [31:0]   enq_word,
  input  logic [3:0]    enq_target,
  output logic          enq_take,
  output logic          enq_accept,

  // edits from the dequeue pipeline
  input  logic          deq_valid,
  input  logic [1:0]    deq_op,
  input  logic [3:0]    deq_member,
  input  logic [9:0]    deq_bucket,
  input  logic [31:0]   deq_word,
  input  logic [31:0]   deq_new_word,
  input  logic [3:0]    deq_target,
  output logic          deq_take,
  output logic          deq_accept,

  // edits from the relink controller
  input  logic          relink_valid,
  input  logic [1:0]    relink_op,
  input  logic [9:0]    relink_bucket,
  input  logic [31:0]   relink_word,
  input  logic [3:0]    relink_target,
  input  logic          relink_arm,
  input  logic          relink_load,
  input  logic [3:0]    relink_load_target,
  output logic          relink_accept,

  // ring contexts
  output logic [15:0]   ring_valid,
  output logic [159:0]  ring_cur,

  // map writes, two ports on each bank
  input  logic [11:0]   map_wr_room,
  output logic [7:0]    map_wr_req,
  output logic [63:0]   map_wr_addr,
  output logic [255:0]  map_wr_data,
  output logic [3:0]    map_wr_urgent,

  // every write of this cycle: lanes 0 and 1 from slot A, 2 and 3 from slot B; the same writes
  // a cycle later, while they are in the write register on their way to the bank arbiters
  output logic [3:0]    lane_valid,
  output logic [39:0]   lane_bucket,
  output logic [127:0]  lane_word,
  output logic [3:0]    lane_q_valid,
  output logic [39:0]   lane_q_bucket,
  output logic [127:0]  lane_q_word,

  output logic [15:0]   inserted,
  output logic [15:0]   inserted_arm,
  output logic          insert_wake,
  output logic [3:0]    map_wake
);

  import pq_pkg::*;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_ADVANCE = 2'd1;
  localparam logic [1:0] OP_REMOVE = 2'd2;
  localparam logic [1:0] OP_RETAG = 2'd3;

  // ring contexts
  ring_context_t [15:0] context_q;
  logic [15:0]          prev_written;

  // slot A stage register
  logic          a_valid_q;
  logic          a_from_deq_q;
  logic [1:0]    a_op_q;
  logic          a_unlink_q;
  logic [3:0]    a_member_q;
  logic [3:0]    a_target_q;
  logic [9:0]    a_bucket_q;
  map_word_t     a_word_q;
  map_word_t     a_read_word_q;
  ring_context_t a_context_q;

  // slot A stage loading
  logic          a_free;
  logic          a_phase;
  logic [3:0]    load_member;
  ring_context_t load_lookup;
  ring_context_t load_context;
  ring_context_t hold_context;
  logic [1:0]    deq_ring_op;

  // slot A decision
  logic          a_request;
  logic [9:0]    a_next;
  map_word_t     a_cur_word;
  logic          a_fits;
  logic          a_go;
  logic          a_yield;
  logic          a_claims;
  ring_context_t a_after;
  logic          b_waited;

  // slot B
  logic          b_insert;
  logic          b_write;
  logic          b_take;
  logic          b_edits_ring;
  logic [3:0]    b_member;
  ring_context_t b_context_q;
  ring_context_t b_lookup;
  ring_context_t b_load_context;
  ring_context_t b_hold_context;
  ring_context_t b_after;
  logic          b_conflict;
  logic          b_fits_with_a;
  logic          b_fits_alone;
  logic          b_go;

  // writes
  logic [3:0]      want_valid;
  logic [9:0]      want_bucket [4];
  map_word_t [3:0] want_word;
  logic [2:0]      room [4];
  logic [1:0]      count_a [4];
  logic [1:0]      count_b [4];
  logic [2:0]      count_ab [4];
  logic [3:0]      write_valid;
  logic [3:0]      place_valid;
  logic [3:0]      urgent_next;
  logic [7:0]      write_req;
  logic [63:0]     write_addr;
  logic [255:0]    write_data;

  // next values of the stage register
  logic          a_valid_next;
  logic          a_from_deq_next;
  logic [1:0]    a_op_next;
  logic          a_unlink_next;
  logic [3:0]    a_member_next;
  logic [3:0]    a_target_next;
  logic [9:0]    a_bucket_next;
  map_word_t     a_word_next;
  map_word_t     a_read_word_next;
  ring_context_t a_context_next;

  // next values of the other groups
  ring_context_t [15:0] context_next;
  ring_context_t b_context_next;
  logic [7:0]    map_wr_req_next;
  logic [3:0]    lane_q_valid_next;
  logic [3:0]    urgent_q_next;
  logic          b_waited_next;
  logic [15:0]   inserted_next;
  logic [15:0]   inserted_arm_next;

  // group clocks
  logic          a_stays;
  logic          b_stays;
  logic          a_writes;
  logic          b_member_edited;
  logic          stage_on;
  logic          slot_b_on;
  logic          context_on;
  logic          write_on;
  logic          lane_on;
  logic          stage_clk;
  logic          slot_b_clk;
  logic          context_clk;
  logic          write_clk;
  logic          lane_clk;

  // The writes in the register reach the arbiters this cycle, so their room is taken already.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = map_wr_room[k*3 +: 3] - 3'(map_wr_req[k*2]) - 3'(map_wr_req[k*2 + 1]);
    end
  end

  // slot A stage register
  // A dequeue edit goes first, an enqueue insert takes the stage otherwise. The stage frees when
  // its edit is applied, except that the first phase of an UNLINK turns into the insert into its
  // target. The source keeps its entry, and so its bucket lock, until the edit is applied.
  assign a_free = !a_valid_q || (a_go && !a_unlink_q);
  assign a_phase = a_go && a_unlink_q;
  assign deq_take = a_free && deq_valid;
  assign enq_take = a_free && !deq_valid && enq_valid;
  assign deq_accept = a_go && a_from_deq_q;
  assign enq_accept = a_go && !a_from_deq_q;

  always_comb begin
    case (deq_op)
      RING_ADVANCE: deq_ring_op = OP_ADVANCE;
      RING_RETAG: deq_ring_op = OP_RETAG;
      default: deq_ring_op = OP_REMOVE;
    endcase
  end

  // The member's context is looked up from flops, and this cycle's updates of that member are
  // forwarded over it, so the register holds the context as it will be when the edit is decided.
  assign load_member = (a_valid_q && a_unlink_q) ? a_target_q : (deq_valid ? deq_member : enq_target);
  assign load_lookup = context_q[load_member];

  // Whether slot B's write lands on a member's cached previous word is compared for every member
  // from flops, so the lookups of both slots only select the result.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      prev_written[m] = context_q[m].valid && context_q[m].prev == relink_bucket;
    end
  end

  always_comb begin
    load_context = load_lookup;
    if (b_go && b_write && prev_written[load_member]) begin
      load_context.prev_word = map_word_t'(relink_word);
    end
    if (b_go && b_edits_ring && b_member == load_member) begin
      load_context = b_after;
    end
    if (a_go && a_member_q == load_member) begin
      load_context = a_after;
    end
    hold_context = a_context_q;
    if (b_go && b_write && a_context_q.valid && a_context_q.prev == relink_bucket) begin
      hold_context.prev_word = map_word_t'(relink_word);
    end
    if (b_go && b_edits_ring && b_member == a_member_q) begin
      hold_context = b_after;
    end
  end

  always_comb begin
    a_valid_next = a_valid_q;
    a_from_deq_next = a_from_deq_q;
    a_op_next = a_op_q;
    a_unlink_next = a_unlink_q;
    a_member_next = a_member_q;
    a_target_next = a_target_q;
    a_bucket_next = a_bucket_q;
    a_word_next = a_word_q;
    a_read_word_next = a_read_word_q;
    if (!rst_n) begin
      a_valid_next = 1'b0;
      a_unlink_next = 1'b0;
    end else if (a_phase) begin
      a_op_next = OP_INSERT;
      a_unlink_next = 1'b0;
      a_member_next = a_target_q;
    end else if (a_free) begin
      a_valid_next = deq_valid || enq_valid;
      a_from_deq_next = deq_valid;
      if (deq_valid) begin
        a_op_next = deq_ring_op;
        a_unlink_next = deq_op == RING_UNLINK;
        a_member_next = deq_member;
        a_target_next = deq_target;
        a_bucket_next = deq_bucket;
        a_word_next = map_word_t'(deq_new_word);
        a_read_word_next = map_word_t'(deq_word);
      end else begin
        a_op_next = OP_INSERT;
        a_unlink_next = 1'b0;
        a_member_next = enq_target;
        a_bucket_next = enq_bucket;
        a_word_next = map_word_t'(enq_word);
        a_read_word_next = map_word_t'(enq_word);
      end
    end
    if (a_phase || a_free) begin
      a_context_next = load_context;
    end else begin
      a_context_next = hold_context;
    end
  end

  always_ff @(posedge stage_clk) begin
    a_valid_q <= a_valid_next;
    a_from_deq_q <= a_from_deq_next;
    a_op_q <= a_op_next;
    a_unlink_q <= a_unlink_next;
    a_member_q <= a_member_next;
    a_target_q <= a_target_next;
    a_bucket_q <= a_bucket_next;
    a_word_q <= a_word_next;
    a_read_word_q <= a_read_word_next;
    a_context_q <= a_context_next;
  end

  // slot A decision
  // The current bucket's next link is newest in the context when the ring has one bucket, or
  // when an insert has changed it since; otherwise the dequeue's own read holds it.
  assign a_request = a_valid_q;

  always_comb begin
    if (a_context_q.single) begin
      a_next = a_context_q.prev_word.ring_next;
    end else if (a_context_q.next_valid) begin
      a_next = a_context_q.next;
    end else begin
      a_next = a_read_word_q.ring_next;
    end
    if (a_context_q.single) begin
      a_cur_word = a_context_q.prev_word;
    end else begin
      a_cur_word = a_read_word_q;
      a_cur_word.ring_next = a_next;
    end
  end

  // slot A writes
  always_comb begin
    want_valid[0] = 1'b0;
    want_bucket[0] = a_bucket_q;
    want_word[0] = a_word_q;
    want_valid[1] = 1'b0;
    want_bucket[1] = a_context_q.prev;
    want_word[1] = a_context_q.prev_word;
    case (a_op_q)
      OP_INSERT: begin
        want_valid[0] = a_request;
        want_word[0].ring_next = a_context_q.valid ? a_context_q.cur : a_bucket_q;
        want_valid[1] = a_request && a_context_q.valid;
        want_word[1].ring_next = a_bucket_q;
      end
      OP_REMOVE: begin
        want_valid[1] = a_request && !a_context_q.single;
        want_word[1].ring_next = a_next;
      end
      OP_RETAG: begin
        want_valid[0] = a_request;
        want_word[0] = a_cur_word;
        want_word[0].member = a_word_q.member;
      end
      default: begin
      end
    endcase
  end

  // context of slot A's member after its edit
  always_comb begin
    a_after = a_context_q;
    a_after.next_valid = 1'b0;
    case (a_op_q)
      OP_INSERT: begin
        a_after.valid = 1'b1;
        a_after.prev = a_bucket_q;
        a_after.prev_word = want_word[0];
        a_after.single = !a_context_q.valid;
        if (!a_context_q.valid) begin
          a_after.cur = a_bucket_q;
        end else if (a_context_q.single) begin
          a_after.next_valid = 1'b1;
          a_after.next = a_bucket_q;
        end else begin
          a_after.next_valid = a_context_q.next_valid;
        end
      end
      OP_REMOVE: begin
        if (a_context_q.single) begin
          a_after.valid = 1'b0;
        end else begin
          a_after.cur = a_next;
          a_after.prev_word = want_word[1];
          a_after.single = a_next == a_context_q.prev;
        end
      end
      OP_RETAG: begin
        a_after.cur = a_next;
        a_after.prev = a_context_q.cur;
        a_after.prev_word = want_word[0];
        a_after.single = a_next == a_context_q.cur;
      end
      default: begin
        a_after.cur = a_next;
        a_after.prev = a_context_q.cur;
        a_after.prev_word = a_cur_word;
        a_after.single = a_next == a_context_q.cur;
      end
    endcase
  end

  // slot B
  assign b_insert = relink_valid && relink_op == EDIT_INSERT;
  assign b_write = relink_valid && relink_op == EDIT_WRITE;
  assign b_take = relink_valid && relink_op == EDIT_TAKE;
  assign b_edits_ring = b_insert || b_take;
  assign b_member = relink_target;

  // Like slot A's, slot B's context is looked up when the controller loads the edit and kept
  // current from then on, so slot B's decision starts from flops.
  assign b_lookup = context_q[relink_load_target];

  always_comb begin
    b_load_context = b_lookup;
    if (b_go && b_write && prev_written[relink_load_target]) begin
      b_load_context.prev_word = map_word_t'(relink_word);
    end
    if (b_go && b_edits_ring && b_member == relink_load_target) begin
      b_load_context = b_after;
    end
    if (a_go && a_member_q == relink_load_target) begin
      b_load_context = a_after;
    end
    b_hold_context = b_context_q;
    if (b_go && b_write && b_context_q.valid && b_context_q.prev == relink_bucket) begin
      b_hold_context.prev_word = map_word_t'(relink_word);
    end
    if (a_go && a_member_q == b_member) begin
      b_hold_context = a_after;
    end
  end

  assign b_context_next = relink_load ? b_load_context : b_hold_context;

  always_ff @(posedge slot_b_clk) begin
    b_context_q <= b_context_next;
  end

  always_comb begin
    want_valid[2] = b_insert || b_write;
    want_bucket[2] = relink_bucket;
    want_word[2] = map_word_t'(relink_word);
    if (b_insert) begin
      want_word[2].ring_next = b_context_q.valid ? b_context_q.cur : relink_bucket;
    end
    want_valid[3] = b_insert && b_context_q.valid;
    want_bucket[3] = b_context_q.prev;
    want_word[3] = b_context_q.prev_word;
    want_word[3].ring_next = relink_bucket;
  end

  // context of slot B's member after an insert or a take
  always_comb begin
    b_after = b_context_q;
    b_after.next_valid = 1'b0;
    if (b_insert) begin
      b_after.valid = 1'b1;
      b_after.prev = relink_bucket;
      b_after.prev_word = want_word[2];
      b_after.single = !b_context_q.valid;
      if (!b_context_q.valid) begin
        b_after.cur = relink_bucket;
      end else if (b_context_q.single) begin
        b_after.next_valid = 1'b1;
        b_after.next = relink_bucket;
      end else begin
        b_after.next_valid = b_context_q.next_valid;
      end
    end else begin
      b_after.valid = 1'b0;
    end
  end

  // room in every bank for all writes of an edit
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_a[k] = 2'(want_valid[0] && want_bucket[0][1:0] == 2'(k)) + 2'(want_valid[1] && want_bucket[1][1:0] == 2'(k));
      count_b[k] = 2'(want_valid[2] && want_bucket[2][1:0] == 2'(k)) + 2'(want_valid[3] && want_bucket[3][1:0] == 2'(k));
      count_ab[k] = 3'(count_a[k]) + 3'(count_b[k]);
    end
    a_fits = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (3'(count_a[k]) > room[k]) begin
        a_fits = 1'b0;
      end
    end
  end

  // Slot A gives way for a cycle to a relink edit of the same member that waited in the last cycle,
  // so a failover walk keeps moving when traffic keeps editing a survivor's ring.
  assign a_yield = b_waited && b_edits_ring && b_member == a_member_q;
  assign a_claims = a_request && !a_yield;
  assign a_go = a_claims && a_fits;

  // Slot B keeps off the member and the buckets that slot A claims in the same cycle, and counts
  // slot A's writes whenever slot A claims the cycle. Slot B is decided beside slot A rather than
  // after it, so it may wait in a cycle where slot A turns out to lack room.
  always_comb begin
    b_conflict = 1'b0;
    if (b_edits_ring && b_member == a_member_q) begin
      b_conflict = 1'b1;
    end
    if (b_write && (relink_bucket == a_context_q.prev || relink_bucket == a_context_q.cur || relink_bucket == a_bucket_q)) begin
      b_conflict = 1'b1;
    end
    b_fits_with_a = 1'b1;
    b_fits_alone = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (count_ab[k] > 3'd2 || count_ab[k] > room[k]) begin
        b_fits_with_a = 1'b0;
      end
      if (3'(count_b[k]) > room[k]) begin
        b_fits_alone = 1'b0;
      end
    end
  end

  assign b_go = relink_valid && (a_claims ? (!b_conflict && b_fits_with_a) : b_fits_alone);
  assign relink_accept = b_go;

  // context updates; a relink write to another ring's previous bucket refreshes its cached word
  // Each context is rebuilt whole, because Icarus does not take a field of an indexed element.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      ring_context_t updated;
      updated = context_q[m];
      if (b_go && b_write && context_q[m].valid && context_q[m].prev == relink_bucket) begin
        updated.prev_word = map_word_t'(relink_word);
      end
      if (a_go && a_member_q == 4'(m)) begin
        updated = a_after;
      end
      if (b_go && b_edits_ring && b_member == 4'(m)) begin
        updated = b_after;
      end
      if (!rst_n) begin
        updated.valid = 1'b0;
        updated.single = 1'b0;
        updated.next_valid = 1'b0;
      end
      context_next[m] = updated;
    end
  end

  always_ff @(posedge context_clk) begin
    context_q <= context_next;
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      ring_valid[m] = context_q[m].valid;
      ring_cur[m*10 +: 10] = context_q[m].cur;
    end
  end

  // map write ports: the first write of a bank on port 0, the second on port 1
  // Ports are placed from the writes that the slots ask for, so the go decisions only gate the
  // requests. The writes of one cycle never share an address, so their port order is free.
  assign write_valid[0] = want_valid[0] && a_go;
  assign write_valid[1] = want_valid[1] && a_go;
  assign write_valid[2] = want_valid[2] && b_go;
  assign write_valid[3] = want_valid[3] && b_go;

  assign place_valid[0] = want_valid[0] && a_claims;
  assign place_valid[1] = want_valid[1] && a_claims;
  assign place_valid[2] = want_valid[2];
  assign place_valid[3] = want_valid[3];

  always_comb begin
    write_req = '0;
    write_addr = '0;
    write_data = '0;
    for (int k = 0; k < 4; k++) begin
      for (int lane = 3; lane >= 0; lane--) begin
        if (place_valid[lane] && want_bucket[lane][1:0] == 2'(k)) begin
          write_req[k*2 + 1] = write_req[k*2];
          write_addr[(k*2 + 1)*8 +: 8] = write_addr[k*2*8 +: 8];
          write_data[(k*2 + 1)*32 +: 32] = write_data[k*2*32 +: 32];
          write_req[k*2] = write_valid[lane];
          write_addr[k*2*8 +: 8] = want_bucket[lane][9:2];
          write_data[k*2*32 +: 32] = want_word[lane];
        end
      end
    end
  end

  // The write register keeps the edit logic off the arbiters' bypass path. A reader that is
  // granted in the cycle the write is made sees it through the bypass; one whose data returns in
  // the cycle after takes it from the delayed lanes.
  assign map_wr_req_next = rst_n ? write_req : '0;
  assign lane_q_valid_next = rst_n ? write_valid : '0;

  always_ff @(posedge write_clk) begin
    map_wr_req <= map_wr_req_next;
    lane_q_valid <= lane_q_valid_next;
    map_wr_addr <= write_addr;
    map_wr_data <= write_data;
  end

  // The delayed lanes follow the slots' words in every cycle, valid or not, so their gate opens
  // after every edge at which a slot's registers or the controller's edit may have changed.
  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_q_bucket[lane*10 +: 10] <= want_bucket[lane];
      lane_q_word[lane*32 +: 32] <= want_word[lane];
    end
  end

  // Writes take the macro before reads in a bank that an edit is waiting for, or that is nearly full.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      urgent_next[k] = 1'b0;
      if (a_request && !a_go && count_a[k] != 2'd0) begin
        urgent_next[k] = 1'b1;
      end
      if (relink_valid && !b_go && count_b[k] != 2'd0) begin
        urgent_next[k] = 1'b1;
      end
    end
  end

  assign urgent_q_next = rst_n ? urgent_next : '0;
  assign b_waited_next = rst_n && relink_valid && !b_go;

  always_ff @(posedge write_clk) begin
    map_wr_urgent <= urgent_q_next;
    b_waited <= b_waited_next;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = write_valid[lane];
      lane_bucket[lane*10 +: 10] = want_bucket[lane];
      lane_word[lane*32 +: 32] = want_word[lane];
    end
  end

  // inserts of the last cycle, for the walk bookkeeping of members out of service
  always_comb begin
    inserted_next = '0;
    inserted_arm_next = '0;
    if (rst_n) begin
      if (a_go && a_op_q == OP_INSERT) begin
        inserted_next[a_member_q] = 1'b1;
        inserted_arm_next[a_member_q] = 1'b1;
      end
      if (b_go && b_insert) begin
        inserted_next[b_member] = 1'b1;
        inserted_arm_next[b_member] = relink_arm;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    inserted <= inserted_next;
    inserted_arm <= inserted_arm_next;
  end

  assign insert_wake = (a_go && a_op_q == OP_INSERT) || (b_go && b_insert);

  // Map banks that the write register may ask at the next edge: those of every write that a slot
  // wants, whether it goes or not, which keeps the late go decisions off the enables, and those of
  // a write still held in the register.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      map_wake[k] = map_wr_req[k*2] || map_wr_req[k*2 + 1];
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (want_valid[lane]) begin
        map_wake[want_bucket[lane][1:0]] = 1'b1;
      end
    end
  end

  // Group clocks
  // Each enable is a flop on the free clock, set a cycle ahead for every edge at which its group
  // can change, and held on in reset. The stage and slot B are known a cycle ahead from their own
  // state, the edit that is being taken and the controller's load.
  assign a_stays = (a_valid_q && !a_free) || deq_take || enq_take;
  assign b_stays = (relink_valid && !b_go) || relink_load;
  assign a_writes = a_valid_q && a_op_q != OP_ADVANCE;

  // Slot B's context takes slot A's edit of the same member. The member is compared for each
  // edit that slot A may hold in the next cycle, the second phase of an UNLINK included.
  assign b_member_edited = (a_valid_q && (a_member_q == relink_target || (a_unlink_q && a_target_q == relink_target)))
                           || (deq_take && deq_member == relink_target)
                           || (enq_take && enq_target == relink_target);

  // While the stage is empty it follows the insert queue's head and that member's context, so it
  // also opens after an edge that may have changed either of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_on <= 1'b1;
      slot_b_on <= 1'b1;
      context_on <= 1'b1;
      write_on <= 1'b1;
      lane_on <= 1'b1;
    end else begin
      stage_on <= a_stays || b_stays || a_valid_q || relink_valid || enq_wake || deq_wake;
      slot_b_on <= b_stays || relink_wake || b_member_edited;
      context_on <= a_stays || b_stays;
      write_on <= a_writes || (deq_take && deq_ring_op != OP_ADVANCE) || enq_take || relink_valid || b_stays;
      lane_on <= stage_on || slot_b_on || relink_valid || relink_load;
    end
  end

  pq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_on),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  pq_clock_gate u_slot_b_gate (
    .clk         (clk),
    .enable      (slot_b_on),
    .test_enable (test_enable),
    .gated_clk   (slot_b_clk)
  );

  pq_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_on),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  pq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_on),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  pq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_on),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // A closed gate may only skip edges at which its group keeps its value. Edges in reset are left
  // out, because no enable flop sees a reset coming, so a group may take its first reset edge late.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (stage_on !== 1'b0 || {a_valid_next, a_from_deq_next, a_op_next, a_unlink_next, a_member_next, a_target_next, a_bucket_next,
                                    a_word_next, a_read_word_next, a_context_next}
                                   === {a_valid_q, a_from_deq_q, a_op_q, a_unlink_q, a_member_q, a_target_q, a_bucket_q,
                                        a_word_q, a_read_word_q, a_context_q});
      assert (slot_b_on !== 1'b0 || b_context_next === b_context_q);
      assert (context_on !== 1'b0 || context_next === context_q);
      assert (write_on !== 1'b0 || {map_wr_req_next, lane_q_valid_next, write_addr, write_data, urgent_q_next, b_waited_next, inserted_next, inserted_arm_next}
                                   === {map_wr_req, lane_q_valid, map_wr_addr, map_wr_data, map_wr_urgent, b_waited, inserted, inserted_arm});
      assert (lane_on !== 1'b0 || {want_bucket[3], want_bucket[2], want_bucket[1], want_bucket[0], want_word} === {lane_q_bucket, lane_q_word});
    end
  end

endmodule
