// Self-checking top-level testbench of pondweed_qm
`timescale 1ns / 1ps

// The model comes first whatever order the files are given in, and the build runs from the project's root
`ifndef PQ_REF_MODEL_SV
`include "tb/pq_ref_model.sv"
`endif

module pondweed_qm_tb;
  import pq_ref_model_pkg::*;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic enq_valid;
  wire enq_ready;
  logic [63:0] enq_desc;
  wire [15:0] deq_valid;
  logic [15:0] deq_ready;
  wire [511:0] deq_data;
  logic [15:0] cpl_valid;
  logic [15:0] mbr_up;
  logic HSEL;
  logic [11:0] HADDR;
  logic [1:0] HTRANS;
  logic HWRITE;
  logic [2:0] HSIZE;
  logic [31:0] HWDATA;
  wire HREADY;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Another slave's wait state can be forced onto HREADY
  logic hready_force;
  logic hready_value;
  assign HREADY = hready_force ? hready_value : HREADYOUT;

  pondweed_qm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_desc(enq_desc),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_data(deq_data),
    .cpl_valid(cpl_valid),
    .mbr_up(mbr_up),
    .HSEL(HSEL),
    .HADDR(HADDR),
    .HTRANS(HTRANS),
    .HWRITE(HWRITE),
    .HSIZE(HSIZE),
    .HWDATA(HWDATA),
    .HREADY(HREADY),
    .HRDATA(HRDATA),
    .HREADYOUT(HREADYOUT),
    .HRESP(HRESP),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real core_half;
  real core_phase;
  real fabric_phase;
  int clock_token;
  localparam real FABRIC_HALF = 1.0;
  localparam real SAMPLE_LEAD = 0.02;
  localparam real CORE_DRIVE = 0.15;
  localparam real FABRIC_DRIVE = 0.25;
  // must equal the design's RELINK_ENGINES, which the bench cannot read
  localparam int ENGINES = 6;
  // longest wait of an offer held high while failover walks run under full enqueue traffic
  localparam int RELINK_OFFER_WAIT = 24;

  pq_ref_model model;
  pq_random rng;
  int errors;
  longint cycle;
  longint fabric_cycle;
  bit core_judge;
  bit fabric_judge;

  function automatic void bench_error(string text);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(core_sample) begin
    if (errors + model.errors > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  // Clocks
  // Every edge is announced SAMPLE_LEAD before it, where both monitors read the
  // values that the block is about to capture. That keeps the bench free of
  // races with the block's gated clocks.
  event core_sample;
  event fabric_sample;

  initial begin
    core_clk = 1'b0;
    wait (clock_token == START_TOKEN);
    #(core_phase);
    forever begin
      #(core_half - SAMPLE_LEAD);
      ->core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    wait (clock_token == START_TOKEN);
    #(fabric_phase);
    forever begin
      #(FABRIC_HALF - SAMPLE_LEAD);
      ->fabric_sample;
      #(SAMPLE_LEAD);
      fabric_clk = 1'b1;
      #(FABRIC_HALF);
      fabric_clk = 1'b0;
    end
  end

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
    #(CORE_DRIVE + 0.1);
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(FABRIC_DRIVE);
  endtask

  // Traffic state
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_LINE} ready_t;

  logic [63:0] enq_queue [$];
  int free_handles [$];
  bit gen_on;
  int gen_rate;
  int gen_depth;
  int gen_buckets [$];
  bit gen_rotate_banks;
  int gen_next_bank;
  bit gen_flow;
  logic [31:0] gen_flow_hash;
  int gen_length;
  bit enq_offer;

  logic [15:0] up_drive;
  ready_t ready_mode [16];
  int ready_per_mille [16];
  int line_gap [16];
  bit cpl_enable [16];
  bit cpl_spurious [16];
  // completions sent while a member is back up but still out of service, which the block must ignore
  int cpl_late [16];
  bit cpl_unseen [16];
  int cpl_min;
  int cpl_max;
  longint cpl_due [16][$];

  // link drop on the edge that accepts one handle, or a set number of edges later, for a set number of edges
  bit fall_armed;
  int fall_member;
  int fall_handle;
  int fall_lead;
  int fall_length;
  int fall_countdown;
  int rise_countdown;

  // Monitor state
  logic [15:0] prev_valid;
  logic [15:0] prev_ready;
  logic [15:0] prev_up;
  logic [31:0] prev_word [16];
  bit prev_accept;
  longint last_accept_cycle;
  bit offer_seen;
  longint offer_since;
  longint last_offer_wait;
  bit offer_watch;
  longint worst_offer_wait;
  longint accepted_count;
  longint valid_rise_cycle [16];
  longint fall_cycle [16];
  int moved_at_fall [16];
  longint last_delivery_cycle;
  longint last_member_event;
  longint delivered_count;
  int last_delivered_bucket [16];

  bit measure_on;
  bit trace_on;
  longint accept_cycles [$];
  longint deliver_cycles [$];
  int trace_member;
  int trace_buckets [$];

  // per bucket, the last member seen serving it after a failure, for survivor spread
  bit watch_on;
  int watch_member [BUCKETS];
  longint watch_cycle [BUCKETS];

  bit quiet_watch;
  longint quiet_from;
  longint quiet_broken;

  // the span of the self-test, from enq_ready falling to its rise after the memory clear
  bit test_watch;
  longint test_low_from;
  longint test_low_to;

  // Handles
  task automatic rebuild_handles();
    bit queued [HANDLES];
    for (int h = 0; h < HANDLES; h++) queued[h] = 1'b0;
    foreach (enq_queue[i]) queued[enq_queue[i][10:0]] = 1'b1;
    free_handles.delete();
    for (int h = 0; h < HANDLES; h++) if (!queued[h]) free_handles.push_back(h);
  endtask

  function automatic logic [63:0] new_descriptor(int bucket);
    int handle;
    logic [31:0] hash;
    int length;
    logic [63:0] desc;
    handle = free_handles.pop_front();
    hash = gen_flow ? gen_flow_hash : hash_for_bucket(bucket, rng.next()[31:0]);
    length = gen_length > 0 ? gen_length : gen_length < 0 ? rng.below(65536) : rng.range(64, 1518);
    desc = make_descriptor(handle, rng.below(8), length, hash);
    // the reserved bits carry noise, since the block must ignore them
    desc[15:14] = 2'(rng.next());
    return desc;
  endfunction

  function automatic int pick_bucket();
    int b;
    b = gen_buckets[rng.below(gen_buckets.size())];
    if (gen_rotate_banks) begin
      for (int tries = 0; tries < 32 && (b & 3) != gen_next_bank; tries++)
        b = gen_buckets[rng.below(gen_buckets.size())];
      gen_next_bank = (gen_next_bank + 1) % 4;
    end
    return b;
  endfunction

  task automatic offer(int bucket, int count);
    for (int i = 0; i < count; i++) begin
      while (free_handles.size() == 0) @(posedge core_clk);
      enq_queue.push_back(new_descriptor(bucket));
    end
  endtask

  task automatic offer_wait(int limit);
    longint start;
    start = cycle;
    while (enq_queue.size() > 0 && cycle - start < limit) @(posedge core_clk);
    if (enq_queue.size() > 0) bench_error($sformatf("%0d descriptors still offered after %0d cycles", enq_queue.size(), limit));
    #(CORE_DRIVE + 0.1);
  endtask

  task automatic gen_all_buckets();
    gen_buckets.delete();
    for (int b = 0; b < BUCKETS; b++) gen_buckets.push_back(b);
  endtask

  task automatic gen_member_buckets(bit [15:0] members);
    gen_buckets.delete();
    for (int b = 0; b < BUCKETS; b++) if (members[model.target[b]]) gen_buckets.push_back(b);
  endtask

  task automatic set_ready(bit [15:0] members, ready_t mode);
    for (int m = 0; m < 16; m++) if (members[m]) ready_mode[m] = mode;
  endtask

  task automatic set_cpl(bit [15:0] members, bit enable);
    for (int m = 0; m < 16; m++) if (members[m]) cpl_enable[m] = enable;
  endtask

  // Core-side monitor
  always @(core_sample) core_monitor();

  task automatic core_monitor();
    logic rst;
    logic [15:0] valid;
    logic [15:0] ready;
    logic [15:0] cpl;
    logic [15:0] up;
    logic ev;
    logic er;
    logic [63:0] desc;
    logic [511:0] data;
    cycle++;
    model.now = cycle;
    rst = core_rst_n;
    valid = deq_valid;
    ready = deq_ready;
    cpl = cpl_valid;
    up = mbr_up;
    ev = enq_valid;
    er = enq_ready;
    desc = enq_desc;
    data = deq_data;
    if (!core_judge) return;

    if (scan_out !== 16'h0) bench_error($sformatf("scan_out %h while scan_en is low", scan_out));

    if (rst !== 1'b1) begin
      if (er !== 1'b0) bench_error("enq_ready is not low during core reset");
      if (valid !== 16'h0) bench_error($sformatf("deq_valid %h during core reset", valid));
      for (int m = 0; m < 16; m++) begin
        model.up[m] = up[m];
        model.in_service[m] = up[m];
        model.returning[m] = 1'b0;
      end
      prev_valid = '0;
      prev_ready = ready;
      prev_up = up;
      prev_accept = 1'b0;
      offer_seen = 1'b0;
      return;
    end

    // enqueue port
    if (er !== 1'b0 && er !== 1'b1) bench_error("enq_ready is unknown");
    if (quiet_watch && cycle >= quiet_from && quiet_broken < 0 && (er === 1'b1 || valid !== 16'h0))
      quiet_broken = cycle;
    if (test_watch && er === 1'b0 && test_low_from < 0) test_low_from = cycle;
    if (test_watch && er === 1'b1 && test_low_from >= 0 && test_low_to < 0) test_low_to = cycle;
    if (ev === 1'b1 && !offer_seen) begin
      offer_seen = 1'b1;
      offer_since = cycle;
    end
    if (ev === 1'b1 && er === 1'b1) begin
      offer_seen = 1'b0;
      last_offer_wait = cycle - offer_since;
      if (offer_watch && last_offer_wait > worst_offer_wait) worst_offer_wait = last_offer_wait;
      if (prev_accept) bench_error("descriptors accepted on two consecutive edges");
      if (enq_queue.size() == 0 || enq_queue[0] !== desc) bench_error("accepted descriptor is not the one offered");
      else void'(enq_queue.pop_front());
      if (trace_on) $display("trace %0d accept handle %0d bucket %0d", cycle, desc[10:0], fold_hash(desc[63:32]));
      model.accept(desc, cycle);
      last_accept_cycle = cycle;
      accepted_count++;
      if (measure_on) accept_cycles.push_back(cycle);
      prev_accept = 1'b1;
    end else begin
      prev_accept = 1'b0;
    end

    // dequeue ports
    for (int m = 0; m < 16; m++) begin
      logic [31:0] word;
      word = data[32*m +: 32];
      if (valid[m] !== 1'b0 && valid[m] !== 1'b1) bench_error($sformatf("deq_valid[%0d] is unknown", m));
      if (valid[m] === 1'b1 && prev_valid[m] !== 1'b1) valid_rise_cycle[m] = cycle;
      if (prev_valid[m] === 1'b1 && prev_ready[m] === 1'b0) begin
        if (valid[m] !== 1'b1 && prev_up[m] === 1'b1 && up[m] === 1'b1 && !quiet_watch)
          bench_error($sformatf("deq_valid[%0d] fell without a transfer", m));
        if (valid[m] === 1'b1 && word !== prev_word[m])
          bench_error($sformatf("deq_data of member %0d changed from %08h to %08h while waiting", m, prev_word[m], word));
      end
      if (valid[m] === 1'b1 && prev_up[m] === 1'b0)
        bench_error($sformatf("deq_valid[%0d] high a cycle after mbr_up[%0d] was seen low", m, m));
      if (valid[m] === 1'b1 && ready[m] === 1'b1) begin
        int handle;
        if (trace_on) $display("trace %0d member %0d word handle %0d bucket %0d seq %0d", cycle, m, word[10:0], word[23:14], word[31:24]);
        handle = model.deliver(m, word, cycle);
        if (handle >= 0) free_handles.push_back(handle);
        if (up[m] === 1'b1) cpl_due[m].push_back(cycle + rng.range(cpl_min, cpl_max));
        if (ready_mode[m] == READY_LINE) line_gap[m] = rng.range(40, 45);
        last_delivery_cycle = cycle;
        delivered_count++;
        last_delivered_bucket[m] = int'(word[23:14]);
        if (measure_on) deliver_cycles.push_back(cycle);
        if (trace_member == m) trace_buckets.push_back(int'(word[23:14]));
        if (watch_on && watch_member[word[23:14]] != m) begin
          watch_member[word[23:14]] = m;
          watch_cycle[word[23:14]] = cycle;
        end
      end
      prev_word[m] = word;
    end
    prev_valid = valid;
    prev_ready = ready;

    // completions and member status as the block sees them at this edge
    for (int m = 0; m < 16; m++) if (cpl[m] === 1'b1 && up[m] === 1'b1 && !cpl_unseen[m]) model.complete(m);
    // members that fall together are out of service for each other's failover
    for (int m = 0; m < 16; m++) begin
      if (prev_up[m] === 1'b1 && up[m] === 1'b0) begin
        model.in_service[m] = 1'b0;
        model.returning[m] = 1'b0;
      end
    end
    for (int m = 0; m < 16; m++) begin
      if (prev_up[m] === 1'b1 && up[m] === 1'b0) begin
        moved_at_fall[m] = model.member_down(m);
        if (trace_on) $display("trace %0d member %0d down with %0d buckets to move", cycle, m, moved_at_fall[m]);
        cpl_due[m].delete();
        fall_cycle[m] = cycle;
        last_member_event = cycle;
      end else if (prev_up[m] === 1'b0 && up[m] === 1'b1) begin
        if (trace_on) $display("trace %0d member %0d up", cycle, m);
        last_member_event = cycle;
        model.member_up(m);
      end
    end
    prev_up = up;
  endtask

  // Core-side drivers
  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    core_drive();
  end

  task automatic core_drive();
    logic ready_before;
    logic ready_mid;
    logic reset_before;
    logic offer_now;
    logic [15:0] ready;
    logic [15:0] cpl;

    // descriptor generator
    if (gen_on && enq_queue.size() < gen_depth && free_handles.size() > 0 && rng.chance(gen_rate))
      enq_queue.push_back(new_descriptor(pick_bucket()));

    // enq_valid is toggled once inside the cycle to show that enq_ready ignores it
    offer_now = enq_offer && enq_queue.size() > 0;
    ready_before = enq_ready;
    reset_before = core_rst_n;
    enq_valid = !offer_now;
    if (offer_now) enq_desc = enq_queue[0];
    else if (!bus_quiet) enq_desc = {rng.next()[31:0], rng.next()[31:0]};
    #(0.02);
    ready_mid = enq_ready;
    enq_valid = offer_now;
    #(0.02);
    if (core_judge && reset_before === 1'b1 && core_rst_n === 1'b1 && (ready_mid !== ready_before || enq_ready !== ready_before))
      bench_error("enq_ready follows enq_valid within the cycle");

    // member ports
    for (int m = 0; m < 16; m++) begin
      case (ready_mode[m])
        READY_ALWAYS: ready[m] = 1'b1;
        READY_NEVER: ready[m] = 1'b0;
        READY_RANDOM: ready[m] = rng.chance(ready_per_mille[m]);
        default: begin
          ready[m] = line_gap[m] == 0;
          if (line_gap[m] > 0) line_gap[m]--;
        end
      endcase
      cpl[m] = 1'b0;
      if (up_drive[m] && cpl_late[m] > 0) begin
        cpl[m] = 1'b1;
        cpl_late[m]--;
      end else if (up_drive[m] && cpl_enable[m] && cpl_due[m].size() > 0 && cpl_due[m][0] <= cycle) begin
        cpl[m] = 1'b1;
        void'(cpl_due[m].pop_front());
      end else if (!up_drive[m] && cpl_spurious[m]) begin
        cpl[m] = rng.chance(300);
      end
    end
    // A descriptor offered while enq_ready is high is taken at the next edge, so the link can drop
    // for that same edge.
    if (rise_countdown > 0) begin
      rise_countdown--;
      if (rise_countdown == 0) up_drive[fall_member] = 1'b1;
    end
    if (fall_armed && offer_now && ready_before === 1'b1 && int'(enq_queue[0][10:0]) == fall_handle) begin
      fall_armed = 1'b0;
      fall_countdown = fall_lead;
    end
    if (fall_countdown == 0) begin
      up_drive[fall_member] = 1'b0;
      fall_countdown = -1;
      rise_countdown = fall_length;
    end else if (fall_countdown > 0) begin
      fall_countdown--;
    end
    deq_ready = ready;
    cpl_valid = cpl;
    mbr_up = up_drive;
  endtask

  // Resets
  task automatic core_reset_assert();
    if (trace_on) $display("trace %0d core reset asserted at %0t", cycle, $realtime);
    core_rst_n = 1'b0;
    core_judge = 1'b1;
    model.core_reset();
    for (int m = 0; m < 16; m++) begin
      cpl_due[m].delete();
      model.up[m] = mbr_up[m];
      model.in_service[m] = mbr_up[m];
    end
    rebuild_handles();
    #(0.001);
    if (enq_ready !== 1'b0) bench_error("enq_ready is not low right after core_rst_n fell");
    if (deq_valid !== 16'h0) bench_error("deq_valid is not low right after core_rst_n fell");
  endtask

  task automatic fabric_reset_assert();
    if (trace_on) $display("trace %0d fabric reset asserted at %0t", cycle, $realtime);
    fabric_rst_n = 1'b0;
    fabric_judge = 1'b1;
    model.table_reset();
    map_index_shadow = 0;
    #(0.001);
    if (HREADYOUT !== 1'b1 || HRESP !== 1'b0) bench_error("AHB outputs are not OKAY right after fabric_rst_n fell");
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // The slave takes its first transfer on the third fabric edge after fabric_rst_n rises,
  // so this leaves the bus at a drive point whose next edge is that third one.
  task automatic after_fabric_release();
    repeat (2) @(posedge fabric_clk);
    #(FABRIC_DRIVE);
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    fabric_reset_assert();
    #(length_ns);
    fabric_rst_n = 1'b1;
    after_fabric_release();
  endtask

  task automatic both_reset_pulse(real length_ns);
    core_reset_assert();
    fabric_reset_assert();
    #(length_ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_cycle = cycle;
    after_fabric_release();
  endtask

  longint release_cycle;

  // enq_ready stays low while the memories are cleared after a core reset
  always @(core_sample) begin
    if (core_judge && core_rst_n === 1'b1 && cycle - release_cycle < 128 && cycle > release_cycle && enq_ready === 1'b1)
      bench_error($sformatf("enq_ready high %0d cycles after core reset, before the memories can be cleared", cycle - release_cycle));
  end

  // AHB-Lite monitor
  bit data_phase;
  bit data_write;
  logic [11:0] data_addr;
  logic [2:0] data_size;
  int data_waits;
  // fabric edges since fabric_rst_n rose; the slave may hold a transfer taken on the first two
  int edges_after_reset;
  bit data_early;
  bit data_error_first;
  int ahb_errors_seen;
  int map_index_shadow;

  function automatic bit access_legal(logic [11:0] addr, bit write, logic [2:0] size);
    register_t r;
    r = register_at(addr);
    if (size != 3'b010) return 1'b0;
    if (r.access == ACCESS_NONE) return 1'b0;
    if (write && r.access == ACCESS_RO) return 1'b0;
    if (!write && r.access == ACCESS_WO) return 1'b0;
    return 1'b1;
  endfunction

  always @(fabric_sample) fabric_monitor();

  task automatic fabric_monitor();
    logic ready_out;
    logic resp;
    bit ended;
    fabric_cycle++;
    ready_out = HREADYOUT;
    resp = HRESP;
    ended = data_phase;
    if (!fabric_judge) return;
    if (fabric_rst_n !== 1'b1) begin
      edges_after_reset = 0;
      if (ready_out !== 1'b1 || resp !== 1'b0) bench_error("HREADYOUT low or HRESP high during fabric reset");
      data_phase = 1'b0;
      data_error_first = 1'b0;
      return;
    end
    if (edges_after_reset < 3) edges_after_reset++;
    if (ready_out !== 1'b0 && ready_out !== 1'b1) bench_error("HREADYOUT is unknown");
    if (resp !== 1'b0 && resp !== 1'b1) bench_error("HRESP is unknown");

    if (data_phase) begin
      bit legal;
      register_t r;
      legal = access_legal(data_addr, data_write, data_size);
      r = register_at(data_addr);
      if (ready_out === 1'b0 && resp === 1'b1) begin
        if (data_error_first) bench_error("ERROR response with HREADYOUT low for two cycles");
        data_error_first = 1'b1;
      end else if (ready_out === 1'b1 && resp === 1'b1) begin
        if (!data_error_first) bench_error("ERROR response without its first cycle");
        if (legal && !r.core) bench_error($sformatf("ERROR response to a legal access at %03h", data_addr));
        ahb_errors_seen++;
        data_phase = 1'b0;
        data_error_first = 1'b0;
      end else if (ready_out === 1'b1) begin
        if (data_error_first) bench_error("ERROR response ended with HRESP low");
        if (!legal) bench_error($sformatf("OKAY response to an illegal %s at %03h size %0d", data_write ? "write" : "read", data_addr, data_size));
        if (legal && !r.core && data_waits > 0 && !data_early) bench_error($sformatf("%0d wait states at fabric register %03h", data_waits, data_addr));
        if (!data_write && legal && ^HRDATA === 1'bx) bench_error($sformatf("HRDATA unknown on a read of %03h", data_addr));
        data_phase = 1'b0;
      end else begin
        if (data_error_first) bench_error("ERROR response ended with HREADYOUT low");
        data_waits++;
        if (data_waits > 400) begin
          bench_error($sformatf("access to %03h never answered", data_addr));
          data_phase = 1'b0;
        end
      end
    end else if (ready_out !== 1'b1 || resp !== 1'b0) begin
      bench_error("HREADYOUT low or HRESP high outside a data phase");
    end

    if (HSEL === 1'b1 && HREADY === 1'b1 && HTRANS[1] === 1'b1) begin
      if (trace_on && ended) $display("trace %0d fabric %0d address %03h taken as the data phase before it ends", cycle, fabric_cycle, HADDR);
      data_phase = 1'b1;
      data_write = HWRITE;
      data_addr = HADDR;
      data_size = HSIZE;
      data_waits = 0;
      data_error_first = 1'b0;
      data_early = edges_after_reset <= 2;
    end
  endtask

  // AHB-Lite master
  // Between transfers the bus carries noise, IDLE and BUSY with HSEL high among it, unless it must stay quiet
  bit bus_quiet;

  task automatic ahb_idle_bus();
    if (bus_quiet) begin
      HSEL = 1'b0;
      HTRANS = 2'b00;
      HADDR = '0;
      HWRITE = 1'b0;
      HSIZE = 3'b010;
    end else begin
      HSEL = rng.chance(250);
      HTRANS = {1'b0, rng.next()[0]};
      HADDR = 12'(rng.next());
      HWRITE = rng.next()[0];
      HSIZE = 3'(rng.next());
    end
  endtask

  // One server process owns the bus, so the transfer code exists once.
  // Clients post a request and wait for its sequence number to come back.
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [1:0] request_trans;
  bit request_step;
  int request_seq;
  int answer_seq;
  logic [31:0] answer_data;
  bit answer_error;
  longint answer_at;
  int answer_waits;

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans,
                              output logic [31:0] rdata, output bit error, output longint addr_cycle);
    ahb_call(write, addr, wdata, size, trans, 1'b0, rdata, error, addr_cycle);
  endtask

  task automatic ahb_call(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans, bit step,
                          output logic [31:0] rdata, output bit error, output longint addr_cycle);
    int ticket;
    request_write = write;
    request_addr = addr;
    request_data = wdata;
    request_size = size;
    request_trans = trans;
    request_step = step;
    request_seq++;
    ticket = request_seq;
    wait (answer_seq == ticket);
    rdata = answer_data;
    error = answer_error;
    addr_cycle = answer_at;
  endtask

  // Starts on a drive point and ends on the drive point after the last data-phase edge
  initial begin : ahb_server
    request_seq = 0;
    answer_seq = 0;
    forever begin
      int waits;
      wait (request_seq != answer_seq);
      if (request_step) fabric_step();
      HSEL = 1'b1;
      HADDR = request_addr;
      HTRANS = request_trans;
      HWRITE = request_write;
      HSIZE = request_size;
      HWDATA = 32'(rng.next());
      @(fabric_sample);
      while (HREADY !== 1'b1 && fabric_rst_n === 1'b1) begin
        fabric_step();
        @(fabric_sample);
      end
      answer_at = cycle;
      fabric_step();
      ahb_idle_bus();
      HWDATA = request_data;
      answer_data = '0;
      answer_error = 1'b0;
      waits = 0;
      if (request_trans[1]) begin
        forever begin
          @(fabric_sample);
          if (fabric_rst_n !== 1'b1) break;
          if (HREADYOUT === 1'b1) begin
            answer_data = HRDATA;
            answer_error = HRESP === 1'b1;
            break;
          end
          waits++;
          if (waits > 400) break;
          fabric_step();
        end
        fabric_step();
        HWDATA = 32'(rng.next());
      end
      answer_waits = waits;
      answer_seq = request_seq;
    end
  end

  // Pipelined transfers: each address phase overlaps the data phase before it.
  // After the first cycle of an ERROR the next address is withdrawn and offered again.
  localparam int PIPE_MAX = 8;
  int pipe_count;
  bit pipe_write [PIPE_MAX];
  logic [11:0] pipe_addr [PIPE_MAX];
  logic [31:0] pipe_data [PIPE_MAX];
  logic [31:0] pipe_rdata [PIPE_MAX];
  bit pipe_error [PIPE_MAX];
  int pipe_seq;
  int pipe_done;

  initial begin : ahb_pipe_server
    pipe_seq = 0;
    pipe_done = 0;
    forever begin
      int issue;
      int inflight;
      int waits;
      bit offered;
      bit withdraw;
      wait (pipe_seq != pipe_done);
      fabric_step();
      issue = 0;
      inflight = -1;
      waits = 0;
      withdraw = 1'b0;
      HSEL = 1'b1;
      HADDR = pipe_addr[0];
      HTRANS = 2'b10;
      HWRITE = pipe_write[0];
      HSIZE = 3'b010;
      offered = 1'b1;
      forever begin
        bit taken;
        @(fabric_sample);
        if (fabric_rst_n !== 1'b1) break;
        taken = offered && HREADY === 1'b1;
        if (inflight >= 0) begin
          if (HREADYOUT === 1'b1) begin
            pipe_rdata[inflight] = HRDATA;
            pipe_error[inflight] = HRESP === 1'b1;
            inflight = -1;
          end else if (HRESP === 1'b1) begin
            withdraw = 1'b1;
          end
        end
        if (taken) begin
          inflight = issue;
          issue++;
        end
        if (inflight < 0 && issue >= pipe_count) break;
        waits++;
        if (waits > 800) break;
        fabric_step();
        if (inflight >= 0) HWDATA = pipe_data[inflight];
        if (withdraw || issue >= pipe_count) begin
          ahb_idle_bus();
          offered = 1'b0;
          withdraw = 1'b0;
        end else begin
          HSEL = 1'b1;
          HADDR = pipe_addr[issue];
          HTRANS = rng.chance(500) ? 2'b11 : 2'b10;
          HWRITE = pipe_write[issue];
          HSIZE = 3'b010;
          offered = 1'b1;
        end
      end
      fabric_step();
      ahb_idle_bus();
      pipe_done = pipe_seq;
    end
  end

  task automatic ahb_pipeline();
    pipe_seq++;
    wait (pipe_done == pipe_seq);
    for (int i = 0; i < pipe_count; i++) begin
      if (!pipe_error[i] && pipe_write[i] && pipe_addr[i] == REG_MAP_INDEX) map_index_shadow = int'(pipe_data[i][9:0]);
      if (!pipe_error[i] && pipe_write[i] && pipe_addr[i] >= REG_FAILOVER && pipe_addr[i] < 12'h180)
        model.table_write((pipe_addr[i] - REG_FAILOVER) / 8, pipe_addr[i][2], pipe_data[i]);
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    longint at;
    ahb_call(1'b0, addr, '0, 3'b010, 2'b10, 1'b1, data, error, at);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    logic [31:0] unused;
    longint at;
    ahb_call(1'b1, addr, data, 3'b010, 2'b10, 1'b1, unused, error, at);
    if (!error && addr == REG_MAP_INDEX) map_index_shadow = int'(data[9:0]);
    if (!error && addr >= REG_FAILOVER && addr < 12'h180) model.table_write((addr - REG_FAILOVER) / 8, addr[2], data);
    if (trace_on && addr >= REG_FAILOVER && addr < 12'h180) $display("trace %0d FAILOVER %03h = %08h %s", cycle, addr, data, error ? "ERROR" : "OKAY");
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error) bench_error($sformatf("read of %03h got an ERROR response", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit error;
    ahb_write(addr, data, error);
    if (error) bench_error($sformatf("write of %08h to %03h got an ERROR response", data, addr));
  endtask

  task automatic wait_core_ready(int limit_ns);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] && !status[1]) break;
      if ($realtime - start > limit_ns) begin
        bench_error($sformatf("CORE_READY not set or TABLE_BUSY still high after %0d ns (STATUS %08h)", limit_ns, status));
        break;
      end
    end
  endtask

  task automatic wait_table_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[1]) return;
    end
    bench_error("TABLE_BUSY stays high");
  endtask

  task automatic read_map(int bucket, output logic [31:0] word);
    if (map_index_shadow != bucket) reg_write(REG_MAP_INDEX, 32'(bucket));
    reg_read(REG_MAP_DATA, word);
    model.check_map_data(bucket, word);
  endtask

  // Planned move; the drain count is exact when the old member is idle
  task automatic move_bucket(int bucket, int member, bit idle_old);
    int old;
    logic [31:0] unused;
    bit error;
    longint at;
    old = model.target[bucket];
    ahb_call(1'b1, REG_CMD, {12'b0, 4'(member), 6'b0, 10'(bucket)}, 3'b010, 2'b10, 1'b1, unused, error, at);
    if (trace_on) $display("trace %0d CMD bucket %0d to member %0d (mapped to %0d, mask %04h)", cycle, bucket, member, old, model.allowed[bucket]);
    if (error) bench_error($sformatf("CMD write for bucket %0d got an ERROR response", bucket));
    else model.move(bucket, member, longint'(model.dequeue_count(old)), idle_old, at);
  endtask

  // MEMBERS is read back to back. The core takes its snapshot somewhere between
  // a read's address phase and its answer, so seen_at is the middle of the first
  // read that shows the member in service, and seen_before the middle of the read before it.
  longint seen_before;

  task automatic wait_in_service(int member, int limit_ns, output longint seen_at);
    logic [31:0] word;
    bit error;
    longint at;
    longint previous;
    realtime start;
    start = $realtime;
    seen_at = 0;
    previous = cycle;
    fabric_step();
    forever begin
      ahb_call(1'b0, REG_MEMBERS, '0, 3'b010, 2'b10, 1'b0, word, error, at);
      if (error) bench_error("MEMBERS read got an ERROR response");
      if (!error && !word[16 + member]) begin
        seen_at = (at + cycle) / 2;
        seen_before = previous;
        model.member_in_service(member);
        break;
      end
      previous = (at + cycle) / 2;
      if ($realtime - start > limit_ns) begin
        bench_error($sformatf("member %0d still out of service %0d ns after its return (MEMBERS %08h)", member, limit_ns, word));
        break;
      end
    end
  endtask

  task automatic check_members();
    logic [31:0] word;
    logic [15:0] out_of_service;
    reg_read(REG_MEMBERS, word);
    for (int m = 0; m < 16; m++) out_of_service[m] = !model.in_service[m];
    if (word[15:0] !== mbr_up) bench_error($sformatf("MEMBERS link bits %04h, mbr_up is %04h", word[15:0], mbr_up));
    if (word[31:16] !== out_of_service) bench_error($sformatf("MEMBERS out-of-service bits %04h, expected %04h", word[31:16], out_of_service));
  endtask

  task automatic check_counters();
    logic [31:0] word;
    longint total;
    total = 0;
    for (int m = 0; m < 16; m++) begin
      reg_read(REG_COUNTS + 12'(4 * m), word);
      model.check_counts(m, word, 1'b1);
      reg_read(REG_BYTES + 12'(4 * m), word);
      model.check_bytes(m, word);
      total += longint'(word);
    end
    if (32'(total) != 32'(model.bytes_total)) bench_error($sformatf("BYTES sum %0d, accepted %0d bytes", total, model.bytes_total));
  endtask

  // Drain everything certain, then close the books on descriptors lost with a member
  task automatic drain(int limit);
    longint start;
    gen_on = 1'b0;
    for (int m = 0; m < 16; m++) begin
      if (ready_mode[m] != READY_ALWAYS) ready_mode[m] = READY_ALWAYS;
      cpl_enable[m] = 1'b1;
    end
    start = cycle;
    // descriptors that may have been lost with a member can still arrive from a survivor
    while ((enq_queue.size() > 0 || model.certain_total() > 0 || cycle - last_delivery_cycle < 100 ||
            (model.held_count() > 0 && (cycle - last_delivery_cycle < 400 || cycle - last_member_event < 800))) &&
           cycle - start < limit)
      core_cycles(10);
    if (model.certain_total() > 0 || enq_queue.size() > 0) begin
      bench_error($sformatf("drain: %0d descriptors still held after %0d cycles", model.certain_total(), limit));
      model.report_stuck(6);
    end
    model.close_losses();
    model.check_losses();
    // words lost with failed members against the sequence numbers that skipped them
    begin
      longint lost_sum;
      longint jump_sum;
      bit pending;
      lost_sum = 0;
      jump_sum = 0;
      pending = 1'b0;
      for (int m = 0; m < 16; m++) begin
        lost_sum += model.lost[m];
        jump_sum += model.seq_jump[m];
        if (model.seq_slack[m] != 0) pending = 1'b1;
        if (model.seq_slack[m] == 0 && !model.loss_ambiguous[m] && model.seq_jump[m] != model.lost[m])
          bench_error($sformatf("member %0d sequence numbers skipped %0d, but %0d descriptors were lost", m, model.seq_jump[m], model.lost[m]));
      end
      if (!pending && lost_sum != jump_sum)
        bench_error($sformatf("sequence numbers skipped %0d in all, but %0d descriptors were lost", jump_sum, lost_sum));
    end
    // completions of the last words
    while (cycle - start < limit + 200) begin
      bit busy;
      busy = 1'b0;
      for (int m = 0; m < 16; m++) if (cpl_due[m].size() > 0) busy = 1'b1;
      if (!busy) break;
      core_cycles(4);
    end
    core_cycles(8);
  endtask

  function automatic real interval(ref longint stamps [$], input int skip);
    int first;
    int last;
    first = skip;
    last = stamps.size() - 1;
    if (last - first < 2) return 0.0;
    return real'(stamps[last] - stamps[first]) / real'(last - first);
  endfunction

  // Bring-up
  task automatic start_run(real reset_ns, bit random_start);
    for (int m = 0; m < 16; m++) begin
      ready_mode[m] = READY_ALWAYS;
      ready_per_mille[m] = 500;
      line_gap[m] = 0;
      cpl_enable[m] = 1'b1;
      cpl_spurious[m] = 1'b0;
      cpl_late[m] = 0;
      cpl_unseen[m] = 1'b0;
      prev_word[m] = '0;
      valid_rise_cycle[m] = 0;
      fall_cycle[m] = 0;
      moved_at_fall[m] = 0;
      last_delivered_bucket[m] = -1;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      watch_member[b] = -1;
      watch_cycle[b] = 0;
    end
    up_drive = 16'hFFFF;

    // Both resets start high for a few nanoseconds, so the first fall is an edge that
    // the asynchronous-reset flops of a netlist see.
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #(5.0);

    // noise on every input before the first reset
    if (random_start) begin
      repeat (12) begin
        @(posedge core_clk);
        #(CORE_DRIVE);
        enq_valid = rng.next()[0];
        enq_desc = rng.next();
        deq_ready = 16'(rng.next());
        cpl_valid = 16'(rng.next());
        mbr_up = 16'(rng.next());
        HSEL = rng.next()[0];
        HTRANS = 2'(rng.next());
        HADDR = 12'(rng.next());
        HWRITE = rng.next()[0];
        HWDATA = 32'(rng.next());
      end
    end
    ahb_idle_bus();
    cpl_valid = '0;
    mbr_up = up_drive;
    enq_valid = 1'b0;
    prev_up = up_drive;
    both_reset_pulse(reset_ns);
    core_judge = 1'b1;
    fabric_judge = 1'b1;
    wait_core_ready(4000);
    check_members();
  endtask

  task automatic finish_run();
    if (errors == 0 && model.errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bench errors, %0d model errors", errors, model.errors);
    end
    $finish;
  endtask

  // Test helpers
  function automatic int bucket_of(int member, int high, int bank);
    return ((high & 15) << 6) | ((member & 15) << 2) | (bank & 3);
  endfunction

  task automatic wait_served(int bucket, int count, int limit);
    longint start;
    start = cycle;
    while (model.served_total[bucket] < count && cycle - start < limit) @(posedge core_clk);
    #(CORE_DRIVE + 0.1);
    if (model.served_total[bucket] < count)
      bench_error($sformatf("bucket %0d served %0d of %0d descriptors after %0d cycles", bucket, model.served_total[bucket], count, limit));
  endtask

  // Certain descriptors delivered and the ports quiet for a while
  task automatic settle_traffic(int limit);
    longint start;
    start = cycle;
    while ((model.certain_total() > 0 || cycle - last_delivery_cycle < 150) && cycle - start < limit) core_cycles(10);
  endtask

  task automatic wait_accepted(longint count, int limit);
    longint start;
    start = cycle;
    while (accepted_count < count && cycle - start < limit) @(posedge core_clk);
    #(CORE_DRIVE + 0.1);
    if (accepted_count < count) bench_error($sformatf("only %0d of %0d descriptors accepted after %0d cycles", accepted_count, count, limit));
  endtask

  task automatic wait_model_down(int member);
    while (model.up[member]) @(posedge core_clk);
    #(CORE_DRIVE + 0.1);
  endtask

  task automatic wait_all_in_service(int limit_ns);
    longint seen;
    for (int m = 0; m < 16; m++) if (up_drive[m] && !model.in_service[m]) wait_in_service(m, limit_ns, seen);
  endtask

  task automatic write_table_entry(int entry, logic [31:0] low, logic [31:0] high);
    reg_write(REG_FAILOVER + 12'(8 * entry), low);
    reg_write(REG_FAILOVER + 12'(8 * entry + 4), high);
  endtask

  task automatic restore_table_entry(int entry);
    logic [31:0] words [2];
    for (int half = 0; half < 2; half++) begin
      words[half] = '0;
      for (int s = 0; s < 8; s++) words[half][4*s +: 4] = 4'(default_failover(entry, 8 * half + s));
    end
    write_table_entry(entry, words[0], words[1]);
  endtask

  // One descriptor to every bucket whose member serves, so the whole map is checked by traffic
  task automatic sweep_map();
    for (int b = 0; b < BUCKETS; b++) if (model.in_service[model.target[b]]) offer(b, 1);
    offer_wait(8000);
    drain(12000);
  endtask

  // Round-robin order on one member: after the first few words the service order
  // is a fixed rotation of the non-empty buckets, one word per visit.
  task automatic check_round_robin(int buckets [$], int each, int skip);
    int remaining [int];
    int order [$];
    int live;
    foreach (buckets[i]) remaining[buckets[i]] = each;
    if (trace_buckets.size() != buckets.size() * each) begin
      bench_error($sformatf("round robin: %0d words traced, expected %0d", trace_buckets.size(), buckets.size() * each));
      return;
    end
    for (int i = 0; i < skip; i++) remaining[trace_buckets[i]]--;
    live = 0;
    foreach (remaining[b]) if (remaining[b] > 0) live++;
    for (int i = skip; i < trace_buckets.size() && order.size() < live; i++) begin
      foreach (order[j]) if (order[j] == trace_buckets[i]) begin
        bench_error($sformatf("round robin: bucket %0d served twice in one round (word %0d)", trace_buckets[i], i));
        return;
      end
      order.push_back(trace_buckets[i]);
    end
    for (int i = skip; i < trace_buckets.size(); i++) begin
      if (i > skip) begin
        int position;
        int expected;
        position = -1;
        foreach (order[j]) if (order[j] == trace_buckets[i-1]) position = j;
        expected = -1;
        for (int step = 1; step <= order.size() && expected < 0; step++)
          if (remaining[order[(position + step) % order.size()]] > 0) expected = order[(position + step) % order.size()];
        if (expected >= 0 && trace_buckets[i] != expected) begin
          bench_error($sformatf("round robin: word %0d from bucket %0d, expected bucket %0d", i, trace_buckets[i], expected));
          return;
        end
      end
      remaining[trace_buckets[i]]--;
    end
  endtask

  // Workload: throughput, then full load at line rate with a failover
  // The failover time runs from the edge where the block first sees mbr_up[F]
  // low to the first MEMBERS read that shows bit 16+F clear, taken at the middle
  // of that read. The member's link returns 20 cycles after it fell, so the bit
  // clears when the walk of its buckets has finished. MEMBERS is read back to
  // back, so the end is known to within one read (10 to 20 fabric cycles), and
  // relink_failover_low_cycles gives the middle of the read before.
  task automatic test_workload();
    int failing;
    int moved;
    int moved_list [$];
    longint fall_at;
    longint last_seen;
    longint done_at;
    realtime power_from;
    realtime power_to;
    real failover_cycles;
    real enqueue_interval;
    real dequeue_interval;

    bus_quiet = 1'b1;
    start_run(100.0, 1'b0);
    cpl_min = 8;
    cpl_max = 60;

    // preload with every port held, then release all
    gen_all_buckets();
    gen_rotate_banks = 1'b1;
    gen_rate = 1000;
    gen_depth = 2;
    gen_length = 0;
    set_ready('1, READY_NEVER);
    gen_on = 1'b1;
    wait_accepted(600, 4000);
    set_ready('1, READY_ALWAYS);
    core_cycles(300);
    accept_cycles.delete();
    deliver_cycles.delete();
    measure_on = 1'b1;
    core_cycles(2000);
    measure_on = 1'b0;
    enqueue_interval = interval(accept_cycles, 0);
    dequeue_interval = interval(deliver_cycles, 0);
    if (trace_on) begin
      int gaps [int];
      for (int i = 1; i < accept_cycles.size(); i++) gaps[int'(accept_cycles[i] - accept_cycles[i-1])]++;
      foreach (gaps[g]) $display("trace enqueue gap %0d cycles: %0d times", g, gaps[g]);
    end
    $display("FIGURE enqueue_interval_cycles %0.3f", enqueue_interval);
    $display("FIGURE dequeue_interval_cycles %0.3f", dequeue_interval);
    gen_on = 1'b0;
    while (model.certain_total() > 32) core_cycles(20);

    // full load with every member at line rate, 0.36 descriptors of 128 bytes a cycle
    gen_rotate_banks = 1'b0;
    gen_rate = 360;
    gen_length = 128;
    set_ready('1, READY_LINE);
    gen_on = 1'b1;
    power_from = $realtime;
    $display("FIGURE power_from_ns %0.3f", power_from);
    core_cycles(1500);

    // the failing member pauses, so every one of its buckets fills
    failing = rng.below(16);
    ready_mode[failing] = READY_NEVER;
    for (int b = 0; b < BUCKETS; b++) if (model.target[b] == failing) offer(b, 2);
    offer_wait(4000);
    core_cycles(60);
    for (int b = 0; b < BUCKETS; b++) begin
      watch_member[b] = -1;
      if (model.target[b] == failing && model.waiting[b].size() > 0) moved_list.push_back(b);
    end
    watch_on = 1'b1;

    up_drive[failing] = 1'b0;
    wait_model_down(failing);
    fall_at = fall_cycle[failing];
    moved = moved_at_fall[failing];
    core_cycles(20);
    up_drive[failing] = 1'b1;
    ready_mode[failing] = READY_LINE;
    wait_in_service(failing, 20000, done_at);
    failover_cycles = real'(done_at - fall_at);
    $display("FIGURE relink_failover_cycles %0.1f", failover_cycles);
    $display("FIGURE relink_failover_low_cycles %0d", seen_before - fall_at);
    $display("FIGURE relink_buckets_moved %0d", moved);
    $display("FIGURE relink_move_cycles %0.2f", moved > 0 ? ENGINES * failover_cycles / moved : 0.0);
    if (moved < 48) bench_error($sformatf("only %0d buckets of member %0d were loaded for the failover", moved, failing));

    core_cycles(1500);
    power_to = $realtime;
    $display("FIGURE power_to_ns %0.3f", power_to);
    watch_on = 1'b0;

    // each moved bucket was seen on its survivor
    last_seen = fall_at;
    foreach (moved_list[i]) begin
      if (watch_cycle[moved_list[i]] > last_seen && watch_member[moved_list[i]] >= 0) last_seen = watch_cycle[moved_list[i]];
    end
    $display("FIGURE relink_last_served_cycles %0d", last_seen - fall_at);

    drain(30000);
    check_counters();
    check_members();
  endtask

  // Partial load: four members at line rate, no rebalance
  task automatic test_partial();
    bus_quiet = 1'b1;
    start_run(100.0, 1'b0);
    gen_member_buckets(16'h000F);
    gen_rate = 4 * 1000 / 43;
    gen_length = 128;
    set_ready(16'h000F, READY_LINE);
    gen_on = 1'b1;
    core_cycles(500);
    $display("FIGURE power_from_ns %0.3f", $realtime);
    core_cycles(4000);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    drain(8000);
    check_counters();

    for (int m = 0; m < 16; m++) fall_under_traffic(16'(1) << m);
    check_members();
  endtask

  // Members fall while descriptors stream into their empty buckets, and stay down until the
  // survivors have drained. A descriptor that the block accepted before the fall either went down
  // with the port or moves with its bucket, so none may turn up once the members are back.
  task automatic fall_under_traffic(bit [15:0] group);
    gen_member_buckets(group);
    gen_rate = 1000;
    gen_length = 0;
    set_ready('1, READY_ALWAYS);
    gen_on = 1'b1;
    core_cycles(60 + rng.below(8));
    up_drive = up_drive & ~group;
    core_cycles(100);
    gen_on = 1'b0;
    drain(6000);
    up_drive = up_drive | group;
    wait_all_in_service(20000);
    drain(4000);
    check_counters();
  endtask

  // Idle: members up, no traffic, bus quiet
  task automatic test_idle();
    bus_quiet = 1'b1;
    start_run(100.0, 1'b0);
    core_cycles(200);
    $display("FIGURE power_from_ns %0.3f", $realtime);
    core_cycles(3000);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    if (delivered_count != 0) bench_error("words delivered with no traffic");
    for (int b = 0; b < 64; b++) offer(b * 16 + rng.below(16), 1);
    offer_wait(2000);
    drain(4000);
    check_counters();
  endtask

  // Latency without contention, and round-robin order
  // The word of a selected descriptor reaches deq_data 8 cycles after selection,
  // so we take the cycles from the accepting edge to the edge after which
  // deq_valid is high, less 8.
  task automatic test_latency();
    int worst;
    int rr_member;
    int rr_buckets [$];
    int rr_before [$];
    start_run(100.0, 1'b0);
    worst = 0;
    for (int i = 0; i < 48; i++) begin
      int b;
      int m;
      int visible;
      longint accepted_before;
      b = rng.below(BUCKETS);
      m = model.target[b];
      core_cycles(24);
      accepted_before = accepted_count;
      offer(b, 1);
      wait_accepted(accepted_before + 1, 200);
      if (last_offer_wait > 1)
        bench_error($sformatf("idle block took %0d cycles to accept a descriptor held valid", last_offer_wait + 1));
      wait_served(b, model.served_total[b] + 1, 200);
      visible = int'(valid_rise_cycle[m] - 1 - last_accept_cycle);
      if (visible - 8 > worst) worst = visible - 8;
      if (visible - 8 > 8)
        bench_error($sformatf("bucket %0d eligible %0d cycles after acceptance, more than 8", b, visible - 8));
    end
    $display("FIGURE enqueue_to_eligible_cycles %0d", worst);

    rr_member = rng.below(16);
    for (int k = 0; k < 5; k++) rr_buckets.push_back(bucket_of(rr_member, 3 * k + 1, k));
    set_ready(16'(1) << rr_member, READY_NEVER);
    foreach (rr_buckets[k]) offer(rr_buckets[k], 1);
    foreach (rr_buckets[k]) offer(rr_buckets[k], 5);
    offer_wait(1000);
    core_cycles(200);
    trace_buckets.delete();
    trace_member = rr_member;
    foreach (rr_buckets[k]) rr_before.push_back(model.served_total[rr_buckets[k]]);
    set_ready(16'(1) << rr_member, READY_ALWAYS);
    foreach (rr_buckets[k]) wait_served(rr_buckets[k], rr_before[k] + 6, 2000);
    core_cycles(20);
    trace_member = -1;
    check_round_robin(rr_buckets, 6, 6);
    drain(4000);
    check_counters();
  endtask

  // Planned moves with drain
  task automatic test_moves();
    int a;
    int b;
    int c;
    int d;
    int x;
    logic [31:0] word;
    start_run(100.0, 1'b0);
    a = rng.below(16);
    b = (a + 5) % 16;
    c = (a + 11) % 16;
    d = (a + 13) % 16;

    // empty bucket held against its old member
    x = bucket_of(a, 1, 0);
    set_cpl(16'(1) << a, 1'b0);
    offer(x, 3);
    wait_served(x, 3, 500);
    core_cycles(20);
    move_bucket(x, b, 1'b1);
    core_cycles(200);
    model.settle(x);
    read_map(x, word);
    offer(x, 2);
    core_cycles(300);
    if (model.served_total[x] != 3) bench_error("moved empty bucket served before its old member completed");
    set_cpl(16'(1) << a, 1'b1);
    wait_served(x, 5, 1000);
    read_map(x, word);

    // non-empty bucket moves when its old scheduler next reaches it
    x = bucket_of(a, 2, 1);
    set_ready(16'(1) << a, READY_NEVER);
    offer(x, 10);
    offer_wait(500);
    core_cycles(100);
    move_bucket(x, b, 1'b0);
    core_cycles(200);
    read_map(x, word);
    set_ready(16'(1) << a, READY_ALWAYS);
    wait_served(x, 10, 2000);
    read_map(x, word);

    // a held bucket moved again keeps its live marker
    x = bucket_of(a, 3, 2);
    set_cpl(16'(1) << a, 1'b0);
    offer(x, 2);
    wait_served(x, 2, 500);
    core_cycles(20);
    move_bucket(x, b, 1'b1);
    core_cycles(200);
    model.settle(x);
    move_bucket(x, c, 1'b1);
    core_cycles(200);
    model.settle(x);
    read_map(x, word);
    offer(x, 2);
    core_cycles(300);
    if (model.served_total[x] != 2) bench_error("bucket moved twice served before its first member completed");

    // two commands back to back, the later one wins
    x = bucket_of(a, 4, 3);
    offer(x, 1);
    wait_served(x, 1, 500);
    move_bucket(x, b, 1'b1);
    move_bucket(x, d, 1'b1);
    core_cycles(200);
    model.settle(x);
    read_map(x, word);
    offer(x, 2);
    core_cycles(200);
    set_cpl(16'(1) << a, 1'b1);
    wait_served(bucket_of(a, 3, 2), 4, 1000);
    wait_served(x, 3, 1000);
    read_map(x, word);

    // a move into a member that then fails
    x = bucket_of(a, 5, 0);
    set_ready(16'(1) << a, READY_NEVER);
    offer(x, 8);
    offer_wait(500);
    core_cycles(100);
    move_bucket(x, b, 1'b0);
    core_cycles(30);
    up_drive[b] = 1'b0;
    wait_model_down(b);
    core_cycles(300);
    set_ready(16'(1) << a, READY_ALWAYS);
    core_cycles(600);
    if (model.certain_count(x) != 0) bench_error($sformatf("bucket %0d stranded after its target member failed", x));
    read_map(x, word);
    up_drive[b] = 1'b1;
    wait_all_in_service(20000);

    // the same, where the failed target's table slot names the old member, so the bucket stays
    x = -1;
    for (int s = 0; s < 16 && x < 0; s++) if (model.table_member[b][s] == a) x = bucket_of(a, s, s % 4);
    set_ready(16'(1) << a, READY_NEVER);
    offer(x, 6);
    offer_wait(500);
    core_cycles(100);
    move_bucket(x, b, 1'b0);
    core_cycles(30);
    up_drive[b] = 1'b0;
    wait_model_down(b);
    core_cycles(300);
    set_ready(16'(1) << a, READY_ALWAYS);
    wait_served(x, 6, 1000);
    read_map(x, word);
    if (word[3:0] != 4'(a)) bench_error($sformatf("bucket %0d kept on member %0d maps to member %0d", x, a, word[3:0]));
    up_drive[b] = 1'b1;
    wait_all_in_service(20000);

    // a passed marker that is not yet swept is replaced by the next move
    x = bucket_of(a, 6, 1);
    set_cpl(16'(1) << a, 1'b0);
    offer(x, 1);
    wait_served(x, 1, 500);
    move_bucket(x, c, 1'b1);
    core_cycles(200);
    model.settle(x);
    set_cpl(16'(1) << a, 1'b1);
    core_cycles(100);
    set_cpl(16'(1) << c, 1'b0);
    offer(x, 3);
    wait_served(x, 4, 1000);
    core_cycles(20);
    move_bucket(x, d, 1'b1);
    core_cycles(200);
    model.settle(x);
    read_map(x, word);
    offer(x, 1);
    core_cycles(300);
    if (model.served_total[x] != 4) bench_error("bucket served on its third member before its second member completed");
    set_cpl(16'(1) << c, 1'b1);
    wait_served(x, 5, 1000);

    // target equal to the current member
    x = bucket_of(a, 7, 2);
    move_bucket(x, a, 1'b1);
    core_cycles(200);
    read_map(x, word);
    offer(x, 2);
    wait_served(x, 2, 500);

    // target down: the failover table picks the member
    up_drive[d] = 1'b0;
    wait_model_down(d);
    core_cycles(200);
    x = bucket_of(a, 8, 3);
    move_bucket(x, d, 1'b1);
    core_cycles(200);
    model.settle(x);
    read_map(x, word);
    offer(x, 2);
    wait_served(x, 2, 1000);
    up_drive[d] = 1'b1;
    wait_all_in_service(20000);

    // moves meeting enqueues and dequeues of the same bucket
    x = bucket_of(a, 9, 0);
    gen_buckets.delete();
    gen_buckets.push_back(x);
    gen_rate = 300;
    gen_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
      core_cycles(rng.range(30, 120));
      move_bucket(x, (a + 1 + rng.below(15)) % 16, 1'b0);
    end
    gen_on = 1'b0;
    drain(6000);
    read_map(x, word);

    // moves of a ring's newest bucket against the next insert into that ring
    inserts_meet_moves((a + 7) % 16, (a + 9) % 16);

    // on every member's ring, the next insert long after the move of its previous bucket
    inserts_after_moves();

    // every moved bucket readback at rest
    for (int k = 1; k < 10; k++) read_map(bucket_of(a, k, (k - 1) % 4), word);
    check_counters();

    queued_moves();
    check_counters();

    // Moves decided next to the release of the member of a passed marker. The relink controller's clock
    // gate can add a cycle to the release, so each offset is tried more than once.
    for (int trial = 0; trial < 6; trial++) begin
      int owner;
      int holder;
      int z;
      longint seen;
      owner = (a + 2) % 16;
      holder = (a + 4) % 16;
      z = -1;
      for (int bucket = 0; bucket < BUCKETS && z < 0; bucket++)
        if (model.target[bucket] == owner && model.settled(bucket) && model.waiting[bucket].size() == 0 && !model.marker_live(bucket))
          z = bucket;
      if (trial < 3) begin
        release_move_trial(owner, holder, (a + 6) % 16, z, 11 + trial);
      end else begin
        int w;
        w = -1;
        for (int bucket = 0; bucket < BUCKETS && w < 0; bucket++)
          if (model.target[bucket] == holder && model.settled(bucket) && model.waiting[bucket].size() == 0) w = bucket;
        release_unlink_trial(owner, holder, (a + 6) % 16, z, w, 2 + trial % 2);
      end
      wait_in_service(owner, 20000, seen);
    end
    drain(4000);
    check_counters();
  endtask

  // Member x delivers two words of bucket z and keeps them, z moves to c, and x falls, which releases that
  // marker. c delivers three words of z and keeps them. The move of z to d is then written so that the
  // core takes it near the rise of mbr_up[x], rise_lead core edges after the command's address phase.
  // x's ring is empty, so x is released a few cycles after the rise. Whenever the move is decided, it
  // must leave a marker against c, and z's next word must wait until c has completed the three.
  task automatic release_move_trial(int x, int c, int d, int z, int rise_lead);
    int served_before;
    logic [31:0] unused;
    logic [31:0] word;
    bit error;
    longint at;
    served_before = model.served_total[z];
    set_cpl(16'(1) << x, 1'b0);
    offer(z, 2);
    wait_served(z, served_before + 2, 500);
    core_cycles(20);
    move_bucket(z, c, 1'b1);
    core_cycles(60);
    model.settle(z);
    up_drive[x] = 1'b0;
    wait_model_down(x);
    core_cycles(60);
    set_cpl(16'(1) << c, 1'b0);
    offer(z, 3);
    wait_served(z, served_before + 5, 500);
    core_cycles(20);
    fabric_step();
    fork
      ahb_call(1'b1, REG_CMD, {12'b0, 4'(d), 6'b0, 10'(z)}, 3'b010, 2'b10, 1'b0, unused, error, at);
      begin
        @(posedge fabric_clk);
        core_cycles(rise_lead);
        up_drive[x] = 1'b1;
      end
    join
    if (error) bench_error($sformatf("CMD write for bucket %0d got an ERROR response", z));
    else model.move(z, d, longint'(model.dequeue_count(c)), 1'b1, at);
    core_cycles(60);
    model.settle(z);
    read_map(z, word);
    if (!word[14] || word[18:15] != 4'(c))
      bench_error($sformatf("bucket %0d moved to member %0d %0d cycles after the address phase of the rise of mbr_up[%0d] has no marker against member %0d (MAP_DATA %08h)",
                            z, d, rise_lead, x, c, word));
    offer(z, 1);
    core_cycles(200);
    if (model.served_total[z] != served_before + 5)
      bench_error($sformatf("bucket %0d served on member %0d before member %0d completed its three words", z, d, c));
    set_cpl(16'(1) << c, 1'b1);
    set_cpl(16'(1) << x, 1'b1);
    wait_served(z, served_before + 6, 1000);
  endtask

  // The same without a command in the critical cycles. Member c holds its port with a full FIFO of
  // bucket w's words, and z, with one word, waits on c's ring with its move to d already taken. c's port
  // opens, so its scheduler reaches z a fixed number of cycles later and moves it, and mbr_up[x] rises
  // rise_lead cycles after the port opens.
  task automatic release_unlink_trial(int x, int c, int d, int z, int w, int rise_lead);
    int served_before;
    logic [31:0] word;
    served_before = model.served_total[z];
    set_cpl(16'(1) << x, 1'b0);
    offer(z, 2);
    wait_served(z, served_before + 2, 500);
    core_cycles(20);
    move_bucket(z, c, 1'b1);
    core_cycles(60);
    model.settle(z);
    up_drive[x] = 1'b0;
    wait_model_down(x);
    core_cycles(60);
    set_cpl(16'(1) << c, 1'b0);
    offer(z, 3);
    wait_served(z, served_before + 5, 500);
    set_ready(16'(1) << c, READY_NEVER);
    offer(w, 4);
    offer_wait(200);
    core_cycles(40);
    offer(z, 1);
    offer_wait(200);
    core_cycles(20);
    move_bucket(z, d, 1'b0);
    core_cycles(40);
    fork
      set_ready(16'(1) << c, READY_ALWAYS);
      begin
        core_cycles(rise_lead);
        up_drive[x] = 1'b1;
      end
    join
    core_cycles(200);
    if (model.served_total[z] != served_before + 5)
      bench_error($sformatf("bucket %0d served on member %0d before member %0d completed its three words (rise %0d cycles after the port opened)",
                            z, d, c, rise_lead));
    set_cpl(16'(1) << c, 1'b1);
    set_cpl(16'(1) << x, 1'b1);
    wait_served(z, served_before + 6, 1000);
  endtask

  // The owner's port is held, so its ring only grows. Each round moves the bucket inserted last,
  // which is the ring's previous bucket, and inserts the next one some cycles after the command
  // starts. The command's map write and the insert's write of the previous bucket's link fall in
  // the same few cycles at some offset, and every moved bucket must still reach the target.
  task automatic inserts_meet_moves(int owner, int target);
    int fresh [$];
    logic [31:0] word;
    for (int b = 0; b < BUCKETS; b++)
      if (model.target[b] == owner && model.settled(b) && model.waiting[b].size() == 0) fresh.push_back(b);
    set_ready(16'(1) << owner, READY_NEVER);
    offer(fresh[0], 1);
    offer_wait(200);
    for (int round = 0; round < 24 && round + 1 < fresh.size(); round++) begin
      core_cycles(12);
      fork
        move_bucket(fresh[round], target, 1'b0);
        begin
          core_cycles(2 * round);
          offer(fresh[round + 1], 1);
        end
      join
      offer_wait(200);
    end
    core_cycles(100);
    set_ready(16'(1) << owner, READY_ALWAYS);
    drain(6000);
    for (int round = 0; round < 24 && round + 1 < fresh.size(); round++) begin
      model.settle(fresh[round]);
      read_map(fresh[round], word);
      if (word[3:0] != 4'(target)) bench_error($sformatf("bucket %0d moved to member %0d maps to member %0d", fresh[round], target, word[3:0]));
    end
  endtask

  // Each member in turn holds its port. Six descriptors in one bucket fill its FIFO and leave that
  // bucket on the ring, then twice the ring's previous bucket is moved and, 64 cycles after the
  // command is answered, a descriptor goes into a new bucket of the member. The move's map write is
  // done by then and nothing else has edited a ring since, so the insert writes the moved bucket's
  // word back with its new member. Every moved bucket must reach its target once the port drains.
  task automatic inserts_after_moves();
    int moved [$];
    int moved_to [$];
    bit taken;
    logic [31:0] word;
    for (int owner = 0; owner < 16; owner++) begin
      int fresh [$];
      int target;
      target = (owner + 3) % 16;
      for (int b = 0; b < BUCKETS && fresh.size() < 3; b++) begin
        taken = 1'b0;
        foreach (moved[i]) if (moved[i] == b) taken = 1'b1;
        if (!taken && model.target[b] == owner && model.settled(b) && model.waiting[b].size() == 0 && !model.marker_live(b))
          fresh.push_back(b);
      end
      set_ready(16'(1) << owner, READY_NEVER);
      offer(fresh[0], 6);
      offer_wait(200);
      core_cycles(60);
      for (int round = 0; round < 2; round++) begin
        move_bucket(fresh[round], target, 1'b0);
        moved.push_back(fresh[round]);
        moved_to.push_back(target);
        core_cycles(64);
        offer(fresh[round + 1], 1);
        offer_wait(200);
        core_cycles(12);
      end
      set_ready(16'(1) << owner, READY_ALWAYS);
    end
    drain(6000);
    foreach (moved[i]) begin
      model.settle(moved[i]);
      read_map(moved[i], word);
      if (word[3:0] != 4'(moved_to[i])) bench_error($sformatf("bucket %0d moved to member %0d maps to member %0d", moved[i], moved_to[i], word[3:0]));
    end
  endtask

  // Commands written while failover walks run wait in the command queue and then leave one every
  // two cycles, so they reach every engine. Half of them move buckets held against a member whose
  // completions wait, which keep that marker. Every target has bit 1 of its number set.
  task automatic queued_moves();
    int plain [$];
    int targets [$];
    int holder;
    int parker;
    int idle;
    bit [15:0] failing;

    // members 0, 1, 4, 5, 8, 9, 12 and 13 hold and fail; the other eight park, stay idle and are targets
    for (int m = 0; m < 16; m++) if ((m & 2) != 0) targets.push_back(m); else plain.push_back(m);
    for (int i = plain.size() - 1; i > 0; i--) begin
      int j;
      int t;
      j = rng.below(i + 1);
      t = plain[i];
      plain[i] = plain[j];
      plain[j] = t;
    end
    holder = plain[0];
    for (int round = 0; round < 2; round++) begin
      parker = targets[rng.below(8)];
      idle = targets[rng.below(8)];
      failing = '0;
      for (int i = 0; i < 4; i++) failing[plain[round == 0 ? 1 + i : 1 + (4 + i) % 7]] = 1'b1;
      queued_round(holder, parker, idle, failing, targets);
    end
  endtask

  task automatic queued_round(int holder, int parker, int idle, bit [15:0] failing, int targets [$]);
    int buckets [16];
    int members [16];
    int served_before [8];
    longint started;
    logic [31:0] word;

    // eight buckets held against the holder, eight plain ones on the idle member
    set_cpl(16'(1) << holder, 1'b0);
    for (int i = 0; i < 16; i++) begin
      int owner;
      owner = i < 8 ? holder : idle;
      buckets[i] = -1;
      for (int b = 0; b < BUCKETS && buckets[i] < 0; b++) begin
        bit used;
        used = 1'b0;
        for (int j = 0; j < i; j++) if (buckets[j] == b) used = 1'b1;
        if (!used && model.target[b] == owner && model.settled(b) && model.waiting[b].size() == 0) buckets[i] = b;
      end
      do members[i] = targets[rng.below(targets.size())];
      while (members[i] == (i < 8 ? parker : idle));
    end
    for (int i = 0; i < 8; i++) begin
      served_before[i] = model.served_total[buckets[i]];
      offer(buckets[i], 1);
    end
    for (int i = 0; i < 8; i++) wait_served(buckets[i], served_before[i] + 1, 1000);
    core_cycles(20);
    for (int i = 0; i < 8; i++) move_bucket(buckets[i], parker, 1'b1);
    core_cycles(200);
    for (int i = 0; i < 8; i++) model.settle(buckets[i]);

    // the failing members' buckets all hold a descriptor, so their walks are long
    set_ready(failing, READY_NEVER);
    for (int b = 0; b < BUCKETS; b++) if (failing[model.target[b]] && model.waiting[b].size() == 0) offer(b, 1);
    offer_wait(4000);
    core_cycles(50);
    up_drive = up_drive & ~failing;
    for (int m = 0; m < 16; m++) if (failing[m]) wait_model_down(m);

    // held and plain commands alternate
    for (int half = 0; half < 2; half++) begin
      pipe_count = PIPE_MAX;
      for (int i = 0; i < PIPE_MAX; i++) begin
        int k;
        k = (i % 2) * 8 + 4 * half + i / 2;
        pipe_write[i] = 1'b1;
        pipe_addr[i] = REG_CMD;
        pipe_data[i] = {12'b0, 4'(members[k]), 6'b0, 10'(buckets[k])};
      end
      started = cycle;
      ahb_pipeline();
      for (int i = 0; i < PIPE_MAX; i++) begin
        int k;
        k = (i % 2) * 8 + 4 * half + i / 2;
        if (trace_on) $display("trace %0d queued CMD bucket %0d to member %0d", cycle, buckets[k], members[k]);
        if (pipe_error[i]) bench_error($sformatf("queued CMD write for bucket %0d got an ERROR response", buckets[k]));
        else model.move(buckets[k], members[k], longint'(model.dequeue_count(model.target[buckets[k]])), 1'b1, started);
      end
    end
    up_drive = up_drive | failing;
    set_ready(failing, READY_ALWAYS);
    wait_all_in_service(20000);
    settle_traffic(4000);

    for (int i = 0; i < 16; i++) begin
      model.settle(buckets[i]);
      read_map(buckets[i], word);
      offer(buckets[i], 1);
    end
    offer_wait(1000);
    core_cycles(300);
    for (int i = 0; i < 8; i++)
      if (model.certain_count(buckets[i]) == 0)
        bench_error($sformatf("bucket %0d served on member %0d before member %0d completed its earlier word", buckets[i], members[i], holder));
    set_cpl(16'(1) << holder, 1'b1);
    drain(6000);
  endtask

  // Failover corner cases
  task automatic test_failover();
    int a;
    int e;
    int s;
    int u;
    int moved_list [$];
    int survivors_seen [int];
    int expected_seen [int];
    logic [31:0] word;
    longint seen;
    start_run(100.0, 1'b0);
    a = rng.below(16);
    cpl_min = 20;
    cpl_max = 80;

    // every member down across a core reset, descriptors into empty buckets, then one member up
    up_drive = '0;
    for (int m = 0; m < 16; m++) wait_model_down(m);
    core_cycles(4);
    core_reset_pulse(64.0);
    wait_core_ready(4000);
    offer(7, 1);
    offer(300, 1);
    offer(bucket_of(a, 3, 2), 2);
    offer_wait(500);
    core_cycles(200);
    u = (a + 4) % 16;
    up_drive[u] = 1'b1;
    wait_in_service(u, 20000, seen);
    settle_traffic(4000);
    if (model.certain_total() > 0) begin
      bench_error("descriptors taken while every member was down after a core reset were not served when one came up");
      model.report_stuck(4);
    end
    up_drive = '1;
    wait_all_in_service(20000);
    drain(4000);
    check_members();

    // words outstanding and in the FIFO are lost with the port
    for (int k = 0; k < 4; k++) offer(bucket_of(a, k, k), 1);
    set_cpl(16'(1) << a, 1'b0);
    for (int k = 0; k < 4; k++) wait_served(bucket_of(a, k, k), 1, 500);
    set_ready(16'(1) << a, READY_NEVER);
    for (int b = 0; b < BUCKETS; b++) if (model.target[b] == a) offer(b, 2);
    offer_wait(2000);
    core_cycles(100);
    for (int b = 0; b < BUCKETS; b++) begin
      watch_member[b] = -1;
      if (model.target[b] == a && model.waiting[b].size() > 0) moved_list.push_back(b);
    end
    watch_on = 1'b1;
    foreach (moved_list[i]) begin
      int first;
      void'(model.survivors(a, moved_list[i], first));
      expected_seen[first] = 1;
    end

    // completions while the member is down are ignored
    cpl_spurious[a] = 1'b1;
    set_cpl(16'(1) << a, 1'b1);
    up_drive[a] = 1'b0;
    wait_model_down(a);
    core_cycles(30);
    reg_read(REG_COUNTS + 12'(4 * a), word);
    if (word[28:16] != 13'(model.completed[a]))
      bench_error($sformatf("member %0d down: completion count %0d, expected %0d", a, word[28:16], 13'(model.completed[a])));
    cpl_spurious[a] = 1'b0;

    // the member returns while its own walk may still run
    core_cycles(4);
    up_drive[a] = 1'b1;
    set_ready(16'(1) << a, READY_ALWAYS);
    wait_in_service(a, 20000, seen);
    reg_read(REG_COUNTS + 12'(4 * a), word);
    if (word[28:16] != word[12:0])
      bench_error($sformatf("member %0d back in service with dequeue count %0d and completion count %0d", a, word[12:0], word[28:16]));
    settle_traffic(6000);
    watch_on = 1'b0;
    foreach (moved_list[i]) if (watch_member[moved_list[i]] >= 0) survivors_seen[watch_member[moved_list[i]]] = 1;
    $display("failover of member %0d: %0d buckets moved to %0d survivors (%0d expected)", a, moved_list.size(),
             survivors_seen.num(), expected_seen.num());
    if (survivors_seen.num() != expected_seen.num())
      bench_error($sformatf("moved buckets reached %0d survivors, the table gives %0d", survivors_seen.num(), expected_seen.num()));
    drain(8000);
    check_counters();

    // new traffic on the returned member, then moves off it must drain
    for (int k = 0; k < 4; k++) begin
      int x;
      x = bucket_of((a + 3) % 16, k, k);
      move_bucket(x, a, 1'b1);
    end
    core_cycles(200);
    for (int k = 0; k < 4; k++) begin
      model.settle(bucket_of((a + 3) % 16, k, k));
      offer(bucket_of((a + 3) % 16, k, k), 3);
    end
    offer_wait(1000);
    for (int k = 0; k < 4; k++) wait_served(bucket_of((a + 3) % 16, k, k), 3, 1000);
    for (int k = 0; k < 4; k++) move_bucket(bucket_of((a + 3) % 16, k, k), (a + 7) % 16, 1'b1);
    core_cycles(200);
    for (int k = 0; k < 4; k++) begin
      model.settle(bucket_of((a + 3) % 16, k, k));
      offer(bucket_of((a + 3) % 16, k, k), 2);
    end
    for (int k = 0; k < 4; k++) wait_served(bucket_of((a + 3) % 16, k, k), 5, 3000);
    drain(4000);
    check_counters();

    // empty buckets of a down member go where the table says when their next descriptor comes
    e = (a + 5) % 16;
    up_drive[e] = 1'b0;
    wait_model_down(e);
    core_cycles(300);
    for (int k = 0; k < 16; k++) begin
      int x;
      x = bucket_of(e, k, k);
      if (model.target[x] == e && model.waiting[x].size() == 0) offer(x, 1);
    end
    offer_wait(500);
    settle_traffic(2000);
    up_drive[e] = 1'b1;
    wait_in_service(e, 20000, seen);
    drain(4000);

    // all members down, then one returns
    up_drive = '0;
    for (int m = 0; m < 16; m++) wait_model_down(m);
    core_cycles(300);
    offer(7, 2);
    offer(100, 1);
    offer(555, 1);
    offer(bucket_of(a, 12, 1), 3);
    offer_wait(500);
    core_cycles(300);
    u = rng.below(16);
    up_drive[u] = 1'b1;
    wait_in_service(u, 20000, seen);
    while (model.certain_total() > 0 && cycle - fall_cycle[a] < 8000) core_cycles(10);
    if (model.certain_total() > 0) begin
      bench_error("descriptors held while all members were down were not served when one returned");
      model.report_stuck(4);
    end
    up_drive = '1;
    wait_all_in_service(20000);
    check_members();
    drain(4000);

    // every member of a failover entry down while others are up
    e = (a + 2) % 16;
    s = (a + 9) % 16;
    write_table_entry(e, {8{4'(s)}}, {8{4'(s)}});
    wait_table_idle();
    up_drive[s] = 1'b0;
    wait_model_down(s);
    core_cycles(100);
    set_ready(16'(1) << e, READY_NEVER);
    for (int k = 0; k < 6; k++) offer(bucket_of(e, k, k), 3);
    offer_wait(500);
    core_cycles(100);
    up_drive[e] = 1'b0;
    wait_model_down(e);
    core_cycles(100);
    offer(bucket_of(e, 9, 1), 2);
    offer_wait(500);
    core_cycles(300);
    up_drive[s] = 1'b1;
    wait_in_service(s, 20000, seen);
    while (model.certain_total() > 0 && cycle - fall_cycle[e] < 8000) core_cycles(10);
    if (model.certain_total() > 0) begin
      bench_error("buckets of a member with no survivor in its entry were not served when the survivor returned");
      model.report_stuck(4);
    end
    up_drive[e] = 1'b1;
    set_ready(16'(1) << e, READY_ALWAYS);
    wait_all_in_service(20000);
    restore_table_entry(e);
    wait_table_idle();
    drain(4000);
    check_counters();
    check_members();

    one_edge_fall((a + 6) % 16);
    sweep_during_walks();

    // a random table steers walks, redirects at enqueue and moves to a down target
    write_random_table();
    for (int m = 0; m < 16; m++) failover_probe(m);
    for (int m = 0; m < 16; m++) redirect_probe(m);
    for (int m = 0; m < 16; m++) down_target_moves(m);

    // half the members down while the others fail in turn, so slots naming a down member are passed over
    for (int pass = 0; pass < 2; pass++) begin
      bit [15:0] half;
      half = '0;
      while ($countones(half) < 8) half[rng.below(16)] = 1'b1;
      crowd_probe(half);
      crowd_probe(~half);
    end
    for (int entry = 0; entry < 16; entry++) restore_table_entry(entry);
    wait_table_idle();
    check_counters();

    // completions after mbr_up rises again, while the walks still run, are ignored
    for (int first = 0; first < 16; first += 4) late_completions(16'hF << first);
    check_members();

    // a member released in the cycle in which its walk is started again
    u = rng.below(16);
    release_walk_trial(u, 1, 2);
    release_walk_trial(u, 1, 4);
    release_walk_trial(u, 0, 8);
    up_drive = '0;
    for (int m = 0; m < 16; m++) wait_model_down(m);
    core_cycles(100);
    release_walk_trial(u, 0, 12);
    up_drive = '1;
    wait_all_in_service(20000);
    drain(4000);

    // falls on the edge of a fresh descriptor, on member 1 and on one other member
    s = (2 + rng.below(15)) % 16;
    for (int trial = 0; trial < 24; trial++) fresh_insert_fall(trial < 12 ? 1 : s, trial % 4, 10 + trial % 12);
    up_drive = '1;
    set_ready('1, READY_ALWAYS);
    core_cycles(2);
    core_reset_pulse(64.0);
    wait_core_ready(4000);
    check_members();
  endtask

  // Each slot's column over the sixteen entries is a random derangement, so no entry names its own
  // member and every member stands in every slot of some entry.
  task automatic crowd_probe(bit [15:0] down);
    up_drive = up_drive & ~down;
    for (int m = 0; m < 16; m++) if (down[m]) wait_model_down(m);
    core_cycles(200);
    for (int m = 0; m < 16; m++) if (!down[m]) failover_probe(m);
    up_drive = up_drive | down;
    wait_all_in_service(20000);
  endtask

  task automatic write_random_table();
    int column [16];
    logic [31:0] halves [16][2];
    for (int slot = 0; slot < 16; slot++) begin
      bit fixed;
      for (int entry = 0; entry < 16; entry++) column[entry] = entry;
      do begin
        for (int i = 15; i > 0; i--) begin
          int j;
          int t;
          j = rng.below(i + 1);
          t = column[i];
          column[i] = column[j];
          column[j] = t;
        end
        fixed = 1'b0;
        for (int entry = 0; entry < 16; entry++) if (column[entry] == entry) fixed = 1'b1;
      end while (fixed);
      for (int entry = 0; entry < 16; entry++) halves[entry][slot / 8][4 * (slot % 8) +: 4] = 4'(column[entry]);
    end
    for (int entry = 0; entry < 16; entry++) write_table_entry(entry, halves[entry][0], halves[entry][1]);
    wait_table_idle();
    check_fabric_defaults_keep_index();
  endtask

  // The group falls with words delivered and not completed and every bucket loaded, so the walks
  // take a few hundred cycles. Each member is back up at once and sends two completions, and a
  // COUNTS read before its release must still show the completion count of the fall.
  task automatic late_completions(bit [15:0] group);
    longint at_fall [16];
    bit known [16];
    logic [31:0] word;
    int own [16];
    int served_before [16];
    set_cpl(group, 1'b0);
    for (int m = 0; m < 16; m++) begin
      own[m] = -1;
      if (!group[m]) continue;
      for (int b = 0; b < BUCKETS && own[m] < 0; b++) if (model.target[b] == m && model.settled(b)) own[m] = b;
      if (own[m] < 0) continue;
      served_before[m] = model.served_total[own[m]];
      offer(own[m], 3);
    end
    for (int m = 0; m < 16; m++) if (own[m] >= 0) wait_served(own[m], served_before[m] + 3, 1000);
    set_ready(group, READY_NEVER);
    for (int b = 0; b < BUCKETS; b++) if (group[model.target[b]] && model.waiting[b].size() == 0) offer(b, 1);
    offer_wait(4000);
    core_cycles(50);
    for (int m = 0; m < 16; m++) begin
      at_fall[m] = longint'(model.completion_count(m));
      known[m] = model.completion_known(m);
    end
    up_drive = up_drive & ~group;
    for (int m = 0; m < 16; m++) if (group[m]) wait_model_down(m);
    core_cycles(3);
    for (int m = 0; m < 16; m++) begin
      if (!group[m]) continue;
      cpl_unseen[m] = 1'b1;
      cpl_late[m] = 2;
    end
    up_drive = up_drive | group;
    set_ready(group, READY_ALWAYS);
    core_cycles(6);
    for (int m = 0; m < 16; m++) begin
      if (!group[m]) continue;
      reg_read(REG_COUNTS + 12'(4 * m), word);
      if (known[m] && word[28:16] != 13'(at_fall[m]) && word[28:16] != word[12:0])
        bench_error($sformatf("member %0d back up but out of service: completion count %0d, expected %0d (or the dequeue count %0d once released)",
                              m, word[28:16], 13'(at_fall[m]), word[12:0]));
    end
    wait_all_in_service(20000);
    for (int m = 0; m < 16; m++) cpl_unseen[m] = 1'b0;
    set_cpl(group, 1'b1);
    drain(8000);
    check_counters();
  endtask

  // The member falls on the edge that accepts a descriptor into one of its empty buckets, so the
  // descriptor still goes to the member's own ring. One bank's traffic and the walker's reads of
  // the member's two loaded buckets in that bank hold it back until the walk has taken the ring, and
  // its insert then meets the walk's inserts into survivors. Those survivors get no other traffic,
  // so each walk insert writes one map word and can share a cycle with it. The stream's length moves
  // the fall against the bank's rhythm from one trial to the next, and each trial starts from a core
  // reset so that the member has its default buckets again.
  task automatic fresh_insert_fall(int member, int bank, int stream_cycles);
    bit [15:0] spared;
    int busy [$];
    int fresh;
    int served;
    bit port_full;
    logic [31:0] counts;

    up_drive = '1;
    set_ready('1, READY_ALWAYS);
    core_cycles(2);
    core_reset_pulse(64.0);
    wait_core_ready(4000);

    // loaded buckets behind the held port
    set_ready(16'(1) << member, READY_NEVER);
    spared = 16'(1) << member;
    for (int slot = 0; slot < 8; slot++) begin
      offer(bucket_of(member, slot, slot < 2 ? bank : (bank + 1 + slot % 3) % 4), 2);
      spared[model.table_member[member][slot]] = 1'b1;
    end
    offer_wait(1000);

    // a backlog in the busy bank, then a stream into it while the ports drain it
    for (int b = bank; b < BUCKETS; b += 4) if (!spared[model.target[b]]) busy.push_back(b);
    set_ready(~(16'(1) << member), READY_NEVER);
    for (int i = 0; i < 32; i++) offer(busy[rng.below(busy.size())], 1);
    offer_wait(1000);
    reg_read(REG_COUNTS + 12'(4 * member), counts);
    port_full = counts[12:0] == 13'd4;
    set_ready(~(16'(1) << member), READY_ALWAYS);
    gen_buckets = busy;
    gen_rate = 1000;
    gen_length = 0;
    gen_on = 1'b1;
    core_cycles(stream_cycles);
    gen_on = 1'b0;
    while (enq_queue.size() > 0) @(posedge core_clk);
    #(CORE_DRIVE + 0.1);

    // the fall
    fresh = bucket_of(member, 8 + rng.below(8), bank);
    served = model.served_total[fresh];
    offer(fresh, 1);
    fall_member = member;
    fall_handle = int'(enq_queue[enq_queue.size() - 1][10:0]);
    fall_lead = 0;
    fall_length = 0;
    fall_armed = 1'b1;
    wait_model_down(member);
    if (model.waiting[fresh].size() != 1 || model.waiting[fresh][0].accepted != fall_cycle[member])
      bench_error($sformatf("member %0d fell at cycle %0d, not on the edge that took the descriptor of bucket %0d",
                            member, fall_cycle[member], fresh));

    // A port with four words dequeued toward it and none taken has a full FIFO and takes no more, so
    // the descriptor cannot be lost with it and must reach a survivor.
    while (model.served_total[fresh] == served && cycle - fall_cycle[member] < 400) core_cycles(10);
    if (port_full && model.served_total[fresh] == served)
      bench_error($sformatf("descriptor of member %0d's empty bucket %0d, taken on the edge of the member's fall, not delivered in 400 cycles while the member stayed down",
                            member, fresh));
  endtask

  // Walks follow each other while sixteen passed markers wait for the sweep. The entries of members x and y
  // name only each other, and their rings carry buckets held against member h, so nothing is dequeued
  // and every fall moves them all. A passed marker must still be cleared within a sweep pass of its
  // release plus a short wait for a free engine, and its bucket must not be held.
  task automatic sweep_during_walks();
    int x;
    int y;
    int h;
    int a;
    int b;
    int owed;
    int served_before;
    int held [$];
    int marked [$];
    longint moved_at [$];
    int next_read;
    int walks;
    longint started;
    logic [31:0] word;
    longint seen;
    x = rng.below(16);
    y = (x + 1 + rng.below(15)) % 16;
    do b = rng.below(16); while (b == x || b == y);

    // h and a are the members with the most quiet buckets
    h = -1;
    a = -1;
    begin
      int quiet [16];
      for (int m = 0; m < 16; m++) quiet[m] = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        if (model.settled(bucket) && model.waiting[bucket].size() == 0) quiet[model.target[bucket]]++;
      for (int m = 0; m < 16; m++) begin
        if (m == x || m == y || m == b) continue;
        if (h < 0 || quiet[m] > quiet[h]) begin
          a = h;
          h = m;
        end else if (a < 0 || quiet[m] > quiet[a]) begin
          a = m;
        end
      end
    end
    write_table_entry(x, {8{4'(y)}}, {8{4'(y)}});
    write_table_entry(y, {8{4'(x)}}, {8{4'(x)}});
    wait_table_idle();

    // h owes one word, so its empty buckets moved onto x are held
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (model.target[bucket] == h && model.settled(bucket) && model.waiting[bucket].size() == 0) held.push_back(bucket);
    owed = held.pop_front();
    served_before = model.served_total[owed];
    set_cpl(16'(1) << h, 1'b0);
    offer(owed, 1);
    wait_served(owed, served_before + 1, 500);
    core_cycles(20);
    while (held.size() > 32) void'(held.pop_back());
    foreach (held[i]) move_bucket(held[i], x, 1'b1);
    core_cycles(100);
    foreach (held[i]) begin
      model.settle(held[i]);
      offer(held[i], 1);
    end
    offer_wait(500);

    // a owes nothing, so these markers are passed as they are written
    for (int slot = 0; slot < 16; slot++) begin
      int bucket;
      bucket = -1;
      for (int bank = 0; bank < 4 && bucket < 0; bank++) begin
        int candidate;
        candidate = bucket_of(a, slot, (slot + bank) % 4);
        if (model.target[candidate] == a && model.settled(candidate) && model.waiting[candidate].size() == 0) bucket = candidate;
      end
      if (bucket < 0) continue;
      move_bucket(bucket, b, 1'b1);
      model.settle(bucket);
      if (model.marker_live(bucket)) bench_error($sformatf("bucket %0d moved off idle member %0d is held", bucket, a));
      marked.push_back(bucket);
      moved_at.push_back(cycle);
    end

    // x and y fall in turn, each as soon as the other is back in service, and each marker is read while
    // walks run, 18,384 cycles after its move
    started = cycle;
    next_read = 0;
    walks = 0;
    while (next_read < marked.size()) begin
      up_drive[x] = 1'b0;
      core_cycles(2);
      up_drive[x] = 1'b1;
      walks++;
      for (int k = 0; k < 2 && next_read < marked.size() && cycle > moved_at[next_read] + 16384 + 2000; k++) begin
        read_map(marked[next_read], word);
        if (word[14])
          bench_error($sformatf("bucket %0d still shows its passed marker %0d cycles after the move, with walks running (MAP_DATA %08h)",
                                marked[next_read], cycle - moved_at[next_read], word));
        else
          model.marker_cleared(marked[next_read]);
        next_read++;
      end
      wait_in_service(x, 20000, seen);
      {x, y} = {y, x};
    end
    $display("sweep during walks: %0d walks in %0d cycles, %0d buckets held, %0d markers", walks, cycle - started, held.size(), marked.size());
    if (held.size() < 24 || marked.size() < 12)
      bench_error($sformatf("sweep during walks: only %0d quiet buckets of member %0d and %0d of member %0d", held.size(), h, marked.size(), a));

    restore_table_entry(x);
    restore_table_entry(y);
    wait_table_idle();
    set_cpl(16'(1) << h, 1'b1);
    foreach (marked[i]) offer(marked[i], 1);
    offer_wait(500);
    foreach (marked[i]) wait_served(marked[i], model.served_total[marked[i]] + model.waiting[marked[i]].size(), 1000);
    drain(6000);
  endtask

  // The link is low at exactly one edge while the member's port is held with its FIFO full and the relink
  // controller is idle. That is a failure like any other, so the member shows out of service until
  // the walk of its buckets has ended, every bucket goes to a survivor, and after the release its
  // completion count equals its dequeue count.
  task automatic one_edge_fall(int member);
    int loaded [$];
    logic [31:0] word;
    longint seen;
    longint delivered_before;
    set_ready(16'(1) << member, READY_NEVER);
    for (int b = 0; b < BUCKETS; b++)
      if (model.target[b] == member && model.settled(b) && model.waiting[b].size() == 0) loaded.push_back(b);
    foreach (loaded[i]) offer(loaded[i], 5);
    offer_wait(2000);
    core_cycles(100);
    delivered_before = model.delivered[member];

    up_drive[member] = 1'b0;
    core_cycles(1);
    up_drive[member] = 1'b1;
    reg_read(REG_MEMBERS, word);
    if (!word[16 + member])
      bench_error($sformatf("MEMBERS %08h after mbr_up[%0d] was low at one edge with %0d buckets loaded: member %0d shows in service",
                            word, member, loaded.size(), member));
    set_ready(16'(1) << member, READY_ALWAYS);
    wait_in_service(member, 20000, seen);
    reg_read(REG_COUNTS + 12'(4 * member), word);
    if (word[28:16] != word[12:0])
      bench_error($sformatf("member %0d released after a one-edge fall with dequeue count %0d and completion count %0d",
                            member, word[12:0], word[28:16]));
    settle_traffic(4000);
    if (model.delivered[member] != delivered_before)
      bench_error($sformatf("member %0d delivered %0d words after a one-edge fall, whose buckets must have moved to survivors",
                            member, model.delivered[member] - delivered_before));
    drain(6000);
  endtask

  // The member's ring is empty when a descriptor goes into one of its empty buckets, and the link drops
  // lead edges later for length edges. The insert can reach the ring while the walk of the empty ring
  // runs, so the member is released as that walk ends. With every other member down, only the rise
  // counts. Another empty bucket of the member takes a descriptor just after the fall. Each handle
  // must come out once, in order, and nothing else.
  task automatic release_walk_trial(int member, int lead, int length);
    int fresh [$];
    longint seen;
    for (int slot = 0; slot < 16 && fresh.size() < 2; slot++) begin
      int x;
      x = bucket_of(member, slot, (slot + lead) % 4);
      if (model.target[x] == member && model.settled(x) && model.waiting[x].size() == 0) fresh.push_back(x);
    end
    offer(fresh[0], 1);
    fall_member = member;
    fall_handle = int'(enq_queue[enq_queue.size() - 1][10:0]);
    fall_lead = lead;
    fall_length = length;
    fall_armed = 1'b1;
    wait_model_down(member);
    core_cycles(4);
    offer(fresh[1], 1);
    while (!up_drive[member]) core_cycles(1);
    wait_in_service(member, 20000, seen);
    settle_traffic(2000);
    if (model.certain_total() > 0) begin
      bench_error($sformatf("descriptors held after member %0d fell %0d edges after an insert into its empty ring, for %0d edges",
                            member, lead, length));
      model.report_stuck(4);
    end
  endtask

  // The member stays down while one descriptor goes into an empty bucket of each slot
  task automatic redirect_probe(int member);
    longint seen;
    up_drive[member] = 1'b0;
    wait_model_down(member);
    core_cycles(100);
    for (int slot = 0; slot < 16; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int x;
        x = bucket_of(member, slot, bank);
        if (model.target[x] == member && model.settled(x) && model.waiting[x].size() == 0) begin
          offer(x, 1);
          break;
        end
      end
    end
    offer_wait(1000);
    settle_traffic(3000);
    if (model.certain_total() > 0) begin
      bench_error($sformatf("descriptors into empty buckets of down member %0d were not served", member));
      model.report_stuck(4);
    end
    up_drive[member] = 1'b1;
    wait_in_service(member, 20000, seen);
    drain(4000);
  endtask

  // The target and one member of its entry are down; one empty bucket of each slot is moved there
  task automatic down_target_moves(int target);
    int other;
    int moved [$];
    logic [31:0] word;
    longint seen;
    other = model.table_member[target][rng.below(16)];
    up_drive[target] = 1'b0;
    up_drive[other] = 1'b0;
    wait_model_down(target);
    wait_model_down(other);
    core_cycles(200);
    for (int slot = 0; slot < 16; slot++) begin
      int x;
      x = -1;
      for (int k = 0; k < 16 && x < 0; k++) begin
        int owner;
        owner = (target + slot + k) % 16;
        if (owner == target || owner == other || owner == model.table_member[target][slot] || !model.in_service[owner]) continue;
        for (int bank = 0; bank < 4 && x < 0; bank++) begin
          int b;
          b = bucket_of(owner, slot, bank);
          if (model.target[b] == owner && model.settled(b) && model.waiting[b].size() == 0 && failover_slot(b) == slot) x = b;
        end
      end
      if (x < 0) continue;
      move_bucket(x, target, 1'b1);
      moved.push_back(x);
    end
    core_cycles(200);
    foreach (moved[i]) begin
      model.settle(moved[i]);
      read_map(moved[i], word);
      offer(moved[i], 1);
    end
    offer_wait(1000);
    drain(4000);
    up_drive[target] = 1'b1;
    up_drive[other] = 1'b1;
    wait_all_in_service(20000);
  endtask

  // Resets
  task automatic check_fabric_defaults();
    logic [31:0] word;
    reg_read(REG_MAP_INDEX, word);
    if (word[9:0] != 0) bench_error($sformatf("MAP_INDEX %0d after fabric reset, expected 0", word[9:0]));
    for (int entry = 0; entry < 16; entry++)
      for (int half = 0; half < 2; half++) begin
        reg_read(REG_FAILOVER + 12'(8 * entry + 4 * half), word);
        if (word != model.table_word(entry, half))
          bench_error($sformatf("FAILOVER entry %0d half %0d reads %08h, expected %08h", entry, half, word, model.table_word(entry, half)));
      end
  endtask

  // Fails a member with loaded buckets and lets the model check where they go
  task automatic failover_probe(int member);
    longint seen;
    bit [15:0] loaded;
    loaded = '0;
    set_ready(16'(1) << member, READY_NEVER);
    for (int b = 0; b < BUCKETS && loaded != 16'hFFFF; b++) begin
      if (model.target[b] == member && model.settled(b) && model.waiting[b].size() == 0 && !loaded[failover_slot(b)]) begin
        offer(b, 2);
        loaded[failover_slot(b)] = 1'b1;
      end
    end
    offer_wait(1000);
    core_cycles(50);
    up_drive[member] = 1'b0;
    wait_model_down(member);
    core_cycles(10);
    up_drive[member] = 1'b1;
    set_ready(16'(1) << member, READY_ALWAYS);
    wait_in_service(member, 20000, seen);
    drain(6000);
  endtask

  task automatic test_resets();
    int f;
    int x;
    logic [31:0] word;
    bit error;
    bit first_error;
    longint at;
    realtime reset_at;
    realtime answered_at;
    longint reset_edge;
    longint answered_edge;
    logic [31:0] custom_low;
    logic [31:0] custom_high;

    // first reset at the minimum length, from noise on every input
    start_run(64.0, 1'b1);
    sweep_map();
    f = rng.below(16);
    custom_low = '0;
    custom_high = '0;
    for (int s = 0; s < 8; s++) begin
      custom_low[4*s +: 4] = 4'((f + 1 + 2 * s) % 16 == f ? f + 1 : (f + 1 + 2 * s) % 16);
      custom_high[4*s +: 4] = 4'((f + 2 + 2 * s) % 16 == f ? f + 3 : (f + 2 + 2 * s) % 16);
    end
    write_table_entry(f, custom_low, custom_high);
    wait_table_idle();
    reg_write(REG_MAP_INDEX, 32'd77);

    // core reset alone, mid traffic
    gen_all_buckets();
    gen_rate = 400;
    gen_on = 1'b1;
    set_ready('1, READY_RANDOM);
    core_cycles(500);
    gen_on = 1'b0;
    reset_at = $realtime;
    core_reset_assert();
    ahb_read(REG_MAP_DATA, word, error);
    if (!error) bench_error("MAP_DATA read during core reset answered OKAY");
    ahb_write(REG_CMD, 32'h0003_0005, error);
    if (!error) bench_error("CMD write during core reset answered OKAY");
    reg_read(REG_ID, word);
    if (word != ID_VALUE) bench_error($sformatf("ID %08h during core reset", word));
    reg_read(REG_STATUS, word);
    if (word[0]) bench_error("CORE_READY set during core reset");
    while ($realtime - reset_at < 64.0) #(1.0);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    // an access in the first fabric cycle after the reset ends
    ahb_transfer(1'b0, REG_MAP_DATA, '0, 3'b010, 2'b10, word, error, at);
    if (!error) bench_error("MAP_DATA read right after core reset answered OKAY while the memories clear");
    ahb_transfer(1'b0, REG_ID, '0, 3'b010, 2'b10, word, error, at);
    if (error || word != ID_VALUE) bench_error("ID read right after core reset failed");
    set_ready('1, READY_ALWAYS);
    wait_core_ready(4000);
    reg_read(REG_MAP_INDEX, word);
    if (word[9:0] != 77) bench_error($sformatf("MAP_INDEX %0d after a core reset alone, expected 77", word[9:0]));
    map_index_shadow = 77;
    check_fabric_defaults_keep_index();
    drain(6000);
    check_counters();
    for (int k = 0; k < 8; k++) read_map(rng.below(BUCKETS), word);
    // the core's table copy is reloaded after a core reset alone
    failover_probe(f);

    // fabric reset alone, mid traffic, after a move the core has taken
    x = bucket_of((f + 4) % 16, 2, 3);
    move_bucket(x, (f + 8) % 16, 1'b1);
    gen_on = 1'b1;
    set_ready('1, READY_RANDOM);
    core_cycles(300);
    fabric_reset_pulse(64.0);
    // an access in the first fabric cycle after the reset has ended inside the block
    ahb_transfer(1'b1, REG_MAP_INDEX, 32'd21, 3'b010, 2'b10, word, error, at);
    ahb_transfer(1'b0, REG_MAP_INDEX, '0, 3'b010, 2'b10, word, first_error, at);
    if (error || first_error || word[9:0] != 10'd21)
      bench_error($sformatf("MAP_INDEX write of 21 on the third fabric edge after fabric reset: %s, reads %0d",
                            error ? "ERROR" : "OKAY", word[9:0]));
    map_index_shadow = int'(word[9:0]);
    core_cycles(300);
    gen_on = 1'b0;
    set_ready('1, READY_ALWAYS);
    wait_table_idle();
    check_fabric_defaults_keep_index();
    drain(6000);
    model.settle(x);
    read_map(x, word);
    failover_probe(f);

    // both together
    gen_on = 1'b1;
    core_cycles(300);
    both_reset_pulse(64.0);
    gen_on = 1'b0;
    wait_core_ready(4000);
    check_fabric_defaults();
    drain(6000);
    check_counters();

    // transfers offered on the edge where each reset arrives
    set_ready('1, READY_NEVER);
    offer(bucket_of(3, 1, 1), 1);
    offer_wait(200);
    core_cycles(40);
    for (int i = 0; i < 4; i++) offer(rng.below(BUCKETS), 1);
    set_ready('1, READY_ALWAYS);
    @(posedge core_clk);
    #(core_half * 2.0 - 0.06);
    if (enq_valid !== 1'b1 || enq_ready !== 1'b1 || deq_valid[model.target[bucket_of(3, 1, 1)]] !== 1'b1 || deq_ready !== 16'hFFFF)
      bench_error("no enqueue and dequeue transfer was ready on the edge where core reset arrives");
    core_reset_pulse(64.0);
    wait_core_ready(4000);
    drain(4000);
    fabric_step();
    HSEL = 1'b1;
    HADDR = REG_MAP_INDEX;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    HSIZE = 3'b010;
    #(FABRIC_HALF * 2.0 - FABRIC_DRIVE - 0.06);
    fabric_reset_assert();
    HWDATA = 32'd99;
    #(64.0);
    ahb_idle_bus();
    fabric_rst_n = 1'b1;
    after_fabric_release();
    reg_read(REG_MAP_INDEX, word);
    if (word[9:0] != 0) bench_error($sformatf("MAP_INDEX %0d after a write on the reset edge", word[9:0]));
    wait_table_idle();

    // core reset in each core cycle of a core access crossing
    for (int k = 0; k < 36; k++) begin
      bit write;
      string access_name;
      write = k % 2 == 1;
      access_name = write ? "CMD write" : "MAP_DATA read";
      fabric_step();
      fork
        begin
          ahb_transfer(write, write ? REG_CMD : REG_MAP_DATA, {12'b0, 4'(k), 6'b0, 10'(k * 29)}, 3'b010, 2'b10, word, error, at);
          answered_at = $realtime;
          answered_edge = fabric_cycle;
        end
        begin
          @(fabric_sample);
          @(posedge fabric_clk);
          #(real'(k) * period_ns + 0.013 * real'(k % 7));
          reset_at = $realtime;
          reset_edge = fabric_cycle;
          core_reset_assert();
          #(64.0);
          core_rst_n = 1'b1;
          release_cycle = cycle;
        end
      join
      // an answer the core gave before its reset may reach the bus up to six fabric edges later
      if (!error && answered_at > reset_at && answered_edge - reset_edge > 6)
        bench_error($sformatf("%s answered OKAY on the fabric edge %0d after core reset asserted at %0t (address phase at core cycle %0d, reset %0d core periods later)",
                              access_name, answered_edge - reset_edge, reset_at, at, k));
      // the first fabric cycle after the reset ends
      ahb_transfer(1'b0, REG_MEMBERS, '0, 3'b010, 2'b10, word, error, at);
      if (!error) bench_error("MEMBERS read in the first cycle after core reset answered OKAY");
      wait_core_ready(4000);
    end
    offer(5, 1);
    offer_wait(500);
    drain(2000);

    // fabric reset in each fabric cycle of a move command crossing
    for (int k = 0; k < 24; k++) begin
      int bucket;
      int member;
      bucket = (k * 37 + 11) % BUCKETS;
      member = (model.target[bucket] + 5) % 16;
      fabric_step();
      fork
        ahb_transfer(1'b1, REG_CMD, {12'b0, 4'(member), 6'b0, 10'(bucket)}, 3'b010, 2'b10, word, error, at);
        begin
          @(fabric_sample);
          @(posedge fabric_clk);
          #(real'(k) * 2.0 * FABRIC_HALF + 0.37 * real'(k % 5));
          fabric_reset_assert();
          #(64.0);
          fabric_rst_n = 1'b1;
        end
      join
      model.move(bucket, member, longint'(model.dequeue_count(model.target[bucket])), 1'b1, at);
      map_index_shadow = -1;
      after_fabric_release();
      ahb_transfer(1'b0, REG_ID, '0, 3'b010, 2'b10, word, error, at);
      if (error || word != ID_VALUE)
        bench_error($sformatf("ID read on the third fabric edge after fabric reset: %s %08h", error ? "ERROR" : "OKAY", word));
    end
    wait_table_idle();

    // A transfer on any fabric edge after fabric reset ends is held until the slave can serve it and then
    // takes effect. The reset rises on a drive point, so the next edge is the first one after it.
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 4; delay++) begin
        logic [11:0] addr;
        logic [31:0] value;
        string access_name;
        addr = kind == 0 ? REG_FAILOVER + 12'(8 * 10) : kind == 1 ? REG_ID : REG_MAP_INDEX;
        value = kind == 0 ? 32'h2468_ACE0 + 32'(delay) : 32'(100 + delay);
        access_name = kind == 0 ? "FAILOVER_LO[10] write" : kind == 1 ? "ID read" : "MAP_INDEX write";
        fabric_step();
        fabric_reset_assert();
        #(64.0);
        fabric_rst_n = 1'b1;
        if (delay > 0) begin
          repeat (delay) @(posedge fabric_clk);
          #(FABRIC_DRIVE);
        end
        ahb_transfer(kind != 1, addr, value, 3'b010, 2'b10, word, error, at);
        if (error) bench_error($sformatf("%s on fabric edge %0d after fabric reset got ERROR", access_name, delay + 1));
        if (kind == 1 && !error && word != ID_VALUE)
          bench_error($sformatf("%s on fabric edge %0d after fabric reset returned %08h", access_name, delay + 1, word));
        if (kind != 1) begin
          reg_read(addr, word);
          if (word != (kind == 0 ? value : 32'(10'(value))))
            bench_error($sformatf("%s on fabric edge %0d after fabric reset was lost (reads %08h)", access_name, delay + 1, word));
        end
        if (kind == 0 && !error) model.table_write(10, 0, value);
        if (kind == 2) map_index_shadow = int'(word[9:0]);
      end
    end
    wait_table_idle();

    // test_mode bypasses the synchronisers, so the slave leaves fabric reset on the first edge and
    // takes a transfer on the second without wait states
    test_mode = 1'b1;
    fabric_reset_assert();
    #(64.0);
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
    #(FABRIC_DRIVE);
    ahb_transfer(1'b1, REG_MAP_INDEX, 32'd345, 3'b010, 2'b10, word, error, at);
    if (answer_waits != 0)
      bench_error($sformatf("MAP_INDEX write on the second fabric edge after fabric reset with test_mode high took %0d wait states",
                            answer_waits));
    reg_read(REG_MAP_INDEX, word);
    test_mode = 1'b0;
    if (error || word[9:0] != 10'd345)
      bench_error($sformatf("MAP_INDEX write on the second fabric edge after fabric reset with test_mode high: %s, reads %0d",
                            error ? "ERROR" : "OKAY", word[9:0]));
    map_index_shadow = int'(word[9:0]);
    wait_table_idle();
    core_cycles(200);
    sweep_map();
    check_counters();
  endtask

  // Registers
  task automatic check_read_value(logic [11:0] addr, logic [31:0] word);
    if (addr == REG_ID && word != ID_VALUE) bench_error($sformatf("ID reads %08h", word));
    if (addr == REG_STATUS && word[1:0] != 2'b01) bench_error($sformatf("STATUS reads %08h at rest", word));
    if (addr == REG_MAP_INDEX && word[9:0] != 10'(map_index_shadow)) bench_error($sformatf("MAP_INDEX reads %0d, expected %0d", word[9:0], map_index_shadow));
    if (addr >= REG_FAILOVER && addr < 12'h180 && word != model.table_word((addr - REG_FAILOVER) / 8, addr[2]))
      bench_error($sformatf("FAILOVER at %03h reads %08h, expected %08h", addr, word, model.table_word((addr - REG_FAILOVER) / 8, addr[2])));
    if (addr == REG_MBIST_STATUS && word != 0) bench_error($sformatf("MBIST_STATUS reads %08h before any self-test", word));
    if (addr >= REG_BYTES && addr < REG_COUNTS) model.check_bytes((addr - REG_BYTES) / 4, word);
    if (addr >= REG_COUNTS && addr < 12'h280) model.check_counts((addr - REG_COUNTS) / 4, word, 1'b1);
  endtask

  task automatic test_regs();
    logic [31:0] word;
    longint started;
    logic [31:0] data;
    bit error;
    longint at;
    int a;
    int b;
    int x;
    start_run(100.0, 1'b0);
    a = rng.below(16);
    b = (a + 6) % 16;

    // traffic first, so counters are not zero
    for (int k = 0; k < 200; k++) offer(rng.below(BUCKETS), 1);
    offer_wait(2000);
    drain(4000);

    // reset values and read-write registers
    reg_read(REG_MAP_INDEX, word);
    if (word[9:0] != 0) bench_error($sformatf("MAP_INDEX reset value %0d", word[9:0]));
    reg_write(REG_MAP_INDEX, 32'hFFFF_FFFF);
    reg_read(REG_MAP_INDEX, word);
    if (word[9:0] != 10'h3FF) bench_error($sformatf("MAP_INDEX reads %03h after writing all ones", word[9:0]));
    reg_write(REG_MAP_INDEX, 32'h0000_0155);
    check_fabric_defaults_keep_index();
    for (int entry = 0; entry < 16; entry++) write_table_entry(entry, 32'(rng.next()), 32'(rng.next()));
    // the core's copy is a crossing away, so a STATUS read right behind a changing write sees TABLE_BUSY
    reg_write(REG_FAILOVER + 12'h004, ~model.table_word(0, 1));
    ahb_call(1'b0, REG_STATUS, '0, 3'b010, 2'b10, 1'b0, word, error, at);
    if (!word[1]) bench_error($sformatf("STATUS %08h right after a FAILOVER write, TABLE_BUSY expected high", word));
    for (int entry = 0; entry < 16; entry++)
      for (int half = 0; half < 2; half++) begin
        reg_read(REG_FAILOVER + 12'(8 * entry + 4 * half), word);
        check_read_value(REG_FAILOVER + 12'(8 * entry + 4 * half), word);
      end
    wait_table_idle();

    // every offset, read
    for (int offset = 0; offset < 4096; offset += 4) begin
      register_t r;
      r = register_at(12'(offset));
      ahb_read(12'(offset), word, error);
      if (r.access != ACCESS_NONE && r.access != ACCESS_WO) begin
        if (error) bench_error($sformatf("read of %03h got ERROR with the core ready", offset));
        else check_read_value(12'(offset), word);
      end
    end

    // every offset without a write, written
    for (int offset = 0; offset < 4096; offset += 4) begin
      register_t r;
      r = register_at(12'(offset));
      if (r.access == ACCESS_RO || r.access == ACCESS_NONE) ahb_write(12'(offset), 32'(rng.next()), error);
    end

    // size and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      fabric_step();
      ahb_transfer(1'b1, REG_MAP_INDEX, 32'h0000_0033, 3'(size), 2'b10, word, error, at);
      fabric_step();
      ahb_transfer(1'b1, REG_FAILOVER, 32'h1234_5678, 3'(size), 2'b10, word, error, at);
      fabric_step();
      ahb_transfer(1'b1, REG_CMD, {12'b0, 4'(b), 6'b0, 10'(bucket_of(a, 1, 1))}, 3'(size), 2'b10, word, error, at);
      fabric_step();
      ahb_transfer(1'b0, REG_ID, '0, 3'(size), 2'b10, word, error, at);
      fabric_step();
      ahb_transfer(1'b0, REG_COUNTS, '0, 3'(size), 2'b10, word, error, at);
    end
    for (int low = 1; low < 4; low++) begin
      ahb_write(REG_MAP_INDEX + 12'(low), 32'h0000_0044, error);
      ahb_write(REG_FAILOVER + 12'(low), 32'h8765_4321, error);
      ahb_write(REG_CMD + 12'(low), {12'b0, 4'(b), 6'b0, 10'(bucket_of(a, 1, 1))}, error);
      ahb_read(REG_ID + 12'(low), word, error);
      ahb_read(REG_MEMBERS + 12'(low), word, error);
    end

    // pipelined transfers, fabric and core registers mixed, with an ERROR in the middle
    for (int round = 0; round < 6; round++) begin
      int index;
      index = rng.below(BUCKETS);
      pipe_count = 8;
      pipe_write[0] = 1'b1;
      pipe_addr[0] = REG_MAP_INDEX;
      pipe_data[0] = 32'(index);
      pipe_write[1] = 1'b0;
      pipe_addr[1] = REG_MAP_INDEX;
      pipe_write[2] = 1'b0;
      pipe_addr[2] = round % 2 == 0 ? REG_MAP_DATA : REG_MEMBERS;
      pipe_write[3] = 1'b0;
      pipe_addr[3] = REG_ID;
      pipe_write[4] = 1'b1;
      pipe_addr[4] = round % 3 == 0 ? REG_ID : 12'h0F0;
      pipe_data[4] = 32'(rng.next());
      pipe_write[5] = 1'b1;
      pipe_addr[5] = REG_FAILOVER + 12'(8 * round);
      pipe_data[5] = 32'(rng.next());
      pipe_write[6] = 1'b0;
      pipe_addr[6] = REG_FAILOVER + 12'(8 * round);
      pipe_write[7] = 1'b0;
      pipe_addr[7] = REG_STATUS;
      ahb_pipeline();
      if (pipe_error[0] || pipe_error[1] || pipe_error[2] || pipe_error[3] || !pipe_error[4] || pipe_error[5] || pipe_error[6] || pipe_error[7])
        bench_error($sformatf("pipelined round %0d: responses %0b%0b%0b%0b%0b%0b%0b%0b, expected an ERROR on the fifth only", round,
                              pipe_error[0], pipe_error[1], pipe_error[2], pipe_error[3], pipe_error[4], pipe_error[5], pipe_error[6], pipe_error[7]));
      if (pipe_rdata[1][9:0] != 10'(index)) bench_error($sformatf("pipelined MAP_INDEX reads %0d, expected %0d", pipe_rdata[1][9:0], index));
      if (round % 2 == 0) model.check_map_data(index, pipe_rdata[2]);
      if (pipe_rdata[3] != ID_VALUE) bench_error($sformatf("pipelined ID reads %08h", pipe_rdata[3]));
      if (pipe_rdata[6] != pipe_data[5]) bench_error($sformatf("pipelined FAILOVER reads %08h after writing %08h", pipe_rdata[6], pipe_data[5]));
      if (!pipe_rdata[7][0]) bench_error($sformatf("pipelined STATUS reads %08h", pipe_rdata[7]));
    end
    wait_table_idle();

    // IDLE and BUSY transfers, and a transfer held off by HREADY
    fabric_step();
    ahb_transfer(1'b1, REG_MAP_INDEX, 32'h0000_0066, 3'b010, 2'b00, word, error, at);
    ahb_transfer(1'b1, REG_MAP_INDEX, 32'h0000_0077, 3'b010, 2'b01, word, error, at);
    ahb_idle_bus();
    fabric_step();
    hready_force = 1'b1;
    hready_value = 1'b0;
    HSEL = 1'b1;
    HADDR = REG_MAP_INDEX;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    HSIZE = 3'b010;
    fabric_step();
    ahb_idle_bus();
    HWDATA = 32'h0000_0088;
    fabric_step();
    hready_force = 1'b0;
    check_fabric_defaults_keep_index();
    x = bucket_of(a, 1, 1);
    read_map(x, word);

    // map and queue readback against the model, and every member's FIFO filled behind a held port
    for (int k = 0; k < 16; k++) begin
      int m;
      int n;
      int dequeued;
      logic [31:0] counts;
      m = (a + 4 * k + k / 4) % 16;
      x = bucket_of(m, k + 2, k);
      n = 9 + k % 4;
      set_ready(16'(1) << m, READY_NEVER);
      offer(x, n);
      offer_wait(500);
      core_cycles(100);
      reg_read(REG_COUNTS + 12'(4 * m), counts);
      dequeued = int'(counts[12:0]) - int'(model.dequeue_count(m));
      if (dequeued != 4)
        bench_error($sformatf("member %0d with its port held took %0d words of a bucket of %0d, its FIFO holds four", m, dequeued, n));
      reg_write(REG_MAP_INDEX, 32'(x));
      reg_read(REG_QUEUE_COUNT, word);
      if (word != 32'(n - dequeued)) bench_error($sformatf("QUEUE_COUNT of bucket %0d reads %08h, expected %0d", x, word, n - dequeued));
      reg_read(REG_QUEUE_PTR, word);
      if (dequeued >= 0 && dequeued < n) begin
        if (int'(word[10:0]) != model.waiting[x][dequeued].handle)
          bench_error($sformatf("QUEUE_PTR head of bucket %0d is %0d, expected %0d", x, word[10:0], model.waiting[x][dequeued].handle));
        if (int'(word[26:16]) != model.waiting[x][n - 1].handle)
          bench_error($sformatf("QUEUE_PTR tail of bucket %0d is %0d, expected %0d", x, word[26:16], model.waiting[x][n - 1].handle));
      end
      if (word[15:11] != 0 || word[31:27] != 0) bench_error($sformatf("QUEUE_PTR reserved bits set: %08h", word));
      read_map(x, word);
      ready_per_mille[m] = rng.range(150, 700);
      set_ready(16'(1) << m, READY_RANDOM);
      wait_served(x, n, 1000);
      set_ready(16'(1) << m, READY_ALWAYS);
      core_cycles(20);
      reg_read(REG_QUEUE_COUNT, word);
      if (word != 0) bench_error($sformatf("QUEUE_COUNT of drained bucket %0d reads %08h", x, word));
    end
    for (int k = 0; k < 48; k++) read_map(rng.below(BUCKETS), word);

    // a move of a ring's previous bucket while an enqueue inserts into that ring
    gen_buckets.delete();
    for (int k = 0; k < 3; k++) gen_buckets.push_back(bucket_of(a, 10 + k, k));
    gen_rate = 250;
    gen_on = 1'b1;
    core_cycles(200);
    for (int i = 0; i < 12; i++) begin
      int z;
      z = bucket_of(a, i % 10, (i + 1) % 4);
      if (model.waiting[z].size() != 0 || model.target[z] != a) continue;
      fork
        offer(z, 2);
        begin
          #(real'(rng.below(40)) * 0.37);
          move_bucket(gen_buckets[i % 3], (i % 2 == 0) ? b : a, 1'b0);
        end
      join
      core_cycles(rng.range(20, 80));
    end
    gen_on = 1'b0;
    drain(6000);

    // move commands back to back against the command queue
    for (int round = 0; round < 3; round++) begin
      int buckets [PIPE_MAX];
      int members [PIPE_MAX];
      pipe_count = PIPE_MAX;
      for (int i = 0; i < PIPE_MAX; i++) begin
        do buckets[i] = rng.below(BUCKETS);
        while (model.waiting[buckets[i]].size() != 0 || !model.settled(buckets[i]));
        for (int j = 0; j < i; j++) if (buckets[j] == buckets[i]) buckets[i] = (buckets[i] + 1) % BUCKETS;
        members[i] = (model.target[buckets[i]] + 1 + rng.below(15)) % 16;
        pipe_write[i] = 1'b1;
        pipe_addr[i] = REG_CMD;
        pipe_data[i] = {12'b0, 4'(members[i]), 6'b0, 10'(buckets[i])};
      end
      started = cycle;
      ahb_pipeline();
      for (int i = 0; i < PIPE_MAX; i++) begin
        if (pipe_error[i]) bench_error($sformatf("pipelined CMD write %0d got an ERROR response", i));
        else model.move(buckets[i], members[i], longint'(model.dequeue_count(model.target[buckets[i]])), 1'b1, started);
      end
      core_cycles(300);
      for (int i = 0; i < PIPE_MAX; i++) begin
        model.settle(buckets[i]);
        read_map(buckets[i], word);
      end
    end

    // the last of three table writes to one entry rules
    pipe_count = 3;
    for (int i = 0; i < 3; i++) begin
      pipe_write[i] = 1'b1;
      pipe_addr[i] = REG_FAILOVER + 12'(8 * b);
      for (int s = 0; s < 8; s++) pipe_data[i][4*s +: 4] = 4'((b + 1 + rng.below(15)) % 16);
    end
    ahb_pipeline();
    wait_table_idle();
    failover_probe(b);

    // core registers during core reset
    core_reset_assert();
    ahb_read(REG_COUNTS, word, error);
    if (!error) bench_error("COUNTS read during core reset answered OKAY");
    ahb_write(REG_CMD, {12'b0, 4'(b), 6'b0, 10'(bucket_of(a, 5, 1))}, error);
    if (!error) bench_error("CMD write during core reset answered OKAY");
    ahb_write(REG_MBIST_CTRL, 32'h1, error);
    if (!error) bench_error("MBIST_CTRL write during core reset answered OKAY");
    reg_write(REG_MAP_INDEX, 32'(bucket_of(a, 5, 1)));
    reg_read(REG_ID, word);
    #(64.0);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    wait_core_ready(4000);
    read_map(bucket_of(a, 5, 1), word);
    reg_read(REG_MBIST_STATUS, word);
    if (word != 0) bench_error($sformatf("MBIST_STATUS %08h after a start during core reset", word));
    for (int entry = 0; entry < 16; entry++) restore_table_entry(entry);
    wait_table_idle();
    sweep_map();
    check_counters();
    check_members();
  endtask

  task automatic check_fabric_defaults_keep_index();
    logic [31:0] word;
    reg_read(REG_MAP_INDEX, word);
    check_read_value(REG_MAP_INDEX, word);
    for (int entry = 0; entry < 16; entry++)
      for (int half = 0; half < 2; half++) begin
        reg_read(REG_FAILOVER + 12'(8 * entry + 4 * half), word);
        check_read_value(REG_FAILOVER + 12'(8 * entry + 4 * half), word);
      end
  endtask

  // Memory self-test
  task automatic test_mbist();
    logic [31:0] word;
    logic [31:0] status;
    bit error;
    longint at;
    longint started;
    int entry;
    longint seen;
    start_run(100.0, 1'b0);
    entry = rng.below(16);
    write_table_entry(entry, {8{4'((entry + 5) % 16)}}, {8{4'((entry + 6) % 16)}});
    wait_table_idle();

    gen_all_buckets();
    gen_rate = 400;
    set_ready('1, READY_RANDOM);
    gen_on = 1'b1;
    core_cycles(800);
    gen_on = 1'b0;
    set_ready('1, READY_NEVER);
    offer_wait(500);
    core_cycles(60);

    quiet_watch = 1'b1;
    quiet_from = 64'h7FFF_FFFF_FFFF;
    quiet_broken = -1;
    test_watch = 1'b1;
    test_low_from = -1;
    test_low_to = -1;
    reg_write(REG_MBIST_CTRL, 32'h1);
    started = cycle;
    model.core_reset();
    for (int m = 0; m < 16; m++) cpl_due[m].delete();
    rebuild_handles();
    quiet_watch = 1'b1;
    quiet_from = cycle + 30;
    quiet_broken = -1;
    core_cycles(100);
    set_ready('1, READY_ALWAYS);
    gen_on = 1'b1;
    ahb_write(REG_MBIST_CTRL, 32'h1, error);

    forever begin
      fabric_step();
      ahb_transfer(1'b0, REG_STATUS, '0, 3'b010, 2'b10, status, error, at);
      if (error) bench_error("STATUS read answered ERROR");
      if (status[0]) break;
      if (quiet_broken >= 0 && quiet_broken < at - 10)
        bench_error($sformatf("enq_ready or deq_valid high at cycle %0d during the self-test", quiet_broken));
      ahb_read(REG_MBIST_STATUS, word, error);
      if (!error && (word[0] || !word[1])) bench_error($sformatf("MBIST_STATUS %08h answered while CORE_READY was low", word));
      if (cycle - started > 150000) begin
        bench_error("self-test did not finish in 150000 cycles");
        break;
      end
    end
    quiet_watch = 1'b0;
    test_watch = 1'b0;
    $display("self-test took about %0d cycles, enq_ready low for %0d", cycle - started, test_low_to - test_low_from);
    // March C- makes ten accesses to every row, and a single-port macro of 256 rows takes one a cycle
    if (test_low_to - test_low_from < 2560)
      bench_error($sformatf("enq_ready low for %0d cycles over the self-test, but March C- needs 2,560 accesses to each 256-row macro",
                            test_low_to - test_low_from));
    gen_on = 1'b0;
    reg_read(REG_MBIST_STATUS, word);
    if (word != 32'h0000_0002) bench_error($sformatf("MBIST_STATUS %08h after the self-test, expected done and pass", word));
    check_fabric_defaults_keep_index();
    drain(4000);
    check_counters();
    for (int k = 0; k < 16; k++) read_map(rng.below(BUCKETS), word);
    sweep_map();
    failover_probe(entry);
    reg_read(REG_MBIST_STATUS, word);
    if (word != 32'h0000_0002) bench_error($sformatf("MBIST_STATUS %08h later, expected it kept", word));
    core_reset_pulse(64.0);
    wait_core_ready(4000);
    reg_read(REG_MBIST_STATUS, word);
    if (word != 0) bench_error($sformatf("MBIST_STATUS %08h after a core reset", word));
    restore_table_entry(entry);
    wait_table_idle();
  endtask

  // Single-flow burst, one-bank traffic
  task automatic test_flow();
    int a;
    int x;
    real single;
    real held;
    real one_bank_enqueue;
    real one_bank_dequeue;
    start_run(100.0, 1'b0);
    a = rng.below(16);
    x = bucket_of(a, 9, 1);

    // one flow, its member serving
    gen_buckets.delete();
    gen_buckets.push_back(x);
    gen_flow = 1'b1;
    gen_flow_hash = hash_for_bucket(x, 32'(rng.next()));
    gen_rate = 1000;
    accept_cycles.delete();
    measure_on = 1'b1;
    gen_on = 1'b1;
    wait_accepted(accepted_count + 300, 2000);
    gen_on = 1'b0;
    measure_on = 1'b0;
    single = interval(accept_cycles, 20);
    $display("FIGURE single_flow_enqueue_interval_cycles %0.3f", single);
    drain(4000);

    // one flow into a held port, enqueues only
    set_ready(16'(1) << a, READY_NEVER);
    accept_cycles.delete();
    measure_on = 1'b1;
    gen_on = 1'b1;
    wait_accepted(accepted_count + 200, 2000);
    gen_on = 1'b0;
    measure_on = 1'b0;
    held = interval(accept_cycles, 10);
    $display("FIGURE single_flow_held_enqueue_interval_cycles %0.3f", held);
    if (held > 2.01) bench_error($sformatf("one bucket takes a descriptor every %0.2f cycles, expected 2", held));
    gen_flow = 1'b0;
    drain(4000);

    // all traffic in bank 0
    gen_buckets.delete();
    for (int b = 0; b < BUCKETS; b += 4) gen_buckets.push_back(b);
    set_ready('1, READY_NEVER);
    gen_on = 1'b1;
    wait_accepted(accepted_count + 400, 4000);
    set_ready('1, READY_ALWAYS);
    core_cycles(200);
    accept_cycles.delete();
    deliver_cycles.delete();
    measure_on = 1'b1;
    core_cycles(1600);
    measure_on = 1'b0;
    gen_on = 1'b0;
    one_bank_enqueue = interval(accept_cycles, 0);
    one_bank_dequeue = interval(deliver_cycles, 0);
    $display("FIGURE one_bank_enqueue_interval_cycles %0.3f", one_bank_enqueue);
    $display("FIGURE one_bank_dequeue_interval_cycles %0.3f", one_bank_dequeue);
    // the window edges and the member FIFOs move the estimate by about 2%
    if (one_bank_enqueue > 4.1 || one_bank_dequeue > 4.1)
      bench_error($sformatf("one-bank rate %0.2f and %0.2f cycles, expected 4 at most", one_bank_enqueue, one_bank_dequeue));
    drain(8000);
    check_counters();

    // every bank in turn takes all traffic, with a walk and moves reading the same bank
    for (int bank = 0; bank < 4; bank++) begin
      int failing;
      longint seen;
      gen_buckets.delete();
      for (int b = bank; b < BUCKETS; b += 4) gen_buckets.push_back(b);
      set_ready('1, READY_NEVER);
      gen_on = 1'b1;
      wait_accepted(accepted_count + 300, 4000);
      set_ready('1, READY_ALWAYS);
      core_cycles(100);
      failing = rng.below(16);
      up_drive[failing] = 1'b0;
      wait_model_down(failing);
      core_cycles(20);
      up_drive[failing] = 1'b1;
      wait_in_service(failing, 20000, seen);
      for (int i = 0; i < 4; i++) move_bucket(gen_buckets[rng.below(gen_buckets.size())], rng.below(16), 1'b0);
      core_cycles(200);
      gen_on = 1'b0;
      drain(8000);
    end
    check_counters();

    // a full bank under every member's failover walk
    begin
      int first_bank;
      first_bank = rng.below(4);
      for (int m = 0; m < 16; m++) full_bank_fall(m, (first_bank + m) % 4);
    end
    check_counters();
    check_members();

    relink_offer_waits();
    check_members();
  endtask

  // All traffic goes to one bank at the offered rate of one descriptor every two cycles, so the
  // bank's map reads leave too few free cycles for its writes and ring edits wait for room in its
  // write buffer. The member then falls while serving, with buckets loaded in the other banks and
  // descriptors still streaming into its empty buckets of the full bank, so the walk's inserts meet
  // inserts that waited for room, some of them into the member's ring after the walk took it.
  // Only words at the port may be lost, and no bucket may be reordered.
  task automatic full_bank_fall(int member, int bank);
    int loaded;
    int own [$];
    longint seen;

    // the other members' buckets of the bank fill behind held ports
    set_ready('1, READY_NEVER);
    gen_buckets.delete();
    for (int b = bank; b < BUCKETS; b += 4)
      if (model.target[b] != member && model.in_service[model.target[b]]) gen_buckets.push_back(b);
    gen_rate = 1000;
    gen_length = 0;
    gen_on = 1'b1;
    wait_accepted(accepted_count + 64, 2000);
    gen_on = 1'b0;
    loaded = 0;
    for (int slot = 0; slot < 16 && loaded < 8; slot++) begin
      int x;
      x = bucket_of(member, slot, (bank + 1 + slot % 3) % 4);
      if (model.target[x] == member && model.settled(x) && model.waiting[x].size() == 0) begin
        offer(x, 2);
        loaded++;
      end
    end
    offer_wait(1000);

    // moves of loaded buckets, so each one's next dequeue is an unlink that takes slot A twice
    for (int i = 0; i < 12; i++) begin
      int x;
      int t;
      x = gen_buckets[rng.below(gen_buckets.size())];
      do t = rng.below(16);
      while (t == member || t == model.target[x]);
      if (model.waiting[x].size() > 0) move_bucket(x, t, 1'b0);
    end

    // the ports drain the bank while descriptors go into the member's empty buckets of it
    for (int slot = 0; slot < 16; slot++) begin
      int x;
      x = bucket_of(member, slot, bank);
      if (model.target[x] == member && model.settled(x) && model.waiting[x].size() == 0) own.push_back(x);
    end
    gen_buckets = own;
    set_ready('1, READY_ALWAYS);
    gen_on = own.size() > 0;
    core_cycles(16 + rng.below(24));
    up_drive[member] = 1'b0;
    wait_model_down(member);
    core_cycles(40);
    gen_on = 1'b0;
    drain(6000);

    up_drive[member] = 1'b1;
    set_ready(16'(1) << member, READY_ALWAYS);
    wait_in_service(member, 20000, seen);
    drain(4000);
  endtask

  // Fourteen members hold their ports with one word in each of their buckets, so four of each ring go to
  // its FIFO and its walk starts at slot 1. Offers are then made in every cycle to slot 2 of banks 1
  // and 2 of each member, which its walk hands out while every engine is busy, and twenty cycles later
  // the fourteen fall together, so their walks run one after another under the offers. An engine whose
  // edit is not granted keeps its bucket locked, and the offer for that bucket and every one behind it
  // wait. The run ends with a core reset, because two survivors would take thousands of cycles to
  // deliver the backlog.
  task automatic relink_offer_waits();
    bit [15:0] group;
    longint started;
    group = '0;
    while ($countones(group) < 14) group[rng.below(16)] = 1'b1;
    set_ready(group, READY_NEVER);
    gen_member_buckets(group);
    foreach (gen_buckets[i]) offer(gen_buckets[i], 1);
    offer_wait(4000);
    gen_buckets.delete();
    for (int m = 0; m < 16; m++)
      if (group[m]) for (int bank = 1; bank < 3; bank++) gen_buckets.push_back(bucket_of(m, 2, bank));
    gen_rate = 1000;
    gen_depth = 2;
    gen_length = 0;
    gen_on = 1'b1;
    core_cycles(20);
    worst_offer_wait = 0;
    offer_watch = 1'b1;
    up_drive = up_drive & ~group;
    started = cycle;
    while (cycle - started < 1600 && free_handles.size() > 8) core_cycles(10);
    offer_watch = 1'b0;
    gen_on = 1'b0;
    $display("FIGURE relink_offer_wait_cycles %0d", worst_offer_wait);
    if (worst_offer_wait > RELINK_OFFER_WAIT)
      bench_error($sformatf("an offer held high waited %0d cycles while the walks of members %04h ran, more than %0d",
                            worst_offer_wait, group, RELINK_OFFER_WAIT));
    offer_wait(200);
    up_drive = '1;
    set_ready(group, READY_ALWAYS);
    core_cycles(4);
    core_reset_pulse(64.0);
    wait_core_ready(4000);
    check_counters();
  endtask

  // Random mix of traffic, moves, failures, table rewrites and register reads
  task automatic test_random();
    logic [31:0] word;
    longint seen;
    start_run(100.0, 1'b0);
    gen_all_buckets();
    cpl_min = 2;
    cpl_max = 90;
    for (int round = 0; round < 4; round++) begin
      gen_rate = rng.range(150, 700);
      gen_length = round % 2 == 0 ? 0 : -1;
      for (int m = 0; m < 16; m++) begin
        ready_mode[m] = ready_t'(rng.chance(200) ? READY_RANDOM : rng.chance(500) ? READY_LINE : READY_ALWAYS);
        ready_per_mille[m] = rng.range(200, 900);
      end
      gen_on = 1'b1;
      for (int step = 0; step < 14; step++) begin
        int action;
        int m;
        action = rng.below(8);
        case (action)
          0: move_bucket(rng.below(BUCKETS), rng.below(16), 1'b0);
          1: begin
            int b;
            b = gen_buckets[rng.below(gen_buckets.size())];
            for (int i = 0; i < 3; i++) move_bucket(b, rng.below(16), 1'b0);
          end
          2: begin
            m = rng.below(16);
            up_drive[m] = 1'b0;
            wait_model_down(m);
            core_cycles(rng.range(0, 300));
            up_drive[m] = 1'b1;
            wait_in_service(m, 20000, seen);
          end
          7: begin
            int other;
            m = rng.below(16);
            other = (m + 1 + rng.below(15)) % 16;
            up_drive[m] = 1'b0;
            up_drive[other] = 1'b0;
            wait_model_down(m);
            core_cycles(rng.range(0, 200));
            up_drive[m] = 1'b1;
            wait_in_service(m, 20000, seen);
            up_drive[other] = 1'b1;
            wait_in_service(other, 20000, seen);
          end
          3: begin
            int entry;
            logic [31:0] halves [2];
            entry = rng.below(16);
            for (int half = 0; half < 2; half++)
              for (int s = 0; s < 8; s++) halves[half][4*s +: 4] = 4'((entry + 1 + rng.below(15)) % 16);
            write_table_entry(entry, halves[0], halves[1]);
            wait_table_idle();
          end
          4: begin
            if (cycle - last_member_event > 1500)
              for (int i = 0; i < 4; i++) read_map(rng.below(BUCKETS), word);
            reg_read(REG_COUNTS + 12'(4 * rng.below(16)), word);
          end
          5: begin
            m = rng.below(16);
            ready_mode[m] = READY_NEVER;
            core_cycles(rng.range(50, 400));
            ready_mode[m] = READY_ALWAYS;
          end
          default: begin
            set_cpl(16'(1) << rng.below(16), 1'b0);
            core_cycles(rng.range(50, 300));
            set_cpl('1, 1'b1);
          end
        endcase
        core_cycles(rng.range(50, 400));
      end
      drain(20000);
      check_counters();
      check_members();
      for (int i = 0; i < 24; i++) read_map(rng.below(BUCKETS), word);
    end
  endtask

  // One descriptor to each bucket in turn
  task automatic offer_round(int buckets [$], int count);
    for (int i = 0; i < count; i++) offer(buckets[i % buckets.size()], 1);
  endtask

  task automatic wait_completed(int member, longint count, int limit);
    longint start;
    start = cycle;
    while (model.completed[member] < count && cycle - start < limit) core_cycles(10);
    if (model.completed[member] < count)
      bench_error($sformatf("member %0d completed %0d of %0d words after %0d cycles", member, model.completed[member], count, limit));
  endtask

  // A moved bucket stays held for three sweep passes while its old member withholds completions,
  // and must lose its marker within a pass of the release. It then waits on a stalled port while
  // the old member's counts wrap past 8,192 into the range where a marker left in place would hold
  // it again.
  task automatic test_longstall();
    int a;
    int b;
    int x;
    int feed [$];
    int drain_count;
    logic [12:0] lead;
    longint moved_at;
    longint last_command;
    longint released_at;
    longint deadline;
    logic [31:0] word;
    start_run(100.0, 1'b0);
    a = rng.below(16);
    b = (a + 3) % 16;
    x = bucket_of(a, 4, 2);
    for (int k = 0; k < 16; k++) if (k != 4) feed.push_back(bucket_of(a, k, k));

    // A's count starts at 511, so the end at 8,320 completions both wraps the counts and lies in the
    // window of the marker
    offer_round(feed, 511);
    wait_completed(a, 511, 6000);

    // marker (A, 512) on an empty bucket, with one word of A outstanding
    set_cpl(16'(1) << a, 1'b0);
    offer(x, 1);
    wait_served(x, 1, 500);
    drain_count = int'(model.dequeue_count(a));
    move_bucket(x, b, 1'b1);
    moved_at = cycle;
    core_cycles(200);
    model.settle(x);
    read_map(x, word);
    set_ready(16'(1) << b, READY_NEVER);
    offer(bucket_of(b, 0, 0), 12);
    offer_wait(500);
    core_cycles(100);
    offer(x, 1);
    offer_wait(500);

    // Hold. A takes 2,047 more, which is the 2,048 outstanding that the interface allows, and every
    // other bucket takes a command to its own member, which changes nothing but must be carried out.
    // A move read restarts the sweep's clean count, and a sweep that took the held marker for a
    // clean word would stop 1,030 reads (16,480 cycles) after the last one, so the hold runs on
    // well past that.
    last_command = cycle;
    fork
      offer_round(feed, 2047);
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        int m;
        m = model.target[bucket];
        if (m != a && m != b && bucket != x && model.settled(bucket) && model.waiting[bucket].size() == 0) begin
          move_bucket(bucket, m, 1'b1);
          last_command = cycle;
        end
      end
    join
    while (cycle - moved_at < 50000 || cycle - last_command < 20000) core_cycles(100);
    if (model.delivered[a] - model.completed[a] != 2048)
      bench_error($sformatf("member %0d has %0d words outstanding before the release, expected 2048", a, model.delivered[a] - model.completed[a]));
    read_map(x, word);
    $display("longstall: bucket %0d held against member %0d for %0d cycles, last command %0d cycles before the release",
             x, a, cycle - moved_at, cycle - last_command);

    // A word of an empty bucket waits in a's FIFO behind the 2,048 outstanding when the bucket moves, so
    // its marker lies 2,049 ahead of a's completion count. It must hold the bucket until a has
    // delivered and completed that word.
    begin
      int y;
      int t;
      logic [31:0] counts;
      y = bucket_of(a, 5, 0);
      t = (a + 7) % 16;
      set_ready(16'(1) << a, READY_NEVER);
      offer(y, 1);
      offer_wait(200);
      core_cycles(60);
      reg_read(REG_COUNTS + 12'(4 * a), counts);
      if (counts[12:0] != 13'(model.dequeue_count(a) + 1))
        bench_error($sformatf("COUNTS[%0d] %08h with one word in the held FIFO, expected dequeue count %0d", a, counts, 13'(model.dequeue_count(a) + 1)));
      move_bucket(y, t, 1'b0);
      core_cycles(60);
      read_map(y, word);
      if (!word[14] || word[18:15] != 4'(a) || word[31:19] != counts[12:0])
        bench_error($sformatf("bucket %0d moved with a word in member %0d's FIFO: MAP_DATA %08h, expected the marker (%0d, %0d)",
                              y, a, word, a, counts[12:0]));
      offer(y, 1);
      offer_wait(200);
      core_cycles(300);
      if (model.served_total[y] != 0)
        bench_error($sformatf("bucket %0d served on member %0d while its earlier word waits in member %0d's FIFO, 2,049 ahead of the completions",
                              y, t, a));
    end

    // Release, then the sweep's bound. The core takes the word after a read's address phase, so a
    // read whose address phase comes after the deadline must find drain valid clear. The 64 cycles
    // cover the completion's way into the counts (two to three cycles) and the sweep's lock and write.
    set_cpl(16'(1) << a, 1'b1);
    cpl_min = 1;
    cpl_max = 3;
    released_at = cycle;
    deadline = released_at + 16384 + 64;
    fork
      begin
        core_cycles(8);
        set_ready(16'(1) << a, READY_ALWAYS);
        offer_round(feed, 8192 + 128 - int'(model.delivered[a]));
      end
      begin
        bit error;
        longint at;
        reg_write(REG_MAP_INDEX, 32'(x));
        forever begin
          ahb_call(1'b0, REG_MAP_DATA, '0, 3'b010, 2'b10, 1'b1, word, error, at);
          if (error) begin
            bench_error("MAP_DATA read got an ERROR response");
            break;
          end
          model.check_map_data(x, word);
          if (!word[14]) begin
            $display("longstall: marker of bucket %0d clear at the read %0d cycles after the release", x, at - released_at);
            model.marker_cleared(x);
            break;
          end
          if (at > deadline) begin
            bench_error($sformatf("bucket %0d keeps drain valid %0d cycles after its marker against member %0d was passed (MAP_DATA %08h)",
                                  x, at - released_at, a, word));
            break;
          end
          core_cycles(500);
        end
      end
    join
    offer_wait(40000);
    wait_completed(a, 8192 + 128, 16000);

    // a marker left in place would now hold the bucket again
    lead = 13'(drain_count) - 13'(model.completed[a]);
    if (lead < 1 || lead > 2048) bench_error($sformatf("member %0d stopped %0d ahead of the marker, outside the window", a, lead));
    core_cycles(300);
    if (model.served_total[x] != 1) bench_error("held bucket served while its port was stalled");
    set_ready(16'(1) << b, READY_ALWAYS);
    wait_served(x, 2, 3000);
    drain(4000);
    check_counters();
  endtask

  `include "tb/pq_measure.svh"

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run did not finish in %0.1f us", limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Main
  initial begin
    errors = 0;
    cycle = 0;
    fabric_cycle = 0;
    core_judge = 1'b0;
    fabric_judge = 1'b0;
    release_cycle = 0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hready_force = 1'b0;
    hready_value = 1'b1;
    bus_quiet = 1'b0;
    enq_valid = 1'b0;
    enq_desc = '0;
    deq_ready = '0;
    cpl_valid = '0;
    mbr_up = '0;
    HWDATA = '0;
    data_phase = 1'b0;
    data_write = 1'b0;
    data_addr = '0;
    data_size = '0;
    data_waits = 0;
    data_error_first = 1'b0;
    data_early = 1'b0;
    edges_after_reset = 3;
    ahb_errors_seen = 0;
    map_index_shadow = 0;
    prev_valid = '0;
    prev_ready = '0;
    prev_up = '0;
    prev_accept = 1'b0;
    last_accept_cycle = 0;
    offer_seen = 1'b0;
    offer_since = 0;
    last_offer_wait = 0;
    offer_watch = 1'b0;
    worst_offer_wait = 0;
    accepted_count = 0;
    last_delivery_cycle = 0;
    last_member_event = 0;
    delivered_count = 0;
    measure_on = 1'b0;
    trace_member = -1;
    watch_on = 1'b0;
    quiet_watch = 1'b0;
    quiet_from = 0;
    quiet_broken = -1;
    test_watch = 1'b0;
    test_low_from = -1;
    test_low_to = -1;
    fall_armed = 1'b0;
    fall_member = 0;
    fall_handle = -1;
    fall_lead = 0;
    fall_length = 0;
    fall_countdown = -1;
    rise_countdown = 0;
    gen_on = 1'b0;
    gen_rate = 1000;
    gen_depth = 2;
    gen_rotate_banks = 1'b0;
    gen_next_bank = 0;
    gen_flow = 1'b0;
    gen_flow_hash = '0;
    gen_length = 0;
    enq_offer = 1'b1;
    cpl_min = 4;
    cpl_max = 40;
    up_drive = '1;

    $timeformat(-9, 3, " ns", 12);
    test_name = "workload";
    seed = 1;
    trace_on = $test$plusargs("trace");
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(seed);
    model = new();
    model.trace = trace_on;
    rebuild_handles();
    for (int m = 0; m < 16; m++) begin
      ready_mode[m] = READY_ALWAYS;
      cpl_enable[m] = 1'b1;
      cpl_spurious[m] = 1'b0;
      cpl_late[m] = 0;
      cpl_unseen[m] = 1'b0;
      line_gap[m] = 0;
    end
    core_half = period_ns / 2.0;
    core_phase = 0.1 + 0.7071 * real'(rng.below(1000)) / 1000.0;
    fabric_phase = 0.3 + 0.3183 * real'(rng.below(1000)) / 1000.0;
    $display("pondweed_qm_tb test %s seed %0d core period %0.3f ns phase %0.3f/%0.3f ns", test_name, seed, period_ns,
             core_phase, fabric_phase);
    clock_token = START_TOKEN;

    case (test_name)
      "workload",
      "partial",
      "idle",
      "latency",
      "moves",
      "failover",
      "resets",
      "regs",
      "mbist",
      "flow",
      "longstall",
      "random",
      "grants",
      "measure_offer",
      "measure_read",
      "measure_failover": test_token = START_TOKEN;
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each test runs in its own process, which keeps the generated code of each one small
  // Tokens rather than flags, because a gate-level run fills bench variables at random
  localparam int START_TOKEN = 32'h5EED_0A11;
  int test_token;

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "partial") begin
      test_partial();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "moves") begin
      test_moves();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "failover") begin
      test_failover();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "flow") begin
      test_flow();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  // the grant scenario alone, for builds with another engine count
  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "grants") begin
      start_run(100.0, 1'b0);
      relink_offer_waits();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "longstall") begin
      test_longstall();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "measure_offer") begin
      test_measure_offer();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "measure_read") begin
      test_measure_read();
      finish_run();
    end
  end

  initial begin
    wait (test_token == START_TOKEN);
    if (test_name == "measure_failover") begin
      test_measure_failover();
      finish_run();
    end
  end

endmodule
