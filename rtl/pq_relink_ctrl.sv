// Relink controller. It keeps each member's service state, walks the ring of a member that has
// gone down one member at a time and hands every bucket it finds to a relink engine, queues
// planned moves, and starts a marker sweep of one map entry every 16 cycles while the map may
// hold a marker. It shares out the engines' bucket locks, reads, member choice and ring edits,
// and serves the core registers.
module pq_relink_ctrl #(
  parameter int ENGINES = 8
) (
  input  logic                    clk,
  input  logic                    port_clk,
  input  logic                    rst_n,
  input  logic                    clock_on,

  // member state
  input  logic [15:0]             mbr_up_q,
  input  logic [15:0]             deq_inflight,
  output logic [15:0]             in_service,
  output logic [15:0]             release_member,
  output logic                    release_soon,

  // ring manager
  input  logic [15:0]             ring_valid,
  input  logic [159:0]            ring_cur,
  input  logic [15:0]             inserted,
  input  logic [15:0]             inserted_arm,
  output logic                    edit_valid,
  output logic [1:0]              edit_op,
  output logic [9:0]              edit_bucket,
  output logic [31:0]             edit_word,
  output logic [3:0]              edit_target,
  output logic                    edit_arm,
  output logic                    edit_load,
  output logic [3:0]              edit_load_target,
  input  logic                    edit_accept,
  input  logic [3:0]              lane_valid,
  input  logic [39:0]             lane_bucket,
  input  logic [127:0]            lane_word,

  // counters and table
  input  logic [207:0]            deq_counts,
  input  logic [207:0]            cpl_counts,
  input  logic [511:0]            bytes,
  input  logic [1023:0]           failover_table,
  input  logic [255:0]            usable_slots,

  // traffic locks
  input  logic [6:0]              enq_lock_valid,
  input  logic [69:0]             enq_lock_bucket,
  input  logic [7:0]              deq_lock_valid,
  input  logic [79:0]             deq_lock_bucket,

  // engines
  output logic [ENGINES-1:0]      job_load,
  output logic [1:0]              job_kind,
  output logic [9:0]              job_bucket,
  output logic [31:0]             job_word,
  output logic [3:0]              job_member,
  input  logic [ENGINES-1:0]      engine_busy,
  input  logic [ENGINES-1:0]      engine_failover,
  input  logic [ENGINES-1:0]      engine_sweep_clean,
  input  logic [ENGINES-1:0]      engine_lock_request,
  output logic [ENGINES-1:0]      engine_lock_grant,
  input  logic [ENGINES-1:0]      engine_lock_held,
  input  logic [ENGINES*10-1:0]   engine_bucket,
  input  logic [ENGINES-1:0]      engine_read_request,
  input  logic [ENGINES-1:0]      engine_read_count_needed,
  output logic [ENGINES-1:0]      engine_read_grant,
  output logic [ENGINES-1:0]      engine_read_valid,
  output logic [31:0]             engine_read_map,
  output logic [11:0]             engine_read_count,
  input  logic [ENGINES-1:0]      engine_eval_request,
  input  logic [ENGINES*4-1:0]    engine_eval_member,
  input  logic [ENGINES*4-1:0]    engine_eval_word_member,
  input  logic [ENGINES*18-1:0]   engine_eval_marker,
  output logic [ENGINES-1:0]      engine_eval_grant,
  output logic [ENGINES-1:0]      engine_eval_valid,
  output logic [ENGINES-1:0]      walk_choice_valid,
  output logic                    walk_choice_found,
  output logic [3:0]              walk_choice_target,
  output logic                    eval_found,
  output logic [3:0]              eval_target,
  output logic                    eval_held,
  output logic                    eval_member_up,
  output logic [12:0]             eval_deq_count,
  input  logic [ENGINES-1:0]      engine_edit_request,
  input  logic [ENGINES*2-1:0]    engine_edit_op,
  input  logic [ENGINES*32-1:0]   engine_edit_word,
  input  logic [ENGINES*4-1:0]    engine_edit_target,
  input  logic [ENGINES-1:0]      engine_edit_arm,
  output logic [ENGINES-1:0]      engine_edit_grant,
  output logic                    edit_lock_valid,
  output logic [9:0]              edit_lock_bucket,
  output logic [ENGINES-1:0]      engine_wake,

  // map reads: walker on port 0, engines on port 3, registers on port 4
  input  logic [3:0]              map_open,
  input  logic [3:0]              queue_open,
  output logic [3:0]              walk_rd_req,
  output logic [31:0]             walk_rd_addr,
  input  logic [3:0]              walk_rd_gnt,
  input  logic [127:0]            walk_raw,
  output logic [3:0]              engine_map_rd_req,
  output logic [31:0]             engine_map_rd_addr,
  input  logic [3:0]              engine_map_rd_gnt,
  output logic [3:0]              access_map_rd_req,
  output logic [31:0]             access_map_rd_addr,
  input  logic [3:0]              access_map_rd_gnt,
  input  logic [127:0]            map_rd_data,

  // queue-table reads: engines on port 2, registers on port 3
  output logic [3:0]              engine_queue_rd_req,
  output logic [31:0]             engine_queue_rd_addr,
  input  logic [3:0]              engine_queue_rd_gnt,
  output logic [3:0]              access_queue_rd_req,
  output logic [31:0]             access_queue_rd_addr,
  input  logic [3:0]              access_queue_rd_gnt,
  input  logic [135:0]            queue_rd_data,

  // register file side
  input  logic                    cmd_valid,
  input  logic [9:0]              cmd_bucket,
  input  logic [3:0]              cmd_member,
  output logic                    cmd_ready,
  input  logic                    acc_valid,
  input  logic [11:0]             acc_addr,
  input  logic [9:0]              acc_index,
  output logic                    acc_done,
  output logic [31:0]             acc_rdata,
  output logic                    acc_error,
  input  logic                    core_ready,

  output logic                    wake,
  output logic [3:0]              map_wake,
  output logic [3:0]              queue_wake,
  output logic                    ring_wake
);

  import pq_pkg::*;

  localparam int EW = $clog2(ENGINES);

  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_TAKE = 3'd1;
  localparam logic [2:0] WALK_CHASE = 3'd2;
  localparam logic [2:0] WALK_FINISH = 3'd3;
  localparam logic [2:0] WALK_END = 3'd4;

  localparam logic [2:0] ACC_IDLE = 3'd0;
  localparam logic [2:0] ACC_MAP = 3'd1;
  localparam logic [2:0] ACC_QUEUE = 3'd2;
  localparam logic [2:0] ACC_WAIT = 3'd3;
  localparam logic [2:0] ACC_DATA = 3'd4;
  localparam logic [2:0] ACC_HOLD = 3'd5;

  // member state
  logic [15:0] out_of_service;
  logic [15:0] pending;
  logic [15:0] armed;
  logic [15:0] walked;
  logic [15:0] up_last;
  logic [15:0] releasing;
  logic        rearm;

  // walker
  logic [2:0]  walk_state;
  logic [3:0]  walk_member;
  logic [9:0]  walk_start;
  logic [15:0] startable;
  logic        start_found;
  logic [3:0]  start_member;
  logic        take_request;
  logic        take_done;

  logic        chase_pending;
  logic [9:0]  chase_addr;
  logic        w1_valid;
  logic [9:0]  w1_bucket;
  logic [EW-1:0] w1_engine;
  logic        w2_valid;
  logic [9:0]  w2_bucket;
  logic [EW-1:0] w2_engine;
  logic [9:0]  w2_raw_next;
  logic [9:0]  w1_raw_next;
  map_word_t   w2_word;
  logic        w2_mismatch;
  logic        w1_squash;
  logic        next_valid;
  logic        next_wanted;
  logic [9:0]  next_addr;
  logic        walk_issue;
  logic [ENGINES-1:0] squash_release;
  logic        w3_valid;
  logic [EW-1:0] w3_engine;
  logic [3:0]  w3_member;
  logic [63:0] w3_entry;
  logic [3:0]  w3_slot;
  logic [15:0] w3_usable;
  logic [15:0] w3_grant;
  logic        w3_member_up;

  // engine reservation
  logic [ENGINES-1:0] reserved;
  logic [ENGINES-1:0] available;
  logic               avail_found;
  logic [EW-1:0]      avail_engine;
  logic [15:0]        avail_grant;
  logic [ENGINES-1:0] hand_mask;
  logic [ENGINES-1:0] reserve_walk;
  logic [ENGINES-1:0] reserve_general;

  // general dispatch of planned moves and sweeps
  logic        disp_valid;
  logic [EW-1:0] disp_engine;
  logic [1:0]  disp_kind;
  logic [9:0]  disp_bucket;
  logic [3:0]  disp_member;
  logic        disp_go;
  logic        disp_sweep;
  logic        sweep_go;
  logic        move_go;
  logic        cmd_clash;

  // command queue
  logic [9:0]  cmd_q_bucket [16];
  logic [3:0]  cmd_q_member [16];
  logic [3:0]  cmd_rd;
  logic [3:0]  cmd_wr;
  logic [4:0]  cmd_count;
  logic        cmd_push;
  logic        cmd_pop;

  // sweep
  logic [3:0]  sweep_timer;
  logic        sweep_armed;
  logic        sweep_tick;
  logic [2:0]  sweep_owed;
  logic        sweep_due;
  logic [9:0]  sweep_ptr;
  logic        marker_written;
  logic        marker_read;
  logic [10:0] clean_count;
  logic        map_clean;

  // lock arbiter
  logic [EW-1:0] lock_ptr;
  logic        lock_found;
  logic [EW-1:0] lock_pick;
  logic [9:0]  lock_want;
  logic        lock_blocked;

  // engine reads
  logic [ENGINES-1:0] read_asking;
  logic        read_found;
  logic [EW-1:0] read_pick;
  logic [15:0] read_grant;
  logic [ENGINES-1:0] read_mask;
  logic [9:0]  read_bucket;
  logic        read_need_queue;
  logic        read_ready;
  logic        read_go;
  logic        r1_valid;
  logic [EW-1:0] r1_engine;
  logic [1:0]  r1_bank;
  logic        r2_valid;
  logic [EW-1:0] r2_engine;
  logic [1:0]  r2_bank;

  // evaluation
  logic        eval_found_req;
  logic [EW-1:0] eval_pick;
  logic [15:0] eval_grant;
  logic [ENGINES-1:0] eval_mask;
  logic [3:0]  eval_req_member;
  logic [3:0]  eval_req_word_member;
  logic [17:0] eval_req_marker;
  logic        v0_valid;
  logic [EW-1:0] v0_engine;
  logic [3:0]  v0_member;
  logic [3:0]  v0_slot;
  logic [3:0]  v0_word_member;
  logic [17:0] v0_marker;
  logic        v1_valid;
  logic [EW-1:0] v1_engine;
  logic [3:0]  v1_member;
  logic [63:0] v1_entry;
  logic [3:0]  v1_slot;
  logic [15:0] v1_usable;
  logic [15:0] v1_grant;
  logic        v1_resolve_up;
  logic        v1_held;
  logic        v1_word_up;
  logic [12:0] v1_deq_count;

  // edit register to the ring manager
  logic        edit_from_walker;
  logic        edit_free;
  logic [9:0]  edit_load_bucket;
  logic [31:0] edit_load_word;
  logic [31:0] edit_hold_word;
  logic [ENGINES*10-1:0] engine_fresh_link;
  logic        take_load;
  logic        engine_load;
  logic        edit_found;
  logic [ENGINES-1:0] edit_choice;
  logic [15:0] edit_grant;
  logic [ENGINES-1:0] edit_mask;
  logic [3:0]  edit_choice_target;
  logic [1:0]  edit_choice_op;
  logic        edit_choice_arm;

  // register access
  logic [2:0]  acc_state;
  logic [1:0]  acc_bank;
  logic        acc_is_queue_ptr;

  // member state

  // A released member enters service a cycle after its release, when the dequeue unit has set its
  // completion count to its dequeue count, so the drain check never sees the stale count.
  assign in_service = ~out_of_service & mbr_up_q & ~release_member;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      releasing[m] = out_of_service[m] && mbr_up_q[m] && walked[m] && !(walk_state != WALK_IDLE && walk_member == 4'(m));
    end
  end

  assign rearm = (|releasing) || (|(mbr_up_q & ~up_last));
  assign release_soon = |releasing;

  // The release pulse is a flop, so the dequeue unit can open its clock for it a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_member <= '0;
    end else begin
      release_member <= releasing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_of_service <= '1;
      pending <= '1;
      armed <= '1;
      walked <= '0;
      up_last <= '0;
    end else begin
      up_last <= mbr_up_q;
      for (int m = 0; m < 16; m++) begin
        if (rearm && pending[m]) begin
          armed[m] <= 1'b1;
        end
        if (out_of_service[m] && inserted[m]) begin
          pending[m] <= 1'b1;
          if (inserted_arm[m]) begin
            armed[m] <= 1'b1;
          end
        end
        if (walk_state == WALK_TAKE && walk_member == 4'(m)) begin
          armed[m] <= 1'b0;
        end
        if (walk_state == WALK_END && walk_member == 4'(m)) begin
          walked[m] <= 1'b1;
          pending[m] <= ring_valid[m] || inserted[m];
        end
        if (releasing[m]) begin
          out_of_service[m] <= 1'b0;
          pending[m] <= 1'b0;
          armed[m] <= 1'b0;
        end
        if (!mbr_up_q[m] && !out_of_service[m]) begin
          out_of_service[m] <= 1'b1;
          pending[m] <= 1'b1;
          armed[m] <= 1'b1;
          walked[m] <= 1'b0;
        end
      end
    end
  end

  // engine availability

  assign available = ~engine_busy & ~reserved;

  // Jobs are handed out in turn, so no engine is kept busier than the others.
  always_comb begin
    avail_grant = round_robin_grant(16'(available), 16'(hand_mask));
    avail_found = |available;
    avail_engine = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (avail_grant[e]) begin
        avail_engine = avail_engine | EW'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_mask <= '0;
    end else if (walk_issue || disp_go) begin
      hand_mask <= ENGINES'(round_robin_mask(avail_grant));
    end
  end

  // walker

  assign startable = pending & armed & out_of_service & ~releasing & ~deq_inflight;

  always_comb begin
    start_found = 1'b0;
    start_member = 4'd0;
    for (int m = 15; m >= 0; m--) begin
      if (startable[m]) begin
        start_found = 1'b1;
        start_member = 4'(m);
      end
    end
  end

  assign take_request = walk_state == WALK_TAKE;
  assign take_done = edit_valid && edit_from_walker && edit_accept;

  // W2 holds the read that returns this cycle through the bank arbiter, merged with its write buffer.
  assign w2_word = map_word_t'(map_rd_data[w2_bucket[1:0]*32 +: 32]);
  assign w2_mismatch = w2_valid && w2_word.ring_next != w2_raw_next;
  assign w1_squash = w2_mismatch;

  // The walker follows the link straight from the macro output in W1, the one path that does not
  // start at a flop. W2 repeats the check on the merged word and restarts the chase when a write
  // still waiting in a buffer had changed the link.
  assign w1_raw_next = walk_raw[w1_bucket[1:0]*32 + 4 +: 10];

  always_comb begin
    next_valid = 1'b0;
    next_addr = chase_addr;
    if (w2_mismatch) begin
      next_valid = w2_word.ring_next != walk_start;
      next_addr = w2_word.ring_next;
    end else if (w1_valid) begin
      next_valid = w1_raw_next != walk_start;
      next_addr = w1_raw_next;
    end else if (chase_pending) begin
      next_valid = 1'b1;
      next_addr = chase_addr;
    end
  end

  // The request leaves out the compare with the start bucket, which is the slow part of the raw
  // path, so the read that finds the walk's end is made and then dropped.
  assign next_wanted = w2_mismatch || w1_valid || chase_pending;

  always_comb begin
    walk_rd_req = '0;
    walk_rd_req[next_addr[1:0]] = walk_state == WALK_CHASE && next_wanted && avail_found && !sweep_due;
    for (int b = 0; b < 4; b++) begin
      walk_rd_addr[b*8 +: 8] = next_addr[9:2];
    end
  end

  assign walk_issue = walk_state == WALK_CHASE && next_valid && avail_found && !sweep_due && walk_rd_gnt[next_addr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      chase_pending <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= walk_issue;
      w2_valid <= w1_valid && !w1_squash;
      case (walk_state)
        WALK_IDLE: begin
          if (start_found) begin
            walk_state <= WALK_TAKE;
          end
        end
        WALK_TAKE: begin
          if (take_done) begin
            walk_state <= ring_valid[walk_member] ? WALK_CHASE : WALK_FINISH;
            chase_pending <= ring_valid[walk_member];
          end
        end
        WALK_CHASE: begin
          chase_pending <= next_valid && !walk_issue;
          if (!next_valid && !w1_valid && !w2_valid) begin
            walk_state <= WALK_FINISH;
          end
        end
        WALK_FINISH: begin
          if (!(|(engine_failover | reserved)) && !edit_valid) begin
            walk_state <= WALK_END;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_IDLE && start_found) begin
      walk_member <= start_member;
    end
    if (take_done) begin
      walk_start <= ring_cur[walk_member*10 +: 10];
      chase_addr <= ring_cur[walk_member*10 +: 10];
    end else if (walk_state == WALK_CHASE && next_valid && !walk_issue) begin
      chase_addr <= next_addr;
    end
    if (walk_issue) begin
      w1_bucket <= next_addr;
      w1_engine <= avail_engine;
    end
    if (w1_valid) begin
      w2_bucket <= w1_bucket;
      w2_engine <= w1_engine;
      w2_raw_next <= w1_raw_next;
    end
  end

  always_comb begin
    reserve_walk = '0;
    if (walk_issue) begin
      reserve_walk[avail_engine] = 1'b1;
    end
    squash_release = '0;
    if (w1_valid && w1_squash) begin
      squash_release[w1_engine] = 1'b1;
    end
  end

  // The walker makes the member choice of each failover job itself, from the word it hands over,
  // so the job needs no turn at the shared choice unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
      walk_choice_valid <= '0;
    end else begin
      w3_valid <= w2_valid;
      walk_choice_valid <= '0;
      walk_choice_valid[w3_engine] <= w3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      w3_engine <= w2_engine;
      w3_member <= w2_word.member;
      w3_entry <= failover_table[w2_word.member*64 +: 64];
      w3_slot <= w2_bucket[9:6];
      w3_usable <= usable_slots[w2_word.member*16 +: 16];
      w3_member_up <= in_service[w2_word.member];
    end
    if (w3_valid) begin
      walk_choice_found <= w3_member_up || w3_usable != '0;
      walk_choice_target <= w3_member_up ? w3_member : survivor_member(w3_entry, w3_grant);
    end
  end

  assign w3_grant = survivor_grant(w3_usable, w3_slot);

  // general dispatch

  always_comb begin
    cmd_clash = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_busy[e] && engine_bucket[e*10 +: 10] == cmd_q_bucket[cmd_rd]) begin
        cmd_clash = 1'b1;
      end
    end
  end

  // An owed sweep takes the next free engine ahead of the walker, so back-to-back walks cannot
  // stop the pass. The walker issues nothing while a sweep is owed, and the sweep waits only for
  // the walker's last read to leave W1, whose job would meet it on the job bus. Planned moves
  // wait for the walker to be idle.
  assign sweep_go = sweep_due && !disp_valid && avail_found && !w1_valid;
  assign move_go = walk_state == WALK_IDLE && !start_found && cmd_count != 5'd0 && !cmd_clash && !disp_valid && avail_found;
  assign disp_sweep = sweep_due;
  assign disp_go = sweep_go || move_go;
  assign cmd_pop = disp_go && !disp_sweep;

  always_comb begin
    reserve_general = '0;
    if (disp_go) begin
      reserve_general[avail_engine] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      reserved <= '0;
    end else begin
      disp_valid <= disp_go;
      reserved <= (reserved | reserve_walk | reserve_general) & ~job_load & ~squash_release;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_go) begin
      disp_engine <= avail_engine;
      disp_kind <= disp_sweep ? JOB_SWEEP : JOB_MOVE;
      disp_bucket <= disp_sweep ? sweep_ptr : cmd_q_bucket[cmd_rd];
      disp_member <= cmd_q_member[cmd_rd];
    end
  end

  // job bus: the walker's W2 or the general dispatch, never both in one cycle
  always_comb begin
    job_load = '0;
    if (w2_valid) begin
      job_load[w2_engine] = 1'b1;
      job_kind = JOB_FAILOVER;
      job_bucket = w2_bucket;
      job_word = w2_word;
      job_member = walk_member;
    end else begin
      job_load[disp_engine] = disp_valid;
      job_kind = disp_kind;
      job_bucket = disp_bucket;
      job_word = '0;
      job_member = disp_member;
    end
  end

  // A walk issue reserves its engine two cycles ahead, a dispatch one cycle ahead, so the
  // engine's clock gate is open when the job arrives.
  assign engine_wake = engine_busy | reserved | reserve_walk | reserve_general;

  // command queue

  // A command is taken only on a cycle that this unit's clock gate lets through.
  assign cmd_ready = clock_on && cmd_count != 5'd16;
  assign cmd_push = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rd <= 4'd0;
      cmd_wr <= 4'd0;
      cmd_count <= 5'd0;
    end else begin
      cmd_count <= cmd_count + 5'(cmd_push) - 5'(cmd_pop);
      if (cmd_push) begin
        cmd_wr <= cmd_wr + 4'd1;
      end
      if (cmd_pop) begin
        cmd_rd <= cmd_rd + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_q_bucket[cmd_wr] <= cmd_bucket;
      cmd_q_member[cmd_wr] <= cmd_member;
    end
  end

  // sweep
  // The timer runs on the free clock. Ticks that find no free engine are owed and dispatched
  // later, so a pass of 1,024 entries takes 16,384 cycles plus the wait of owed sweeps for an
  // engine. A tick is armed a cycle ahead, when this unit's clock is woken for it, and only while
  // the map may hold a marker.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      sweep_timer <= 4'd0;
      sweep_armed <= 1'b0;
    end else begin
      sweep_timer <= sweep_timer + 4'd1;
      sweep_armed <= sweep_timer == 4'd14 && !map_clean;
    end
  end

  assign sweep_tick = sweep_armed && sweep_timer == 4'd15;
  assign sweep_due = sweep_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_owed <= 3'd0;
      sweep_ptr <= 10'd0;
    end else begin
      if (sweep_tick && !(disp_go && disp_sweep) && sweep_owed != 3'd7) begin
        sweep_owed <= sweep_owed + 3'd1;
      end else if (!sweep_tick && disp_go && disp_sweep) begin
        sweep_owed <= sweep_owed - 3'd1;
      end
      if (disp_go && disp_sweep) begin
        sweep_ptr <= sweep_ptr + 10'd1;
      end
    end
  end

  // clean map
  // The map holds no marker after a reset clear. Any map write that carries a marker, or an engine
  // read that finds one, starts the count again. Each sweep read that finds none counts one, and
  // once every entry has been read clean since the last marker the sweep stops. The count allows
  // for one read of each job that was already in flight when it started again, and the sweeps it
  // counts must all have ended.
  always_comb begin
    map_word_t lane_map;
    marker_written = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_map = map_word_t'(lane_word[lane*32 +: 32]);
      if (lane_valid[lane] && lane_map.drain_valid) begin
        marker_written = 1'b1;
      end
    end
  end

  assign marker_read = r2_valid && !(|engine_sweep_clean);

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      clean_count <= '0;
      map_clean <= 1'b1;
    end else if (marker_written || marker_read) begin
      clean_count <= '0;
      map_clean <= 1'b0;
    end else begin
      if ((|engine_sweep_clean) && clean_count != 11'(1024 + ENGINES)) begin
        clean_count <= clean_count + 11'd1;
      end
      if (clean_count == 11'(1024 + ENGINES) && !(|engine_busy) && !(|reserved) && !disp_valid) begin
        map_clean <= 1'b1;
      end
    end
  end

  // bucket locks, one engine considered per cycle in turn

  always_comb begin
    lock_found = 1'b0;
    lock_pick = lock_ptr;
    for (int k = ENGINES; k >= 1; k--) begin
      if (engine_lock_request[(32'(lock_ptr) + k) % ENGINES]) begin
        lock_found = 1'b1;
        lock_pick = EW'((32'(lock_ptr) + k) % ENGINES);
      end
    end
    lock_want = engine_bucket[lock_pick*10 +: 10];
    lock_blocked = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (enq_lock_valid[i] && enq_lock_bucket[i*10 +: 10] == lock_want) begin
        lock_blocked = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (deq_lock_valid[i] && deq_lock_bucket[i*10 +: 10] == lock_want) begin
        lock_blocked = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_lock_held[e] && engine_bucket[e*10 +: 10] == lock_want) begin
        lock_blocked = 1'b1;
      end
    end
    if (edit_lock_valid && edit_lock_bucket == lock_want) begin
      lock_blocked = 1'b1;
    end
    engine_lock_grant = '0;
    engine_lock_grant[lock_pick] = lock_found && !lock_blocked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_ptr <= '0;
    end else if (lock_found) begin
      lock_ptr <= lock_pick;
    end
  end

  // engine reads

  // The grant reaches the engine a cycle late from a flop, which keeps the walker's raw path
  // through the bank arbiters out of the engines. The engine granted in the last cycle still
  // asks in this one and is passed over.
  always_comb begin
    read_asking = engine_read_request;
    if (r1_valid) begin
      read_asking[r1_engine] = 1'b0;
    end
    read_grant = round_robin_grant(16'(read_asking), 16'(read_mask));
    read_found = |read_asking;
    read_pick = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (read_grant[e]) begin
        read_pick = read_pick | EW'(e);
      end
    end
    read_bucket = engine_bucket[read_pick*10 +: 10];
    read_need_queue = engine_read_count_needed[read_pick];
  end

  // An engine asks only when its banks take reads, so a read it cannot pair is never made.
  assign read_ready = read_found && map_open[read_bucket[1:0]] && (!read_need_queue || queue_open[read_bucket[1:0]]);

  always_comb begin
    engine_map_rd_req = '0;
    engine_queue_rd_req = '0;
    engine_map_rd_req[read_bucket[1:0]] = read_ready;
    engine_queue_rd_req[read_bucket[1:0]] = read_ready && read_need_queue;
    for (int b = 0; b < 4; b++) begin
      engine_map_rd_addr[b*8 +: 8] = read_bucket[9:2];
      engine_queue_rd_addr[b*8 +: 8] = read_bucket[9:2];
    end
  end

  assign read_go = read_ready && engine_map_rd_gnt[read_bucket[1:0]] && (!read_need_queue || engine_queue_rd_gnt[read_bucket[1:0]]);

  always_comb begin
    engine_read_grant = '0;
    engine_read_grant[r1_engine] = r1_valid;
    engine_read_valid = '0;
    engine_read_valid[r2_engine] = r2_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      read_mask <= '0;
    end else begin
      r1_valid <= read_go;
      r2_valid <= r1_valid;
      if (read_go) begin
        read_mask <= ENGINES'(round_robin_mask(read_grant));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      r1_engine <= read_pick;
      r1_bank <= read_bucket[1:0];
    end
    if (r1_valid) begin
      r2_engine <= r1_engine;
      r2_bank <= r1_bank;
    end
  end

  assign engine_read_map = map_rd_data[r2_bank*32 +: 32];
  assign engine_read_count = queue_rd_data[r2_bank*34 + 22 +: 12];

  // member choice and marker check, three stages

  always_comb begin
    eval_grant = round_robin_grant(16'(engine_eval_request), 16'(eval_mask));
    eval_found_req = |engine_eval_request;
    eval_pick = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (eval_grant[e]) begin
        eval_pick = eval_pick | EW'(e);
      end
    end
    eval_req_member = engine_eval_member[eval_pick*4 +: 4];
    eval_req_word_member = engine_eval_word_member[eval_pick*4 +: 4];
    eval_req_marker = engine_eval_marker[eval_pick*18 +: 18];
    engine_eval_grant = '0;
    engine_eval_grant[eval_pick] = eval_found_req;
  end

  // first the request is taken into a register, then the mask, then the choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v0_valid <= 1'b0;
      v1_valid <= 1'b0;
      eval_mask <= '0;
    end else begin
      v0_valid <= eval_found_req;
      v1_valid <= v0_valid;
      if (eval_found_req) begin
        eval_mask <= ENGINES'(round_robin_mask(eval_grant));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eval_found_req) begin
      v0_engine <= eval_pick;
      v0_member <= eval_req_member;
      v0_slot <= engine_bucket[eval_pick*10 + 6 +: 4];
      v0_word_member <= eval_req_word_member;
      v0_marker <= eval_req_marker;
    end
    if (v0_valid) begin
      v1_engine <= v0_engine;
      v1_member <= v0_member;
      v1_entry <= failover_table[v0_member*64 +: 64];
      v1_slot <= v0_slot;
      v1_usable <= usable_slots[v0_member*16 +: 16];
      v1_resolve_up <= in_service[v0_member];
      v1_held <= marker_held(v0_marker, cpl_counts, in_service);
      v1_word_up <= in_service[v0_word_member];
      v1_deq_count <= deq_counts[v0_word_member*13 +: 13];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_eval_valid <= '0;
    end else begin
      engine_eval_valid <= '0;
      engine_eval_valid[v1_engine] <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (v1_valid) begin
      eval_found <= v1_resolve_up || v1_usable != '0;
      eval_target <= v1_resolve_up ? v1_member : survivor_member(v1_entry, v1_grant);
      eval_held <= v1_held;
      eval_member_up <= v1_word_up;
      eval_deq_count <= v1_deq_count;
    end
  end

  assign v1_grant = survivor_grant(v1_usable, v1_slot);

  // edit register to the ring manager
  // An engine is free once its edit is in the register, which holds the bucket's lock from then on.
  assign edit_lock_valid = edit_valid && !edit_from_walker;
  assign edit_lock_bucket = edit_bucket;

  // Engines take the edit register in turn, as a one-hot choice, so the edit's fields come through
  // an AND-OR and not through an encoder and a multiplexer.
  always_comb begin
    edit_grant = round_robin_grant(16'(engine_edit_request), 16'(edit_mask));
    edit_choice = edit_grant[ENGINES-1:0];
    edit_found = |engine_edit_request;
    edit_choice_target = '0;
    edit_choice_op = '0;
    edit_choice_arm = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      edit_choice_target = edit_choice_target | ({4{edit_choice[e]}} & engine_edit_target[e*4 +: 4]);
      edit_choice_op = edit_choice_op | ({2{edit_choice[e]}} & engine_edit_op[e*2 +: 2]);
      edit_choice_arm = edit_choice_arm | (edit_choice[e] && engine_edit_arm[e]);
    end
  end

  // The ring manager looks up the member of an edit as it is loaded here, so it gets the member
  // from flops and only the load itself late.
  assign edit_free = !edit_valid || edit_accept;
  assign edit_load = take_load || engine_load;
  assign edit_load_target = (take_request && !(edit_valid && edit_from_walker)) ? walk_member : edit_choice_target;
  assign take_load = edit_free && take_request && !(edit_valid && edit_from_walker);
  assign engine_load = edit_free && !take_load && edit_found;

  assign engine_edit_grant = edit_choice & {ENGINES{engine_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edit_valid <= 1'b0;
      edit_from_walker <= 1'b0;
    end else if (edit_free) begin
      edit_valid <= take_load || engine_load;
      edit_from_walker <= take_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edit_mask <= '0;
    end else if (engine_load) begin
      edit_mask <= ENGINES'(round_robin_mask(edit_grant));
    end
  end

  // The ring manager may change the bucket's link while the edit waits here, in the cycle it is
  // loaded, or in the cycle before, so the link is taken from its writes; the engines own every
  // other field. Each engine's edit already carries the writes of the cycle before. This cycle's
  // writes are matched against every engine's bucket, so the compare runs beside the engine pick
  // and not after it.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_fresh_link[e*10 +: 10] = engine_edit_word[e*32 + 4 +: 10];
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] && lane_bucket[lane*10 +: 10] == engine_bucket[e*10 +: 10]) begin
          engine_fresh_link[e*10 +: 10] = lane_word[lane*32 + 4 +: 10];
        end
      end
    end
    edit_load_bucket = '0;
    edit_load_word = '0;
    for (int e = 0; e < ENGINES; e++) begin
      edit_load_bucket = edit_load_bucket | ({10{edit_choice[e]}} & engine_bucket[e*10 +: 10]);
      edit_load_word = edit_load_word | ({32{edit_choice[e]}} & {engine_edit_word[e*32 + 14 +: 18], engine_fresh_link[e*10 +: 10], engine_edit_word[e*32 +: 4]});
    end
    edit_hold_word = edit_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_bucket[lane*10 +: 10] == edit_bucket) begin
        edit_hold_word[13:4] = lane_word[lane*32 + 4 +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_load) begin
      edit_op <= EDIT_TAKE;
      edit_bucket <= '0;
      edit_word <= '0;
      edit_target <= walk_member;
      edit_arm <= 1'b0;
    end else if (engine_load) begin
      edit_op <= edit_choice_op;
      edit_bucket <= edit_load_bucket;
      edit_word <= edit_load_word;
      edit_target <= edit_choice_target;
      edit_arm <= edit_choice_arm;
    end else if (edit_valid) begin
      edit_word <= edit_hold_word;
    end
  end

  // core register access

  assign acc_bank = acc_index[1:0];

  always_comb begin
    access_map_rd_req = '0;
    access_queue_rd_req = '0;
    access_map_rd_req[acc_bank] = acc_state == ACC_MAP;
    access_queue_rd_req[acc_bank] = acc_state == ACC_QUEUE;
    for (int b = 0; b < 4; b++) begin
      access_map_rd_addr[b*8 +: 8] = acc_index[9:2];
      access_queue_rd_addr[b*8 +: 8] = acc_index[9:2];
    end
  end

  assign acc_is_queue_ptr = acc_addr == 12'h018;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_state <= ACC_IDLE;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      case (acc_state)
        ACC_IDLE: begin
          if (acc_valid) begin
            if (!core_ready) begin
              acc_done <= 1'b1;
              acc_error <= 1'b1;
              acc_state <= ACC_HOLD;
            end else if (acc_addr == 12'h014) begin
              acc_state <= ACC_MAP;
            end else if (acc_addr == 12'h018 || acc_addr == 12'h01c) begin
              acc_state <= ACC_QUEUE;
            end else if (acc_addr == 12'h008) begin
              acc_done <= 1'b1;
              acc_rdata <= {out_of_service, mbr_up_q};
              acc_state <= ACC_HOLD;
            end else if (acc_addr[11:6] == 6'b0010_00) begin
              acc_done <= 1'b1;
              acc_rdata <= bytes[acc_addr[5:2]*32 +: 32];
              acc_state <= ACC_HOLD;
            end else if (acc_addr[11:6] == 6'b0010_01) begin
              acc_done <= 1'b1;
              acc_rdata <= {3'b0, cpl_counts[acc_addr[5:2]*13 +: 13], 3'b0, deq_counts[acc_addr[5:2]*13 +: 13]};
              acc_state <= ACC_HOLD;
            end else begin
              acc_done <= 1'b1;
              acc_error <= 1'b1;
              acc_state <= ACC_HOLD;
            end
          end
        end
        ACC_MAP: begin
          if (access_map_rd_gnt[acc_bank]) begin
            acc_state <= ACC_WAIT;
          end
        end
        ACC_QUEUE: begin
          if (access_queue_rd_gnt[acc_bank]) begin
            acc_state <= ACC_WAIT;
          end
        end
        ACC_WAIT: begin
          acc_state <= ACC_DATA;
        end
        ACC_DATA: begin
          acc_done <= 1'b1;
          if (acc_addr == 12'h014) begin
            acc_rdata <= map_rd_data[acc_bank*32 +: 32];
          end else if (acc_is_queue_ptr) begin
            acc_rdata <= {5'b0, queue_rd_data[acc_bank*34 + 11 +: 11], 5'b0, queue_rd_data[acc_bank*34 +: 11]};
          end else begin
            acc_rdata <= {20'b0, queue_rd_data[acc_bank*34 + 22 +: 12]};
          end
          acc_state <= ACC_HOLD;
        end
        default: begin
          if (!acc_valid) begin
            acc_state <= ACC_IDLE;
          end
        end
      endcase
    end
  end

  // clock enable of the controller, one cycle ahead
  assign wake = walk_state != WALK_IDLE || start_found || (|releasing) || (mbr_up_q != up_last) || (|(~mbr_up_q & ~out_of_service))
             || cmd_valid || cmd_count != 5'd0 || acc_valid || acc_state != ACC_IDLE || sweep_due || (sweep_timer == 4'd14 && !map_clean)
             || (|engine_busy) || (|reserved) || w3_valid || (|walk_choice_valid) || (|release_member) || disp_valid || edit_valid || v0_valid || v1_valid || r1_valid || r2_valid
             || (|engine_eval_valid) || (|(inserted & out_of_service));


  // Bank and ring manager clock enables, a cycle ahead
  // An engine reads only from READ, which it enters from LOCK or with a sweep job, and it edits the
  // ring only when it holds its lock or runs a failover. A sweep of a word without a live marker
  // therefore neither locks nor wakes the ring manager.
  always_comb begin
    map_wake = '0;
    queue_wake = '0;
    if (walk_state != WALK_IDLE || start_found) begin
      map_wake = '1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_read_request[e] || engine_lock_request[e]) begin
        map_wake[engine_bucket[e*10 +: 2]] = 1'b1;
        if (engine_read_count_needed[e]) begin
          queue_wake[engine_bucket[e*10 +: 2]] = 1'b1;
        end
      end
    end
    if (|job_load) begin
      map_wake[job_bucket[1:0]] = 1'b1;
      if (job_kind == JOB_MOVE) begin
        queue_wake[job_bucket[1:0]] = 1'b1;
      end
    end
    if (acc_valid || acc_state != ACC_IDLE) begin
      map_wake[acc_bank] = 1'b1;
      queue_wake[acc_bank] = 1'b1;
    end
  end

  assign ring_wake = walk_state != WALK_IDLE || start_found || edit_valid || (|(engine_failover | engine_lock_request | (engine_lock_held & engine_busy)));

endmodule
