// Unit test of pq_cdc behind pq_ahb_regs, with both resets at random moments and swept over a crossing
`timescale 1ns/1ps

module pq_cdc_tb;

  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fabric_rst_raw = 1'b0;
  logic core_rst_raw = 1'b0;
  logic fabric_rst_n;
  logic core_rst_n;

  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = '0;
  logic HWRITE = 1'b0;
  logic [2:0] HSIZE = 3'b010;
  logic [31:0] HWDATA = '0;
  logic HREADY;
  logic [31:0] HRDATA;
  logic HREADYOUT;
  logic HRESP;

  logic req_start;
  logic req_write;
  logic [11:0] req_addr;
  logic [9:0] req_index;
  logic [13:0] req_command;
  logic req_done;
  logic req_error;
  logic [31:0] req_rdata;
  logic status_core_ready;
  logic status_table_busy;
  logic [1023:0] table_value;
  logic table_write;

  logic [1023:0] failover_table;
  logic table_loaded;
  logic cmd_valid;
  logic [9:0] cmd_bucket;
  logic [3:0] cmd_member;
  logic cmd_ready = 1'b0;
  logic acc_valid;
  logic [11:0] acc_addr;
  logic [9:0] acc_index;
  logic acc_done = 1'b0;
  logic [31:0] acc_rdata = '0;
  logic acc_error = 1'b0;
  logic core_ready = 1'b0;
  logic mbist_start;
  logic bist_active = 1'b0;
  logic mbist_done = 1'b0;
  logic mbist_fail = 1'b0;
  logic [11:0] mbist_fail_macro = '0;

  int passed = 0;
  int failed = 0;

  initial begin
    #0.3;
    forever #1.0 fabric_clk = !fabric_clk;
  end
  always #0.5555 core_clk = !core_clk;
  assign HREADY = HREADYOUT;

  pq_reset_sync u_fabric_rst (.clk (fabric_clk), .rst_n_in (fabric_rst_raw), .test_mode (1'b0), .rst_n_out (fabric_rst_n));
  pq_reset_sync u_core_rst (.clk (core_clk), .rst_n_in (core_rst_raw), .test_mode (1'b0), .rst_n_out (core_rst_n));

  pq_ahb_regs u_regs (
    .clk (fabric_clk), .rst_n (fabric_rst_n), .test_enable (1'b0),
    .HSEL, .HADDR, .HTRANS, .HWRITE, .HSIZE, .HWDATA, .HREADY, .HRDATA, .HREADYOUT, .HRESP,
    .req_start, .req_write, .req_addr, .req_index, .req_command, .req_done, .req_error, .req_rdata,
    .status_core_ready, .status_table_busy, .table_value, .table_write);

  pq_cdc dut (
    .fabric_clk, .fabric_rst_n, .core_clk, .core_rst_n, .test_enable (1'b0),
    .req_start, .req_write, .req_addr, .req_index, .req_command, .req_done, .req_error, .req_rdata,
    .status_core_ready, .status_table_busy, .table_value, .table_write,
    .failover_table, .table_loaded, .cmd_valid, .cmd_bucket, .cmd_member, .cmd_ready,
    .acc_valid, .acc_addr, .acc_index, .acc_done, .acc_rdata, .acc_error, .core_ready,
    .mbist_start, .bist_active, .mbist_done, .mbist_fail, .mbist_fail_macro);

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // ---------------------------------------------------------------- stand-in core
  int ready_count = 0;
  int bist_count = 0;
  int stall_count = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int delivered [int];

  always @(negedge core_rst_n) core_resets++;
  always @(negedge fabric_rst_n) fabric_resets++;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_count <= 0;
      core_ready <= 1'b0;
      acc_done <= 1'b0;
      cmd_ready <= 1'b0;
      stall_count <= 0;
      bist_active <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      // memories clear after the reset and after a self-test
      if (bist_active) begin
        ready_count <= 0;
      end else if (ready_count < 30) begin
        ready_count <= ready_count + 1;
      end
      core_ready <= (ready_count >= 30) && !bist_active;
      if (mbist_start) begin
        bist_active <= 1'b1;
        bist_count <= 40;
      end else if (bist_active) begin
        bist_count <= bist_count - 1;
        if (bist_count == 1) begin
          bist_active <= 1'b0;
          mbist_done <= 1'b1;
        end
      end

      acc_done <= 1'b0;
      if (acc_valid && !acc_done && $urandom_range(3) == 0) begin
        acc_done <= 1'b1;
        acc_rdata <= {acc_addr, acc_index, 10'h155};
        acc_error <= !core_ready;
      end
      // the command queue is sometimes full for a long time
      if (stall_count != 0) begin
        stall_count <= stall_count - 1;
        cmd_ready <= 1'b0;
      end else if ($urandom_range(199) == 0) begin
        stall_count <= $urandom_range(120, 20);
        cmd_ready <= 1'b0;
      end else begin
        cmd_ready <= ($urandom_range(1) == 0);
      end
      if (cmd_valid && cmd_ready) begin
        int key;
        key = {cmd_member, cmd_bucket};
        if (delivered.exists(key)) begin
          delivered[key]++;
        end else begin
          delivered[key] = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- core half clock
  // The core half runs behind its own clock gate, which must let through the edge that takes a
  // request and the edge that takes a table toggle, each in the cycle after the synchronised
  // toggle changes.
  bit take_due = 0;
  bit table_due = 0;
  int takes_seen = 0;

  always @(posedge core_clk) begin
    if (take_due && core_rst_n) begin
      takes_seen++;
      check(dut.busy, "request not taken on the edge after its toggle");
    end
    if (table_due && core_rst_n) begin
      check(dut.table_seen == dut.table_toggle_sync || dut.core_hold, "table toggle not taken on the edge after it changed");
    end
    take_due = core_rst_n && dut.capture;
    table_due = core_rst_n && dut.table_capture;
  end

  // ---------------------------------------------------------------- table order
  logic [1023:0] history [$];
  int history_at = 0;
  logic [1023:0] core_last;

  always @(posedge fabric_clk) begin
    if (history.size() == 0 || table_value != history[history.size() - 1]) begin
      history.push_back(table_value);
    end
  end

  always @(posedge core_clk) begin
    if (failover_table !== core_last) begin
      int found;
      found = -1;
      for (int i = history_at; i < history.size(); i++) begin
        if (history[i] == failover_table) begin
          found = i;
          break;
        end
      end
      if ($time > 100) begin
        check(found >= 0, "core table copy is not a later state of the fabric copy");
      end
      if (found >= 0) begin
        history_at = found;
      end
      core_last = failover_table;
    end
  end

  // ---------------------------------------------------------------- AHB master
  // Outcome: 0 OKAY, 1 ERROR, 2 abandoned by a fabric reset.
  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int outcome);
    int resets_at_start;
    while (!fabric_rst_n) begin
      @(negedge fabric_clk);
    end
    resets_at_start = fabric_resets;
    @(negedge fabric_clk);
    HSEL = 1'b1;
    HADDR = addr;
    HTRANS = 2'b10;
    HWRITE = write;
    @(negedge fabric_clk);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWDATA = wdata;
    while (!HREADYOUT) begin
      @(negedge fabric_clk);
    end
    rdata = HRDATA;
    outcome = HRESP ? 1 : 0;
    if (fabric_resets != resets_at_start) begin
      outcome = 2;
    end
  endtask

  int next_command = 0;
  int command_outcome [int];
  int command_core_resets [int];
  int okay_reads = 0;
  int okay_commands = 0;
  int error_commands = 0;
  int lost_commands = 0;
  int table_writes = 0;
  logic [9:0] map_index = '0;
  int index_resets = 0;

  task automatic issue_command();
    int key;
    int outcome;
    int resets;
    logic [31:0] data;
    key = next_command;
    next_command++;
    resets = core_resets;
    transfer(12'h00C, 1, {12'd0, key[13:10], 6'd0, key[9:0]}, data, outcome);
    command_outcome[key] = outcome;
    command_core_resets[key] = core_resets - resets;
  endtask

  task automatic random_access();
    int choice;
    int outcome;
    logic [31:0] data;
    logic [11:0] addr;
    if (fabric_resets != index_resets) begin
      map_index = '0;
      index_resets = fabric_resets;
    end
    choice = $urandom_range(99);
    if (choice < 35) begin
      issue_command();
    end else if (choice < 60) begin
      addr = 12'h100 + 12'(4 * $urandom_range(31));
      transfer(addr, 1, $urandom, data, outcome);
      table_writes++;
    end else if (choice < 65) begin
      logic [9:0] value;
      value = 10'($urandom);
      transfer(12'h010, 1, {22'd0, value}, data, outcome);
      if (outcome == 0) begin
        map_index = value;
      end
    end else if (choice < 66) begin
      transfer(12'h020, 1, 32'h1, data, outcome);
    end else begin
      addr = ($urandom_range(1) == 0) ? 12'h014 : 12'h240 + 12'(4 * $urandom_range(15));
      transfer(addr, 0, 32'h0, data, outcome);
      if (fabric_resets != index_resets) begin
        outcome = 2;
      end
      if (outcome == 0) begin
        okay_reads++;
        check(data == {addr, map_index, 10'h155}, $sformatf("read %h gave %h", addr, data));
      end
    end
  endtask

  // ---------------------------------------------------------------- resets
  task automatic pulse_fabric(input real length);
    fabric_rst_raw = 1'b0;
    #(length);
    fabric_rst_raw = 1'b1;
  endtask

  task automatic pulse_core(input real length);
    core_rst_raw = 1'b0;
    #(length);
    core_rst_raw = 1'b1;
  endtask

  task automatic random_reset();
    int which;
    real length;
    which = $urandom_range(2);
    length = 64.0 + $urandom_range(100);
    if (which == 0) begin
      pulse_fabric(length);
    end else if (which == 1) begin
      pulse_core(length);
    end else begin
      fork
        pulse_fabric(length);
        begin
          #($urandom_range(80));
          pulse_core(64.0 + $urandom_range(60));
        end
      join
    end
  endtask

  // After a quiet spell the core must answer again and the copy must be loaded.
  task automatic settle_and_check(input string what);
    logic [31:0] data;
    int outcome;
    #1500;
    transfer(12'h004, 0, 32'h0, data, outcome);
    check(outcome == 0 && data[0] == 1'b1 && data[1] == 1'b0, {what, ": not ready or table busy after the reset"});
    check(table_loaded && failover_table == table_value, {what, ": core copy differs after settling"});
    transfer(12'h014, 0, 32'h0, data, outcome);
    check(outcome == 0, {what, ": core read refused after settling"});
  endtask

  bit random_phase_done = 0;

  initial begin
    #200;
    fabric_rst_raw = 1'b1;
    core_rst_raw = 1'b1;
    #500;
    settle_and_check("power-up");

    // random traffic with random resets
    fork
      begin
        while (!random_phase_done) begin
          random_access();
        end
      end
      begin
        for (int episode = 0; episode < 60; episode++) begin
          #($urandom_range(1500, 100));
          random_reset();
        end
        random_phase_done = 1;
      end
    join
    settle_and_check("random phase");

    // sweep each reset over the whole crossing of one command, in steps of 0.35 ns
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 100; step++) begin
        fork
          issue_command();
          begin
            #(0.35 * step);
            if (kind == 0) begin
              pulse_fabric(64.0);
            end else if (kind == 1) begin
              pulse_core(64.0);
            end else begin
              fork
                pulse_fabric(64.0);
                pulse_core(64.0);
              join
            end
          end
        join
        #300;
      end
      settle_and_check($sformatf("sweep %0d", kind));
    end

    // every command delivered at most once, whole, and only if it was issued
    foreach (delivered[key]) begin
      check(command_outcome.exists(key), $sformatf("command %h delivered but never issued", key));
      check(delivered[key] == 1, $sformatf("command %h delivered %0d times", key, delivered[key]));
    end
    foreach (command_outcome[key]) begin
      if (command_outcome[key] == 0) begin
        okay_commands++;
        check(delivered.exists(key), $sformatf("command %h answered OKAY but not delivered", key));
      end else if (command_outcome[key] == 1) begin
        error_commands++;
        if (command_core_resets[key] == 0) begin
          check(!delivered.exists(key), $sformatf("command %h refused but delivered", key));
        end
      end else begin
        lost_commands++;
      end
    end
    check(okay_reads > 200, $sformatf("only %0d reads answered", okay_reads));
    check(okay_commands > 200, $sformatf("only %0d commands answered", okay_commands));
    check(lost_commands > 50, $sformatf("only %0d commands cut by a fabric reset", lost_commands));
    check(history_at > 100, $sformatf("table copy moved through only %0d states", history_at));
    check(takes_seen > 200, $sformatf("only %0d requests taken", takes_seen));
    $display("%0d reads, %0d commands OKAY, %0d ERROR, %0d cut, %0d table states, %0d core and %0d fabric resets",
             okay_reads, okay_commands, error_commands, lost_commands, history_at, core_resets, fabric_resets);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
