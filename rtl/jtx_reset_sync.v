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
  // The select is a kit cell kept through synthesis. A mux left to synthesis
  // came out with a consensus term, through which the raw reset reaches the
  // logic even with test_mode held at 0.
  wire raw_reset = ~rst_n;
  wire synced_reset = ~stage4;
  wire functional = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (raw_reset),
    .B1 (functional),
    .B2 (synced_reset),
    .Y  (rst)
  );

endmodule
