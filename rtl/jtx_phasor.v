module jtx_phasor #(
  parameter SITES = 4
) (
  input                   clk,
  input                   rst,
  input                   scan_en,
  input                   arrive,
  input                   first,
  input                   accept,
  input  [SITES*24-1:0]   phase_now,
  input  [SITES*24-1:0]   slope,
  output                  ph_valid,
  output [2:0]            ph_site,
  output [31:0]           ph_value
);

  localparam SITE_BITS = (SITES > 4) ? 3 : (SITES > 2) ? 2 : 1;

  // angle accumulators and snapshots
  wire [SITES*24-1:0] snapshots;
  wire                snapshot_clk;

  jtx_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  genvar site;
  generate
    for (site = 0; site < SITES; site = site + 1) begin : g_site
      wire [23:0] phase = phase_now[24*site +: 24];
      wire [23:0] step = slope[24*site +: 24];
      reg  [23:0] angle;
      reg  [23:0] snapshot;
      wire [23:0] angle_next = first ? phase : angle + step;

      always @(posedge clk) begin
        if (rst)
          angle <= 24'd0;
        else if (arrive)
          angle <= angle_next;
      end

      always @(posedge snapshot_clk) begin
        snapshot <= angle_next;
      end

      assign snapshots[24*site +: 24] = snapshot;
    end
  endgenerate

  // site sequence, site s in cycle 2+s; four stages follow (five in the
  // 1.2 GHz grade)
  reg                 pick_busy;
  reg [SITE_BITS-1:0] pick_site;

  always @(posedge clk) begin
    if (rst) begin
      pick_busy <= 1'b0;
      pick_site <= {SITE_BITS{1'b0}};
    end else if (accept) begin
      pick_busy <= 1'b1;
      pick_site <= {SITE_BITS{1'b0}};
    end else if (pick_busy) begin
      if (pick_site == SITES - 1) begin
        pick_busy <= 1'b0;
        pick_site <= {SITE_BITS{1'b0}};
      end else begin
        pick_site <= pick_site + 1'b1;
      end
    end
  end

  // stage 1: octant folding and table
  wire [23:0] theta = snapshots[24*pick_site +: 24];
  wire [2:0]  octant = theta[23:21];
  wire [20:0] folded = octant[0] ? ~theta[20:0] : theta[20:0];
  wire [16:0] table_sine;
  wire [16:0] table_cosine;
  wire [11:0] table_sine_gain;
  wire [11:0] table_cosine_gain;

  jtx_phasor_table u_table (
    .index       (folded[20:14]),
    .sine        (table_sine),
    .cosine      (table_cosine),
    .sine_gain   (table_sine_gain),
    .cosine_gain (table_cosine_gain)
  );

  reg                 stage1_valid;
  reg [SITE_BITS-1:0] stage1_site;
  reg [2:0]           stage1_octant;
  reg [13:0]          stage1_residual;
  reg [16:0]          stage1_sine;
  reg [15:0]          stage1_cosine;
  reg [11:0]          stage1_sine_gain;
  reg [10:0]          stage1_cosine_gain;

  always @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= pick_busy;
  end

  // the residual from the interval centre is a[13:0] - 8192, a signed 14-bit value.
  // every C has bit 16 set and every GC bit 11, so those bits are not registered.
  always @(posedge clk) begin
    stage1_site <= pick_site;
    stage1_octant <= octant;
    stage1_residual <= {~folded[13], folded[12:0]};
    stage1_sine <= table_sine;
    stage1_cosine <= table_cosine[15:0];
    stage1_sine_gain <= table_sine_gain;
    stage1_cosine_gain <= table_cosine_gain[10:0];
  end

  // stage 2: first-order terms, floor(d * G / 2^16)
  wire signed [13:0] residual = stage1_residual;
  wire signed [12:0] cosine_gain = {2'b01, stage1_cosine_gain};
  wire signed [12:0] sine_gain = {1'b0, stage1_sine_gain};

  reg                 stage2_valid;
  reg [SITE_BITS-1:0] stage2_site;
  reg [2:0]           stage2_octant;
  reg [16:0]          stage2_sine;
  reg [15:0]          stage2_cosine;
  reg [9:0]           stage2_sine_term;
  reg [9:0]           stage2_cosine_term;

`ifdef JTX_1G2
  // The 1.2 GHz grade takes each product in two stages: the products of d
  // with the gain's low seven bits and with its high six bits, then their
  // sum, modulo 2^26 as the one-stage product. The high product is needed
  // only to bit 18, since it is shifted by seven.
  wire signed [21:0] sine_low = residual * $signed({1'b0, cosine_gain[6:0]});
  wire signed [20:0] sine_high = residual * $signed({1'b0, cosine_gain[12:7]});
  wire signed [21:0] cosine_low = residual * $signed({1'b0, sine_gain[6:0]});
  wire signed [20:0] cosine_high = residual * $signed({1'b0, sine_gain[12:7]});

  reg                 product_valid;
  reg [SITE_BITS-1:0] product_site;
  reg [2:0]           product_octant;
  reg [16:0]          product_sine;
  reg [15:0]          product_cosine;
  reg [20:0]          product_sine_low;
  reg [18:0]          product_sine_high;
  reg [20:0]          product_cosine_low;
  reg [18:0]          product_cosine_high;

  always @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= stage1_valid;
  end

  // |d| <= 8192 and the low gain is below 128, so the low product fits 21 bits
  always @(posedge clk) begin
    product_site <= stage1_site;
    product_octant <= stage1_octant;
    product_sine <= stage1_sine;
    product_cosine <= stage1_cosine;
    product_sine_low <= sine_low[20:0];
    product_sine_high <= sine_high[18:0];
    product_cosine_low <= cosine_low[20:0];
    product_cosine_high <= cosine_high[18:0];
  end

  wire [25:0] sine_term = {product_sine_high, 7'd0} + {{5{product_sine_low[20]}}, product_sine_low};
  wire [25:0] cosine_term = {product_cosine_high, 7'd0} + {{5{product_cosine_low[20]}}, product_cosine_low};

  always @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= product_valid;
  end

  always @(posedge clk) begin
    stage2_site <= product_site;
    stage2_octant <= product_octant;
    stage2_sine <= product_sine;
    stage2_cosine <= product_cosine;
    stage2_sine_term <= sine_term[25:16];
    stage2_cosine_term <= cosine_term[25:16];
  end
`else
  wire signed [25:0] sine_term = residual * cosine_gain;
  wire signed [25:0] cosine_term = residual * sine_gain;

  always @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always @(posedge clk) begin
    stage2_site <= stage1_site;
    stage2_octant <= stage1_octant;
    stage2_sine <= stage1_sine;
    stage2_cosine <= stage1_cosine;
    stage2_sine_term <= sine_term[25:16];
    stage2_cosine_term <= cosine_term[25:16];
  end
`endif

  // stage 3: correction, rs2 and the octant swap
  // cf reaches 131073 at the start of octant 0, so both sums are 19 bits signed
  wire [18:0] sine_fine = {2'b00, stage2_sine} + {{9{stage2_sine_term[9]}}, stage2_sine_term};
  wire [18:0] cosine_fine = {3'b001, stage2_cosine} - {{9{stage2_cosine_term[9]}}, stage2_cosine_term};

  wire        sine_round_up = sine_fine[1] & (sine_fine[0] | sine_fine[2]);
  wire        cosine_round_up = cosine_fine[1] & (cosine_fine[0] | cosine_fine[2]);
  wire [17:0] sine_rounded = {sine_fine[18], sine_fine[18:2]} + {17'd0, sine_round_up};
  wire [17:0] cosine_rounded = {cosine_fine[18], cosine_fine[18:2]} + {17'd0, cosine_round_up};
  wire        sine_in_range = (&sine_rounded[17:15]) | ~(|sine_rounded[17:15]);
  wire        cosine_in_range = (&cosine_rounded[17:15]) | ~(|cosine_rounded[17:15]);
  wire [15:0] sine_limit = sine_rounded[17] ? 16'h8000 : 16'h7fff;
  wire [15:0] cosine_limit = cosine_rounded[17] ? 16'h8000 : 16'h7fff;
  wire [15:0] sine_octant = sine_in_range ? sine_rounded[15:0] : sine_limit;
  wire [15:0] cosine_octant = cosine_in_range ? cosine_rounded[15:0] : cosine_limit;

  wire swap = stage2_octant[0] ^ stage2_octant[1];

  reg                 stage3_valid;
  reg [SITE_BITS-1:0] stage3_site;
  reg [15:0]          stage3_sine;
  reg [15:0]          stage3_cosine;
  reg                 stage3_sine_negative;
  reg                 stage3_cosine_negative;

  always @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always @(posedge clk) begin
    stage3_site <= stage2_site;
    stage3_sine <= swap ? cosine_octant : sine_octant;
    stage3_cosine <= swap ? sine_octant : cosine_octant;
    stage3_sine_negative <= stage2_octant[2];
    stage3_cosine_negative <= stage2_octant[2] ^ stage2_octant[1];
  end

  // stage 4: sign, into the rotator's phasor register
  wire [15:0] sine = stage3_sine_negative ? 16'd0 - stage3_sine : stage3_sine;
  wire [15:0] cosine = stage3_cosine_negative ? 16'd0 - stage3_cosine : stage3_cosine;

  wire [SITE_BITS+2:0] site_padded = {3'b000, stage3_site};

  assign ph_valid = stage3_valid;
  assign ph_site = site_padded[2:0];
  assign ph_value = {sine, cosine};

endmodule
