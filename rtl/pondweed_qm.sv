// Link-aggregation queue manager of one egress pipe
module pondweed_qm #(
  parameter int RELINK_ENGINES = 6
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,

  input  logic          enq_valid,
  output logic          enq_ready,
  input  logic [63:0]   enq_desc,

  output logic [15:0]   deq_valid,
  input  logic [15:0]   deq_ready,
  output logic [511:0]  deq_data,
  input  logic [15:0]   cpl_valid,
  input  logic [15:0]   mbr_up,

  input  logic          HSEL,
  input  logic [11:0]   HADDR,
  input  logic [1:0]    HTRANS,
  input  logic          HWRITE,
  input  logic [2:0]    HSIZE,
  input  logic [31:0]   HWDATA,
  input  logic          HREADY,
  output logic [31:0]   HRDATA,
  output logic          HREADYOUT,
  output logic          HRESP,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int ENGINES = RELINK_ENGINES;

  // resets
  logic        core_rst_n_sync;
  logic        fabric_rst_n_sync;
  logic        fabric_rst_n_early;
  logic        bist_active;
  logic        dp_rst_n;
  logic        enq_port_rst_n;
  logic [15:0] deq_port_rst_n;

  // clock gates
  logic        relink_clk;
  logic        mbist_clk;
  logic [ENGINES-1:0] engine_clk;
  logic [15:0] member_clk;
  logic        relink_on;
  logic        relink_change_on;
  logic        relink_open;
  logic        mbist_on;
  logic [ENGINES-1:0] engine_on;
  logic [15:0] member_on;
  logic [3:0]  map_arb_clk;
  logic [3:0]  queue_arb_clk;
  logic [3:0]  link_arb_clk;
  logic [3:0]  map_arb_on;
  logic [3:0]  queue_arb_on;
  logic [3:0]  link_arb_on;
  logic [3:0]  map_arb_wake;
  logic [3:0]  queue_arb_wake;
  logic [3:0]  link_arb_wake;
  logic [3:0]  map_read_clk;
  logic [3:0]  queue_read_clk;
  logic [3:0]  link_read_clk;
  logic [3:0]  map_read_on;
  logic [3:0]  queue_read_on;
  logic [3:0]  link_read_on;
  logic [3:0]  map_read_wake;
  logic [3:0]  queue_read_wake;
  logic [3:0]  link_read_wake;

  // bank arbiters, bank b of each store
  logic [19:0]  map_rd_req;
  logic [159:0] map_rd_addr;
  logic [19:0]  map_rd_gnt;
  logic [127:0] map_rd_data;
  logic [7:0]   map_wr_req;
  logic [63:0]  map_wr_addr;
  logic [255:0] map_wr_data;
  logic [11:0]  map_wr_room;
  logic [3:0]   map_wr_urgent;
  logic [3:0]   map_clear_done;
  logic [3:0]   map_open;
  logic [3:0]   map_ram_ce;
  logic [3:0]   map_ram_we;
  logic [31:0]  map_ram_addr;
  logic [127:0] map_ram_wdata;
  logic [127:0] map_ram_rdata;

  logic [15:0]  queue_rd_req;
  logic [127:0] queue_rd_addr;
  logic [15:0]  queue_rd_gnt;
  logic [135:0] queue_rd_data;
  logic [7:0]   queue_wr_req;
  logic [63:0]  queue_wr_addr;
  logic [271:0] queue_wr_data;
  logic [11:0]  queue_wr_room;
  logic [3:0]   queue_clear_done;
  logic [3:0]   queue_open;
  logic [3:0]   queue_urgent;
  logic [3:0]   queue_ram_ce;
  logic [3:0]   queue_ram_we;
  logic [31:0]  queue_ram_addr;
  logic [135:0] queue_ram_wdata;
  logic [135:0] queue_ram_rdata;

  logic [3:0]   link_rd_req;
  logic [27:0]  link_rd_addr;
  logic [255:0] link_rd_data;
  logic [7:0]   link_wr_req;
  logic [55:0]  link_wr_addr;
  logic [511:0] link_wr_data;
  logic [511:0] link_wr_mask;
  logic [3:0]   link_clear_done;
  logic [3:0]   link_ram_ren;
  logic [27:0]  link_ram_raddr;
  logic [3:0]   link_ram_wen;
  logic [27:0]  link_ram_waddr;
  logic [255:0] link_ram_wdata;
  logic [255:0] link_ram_wmask;
  logic [255:0] link_ram_rdata;

  // requests of each unit, one bit per bank
  logic [3:0]   enq_queue_rd_req;
  logic [31:0]  enq_queue_rd_addr;
  logic [3:0]   enq_map_rd_req;
  logic [31:0]  enq_map_rd_addr;
  logic [3:0]   enq_queue_wr_req;
  logic [31:0]  enq_queue_wr_addr;
  logic [135:0] enq_queue_wr_data;
  logic [3:0]   deq_queue_rd_req;
  logic [31:0]  deq_queue_rd_addr;
  logic [3:0]   deq_map_rd_req;
  logic [3:0]   deq_pending_bank;
  logic [3:0]   deq_leaving_bank;
  logic [31:0]  deq_map_rd_addr;
  logic [3:0]   deq_queue_wr_req;
  logic [31:0]  deq_queue_wr_addr;
  logic [135:0] deq_queue_wr_data;
  logic [3:0]   walk_rd_req;
  logic [31:0]  walk_rd_addr;
  logic [3:0]   engine_map_rd_req;
  logic [31:0]  engine_map_rd_addr;
  logic [3:0]   engine_queue_rd_req;
  logic [31:0]  engine_queue_rd_addr;
  logic [3:0]   access_map_rd_req;
  logic [31:0]  access_map_rd_addr;
  logic [3:0]   access_queue_rd_req;
  logic [31:0]  access_queue_rd_addr;

  // grants, one bit per bank
  logic [3:0] enq_map_rd_gnt;
  logic [3:0] enq_queue_rd_gnt;
  logic [3:0] deq_map_rd_gnt;
  logic [3:0] deq_queue_rd_gnt;
  logic [3:0] walk_rd_gnt;
  logic [3:0] engine_map_rd_gnt;
  logic [3:0] engine_queue_rd_gnt;
  logic [3:0] access_map_rd_gnt;
  logic [3:0] access_queue_rd_gnt;

  // member ports and state
  logic [15:0]  cpl_q;
  logic [15:0]  cpl_counted;
  logic [15:0]  mbr_up_q;
  logic [15:0]  member_room;
  logic [15:0]  member_active;
  logic [15:0]  member_select;
  logic [15:0]  member_cancel;
  logic [15:0]  member_word_valid;
  logic [31:0]  member_word_data;
  logic [15:0]  member_wake;
  logic [15:0]  member_inflight;
  logic [15:0]  in_service;
  logic [15:0]  release_member;
  logic         release_soon;
  logic [207:0] deq_counts;
  logic [207:0] cpl_counts;
  logic [511:0] bytes;

  // bucket locks
  logic [6:0]   enq_lock_valid;
  logic [69:0]  enq_lock_bucket;
  logic [7:0]   deq_lock_valid;
  logic [79:0]  deq_lock_bucket;
  logic [ENGINES-1:0]    engine_lock_held;
  logic [ENGINES*10-1:0] engine_bucket;

  // ring manager
  logic         enq_ring_valid;
  logic [9:0]   enq_ring_bucket;
  logic [31:0]  enq_ring_word;
  logic [3:0]   enq_ring_target;
  logic         enq_ring_take;
  logic         enq_ring_accept;
  logic         deq_ring_valid;
  logic [1:0]   deq_ring_op;
  logic [3:0]   deq_ring_member;
  logic [9:0]   deq_ring_bucket;
  logic [31:0]  deq_ring_word;
  logic [31:0]  deq_ring_new_word;
  logic [3:0]   deq_ring_target;
  logic         deq_ring_take;
  logic         deq_ring_accept;
  logic         relink_edit_valid;
  logic [1:0]   relink_edit_op;
  logic [9:0]   relink_edit_bucket;
  logic [31:0]  relink_edit_word;
  logic [3:0]   relink_edit_target;
  logic         relink_edit_arm;
  logic         relink_edit_load;
  logic [3:0]   relink_edit_load_target;
  logic         relink_edit_accept;
  logic [15:0]  ring_valid;
  logic [159:0] ring_cur;
  logic [3:0]   lane_valid;
  logic [39:0]  lane_bucket;
  logic [127:0] lane_word;
  logic [3:0]   lane_q_valid;
  logic [39:0]  lane_q_bucket;
  logic [127:0] lane_q_word;
  logic [15:0]  inserted;
  logic [15:0]  inserted_arm;
  logic         insert_wake;
  logic [3:0]   ring_map_wake;
  logic         enq_ring_wake;
  logic         deq_ring_wake;

  // engines
  logic [ENGINES-1:0]    job_load;
  logic [1:0]            job_kind;
  logic [9:0]            job_bucket;
  logic [31:0]           job_word;
  logic [3:0]            job_member;
  logic [ENGINES-1:0]    engine_busy;
  logic [ENGINES-1:0]    engine_failover;
  logic [ENGINES-1:0]    engine_sweep_clean;
  logic [ENGINES-1:0]    engine_lock_request;
  logic [ENGINES-1:0]    engine_lock_grant;
  logic [ENGINES-1:0]    engine_read_request;
  logic [ENGINES-1:0]    engine_read_count_needed;
  logic [ENGINES-1:0]    engine_read_grant;
  logic [ENGINES-1:0]    engine_read_valid;
  logic [31:0]           engine_read_map;
  logic [11:0]           engine_read_count;
  logic [ENGINES-1:0]    engine_eval_request;
  logic [ENGINES*4-1:0]  engine_eval_member;
  logic [ENGINES*4-1:0]  engine_eval_word_member;
  logic [ENGINES*18-1:0] engine_eval_marker;
  logic [ENGINES-1:0]    engine_eval_grant;
  logic [ENGINES-1:0]    engine_eval_valid;
  logic [ENGINES-1:0]    walk_choice_valid;
  logic                  walk_choice_found;
  logic [3:0]            walk_choice_target;
  logic                  eval_found;
  logic [3:0]            eval_target;
  logic                  eval_held;
  logic                  eval_member_up;
  logic [12:0]           eval_deq_count;
  logic [ENGINES-1:0]    engine_edit_request;
  logic [ENGINES*2-1:0]  engine_edit_op;
  logic [ENGINES*32-1:0] engine_edit_word;
  logic [ENGINES*4-1:0]  engine_edit_target;
  logic [ENGINES-1:0]    engine_edit_arm;
  logic [ENGINES-1:0]    engine_edit_grant;
  logic                  edit_lock_valid;
  logic [9:0]            edit_lock_bucket;
  logic [ENGINES:0]      relink_lock_valid;
  logic [ENGINES*10+9:0] relink_lock_bucket;
  logic [ENGINES-1:0]    engine_wake;

  // wakes
  logic         relink_wake;
  logic         member_change;
  logic [3:0]   relink_map_wake;
  logic [3:0]   relink_queue_wake;
  logic         relink_ring_wake;
  logic [3:0]   enq_read_wake;
  logic [3:0]   enq_queue_write_wake;
  logic [3:0]   enq_link_write_wake;
  logic [3:0]   deq_read_wake;
  logic [3:0]   deq_queue_write_wake;
  logic [3:0]   deq_link_read_wake;

  // crossing, registers and self-test
  logic [1023:0] failover_table;
  logic [255:0]  usable_slots;
  logic [15:0]   service_loaded;
  logic          table_fresh;
  logic          table_loaded;
  logic          table_update;
  logic          cmd_valid;
  logic [9:0]    cmd_bucket;
  logic [3:0]    cmd_member;
  logic          cmd_ready;
  logic          acc_valid;
  logic [11:0]   acc_addr;
  logic [9:0]    acc_index;
  logic          acc_done;
  logic [31:0]   acc_rdata;
  logic          acc_error;
  logic          core_ready;
  logic          started;
  logic          mbist_start;
  logic          mbist_done;
  logic          mbist_fail;
  logic [11:0]   mbist_fail_macro;
  logic          bist_sel;
  logic          bist_link_ren;
  logic          bist_link_wen;
  logic [6:0]    bist_link_addr;
  logic [63:0]   bist_link_wdata;
  logic          bist_queue_ce;
  logic          bist_queue_we;
  logic [7:0]    bist_queue_addr;
  logic [33:0]   bist_queue_wdata;
  logic          bist_map_ce;
  logic          bist_map_we;
  logic [7:0]    bist_map_addr;
  logic [31:0]   bist_map_wdata;
  logic          req_start;
  logic          req_write;
  logic [11:0]   req_addr;
  logic [9:0]    req_index;
  logic [13:0]   req_command;
  logic          req_done;
  logic          req_error;
  logic [31:0]   req_rdata;
  logic          status_core_ready;
  logic          status_table_busy;
  logic [1023:0] table_value;
  logic          table_write;

  // Scan chains are stitched in the flow, which connects scan_in and drives scan_out.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // resets
  pq_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  pq_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_sync)
  );

  pq_reset_early u_fabric_rst_early (
    .clk         (fabric_clk),
    .rst_n_in    (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (fabric_rst_n_early)
  );

  assign dp_rst_n = core_rst_n_sync && !bist_active;

  // Each handshake port has its own copy of the core reset synchroniser beside it, which clears the
  // port at once when core_rst_n falls. The port registers are held at zero by dp_rst_n until long
  // after any copy releases, so a copy that releases a cycle apart from the others changes nothing.
  pq_reset_sync u_enq_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (enq_port_rst_n)
  );

  // Unit clock enables are flops on the free clock, computed a cycle ahead, and held on in reset.
  // Each bank arbiter has one gate for its write buffer and one for its read pipeline. Each wakes
  // for its own work and for every stage that may write or read that bank in the next cycle, the
  // ring manager's write register among them. The enqueue, dequeue and ring manager gate their
  // own stages.

  // The ring manager is asked only from the enqueue's insert queue, which E4 fills, and from the
  // dequeue's D4 and edit queue, which D3 fills. Their bucket locks show exactly these stages.
  assign enq_ring_wake = |enq_lock_valid[6:2];
  assign deq_ring_wake = |deq_lock_valid[7:2];

  // A change of mbr_up opens the relink controller's clock for the edge that first shows it in
  // mbr_up_q, so a low or high of a single edge is seen like any other. The port path has its
  // own enable flop, so that it does not pass through the controller's wide wake term.
  assign member_change = |(mbr_up ^ mbr_up_q);
  assign relink_open = relink_on || relink_change_on;

  always_ff @(posedge core_clk) begin
    if (!dp_rst_n) begin
      relink_on <= 1'b1;
      relink_change_on <= 1'b0;
      engine_on <= '1;
      member_on <= '1;
      map_arb_on <= '1;
      queue_arb_on <= '1;
      link_arb_on <= '1;
      map_read_on <= '1;
      queue_read_on <= '1;
      link_read_on <= '1;
    end else begin
      relink_on <= relink_wake || insert_wake;
      relink_change_on <= member_change;
      engine_on <= engine_wake;
      member_on <= member_active | member_wake | member_word_valid;
      map_arb_on <= map_arb_wake | ring_map_wake;
      queue_arb_on <= queue_arb_wake | enq_queue_write_wake | deq_queue_write_wake;
      link_arb_on <= link_arb_wake | enq_link_write_wake;
      map_read_on <= map_read_wake | relink_map_wake | enq_read_wake | deq_read_wake;
      queue_read_on <= queue_read_wake | relink_queue_wake | enq_read_wake | deq_read_wake;
      link_read_on <= link_read_wake | deq_link_read_wake;
    end
  end

  pq_clock_gate u_relink_gate (
    .clk         (core_clk),
    .enable      (relink_open),
    .test_enable (scan_en),
    .gated_clk   (relink_clk)
  );

  // The self-test clock runs in reset, for the start pulse and while a test runs. The registered
  // term keeps the reset tree and bist_active's fan-out off the enable, and costs one idle edge
  // after each.
  always_ff @(posedge core_clk) begin
    mbist_on <= bist_active || mbist_start || !core_rst_n_sync;
  end

  pq_clock_gate u_mbist_gate (
    .clk         (core_clk),
    .enable      (mbist_on || mbist_start),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // core readiness: memories cleared, then the table copy loaded once
  always_ff @(posedge core_clk) begin
    if (!dp_rst_n) begin
      core_ready <= 1'b0;
      started <= 1'b0;
    end else begin
      core_ready <= (&map_clear_done) && (&queue_clear_done) && (&link_clear_done);
      started <= started || (core_ready && table_loaded);
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    // outputs of the arbiters that this store does not use
    logic [4:0]  unused_map_rd_valid;
    logic        unused_map_ram_ren;
    logic [7:0]  unused_map_ram_raddr;
    logic        unused_map_ram_wen;
    logic [7:0]  unused_map_ram_waddr;
    logic [31:0] unused_map_ram_wmask;
    logic [3:0]  unused_queue_rd_valid;
    logic        unused_queue_ram_ren;
    logic [7:0]  unused_queue_ram_raddr;
    logic        unused_queue_ram_wen;
    logic [7:0]  unused_queue_ram_waddr;
    logic [33:0] unused_queue_ram_wmask;
    logic        unused_link_rd_gnt;
    logic        unused_link_rd_valid;
    logic [2:0]  unused_link_wr_room;
    logic        unused_link_ram_ce;
    logic        unused_link_ram_we;
    logic [6:0]  unused_link_ram_addr;

    // arbiter clocks
    pq_clock_gate u_map_arb_gate (
      .clk         (core_clk),
      .enable      (map_arb_on[b]),
      .test_enable (scan_en),
      .gated_clk   (map_arb_clk[b])
    );

    pq_clock_gate u_map_read_gate (
      .clk         (core_clk),
      .enable      (map_read_on[b]),
      .test_enable (scan_en),
      .gated_clk   (map_read_clk[b])
    );

    pq_clock_gate u_queue_arb_gate (
      .clk         (core_clk),
      .enable      (queue_arb_on[b]),
      .test_enable (scan_en),
      .gated_clk   (queue_arb_clk[b])
    );

    pq_clock_gate u_queue_read_gate (
      .clk         (core_clk),
      .enable      (queue_read_on[b]),
      .test_enable (scan_en),
      .gated_clk   (queue_read_clk[b])
    );

    pq_clock_gate u_link_arb_gate (
      .clk         (core_clk),
      .enable      (link_arb_on[b]),
      .test_enable (scan_en),
      .gated_clk   (link_arb_clk[b])
    );

    pq_clock_gate u_link_read_gate (
      .clk         (core_clk),
      .enable      (link_read_on[b]),
      .test_enable (scan_en),
      .gated_clk   (link_read_clk[b])
    );

    // map: walker, enqueue, dequeue, engines, registers. The walker goes first so that a failover
    // keeps its pace under full traffic.
    assign map_rd_req[b*5 +: 5] = {access_map_rd_req[b], engine_map_rd_req[b], deq_map_rd_req[b], enq_map_rd_req[b], walk_rd_req[b]};
    assign map_rd_addr[b*40 +: 40] = {access_map_rd_addr[b*8 +: 8], engine_map_rd_addr[b*8 +: 8], deq_map_rd_addr[b*8 +: 8], enq_map_rd_addr[b*8 +: 8], walk_rd_addr[b*8 +: 8]};

    // A bank takes reads unless it is clearing or gives the cycle to its write buffer.
    assign map_open[b] = map_clear_done[b] && !(map_wr_room[b*3 +: 3] != 3'd4 && (map_wr_urgent[b] || map_wr_room[b*3 +: 3] == 3'd0));
    assign queue_urgent[b] = queue_wr_room[b*3 +: 3] <= 3'd1;
    assign queue_open[b] = queue_clear_done[b] && !(queue_wr_room[b*3 +: 3] != 3'd4 && queue_urgent[b]);

    pq_bank_arb #(
      .DATA_W (32),
      .ADDR_W (8),
      .N_RD   (5),
      .N_WR   (2),
      .DEPTH  (4),
      .INIT   (2),
      .BANK   (b),
      .DUAL   (0)
    ) u_map_arb (
      .clk        (map_arb_clk[b]),
      .read_clk   (map_read_clk[b]),
      .rst_n      (dp_rst_n),
      .rd_req     (map_rd_req[b*5 +: 5]),
      .rd_addr    (map_rd_addr[b*40 +: 40]),
      .rd_gnt     (map_rd_gnt[b*5 +: 5]),
      .rd_valid   (unused_map_rd_valid),
      .rd_data    (map_rd_data[b*32 +: 32]),
      .wr_req     (map_wr_req[b*2 +: 2]),
      .wr_addr    (map_wr_addr[b*16 +: 16]),
      .wr_data    (map_wr_data[b*64 +: 64]),
      .wr_mask    ('0),
      .wr_room    (map_wr_room[b*3 +: 3]),
      .wr_urgent  (map_wr_urgent[b]),
      .clear_done (map_clear_done[b]),
      .ram_ce     (map_ram_ce[b]),
      .ram_we     (map_ram_we[b]),
      .ram_addr   (map_ram_addr[b*8 +: 8]),
      .ram_wdata  (map_ram_wdata[b*32 +: 32]),
      .ram_ren    (unused_map_ram_ren),
      .ram_raddr  (unused_map_ram_raddr),
      .ram_wen    (unused_map_ram_wen),
      .ram_waddr  (unused_map_ram_waddr),
      .ram_wmask  (unused_map_ram_wmask),
      .ram_rdata  (map_ram_rdata[b*32 +: 32]),
      .wake       (map_arb_wake[b]),
      .read_wake  (map_read_wake[b])
    );

    pq_map_ram u_map_ram (
      .clk         (core_clk),
      .test_enable (scan_en),
      .ce          (map_ram_ce[b]),
      .we          (map_ram_we[b]),
      .addr        (map_ram_addr[b*8 +: 8]),
      .wdata       (map_ram_wdata[b*32 +: 32]),
      .rdata       (map_ram_rdata[b*32 +: 32]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_map_ce),
      .bist_we     (bist_map_we),
      .bist_addr   (bist_map_addr),
      .bist_wdata  (bist_map_wdata)
    );

    // queue table: enqueue, dequeue, engines, registers
    assign queue_rd_req[b*4 +: 4] = {access_queue_rd_req[b], engine_queue_rd_req[b], deq_queue_rd_req[b], enq_queue_rd_req[b]};
    assign queue_rd_addr[b*32 +: 32] = {access_queue_rd_addr[b*8 +: 8], engine_queue_rd_addr[b*8 +: 8], deq_queue_rd_addr[b*8 +: 8], enq_queue_rd_addr[b*8 +: 8]};
    assign queue_wr_req[b*2 +: 2] = {deq_queue_wr_req[b], enq_queue_wr_req[b]};
    assign queue_wr_addr[b*16 +: 16] = {deq_queue_wr_addr[b*8 +: 8], enq_queue_wr_addr[b*8 +: 8]};
    assign queue_wr_data[b*68 +: 68] = {deq_queue_wr_data[b*34 +: 34], enq_queue_wr_data[b*34 +: 34]};

    // Queue writes go first once three are waiting. The enqueue and the dequeue each write a bank
    // at most every other cycle, so the four entries never overflow.
    pq_bank_arb #(
      .DATA_W (34),
      .ADDR_W (8),
      .N_RD   (4),
      .N_WR   (2),
      .DEPTH  (4),
      .INIT   (1),
      .BANK   (b),
      .DUAL   (0)
    ) u_queue_arb (
      .clk        (queue_arb_clk[b]),
      .read_clk   (queue_read_clk[b]),
      .rst_n      (dp_rst_n),
      .rd_req     (queue_rd_req[b*4 +: 4]),
      .rd_addr    (queue_rd_addr[b*32 +: 32]),
      .rd_gnt     (queue_rd_gnt[b*4 +: 4]),
      .rd_valid   (unused_queue_rd_valid),
      .rd_data    (queue_rd_data[b*34 +: 34]),
      .wr_req     (queue_wr_req[b*2 +: 2]),
      .wr_addr    (queue_wr_addr[b*16 +: 16]),
      .wr_data    (queue_wr_data[b*68 +: 68]),
      .wr_mask    ('0),
      .wr_room    (queue_wr_room[b*3 +: 3]),
      .wr_urgent  (queue_urgent[b]),
      .clear_done (queue_clear_done[b]),
      .ram_ce     (queue_ram_ce[b]),
      .ram_we     (queue_ram_we[b]),
      .ram_addr   (queue_ram_addr[b*8 +: 8]),
      .ram_wdata  (queue_ram_wdata[b*34 +: 34]),
      .ram_ren    (unused_queue_ram_ren),
      .ram_raddr  (unused_queue_ram_raddr),
      .ram_wen    (unused_queue_ram_wen),
      .ram_waddr  (unused_queue_ram_waddr),
      .ram_wmask  (unused_queue_ram_wmask),
      .ram_rdata  (queue_ram_rdata[b*34 +: 34]),
      .wake       (queue_arb_wake[b]),
      .read_wake  (queue_read_wake[b])
    );

    pq_queue_ram u_queue_ram (
      .clk         (core_clk),
      .test_enable (scan_en),
      .ce          (queue_ram_ce[b]),
      .we          (queue_ram_we[b]),
      .addr        (queue_ram_addr[b*8 +: 8]),
      .wdata       (queue_ram_wdata[b*34 +: 34]),
      .rdata       (queue_ram_rdata[b*34 +: 34]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_queue_ce),
      .bist_we     (bist_queue_we),
      .bist_addr   (bist_queue_addr),
      .bist_wdata  (bist_queue_wdata)
    );

    // link memory: dequeue reads, enqueue writes the new handle's lane and the old tail's lane
    pq_bank_arb #(
      .DATA_W (64),
      .ADDR_W (7),
      .N_RD   (1),
      .N_WR   (2),
      .DEPTH  (4),
      .INIT   (0),
      .BANK   (b),
      .DUAL   (1)
    ) u_link_arb (
      .clk        (link_arb_clk[b]),
      .read_clk   (link_read_clk[b]),
      .rst_n      (dp_rst_n),
      .rd_req     (link_rd_req[b]),
      .rd_addr    (link_rd_addr[b*7 +: 7]),
      .rd_gnt     (unused_link_rd_gnt),
      .rd_valid   (unused_link_rd_valid),
      .rd_data    (link_rd_data[b*64 +: 64]),
      .wr_req     (link_wr_req[b*2 +: 2]),
      .wr_addr    (link_wr_addr[b*14 +: 14]),
      .wr_data    (link_wr_data[b*128 +: 128]),
      .wr_mask    (link_wr_mask[b*128 +: 128]),
      .wr_room    (unused_link_wr_room),
      .wr_urgent  (1'b0),
      .clear_done (link_clear_done[b]),
      .ram_ce     (unused_link_ram_ce),
      .ram_we     (unused_link_ram_we),
      .ram_addr   (unused_link_ram_addr),
      .ram_wdata  (link_ram_wdata[b*64 +: 64]),
      .ram_ren    (link_ram_ren[b]),
      .ram_raddr  (link_ram_raddr[b*7 +: 7]),
      .ram_wen    (link_ram_wen[b]),
      .ram_waddr  (link_ram_waddr[b*7 +: 7]),
      .ram_wmask  (link_ram_wmask[b*64 +: 64]),
      .ram_rdata  (link_ram_rdata[b*64 +: 64]),
      .wake       (link_arb_wake[b]),
      .read_wake  (link_read_wake[b])
    );

    pq_link_ram u_link_ram (
      .clk         (core_clk),
      .test_enable (scan_en),
      .ren         (link_ram_ren[b]),
      .raddr       (link_ram_raddr[b*7 +: 7]),
      .rdata       (link_ram_rdata[b*64 +: 64]),
      .wen         (link_ram_wen[b]),
      .waddr       (link_ram_waddr[b*7 +: 7]),
      .wdata       (link_ram_wdata[b*64 +: 64]),
      .wmask       (link_ram_wmask[b*64 +: 64]),
      .bist_sel    (bist_sel),
      .bist_ren    (bist_link_ren),
      .bist_raddr  (bist_link_addr),
      .bist_wen    (bist_link_wen),
      .bist_waddr  (bist_link_addr),
      .bist_wdata  (bist_link_wdata)
    );
  end

  // grants of each requester, one bit per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      enq_queue_rd_gnt[b] = queue_rd_gnt[b*4];
      enq_map_rd_gnt[b] = map_rd_gnt[b*5 + 1];
      deq_queue_rd_gnt[b] = queue_rd_gnt[b*4 + 1];
      engine_queue_rd_gnt[b] = queue_rd_gnt[b*4 + 2];
      access_queue_rd_gnt[b] = queue_rd_gnt[b*4 + 3];
      deq_map_rd_gnt[b] = map_rd_gnt[b*5 + 2];
      walk_rd_gnt[b] = map_rd_gnt[b*5];
      engine_map_rd_gnt[b] = map_rd_gnt[b*5 + 3];
      access_map_rd_gnt[b] = map_rd_gnt[b*5 + 4];
    end
  end

  // Usable failover slots: slot s of entry A names a member in service. The four member choices
  // (enqueue, dequeue, walker, relink controller) share these 256 lookups.
  // The table is registered, so it follows the service state one cycle late. A choice made in that
  // cycle is the one it would have been a cycle earlier, and an insert into a ring that has just
  // gone out of service arms that member's walk again, as for any choice made before a fall.
  // The table reloads only when the service state or the table copy has changed since its last
  // load, or in reset, which leaves it exactly as a load in every cycle would.
  always_ff @(posedge core_clk) begin
    table_fresh <= table_update;
    if (!dp_rst_n || table_fresh || in_service != service_loaded) begin
      service_loaded <= in_service;
      for (int slot = 0; slot < 256; slot++) begin
        usable_slots[slot] <= in_service[failover_table[slot*4 +: 4]];
      end
    end
  end

  // locks of the relink side: every engine and the edit waiting for the ring manager
  assign relink_lock_valid = {edit_lock_valid, engine_lock_held};
  assign relink_lock_bucket = {edit_lock_bucket, engine_bucket};

  // enqueue pipeline
  pq_enqueue #(
    .ENGINES   (ENGINES + 1),
    .DEQ_LOCKS (7)
  ) u_enqueue (
    .clk                (core_clk),
    .rst_n              (dp_rst_n),
    .test_enable        (scan_en),
    .port_rst_n         (enq_port_rst_n),
    .accept_enable      (started),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_desc           (enq_desc),
    .deq_lock_valid     (deq_lock_valid[7:1]),
    .deq_lock_bucket    (deq_lock_bucket[79:10]),
    .engine_lock_valid  (relink_lock_valid),
    .engine_lock_bucket (relink_lock_bucket),
    .lock_valid         (enq_lock_valid),
    .lock_bucket        (enq_lock_bucket),
    .queue_open         (queue_open),
    .map_open           (map_open),
    .deq_pending        (deq_pending_bank),
    .deq_leaving        (deq_leaving_bank),
    .queue_rd_req       (enq_queue_rd_req),
    .queue_rd_addr      (enq_queue_rd_addr),
    .queue_rd_gnt       (enq_queue_rd_gnt),
    .queue_rd_data      (queue_rd_data),
    .map_rd_req         (enq_map_rd_req),
    .map_rd_addr        (enq_map_rd_addr),
    .map_rd_gnt         (enq_map_rd_gnt),
    .map_rd_data        (map_rd_data),
    .queue_wr_req       (enq_queue_wr_req),
    .queue_wr_addr      (enq_queue_wr_addr),
    .queue_wr_data      (enq_queue_wr_data),
    .link_wr_req        (link_wr_req),
    .link_wr_addr       (link_wr_addr),
    .link_wr_data       (link_wr_data),
    .link_wr_mask       (link_wr_mask),
    .failover_table     (failover_table),
    .usable_slots       (usable_slots),
    .in_service         (in_service),
    .ring_valid         (enq_ring_valid),
    .ring_bucket        (enq_ring_bucket),
    .ring_word          (enq_ring_word),
    .ring_target        (enq_ring_target),
    .ring_take          (enq_ring_take),
    .ring_accept        (enq_ring_accept),
    .bytes              (bytes),
    .read_wake          (enq_read_wake),
    .queue_write_wake   (enq_queue_write_wake),
    .link_write_wake    (enq_link_write_wake)
  );

  // dequeue pipeline
  pq_dequeue #(
    .ENGINES (ENGINES + 1)
  ) u_dequeue (
    .clk                (core_clk),
    .rst_n              (dp_rst_n),
    .test_enable        (scan_en),
    .in_service         (in_service),
    .member_room        (member_room),
    .ring_valid         (ring_valid),
    .ring_cur           (ring_cur),
    .select             (member_select),
    .cancel             (member_cancel),
    .word_valid         (member_word_valid),
    .word_data          (member_word_data),
    .member_wake        (member_wake),
    .member_inflight    (member_inflight),
    .enq_lock_valid     (enq_lock_valid),
    .enq_lock_bucket    (enq_lock_bucket),
    .engine_lock_valid  (relink_lock_valid),
    .engine_lock_bucket (relink_lock_bucket),
    .lock_valid         (deq_lock_valid),
    .lock_bucket        (deq_lock_bucket),
    .queue_open         (queue_open),
    .map_open           (map_open),
    .queue_rd_req       (deq_queue_rd_req),
    .queue_rd_addr      (deq_queue_rd_addr),
    .queue_rd_gnt       (deq_queue_rd_gnt),
    .queue_rd_data      (queue_rd_data),
    .pending_bank       (deq_pending_bank),
    .leaving_bank       (deq_leaving_bank),
    .map_rd_req         (deq_map_rd_req),
    .map_rd_addr        (deq_map_rd_addr),
    .map_rd_gnt         (deq_map_rd_gnt),
    .map_rd_data        (map_rd_data),
    .queue_wr_req       (deq_queue_wr_req),
    .queue_wr_addr      (deq_queue_wr_addr),
    .queue_wr_data      (deq_queue_wr_data),
    .link_rd_req        (link_rd_req),
    .link_rd_addr       (link_rd_addr),
    .link_rd_data       (link_rd_data),
    .cpl_q              (cpl_q),
    .cpl_counted        (cpl_counted),
    .release_member     (release_member),
    .release_soon       (release_soon),
    .deq_counts         (deq_counts),
    .cpl_counts         (cpl_counts),
    .failover_table     (failover_table),
    .usable_slots       (usable_slots),
    .ring_valid_out     (deq_ring_valid),
    .ring_op            (deq_ring_op),
    .ring_member        (deq_ring_member),
    .ring_bucket        (deq_ring_bucket),
    .ring_word          (deq_ring_word),
    .ring_new_word      (deq_ring_new_word),
    .ring_target        (deq_ring_target),
    .ring_take          (deq_ring_take),
    .ring_accept        (deq_ring_accept),
    .ring_wake          (insert_wake),
    .read_wake          (deq_read_wake),
    .queue_write_wake   (deq_queue_write_wake),
    .link_read_wake     (deq_link_read_wake)
  );

  // member schedulers, each under its own pins and clock gate
  for (genvar m = 0; m < 16; m++) begin : g_member
    pq_reset_sync u_port_rst_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (deq_port_rst_n[m])
    );

    pq_clock_gate u_member_gate (
      .clk         (core_clk),
      .enable      (member_on[m]),
      .test_enable (scan_en),
      .gated_clk   (member_clk[m])
    );

    pq_member_sched u_member (
      .clk        (member_clk[m]),
      .port_clk   (core_clk),
      .rst_n      (dp_rst_n),
      .port_rst_n (deq_port_rst_n[m]),
      .deq_valid  (deq_valid[m]),
      .deq_ready  (deq_ready[m]),
      .deq_data   (deq_data[m*32 +: 32]),
      .cpl_valid  (cpl_valid[m]),
      .mbr_up     (mbr_up[m]),
      .cpl_q      (cpl_q[m]),
      .cpl_counted (cpl_counted[m]),
      .mbr_up_q   (mbr_up_q[m]),
      .select     (member_select[m]),
      .cancel     (member_cancel[m]),
      .word_valid (member_word_valid[m]),
      .word_data  (member_word_data),
      .in_service (in_service[m]),
      .room       (member_room[m]),
      .active     (member_active[m])
    );
  end

  // ring manager
  pq_ring u_ring (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .test_enable    (scan_en),
    .enq_wake       (enq_ring_wake),
    .deq_wake       (deq_ring_wake),
    .relink_wake    (relink_ring_wake),
    .enq_valid      (enq_ring_valid),
    .enq_bucket     (enq_ring_bucket),
    .enq_word       (enq_ring_word),
    .enq_target     (enq_ring_target),
    .enq_take       (enq_ring_take),
    .enq_accept     (enq_ring_accept),
    .deq_valid      (deq_ring_valid),
    .deq_op         (deq_ring_op),
    .deq_member     (deq_ring_member),
    .deq_bucket     (deq_ring_bucket),
    .deq_word       (deq_ring_word),
    .deq_new_word   (deq_ring_new_word),
    .deq_target     (deq_ring_target),
    .deq_take       (deq_ring_take),
    .deq_accept     (deq_ring_accept),
    .relink_valid   (relink_edit_valid),
    .relink_op      (relink_edit_op),
    .relink_bucket  (relink_edit_bucket),
    .relink_word    (relink_edit_word),
    .relink_target  (relink_edit_target),
    .relink_arm     (relink_edit_arm),
    .relink_load    (relink_edit_load),
    .relink_load_target (relink_edit_load_target),
    .relink_accept  (relink_edit_accept),
    .ring_valid     (ring_valid),
    .ring_cur       (ring_cur),
    .map_wr_room    (map_wr_room),
    .map_wr_req     (map_wr_req),
    .map_wr_addr    (map_wr_addr),
    .map_wr_data    (map_wr_data),
    .map_wr_urgent  (map_wr_urgent),
    .lane_valid     (lane_valid),
    .lane_bucket    (lane_bucket),
    .lane_word      (lane_word),
    .lane_q_valid   (lane_q_valid),
    .lane_q_bucket  (lane_q_bucket),
    .lane_q_word    (lane_q_word),
    .inserted       (inserted),
    .inserted_arm   (inserted_arm),
    .insert_wake    (insert_wake),
    .map_wake       (ring_map_wake)
  );

  // relink controller and engines
  pq_relink_ctrl #(
    .ENGINES (ENGINES)
  ) u_relink_ctrl (
    .clk                  (relink_clk),
    .port_clk             (core_clk),
    .rst_n                (dp_rst_n),
    .clock_on             (relink_open),
    .mbr_up_q             (mbr_up_q),
    .deq_inflight         (member_inflight),
    .in_service           (in_service),
    .release_member       (release_member),
    .release_soon         (release_soon),
    .ring_valid           (ring_valid),
    .ring_cur             (ring_cur),
    .inserted             (inserted),
    .inserted_arm         (inserted_arm),
    .edit_valid           (relink_edit_valid),
    .edit_op              (relink_edit_op),
    .edit_bucket          (relink_edit_bucket),
    .edit_word            (relink_edit_word),
    .edit_target          (relink_edit_target),
    .edit_arm             (relink_edit_arm),
    .edit_load            (relink_edit_load),
    .edit_load_target     (relink_edit_load_target),
    .edit_accept          (relink_edit_accept),
    .lane_valid           (lane_valid),
    .lane_bucket          (lane_bucket),
    .lane_word            (lane_word),
    .deq_counts           (deq_counts),
    .cpl_counts           (cpl_counts),
    .bytes                (bytes),
    .failover_table       (failover_table),
    .usable_slots         (usable_slots),
    .enq_lock_valid       (enq_lock_valid),
    .enq_lock_bucket      (enq_lock_bucket),
    .deq_lock_valid       (deq_lock_valid),
    .deq_lock_bucket      (deq_lock_bucket),
    .job_load             (job_load),
    .job_kind             (job_kind),
    .job_bucket           (job_bucket),
    .job_word             (job_word),
    .job_member           (job_member),
    .engine_busy          (engine_busy),
    .engine_failover      (engine_failover),
    .engine_sweep_clean   (engine_sweep_clean),
    .engine_lock_request  (engine_lock_request),
    .engine_lock_grant    (engine_lock_grant),
    .engine_lock_held     (engine_lock_held),
    .engine_bucket        (engine_bucket),
    .engine_read_request  (engine_read_request),
    .engine_read_count_needed (engine_read_count_needed),
    .engine_read_grant    (engine_read_grant),
    .engine_read_valid    (engine_read_valid),
    .engine_read_map      (engine_read_map),
    .engine_read_count    (engine_read_count),
    .engine_eval_request  (engine_eval_request),
    .engine_eval_member   (engine_eval_member),
    .engine_eval_word_member (engine_eval_word_member),
    .engine_eval_marker   (engine_eval_marker),
    .engine_eval_grant    (engine_eval_grant),
    .engine_eval_valid    (engine_eval_valid),
    .walk_choice_valid    (walk_choice_valid),
    .walk_choice_found    (walk_choice_found),
    .walk_choice_target   (walk_choice_target),
    .eval_found           (eval_found),
    .eval_target          (eval_target),
    .eval_held            (eval_held),
    .eval_member_up       (eval_member_up),
    .eval_deq_count       (eval_deq_count),
    .engine_edit_request  (engine_edit_request),
    .engine_edit_op       (engine_edit_op),
    .engine_edit_word     (engine_edit_word),
    .engine_edit_target   (engine_edit_target),
    .engine_edit_arm      (engine_edit_arm),
    .engine_edit_grant    (engine_edit_grant),
    .edit_lock_valid      (edit_lock_valid),
    .edit_lock_bucket     (edit_lock_bucket),
    .engine_wake          (engine_wake),
    .map_open             (map_open),
    .queue_open           (queue_open),
    .walk_rd_req          (walk_rd_req),
    .walk_rd_addr         (walk_rd_addr),
    .walk_rd_gnt          (walk_rd_gnt),
    .walk_raw             (map_ram_rdata),
    .engine_map_rd_req    (engine_map_rd_req),
    .engine_map_rd_addr   (engine_map_rd_addr),
    .engine_map_rd_gnt    (engine_map_rd_gnt),
    .access_map_rd_req    (access_map_rd_req),
    .access_map_rd_addr   (access_map_rd_addr),
    .access_map_rd_gnt    (access_map_rd_gnt),
    .map_rd_data          (map_rd_data),
    .engine_queue_rd_req  (engine_queue_rd_req),
    .engine_queue_rd_addr (engine_queue_rd_addr),
    .engine_queue_rd_gnt  (engine_queue_rd_gnt),
    .access_queue_rd_req  (access_queue_rd_req),
    .access_queue_rd_addr (access_queue_rd_addr),
    .access_queue_rd_gnt  (access_queue_rd_gnt),
    .queue_rd_data        (queue_rd_data),
    .cmd_valid            (cmd_valid),
    .cmd_bucket           (cmd_bucket),
    .cmd_member           (cmd_member),
    .cmd_ready            (cmd_ready),
    .acc_valid            (acc_valid),
    .acc_addr             (acc_addr),
    .acc_index            (acc_index),
    .acc_done             (acc_done),
    .acc_rdata            (acc_rdata),
    .acc_error            (acc_error),
    .core_ready           (core_ready),
    .wake                 (relink_wake),
    .map_wake             (relink_map_wake),
    .queue_wake           (relink_queue_wake),
    .ring_wake            (relink_ring_wake)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    pq_clock_gate u_engine_gate (
      .clk         (core_clk),
      .enable      (engine_on[e]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[e])
    );

    pq_relink u_engine (
      .clk            (engine_clk[e]),
      .rst_n          (dp_rst_n),
      .job_load       (job_load[e]),
      .job_kind       (job_kind),
      .job_bucket     (job_bucket),
      .job_word       (job_word),
      .job_member     (job_member),
      .busy           (engine_busy[e]),
      .failover_busy  (engine_failover[e]),
      .sweep_clean    (engine_sweep_clean[e]),
      .lock_request   (engine_lock_request[e]),
      .lock_grant     (engine_lock_grant[e]),
      .lock_held      (engine_lock_held[e]),
      .bucket         (engine_bucket[e*10 +: 10]),
      .read_request   (engine_read_request[e]),
      .read_count_needed (engine_read_count_needed[e]),
      .read_grant     (engine_read_grant[e]),
      .read_valid     (engine_read_valid[e]),
      .read_map       (engine_read_map),
      .read_count     (engine_read_count),
      .eval_request   (engine_eval_request[e]),
      .eval_member    (engine_eval_member[e*4 +: 4]),
      .eval_word_member (engine_eval_word_member[e*4 +: 4]),
      .eval_marker    (engine_eval_marker[e*18 +: 18]),
      .eval_grant     (engine_eval_grant[e]),
      .eval_valid     (engine_eval_valid[e]),
      .walk_choice_valid (walk_choice_valid[e]),
      .walk_choice_found (walk_choice_found),
      .walk_choice_target (walk_choice_target),
      .eval_found     (eval_found),
      .eval_target    (eval_target),
      .eval_held      (eval_held),
      .eval_member_up (eval_member_up),
      .eval_deq_count (eval_deq_count),
      .edit_request   (engine_edit_request[e]),
      .edit_op        (engine_edit_op[e*2 +: 2]),
      .edit_word      (engine_edit_word[e*32 +: 32]),
      .edit_target    (engine_edit_target[e*4 +: 4]),
      .edit_arm       (engine_edit_arm[e]),
      .edit_grant     (engine_edit_grant[e]),
      .lane_q_valid   (lane_q_valid),
      .lane_q_bucket  (lane_q_bucket),
      .lane_q_word    (lane_q_word)
    );
  end

  // memory self-test
  pq_mbist u_mbist (
    .clk         (mbist_clk),
    .rst_n       (core_rst_n_sync),
    .start       (mbist_start),
    .bist_active (bist_active),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .fail_macro  (mbist_fail_macro),
    .bist_sel    (bist_sel),
    .link_ren    (bist_link_ren),
    .link_wen    (bist_link_wen),
    .link_addr   (bist_link_addr),
    .link_wdata  (bist_link_wdata),
    .link_rdata  (link_ram_rdata),
    .queue_ce    (bist_queue_ce),
    .queue_we    (bist_queue_we),
    .queue_addr  (bist_queue_addr),
    .queue_wdata (bist_queue_wdata),
    .queue_rdata (queue_ram_rdata),
    .map_ce      (bist_map_ce),
    .map_we      (bist_map_we),
    .map_addr    (bist_map_addr),
    .map_wdata   (bist_map_wdata),
    .map_rdata   (map_ram_rdata)
  );

  // registers and crossings
  pq_ahb_regs u_ahb_regs (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n_sync),
    .rst_n_early       (fabric_rst_n_early),
    .test_enable       (scan_en),
    .HSEL              (HSEL),
    .HADDR             (HADDR),
    .HTRANS            (HTRANS),
    .HWRITE            (HWRITE),
    .HSIZE             (HSIZE),
    .HWDATA            (HWDATA),
    .HREADY            (HREADY),
    .HRDATA            (HRDATA),
    .HREADYOUT         (HREADYOUT),
    .HRESP             (HRESP),
    .req_start         (req_start),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_index         (req_index),
    .req_command       (req_command),
    .req_done          (req_done),
    .req_error         (req_error),
    .req_rdata         (req_rdata),
    .status_core_ready (status_core_ready),
    .status_table_busy (status_table_busy),
    .table_value       (table_value),
    .table_write       (table_write)
  );

  pq_cdc u_cdc (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n_sync),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
    .test_enable       (scan_en),
    .req_start         (req_start),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_index         (req_index),
    .req_command       (req_command),
    .req_done          (req_done),
    .req_error         (req_error),
    .req_rdata         (req_rdata),
    .status_core_ready (status_core_ready),
    .status_table_busy (status_table_busy),
    .table_value       (table_value),
    .table_write       (table_write),
    .failover_table    (failover_table),
    .table_loaded      (table_loaded),
    .table_update      (table_update),
    .cmd_valid         (cmd_valid),
    .cmd_bucket        (cmd_bucket),
    .cmd_member        (cmd_member),
    .cmd_ready         (cmd_ready),
    .acc_valid         (acc_valid),
    .acc_addr          (acc_addr),
    .acc_index         (acc_index),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .acc_error         (acc_error),
    .core_ready        (core_ready),
    .mbist_start       (mbist_start),
    .bist_active       (bist_active),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_fail_macro  (mbist_fail_macro)
  );

endmodule
