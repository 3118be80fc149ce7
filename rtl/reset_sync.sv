// Reset synchronizer: asynchronous assertion, release after two edges
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_edge_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // rst_edge_n follows stage2 down only at the next clock edge, so the registers it clears change
  // at a clock edge like any other, and releases with it.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // The tester drives the reset pin directly in test mode.
  assign rst_out_n = test_mode ? rst_in_n : stage2;
  assign rst_edge_n = test_mode ? rst_in_n : (stage2 || stage3);

endmodule
