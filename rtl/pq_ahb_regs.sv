// AHB-Lite register slave on the fabric clock, holding ID, STATUS, MAP_INDEX and the fabric copy of
// the failover table. A transfer is decoded in its address phase. Fabric registers answer with zero
// wait states, core registers are passed to the crossing and hold HREADYOUT low until it answers,
// and every illegal or refused access gets the two-cycle ERROR response. A transfer that arrives
// while the reset is being released is held with wait states and decoded on the first edge out of
// reset, as if it had arrived then.
module pq_ahb_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_early,
  input  logic          test_enable,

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

  output logic          req_start,
  output logic          req_write,
  output logic [11:0]   req_addr,
  output logic [9:0]    req_index,
  output logic [13:0]   req_command,
  input  logic          req_done,
  input  logic          req_error,
  input  logic [31:0]   req_rdata,
  input  logic          status_core_ready,
  input  logic          status_table_busy,

  output logic [1023:0] table_value,
  output logic          table_write
);

  localparam logic [31:0] ID_VALUE = 32'h5051_4D01;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOCAL,
    PHASE_CORE_START,
    PHASE_CORE_WAIT,
    PHASE_CORE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t       phase;
  logic [11:0]  addr_q;
  logic         write_q;
  logic [9:0]   map_index;
  logic [31:0]  failover [32];

  logic         transfer;
  logic         hold;
  logic         replay;
  logic         held_valid;
  logic [11:0]  held_addr;
  logic         held_write;
  logic [2:0]   held_size;
  logic [11:0]  decode_addr;
  logic         decode_write;
  logic [2:0]   decode_size;
  logic         take;
  logic         phase_ready;
  logic         legal;
  logic         is_core;
  logic         readable;
  logic         writable;
  logic         is_failover;
  logic [4:0]   failover_row;
  logic         local_write;
  logic [31:0]  local_rdata;
  logic         failover_on;
  logic         failover_clk;

  // transfers during the reset release
  // rst_n rises two edges after the port, and a transfer on either edge is kept here, with
  // HREADYOUT low, until the first edge out of reset decodes it. rst_n_early rises on the first
  // edge after the port and falls with it, so a transfer kept while the port was low gets the
  // OKAY of a slave in reset.
  assign transfer = HSEL && HREADY && (HTRANS == 2'b10 || HTRANS == 2'b11);
  assign hold = held_valid && rst_n_early;
  assign replay = hold && rst_n;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      held_valid <= 1'b0;
    end else if (!hold) begin
      held_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !hold) begin
      held_addr <= HADDR;
      held_write <= HWRITE;
      held_size <= HSIZE;
    end
  end

  // address phase decode
  assign take = replay || (rst_n && transfer);
  assign decode_addr = replay ? held_addr : HADDR;
  assign decode_write = replay ? held_write : HWRITE;
  assign decode_size = replay ? held_size : HSIZE;
  assign is_failover = (decode_addr[11:7] == 5'b0_0010);

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    is_core = 1'b0;
    case (decode_addr[11:2])
      10'h000: readable = 1'b1;
      10'h001: readable = 1'b1;
      10'h002: begin
        readable = 1'b1;
        is_core = 1'b1;
      end
      10'h003: begin
        writable = 1'b1;
        is_core = 1'b1;
      end
      10'h004: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      10'h005, 10'h006, 10'h007, 10'h009: begin
        readable = 1'b1;
        is_core = 1'b1;
      end
      10'h008: begin
        writable = 1'b1;
        is_core = 1'b1;
      end
      default: begin
        if (is_failover) begin
          readable = 1'b1;
          writable = 1'b1;
        end
        if (decode_addr[11:7] == 5'b0_0100) begin
          readable = 1'b1;
          is_core = 1'b1;
        end
      end
    endcase
  end

  assign legal = (decode_size == 3'b010) && (decode_addr[1:0] == 2'b00) && (decode_write ? writable : readable)
                 && (!is_core || status_core_ready);

  // data phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_CORE_START: phase <= PHASE_CORE_WAIT;
        PHASE_CORE_WAIT: begin
          if (req_done) begin
            phase <= phase_t'(req_error ? PHASE_ERROR_FIRST : PHASE_CORE_DONE);
          end
        end
        PHASE_ERROR_FIRST: phase <= PHASE_ERROR_SECOND;
        default: begin
          if (!take) begin
            phase <= PHASE_IDLE;
          end else if (!legal) begin
            phase <= PHASE_ERROR_FIRST;
          end else if (is_core) begin
            phase <= PHASE_CORE_START;
          end else begin
            phase <= PHASE_LOCAL;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && phase_ready) begin
      addr_q <= decode_addr;
      write_q <= decode_write;
    end
  end

  // fabric registers
  assign local_write = (phase == PHASE_LOCAL) && write_q;
  assign failover_row = addr_q[6:2];
  assign table_write = local_write && (addr_q[11:7] == 5'b0_0010);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_index <= '0;
    end else if (local_write && addr_q[11:2] == 10'h004) begin
      map_index <= HWDATA[9:0];
    end
  end

  // failover table clock
  // A table row changes only in the data phase of a write to it, so the gate opens for the cycle
  // after each address phase that asks for a table write, legal or not. The enable flop is held
  // on in reset, so the table takes its reset from the second edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failover_on <= 1'b1;
    end else begin
      failover_on <= take && decode_write && is_failover;
    end
  end

  pq_clock_gate u_failover_gate (
    .clk         (clk),
    .enable      (failover_on),
    .test_enable (test_enable),
    .gated_clk   (failover_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (failover_on !== 1'b0 || table_write === 1'b0);
    end
  end

  // Reset value of entry A, slot s: member (A + 1 + s mod 15) mod 16.
  always_ff @(posedge failover_clk) begin
    for (int r = 0; r < 32; r++) begin
      if (!rst_n) begin
        for (int k = 0; k < 8; k++) begin
          failover[r][k*4 +: 4] <= 4'((r / 2) + 1 + ((8 * (r % 2) + k) % 15));
        end
      end else if (table_write && failover_row == 5'(r)) begin
        failover[r] <= HWDATA;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      table_value[r*32 +: 32] = failover[r];
    end
  end

  // read data
  always_comb begin
    local_rdata = '0;
    if (addr_q[11:7] == 5'b0_0010) begin
      local_rdata = failover[failover_row];
    end else if (addr_q[11:2] == 10'h000) begin
      local_rdata = ID_VALUE;
    end else if (addr_q[11:2] == 10'h001) begin
      local_rdata = {30'd0, status_table_busy, status_core_ready};
    end else if (addr_q[11:2] == 10'h004) begin
      local_rdata = {22'd0, map_index};
    end
  end

  always_comb begin
    HRDATA = '0;
    if (phase == PHASE_CORE_DONE && !write_q) begin
      HRDATA = req_rdata;
    end else if (phase == PHASE_LOCAL && !write_q) begin
      HRDATA = local_rdata;
    end
  end

  // request to the core
  assign req_start = (phase == PHASE_CORE_START);
  assign req_write = write_q;
  assign req_addr = addr_q;
  assign req_index = map_index;
  assign req_command = {HWDATA[19:16], HWDATA[9:0]};

  // Both outputs are forced by the asynchronously asserted reset, which also clears rst_n_early, so
  // no transfer is refused on the edge where the reset arrives.
  assign phase_ready = !(phase == PHASE_CORE_START || phase == PHASE_CORE_WAIT || phase == PHASE_ERROR_FIRST);
  assign HREADYOUT = !hold && (!rst_n || phase_ready);
  assign HRESP = rst_n && (phase == PHASE_ERROR_FIRST || phase == PHASE_ERROR_SECOND);

endmodule
