// Unit test of pq_ahb_regs: decode, zero-wait fabric registers, core accesses and ERROR responses
`timescale 1ns/1ps

module pq_ahb_regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_early;
  logic test_enable = 1'b0;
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
  logic req_done = 1'b0;
  logic req_error = 1'b0;
  logic [31:0] req_rdata = '0;
  logic status_core_ready = 1'b1;
  logic status_table_busy = 1'b0;
  logic [1023:0] table_value;
  logic table_write;

  int passed = 0;
  int failed = 0;
  int starts = 0;
  int table_writes = 0;
  bit answer_error = 0;
  int answer_delay = 5;

  always #1 clk = !clk;
  assign HREADY = HREADYOUT;

  // The early release rises with the synchronised reset here; the bench's resets run covers the
  // edges between them.
  assign rst_n_early = rst_n;

  pq_ahb_regs dut (.*);

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // stand-in for the crossing: answers each request after a delay
  always @(posedge clk) begin
    if (table_write) begin
      table_writes++;
    end
    if (req_start) begin
      starts++;
      fork
        begin
          logic [11:0] addr;
          logic [9:0] index;
          logic [13:0] command;
          addr = req_addr;
          index = req_index;
          command = req_command;
          repeat (answer_delay) @(posedge clk);
          req_done <= 1'b1;
          req_error <= answer_error;
          req_rdata <= {addr, index, command[9:0]};
          @(posedge clk);
          req_done <= 1'b0;
          req_error <= 1'b0;
        end
      join_none
    end
  end

  // one transfer: address phase, then the data phase until HREADYOUT; checks the ERROR shape
  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error,
                          output int waits);
    int low_errors;
    bit last_low_error;
    @(negedge clk);
    HSEL = 1'b1;
    HADDR = addr;
    HTRANS = 2'b10;
    HWRITE = write;
    HSIZE = size;
    @(negedge clk);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWDATA = wdata;
    waits = 0;
    low_errors = 0;
    last_low_error = 0;
    while (!HREADYOUT) begin
      last_low_error = HRESP;
      if (HRESP) begin
        low_errors++;
      end
      waits++;
      @(negedge clk);
    end
    rdata = HRDATA;
    error = HRESP;
    if (error) begin
      check(last_low_error && low_errors == 1, $sformatf("ERROR at %h is not two cycles (waits %0d)", addr, waits));
    end else begin
      check(low_errors == 0, $sformatf("HRESP high in an OKAY transfer at %h", addr));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input int max_waits);
    logic [31:0] data;
    bit error;
    int waits;
    transfer(addr, 0, 32'h0, 3'b010, data, error, waits);
    check(!error && data == value && waits <= max_waits,
          $sformatf("read %h gave %h error %0d waits %0d, expected %h", addr, data, error, waits, value));
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int waits;
    transfer(addr, 1, value, 3'b010, data, error, waits);
    check(!error && waits == 0, $sformatf("write %h error %0d waits %0d", addr, error, waits));
  endtask

  task automatic expect_error(input logic [11:0] addr, input bit write, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    int waits;
    int earlier;
    earlier = starts;
    transfer(addr, write, 32'hFFFF_FFFF, size, data, error, waits);
    check(error, $sformatf("%s %h size %0d was not refused", write ? "write" : "read", addr, size));
    check(starts == earlier, $sformatf("refused access %h reached the core", addr));
  endtask

  function automatic logic [31:0] failover_default(input int r);
    logic [31:0] word;
    for (int k = 0; k < 8; k++) begin
      word[k*4 +: 4] = 4'((r / 2) + 1 + ((8 * (r % 2) + k) % 15));
    end
    return word;
  endfunction

  initial begin
    logic [31:0] data;
    bit error;
    int waits;
    int earlier;

    // reset: the slave is ready and quiet, and takes nothing
    repeat (2) @(negedge clk);
    check(HREADYOUT && !HRESP, "HREADYOUT high and OKAY during reset");
    HSEL = 1'b1;
    HADDR = 12'h010;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    @(negedge clk);
    HWDATA = 32'h3FF;
    HTRANS = 2'b00;
    HSEL = 1'b0;
    @(negedge clk);
    check(HREADYOUT && !HRESP, "transfer during reset ignored");
    rst_n = 1'b1;

    // an access in the first cycle after the reset ends
    read_expect(12'h010, 32'h0, 0);
    read_expect(12'h000, 32'h5051_4D01, 0);

    // failover reset values and the table layout
    for (int r = 0; r < 32; r++) begin
      read_expect(12'h100 + 12'(4 * r), failover_default(r), 0);
      check(table_value[r*32 +: 32] == failover_default(r), $sformatf("table_value row %0d", r));
    end
    check(table_value[(5*16+3)*4 +: 4] == 4'(5 + 1 + 3), "entry 5 slot 3");
    check(table_value[(15*16+15)*4 +: 4] == 4'((15 + 1 + 0) % 16), "entry 15 slot 15");

    // failover write, read back, one table_write per write
    earlier = table_writes;
    write_okay(12'h11C, 32'hDEAD_BEEF);
    read_expect(12'h11C, 32'hDEAD_BEEF, 0);
    check(table_value[7*32 +: 32] == 32'hDEAD_BEEF, "table_value follows the write");
    check(table_writes == earlier + 1, "table_write pulses once");

    // map index keeps ten bits
    write_okay(12'h010, 32'hFFFF_F2A5);
    read_expect(12'h010, 32'h0000_02A5, 0);

    // status
    status_core_ready = 1'b1;
    status_table_busy = 1'b1;
    read_expect(12'h004, 32'h2 | 32'h1, 0);
    status_table_busy = 1'b0;
    status_core_ready = 1'b0;
    read_expect(12'h004, 32'h0, 0);
    status_core_ready = 1'b1;

    // core registers wait for the answer and carry the index
    answer_delay = 7;
    read_expect(12'h014, {12'h014, 10'h2A5, 10'h0}, 12);
    read_expect(12'h244, {12'h244, 10'h2A5, 10'h0}, 12);
    earlier = starts;
    transfer(12'h00C, 1, 32'h000B_0155, 3'b010, data, error, waits);
    check(!error && waits >= 7 && starts == earlier + 1, "CMD write waits for the core");
    check(data == 32'h0, "no read data on a write");
    answer_error = 1;
    transfer(12'h008, 0, 32'h0, 3'b010, data, error, waits);
    check(error, "core error gives ERROR");
    answer_error = 0;

    // core registers while the core is not ready
    status_core_ready = 1'b0;
    expect_error(12'h008, 0, 3'b010);
    expect_error(12'h00C, 1, 3'b010);
    expect_error(12'h024, 0, 3'b010);
    status_core_ready = 1'b1;

    // illegal accesses
    expect_error(12'h028, 0, 3'b010);
    expect_error(12'h180, 0, 3'b010);
    expect_error(12'h280, 1, 3'b010);
    expect_error(12'hFFC, 0, 3'b010);
    expect_error(12'h000, 1, 3'b010);
    expect_error(12'h004, 1, 3'b010);
    expect_error(12'h014, 1, 3'b010);
    expect_error(12'h200, 1, 3'b010);
    expect_error(12'h00C, 0, 3'b010);
    expect_error(12'h020, 0, 3'b010);
    expect_error(12'h104, 1, 3'b000);
    expect_error(12'h104, 1, 3'b001);
    expect_error(12'h104, 0, 3'b011);
    expect_error(12'h106, 1, 3'b010);
    expect_error(12'h011, 0, 3'b010);
    read_expect(12'h104, failover_default(1), 0);
    read_expect(12'h010, 32'h0000_02A5, 0);

    // IDLE and BUSY are answered OKAY and do nothing
    @(negedge clk);
    HSEL = 1'b1;
    HADDR = 12'h010;
    HWRITE = 1'b1;
    HTRANS = 2'b01;
    @(negedge clk);
    HTRANS = 2'b00;
    HWDATA = 32'h1;
    @(negedge clk);
    HSEL = 1'b0;
    check(HREADYOUT && !HRESP, "BUSY answered OKAY");
    read_expect(12'h010, 32'h0000_02A5, 0);

    // pipelined: a write and a read of the same register in consecutive address phases
    @(negedge clk);
    HSEL = 1'b1;
    HADDR = 12'h178;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    @(negedge clk);
    HWDATA = 32'h1234_5678;
    HWRITE = 1'b0;
    HTRANS = 2'b10;
    @(negedge clk);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    check(HREADYOUT && !HRESP && HRDATA == 32'h1234_5678, "read right after a write sees it");

    // a fabric reset in the data phase of a core access: ready at once, no response owed
    answer_delay = 30;
    @(negedge clk);
    HSEL = 1'b1;
    HADDR = 12'h018;
    HTRANS = 2'b10;
    HWRITE = 1'b0;
    @(negedge clk);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    repeat (3) @(negedge clk);
    check(!HREADYOUT, "core access waiting");
    #0.3;
    rst_n = 1'b0;
    #0.1;
    check(HREADYOUT && !HRESP, "HREADYOUT rises with the reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    read_expect(12'h11C, failover_default(7), 0);
    read_expect(12'h010, 32'h0, 0);
    repeat (40) @(negedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
