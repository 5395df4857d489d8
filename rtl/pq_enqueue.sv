// Enqueue pipeline. A descriptor goes from the input register into a skid buffer, folded to its
// bucket, and asks for its queue-table and map reads (E1) once the bucket is free of dequeue and
// relink work. E3 appends it to the queue word, and E4 writes the queue entry and the link lanes
// and, for a bucket that was empty, queues an insert for the ring manager. Two granted requests
// are at least two cycles apart, so a second descriptor of one bucket sees the first one's write
// through the bypass.
module pq_enqueue #(
  parameter int ENGINES = 8,
  parameter int DEQ_LOCKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      port_rst_n,
  input  logic                      accept_enable,

  // enqueue port
  input  logic                      enq_valid,
  output logic                      enq_ready,
  input  logic [63:0]               enq_desc,

  // bucket locks held elsewhere
  input  logic [DEQ_LOCKS-1:0]      deq_lock_valid,
  input  logic [DEQ_LOCKS*10-1:0]   deq_lock_bucket,
  input  logic [ENGINES-1:0]        engine_lock_valid,
  input  logic [ENGINES*10-1:0]     engine_lock_bucket,
  output logic [6:0]                lock_valid,
  output logic [69:0]               lock_bucket,

  // queue table and map reads, one port on each bank
  input  logic [3:0]                queue_open,
  input  logic [3:0]                map_open,
  input  logic [3:0]                deq_pending,
  input  logic [3:0]                deq_leaving,
  output logic [3:0]                queue_rd_req,
  output logic [31:0]               queue_rd_addr,
  input  logic [3:0]                queue_rd_gnt,
  input  logic [135:0]              queue_rd_data,
  output logic [3:0]                map_rd_req,
  output logic [31:0]               map_rd_addr,
  input  logic [3:0]                map_rd_gnt,
  input  logic [127:0]              map_rd_data,

  // queue table writes, port 0 of each bank
  output logic [3:0]                queue_wr_req,
  output logic [31:0]               queue_wr_addr,
  output logic [135:0]              queue_wr_data,

  // link writes, ports 0 and 1 of each bank
  output logic [7:0]                link_wr_req,
  output logic [55:0]               link_wr_addr,
  output logic [511:0]              link_wr_data,
  output logic [511:0]              link_wr_mask,

  // failover choice
  input  logic [1023:0]             failover_table,
  input  logic [255:0]              usable_slots,
  input  logic [15:0]               in_service,

  // insert requests to the ring manager
  output logic                      ring_valid,
  output logic [9:0]                ring_bucket,
  output logic [31:0]               ring_word,
  output logic [3:0]                ring_target,
  input  logic                      ring_take,
  input  logic                      ring_accept,

  output logic [511:0]              bytes,

  // bank arbiter clock enables, a cycle ahead
  output logic [3:0]                read_wake,
  output logic [3:0]                queue_write_wake,
  output logic [3:0]                link_write_wake
);

  import pq_pkg::*;

  // stage clocks
  logic        skid_on;
  logic        stage_on;
  logic        insert_on;
  logic        count_on;
  logic        skid_clk;
  logic        stage_clk;
  logic        insert_clk;
  logic        count_clk;

  // input register and ready
  logic        accept;
  logic        in_valid;
  logic [61:0] in_desc;
  logic [9:0]  in_bucket;
  logic        ready_q;
  logic [15:0] in_service_at;

  // skid buffer, entry 0 is E1
  logic        skid_valid [2];
  logic [9:0]  skid_bucket [2];
  logic [10:0] skid_handle [2];
  logic [2:0]  skid_class [2];
  logic [15:0] skid_length [2];
  logic [15:0] skid_service [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;

  logic        ask;
  logic        asked;
  logic        granted;
  logic        issue;
  logic        lock_hit;
  logic [1:0]  e1_bank;
  logic [2:0]  credit_used;
  logic        contended;
  logic        yield;
  logic        deq_turn;

  // E3 to E5
  logic        e3_valid;
  logic [9:0]  e3_bucket;
  logic [10:0] e3_handle;
  logic [2:0]  e3_class;
  logic [15:0] e3_length;
  logic [15:0] e3_service;
  queue_word_t e3_queue;
  map_word_t   e3_map;
  logic        e3_empty;
  queue_word_t e3_queue_new;

  logic        e4_valid;
  logic [9:0]  e4_bucket;
  logic [10:0] e4_handle;
  logic [2:0]  e4_class;
  logic [15:0] e4_length;
  logic        e4_empty;
  logic [10:0] e4_tail;
  queue_word_t e4_queue_new;
  map_word_t   e4_map;
  logic [63:0] e4_entry;
  logic [15:0] e4_usable;
  logic [15:0] e4_grant;
  logic        e4_member_was_up;
  logic [3:0]  e4_target;
  map_word_t   e4_word;

  logic        e5_valid;
  logic [15:0] e5_length;
  logic [3:0]  e5_member;

  // insert queue
  logic        fifo_valid [4];
  logic [9:0]  fifo_bucket [4];
  logic [31:0] fifo_word [4];
  logic [3:0]  fifo_target [4];
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic [2:0]  fifo_base;
  logic [3:0]  fifo_fill_stay;
  logic [3:0]  fifo_fill_pop;
  logic [3:0]  fifo_push_stay;
  logic [3:0]  fifo_push_pop;
  logic        fifo_taken;

  logic [31:0] byte_count [16];
  logic [31:0] byte_sum;

  // input register
  logic [1:0]  unused_reserved;

  assign unused_reserved = enq_desc[15:14];
  assign accept = enq_valid && enq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // reserved bits 15:14 are not kept
  // The service state at acceptance decides which member the bytes count toward.
  always_ff @(posedge clk) begin
    if (accept) begin
      in_desc <= {enq_desc[63:16], enq_desc[13:0]};
      in_service_at <= in_service;
    end
  end

  // One accept leaves ready low for a cycle, so ready never depends on enq_valid in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable && !accept && (2'(in_valid) + skid_count - 2'(issue) <= 2'd1);
    end
  end

  assign enq_ready = ready_q && port_rst_n;

  // skid buffer
  assign in_bucket = fold_hash(in_desc[61:30]);
  assign skid_count_next = skid_count + 2'(in_valid) - 2'(issue);

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_valid[0] <= skid_count_next != 2'd0;
      skid_valid[1] <= skid_count_next == 2'd2;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (issue) begin
      skid_bucket[0] <= skid_bucket[1];
      skid_handle[0] <= skid_handle[1];
      skid_class[0] <= skid_class[1];
      skid_length[0] <= skid_length[1];
      skid_service[0] <= skid_service[1];
    end
    if (in_valid) begin
      if (skid_count - 2'(issue) == 2'd0) begin
        skid_bucket[0] <= in_bucket;
        skid_handle[0] <= in_desc[10:0];
        skid_class[0] <= in_desc[13:11];
        skid_length[0] <= in_desc[29:14];
        skid_service[0] <= in_service_at;
      end else begin
        skid_bucket[1] <= in_bucket;
        skid_handle[1] <= in_desc[10:0];
        skid_class[1] <= in_desc[13:11];
        skid_length[1] <= in_desc[29:14];
        skid_service[1] <= in_service_at;
      end
    end
  end

  // E1 bucket check and issue
  always_comb begin
    lock_hit = 1'b0;
    for (int i = 0; i < DEQ_LOCKS; i++) begin
      if (deq_lock_valid[i] && deq_lock_bucket[i*10 +: 10] == skid_bucket[0]) begin
        lock_hit = 1'b1;
      end
    end
    for (int i = 0; i < ENGINES; i++) begin
      if (engine_lock_valid[i] && engine_lock_bucket[i*10 +: 10] == skid_bucket[0]) begin
        lock_hit = 1'b1;
      end
    end
  end

  // every descriptor in flight may need an insert queue entry
  assign issue = asked && granted;
  assign credit_used = fifo_count + 3'(asked) + 3'(e3_valid) + 3'(e4_valid);
  assign e1_bank = skid_bucket[0][1:0];

  // When a dequeue waits for the same bank, the two take turns: after E1 has gone first, it
  // waits until that dequeue has had its reads. Traffic in one bank then dequeues at half the
  // bank's rate.
  assign contended = deq_pending[e1_bank];
  assign yield = contended && deq_turn;
  assign ask = skid_valid[0] && !issue && !lock_hit && !yield && credit_used < 3'd4 && queue_open[e1_bank] && map_open[e1_bank];

  always_comb begin
    queue_rd_req = '0;
    map_rd_req = '0;
    queue_rd_req[e1_bank] = ask;
    map_rd_req[e1_bank] = ask;
    for (int b = 0; b < 4; b++) begin
      queue_rd_addr[b*8 +: 8] = skid_bucket[0][9:2];
      map_rd_addr[b*8 +: 8] = skid_bucket[0][9:2];
    end
  end

  // The grants are only registered here, so the bank arbitration (and the walker's path through
  // it) ends at these two flops. E2 is the cycle after the request: the descriptor leaves the skid
  // buffer if both reads were granted, and otherwise may ask again at once.
  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      asked <= 1'b0;
      granted <= 1'b0;
      deq_turn <= 1'b0;
    end else begin
      asked <= ask;
      granted <= ask && queue_rd_gnt[e1_bank] && map_rd_gnt[e1_bank];
      if (ask && contended) begin
        deq_turn <= 1'b1;
      end else if (deq_leaving[e1_bank] || !contended) begin
        deq_turn <= 1'b0;
      end
    end
  end


  // E3 capture and append
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= issue;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (issue) begin
      e3_bucket <= skid_bucket[0];
      e3_handle <= skid_handle[0];
      e3_class <= skid_class[0];
      e3_length <= skid_length[0];
      e3_service <= skid_service[0];
    end
  end

  assign e3_queue = queue_word_t'(queue_rd_data[e3_bucket[1:0]*34 +: 34]);
  assign e3_map = map_word_t'(map_rd_data[e3_bucket[1:0]*32 +: 32]);
  assign e3_empty = e3_queue.count == 12'd0;

  always_comb begin
    e3_queue_new.head = e3_empty ? e3_handle : e3_queue.head;
    e3_queue_new.tail = e3_handle;
    e3_queue_new.count = e3_empty ? 12'd1 : e3_queue.count + 12'd1;
  end

  // E4 writes and insert request
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (e3_valid) begin
      e4_bucket <= e3_bucket;
      e4_handle <= e3_handle;
      e4_class <= e3_class;
      e4_length <= e3_length;
      e4_empty <= e3_empty;
      e4_tail <= e3_queue.tail;
      e4_queue_new <= e3_queue_new;
      e4_map <= e3_map;
      e4_entry <= failover_table[e3_map.member*64 +: 64];
      e4_usable <= usable_slots[e3_map.member*16 +: 16];
      e4_member_was_up <= e3_service[e3_map.member];
    end
  end

  // An empty bucket whose member was out of service when the descriptor was accepted goes to its
  // survivor, which the bytes also count toward. With no survivor it stays with its own member, and
  // the ring manager marks that member for another walk if it is still out of service.
  assign e4_grant = survivor_grant(e4_usable, e4_bucket[9:6]);
  assign e4_target = (e4_member_was_up || e4_usable == '0) ? e4_map.member : survivor_member(e4_entry, e4_grant);

  always_comb begin
    e4_word = e4_map;
    e4_word.member = e4_target;
  end

  always_comb begin
    queue_wr_req = '0;
    queue_wr_req[e4_bucket[1:0]] = e4_valid;
    for (int b = 0; b < 4; b++) begin
      queue_wr_addr[b*8 +: 8] = e4_bucket[9:2];
      queue_wr_data[b*34 +: 34] = e4_queue_new;
    end
  end

  // class goes into the new handle's own lane, the handle into the old tail's next field
  // Every bank and lane is decoded with constant indices. Yosys's reading of a part-select
  // written at a computed offset lost the bank for the write address, so the mutant and
  // equivalence reads of the RTL disagreed with simulation.
  always_comb begin
    link_wr_req = '0;
    link_wr_addr = '0;
    link_wr_data = '0;
    link_wr_mask = '0;
    for (int b = 0; b < 4; b++) begin
      link_wr_req[b*2] = e4_valid && e4_handle[1:0] == 2'(b);
      link_wr_req[b*2 + 1] = e4_valid && !e4_empty && e4_tail[1:0] == 2'(b);
      link_wr_addr[b*14 +: 7] = e4_handle[8:2];
      link_wr_addr[b*14 + 7 +: 7] = e4_tail[8:2];
      for (int l = 0; l < 4; l++) begin
        if (e4_handle[10:9] == 2'(l)) begin
          link_wr_data[b*128 + l*16 + 11 +: 3] = e4_class;
          link_wr_mask[b*128 + l*16 + 11 +: 3] = 3'b111;
        end
        if (e4_tail[10:9] == 2'(l)) begin
          link_wr_data[b*128 + 64 + l*16 +: 11] = e4_handle;
          link_wr_mask[b*128 + 64 + l*16 +: 11] = 11'h7ff;
        end
      end
    end
  end

  // insert queue
  // The ring manager's accept comes late in the cycle, so both next states are prepared.
  assign fifo_push = e4_valid && e4_empty;
  assign fifo_base = fifo_count - 3'(ring_accept);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fifo_fill_stay[i] = 3'(i) < fifo_count + 3'(fifo_push);
      fifo_fill_pop[i] = 3'(i + 1) < fifo_count + 3'(fifo_push);
      fifo_push_stay[i] = fifo_push && fifo_count == 3'(i);
      fifo_push_pop[i] = fifo_push && fifo_count == 3'(i + 1);
    end
  end

  always_ff @(posedge insert_clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        fifo_valid[i] <= 1'b0;
      end
    end else begin
      fifo_count <= fifo_base + 3'(fifo_push);
      for (int i = 0; i < 4; i++) begin
        fifo_valid[i] <= ring_accept ? fifo_fill_pop[i] : fifo_fill_stay[i];
      end
    end
  end

  always_ff @(posedge insert_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ring_accept && i < 3) begin
        fifo_bucket[i] <= fifo_bucket[(i + 1) % 4];
        fifo_word[i] <= fifo_word[(i + 1) % 4];
        fifo_target[i] <= fifo_target[(i + 1) % 4];
      end
      if (ring_accept ? fifo_push_pop[i] : fifo_push_stay[i]) begin
        fifo_bucket[i] <= e4_bucket;
        fifo_word[i] <= e4_word;
        fifo_target[i] <= e4_target;
      end
    end
  end

  // The ring manager takes the head into its stage register before it applies the insert, and
  // the head keeps its bucket lock until then while the entry behind it is offered.
  always_ff @(posedge insert_clk) begin
    if (!rst_n) begin
      fifo_taken <= 1'b0;
    end else if (ring_accept) begin
      fifo_taken <= ring_take;
    end else if (ring_take) begin
      fifo_taken <= 1'b1;
    end
  end

  assign ring_valid = fifo_taken ? fifo_valid[1] : fifo_valid[0];
  assign ring_bucket = fifo_taken ? fifo_bucket[1] : fifo_bucket[0];
  assign ring_word = fifo_taken ? fifo_word[1] : fifo_word[0];
  assign ring_target = fifo_taken ? fifo_target[1] : fifo_target[0];

  // E5 byte counters
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (e4_valid) begin
      e5_length <= e4_length;
      e5_member <= e4_target;
    end
  end

  assign byte_sum = byte_count[e5_member] + 32'(e5_length);

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        byte_count[m] <= 32'd0;
      end
    end else if (e5_valid) begin
      byte_count[e5_member] <= byte_sum;
    end
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      bytes[m*32 +: 32] = byte_count[m];
    end
  end

  // bucket locks from E1 to the insert queue
  always_comb begin
    lock_valid[0] = skid_valid[0];
    lock_bucket[0 +: 10] = skid_bucket[0];
    lock_valid[1] = e3_valid;
    lock_bucket[10 +: 10] = e3_bucket;
    lock_valid[2] = e4_valid;
    lock_bucket[20 +: 10] = e4_bucket;
    for (int i = 0; i < 4; i++) begin
      lock_valid[3 + i] = fifo_valid[i];
      lock_bucket[(3 + i)*10 +: 10] = fifo_bucket[i];
    end
  end

  // Stage clocks
  // Each register group has its own gate, opened a cycle ahead by the work that can reach it at
  // the next edge: the skid buffer by an accept, E3 to E5 by a request from E1, the insert queue by
  // a descriptor for an empty bucket and the byte counters by E4. The enables are flops on the free
  // clock, held on in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_on <= 1'b1;
      stage_on <= 1'b1;
      insert_on <= 1'b1;
      count_on <= 1'b1;
    end else begin
      skid_on <= accept || in_valid || skid_count != 2'd0 || asked;
      stage_on <= ask || issue || e3_valid || e4_valid;
      insert_on <= (e3_valid && e3_empty) || (e4_valid && e4_empty) || fifo_count != 3'd0;
      count_on <= e4_valid;
    end
  end

  pq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_on),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  pq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_on),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  pq_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (insert_on),
    .test_enable (test_enable),
    .gated_clk   (insert_clk)
  );

  pq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_on),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Bank arbiter wakes
  // E1 reads the queue and map banks of the descriptor in the input register or in either skid
  // entry. E4 writes the queue bank of the bucket in E3 and the link banks of the new handle and
  // the old tail.
  always_comb begin
    read_wake = '0;
    if (in_valid) begin
      read_wake[in_bucket[1:0]] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      if (skid_valid[i]) begin
        read_wake[skid_bucket[i][1:0]] = 1'b1;
      end
    end
    queue_write_wake = '0;
    link_write_wake = '0;
    if (e3_valid) begin
      queue_write_wake[e3_bucket[1:0]] = 1'b1;
      link_write_wake[e3_handle[1:0]] = 1'b1;
      link_write_wake[e3_queue.tail[1:0]] = 1'b1;
    end
  end

endmodule
