// Dequeue pipeline. D0 picks the next eligible member round-robin and takes the current bucket of
// its ring, and D1 asks for the queue-table and map reads once the bucket is free of other work.
// D3 makes the drain check and speculatively reads the head's link, D4 finishes the failover
// choice of a moved bucket and queues the ring edit, and D5 writes the queue entry and sends the
// word toward the member. The member counters sit here, beside the drain check.
// The ring manager takes each edit into its own stage register a cycle before it applies it.
module pq_dequeue #(
  parameter int ENGINES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // eligibility
  input  logic [15:0]             in_service,
  input  logic [15:0]             member_room,
  input  logic [15:0]             ring_valid,
  input  logic [159:0]            ring_cur,

  // to the member schedulers
  output logic [15:0]             select,
  output logic [15:0]             cancel,
  output logic [15:0]             word_valid,
  output logic [31:0]             word_data,
  output logic [15:0]             member_wake,
  output logic [15:0]             member_inflight,

  // bucket locks
  input  logic [6:0]              enq_lock_valid,
  input  logic [69:0]             enq_lock_bucket,
  input  logic [ENGINES-1:0]      engine_lock_valid,
  input  logic [ENGINES*10-1:0]   engine_lock_bucket,
  output logic [7:0]              lock_valid,
  output logic [79:0]             lock_bucket,

  // queue table and map reads
  input  logic [3:0]              queue_open,
  input  logic [3:0]              map_open,
  output logic [3:0]              queue_rd_req,
  output logic [31:0]             queue_rd_addr,
  input  logic [3:0]              queue_rd_gnt,
  input  logic [135:0]            queue_rd_data,
  output logic [3:0]              pending_bank,
  output logic [3:0]              leaving_bank,
  output logic [3:0]              map_rd_req,
  output logic [31:0]             map_rd_addr,
  input  logic [3:0]              map_rd_gnt,
  input  logic [127:0]            map_rd_data,

  // queue table writes, port 1 of each bank
  output logic [3:0]              queue_wr_req,
  output logic [31:0]             queue_wr_addr,
  output logic [135:0]            queue_wr_data,

  // link reads
  output logic [3:0]              link_rd_req,
  output logic [27:0]             link_rd_addr,
  input  logic [255:0]            link_rd_data,

  // counters
  input  logic [15:0]             cpl_q,
  input  logic [15:0]             cpl_counted,
  input  logic [15:0]             release_member,
  input  logic                    release_soon,
  output logic [207:0]            deq_counts,
  output logic [207:0]            cpl_counts,

  // failover choice
  input  logic [1023:0]           failover_table,
  input  logic [255:0]            usable_slots,

  // ring edits
  output logic                    ring_valid_out,
  output logic [1:0]              ring_op,
  output logic [3:0]              ring_member,
  output logic [9:0]              ring_bucket,
  output logic [31:0]             ring_word,
  output logic [31:0]             ring_new_word,
  output logic [3:0]              ring_target,
  input  logic                    ring_take,
  input  logic                    ring_accept,
  input  logic                    ring_wake,

  // bank arbiter clock enables, a cycle ahead
  output logic [3:0]              read_wake,
  output logic [3:0]              queue_write_wake,
  output logic [3:0]              link_read_wake
);

  import pq_pkg::*;

  // stage clocks
  logic        select_on;
  logic        stage_on;
  logic        edit_on;
  logic        count_on;
  logic        select_clk;
  logic        stage_clk;
  logic        edit_clk;
  logic        count_clk;

  logic [15:0] inflight;
  logic [15:0] eligible;
  logic [3:0]  pointer;
  logic        pick_valid;
  logic [3:0]  pick;
  logic [15:0] ahead;
  logic [15:0] first_ahead;
  logic [15:0] first_any;
  logic [15:0] grant;
  logic        ahead_seen;
  logic        any_seen;
  logic [9:0]  pick_bucket;
  logic        selected_last;
  logic        d0_go;

  logic        d1_valid;
  logic [3:0]  d1_member;
  logic [9:0]  d1_bucket;
  logic        d1_lock_hit;
  logic        d1_ready;
  logic        d1_request;
  logic        d1_offer;
  logic        d1_asked;
  logic        d1_granted;
  logic        d2_go;
  logic        d1_cancel;
  logic [2:0]  credit_used;


  logic        d3_valid;
  logic [3:0]  d3_member;
  logic [9:0]  d3_bucket;
  queue_word_t d3_queue;
  map_word_t   d3_map;
  logic        d3_moved;
  logic        d3_marker_live;
  logic        d3_held;

  logic        d4_valid;
  logic [3:0]  d4_member;
  logic [9:0]  d4_bucket;
  queue_word_t d4_queue;
  map_word_t   d4_map;
  logic        d4_moved;
  logic        d4_marker_live;
  logic        d4_held;
  logic [63:0] d4_entry;
  logic [15:0] d4_grant;
  logic        d4_member_up;
  logic [3:0]  d4_target;
  logic [1:0]  d4_op;
  map_word_t   d4_new_word;
  logic        d4_serve;

  logic        d5_valid;
  logic        d5_serve;
  logic [3:0]  d5_member;
  logic [9:0]  d5_bucket;
  queue_word_t d5_queue;
  logic [13:0] d5_lane;
  queue_word_t d5_queue_new;

  // ring edit queue
  logic        edit_valid [4];
  logic [1:0]  edit_op [4];
  logic        edit_phase [4];
  logic [3:0]  edit_member [4];
  logic [9:0]  edit_bucket [4];
  logic [31:0] edit_word [4];
  logic [31:0] edit_new_word [4];
  logic [3:0]  edit_target [4];
  logic [2:0]  edit_count;
  logic [2:0]  edit_base;
  logic        edit_pop;
  logic        edit_push;
  logic        phase_done;
  logic        edit_taken;
  logic        queue_offer;
  logic [3:0]  edit_fill_stay;
  logic [3:0]  edit_fill_pop;
  logic [3:0]  edit_push_stay;
  logic [3:0]  edit_push_pop;

  logic [12:0] deq_count [16];
  logic [12:0] cpl_count [16];
  logic [15:0] serve_cancel;

  // D0 round-robin choice
  // The choice is a one-hot grant (the first eligible member after the pointer, else the first
  // from member 0), so the current bucket comes through an AND-OR of the ring contexts. The
  // select pulse, the wake and the in-flight flag follow a cycle later from d1_member, so the pick
  // ends at flops in this unit; D0 cannot pick in that cycle anyway.
  assign eligible = in_service & member_room & ring_valid & ~inflight;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      ahead[m] = eligible[m] && 4'(m) > pointer;
    end
    ahead_seen = 1'b0;
    any_seen = 1'b0;
    for (int m = 0; m < 16; m++) begin
      first_ahead[m] = ahead[m] && !ahead_seen;
      first_any[m] = eligible[m] && !any_seen;
      ahead_seen = ahead_seen || ahead[m];
      any_seen = any_seen || eligible[m];
    end
    grant = ahead_seen ? first_ahead : first_any;
    pick_valid = any_seen;
    pick = 4'd0;
    pick_bucket = 10'd0;
    for (int m = 0; m < 16; m++) begin
      if (grant[m]) begin
        pick = pick | 4'(m);
        pick_bucket = pick_bucket | ring_cur[m*10 +: 10];
      end
    end
  end

  assign d1_ready = !d1_valid || d2_go || d1_cancel;
  assign d0_go = pick_valid && !selected_last && d1_ready;

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      pointer <= 4'd0;
      selected_last <= 1'b0;
      select <= '0;
    end else begin
      selected_last <= d0_go;
      select <= '0;
      if (d0_go) begin
        pointer <= pick;
      end
      if (selected_last) begin
        select[d1_member] <= 1'b1;
      end
    end
  end

  // D1 bucket check and reads. D1 gives way to an enqueue of the same bucket in E1, but not in the
  // cycle after a request that was granted.
  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (d0_go) begin
      d1_valid <= 1'b1;
    end else if (d2_go || d1_cancel) begin
      d1_valid <= 1'b0;
    end
  end

  always_ff @(posedge select_clk) begin
    if (d0_go) begin
      d1_member <= pick;
      d1_bucket <= pick_bucket;
    end
  end

  always_comb begin
    d1_lock_hit = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (enq_lock_valid[i] && enq_lock_bucket[i*10 +: 10] == d1_bucket) begin
        d1_lock_hit = 1'b1;
      end
    end
    for (int i = 0; i < ENGINES; i++) begin
      if (engine_lock_valid[i] && engine_lock_bucket[i*10 +: 10] == d1_bucket) begin
        d1_lock_hit = 1'b1;
      end
    end
  end

  assign d2_go = d1_asked && d1_granted;
  assign credit_used = edit_count + 3'(d1_asked) + 3'(d3_valid) + 3'(d4_valid);
  assign d1_cancel = d1_valid && !d2_go && d1_lock_hit;
  assign d1_offer = d1_valid && !d2_go && credit_used < 3'd4 && queue_open[d1_bucket[1:0]] && map_open[d1_bucket[1:0]];
  assign d1_request = d1_offer && !d1_lock_hit;

  // The banks see the request without the lock compare, which is the slow part of D1 and would
  // otherwise run on into the arbiters' grants, drains and macro enables. A read granted to a D1
  // that hits a lock is not used, and D1 cancels in that cycle anyway, so it costs one bank cycle
  // per hit.
  always_comb begin
    queue_rd_req = '0;
    map_rd_req = '0;
    queue_rd_req[d1_bucket[1:0]] = d1_offer;
    map_rd_req[d1_bucket[1:0]] = d1_offer;
    for (int b = 0; b < 4; b++) begin
      queue_rd_addr[b*8 +: 8] = d1_bucket[9:2];
      map_rd_addr[b*8 +: 8] = d1_bucket[9:2];
    end
  end

  // D2 is the cycle after the request, when the registered grants tell whether both reads were
  // made. The arbitration ends at these flops, which keeps the walker's path out of D0.
  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      d1_asked <= 1'b0;
      d1_granted <= 1'b0;
    end else begin
      d1_asked <= d1_request;
      d1_granted <= d1_request && queue_rd_gnt[d1_bucket[1:0]] && map_rd_gnt[d1_bucket[1:0]];
    end
  end


  // the bank of D1, and whether D1 leaves this cycle, for the enqueue pipeline's turn taking
  always_comb begin
    pending_bank = '0;
    leaving_bank = '0;
    pending_bank[d1_bucket[1:0]] = d1_valid;
    leaving_bank[d1_bucket[1:0]] = d2_go || d1_cancel;
  end

  // D3 drain check and speculative link read
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_go;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d2_go) begin
      d3_member <= d1_member;
      d3_bucket <= d1_bucket;
    end
  end

  assign d3_queue = queue_word_t'(queue_rd_data[d3_bucket[1:0]*34 +: 34]);
  assign d3_map = map_word_t'(map_rd_data[d3_bucket[1:0]*32 +: 32]);
  assign d3_moved = d3_map.member != d3_member;
  assign d3_marker_live = marker_held(d3_map[31:14], cpl_counts, in_service);
  assign d3_held = !d3_moved && d3_marker_live;

  always_comb begin
    link_rd_req = '0;
    link_rd_req[d3_queue.head[1:0]] = d3_valid;
    for (int b = 0; b < 4; b++) begin
      link_rd_addr[b*7 +: 7] = d3_queue.head[8:2];
    end
  end

  // D4 failover choice for a moved bucket and the ring edit
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d3_valid) begin
      d4_member <= d3_member;
      d4_bucket <= d3_bucket;
      d4_queue <= d3_queue;
      d4_map <= d3_map;
      d4_moved <= d3_moved;
      d4_marker_live <= d3_marker_live;
      d4_held <= d3_held;
      d4_entry <= failover_table[d3_map.member*64 +: 64];
      d4_grant <= survivor_grant(usable_slots[d3_map.member*16 +: 16], d3_bucket[9:6]);
      d4_member_up <= in_service[d3_map.member];
    end
  end

  // The grant is formed in D3, because D4 runs on into the ring manager's stage register.
  assign d4_target = (d4_member_up || d4_grant == '0) ? d4_map.member : survivor_member(d4_entry, d4_grant);
  assign d4_serve = !d4_moved && !d4_held;

  // A moved bucket is held against this member unless it still carries a live marker.
  always_comb begin
    d4_new_word = d4_map;
    d4_new_word.member = d4_target;
    if (!d4_marker_live && d4_target != d4_member) begin
      d4_new_word.drain_valid = 1'b1;
      d4_new_word.drain_member = d4_member;
      d4_new_word.drain_count = deq_count[d4_member];
    end
  end

  always_comb begin
    if (d4_moved) begin
      d4_op = (d4_target == d4_member) ? RING_RETAG : RING_UNLINK;
    end else if (d4_serve && d4_queue.count == 12'd1) begin
      d4_op = RING_REMOVE;
    end else begin
      d4_op = RING_ADVANCE;
    end
  end

  // D5 queue write and dequeue word
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      d5_valid <= 1'b0;
      d5_serve <= 1'b0;
    end else begin
      d5_valid <= d4_valid;
      d5_serve <= d4_valid && d4_serve;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d4_valid) begin
      d5_member <= d4_member;
      d5_bucket <= d4_bucket;
      d5_queue <= d4_queue;
    end
  end

  assign d5_lane = link_rd_data[d5_queue.head[1:0]*64 + d5_queue.head[10:9]*16 +: 14];

  always_comb begin
    d5_queue_new.head = d5_lane[10:0];
    d5_queue_new.tail = d5_queue.tail;
    d5_queue_new.count = d5_queue.count - 12'd1;
  end

  always_comb begin
    queue_wr_req = '0;
    queue_wr_req[d5_bucket[1:0]] = d5_serve;
    for (int b = 0; b < 4; b++) begin
      queue_wr_addr[b*8 +: 8] = d5_bucket[9:2];
      queue_wr_data[b*34 +: 34] = d5_queue_new;
    end
  end

  // D6 toward the member, sequence number from the count before this word
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= '0;
      word_valid[d5_member] <= d5_serve;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d5_serve) begin
      word_data <= {deq_count[d5_member][7:0], d5_bucket, d5_lane[13:11], d5_queue.head};
    end
  end

  always_comb begin
    serve_cancel = '0;
    serve_cancel[d5_member] = d5_valid && !d5_serve;
  end

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      cancel <= '0;
    end else begin
      cancel <= serve_cancel;
      if (d1_cancel) begin
        cancel[d1_member] <= 1'b1;
      end
    end
  end

  // ring edit queue, written at the end of D4 so the ring manager sees the edit in D5
  // The accept comes late in the cycle, so every entry's next value is prepared for both cases
  // and the accept only picks between them.
  assign edit_push = d4_valid;
  assign phase_done = edit_valid[0] && ring_accept && edit_op[0] == RING_UNLINK && !edit_phase[0];
  assign edit_pop = edit_valid[0] && ring_accept && !phase_done;
  assign edit_base = edit_count - 3'(edit_pop);

  always_ff @(posedge edit_clk) begin
    if (!rst_n) begin
      edit_count <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        edit_valid[i] <= 1'b0;
      end
    end else begin
      edit_count <= edit_base + 3'(edit_push);
      for (int i = 0; i < 4; i++) begin
        edit_valid[i] <= edit_pop ? edit_fill_pop[i] : edit_fill_stay[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      edit_fill_stay[i] = 3'(i) < edit_count + 3'(edit_push);
      edit_fill_pop[i] = 3'(i + 1) < edit_count + 3'(edit_push);
      edit_push_stay[i] = edit_push && edit_count == 3'(i);
      edit_push_pop[i] = edit_push && edit_count == 3'(i + 1);
    end
  end

  always_ff @(posedge edit_clk) begin
    if (phase_done) begin
      edit_phase[0] <= 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (edit_pop && i < 3) begin
        edit_op[i] <= edit_op[(i + 1) % 4];
        edit_phase[i] <= edit_phase[(i + 1) % 4];
        edit_member[i] <= edit_member[(i + 1) % 4];
        edit_bucket[i] <= edit_bucket[(i + 1) % 4];
        edit_word[i] <= edit_word[(i + 1) % 4];
        edit_new_word[i] <= edit_new_word[(i + 1) % 4];
        edit_target[i] <= edit_target[(i + 1) % 4];
      end
      if (edit_pop ? edit_push_pop[i] : edit_push_stay[i]) begin
        edit_op[i] <= d4_op;
        edit_phase[i] <= 1'b0;
        edit_member[i] <= d4_member;
        edit_bucket[i] <= d4_bucket;
        edit_word[i] <= d4_map;
        edit_new_word[i] <= d4_new_word;
        edit_target[i] <= d4_target;
      end
    end
  end

  // The ring manager copies the oldest edit not yet taken into its stage register (take) and
  // applies it in the next cycle or later (accept). The edit stays in the queue until then, so it
  // keeps its bucket lock. An edit leaving D4 is offered at once when none is waiting, which keeps
  // a member in flight for six cycles.
  always_ff @(posedge edit_clk) begin
    if (!rst_n) begin
      edit_taken <= 1'b0;
    end else if (edit_pop) begin
      edit_taken <= ring_take;
    end else if (ring_take) begin
      edit_taken <= 1'b1;
    end
  end

  assign queue_offer = edit_taken ? edit_valid[1] : edit_valid[0];
  assign ring_valid_out = queue_offer || d4_valid;

  always_comb begin
    if (!queue_offer) begin
      ring_op = d4_op;
      ring_member = d4_member;
      ring_bucket = d4_bucket;
      ring_word = d4_map;
      ring_new_word = d4_new_word;
      ring_target = d4_target;
    end else if (edit_taken) begin
      ring_op = edit_op[1];
      ring_member = edit_member[1];
      ring_bucket = edit_bucket[1];
      ring_word = edit_word[1];
      ring_new_word = edit_new_word[1];
      ring_target = edit_target[1];
    end else begin
      ring_op = edit_op[0];
      ring_member = edit_member[0];
      ring_bucket = edit_bucket[0];
      ring_word = edit_word[0];
      ring_new_word = edit_new_word[0];
      ring_target = edit_target[0];
    end
  end

  // A member stays in flight from its selection until its own ring has been updated.
  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      if (selected_last) begin
        inflight[d1_member] <= 1'b1;
      end
      if (d1_cancel) begin
        inflight[d1_member] <= 1'b0;
      end
      if (edit_valid[0] && ring_accept && !edit_phase[0]) begin
        inflight[edit_member[0]] <= 1'b0;
      end
    end
  end

  // The flag of the member picked in the last cycle is not set yet, so it is added here.
  always_comb begin
    member_inflight = inflight;
    if (selected_last) begin
      member_inflight[d1_member] = 1'b1;
    end
  end

  // member counters, completions two stages after the port
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        deq_count[m] <= 13'd0;
        cpl_count[m] <= 13'd0;
      end
    end else begin
      if (d5_serve) begin
        deq_count[d5_member] <= deq_count[d5_member] + 13'd1;
      end
      for (int m = 0; m < 16; m++) begin
        if (release_member[m]) begin
          cpl_count[m] <= deq_count[m];
        end else if (cpl_counted[m] && in_service[m]) begin
          cpl_count[m] <= cpl_count[m] + 13'd1;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      deq_counts[m*13 +: 13] = deq_count[m];
      cpl_counts[m*13 +: 13] = cpl_count[m];
    end
  end

  // Bucket locks. D1 comes first while it may still give way to E1, and counts as D2 from its
  // request on.
  always_comb begin
    lock_valid[0] = d1_valid && !d2_go;
    lock_bucket[0 +: 10] = d1_bucket;
    lock_valid[1] = d1_valid && d2_go;
    lock_bucket[10 +: 10] = d1_bucket;
    lock_valid[2] = d3_valid;
    lock_bucket[20 +: 10] = d3_bucket;
    lock_valid[3] = d4_valid;
    lock_bucket[30 +: 10] = d4_bucket;
    for (int i = 0; i < 4; i++) begin
      lock_valid[4 + i] = edit_valid[i];
      lock_bucket[(4 + i)*10 +: 10] = edit_bucket[i];
    end
  end

  always_comb begin
    member_wake = serve_cancel;
    if (selected_last) begin
      member_wake[d1_member] = 1'b1;
    end
    if (d1_cancel) begin
      member_wake[d1_member] = 1'b1;
    end
    if (d5_serve) begin
      member_wake[d5_member] = 1'b1;
    end
  end

  // Stage clocks
  // Each register group has its own gate, opened a cycle ahead by the work that can reach it at
  // the next edge. The selection group also takes the inserts of the ring manager, so that a
  // bucket inserted into an empty ring is picked without a lost cycle, and the cancel and
  // in-flight flags that later stages clear. The enables are flops on the free clock, held on in
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_on <= 1'b1;
      stage_on <= 1'b1;
      edit_on <= 1'b1;
      count_on <= 1'b1;
    end else begin
      select_on <= (|eligible) || selected_last || d1_valid || d4_valid || d5_valid || edit_count != 3'd0 || ring_wake;
      stage_on <= d1_offer || d2_go || d3_valid || d4_valid || d5_valid;
      edit_on <= d3_valid || d4_valid || edit_count != 3'd0;
      count_on <= (d4_valid && d4_serve) || (|cpl_q) || (|cpl_counted) || (|release_member) || release_soon;
    end
  end

  pq_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_on),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  pq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_on),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  pq_clock_gate u_edit_gate (
    .clk         (clk),
    .enable      (edit_on),
    .test_enable (test_enable),
    .gated_clk   (edit_clk)
  );

  pq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_on),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Bank arbiter wakes
  // The queue and map reads of D1 go to the bank of the bucket that D0 picks or that D1 holds, the
  // queue write of D5 to the bank of the bucket served in D4. The link read of D3 follows the head
  // that the read brings, so a grant in D2 wakes the read side of all four link banks.
  always_comb begin
    read_wake = '0;
    if (pick_valid && !selected_last) begin
      read_wake[pick_bucket[1:0]] = 1'b1;
    end
    if (d1_valid) begin
      read_wake[d1_bucket[1:0]] = 1'b1;
    end
    queue_write_wake = '0;
    if (d4_valid && d4_serve) begin
      queue_write_wake[d4_bucket[1:0]] = 1'b1;
    end
    link_read_wake = {4{d2_go}};
  end

endmodule
