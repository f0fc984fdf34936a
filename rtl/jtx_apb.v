module jtx_apb #(
  parameter SITES = 4
) (
  input             clk,
  input             rst,
  input             scan_en,

  input      [11:0] apb_paddr,
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [31:0] apb_pwdata,
  output     [31:0] apb_prdata,
  output            apb_pready,
  output            apb_pslverr,

  input             core_in_reset,

  output            request,
  output     [9:0]  request_address,
  output     [(SITES > 4 ? SITES : 4)+3:0] request_data,
  output            request_write,
  input             acknowledge,
  input      [23:0] response_data,
  input             response_error
);

  // Only the write bits that some register stores cross to the core: bits
  // 11:8 and the low bits of the widest field (site enables or gains).
  localparam LOW = SITES > 4 ? SITES : 4;
  localparam FIELD = LOW + 4;

  wire acknowledge_seen;

  jtx_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // transfer control
  reg busy;
  reg request_level;

  wire setup = apb_psel & ~apb_penable;
  wire start = setup & ~busy;
  wire abort = (busy | start) & core_in_reset;
  wire done = busy & request_level & acknowledge_seen & ~core_in_reset;
  wire raise = (busy | start) & ~request_level & ~acknowledge_seen & ~core_in_reset;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      request_level <= 1'b0;
    end else if (abort || done) begin
      busy <= 1'b0;
      request_level <= 1'b0;
    end else begin
      busy <= busy | start;
      request_level <= request_level | raise;
    end
  end

  // held fields
  wire field_clk;

  jtx_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (raise | rst),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  reg [9:0]       address_held;
  reg [FIELD-1:0] data_held;
  reg             write_held;

  always @(posedge field_clk) begin
    address_held <= apb_paddr[11:2];
    data_held <= {apb_pwdata[11:8], apb_pwdata[LOW-1:0]};
    write_held <= apb_pwrite;
  end

  // response
  reg        ready;
  reg        error;
  reg [23:0] read_data;

  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 24'd0;
    end else begin
      ready <= abort | done;
      error <= abort | (done & response_error);
      read_data <= done ? response_data : 24'd0;
    end
  end

  assign apb_prdata = {8'd0, read_data};
  assign apb_pready = ready;
  assign apb_pslverr = error;
  assign request = request_level;
  assign request_address = address_held;
  assign request_data = data_held;
  assign request_write = write_held;

endmodule
