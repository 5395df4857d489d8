// Interface figures measured under load, outside the sign-off runs

  // Offer wait
  // An offer's wait counts the edges from the first one that sees enq_valid high
  // to the one that accepts it, so an offer taken at its first edge waits one cycle.
  bit measure_watch;
  longint measure_core_edge;
  bit measure_offer_open;
  longint measure_offer_from;
  longint measure_offer_max;
  longint measure_offer_max_at;
  longint measure_offer_count;
  longint measure_offer_over_two;

  always @(core_sample) begin
    measure_core_edge++;
    if (core_rst_n !== 1'b1) begin
      measure_offer_open = 1'b0;
    end else if (enq_valid === 1'b1) begin
      if (!measure_offer_open) begin
        measure_offer_open = 1'b1;
        measure_offer_from = measure_core_edge;
      end
      if (enq_ready === 1'b1) begin
        measure_offer_open = 1'b0;
        if (measure_watch) begin
          longint wait_cycles;
          wait_cycles = measure_core_edge - measure_offer_from + 1;
          measure_offer_count++;
          if (wait_cycles > 2) measure_offer_over_two++;
          if (wait_cycles > measure_offer_max) begin
            measure_offer_max = wait_cycles;
            measure_offer_max_at = cycle;
          end
        end
      end
    end
  end

  // Core register reads
  // A read's length runs from its address phase to the edge that ends its data
  // phase, so a read with no wait state takes two fabric cycles.
  longint measure_fabric_edge;
  bit measure_read_open;
  longint measure_read_from;
  logic [11:0] measure_read_addr;
  longint measure_read_max;
  logic [11:0] measure_read_max_addr;
  longint measure_read_max_at;
  longint measure_read_count;
  longint measure_read_sum;
  int measure_read_over [3];

  always @(fabric_sample) begin
    measure_fabric_edge++;
    if (fabric_rst_n !== 1'b1) begin
      measure_read_open = 1'b0;
    end else begin
      if (measure_read_open && HREADYOUT === 1'b1) begin
        longint length;
        length = measure_fabric_edge - measure_read_from + 1;
        measure_read_open = 1'b0;
        if (measure_watch) begin
          measure_read_count++;
          measure_read_sum += length;
          if (length > 20) measure_read_over[0]++;
          if (length > 100) measure_read_over[1]++;
          if (length > 400) measure_read_over[2]++;
          if (length > measure_read_max) begin
            measure_read_max = length;
            measure_read_max_addr = measure_read_addr;
            measure_read_max_at = cycle;
          end
        end
      end
      if (HSEL === 1'b1 && HREADY === 1'b1 && HTRANS[1] === 1'b1 && HWRITE === 1'b0 &&
          (HADDR === REG_MAP_DATA || HADDR === REG_QUEUE_PTR || HADDR === REG_QUEUE_COUNT)) begin
        measure_read_open = 1'b1;
        measure_read_from = measure_fabric_edge;
        measure_read_addr = HADDR;
      end
    end
  end

  task automatic measure_clear();
    measure_offer_max = 0;
    measure_offer_max_at = 0;
    measure_offer_count = 0;
    measure_offer_over_two = 0;
    measure_read_max = 0;
    measure_read_max_addr = '0;
    measure_read_max_at = 0;
    measure_read_count = 0;
    measure_read_sum = 0;
    for (int i = 0; i < 3; i++) measure_read_over[i] = 0;
  endtask

  function automatic int measure_engines();
    int engines;
    engines = ENGINES;
    void'($value$plusargs("engines=%d", engines));
    return engines;
  endfunction

  // A member's port is held so its buckets fill, then the member falls and returns
  task automatic measure_load_member(int member, int hold);
    ready_mode[member] = READY_NEVER;
    core_cycles(hold);
    up_drive[member] = 1'b0;
    wait_model_down(member);
  endtask

  task automatic measure_random_move();
    int bucket;
    int member;
    bucket = gen_buckets[rng.below(gen_buckets.size())];
    member = rng.below(16);
    // The model learns of a release only from MEMBERS, so a returning member is no target
    for (int tries = 0; tries < 16 && !(model.in_service[member] && up_drive[member]); tries++) member = (member + 1) % 16;
    move_bucket(bucket, member, 1'b0);
  endtask

  // Offers in every cycle over all buckets, with failovers and planned moves
  task automatic test_measure_offer();
    longint seen;
    bus_quiet = 1'b1;
    start_run(100.0, 1'b0);
    measure_clear();
    gen_all_buckets();
    gen_rate = 1000;
    gen_depth = 2;
    gen_length = 0;
    cpl_min = 4;
    cpl_max = 40;
    set_ready('1, READY_ALWAYS);
    gen_on = 1'b1;
    core_cycles(400);
    measure_watch = 1'b1;

    for (int round = 0; round < 30; round++) begin
      int member;
      int other;
      member = rng.below(16);
      measure_load_member(member, rng.range(100, 600));
      for (int i = 0; i < 4; i++) measure_random_move();
      if (rng.chance(400)) begin
        other = (member + 1 + rng.below(15)) % 16;
        up_drive[other] = 1'b0;
        wait_model_down(other);
        core_cycles(rng.range(0, 60));
        up_drive[other] = 1'b1;
      end
      core_cycles(rng.range(0, 100));
      up_drive[member] = 1'b1;
      ready_mode[member] = READY_ALWAYS;
      for (int i = 0; i < 4; i++) measure_random_move();
      wait_all_in_service(20000);
      for (int i = 0; i < 6; i++) measure_random_move();
      core_cycles(rng.range(50, 300));
    end

    measure_watch = 1'b0;
    gen_on = 1'b0;
    $display("MEASURE offer_wait_max_cycles %0d", measure_offer_max);
    $display("MEASURE offer_wait_max_at_cycle %0d", measure_offer_max_at);
    $display("MEASURE offers_accepted %0d", measure_offer_count);
    $display("MEASURE offers_over_two_cycles %0d", measure_offer_over_two);
    $display("MEASURE engines %0d", measure_engines());
    drain(20000);
    check_counters();
    check_members();
  endtask

  // Offers in every cycle to one bank, failovers, and back-to-back core reads of that bank
  task automatic test_measure_read();
    int bank;
    int index;
    logic [31:0] word;
    bit error;
    bus_quiet = 1'b1;
    start_run(100.0, 1'b0);
    measure_clear();
    bank = rng.below(4);
    gen_buckets.delete();
    for (int b = bank; b < BUCKETS; b += 4) gen_buckets.push_back(b);
    gen_rate = 1000;
    gen_depth = 2;
    gen_length = 0;
    cpl_min = 4;
    cpl_max = 40;
    set_ready('1, READY_ALWAYS);
    gen_on = 1'b1;
    core_cycles(400);
    index = gen_buckets[rng.below(gen_buckets.size())];
    reg_write(REG_MAP_INDEX, 32'(index));
    measure_watch = 1'b1;

    for (int round = 0; round < 24; round++) begin
      int member;
      int other;
      member = rng.below(16);
      other = (member + 1 + rng.below(15)) % 16;
      ready_mode[member] = READY_NEVER;
      for (int i = 0; i < 8; i++) ahb_read(REG_QUEUE_COUNT, word, error);
      up_drive[member] = 1'b0;
      if (rng.chance(400)) up_drive[other] = 1'b0;
      wait_model_down(member);
      for (int i = 0; i < 6; i++) begin
        ahb_read(REG_MAP_DATA, word, error);
        ahb_read(REG_QUEUE_PTR, word, error);
      end
      up_drive[member] = 1'b1;
      up_drive[other] = 1'b1;
      ready_mode[member] = READY_ALWAYS;
      for (int i = 0; i < 4; i++) ahb_read(REG_QUEUE_COUNT, word, error);
      wait_all_in_service(20000);
      for (int i = 0; i < 6; i++) ahb_read(REG_MAP_DATA, word, error);
    end

    measure_watch = 1'b0;
    gen_on = 1'b0;
    $display("MEASURE read_bank %0d index %0d", bank, index);
    $display("MEASURE read_max_fabric_cycles %0d", measure_read_max);
    $display("MEASURE read_max_wait_states %0d", measure_read_max - 2);
    $display("MEASURE read_max_register %03h", measure_read_max_addr);
    $display("MEASURE read_max_at_cycle %0d", measure_read_max_at);
    $display("MEASURE reads %0d", measure_read_count);
    $display("MEASURE read_mean_fabric_cycles %0.1f", measure_read_count > 0 ? real'(measure_read_sum) / real'(measure_read_count) : 0.0);
    $display("MEASURE reads_over_20_100_400 %0d %0d %0d", measure_read_over[0], measure_read_over[1], measure_read_over[2]);
    drain(20000);
    check_counters();
    check_members();
  endtask

  // A member with every one of its 64 buckets loaded falls under offers in every cycle
  task automatic test_measure_failover();
    int failing;
    int moved;
    int engines;
    longint fall_at;
    longint done_at;
    real failover_cycles;
    bus_quiet = 1'b1;
    start_run(100.0, 1'b0);
    engines = measure_engines();
    gen_all_buckets();
    gen_rate = 1000;
    gen_depth = 2;
    gen_length = 0;
    cpl_min = 4;
    cpl_max = 40;
    set_ready('1, READY_ALWAYS);
    gen_on = 1'b1;
    core_cycles(400);

    failing = rng.below(16);
    ready_mode[failing] = READY_NEVER;
    gen_on = 1'b0;
    for (int b = 0; b < BUCKETS; b++) if (model.target[b] == failing) offer(b, 2);
    offer_wait(4000);
    gen_on = 1'b1;
    core_cycles(200);

    up_drive[failing] = 1'b0;
    wait_model_down(failing);
    fall_at = fall_cycle[failing];
    moved = moved_at_fall[failing];
    core_cycles(20);
    up_drive[failing] = 1'b1;
    ready_mode[failing] = READY_ALWAYS;
    wait_in_service(failing, 20000, done_at);
    failover_cycles = real'(done_at - fall_at);
    gen_on = 1'b0;
    $display("MEASURE failover_member %0d", failing);
    $display("MEASURE failover_buckets_moved %0d", moved);
    $display("MEASURE failover_cycles %0.1f", failover_cycles);
    $display("MEASURE failover_low_cycles %0d", seen_before - fall_at);
    $display("MEASURE engines %0d", engines);
    $display("MEASURE move_cycles %0.2f", moved > 0 ? engines * failover_cycles / moved : 0.0);
    $display("MEASURE move_cycles_low %0.2f", moved > 0 ? engines * real'(seen_before - fall_at) / moved : 0.0);
    if (moved < 60) bench_error($sformatf("only %0d buckets of member %0d were loaded for the failover", moved, failing));
    drain(20000);
    check_counters();
    check_members();
  endtask
