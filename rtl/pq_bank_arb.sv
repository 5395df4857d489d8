// Arbiter of one SRAM bank with its write buffer, bypass and reset-time clear.
// Reads win the macro by fixed priority (requester 0 first) and return two cycles after the grant.
// Writes wait in a small FIFO and drain in cycles the reads leave free, or on every cycle of the
// separate write port of a 1R1W macro. The returned word is merged with every buffered write and
// with the writes offered in the cycle before the data is captured, newest first, bit by bit.
// The read pipeline runs on a clock of its own, so a bank that is only read leaves its write
// buffer closed.
module pq_bank_arb #(
  parameter int DATA_W = 34,
  parameter int ADDR_W = 8,
  parameter int N_RD = 4,
  parameter int N_WR = 2,
  parameter int DEPTH = 4,
  parameter int INIT = 0,
  // BANK names the bank for the instance only, because the default map word depends on the row alone.
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int DUAL = 0
) (
  input  logic                     clk,
  input  logic                     read_clk,
  input  logic                     rst_n,

  input  logic [N_RD-1:0]          rd_req,
  input  logic [N_RD*ADDR_W-1:0]   rd_addr,
  output logic [N_RD-1:0]          rd_gnt,
  output logic [N_RD-1:0]          rd_valid,
  output logic [DATA_W-1:0]        rd_data,

  input  logic [N_WR-1:0]          wr_req,
  input  logic [N_WR*ADDR_W-1:0]   wr_addr,
  input  logic [N_WR*DATA_W-1:0]   wr_data,
  input  logic [N_WR*DATA_W-1:0]   wr_mask,
  output logic [2:0]               wr_room,
  input  logic                     wr_urgent,
  output logic                     clear_done,

  output logic                     ram_ce,
  output logic                     ram_we,
  output logic [ADDR_W-1:0]        ram_addr,
  output logic [DATA_W-1:0]        ram_wdata,
  output logic                     ram_ren,
  output logic [ADDR_W-1:0]        ram_raddr,
  output logic                     ram_wen,
  output logic [ADDR_W-1:0]        ram_waddr,
  output logic [DATA_W-1:0]        ram_wmask,
  input  logic [DATA_W-1:0]        ram_rdata,

  output logic                     wake,
  output logic                     read_wake
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ROWS = 2 ** ADDR_W;

  // write buffer, entry 0 oldest
  logic [ADDR_W-1:0]  entry_addr [DEPTH];
  logic [DATA_W-1:0]  entry_data [DEPTH];
  logic [DATA_W-1:0]  entry_mask [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] count_stay;
  logic [COUNT_W-1:0] slot [N_WR];
  logic [2:0]         room;

  // clear
  logic               clearing;
  logic [ADDR_W-1:0]  clear_row;
  logic [DATA_W-1:0]  clear_word;

  // read pipeline
  logic               write_first;
  logic               read_open;
  logic               read_go;
  logic [ADDR_W-1:0]  grant_addr;
  logic [N_RD-1:0]    grant_q;
  logic               read_q;
  logic [ADDR_W-1:0]  read_addr_q;

  // last drained write, which a read in the same cycle did not see
  logic               drained_valid;
  logic [ADDR_W-1:0]  drained_addr;
  logic [DATA_W-1:0]  drained_data;
  logic [DATA_W-1:0]  drained_mask;

  logic               drain;
  logic [DATA_W-1:0]  bypass_hit;
  logic [DATA_W-1:0]  bypass_word;
  logic [DATA_W-1:0]  merged;

  // read grant
  assign write_first = (DUAL == 0) && (count != '0) && (wr_urgent || count == COUNT_W'(DEPTH));
  assign read_open = rst_n && !clearing && !write_first;

  always_comb begin
    rd_gnt = '0;
    for (int i = N_RD - 1; i >= 0; i--) begin
      if (rd_req[i]) begin
        rd_gnt = '0;
        rd_gnt[i] = read_open;
      end
    end
  end

  assign read_go = |rd_gnt;

  always_comb begin
    grant_addr = '0;
    for (int i = 0; i < N_RD; i++) begin
      grant_addr = grant_addr | ({ADDR_W{rd_gnt[i]}} & rd_addr[i*ADDR_W +: ADDR_W]);
    end
  end

  // drain slot
  always_comb begin
    if (DUAL != 0) begin
      drain = rst_n && !clearing && count != '0;
    end else begin
      drain = rst_n && !clearing && !read_go && count != '0;
    end
  end

  // buffer slots for this cycle's writes
  // The drain depends on this cycle's read grants, which come late, so every entry's next value
  // is prepared with and without a drain and the drain only picks between them.
  always_comb begin
    for (int j = 0; j < N_WR; j++) begin
      slot[j] = count;
      for (int k = 0; k < j; k++) begin
        slot[j] = slot[j] + COUNT_W'(wr_req[k]);
      end
    end
    count_stay = count;
    for (int j = 0; j < N_WR; j++) begin
      count_stay = count_stay + COUNT_W'(wr_req[j]);
    end
    count_next = drain ? count_stay - COUNT_W'(1) : count_stay;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (drain) begin
        if (i + 1 < DEPTH) begin
          entry_addr[i] <= entry_addr[(i + 1) % DEPTH];
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
          entry_mask[i] <= entry_mask[(i + 1) % DEPTH];
        end
        for (int j = 0; j < N_WR; j++) begin
          if (wr_req[j] && slot[j] == COUNT_W'(i + 1)) begin
            entry_addr[i] <= wr_addr[j*ADDR_W +: ADDR_W];
            entry_data[i] <= wr_data[j*DATA_W +: DATA_W];
            entry_mask[i] <= (DUAL != 0) ? wr_mask[j*DATA_W +: DATA_W] : {DATA_W{1'b1}};
          end
        end
      end else begin
        for (int j = 0; j < N_WR; j++) begin
          if (wr_req[j] && slot[j] == COUNT_W'(i)) begin
            entry_addr[i] <= wr_addr[j*ADDR_W +: ADDR_W];
            entry_data[i] <= wr_data[j*DATA_W +: DATA_W];
            entry_mask[i] <= (DUAL != 0) ? wr_mask[j*DATA_W +: DATA_W] : {DATA_W{1'b1}};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      room <= 3'(DEPTH);
    end else begin
      count <= count_next;
      room <= 3'(DEPTH) - 3'(count_next);
    end
  end

  assign wr_room = room;

  // reset-time clear
  always_comb begin
    clear_word = '0;
    if (INIT == 2) begin
      clear_word[3:0] = clear_row[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= (INIT != 0);
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == ADDR_W'(ROWS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // macro ports
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = '0;
    ram_wdata = '0;
    ram_ren = 1'b0;
    ram_raddr = '0;
    ram_wen = 1'b0;
    ram_waddr = '0;
    ram_wmask = '0;
    if (DUAL != 0) begin
      ram_ren = read_go;
      ram_raddr = grant_addr;
      ram_wen = drain || (rst_n && clearing);
      ram_waddr = clearing ? clear_row : entry_addr[0];
      ram_wdata = clearing ? clear_word : entry_data[0];
      ram_wmask = clearing ? {DATA_W{1'b1}} : entry_mask[0];
    end else begin
      ram_ce = read_go || drain || (rst_n && clearing);
      ram_we = drain || (rst_n && clearing);
      ram_addr = read_go ? grant_addr : (clearing ? clear_row : entry_addr[0]);
      ram_wdata = clearing ? clear_word : entry_data[0];
    end
  end

  // read pipeline and bypass
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      read_q <= 1'b0;
      rd_valid <= '0;
    end else begin
      grant_q <= rd_gnt;
      read_q <= read_go;
      rd_valid <= grant_q;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_go) begin
      read_addr_q <= grant_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= (DUAL != 0) && drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      drained_addr <= entry_addr[0];
      drained_data <= entry_data[0];
      drained_mask <= entry_mask[0];
    end
  end

  always_comb begin
    bypass_hit = '0;
    bypass_word = '0;
    if (drained_valid && drained_addr == read_addr_q) begin
      bypass_hit = bypass_hit | drained_mask;
      bypass_word = (bypass_word & ~drained_mask) | (drained_data & drained_mask);
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_W'(i) < count && entry_addr[i] == read_addr_q) begin
        bypass_hit = bypass_hit | entry_mask[i];
        bypass_word = (bypass_word & ~entry_mask[i]) | (entry_data[i] & entry_mask[i]);
      end
    end
    for (int j = 0; j < N_WR; j++) begin
      if (wr_req[j] && wr_addr[j*ADDR_W +: ADDR_W] == read_addr_q) begin
        if (DUAL != 0) begin
          bypass_hit = bypass_hit | wr_mask[j*DATA_W +: DATA_W];
          bypass_word = (bypass_word & ~wr_mask[j*DATA_W +: DATA_W]) | (wr_data[j*DATA_W +: DATA_W] & wr_mask[j*DATA_W +: DATA_W]);
        end else begin
          bypass_hit = {DATA_W{1'b1}};
          bypass_word = wr_data[j*DATA_W +: DATA_W];
        end
      end
    end
    merged = (ram_rdata & ~bypass_hit) | (bypass_word & bypass_hit);
  end

  always_ff @(posedge read_clk) begin
    if (read_q) begin
      rd_data <= merged;
    end
  end

  // Work left for the next edge: for the write buffer the reset, the clear and buffered or
  // arriving writes, for the read pipeline a read in flight. New requests are foreseen by the
  // requesters' own wakes in the top level.
  assign wake = !rst_n || clearing || count != '0 || (|wr_req) || drained_valid;
  assign read_wake = !rst_n || read_go || read_q;

  // writers must respect wr_room
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= COUNT_W'(DEPTH));
    end
  end

endmodule
