// Transaction-level reference model of pondweed_qm
`ifndef PQ_REF_MODEL_SV
`define PQ_REF_MODEL_SV

package pq_ref_model_pkg;

  localparam int MEMBERS = 16;
  localparam int BUCKETS = 1024;
  localparam int HANDLES = 2048;
  localparam int COUNT_MODULUS = 8192;
  localparam int DRAIN_WINDOW = 2048;

  // Cycles within which a redirect at enqueue can see a member change that came after acceptance
  localparam int RACE_CYCLES = 16;

  // A failed member can take the words of its FIFO and pipeline with it. We let
  // the first LOSS_WINDOW waiting descriptors of each of its buckets be lost and
  // check the exact number later through the sequence numbers and COUNTS.
  localparam int LOSS_WINDOW = 8;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MEMBERS = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_MAP_INDEX = 12'h010;
  localparam logic [11:0] REG_MAP_DATA = 12'h014;
  localparam logic [11:0] REG_QUEUE_PTR = 12'h018;
  localparam logic [11:0] REG_QUEUE_COUNT = 12'h01C;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h020;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h024;
  localparam logic [11:0] REG_FAILOVER = 12'h100;
  localparam logic [11:0] REG_BYTES = 12'h200;
  localparam logic [11:0] REG_COUNTS = 12'h240;
  localparam logic [31:0] ID_VALUE = 32'h5051_4D01;

  typedef enum int {ACCESS_NONE, ACCESS_RO, ACCESS_WO, ACCESS_RW} access_t;

  typedef struct {
    access_t access;
    bit core;
  } register_t;

  function automatic register_t register_at(logic [11:0] offset);
    register_t r;
    r.access = ACCESS_NONE;
    r.core = 1'b0;
    if (offset[1:0] != 2'b00) return r;
    case (offset)
      REG_ID, REG_STATUS: r.access = ACCESS_RO;
      REG_MEMBERS, REG_MAP_DATA, REG_QUEUE_PTR, REG_QUEUE_COUNT, REG_MBIST_STATUS: begin
        r.access = ACCESS_RO;
        r.core = 1'b1;
      end
      REG_CMD, REG_MBIST_CTRL: begin
        r.access = ACCESS_WO;
        r.core = 1'b1;
      end
      REG_MAP_INDEX: r.access = ACCESS_RW;
      default: begin
        if (offset >= 12'h100 && offset < 12'h180) r.access = ACCESS_RW;
        if (offset >= 12'h200 && offset < 12'h280) begin
          r.access = ACCESS_RO;
          r.core = 1'b1;
        end
      end
    endcase
    return r;
  endfunction

  // Hash fold and bucket layout
  function automatic int fold_hash(logic [31:0] hash);
    logic [9:0] bucket;
    bucket = hash[9:0] ^ hash[19:10] ^ hash[29:20] ^ {8'b0, hash[31:30]};
    return int'(bucket);
  endfunction

  function automatic logic [31:0] hash_for_bucket(int bucket, logic [31:0] noise);
    logic [31:0] hash;
    hash = noise;
    hash[9:0] = 10'(bucket) ^ hash[19:10] ^ hash[29:20] ^ {8'b0, hash[31:30]};
    return hash;
  endfunction

  function automatic int default_member(int bucket);
    return (bucket >> 2) & 15;
  endfunction

  function automatic int failover_slot(int bucket);
    return (bucket >> 6) & 15;
  endfunction

  function automatic int default_failover(int entry, int slot);
    return (entry + 1 + slot % 15) % 16;
  endfunction

  function automatic logic [63:0] make_descriptor(int handle, int cls, int length, logic [31:0] hash);
    logic [63:0] d;
    d = '0;
    d[10:0] = 11'(handle);
    d[13:11] = 3'(cls);
    d[31:16] = 16'(length);
    d[63:32] = hash;
    return d;
  endfunction

  // Random numbers of our own, so a run does not depend on the simulator's seeding
  class pq_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int length;
    bit [15:0] owners;
  } counted_t;

  typedef struct {
    int handle;
    int cls;
    int bucket;
    int length;
    longint accepted;
    int risk;
  } entry_t;

  class pq_ref_model;
    int errors;
    bit trace;
    longint now;

    // failover table, fabric copy
    int table_member [MEMBERS][MEMBERS];

    // buckets
    entry_t waiting [BUCKETS][$];
    int target [BUCKETS];
    bit [15:0] allowed [BUCKETS];
    bit move_pending [BUCKETS];
    bit [15:0] move_members [BUCKETS];
    int chain [BUCKETS][$];
    int last_member [BUCKETS];
    longint last_index [BUCKETS];
    int last_epoch [BUCKETS];
    int served_total [BUCKETS];
    counted_t counted [BUCKETS][$];
    int redirect_from [BUCKETS];
    longint redirect_cycle [BUCKETS];
    int redirect_length [BUCKETS];
    bit [15:0] walk_members [BUCKETS];
    longint walk_until [BUCKETS];

    // drain marker as far as the model can know it
    bit marker_set [BUCKETS];
    int marker_member [BUCKETS];
    longint marker_count [BUCKETS];
    bit marker_exact [BUCKETS];
    int marker_epoch [BUCKETS];
    // set by a move of a non-empty bucket, which leaves only when its old member next serves it
    bit marker_deferred [BUCKETS];
    // a marker against the member that kept the bucket, which the block may keep or drop
    bit marker_optional [BUCKETS];

    // members
    bit up [MEMBERS];
    bit in_service [MEMBERS];
    bit returning [MEMBERS];
    int epoch [MEMBERS];
    longint delivered [MEMBERS];
    longint completed [MEMBERS];
    longint lost [MEMBERS];
    longint seq_jump [MEMBERS];
    int seq_next [MEMBERS];
    int seq_slack [MEMBERS];
    longint realign_delivered [MEMBERS];
    bit realigned [MEMBERS];
    bit realign_known [MEMBERS];
    longint realign_lost [MEMBERS];
    bit loss_ambiguous [MEMBERS];
    longint completed_since_realign [MEMBERS];
    longint bytes_low [MEMBERS];
    longint bytes_high [MEMBERS];
    longint bytes_total;

    // failure events, for loss accounting
    int event_member [$];
    int event_lost [$];

    // handles
    bit handle_live [HANDLES];
    bit handle_dead [HANDLES];
    int handle_bucket [HANDLES];
    longint accepted_total;
    longint delivered_total;
    longint lost_total;

    function new();
      errors = 0;
      now = 0;
      for (int a = 0; a < MEMBERS; a++)
        for (int s = 0; s < MEMBERS; s++)
          table_member[a][s] = default_failover(a, s);
      for (int m = 0; m < MEMBERS; m++) begin
        up[m] = 1'b0;
        epoch[m] = 0;
        lost[m] = 0;
      end
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0t cycle %0d model: %s", $realtime, now, text);
    endfunction

    // Failover table
    function void table_reset();
      for (int a = 0; a < MEMBERS; a++)
        for (int s = 0; s < MEMBERS; s++)
          table_member[a][s] = default_failover(a, s);
    endfunction

    function logic [31:0] table_word(int entry, int half);
      logic [31:0] w;
      w = '0;
      for (int s = 0; s < 8; s++) w[4*s +: 4] = 4'(table_member[entry][8*half + s]);
      return w;
    endfunction

    function void table_write(int entry, int half, logic [31:0] w);
      for (int s = 0; s < 8; s++) table_member[entry][8*half + s] = int'(w[4*s +: 4]);
    endfunction

    function int choose(int entry, int slot, bit [15:0] candidates);
      for (int i = 0; i < MEMBERS; i++) begin
        int m;
        m = table_member[entry][(slot + i) % MEMBERS];
        if (candidates[m]) return m;
      end
      return -1;
    endfunction

    function bit [15:0] service_mask();
      bit [15:0] mask;
      for (int m = 0; m < MEMBERS; m++) mask[m] = in_service[m];
      return mask;
    endfunction

    function bit [15:0] hopeful_mask();
      bit [15:0] mask;
      for (int m = 0; m < MEMBERS; m++) mask[m] = in_service[m] | returning[m];
      return mask;
    endfunction

    // Survivors for a bucket leaving entry's member. Returns 0 when none is up.
    function bit [15:0] survivors(int entry, int bucket, output int first);
      int sure;
      int maybe;
      bit [15:0] mask;
      mask = '0;
      sure = choose(entry, failover_slot(bucket), service_mask());
      maybe = choose(entry, failover_slot(bucket), hopeful_mask());
      first = sure >= 0 ? sure : maybe;
      if (sure >= 0) mask[sure] = 1'b1;
      if (maybe >= 0) mask[maybe] = 1'b1;
      return mask;
    endfunction

    function int certain_count(int bucket);
      int n;
      n = 0;
      foreach (waiting[bucket][i]) if (waiting[bucket][i].risk < 0) n++;
      return n;
    endfunction

    // Core reset, also the end of a self-test
    function void core_reset();
      for (int b = 0; b < BUCKETS; b++) begin
        waiting[b].delete();
        target[b] = default_member(b);
        allowed[b] = 16'(1) << target[b];
        move_pending[b] = 1'b0;
        move_members[b] = '0;
        chain[b].delete();
        last_member[b] = -1;
        last_index[b] = 0;
        last_epoch[b] = 0;
        served_total[b] = 0;
        walk_members[b] = '0;
        walk_until[b] = 0;
        counted[b].delete();
        redirect_from[b] = -1;
        redirect_cycle[b] = 0;
        redirect_length[b] = 0;
        marker_set[b] = 1'b0;
        marker_member[b] = 0;
        marker_count[b] = 0;
        marker_exact[b] = 1'b0;
        marker_epoch[b] = 0;
        marker_deferred[b] = 1'b0;
        marker_optional[b] = 1'b0;
      end
      for (int m = 0; m < MEMBERS; m++) begin
        in_service[m] = up[m];
        returning[m] = 1'b0;
        delivered[m] = 0;
        completed[m] = 0;
        lost[m] = 0;
        seq_jump[m] = 0;
        seq_next[m] = 0;
        seq_slack[m] = 0;
        realign_delivered[m] = 0;
        realigned[m] = 1'b0;
        realign_known[m] = 1'b0;
        realign_lost[m] = 0;
        loss_ambiguous[m] = 1'b0;
        completed_since_realign[m] = 0;
        bytes_low[m] = 0;
        bytes_high[m] = 0;
      end
      bytes_total = 0;
      event_member.delete();
      event_lost.delete();
      for (int h = 0; h < HANDLES; h++) begin
        handle_live[h] = 1'b0;
        handle_dead[h] = 1'b0;
        handle_bucket[h] = 0;
      end
      accepted_total = 0;
      delivered_total = 0;
      lost_total = 0;
    endfunction

    // Enqueue
    function void accept(logic [63:0] desc, longint cycle);
      entry_t e;
      int b;
      int h;
      bit [15:0] owners;
      h = int'(desc[10:0]);
      b = fold_hash(desc[63:32]);
      if (handle_live[h] || handle_dead[h]) begin
        fail($sformatf("bench offered handle %0d again before it was free", h));
        return;
      end
      e.handle = h;
      e.cls = int'(desc[13:11]);
      e.bucket = b;
      e.length = int'(desc[31:16]);
      e.accepted = cycle;
      e.risk = -1;

      // an empty bucket of a member out of service is redirected
      if (certain_count(b) == 0 && !in_service[target[b]]) begin
        int first;
        bit [15:0] mask;
        mask = survivors(target[b], b, first);
        if (mask != 0 && returning[target[b]]) begin
          allowed[b] = allowed[b] | mask;
        end else if (mask != 0) begin
          redirect_from[b] = target[b];
          redirect_cycle[b] = cycle;
          redirect_length[b] = e.length;
          allowed[b] = (allowed[b] & ~(16'(1) << target[b])) | mask;
          target[b] = first;
        end
      end

      // the map names a failed member until the walk reaches the bucket
      owners = allowed[b];
      if (now < walk_until[b]) owners = owners | walk_members[b];
      if ($countones(owners) == 1) bytes_low[target[b]] += e.length;
      for (int m = 0; m < MEMBERS; m++) if (owners[m]) bytes_high[m] += e.length;
      begin
        counted_t c;
        c.cycle = cycle;
        c.length = e.length;
        c.owners = owners;
        while (counted[b].size() > 0 && counted[b][0].cycle + 2000 < cycle) void'(counted[b].pop_front());
        counted[b].push_back(c);
      end
      bytes_total += e.length;
      if (trace) $display("trace %0d bucket %0d length %0d counted for members %04h", now, b, e.length, owners);
      waiting[b].push_back(e);
      handle_live[h] = 1'b1;
      handle_bucket[h] = b;
      accepted_total++;
    endfunction

    // Dequeue word on member port m; returns the handle freed, or -1
    function int deliver(int m, logic [31:0] word, longint cycle);
      int h;
      int b;
      int cls;
      int seq;
      int position;
      h = int'(word[10:0]);
      cls = int'(word[13:11]);
      b = int'(word[23:14]);
      seq = int'(word[31:24]);
      now = cycle;

      if (!handle_live[h]) begin
        fail($sformatf("member %0d delivered handle %0d (bucket %0d) that is not held", m, h, b));
        return -1;
      end
      if (handle_bucket[h] != b) begin
        fail($sformatf("member %0d delivered handle %0d with bucket %0d, accepted in bucket %0d", m, h, b, handle_bucket[h]));
        b = handle_bucket[h];
      end

      position = -1;
      foreach (waiting[b][i]) if (position < 0 && waiting[b][i].handle == h) position = i;
      if (position < 0) begin
        fail($sformatf("handle %0d missing from bucket %0d", h, b));
        return -1;
      end

      // earlier descriptors of the bucket may only have been lost with a member
      for (int i = 0; i < position; i++) begin
        if (waiting[b][0].risk < 0) begin
          fail($sformatf("bucket %0d reordered: member %0d delivered handle %0d before handle %0d accepted at cycle %0d",
                         b, m, h, waiting[b][0].handle, waiting[b][0].accepted));
        end else begin
          lose(waiting[b][0]);
        end
        void'(waiting[b].pop_front());
      end

      if (waiting[b][0].cls != cls)
        fail($sformatf("handle %0d class %0d delivered as %0d", h, waiting[b][0].cls, cls));

      // member of the bucket
      if (!allowed[b][m])
        fail($sformatf("bucket %0d delivered on member %0d, expected member mask %04h", b, m, allowed[b]));
      if (!in_service[m] && !returning[m])
        fail($sformatf("member %0d delivered while out of service", m));

      // ordering rule across a move
      if (last_member[b] >= 0 && last_member[b] != m) begin
        int previous;
        previous = last_member[b];
        if (epoch[previous] == last_epoch[b] && completed[previous] < last_index[b])
          fail($sformatf("bucket %0d delivered on member %0d while member %0d had completed %0d of the %0d words up to its last word of the bucket",
                         b, m, previous, completed[previous], last_index[b]));
      end

      // sequence number
      if (seq_slack[m] > 0) begin
        int jump;
        jump = (seq - seq_next[m] + 256) % 256;
        if (jump > seq_slack[m])
          fail($sformatf("member %0d sequence %0d, expected %0d to %0d after a failure", m, seq, seq_next[m],
                         (seq_next[m] + seq_slack[m]) % 256));
        else
          seq_jump[m] += jump;
        seq_slack[m] = 0;
        if (realigned[m] && !realign_known[m]) begin
          realign_lost[m] = seq_jump[m];
          realign_known[m] = 1'b1;
        end
      end else if (seq != seq_next[m]) begin
        fail($sformatf("member %0d sequence %0d, expected %0d", m, seq, seq_next[m]));
      end
      seq_next[m] = (seq + 1) % 256;

      if (returning[m]) begin
        returning[m] = 1'b0;
        in_service[m] = 1'b1;
      end

      // bookkeeping
      void'(waiting[b].pop_front());
      delivered[m]++;
      delivered_total++;
      served_total[b]++;
      last_member[b] = m;
      last_index[b] = delivered[m];
      last_epoch[b] = epoch[m];
      handle_live[h] = 1'b0;
      // planned destinations still ahead of this member stay allowed
      if (move_pending[b]) begin
        int position;
        position = -1;
        foreach (chain[b][i]) if (chain[b][i] == m) position = i;
        for (int i = 0; i <= position; i++) void'(chain[b].pop_front());
        if (chain[b].size() == 0) move_pending[b] = 1'b0;
      end
      allowed[b] = 16'(1) << m;
      if (move_pending[b]) begin
        foreach (chain[b][i]) allowed[b][chain[b][i]] = 1'b1;
        allowed[b] = allowed[b] | move_members[b];
      end else begin
        move_members[b] = '0;
        target[b] = m;
      end
      return h;
    endfunction

    function void lose(entry_t e);
      int ev;
      ev = e.risk;
      handle_live[e.handle] = 1'b0;
      handle_dead[e.handle] = 1'b1;
      lost_total++;
      if (ev >= 0 && ev < event_member.size()) begin
        event_lost[ev]++;
        lost[event_member[ev]]++;
      end
    endfunction

    function void complete(int m);
      completed[m]++;
      completed_since_realign[m]++;
      if (completed[m] > delivered[m]) fail($sformatf("bench completed more words than member %0d took", m));
    endfunction

    // Member status, applied at the first edge that sees the new level
    // A descriptor's bytes may also have gone to another member
    function void widen_bytes(int b, int i, int member);
      if (counted[b][i].owners[member]) return;
      if ($countones(counted[b][i].owners) == 1)
        for (int m = 0; m < MEMBERS; m++) if (counted[b][i].owners[m]) bytes_low[m] -= counted[b][i].length;
      bytes_high[member] += counted[b][i].length;
      counted[b][i].owners[member] = 1'b1;
    endfunction

    // Returns the number of non-empty buckets that leave the member
    function int member_down(int m);
      int ev;
      int moved;
      moved = 0;
      up[m] = 1'b0;
      in_service[m] = 1'b0;
      returning[m] = 1'b0;
      epoch[m]++;
      seq_slack[m] += LOSS_WINDOW;
      ev = event_member.size();
      event_member.push_back(m);
      event_lost.push_back(0);
      for (int b = 0; b < BUCKETS; b++) begin
        if (!allowed[b][m] && target[b] != m) continue;
        begin
          int marked;
          marked = 0;
          foreach (waiting[b][i]) begin
            if (marked < LOSS_WINDOW && waiting[b][i].risk < 0) begin
              waiting[b][i].risk = ev;
              marked++;
            end else if (waiting[b][i].risk >= 0 && event_member[waiting[b][i].risk] != m) begin
              // a word at risk with two members is charged to one of them, so per-member counts are not known
              loss_ambiguous[m] = 1'b1;
              loss_ambiguous[event_member[waiting[b][i].risk]] = 1'b1;
            end
          end
        end
        if (waiting[b].size() > 0) begin
          int first;
          bit [15:0] mask;
          mask = survivors(m, b, first);
          if (target[b] == m) moved++;
          walk_members[b] = walk_members[b] | (16'(1) << m);
          walk_until[b] = now + 4000;
          // the enqueue pipeline decides a redirect a few cycles after acceptance
          if (first >= 0)
            foreach (counted[b][i])
              if (counted[b][i].owners[m] && counted[b][i].cycle + RACE_CYCLES >= now) widen_bytes(b, i, first);
          if (mask != 0) begin
            if (target[b] == m) target[b] = first;
            // with every waiting word possibly in the lost FIFO, the bucket may be empty and stay behind
            if (certain_count(b) == 0) allowed[b] = allowed[b] | mask;
            else allowed[b] = (allowed[b] & ~(16'(1) << m)) | mask;
            foreach (chain[b][i]) if (chain[b][i] == m) chain[b][i] = first;
            // a deferred move whose target fell before the bucket left, with the table naming the old member
            if (marker_set[b] && marker_deferred[b] && marker_member[b] == first && chain[b].size() > 0) begin
              bit home;
              home = 1'b1;
              foreach (chain[b][i]) if (chain[b][i] != first) home = 1'b0;
              if (home) marker_optional[b] = 1'b1;
            end
            if (move_pending[b]) move_members[b] = move_members[b] | mask;
          end
        end
      end
      return moved;
    endfunction

    function void member_up(int m);
      up[m] = 1'b1;
      if (in_service[m]) return;
      returning[m] = 1'b1;
      completed[m] = delivered[m];
      realign_delivered[m] = delivered[m];
      realigned[m] = 1'b1;
      realign_known[m] = seq_slack[m] == 0;
      realign_lost[m] = seq_jump[m];
      completed_since_realign[m] = 0;

      // a redirect decided just before the return may not have happened
      for (int b = 0; b < BUCKETS; b++) begin
        if (redirect_from[b] >= 0 && redirect_cycle[b] + RACE_CYCLES >= now) begin
          int first;
          bit [15:0] mask;
          mask = survivors(redirect_from[b], b, first);
          if (redirect_from[b] == m) mask[m] = 1'b1;
          allowed[b] = allowed[b] | mask;
          for (int k = 0; k < MEMBERS; k++)
            if (mask[k]) foreach (counted[b][i]) if (counted[b][i].cycle >= redirect_cycle[b]) widen_bytes(b, i, k);
        end
      end

      // a walk still running may pick this member for the buckets it has not reached
      for (int b = 0; b < BUCKETS; b++) begin
        if (waiting[b].size() == 0 || now >= walk_until[b]) continue;
        for (int f = 0; f < MEMBERS; f++) begin
          if (walk_members[b][f] && !in_service[f] && f != m) begin
            int first;
            allowed[b] = allowed[b] | survivors(f, b, first);
          end
        end
      end

      // stranded buckets move once a member is up again
      for (int b = 0; b < BUCKETS; b++) begin
        if (waiting[b].size() == 0) continue;
        if (in_service[target[b]]) continue;
        begin
          int first;
          bit [15:0] mask;
          mask = survivors(target[b], b, first);
          allowed[b] = allowed[b] | mask;
          if (move_pending[b]) move_members[b] = move_members[b] | mask;
        end
      end
    endfunction

    // MEMBERS shows the member back in service
    function void member_in_service(int m);
      if (!up[m]) return;
      returning[m] = 1'b0;
      in_service[m] = 1'b1;
    endfunction

    // Planned move, once the CMD write has been answered
    // A command can take effect in the core before its write is answered, so
    // bytes of the bucket accepted since the address phase may count for the new member.
    function void move(int b, int member, longint dequeue_count_of_old, bit count_exact, longint since = 0);
      int destination;
      int old;
      old = target[b];
      destination = member;
      if (!in_service[member]) begin
        int first;
        bit [15:0] mask;
        mask = survivors(member, b, first);
        if (mask == 0) return;
        destination = first;
      end
      if (destination == old && !move_pending[b]) return;

      // marker: a live one is kept, a passed one is replaced
      if (!marker_live(b) && old != destination) begin
        marker_set[b] = 1'b1;
        marker_member[b] = old;
        marker_count[b] = dequeue_count_of_old;
        marker_exact[b] = count_exact && waiting[b].size() == 0;
        marker_epoch[b] = epoch[old];
        marker_deferred[b] = waiting[b].size() > 0;
        marker_optional[b] = 1'b0;
      end

      foreach (counted[b][i]) if (counted[b][i].cycle >= since) widen_bytes(b, i, destination);
      target[b] = destination;
      move_pending[b] = 1'b1;
      chain[b].push_back(destination);
      allowed[b] = allowed[b] | (16'(1) << destination);
    endfunction

    // A marker counts as live while its drain member can still complete words
    function bit marker_live(int b);
      int d;
      if (!marker_set[b] || marker_optional[b]) return 1'b0;
      d = marker_member[b];
      if (epoch[d] != marker_epoch[b]) return 1'b0;
      if (!marker_exact[b] || !completion_known(d)) return last_member[b] == d && completed[d] < last_index[b];
      // the drain count is a dequeue count, which also counts words lost at a failure, so it is
      // compared with the completion count as the block keeps it
      begin
        int ahead;
        ahead = int'(13'(marker_count[b]) - completion_count(d));
        return ahead >= 1 && ahead <= DRAIN_WINDOW;
      end
    endfunction

    // MAP_DATA showed a passed marker cleared by the sweep
    function void marker_cleared(int b);
      if (marker_live(b)) fail($sformatf("bucket %0d lost a live marker", b));
      marker_set[b] = 1'b0;
    endfunction

    // An empty bucket's move has certainly been applied
    function void settle(int b);
      if (waiting[b].size() != 0) return;
      move_pending[b] = 1'b0;
      move_members[b] = '0;
      chain[b].delete();
      allowed[b] = 16'(1) << target[b];
    endfunction

    function bit settled(int b);
      return !move_pending[b] && $countones(allowed[b]) == 1;
    endfunction

    // Readback checks
    function void check_map_data(int b, logic [31:0] word);
      string raw;
      raw = $sformatf(" (MAP_DATA %08h)", word);
      if (settled(b) && int'(word[3:0]) != target[b])
        fail({$sformatf("MAP_DATA of bucket %0d member %0d, expected %0d", b, word[3:0], target[b]), raw});
      if (!settled(b) && !allowed[b][word[3:0]])
        fail({$sformatf("MAP_DATA of bucket %0d member %0d, expected one of mask %04h", b, word[3:0], allowed[b]), raw});
      if (!marker_set[b] && word[14])
        fail({$sformatf("MAP_DATA of bucket %0d has a drain marker where no move set one", b), raw});
      if (marker_live(b)) begin
        if (!word[14])
          fail({$sformatf("MAP_DATA of bucket %0d lost its live drain marker against member %0d", b, marker_member[b]), raw});
        else if (int'(word[18:15]) != marker_member[b])
          fail({$sformatf("MAP_DATA of bucket %0d drain member %0d, expected %0d", b, word[18:15], marker_member[b]), raw});
        else if (marker_exact[b] && word[31:19] != 13'(marker_count[b]))
          fail({$sformatf("MAP_DATA of bucket %0d drain count %0d, expected %0d", b, word[31:19], 13'(marker_count[b])), raw});
      end
    endfunction

    // Losses are seen exactly in the sequence numbers once the member has delivered again
    function bit dequeue_known(int m);
      return seq_slack[m] == 0 || !loss_ambiguous[m];
    endfunction

    function logic [12:0] dequeue_count(int m);
      if (seq_slack[m] == 0) return 13'(delivered[m] + seq_jump[m]);
      return 13'(delivered[m] + lost[m]);
    endfunction

    function bit completion_known(int m);
      return !realigned[m] || realign_known[m];
    endfunction

    function logic [12:0] completion_count(int m);
      if (realigned[m]) return 13'(realign_delivered[m] + realign_lost[m] + completed_since_realign[m]);
      return 13'(completed[m]);
    endfunction

    function void check_counts(int m, logic [31:0] word, bit settled_member);
      if (!settled_member) return;
      if (dequeue_known(m) && word[12:0] != dequeue_count(m))
        fail($sformatf("COUNTS[%0d] dequeue count %0d, expected %0d (%0d delivered, %0d lost)", m, word[12:0],
                       dequeue_count(m), delivered[m], seq_slack[m] == 0 ? seq_jump[m] : lost[m]));
      if (completion_known(m) && word[28:16] != completion_count(m))
        fail($sformatf("COUNTS[%0d] completion count %0d, expected %0d", m, word[28:16], completion_count(m)));
      if (word[15:13] != 0 || word[31:29] != 0)
        fail($sformatf("COUNTS[%0d] reserved bits set: %08h", m, word));
    endfunction

    function void check_bytes(int m, logic [31:0] word);
      if (longint'(word) < bytes_low[m] || longint'(word) > bytes_high[m])
        fail($sformatf("BYTES[%0d] %0d, expected %0d to %0d", m, word, bytes_low[m], bytes_high[m]));
    endfunction

    // Everything certain has been delivered; whatever waits is lost
    function void close_losses();
      for (int b = 0; b < BUCKETS; b++) begin
        while (waiting[b].size() > 0 && waiting[b][0].risk >= 0) begin
          lose(waiting[b][0]);
          void'(waiting[b].pop_front());
        end
      end
    endfunction

    function int held_count();
      int n;
      n = 0;
      for (int b = 0; b < BUCKETS; b++) n += waiting[b].size();
      return n;
    endfunction

    function int certain_total();
      int n;
      n = 0;
      for (int b = 0; b < BUCKETS; b++) n += certain_count(b);
      return n;
    endfunction

    function void report_stuck(int limit);
      int shown;
      shown = 0;
      for (int b = 0; b < BUCKETS && shown < limit; b++) begin
        if (certain_count(b) > 0) begin
          fail($sformatf("bucket %0d still holds %0d descriptors (first handle %0d accepted at cycle %0d), member mask %04h",
                         b, waiting[b].size(), waiting[b][0].handle, waiting[b][0].accepted, allowed[b]));
          shown++;
        end
      end
    endfunction

    function void check_losses();
      for (int ev = 0; ev < event_member.size(); ev++)
        if (event_lost[ev] > LOSS_WINDOW)
          fail($sformatf("failure of member %0d lost %0d descriptors, more than its FIFO and pipeline hold",
                         event_member[ev], event_lost[ev]));
    endfunction
  endclass

endpackage

`endif
