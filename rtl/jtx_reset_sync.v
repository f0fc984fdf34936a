module jtx_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst
);

  reg stage1;
  reg stage2;
  reg stage3;
  reg stage4;

  // cleared by the raw reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The two plain flops delay the assertion as well, so that the logic enters
  // reset at a clock edge and never on the raw input.
  always @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // scan bypass
  assign rst = test_mode ? ~rst_n : ~stage4;

endmodule
