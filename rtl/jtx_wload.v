module jtx_wload #(
  parameter SITES = 4
) (
  input              clk,
  input              rst,
  input              scan_en,

  input              wgt_valid,
  input  [127:0]     wgt_data,
  input  [2:0]       wgt_site,
  input              wgt_bank,
  input  [6:0]       wgt_group,
  input              wgt_port,

  output [SITES-1:0] load_valid,
  output             load_bank,
  output [7:0]       load_address,
  output [127:0]     load_data,
  output             load_drop
);

  localparam [6:0] GROUPS = 7'd69;
  localparam [2:0] SITE_COUNT = SITES[2:0];

  // input register
  wire input_clk;

  jtx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (wgt_valid | rst),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  reg         valid_in;
  reg [127:0] data_in;
  reg [2:0]   site_in;
  reg         bank_in;
  reg [6:0]   group_in;
  reg         port_in;

  always @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= wgt_valid;
    end
  end

  always @(posedge input_clk) begin
    data_in <= wgt_data;
    site_in <= wgt_site;
    bank_in <= wgt_bank;
    group_in <= wgt_group;
    port_in <= wgt_port;
  end

  // range check
  wire in_range = (site_in < SITE_COUNT) & (group_in < GROUPS);

  // site select
  genvar s;
  generate
    for (s = 0; s < SITES; s = s + 1) begin : target
      localparam [2:0] INDEX = s;

      assign load_valid[s] = valid_in & in_range & (site_in == INDEX);
    end
  endgenerate

  assign load_bank = bank_in;
  assign load_address = {group_in, port_in};
  assign load_data = data_in;
  assign load_drop = valid_in & ~in_range;

endmodule
