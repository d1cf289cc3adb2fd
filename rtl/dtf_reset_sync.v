// Reset synchronizer

module dtf_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  // Both edges of the pin reset are taken through two plain flops, because
  // every register behind this one resets synchronously.
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode
  assign rst_n = test_mode ? rst_in_n : stage2;

endmodule
