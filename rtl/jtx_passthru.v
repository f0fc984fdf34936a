module jtx_passthru (
  input          clk,
  input          rst,
  input          ul_in_valid,
  input  [255:0] ul_in_data,
  output         ul_out_valid,
  output [255:0] ul_out_data
);

  // south stage
  reg         valid_south;
  reg [255:0] data_south;

  // north stage
  reg         valid_north;
  reg [255:0] data_north;

  always @(posedge clk) begin
    if (rst) begin
      valid_south <= 1'b0;
      valid_north <= 1'b0;
    end else begin
      valid_south <= ul_in_valid;
      valid_north <= valid_south;
    end
  end

  always @(posedge clk) begin
    data_south <= ul_in_data;
    data_north <= data_south;
  end

  assign ul_out_valid = valid_north;
  assign ul_out_data = data_north;

endmodule
