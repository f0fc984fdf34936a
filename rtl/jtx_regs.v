module jtx_regs #(
  parameter SITES = 4
) (
  input                 clk,
  input                 rst,
  input                 scan_en,

  // bridge
  input                 request,
  input  [9:0]          request_address,
  input  [(SITES > 4 ? SITES : 4)+3:0]    request_data,
  input                 request_write,
  input                 core_in_reset,
  output                acknowledge,
  output [23:0]         response_data,
  output                response_error,
  input  [3:0]          metal_revision,

  // settings
  output                ctrl_enable,
  output [SITES-1:0]    site_enable,
  output [SITES*4-1:0]  phase_gain,
  output [SITES*4-1:0]  slope_gain,

  // events
  input                 vec_drop,
  input                 load_drop,
  input                 pilot_drop,
  input  [SITES-1:0]    write_drop,
  input  [SITES-1:0]    refuse,

  // status
  input  [SITES-1:0]    active_bank,
  input  [SITES-1:0]    swapped,
  input  [SITES-1:0]    complete,
  input  [SITES*24-1:0] phase_active,
  input  [SITES*24-1:0] slope_active,
  input  [SITES*24-1:0] phase_next,
  input  [SITES*24-1:0] slope_next
);

  // word addresses
  localparam integer CTRL = 'h000;
  localparam integer SITE_EN = 'h001;
  localparam integer INFO = 'h002;
  localparam integer GAIN = 'h004;
  localparam integer VEC_DROPS = 'h010;
  localparam integer LOAD_DROPS = 'h011;
  localparam integer PILOT_DROPS = 'h012;
  localparam integer ACTIVE_WRITES = 'h020;
  localparam integer REFUSED = 'h028;
  localparam integer BANK_STATUS = 'h030;
  localparam integer LOOP_STATE = 'h040;

  // INFO[11:8]: the base revision
  localparam [3:0] BASE_REVISION = 4'd2;

  localparam COUNTERS = 3 + 2 * SITES;

  // write data as the bridge holds it: bits 11:8 above the low field
  localparam LOW = SITES > 4 ? SITES : 4;

  // request crossing
  wire request_seen;
  wire status_seen;

  jtx_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  jtx_sync u_status_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (status_seen)
  );

  // The bridge sees a short core reset only some clk_apb cycles later, and
  // may raise a request in between. Requests are therefore taken only after
  // the bridge's core-in-reset status has been seen to rise and fall since
  // this reset ended, with the request low.
  reg status_risen;
  reg armed;
  reg acknowledge_level;

  wire take = armed & request_seen & ~acknowledge_level;

  always @(posedge clk) begin
    if (rst) begin
      status_risen <= 1'b0;
      armed <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      status_risen <= status_risen | status_seen;
      armed <= armed | (status_risen & ~status_seen & ~request_seen);
      acknowledge_level <= take | (acknowledge_level & request_seen);
    end
  end

  wire write_access = take & request_write;

  // decode
  reg        mapped;
  reg        writable;
  reg [23:0] read_value;

  reg               ctrl_enable_value;
  reg [SITES-1:0]   site_enable_value;
  wire [16*COUNTERS-1:0] counts;

  wire [SITES-1:0]    site_mapped;
  wire [SITES-1:0]    site_writable;
  wire [SITES*24-1:0] site_read;

  integer s;

  always @* begin
    mapped = 1'b0;
    writable = 1'b0;
    read_value = 24'd0;
    case (request_address)
      CTRL[9:0]: begin
        mapped = 1'b1;
        writable = 1'b1;
        read_value[0] = ctrl_enable_value;
      end
      SITE_EN[9:0]: begin
        mapped = 1'b1;
        writable = 1'b1;
        read_value[SITES-1:0] = site_enable_value;
      end
      INFO[9:0]: begin
        mapped = 1'b1;
        read_value[3:0] = SITES[3:0];
        read_value[7:4] = metal_revision;
        read_value[11:8] = BASE_REVISION;
      end
      VEC_DROPS[9:0]: begin
        mapped = 1'b1;
        writable = 1'b1;
        read_value[15:0] = counts[15:0];
      end
      LOAD_DROPS[9:0]: begin
        mapped = 1'b1;
        writable = 1'b1;
        read_value[15:0] = counts[31:16];
      end
      PILOT_DROPS[9:0]: begin
        mapped = 1'b1;
        writable = 1'b1;
        read_value[15:0] = counts[47:32];
      end
      default: begin
        mapped = |site_mapped;
        writable = |site_writable;
        for (s = 0; s < SITES; s = s + 1) begin
          read_value = read_value | site_read[24*s +: 24];
        end
      end
    endcase
  end

  wire refused_access = ~mapped | (request_write & ~writable);
  wire store = write_access & ~refused_access;

  // settings
  wire setting_clk;

  jtx_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (store | rst),
    .test_enable (scan_en),
    .gclk        (setting_clk)
  );

  always @(posedge setting_clk) begin
    if (rst) begin
      ctrl_enable_value <= 1'b1;
      site_enable_value <= {SITES{1'b1}};
    end else if (request_address == CTRL[9:0]) begin
      ctrl_enable_value <= request_data[0];
    end else if (request_address == SITE_EN[9:0]) begin
      site_enable_value <= request_data[SITES-1:0];
    end
  end

  // per-site registers
  genvar g;
  generate
    for (g = 0; g < SITES; g = g + 1) begin : site
      localparam integer GAIN_ADDRESS = GAIN + g;
      localparam integer WRITES_ADDRESS = ACTIVE_WRITES + g;
      localparam integer REFUSED_ADDRESS = REFUSED + g;
      localparam integer STATUS_ADDRESS = BANK_STATUS + g;
      localparam integer LOOP_ADDRESS = LOOP_STATE + 4 * g;

      reg [3:0] phase_gain_value;
      reg [3:0] slope_gain_value;

      always @(posedge setting_clk) begin
        if (rst) begin
          phase_gain_value <= 4'd0;
          slope_gain_value <= 4'd0;
        end else if (request_address == GAIN_ADDRESS[9:0]) begin
          phase_gain_value <= request_data[3:0];
          slope_gain_value <= request_data[LOW+3:LOW];
        end
      end

      assign phase_gain[4*g +: 4] = phase_gain_value;
      assign slope_gain[4*g +: 4] = slope_gain_value;

      wire gain_hit = request_address == GAIN_ADDRESS[9:0];
      wire writes_hit = request_address == WRITES_ADDRESS[9:0];
      wire refused_hit = request_address == REFUSED_ADDRESS[9:0];
      wire status_hit = request_address == STATUS_ADDRESS[9:0];
      wire loop_hit = request_address[9:2] == LOOP_ADDRESS[9:2];

      reg [23:0] value;

      always @* begin
        value = 24'd0;
        if (gain_hit) begin
          value[3:0] = phase_gain_value;
          value[11:8] = slope_gain_value;
        end
        if (writes_hit) begin
          value[15:0] = counts[16*(3+g) +: 16];
        end
        if (refused_hit) begin
          value[15:0] = counts[16*(3+SITES+g) +: 16];
        end
        if (status_hit) begin
          value[2:0] = {complete[g], swapped[g], active_bank[g]};
        end
        if (loop_hit) begin
          case (request_address[1:0])
            2'd0: value[23:0] = phase_active[24*g +: 24];
            2'd1: value[23:0] = slope_active[24*g +: 24];
            2'd2: value[23:0] = phase_next[24*g +: 24];
            default: value[23:0] = slope_next[24*g +: 24];
          endcase
        end
      end

      assign site_mapped[g] = gain_hit | writes_hit | refused_hit | status_hit | loop_hit;
      assign site_writable[g] = gain_hit | writes_hit | refused_hit;
      assign site_read[24*g +: 24] = value;
    end
  endgenerate

  // counters
  wire [COUNTERS-1:0] events = {refuse, write_drop, pilot_drop, load_drop, vec_drop};

  generate
    for (g = 0; g < COUNTERS; g = g + 1) begin : counter
      localparam integer ADDRESS = (g < 3) ? VEC_DROPS + g :
                                   (g < 3 + SITES) ? ACTIVE_WRITES + g - 3 :
                                   REFUSED + g - 3 - SITES;

      reg [15:0] count;

      wire clear = store & (request_address == ADDRESS[9:0]);
      wire full = &count;

      always @(posedge clk) begin
        if (rst) begin
          count <= 16'd0;
        end else if (clear) begin
          count <= {15'd0, events[g]};
        end else if (events[g] && !full) begin
          count <= count + 16'd1;
        end
      end

      assign counts[16*g +: 16] = count;
    end
  endgenerate

  // response
  // The response has no reset. A core reset can clear the acknowledge while
  // the bridge still sees it high, and the bridge then takes this register as
  // it was when the access was performed.
  reg [23:0] response_value;
  reg        response_refused;

  always @(posedge clk) begin
    if (take) begin
      response_value <= (request_write | refused_access) ? 24'd0 : read_value;
      response_refused <= refused_access;
    end
  end

  assign acknowledge = acknowledge_level;
  assign response_data = response_value;
  assign response_error = response_refused;
  assign ctrl_enable = ctrl_enable_value;
  assign site_enable = site_enable_value;

endmodule
