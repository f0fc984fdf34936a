module jtx_bank (
  input          clk,
  input          rst,
  input          scan_en,

  // layer side, cycle 1
  input          decide,
  input          accept,
  input  [6:0]   group,
  input          site_enable_accepted,

  // load side, load cycle 1
  input          load_valid,
  input          load_bank,
  input  [7:0]   load_address,
  input  [127:0] load_data,

  output [127:0] weights,
  output         swap,
  output         refuse,

  output         active_bank,
  output         swapped,
  output         complete,
  output         write_drop
);

  localparam WORDS = 138;

  // swap decision
  reg active;
  reg swapped_once;
  reg complete_held;

  assign swap = decide & complete_held;
  assign refuse = decide & ~complete_held;

  wire active_after = active ^ swap;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      swapped_once <= 1'b0;
    end else if (swap) begin
      active <= ~active;
      swapped_once <= 1'b1;
    end
  end

  // read schedule
  reg       read_port0;
  reg       take_port0;
  reg       take_port1;
  reg       read_bank;
  reg [6:0] read_group;
  reg       read_live;

  always @(posedge clk) begin
    if (rst) begin
      read_port0 <= 1'b0;
      take_port0 <= 1'b0;
      take_port1 <= 1'b0;
    end else begin
      read_port0 <= accept;
      take_port0 <= read_port0;
      take_port1 <= take_port0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      read_live <= 1'b0;
    end else if (accept) begin
      read_bank <= active_after;
      read_live <= swapped_once | swap;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      read_group <= group;
    end
  end

  // load judgment
  // The port 1 read of the subcarrier now in its cycle 2 shares the next cycle
  // with this load's write, so a load to that bank is dropped like one to the
  // active bank.
  wire hits_active = load_bank == active_after;
  wire hits_read = read_port0 & (load_bank == read_bank);
  wire write_ok = load_valid & ~hits_active & ~hits_read;

  reg drop_held;

  always @(posedge clk) begin
    if (rst) begin
      drop_held <= 1'b0;
    end else begin
      drop_held <= load_valid & (hits_active | hits_read);
    end
  end

  // sram controls
  wire       read0 = (accept & ~active_after) | (read_port0 & ~read_bank);
  wire       read1 = (accept & active_after) | (read_port0 & read_bank);
  wire       write0 = write_ok & ~load_bank;
  wire       write1 = write_ok & load_bank;
  wire [7:0] read_address = accept ? {group, 1'b0} : {read_group, 1'b1};

  reg       ce0;
  reg       ce1;
  reg       we0;
  reg       we1;
  reg [7:0] address0;
  reg [7:0] address1;

  always @(posedge clk) begin
    if (rst) begin
      ce0 <= 1'b0;
      ce1 <= 1'b0;
      we0 <= 1'b0;
      we1 <= 1'b0;
    end else begin
      ce0 <= read0 | write0;
      ce1 <= read1 | write1;
      we0 <= write0;
      we1 <= write1;
    end
  end

  always @(posedge clk) begin
    address0 <= read0 ? read_address : load_address;
    address1 <= read1 ? read_address : load_address;
  end

  wire write_clk;

  jtx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_valid | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  reg [127:0] write_data;

  always @(posedge write_clk) begin
    write_data <= load_data;
  end

  wire [127:0] read_data0;
  wire [127:0] read_data1;

  jtx_sram u_sram0 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we0),
    .addr  (address0),
    .wdata (write_data),
    .rdata (read_data0)
  );

  jtx_sram u_sram1 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we1),
    .addr  (address1),
    .wdata (write_data),
    .rdata (read_data1)
  );

  // load flags of the inactive bank
  reg       flag_pending;
  reg [7:0] flag_address;

  always @(posedge clk) begin
    if (rst) begin
      flag_pending <= 1'b0;
    end else begin
      flag_pending <= write_ok;
    end
  end

  always @(posedge clk) begin
    flag_address <= load_address;
  end

  wire flag_clk;

  jtx_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_pending | decide | rst),
    .test_enable (scan_en),
    .gclk        (flag_clk)
  );

  reg [WORDS-1:0] flags;

  wire [WORDS-1:0] flag_set = {{WORDS-1{1'b0}}, flag_pending} << flag_address;

  // The clear wins over a set in a decision cycle. That write went to the bank
  // that was inactive before the decision, and counts towards no slot start.
  always @(posedge flag_clk) begin
    if (rst || decide) begin
      flags <= {WORDS{1'b0}};
    end else begin
      flags <= flags | flag_set;
    end
  end

  // a decision clears completeness with the flags, so a slot start in the
  // next cycle refuses
  always @(posedge clk) begin
    if (rst || decide) begin
      complete_held <= 1'b0;
    end else begin
      complete_held <= &flags;
    end
  end

  // channel register
  wire channel_clk;

  jtx_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (take_port0 | take_port1 | rst),
    .test_enable (scan_en),
    .gclk        (channel_clk)
  );

  wire         fill = (take_port0 | take_port1) & read_live & site_enable_accepted;
  wire [127:0] read_word = read_bank ? read_data1 : read_data0;

  reg [127:0] channel;

  always @(posedge channel_clk) begin
    if (fill) begin
      channel <= read_word;
    end else begin
      channel <= 128'd0;
    end
  end

  assign weights = channel;
  assign active_bank = active;
  assign swapped = swapped_once;
  assign complete = complete_held;
  assign write_drop = drop_held;

endmodule
