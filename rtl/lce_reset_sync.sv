// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module lce_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset from the port so that the flops stay controllable
  assign sync_reset_n = test_mode ? reset_n : stage2;

endmodule
