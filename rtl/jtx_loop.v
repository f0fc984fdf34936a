module jtx_loop #(
  parameter SITES = 4
) (
  input                 clk,
  input                 rst,
  input                 scan_en,

  input                 plt_valid,
  input  [2:0]          plt_site,
  input  [15:0]         plt_phase_err,
  input  [15:0]         plt_time_err,

  input  [SITES-1:0]    swap,
  input  [SITES-1:0]    refuse,
  input  [SITES*4-1:0]  phase_gain,
  input  [SITES*4-1:0]  slope_gain,

  output [SITES*24-1:0] phase_now,
  output [SITES*24-1:0] phase_active,
  output [SITES*24-1:0] slope_active,
  output [SITES*24-1:0] phase_next,
  output [SITES*24-1:0] slope_next,
  output                pilot_drop
);

  localparam [2:0] SITE_COUNT = SITES[2:0];

  // pilot input register
  wire input_clk;

  jtx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (plt_valid | rst),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  reg             valid_in;
  reg [SITES-1:0] site_in;
  reg             out_of_range_in;
  reg [15:0]      phase_err_in;
  reg [15:0]      time_err_in;

  // The site is decoded on the way in, to keep the comparison out of the
  // update path of cycle 1.
  wire [SITES-1:0] site_decoded;

  genvar s;
  generate
    for (s = 0; s < SITES; s = s + 1) begin : decode
      localparam [2:0] INDEX = s;

      assign site_decoded[s] = plt_site == INDEX;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= plt_valid;
    end
  end

  always @(posedge input_clk) begin
    site_in <= site_decoded;
    out_of_range_in <= plt_site >= SITE_COUNT;
    phase_err_in <= plt_phase_err;
    time_err_in <= plt_time_err;
  end

  assign pilot_drop = valid_in & out_of_range_in;

  // gains of the addressed site
  wire [SITES-1:0] hit;

  reg [3:0] phase_shift;
  reg [3:0] slope_shift;

  integer i;

  always @* begin
    phase_shift = 4'd0;
    slope_shift = 4'd0;
    for (i = 0; i < SITES; i = i + 1) begin
      if (hit[i]) begin
        phase_shift = phase_gain[4*i +: 4];
        slope_shift = slope_gain[4*i +: 4];
      end
    end
  end

  // shifted errors
  wire signed [23:0] phase_error = {phase_err_in, 8'd0};
  wire signed [23:0] slope_error = {{8{time_err_in[15]}}, time_err_in};
  wire signed [23:0] phase_delta = phase_error >>> phase_shift;
  wire signed [23:0] slope_delta = slope_error >>> slope_shift;

  // per-site state
  generate
    for (s = 0; s < SITES; s = s + 1) begin : site
      assign hit[s] = valid_in & site_in[s];

      wire active_clk;
      wire next_clk;

      jtx_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (swap[s] | rst),
        .test_enable (scan_en),
        .gclk        (active_clk)
      );

      jtx_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (hit[s] | refuse[s] | rst),
        .test_enable (scan_en),
        .gclk        (next_clk)
      );

      reg [23:0] phase_active_value;
      reg [23:0] slope_active_value;
      reg [23:0] phase_next_value;
      reg [23:0] slope_next_value;

      // A refusal reloads the next values from the active ones, and a pilot
      // error in the same cycle is added after the reload.
      wire [23:0] phase_base = refuse[s] ? phase_active_value : phase_next_value;
      wire [23:0] slope_base = refuse[s] ? slope_active_value : slope_next_value;
      wire [23:0] phase_add = hit[s] ? phase_delta : 24'd0;
      wire [23:0] slope_add = hit[s] ? slope_delta : 24'd0;

      always @(posedge active_clk) begin
        if (rst) begin
          phase_active_value <= 24'd0;
          slope_active_value <= 24'd0;
        end else begin
          phase_active_value <= phase_next_value;
          slope_active_value <= slope_next_value;
        end
      end

      always @(posedge next_clk) begin
        if (rst) begin
          phase_next_value <= 24'd0;
          slope_next_value <= 24'd0;
        end else begin
          phase_next_value <= phase_base + phase_add;
          slope_next_value <= slope_base + slope_add;
        end
      end

      assign phase_now[24*s +: 24] = swap[s] ? phase_next_value : phase_active_value;
      assign phase_active[24*s +: 24] = phase_active_value;
      assign slope_active[24*s +: 24] = slope_active_value;
      assign phase_next[24*s +: 24] = phase_next_value;
      assign slope_next[24*s +: 24] = slope_next_value;
    end
  endgenerate

endmodule
