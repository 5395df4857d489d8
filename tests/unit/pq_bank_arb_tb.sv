// Unit test of pq_bank_arb with each of its macro wrappers
`timescale 1ns/1ps

module bank_arb_harness #(
  parameter int KIND = 0,
  parameter int SEED = 1
) ();

  localparam int DUAL = (KIND == 2) ? 1 : 0;
  localparam int INIT = (KIND == 0) ? 1 : ((KIND == 1) ? 2 : 0);
  localparam int DATA_W = (KIND == 0) ? 34 : ((KIND == 1) ? 32 : 64);
  localparam int ADDR_W = (KIND == 2) ? 7 : 8;
  localparam int ROWS = 2 ** ADDR_W;
  localparam int N_RD = 4;
  localparam int N_WR = 2;
  localparam int DEPTH = 4;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [N_RD-1:0] rd_req = '0;
  logic [N_RD*ADDR_W-1:0] rd_addr = '0;
  logic [N_RD-1:0] rd_gnt;
  logic [N_RD-1:0] rd_valid;
  logic [DATA_W-1:0] rd_data;
  logic [N_WR-1:0] wr_req = '0;
  logic [N_WR*ADDR_W-1:0] wr_addr = '0;
  logic [N_WR*DATA_W-1:0] wr_data = '0;
  logic [N_WR*DATA_W-1:0] wr_mask = '0;
  logic [2:0] wr_room;
  logic wr_urgent = 1'b0;
  logic clear_done;
  logic ram_ce;
  logic ram_we;
  logic [ADDR_W-1:0] ram_addr;
  logic [DATA_W-1:0] ram_wdata;
  logic ram_ren;
  logic [ADDR_W-1:0] ram_raddr;
  logic ram_wen;
  logic [ADDR_W-1:0] ram_waddr;
  logic [DATA_W-1:0] ram_wmask;
  logic [DATA_W-1:0] ram_rdata;
  logic wake;
  logic read_wake;
  logic clock_on = 1'b1;
  logic gated_clk;
  logic read_clk;

  int passed = 0;
  int failed = 0;
  bit finished = 0;

  always #0.5 clk = !clk;

  // The arbiter runs behind one clock gate for both its halves. Its own wakes open the gate a
  // cycle ahead, and the requests of this cycle stand in for the requesters' wakes.
  always @(posedge clk) begin
    clock_on <= wake || read_wake || !rst_n;
  end

  assign read_clk = gated_clk;

  pq_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on || rd_req != '0 || wr_req != '0),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  pq_bank_arb #(
    .DATA_W (DATA_W),
    .ADDR_W (ADDR_W),
    .N_RD   (N_RD),
    .N_WR   (N_WR),
    .DEPTH  (DEPTH),
    .INIT   (INIT),
    .BANK   (1),
    .DUAL   (DUAL)
  ) dut (.clk (gated_clk), .*);

  if (KIND == 0) begin : g_queue
    pq_queue_ram u_ram (
      .clk (clk), .test_enable (1'b0), .ce (ram_ce), .we (ram_we), .addr (ram_addr),
      .wdata (ram_wdata), .rdata (ram_rdata), .bist_sel (1'b0), .bist_ce (1'b0),
      .bist_we (1'b0), .bist_addr (8'd0), .bist_wdata (34'd0));
  end else if (KIND == 1) begin : g_map
    pq_map_ram u_ram (
      .clk (clk), .test_enable (1'b0), .ce (ram_ce), .we (ram_we), .addr (ram_addr),
      .wdata (ram_wdata), .rdata (ram_rdata), .bist_sel (1'b0), .bist_ce (1'b0),
      .bist_we (1'b0), .bist_addr (8'd0), .bist_wdata (32'd0));
  end else begin : g_link
    pq_link_ram u_ram (
      .clk (clk), .test_enable (1'b0), .ren (ram_ren), .raddr (ram_raddr), .rdata (ram_rdata),
      .wen (ram_wen), .waddr (ram_waddr), .wdata (ram_wdata), .wmask (ram_wmask),
      .bist_sel (1'b0), .bist_ren (1'b0), .bist_raddr (7'd0), .bist_wen (1'b0),
      .bist_waddr (7'd0), .bist_wdata (64'd0));
  end

  // reference state
  logic [DATA_W-1:0] ref_mem [ROWS];
  logic [DATA_W-1:0] ref_known [ROWS];
  int occupancy = 0;
  logic [N_RD-1:0] grant_prev = '0;
  logic [ADDR_W-1:0] addr_prev = '0;
  bit check_valid = 0;
  logic [N_RD-1:0] check_grant = '0;
  logic [DATA_W-1:0] check_data = '0;
  logic [DATA_W-1:0] check_known = '0;
  int clear_cycles = 0;
  bit rst_prev = 0;

  // event counts that show the interesting cases were reached
  int late_bypass = 0;
  int masked_merge = 0;
  int urgent_block = 0;
  int full_block = 0;
  int clears_seen = 0;
  int reads_checked = 0;
  int gated_cycles = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) begin
        $display("FAIL kind %0d at %0t: %s", KIND, $time, what);
      end
    end
  endtask

  function automatic logic [DATA_W-1:0] init_word(input int row);
    logic [DATA_W-1:0] word;
    word = '0;
    if (INIT == 2) begin
      word[3:0] = row[3:0];
    end
    return word;
  endfunction

  function automatic int lowest(input logic [N_RD-1:0] v);
    for (int i = 0; i < N_RD; i++) begin
      if (v[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic blocked;
    logic [N_RD-1:0] expect_gnt;
    bit drain_expected;
    int writes;
    logic [ADDR_W-1:0] a;
    logic [DATA_W-1:0] m;

    if (!rst_n) begin
      occupancy = 0;
      check_valid = 0;
      grant_prev = '0;
      clear_cycles = 0;
      for (int r = 0; r < ROWS; r++) begin
        ref_mem[r] = init_word(r);
        ref_known[r] = (INIT != 0) ? '1 : '0;
      end
      check(rd_gnt == '0, "grant during reset");
      if (DUAL != 0) begin
        check(!ram_ren && !ram_wen, "macro enabled during reset");
      end else begin
        check(!ram_ce, "macro enabled during reset");
      end
    end else begin
      // read data of the grant two cycles back
      check(rd_valid == (check_valid ? check_grant : '0), "rd_valid");
      if (check_valid) begin
        reads_checked++;
        check(((rd_data ^ check_data) & check_known) == '0, $sformatf("rd_data %h expected %h known %h", rd_data, check_data, check_known));
      end

      // A closed gate needs an idle arbiter: nothing buffered, no clear and no read in flight.
      if (!clock_on && rd_req == '0 && wr_req == '0) begin
        gated_cycles++;
        check(occupancy == 0 && clear_done && !check_valid && grant_prev == '0, "clock gated with work left");
      end

      // clear length
      if (!clear_done) begin
        clear_cycles++;
      end
      if (clear_done && !rst_prev) begin
        check(INIT == 0, "clear_done at once only without INIT");
      end

      // grant rules
      blocked = !clear_done;
      if (DUAL == 0 && occupancy != 0 && wr_urgent) begin
        blocked = 1'b1;
        if (rd_req != '0 && clear_done) begin
          urgent_block++;
        end
      end
      if (DUAL == 0 && occupancy == DEPTH) begin
        blocked = 1'b1;
        if (rd_req != '0 && clear_done && !wr_urgent) begin
          full_block++;
        end
      end
      expect_gnt = '0;
      if (!blocked && rd_req != '0) begin
        expect_gnt[lowest(rd_req)] = 1'b1;
      end
      check(rd_gnt == expect_gnt, $sformatf("rd_gnt %b expected %b req %b", rd_gnt, expect_gnt, rd_req));
      check(wr_room == 3'(DEPTH - occupancy), $sformatf("wr_room %0d occupancy %0d", wr_room, occupancy));

      // macro enables follow the accesses
      drain_expected = clear_done && occupancy != 0 && (DUAL != 0 || rd_gnt == '0);
      if (DUAL != 0) begin
        check(ram_ren == (rd_gnt != '0), "ram_ren");
        check(ram_wen == (drain_expected || !clear_done), "ram_wen");
      end else begin
        check(ram_ce == (rd_gnt != '0 || drain_expected || !clear_done), "ram_ce");
        check(ram_we == (drain_expected || !clear_done), "ram_we");
      end

      // writes accepted in this cycle
      writes = 0;
      for (int j = 0; j < N_WR; j++) begin
        if (wr_req[j]) begin
          writes++;
          a = wr_addr[j*ADDR_W +: ADDR_W];
          m = (DUAL != 0) ? wr_mask[j*DATA_W +: DATA_W] : '1;
          if (DUAL != 0 && m != '1 && m != '0 && ref_known[a] != '0) begin
            masked_merge++;
          end
          if (grant_prev != '0 && a == addr_prev) begin
            late_bypass++;
          end
          ref_mem[a] = (ref_mem[a] & ~m) | (wr_data[j*DATA_W +: DATA_W] & m);
          ref_known[a] = ref_known[a] | m;
        end
      end
      occupancy = occupancy - (drain_expected ? 1 : 0) + writes;

      // expected data of the grant one cycle back, after this cycle's writes
      check_valid = (grant_prev != '0);
      check_grant = grant_prev;
      check_data = ref_mem[addr_prev];
      check_known = ref_known[addr_prev];
      grant_prev = rd_gnt;
      if (rd_gnt != '0) begin
        addr_prev = rd_addr[lowest(rd_gnt)*ADDR_W +: ADDR_W];
      end
    end
    if (rst_n && !rst_prev) begin
      clears_seen++;
    end
    if (rst_n && clear_done && clear_cycles != 0) begin
      check(clear_cycles == ROWS, $sformatf("clear took %0d cycles", clear_cycles));
      clear_cycles = 0;
    end
    rst_prev = rst_n;
  end

  function automatic logic [ADDR_W-1:0] pick_addr();
    if ($urandom_range(9) < 8) begin
      return ADDR_W'($urandom_range(5));
    end
    return ADDR_W'($urandom);
  endfunction

  function automatic logic [DATA_W-1:0] random_word();
    logic [95:0] w;
    w = {$urandom, $urandom, $urandom};
    return w[DATA_W-1:0];
  endfunction

  // stimulus, changed on the falling edge
  initial begin
    int room_now;
    int n;
    void'($urandom(SEED));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // an occasional reset in mid-traffic
      if ($urandom_range(4999) == 0) begin
        rst_n = 1'b0;
        rd_req = '0;
        wr_req = '0;
        repeat ($urandom_range(4, 1)) @(negedge clk);
        rst_n = 1'b1;
      end

      // now and then a quiet stretch, in which the gate closes
      if ($urandom_range(49) == 0) begin
        rd_req = '0;
        wr_req = '0;
        repeat ($urandom_range(12, 1)) @(negedge clk);
      end

      // requesters hold until granted
      rd_req = rd_req & ~granted_last;
      for (int i = 0; i < N_RD; i++) begin
        if (!rd_req[i] && $urandom_range(3) == 0) begin
          rd_req[i] = 1'b1;
          rd_addr[i*ADDR_W +: ADDR_W] = pick_addr();
        end
      end

      // writes within the room
      room_now = wr_room;
      n = $urandom_range(2);
      if ($urandom_range(3) == 0) begin
        n = 0;
      end
      if (n > room_now) begin
        n = room_now;
      end
      wr_req = '0;
      for (int j = 0; j < n; j++) begin
        wr_req[j] = 1'b1;
        wr_addr[j*ADDR_W +: ADDR_W] = pick_addr();
        wr_data[j*DATA_W +: DATA_W] = random_word();
        wr_mask[j*DATA_W +: DATA_W] = ($urandom_range(2) == 0) ? '1 : random_word();
      end
      wr_urgent = ($urandom_range(9) == 0);
    end
    finished = 1;
  end

  logic [N_RD-1:0] granted_last = '0;

  always @(posedge clk) begin
    granted_last <= rd_gnt;
  end

  task automatic summary();
    check(reads_checked > 1000, $sformatf("only %0d reads checked", reads_checked));
    check(late_bypass > 0, "no write in the cycle after a grant");
    check(clears_seen > 1, "no reset in mid-traffic");
    check(gated_cycles > 100, $sformatf("only %0d cycles with the clock gated", gated_cycles));
    if (DUAL != 0) begin
      check(masked_merge > 0, "no masked merge");
    end else begin
      check(urgent_block > 0, "no read held by wr_urgent");
      check(full_block > 0, "no read held by a full buffer");
    end
    $display("kind %0d: %0d reads, %0d late bypasses, %0d masked merges, %0d urgent holds, %0d full holds, %0d clears, %0d gated cycles",
             KIND, reads_checked, late_bypass, masked_merge, urgent_block, full_block, clears_seen, gated_cycles);
  endtask

endmodule

module pq_bank_arb_tb;

  bank_arb_harness #(.KIND(0), .SEED(11)) u_queue ();
  bank_arb_harness #(.KIND(1), .SEED(22)) u_map ();
  bank_arb_harness #(.KIND(2), .SEED(33)) u_link ();

  initial begin
    wait (u_queue.finished && u_map.finished && u_link.finished);
    u_queue.summary();
    u_map.summary();
    u_link.summary();
    $display("%0d passed, %0d failed", u_queue.passed + u_map.passed + u_link.passed,
             u_queue.failed + u_map.failed + u_link.failed);
    $finish;
  end

endmodule
