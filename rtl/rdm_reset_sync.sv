// Reset synchronizer: active-low reset in, active-high synchronous reset out.
module rdm_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset,
  output logic              reset_next   // value of reset after the next edge
);

  logic              reset_n_sync;
  logic [COPIES-1:0] reset_q;

  rdm_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  // Output flops, one for each group of loads, so that each copy drives a
  // tree of its own. Synthesis keeps every register as written.
  always_ff @(posedge clk) begin
    reset_q <= {COPIES{~reset_n_sync}};
  end

  // TEST BYPASS
  // Scan capture drives the reset straight from the pin. The pin is gated by
  // test_mode on a kept net, so that with test_mode at 0 the gate output is
  // constant and no timing arc runs from the pin past the synchronizer.
  (* keep *) logic test_reset;

  assign test_reset = test_mode & ~reset_n;
  assign reset      = {COPIES{test_reset}} | ({COPIES{~test_mode}} & reset_q);
  assign reset_next = test_reset | (~test_mode & ~reset_n_sync);

endmodule
