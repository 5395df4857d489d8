// Crossings between the fabric and core clocks, and the core's copy of the failover table.
// Register accesses and table snapshots cross as toggle requests with acknowledge toggles back, each
// through a two-flop synchroniser, and the receiver captures the sender's held data under an enable
// that follows from the synchronised toggle. A reset of either domain first blocks the core half, then
// clears the fabric half, and only then releases the core half, so a word is never captured while its
// sender changes it. The table crosses as a whole snapshot, so the core copy only takes states that
// the fabric copy really had, in write order.
module pq_cdc (
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          test_enable,

  input  logic          req_start,
  input  logic          req_write,
  input  logic [11:0]   req_addr,
  input  logic [9:0]    req_index,
  input  logic [13:0]   req_command,
  output logic          req_done,
  output logic          req_error,
  output logic [31:0]   req_rdata,
  output logic          status_core_ready,
  output logic          status_table_busy,
  input  logic [1023:0] table_value,
  input  logic          table_write,

  output logic [1023:0] failover_table,
  output logic          table_loaded,
  output logic          table_update,
  output logic          cmd_valid,
  output logic [9:0]    cmd_bucket,
  output logic [3:0]    cmd_member,
  input  logic          cmd_ready,
  output logic          acc_valid,
  output logic [11:0]   acc_addr,
  output logic [9:0]    acc_index,
  input  logic          acc_done,
  input  logic [31:0]   acc_rdata,
  input  logic          acc_error,
  input  logic          core_ready,
  output logic          mbist_start,
  input  logic          bist_active,
  input  logic          mbist_done,
  input  logic          mbist_fail,
  input  logic [11:0]   mbist_fail_macro
);

  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;

  // ---------------------------------------------------------------- fabric half

  logic          fabric_hold;
  logic          fabric_wait;
  logic [1:0]    clear_count;
  logic          fabric_run;
  logic          hold_enter;

  logic          access_toggle;
  logic          access_pending;
  logic          access_ack_seen;
  logic          held_write;
  logic [11:0]   held_addr;
  logic [9:0]    held_index;
  logic [13:0]   held_command;
  logic          answer_event;

  logic          table_toggle;
  logic          table_ack_seen;
  logic          table_dirty;
  logic          table_in_flight;
  logic          table_load;
  logic          snapshot_on;
  logic          snapshot_clk;
  logic [1023:0] snapshot;

  logic          core_hold_sync;
  logic          core_resetting_sync;
  logic          access_ack_sync;
  logic          table_ack_sync;
  logic          core_ready_sync;

  // core half signals seen by the fabric half
  logic          core_hold;
  logic          core_resetting;
  logic          access_ack;
  logic          table_ack;
  logic          ready_flag;
  logic          answer_error;
  logic [31:0]   answer_data;

  pq_sync #(.WIDTH(5)) u_fabric_sync (
    .clk (fabric_clk),
    .d   ({core_hold, core_resetting, access_ack, table_ack, ready_flag}),
    .q   ({core_hold_sync, core_resetting_sync, access_ack_sync, table_ack_sync, core_ready_sync})
  );

  // Hold entry. The fabric half holds on its own reset and whenever the core half blocks without being
  // asked, which only a core reset does. It clears its toggles once the core half is seen blocked.
  assign fabric_run = fabric_rst_n && !fabric_hold && !fabric_wait;
  assign hold_enter = !fabric_rst_n || core_resetting_sync || (!fabric_wait && core_hold_sync);

  // The hold state is reset like any other flop, so it starts known, and the clear count starts from
  // the release, which only delays the end of the hold by the count.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_hold <= 1'b1;
      fabric_wait <= 1'b0;
      clear_count <= 2'd0;
    end else if (!fabric_hold && hold_enter) begin
      fabric_hold <= 1'b1;
      fabric_wait <= 1'b0;
      clear_count <= 2'd0;
    end else if (fabric_hold) begin
      if (!core_hold_sync) begin
        clear_count <= 2'd0;
      end else if (clear_count != 2'd3) begin
        clear_count <= clear_count + 2'd1;
      end
      if (fabric_rst_n && core_hold_sync && !core_resetting_sync && clear_count == 2'd3) begin
        fabric_hold <= 1'b0;
        fabric_wait <= 1'b1;
      end
    end else if (fabric_wait && !core_hold_sync) begin
      fabric_wait <= 1'b0;
    end
  end

  // access requests
  assign answer_event = fabric_run && access_pending && (access_ack_sync != access_ack_seen);

  always_ff @(posedge fabric_clk) begin
    if (fabric_hold && core_hold_sync) begin
      access_toggle <= 1'b0;
    end else if (req_start && fabric_run) begin
      access_toggle <= !access_toggle;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_run) begin
      access_ack_seen <= access_ack_sync;
    end else if (answer_event) begin
      access_ack_seen <= access_ack_sync;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (req_start && fabric_run) begin
      held_write <= req_write;
      held_addr <= req_addr;
      held_index <= req_index;
      held_command <= req_command;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      access_pending <= 1'b0;
      req_done <= 1'b0;
      req_error <= 1'b0;
    end else if (req_start) begin
      access_pending <= fabric_run;
      req_done <= !fabric_run;
      req_error <= !fabric_run;
    end else if (access_pending && !fabric_run) begin
      access_pending <= 1'b0;
      req_done <= 1'b1;
      req_error <= 1'b1;
    end else if (answer_event) begin
      access_pending <= 1'b0;
      req_done <= 1'b1;
      req_error <= answer_error;
    end else begin
      req_done <= 1'b0;
      req_error <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (answer_event) begin
      req_rdata <= answer_data;
    end
  end

  // table snapshots
  assign table_load = fabric_run && table_dirty && !table_in_flight;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_run) begin
      table_dirty <= 1'b1;
      table_in_flight <= 1'b0;
      table_ack_seen <= table_ack_sync;
    end else begin
      table_dirty <= table_write || (table_dirty && !table_load);
      if (table_load) begin
        table_in_flight <= 1'b1;
      end else if (table_ack_sync != table_ack_seen) begin
        table_in_flight <= 1'b0;
        table_ack_seen <= table_ack_sync;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_hold && core_hold_sync) begin
      table_toggle <= 1'b0;
    end else if (table_load) begin
      table_toggle <= !table_toggle;
    end
  end

  // The snapshot gate leaves out the reset term of fabric_run, so its enable comes from four flops
  // and not through the reset tree. The only extra capture is on the first edge of a fabric reset,
  // while no snapshot is in flight, and the reload after the reset takes a new one anyway.
  assign snapshot_on = table_dirty && !table_in_flight && !fabric_hold && !fabric_wait;

  pq_clock_gate u_snapshot_gate (
    .clk         (fabric_clk),
    .enable      (snapshot_on),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= table_value;
  end

  assign status_core_ready = core_ready_sync && fabric_run;
  assign status_table_busy = table_dirty || table_in_flight || !fabric_run;

  // ---------------------------------------------------------------- core half

  logic          fabric_hold_sync;
  logic          access_toggle_sync;
  logic          table_toggle_sync;

  logic          hold_seen;
  logic          access_seen;
  logic          table_seen;
  logic          capture;
  logic          busy;
  logic          decided;
  logic          stale;
  logic          taken_write;
  logic [11:0]   taken_addr;
  logic [13:0]   taken_command;
  logic          answer;
  logic          answer_fail;
  logic [31:0]   answer_word;
  logic          core_usable;
  logic          table_capture;
  logic          table_clk;
  logic [1023:0] table_copy;
  logic          access_change;
  logic          table_change;
  logic          core_awake;
  logic          core_gated_clk;

  pq_sync #(.WIDTH(3)) u_core_sync (
    .clk (core_clk),
    .d   ({fabric_hold, access_toggle, table_toggle}),
    .q   ({fabric_hold_sync, access_toggle_sync, table_toggle_sync})
  );

  // Core half clock. It runs in reset, while either half holds, while an access is served and
  // on a toggle of either request. The toggle compares are the only logic after the flops, because
  // the gate sees an early clock; the flop adds the cycle that follows each of them. The first edge
  // of a core reset is lost here, so the half clears an edge after the others.
  assign access_change = access_toggle_sync != access_seen;
  assign table_change = table_toggle_sync != table_seen;

  always_ff @(posedge core_clk) begin
    core_awake <= !core_rst_n || core_hold || core_resetting || fabric_hold_sync || busy || access_change;
  end

  pq_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_awake || fabric_hold_sync || access_change || table_change),
    .test_enable (test_enable),
    .gated_clk   (core_gated_clk)
  );

  // Blocking. The core half blocks on its own reset or when the fabric half holds, and it is released
  // only after it has seen the fabric hold rise and fall again, that is after the fabric half is clear.
  // The resetting flag stays up until the fabric half is seen holding, so even a short core reset
  // cannot be missed by the slower fabric clock.
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
      hold_seen <= fabric_hold_sync;
      core_resetting <= 1'b1;
    end else begin
      if (fabric_hold_sync) begin
        core_resetting <= 1'b0;
      end
      if (!core_hold) begin
        if (fabric_hold_sync) begin
          core_hold <= 1'b1;
          hold_seen <= 1'b1;
        end
      end else if (fabric_hold_sync) begin
        hold_seen <= 1'b1;
      end else if (hold_seen) begin
        core_hold <= 1'b0;
        hold_seen <= 1'b0;
      end
    end
  end

  // access capture and service
  assign capture = !core_hold && !busy && access_change;
  assign core_usable = core_ready && table_loaded && !bist_active;

  always_ff @(posedge core_gated_clk) begin
    if (core_hold || capture) begin
      access_seen <= access_toggle_sync;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (capture) begin
      taken_write <= held_write;
      taken_addr <= held_addr;
      acc_index <= held_index;
      taken_command <= held_command;
    end
  end

  always_comb begin
    answer = 1'b0;
    answer_fail = 1'b0;
    answer_word = '0;
    if (busy && !decided) begin
      if (!core_usable) begin
        answer = 1'b1;
        answer_fail = 1'b1;
      end else if (taken_write && taken_addr == ADDR_MBIST_CTRL) begin
        answer = 1'b1;
      end else if (!taken_write && taken_addr == ADDR_MBIST_STATUS) begin
        answer = 1'b1;
        answer_word = {4'd0, mbist_fail_macro, 13'd0, mbist_fail, mbist_done, bist_active};
      end
    end else if (acc_valid && acc_done) begin
      answer = 1'b1;
      answer_fail = acc_error;
      answer_word = acc_rdata;
    end else if (cmd_valid && cmd_ready) begin
      answer = 1'b1;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      decided <= 1'b0;
      stale <= 1'b0;
      acc_valid <= 1'b0;
      cmd_valid <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      if (capture) begin
        busy <= 1'b1;
        decided <= 1'b0;
        stale <= 1'b0;
      end else if (busy) begin
        if (core_hold) begin
          stale <= 1'b1;
        end
        if (!decided) begin
          decided <= 1'b1;
          acc_valid <= !answer && !taken_write;
          cmd_valid <= !answer && taken_write;
          mbist_start <= answer && !answer_fail && taken_write && taken_command[0];
        end else begin
          if (acc_done) begin
            acc_valid <= 1'b0;
          end
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
          end
        end
        if (answer) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // The acknowledge toggles have no reset. Resetting one would look like an answer to the fabric
  // half, which may see the toggle a cycle before it sees the core half blocked.
  always_ff @(posedge core_gated_clk) begin
    if (core_rst_n && busy && answer && !stale && !core_hold) begin
      access_ack <= !access_ack;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (answer) begin
      answer_error <= answer_fail;
      answer_data <= answer_word;
    end
  end

  assign acc_addr = taken_addr;
  assign cmd_bucket = taken_command[9:0];
  assign cmd_member = taken_command[13:10];

  // table capture
  assign table_capture = !core_hold && table_change;

  always_ff @(posedge core_gated_clk) begin
    if (core_hold || table_capture) begin
      table_seen <= table_toggle_sync;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n || core_hold) begin
      table_loaded <= 1'b0;
    end else if (table_capture) begin
      table_loaded <= 1'b1;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (table_capture) begin
      table_ack <= !table_ack;
    end
  end

  pq_clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (table_capture),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_copy <= snapshot;
  end

  assign failover_table = table_copy;
  assign table_update = table_capture;

  // status toward the fabric
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= core_usable && !core_hold;
    end
  end

endmodule
