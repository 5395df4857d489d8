// Relink engine: one bucket move, planned move or marker sweep at a time. The engine locks its
// bucket, reads the map word (a failover job brings the walker's read), has the relink controller
// choose the new member and check the marker, and hands one edit to the relink controller, which
// keeps the lock until the ring manager takes it. The word is kept current from the ring manager's
// write lanes from the moment it arrives.
module pq_relink (
  input  logic          clk,
  input  logic          rst_n,

  // job
  input  logic          job_load,
  input  logic [1:0]    job_kind,
  input  logic [9:0]    job_bucket,
  input  logic [31:0]   job_word,
  input  logic [3:0]    job_member,
  output logic          busy,
  output logic          failover_busy,
  output logic          sweep_clean,

  // bucket lock
  output logic          lock_request,
  input  logic          lock_grant,
  output logic          lock_held,
  output logic [9:0]    bucket,

  // map and queue-table read, through the controller
  output logic          read_request,
  output logic          read_count_needed,
  input  logic          read_grant,
  input  logic          read_valid,
  input  logic [31:0]   read_map,
  input  logic [11:0]   read_count,

  // member choice and marker check, through the controller
  output logic          eval_request,
  output logic [3:0]    eval_member,
  output logic [3:0]    eval_word_member,
  output logic [17:0]   eval_marker,
  input  logic          eval_grant,
  input  logic          eval_valid,
  input  logic          walk_choice_valid,
  input  logic          walk_choice_found,
  input  logic [3:0]    walk_choice_target,
  input  logic          eval_found,
  input  logic [3:0]    eval_target,
  input  logic          eval_held,
  input  logic          eval_member_up,
  input  logic [12:0]   eval_deq_count,

  // edit to the ring manager
  output logic          edit_request,
  output logic [1:0]    edit_op,
  output logic [31:0]   edit_word,
  output logic [3:0]    edit_target,
  output logic          edit_arm,
  input  logic          edit_grant,

  // ring manager write lanes of the last cycle
  input  logic [3:0]    lane_q_valid,
  input  logic [39:0]   lane_q_bucket,
  input  logic [127:0]  lane_q_word
);

  import pq_pkg::*;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOCK = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] EVAL = 3'd4;
  localparam logic [2:0] CHOSEN = 3'd5;
  localparam logic [2:0] EDIT = 3'd6;
  localparam logic [2:0] FAILOVER = 3'd7;

  logic [2:0]  state;
  logic [1:0]  kind;
  logic [3:0]  member;
  map_word_t   word;
  logic [11:0] count;
  logic [9:0]  watched;
  logic [3:0]  lane_match;
  logic        lane_hit;
  map_word_t   lane_hit_word;
  map_word_t   word_in;

  logic        found;
  logic [3:0]  target;
  logic        held;
  logic        member_up;
  logic [12:0] deq_count;
  logic        changes;
  logic        locked;
  logic        asked;
  logic        chosen;
  logic        stale;
  logic        walk_wait;
  map_word_t   new_word;

  // Writes are taken from the delayed lanes, a cycle after the ring manager makes them, which keeps
  // its decision off this path. A word read from a bank misses exactly the writes made in the two
  // cycles before it returns: the older pair is on the delayed lanes at arrival, the newer a cycle
  // later. The edit register takes this cycle's lanes itself.
  assign watched = job_load ? job_bucket : bucket;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_match[lane] = lane_q_valid[lane] && lane_q_bucket[lane*10 +: 10] == watched;
    end
    lane_hit = |lane_match;
    lane_hit_word = map_word_t'(lane_q_word[31:0]);
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_match[lane]) begin
        lane_hit_word = map_word_t'(lane_q_word[lane*32 +: 32]);
      end
    end
  end

  always_comb begin
    if (job_load) begin
      word_in = map_word_t'(job_word);
    end else if (read_valid) begin
      word_in = map_word_t'(read_map);
    end else begin
      word_in = word;
    end
    if (lane_hit) begin
      word_in = lane_hit_word;
    end
  end

  // A failover job asks for its lock and its member choice together, and a sweep takes the lock
  // only when it has a marker to clear, so a sweep never holds up traffic on a bucket without one.
  // If the word changes before the lock is granted, the choice is made again (a sweep reads again).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      locked <= 1'b0;
      asked <= 1'b0;
      chosen <= 1'b0;
      stale <= 1'b0;
      walk_wait <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          locked <= 1'b0;
          asked <= 1'b0;
          chosen <= 1'b0;
          stale <= 1'b0;
          // A failover job's member choice comes from the walker two cycles after the job, unless
          // the word changed on its way.
          walk_wait <= 1'b0;
          if (job_load && job_kind == JOB_FAILOVER) begin
            asked <= !lane_hit;
            walk_wait <= !lane_hit;
          end
          if (job_load) begin
            case (job_kind)
              JOB_FAILOVER: state <= FAILOVER;
              JOB_MOVE: state <= LOCK;
              default: state <= READ;
            endcase
          end
        end
        FAILOVER: begin
          if (lock_grant) begin
            locked <= 1'b1;
          end
          if (eval_grant) begin
            asked <= 1'b1;
          end
          if (walk_choice_valid) begin
            walk_wait <= 1'b0;
          end
          if (lane_hit && !locked && chosen) begin
            chosen <= 1'b0;
            asked <= 1'b0;
          end else if (lane_hit && !locked && walk_wait && !walk_choice_valid) begin
            walk_wait <= 1'b0;
            asked <= 1'b0;
          end else if (lane_hit && !locked && (asked || eval_grant) && !eval_valid && !walk_wait) begin
            stale <= 1'b1;
          end
          if (eval_valid || (walk_choice_valid && walk_wait)) begin
            if (stale || (lane_hit && !locked)) begin
              asked <= 1'b0;
              stale <= 1'b0;
            end else begin
              chosen <= 1'b1;
            end
          end
          if ((locked || lock_grant) && chosen && !(lane_hit && !locked)) begin
            state <= EDIT;
          end
        end
        LOCK: begin
          if (lock_grant) begin
            locked <= 1'b1;
            stale <= 1'b0;
            state <= (kind == JOB_SWEEP && !stale && !lane_hit) ? EDIT : READ;
          end else if (lane_hit) begin
            stale <= 1'b1;
          end
        end
        READ: begin
          stale <= 1'b0;
          if (read_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (sweep_clean) begin
            state <= IDLE;
          end else if (read_valid) begin
            state <= EVAL;
          end
        end
        EVAL: begin
          if (lane_hit && !locked) begin
            stale <= 1'b1;
          end
          if (eval_grant) begin
            state <= CHOSEN;
          end
        end
        CHOSEN: begin
          if (lane_hit && !locked) begin
            stale <= 1'b1;
          end
          if (eval_valid) begin
            state <= EDIT;
          end
        end
        default: begin
          if (lane_hit && !locked) begin
            stale <= 1'b1;
          end
          if (!changes || edit_grant) begin
            state <= IDLE;
          end else if (!locked) begin
            state <= LOCK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      kind <= job_kind;
      bucket <= job_bucket;
      member <= job_member;
    end
    if (job_load || state != IDLE) begin
      word <= word_in;
    end
    if (read_valid) begin
      count <= read_count;
    end
    if (walk_choice_valid && walk_wait) begin
      found <= walk_choice_found;
      target <= walk_choice_target;
    end
    if (eval_valid) begin
      found <= eval_found;
      target <= eval_target;
      held <= eval_held;
      member_up <= eval_member_up;
      deq_count <= eval_deq_count;
    end
  end

  assign busy = state != IDLE;
  assign failover_busy = busy && kind == JOB_FAILOVER;

  // A swept word without a marker has nothing to clear, so the engine is free as soon as it
  // arrives, without a turn at the member choice.
  assign sweep_clean = state == WAIT && read_valid && kind == JOB_SWEEP && !word_in.drain_valid;

  assign lock_request = state == LOCK || (state == FAILOVER && !locked);
  assign lock_held = locked;
  assign read_request = state == READ;
  assign read_count_needed = kind == JOB_MOVE;
  assign eval_request = state == EVAL || (state == FAILOVER && !asked);

  // a planned move resolves its command's member, a failover the member that the bucket maps to
  assign eval_member = (kind == JOB_MOVE) ? member : word.member;
  assign eval_word_member = word.member;
  assign eval_marker = word[31:14];

  // edit of each job
  always_comb begin
    new_word = word;
    edit_op = EDIT_WRITE;
    edit_target = target;
    edit_arm = 1'b1;
    changes = 1'b0;
    case (kind)
      JOB_FAILOVER: begin
        edit_op = EDIT_INSERT;
        edit_target = found ? target : word.member;
        new_word.member = edit_target;
        edit_arm = edit_target != member;
        changes = 1'b1;
      end
      JOB_MOVE: begin
        new_word.member = target;
        changes = found && target != word.member;
        if (count == 12'd0 && !held && member_up) begin
          new_word.drain_valid = 1'b1;
          new_word.drain_member = word.member;
          new_word.drain_count = deq_count;
        end
      end
      default: begin
        new_word.drain_valid = 1'b0;
        changes = word.drain_valid && !held;
      end
    endcase
  end

  assign edit_request = state == EDIT && changes && locked;

  // The edit carries the link of the delayed lanes, which the word takes only at the next edge.
  // No job is loaded in EDIT, so the lanes are matched against this job's bucket.
  always_comb begin
    edit_word = new_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_match[lane]) begin
        edit_word[13:4] = lane_q_word[lane*32 + 4 +: 10];
      end
    end
  end

endmodule
