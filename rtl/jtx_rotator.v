module jtx_rotator #(
  parameter SITES = 4
) (
  input                  clk,
  input                  rst,
  input                  accept,
  input                  emit,
  input                  sym,
  input                  slot,
  input  [SITES*32-1:0]  sum0,
  input  [SITES*32-1:0]  sum1,
  input                  ph_valid,
  input  [2:0]           ph_site,
  input  [31:0]          ph_value,
  output reg             smp_valid,
  output reg [31:0]      smp_data,
  output reg [2:0]       smp_site,
  output reg             smp_port,
  output reg             smp_sym_start,
  output reg             smp_slot_start
);

  localparam WIDTH = 33;
  localparam LAST = 2 * SITES - 1;

  // the sign extension of the 16 Booth rows of a two-product tree is folded
  // into one constant, -2 * (2^16 + 2^18 + ... + 2^30) modulo 2^33
  localparam [WIDTH-1:0] SIGN_CONSTANT = 33'h155560000;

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

  // selected multiple, inverted for a negative digit, sign bit inverted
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

  // schedule and flags of the accepted vector
  reg [7:2] cycle;
  reg       accepted_emit;
  reg       accepted_sym;
  reg       accepted_slot;

  always @(posedge clk) begin
    if (rst)
      cycle <= 6'd0;
    else
      cycle <= {cycle[6:2], accept};
  end

  always @(posedge clk) begin
    if (rst) begin
      accepted_emit <= 1'b0;
      accepted_sym <= 1'b0;
      accepted_slot <= 1'b0;
    end else if (accept) begin
      accepted_emit <= emit;
      accepted_sym <= sym | slot;
      accepted_slot <= slot;
    end
  end

  // the flags move on at cycle 7, because the next vector may be accepted
  // while this one's port sums are still being taken
  reg       load_busy;
  reg [3:0] load_index;
  reg       load_emit;
  reg       load_sym;
  reg       load_slot;

  always @(posedge clk) begin
    if (rst) begin
      load_busy <= 1'b0;
      load_index <= 4'd0;
      load_emit <= 1'b0;
      load_sym <= 1'b0;
      load_slot <= 1'b0;
    end else if (cycle[7]) begin
      load_busy <= 1'b1;
      load_index <= 4'd0;
      load_emit <= accepted_emit;
      load_sym <= accepted_sym;
      load_slot <= accepted_slot;
    end else if (load_busy) begin
      load_busy <= load_index != LAST;
      load_index <= load_index + 4'd1;
    end
  end

  // phasor register of each site
  // Both arrays are padded to every value of the index, with zeros beyond
  // the last site, so that no select reads past the end.
  wire [8*32-1:0] phasors;
  wire [16*32-1:0] port_sums;

  assign phasors[8*32-1:SITES*32] = {(8-SITES)*32{1'b0}};
  assign port_sums[16*32-1:SITES*64] = {(16-2*SITES)*32{1'b0}};

  genvar site;
  generate
    for (site = 0; site < SITES; site = site + 1) begin : g_site
      reg [31:0] phasor;

      always @(posedge clk) begin
        if (ph_valid && ph_site == site)
          phasor <= ph_value;
      end

      assign phasors[32*site +: 32] = phasor;
      assign port_sums[64*site +: 32] = sum0[32*site +: 32];
      assign port_sums[64*site+32 +: 32] = sum1[32*site +: 32];
    end
  endgenerate

  // input register, site s port p in cycle 9+2s+p
  // the port sum is held twice, one copy for each product tree, to keep the
  // fanout of every bit at 16
  reg [31:0] in_sum_ri;
  reg [31:0] in_sum_rq;
  reg [31:0] in_phasor;
  reg        in_valid;
  reg [2:0]  in_site;
  reg        in_port;
  reg        in_sym;
  reg        in_slot;

  always @(posedge clk) begin
    if (load_busy) begin
      in_sum_ri <= port_sums[32*load_index +: 32];
      in_sum_rq <= port_sums[32*load_index +: 32];
      in_phasor <= phasors[32*load_index[3:1] +: 32];
    end
  end

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= load_busy & load_emit;
  end

  always @(posedge clk) begin
    in_site <= load_index[3:1];
    in_port <= load_index[0];
    in_sym <= load_sym & (load_index == 4'd0);
    in_slot <= load_slot & (load_index == 4'd0);
  end

  // product trees, 18 rows to 2
  // part 0 is RI = PI*c - PQ*s, part 1 is RQ = PI*s + PQ*c
  wire [15:0]      cosine = in_phasor[15:0];
  wire [15:0]      sine = in_phasor[31:16];
  wire [16:0]      bits_cosine = {cosine, 1'b0};
  wire [16:0]      bits_sine = {sine, 1'b0};
  wire [15:0]      increments_i0;
  wire [15:0]      increments_i1;
  wire [15:0]      increments_q0;
  wire [15:0]      increments_q1;
  wire [WIDTH-1:0] rows [0:35];

  genvar row;
  genvar part;
  genvar k;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_row
      wire [2:0] digit_cosine = booth_digit(bits_cosine[2*row +: 3]);
      wire [2:0] digit_sine = booth_digit(bits_sine[2*row +: 3]);
      wire [2:0] digit_sine_negated = {~digit_sine[2], digit_sine[1:0]};

      assign rows[2*row] = {16'd0, booth_row(digit_cosine, in_sum_ri[15:0])} << (2 * row);
      assign rows[2*row+1] = {16'd0, booth_row(digit_sine_negated, in_sum_ri[31:16])} << (2 * row);
      assign rows[18+2*row] = {16'd0, booth_row(digit_sine, in_sum_rq[15:0])} << (2 * row);
      assign rows[18+2*row+1] = {16'd0, booth_row(digit_cosine, in_sum_rq[31:16])} << (2 * row);

      assign increments_i0[2*row +: 2] = {1'b0, digit_cosine[2]};
      assign increments_i1[2*row +: 2] = {1'b0, digit_sine_negated[2]};
      assign increments_q0[2*row +: 2] = {1'b0, digit_sine[2]};
      assign increments_q1[2*row +: 2] = {1'b0, digit_cosine[2]};
    end
  endgenerate

  assign rows[16] = {SIGN_CONSTANT[WIDTH-1:16], increments_i0};
  assign rows[17] = {{(WIDTH-16){1'b0}}, increments_i1};
  assign rows[34] = {SIGN_CONSTANT[WIDTH-1:16], increments_q0};
  assign rows[35] = {{(WIDTH-16){1'b0}}, increments_q1};

  wire [15:0] rounded [0:1];

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire [WIDTH-1:0] level1 [0:11];
      wire [WIDTH-1:0] level2 [0:7];
      wire [WIDTH-1:0] level3 [0:5];
      wire [WIDTH-1:0] level4 [0:3];
      wire [WIDTH-1:0] level5 [0:2];
      wire [WIDTH-1:0] level6 [0:1];
      reg  [31:0]      tree_sum;
      reg  [32:2]      tree_carry;
      reg  [WIDTH-1:0] total;
`ifndef JTX_1G2
      reg  [15:0]      round_value;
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

`ifdef JTX_1G2
      // The 1.2 GHz grade registers the four rows of the fourth level, and
      // takes the last two levels in a stage of their own. Whatever the
      // inputs, the sign constant leaves bits 32:31 of the first row, 32:26
      // and 3:0 of the second, 32 and 9:0 of the fourth at zero, and bit 32
      // of the third at one, so those bits are not registered.
      wire [WIDTH-1:0] split [0:3];
      reg  [30:0]      split_first;
      reg  [25:4]      split_second;
      reg  [31:0]      split_third;
      reg  [31:10]     split_fourth;

      always @(posedge clk) begin
        split_first <= level4[0][30:0];
        split_second <= level4[1][25:4];
        split_third <= level4[2][31:0];
        split_fourth <= level4[3][31:10];
      end

      assign split[0] = {2'b00, split_first};
      assign split[1] = {7'd0, split_second, 4'd0};
      assign split[2] = {1'b1, split_third};
      assign split[3] = {1'b0, split_fourth, 10'd0};

      assign level5[0] = csa_sum(split[0], split[1], split[2]);
      assign level5[1] = csa_carry(split[0], split[1], split[2]);
      assign level5[2] = split[3];
`else
      assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
      assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
      assign level5[2] = level4[3];
`endif

      assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
      assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);

      // whatever the inputs, the sign constant leaves sum bit 32 at one and
      // carry bits 1:0 at zero, so they are not registered
`ifdef JTX_1G2
      // The 1.2 GHz grade rounds into the output register, so that the
      // split stage adds no cycle.
      always @(posedge clk) begin
        tree_sum <= level6[0][31:0];
        tree_carry <= level6[1][32:2];
        total <= {1'b1, tree_sum} + {tree_carry, 2'b00};
      end

      assign rounded[part] = round_saturate(total);
`else
      always @(posedge clk) begin
        tree_sum <= level6[0][31:0];
        tree_carry <= level6[1][32:2];
        total <= {1'b1, tree_sum} + {tree_carry, 2'b00};
        round_value <= round_saturate(total);
      end

      assign rounded[part] = round_value;
`endif
    end
  endgenerate

`ifdef JTX_1G2
  // tags of the four stages of the 1.2 GHz grade: input to split, tree, add,
  // and the output register, which rounds
  reg       split_valid;
  reg       tree_valid;
  reg       add_valid;
  reg [2:0] split_site;
  reg [2:0] tree_site;
  reg [2:0] add_site;
  reg       split_port;
  reg       tree_port;
  reg       add_port;
  reg       split_sym;
  reg       tree_sym;
  reg       add_sym;
  reg       split_slot;
  reg       tree_slot;
  reg       add_slot;

  always @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      tree_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      split_valid <= in_valid;
      tree_valid <= split_valid;
      add_valid <= tree_valid;
    end
  end

  always @(posedge clk) begin
    split_site <= in_site;
    tree_site <= split_site;
    add_site <= tree_site;
    split_port <= in_port;
    tree_port <= split_port;
    add_port <= tree_port;
    split_sym <= in_sym;
    tree_sym <= split_sym;
    add_sym <= tree_sym;
    split_slot <= in_slot;
    tree_slot <= split_slot;
    add_slot <= tree_slot;
  end

  // the output register takes the add stage's tags
  wire       round_valid = add_valid;
  wire [2:0] round_site = add_site;
  wire       round_port = add_port;
  wire       round_sym = add_sym;
  wire       round_slot = add_slot;
`else
  // tags of the three stages
  reg       tree_valid;
  reg       add_valid;
  reg       round_valid;
  reg [2:0] tree_site;
  reg [2:0] add_site;
  reg [2:0] round_site;
  reg       tree_port;
  reg       add_port;
  reg       round_port;
  reg       tree_sym;
  reg       add_sym;
  reg       round_sym;
  reg       tree_slot;
  reg       add_slot;
  reg       round_slot;

  always @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      add_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      tree_valid <= in_valid;
      add_valid <= tree_valid;
      round_valid <= add_valid;
    end
  end

  always @(posedge clk) begin
    tree_site <= in_site;
    add_site <= tree_site;
    round_site <= add_site;
    tree_port <= in_port;
    add_port <= tree_port;
    round_port <= add_port;
    tree_sym <= in_sym;
    add_sym <= tree_sym;
    round_sym <= add_sym;
    tree_slot <= in_slot;
    add_slot <= tree_slot;
    round_slot <= add_slot;
  end

`endif

  // output registers, zero between samples
  always @(posedge clk) begin
    if (rst || !round_valid) begin
      smp_valid <= 1'b0;
      smp_data <= 32'd0;
      smp_site <= 3'd0;
      smp_port <= 1'b0;
      smp_sym_start <= 1'b0;
      smp_slot_start <= 1'b0;
    end else begin
      smp_valid <= 1'b1;
      smp_data <= {rounded[1], rounded[0]};
      smp_site <= round_site;
      smp_port <= round_port;
      smp_sym_start <= round_sym;
      smp_slot_start <= round_slot;
    end
  end

endmodule
