// Clock edges let through by each clock gate over one window, for scripts/gate_duty.sh
`timescale 1ns / 1ps

module gate_duty_probe (
  input logic clk,
  input logic gated_clk
);

  real from_ns = -1.0;
  real to_ns = -1.0;
  longint edges = 0;
  longint open_edges = 0;

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges++;
    end
  end

  always @(posedge gated_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      open_edges++;
    end
  end

  final begin
    $display("GATE_DUTY %m %0d %0d", open_edges, edges);
  end

endmodule

// The run ends at the window's end, which runs every probe's final block.
module gate_duty_window;

  real to_ns;

  initial begin
    if ($value$plusargs("duty_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("GATE_DUTY_END %0.3f", $realtime);
      $finish;
    end
  end

endmodule

bind pq_clock_gate gate_duty_probe u_gate_duty_probe (.clk(clk), .gated_clk(gated_clk));
bind pondweed_qm gate_duty_probe u_core_clk_probe (.clk(core_clk), .gated_clk(core_clk));
bind pondweed_qm gate_duty_probe u_fabric_clk_probe (.clk(fabric_clk), .gated_clk(fabric_clk));
bind pondweed_qm_tb gate_duty_window u_gate_duty_window ();
