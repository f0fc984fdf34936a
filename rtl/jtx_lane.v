module jtx_lane (
  input          clk,
  input          rst,
  input          scan_en,
  input          accept,
  input  [127:0] vector,
  input  [127:0] weights,
  output [31:0]  sum0,
  output [31:0]  sum1
);

  localparam WIDTH = 35;

  // the sign extension of the 16 Booth rows of a two-product tree is folded
  // into one constant, -2 * (2^16 + 2^18 + ... + 2^30) modulo 2^35
  localparam [WIDTH-1:0] SIGN_CONSTANT = 35'h755560000;

  function [WIDTH-1:0] csa_sum;
    input [WIDTH-1:0] a;
    input [WIDTH-1:0] b;
    input [WIDTH-1:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [WIDTH-1:0] csa_carry;
    input [WIDTH-1:0] a;
    input [WIDTH-1:0] b;
    input [WIDTH-1:0] c;
    begin
      csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // radix-4 digit as {negative, two, one}
  function [2:0] booth_digit;
    input [2:0] bits;
    begin
      booth_digit[0] = bits[1] ^ bits[0];
      booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_digit[2] = bits[2];
    end
  endfunction

  // selected multiple, inverted for a negative digit, with the sign bit
  // inverted for the folded sign extension. the +1 of a negative digit is
  // added in a row of its own.
  function [16:0] booth_row;
    input [2:0]  digit;
    input [15:0] multiplicand;
    reg   [16:0] picked;
    begin
      picked = ({17{digit[0]}} & {multiplicand[15], multiplicand}) | ({17{digit[1]}} & {multiplicand, 1'b0});
      booth_row = {~(picked[16] ^ digit[2]), picked[15:0] ^ {16{digit[2]}}};
    end
  endfunction

  // rs15: round to nearest even at bit 15, saturate to 16 bits
  function [15:0] round_saturate;
    input  [WIDTH-1:0]  value;
    reg                 round_up;
    reg    [WIDTH-15:0] quotient;
    begin
      round_up = value[14] & (value[15] | (|value[13:0]));
      quotient = {value[WIDTH-1], value[WIDTH-1:15]} + {{(WIDTH-15){1'b0}}, round_up};
      if ((&quotient[WIDTH-15:15]) | ~(|quotient[WIDTH-15:15]))
        round_saturate = quotient[15:0];
      else if (quotient[WIDTH-15])
        round_saturate = 16'h8000;
      else
        round_saturate = 16'h7fff;
    end
  endfunction

  // schedule, bit c high in cycle c
  reg [8:2] cycle;

  always @(posedge clk) begin
    if (rst)
      cycle <= 7'd0;
    else
      cycle <= {cycle[7:2], accept};
  end

  // clock gates
  wire copy_clk;
  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;
  wire hold0_clk;
  wire hold1_clk;

  jtx_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  jtx_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (cycle[4] | cycle[5] | rst),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  jtx_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (cycle[5] | cycle[6] | rst),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  jtx_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (cycle[6] | cycle[7] | rst),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  jtx_clock_gate u_gate_hold0 (
    .clk         (clk),
    .enable      (cycle[7] | rst),
    .test_enable (scan_en),
    .gclk        (hold0_clk)
  );

  jtx_clock_gate u_gate_hold1 (
    .clk         (clk),
    .enable      (cycle[8] | rst),
    .test_enable (scan_en),
    .gclk        (hold1_clk)
  );

  // vector copy
`ifdef JTX_1G2
  // The 1.2 GHz grade holds each sample's eight radix-4 digits, which the
  // vector gives two cycles before the weights arrive: digit r of sample n
  // (layer n/2, I for even n, Q for odd) in bits 24n+3r+2 to 24n+3r.
  reg  [191:0] vector_copy;
  wire [191:0] vector_digits;

  genvar digit;
  generate
    for (digit = 0; digit < 64; digit = digit + 1) begin : g_digit
      wire [16:0] bits = {vector[16*(digit/8) +: 16], 1'b0};
      assign vector_digits[3*digit +: 3] = booth_digit(bits[2*(digit%8) +: 3]);
    end
  endgenerate

  always @(posedge copy_clk) begin
    vector_copy <= vector_digits;
  end
`else
  reg [127:0] vector_copy;

  always @(posedge copy_clk) begin
    vector_copy <= vector;
  end
`endif

  // stage 1: Booth selection and each layer's two products, 18 rows to 2
  // (to 3 in the 1.2 GHz grade, JTX_1G2, whose stage 1 ends a level earlier)
  // part 0 is the I sum (wI*xI - wQ*xQ), part 1 the Q sum (wI*xQ + wQ*xI)
`ifdef JTX_1G2
  localparam STAGE1_ROWS = 3;
`else
  localparam STAGE1_ROWS = 2;
`endif
  wire [WIDTH-1:0] stage1_rows [0:8*STAGE1_ROWS-1];

  genvar layer;
  genvar part;
  genvar row;
  genvar k;
  generate
    for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
`ifndef JTX_1G2
      wire [15:0]      sample_i = vector_copy[32*layer +: 16];
      wire [15:0]      sample_q = vector_copy[32*layer+16 +: 16];
`endif
      wire [15:0]      weight_i = weights[32*layer +: 16];
      wire [15:0]      weight_q = weights[32*layer+16 +: 16];
`ifndef JTX_1G2
      wire [16:0]      bits_i = {sample_i, 1'b0};
      wire [16:0]      bits_q = {sample_q, 1'b0};
`endif
      wire [15:0]      increments_i0;
      wire [15:0]      increments_i1;
      wire [15:0]      increments_q0;
      wire [15:0]      increments_q1;
      wire [WIDTH-1:0] rows [0:35];

      // rows of the two products alternate, so that each adder meets aligned rows
      for (row = 0; row < 8; row = row + 1) begin : g_row
`ifdef JTX_1G2
        wire [2:0] digit_i = vector_copy[48*layer+3*row +: 3];
        wire [2:0] digit_q = vector_copy[48*layer+24+3*row +: 3];
`else
        wire [2:0] digit_i = booth_digit(bits_i[2*row +: 3]);
        wire [2:0] digit_q = booth_digit(bits_q[2*row +: 3]);
`endif
        wire [2:0] digit_q_negated = {~digit_q[2], digit_q[1:0]};

        assign rows[2*row] = {18'd0, booth_row(digit_i, weight_i)} << (2 * row);
        assign rows[2*row+1] = {18'd0, booth_row(digit_q_negated, weight_q)} << (2 * row);
        assign rows[18+2*row] = {18'd0, booth_row(digit_q, weight_i)} << (2 * row);
        assign rows[18+2*row+1] = {18'd0, booth_row(digit_i, weight_q)} << (2 * row);

        assign increments_i0[2*row +: 2] = {1'b0, digit_i[2]};
        assign increments_i1[2*row +: 2] = {1'b0, digit_q_negated[2]};
        assign increments_q0[2*row +: 2] = {1'b0, digit_q[2]};
        assign increments_q1[2*row +: 2] = {1'b0, digit_i[2]};
      end

      assign rows[16] = {SIGN_CONSTANT[WIDTH-1:16], increments_i0};
      assign rows[17] = {{(WIDTH-16){1'b0}}, increments_i1};
      assign rows[34] = {SIGN_CONSTANT[WIDTH-1:16], increments_q0};
      assign rows[35] = {{(WIDTH-16){1'b0}}, increments_q1};

      for (part = 0; part < 2; part = part + 1) begin : g_part
        wire [WIDTH-1:0] level1 [0:11];
        wire [WIDTH-1:0] level2 [0:7];
        wire [WIDTH-1:0] level3 [0:5];
        wire [WIDTH-1:0] level4 [0:3];
        wire [WIDTH-1:0] level5 [0:2];
        wire [WIDTH-1:0] level6 [0:1];
        reg  [31:0]      stage1_sum;
`ifdef JTX_1G2
        reg  [31:1]      stage1_carry;
`else
        reg  [32:2]      stage1_carry;
`endif

        for (k = 0; k < 6; k = k + 1) begin : g_level1
          assign level1[2*k] = csa_sum(rows[18*part+3*k], rows[18*part+3*k+1], rows[18*part+3*k+2]);
          assign level1[2*k+1] = csa_carry(rows[18*part+3*k], rows[18*part+3*k+1], rows[18*part+3*k+2]);
        end

        for (k = 0; k < 4; k = k + 1) begin : g_level2
          assign level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
          assign level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
        end

        for (k = 0; k < 2; k = k + 1) begin : g_level3
          assign level3[2*k] = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
          assign level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
        end
        assign level3[4] = level2[6];
        assign level3[5] = level2[7];

        for (k = 0; k < 2; k = k + 1) begin : g_level4
          assign level4[2*k] = csa_sum(level3[3*k], level3[3*k+1], level3[3*k+2]);
          assign level4[2*k+1] = csa_carry(level3[3*k], level3[3*k+1], level3[3*k+2]);
        end

        assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
        assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
        assign level5[2] = level4[3];

`ifdef JTX_1G2
        // The 1.2 GHz grade registers the three rows of the fifth level.
        // Whatever the inputs, the sign constant leaves bits 34:32 of the
        // first at one, and bits 34:32 and 0 of the second and 34:32 and 9:0
        // of the third at zero, so those bits are not registered.
        reg [31:10] stage1_third;

        always @(posedge stage1_clk) begin
          stage1_sum <= level5[0][31:0];
          stage1_carry <= level5[1][31:1];
          stage1_third <= level5[2][31:10];
        end

        assign stage1_rows[12*part+3*layer] = {3'b111, stage1_sum};
        assign stage1_rows[12*part+3*layer+1] = {3'b000, stage1_carry, 1'b0};
        assign stage1_rows[12*part+3*layer+2] = {3'b000, stage1_third, 10'd0};
`else
        assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
        assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);

        always @(posedge stage1_clk) begin
          stage1_sum <= level6[0][31:0];
          stage1_carry <= level6[1][32:2];
        end

        // whatever the inputs, the sign constant leaves sum bits 34:32 at one
        // and carry bits 34:33 and 1:0 at zero, so they are not registered
        assign stage1_rows[8*part+2*layer] = {3'b111, stage1_sum};
        assign stage1_rows[8*part+2*layer+1] = {2'b00, stage1_carry, 2'b00};
`endif
      end
    end
  endgenerate

  // stages 2 to 4: the remaining eight rows to 2 (twelve in the 1.2 GHz
  // grade), add, rs15
  wire [15:0] rounded [0:1];

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_sum
      wire [WIDTH-1:0] level1 [0:5];
      wire [WIDTH-1:0] level2 [0:3];
      wire [WIDTH-1:0] level3 [0:2];
      wire [WIDTH-1:0] level4 [0:1];
      reg  [WIDTH-1:0] stage2_sum;
      reg  [WIDTH-1:2] stage2_carry;
      reg  [WIDTH-1:0] stage3_total;

`ifdef JTX_1G2
      // twelve rows: 12 to 8, 8 to 6, then the eight-row tree's last three
      // levels
      wire [WIDTH-1:0] level0 [0:7];

      for (k = 0; k < 4; k = k + 1) begin : g_level0
        assign level0[2*k] = csa_sum(stage1_rows[12*part+3*k], stage1_rows[12*part+3*k+1], stage1_rows[12*part+3*k+2]);
        assign level0[2*k+1] = csa_carry(stage1_rows[12*part+3*k], stage1_rows[12*part+3*k+1], stage1_rows[12*part+3*k+2]);
      end

      for (k = 0; k < 2; k = k + 1) begin : g_level1
        assign level1[2*k] = csa_sum(level0[3*k], level0[3*k+1], level0[3*k+2]);
        assign level1[2*k+1] = csa_carry(level0[3*k], level0[3*k+1], level0[3*k+2]);
      end
      assign level1[4] = level0[6];
      assign level1[5] = level0[7];
`else
      for (k = 0; k < 2; k = k + 1) begin : g_level1
        assign level1[2*k] = csa_sum(stage1_rows[8*part+3*k], stage1_rows[8*part+3*k+1], stage1_rows[8*part+3*k+2]);
        assign level1[2*k+1] = csa_carry(stage1_rows[8*part+3*k], stage1_rows[8*part+3*k+1], stage1_rows[8*part+3*k+2]);
      end
      assign level1[4] = stage1_rows[8*part+6];
      assign level1[5] = stage1_rows[8*part+7];
`endif

      for (k = 0; k < 2; k = k + 1) begin : g_level2
        assign level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
        assign level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
      end

      assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
      assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
      assign level3[2] = level2[3];

      assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
      assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);

      always @(posedge stage2_clk) begin
        stage2_sum <= level4[0];
        stage2_carry <= level4[1][WIDTH-1:2];
      end

      always @(posedge stage3_clk) begin
        stage3_total <= stage2_sum + {stage2_carry, 2'b00};
      end

      assign rounded[part] = round_saturate(stage3_total);
    end
  endgenerate

  // port sum hold registers
  reg [31:0] hold0;
  reg [31:0] hold1;

  always @(posedge hold0_clk) begin
    hold0 <= {rounded[1], rounded[0]};
  end

  always @(posedge hold1_clk) begin
    hold1 <= {rounded[1], rounded[0]};
  end

  assign sum0 = hold0;
  assign sum1 = hold1;

endmodule
