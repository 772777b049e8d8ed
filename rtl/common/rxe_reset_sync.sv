// ============================================================================
// rxe_reset_sync.sv : reset synchronizer, async assert, sync release
// ============================================================================
module rxe_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The only asynchronous-clear flops in the design. They have no scan twin,
  // so test mode takes the reset straight from the pin.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = test_mode ? raw_rst_n : stage2;

endmodule
