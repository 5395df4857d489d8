// Reset release seen one edge early, for the AHB-Lite slave alone
module pq_reset_early (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early
);

  logic stage;

  // A one-flop release beside the fabric reset synchroniser. It rises on the first edge after
  // the port, a cycle before the synchronised reset, and may be metastable on that edge, so the
  // slave only uses it to hold a transfer with wait states, which either value leaves safe.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign rst_n_early = test_mode ? rst_n_in : stage;

endmodule
