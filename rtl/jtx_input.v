module jtx_input #(
  parameter SITES = 4
) (
  input              clk,
  input              rst,
  input              scan_en,

  input              lyr_valid,
  input  [127:0]     lyr_data,
  input              lyr_sym_start,
  input              lyr_slot_start,

  input              ctrl_enable,
  input  [SITES-1:0] site_enable,

  output             arrive,
  output             accept,
  output             first,
  output             sym,
  output             slot,
  output             emit,
  output [6:0]       group,
  output [127:0]     vector,
  output [SITES-1:0] site_enable_accepted,
  output             vec_drop
);

  localparam [6:0] GROUPS = 7'd69;
  localparam [5:0] LAST_OFFSET = 6'd47;
  localparam [3:0] SPACING = 4'd9;

  // input register
  wire input_clk;

  jtx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lyr_valid | rst),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  reg         valid_in;
  reg [127:0] data_in;
  reg         sym_in;
  reg         slot_in;

  always @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= lyr_valid;
    end
  end

  always @(posedge input_clk) begin
    data_in <= lyr_data;
    sym_in <= lyr_sym_start;
    slot_in <= lyr_slot_start;
  end

  // subcarrier count
  // The count is kept as a group and an offset within it. Group 69 with offset
  // 0 stands for k = 3,312, where the count stops.
  reg [6:0] group_next;
  reg [5:0] offset_next;

  wire       restart = sym_in | slot_in;
  wire [6:0] group_now = restart ? 7'd0 : group_next;
  wire [5:0] offset_now = restart ? 6'd0 : offset_next;
  wire       in_symbol = group_now != GROUPS;
  wire       group_end = offset_now == LAST_OFFSET;

  always @(posedge clk) begin
    if (rst) begin
      group_next <= GROUPS;
      offset_next <= 6'd0;
    end else if (valid_in && in_symbol) begin
      if (group_end) begin
        group_next <= group_now + 7'd1;
        offset_next <= 6'd0;
      end else begin
        group_next <= group_now;
        offset_next <= offset_now + 6'd1;
      end
    end
  end

  // spacing
  reg [3:0] since_accept;

  wire spaced = since_accept == SPACING;

  assign accept = valid_in & in_symbol & spaced;

  always @(posedge clk) begin
    if (rst) begin
      since_accept <= SPACING;
    end else if (accept) begin
      since_accept <= 4'd0;
    end else if (!spaced) begin
      since_accept <= since_accept + 4'd1;
    end
  end

  // first start after reset
  // Vectors ahead of the first symbol or slot start are still dropped, but
  // they are not counted, since the framer has not aligned to a symbol yet.
  reg seen_start;

  always @(posedge clk) begin
    if (rst) begin
      seen_start <= 1'b0;
    end else if (valid_in && restart) begin
      seen_start <= 1'b1;
    end
  end

  // enables at acceptance
  reg [SITES-1:0] site_enable_held;

  always @(posedge clk) begin
    if (rst) begin
      site_enable_held <= {SITES{1'b0}};
    end else if (accept) begin
      site_enable_held <= site_enable;
    end
  end

  assign arrive = valid_in;
  assign first = valid_in & restart;
  assign sym = first;
  assign slot = valid_in & slot_in;
  assign emit = ctrl_enable;
  assign group = group_now;
  assign vector = data_in;
  assign site_enable_accepted = site_enable_held;
  assign vec_drop = valid_in & ~accept & (seen_start | restart);

endmodule
