`timescale 1ns / 1ps

module reset_x_tb;

  localparam CORE_HALF = 0.5;
  localparam APB_HALF = 5.0;

  reg clk_core = 1'b0;
  reg clk_apb = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_apb_n = 1'b0;

  reg [11:0] apb_paddr = 12'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;

  wire smp_valid;
  wire [31:0] smp_data;
  wire [2:0] smp_site;
  wire smp_port;
  wire smp_sym_start;
  wire smp_slot_start;
  wire ul_out_valid;
  wire [255:0] ul_out_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [33:0] scan_out;

  integer failures = 0;
  integer index;
  reg checking = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(APB_HALF) clk_apb = ~clk_apb;
  end

  // idle ports; memories and registers start unknown
  jtx dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .lyr_valid      (1'b0),
    .lyr_data       (128'd0),
    .lyr_sym_start  (1'b0),
    .lyr_slot_start (1'b0),
    .wgt_valid      (1'b0),
    .wgt_data       (128'd0),
    .wgt_site       (3'd0),
    .wgt_bank       (1'b0),
    .wgt_group      (7'd0),
    .wgt_port       (1'b0),
    .plt_valid      (1'b0),
    .plt_site       (3'd0),
    .plt_phase_err  (16'd0),
    .plt_time_err   (16'd0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_site       (smp_site),
    .smp_port       (smp_port),
    .smp_sym_start  (smp_sym_start),
    .smp_slot_start (smp_slot_start),
    .ul_in_valid    (1'b0),
    .ul_in_data     (256'd0),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (ul_out_data),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (34'd0),
    .scan_out       (scan_out)
  );

  // control outputs, every core cycle once checking starts
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({smp_valid, smp_data, smp_site, smp_port, smp_sym_start, smp_slot_start})) begin
        $display("unknown sample output at %0t ns", $time);
        failures = failures + 1;
      end
      if ($isunknown({ul_out_valid, ul_out_data})) begin
        $display("unknown pass-through output at %0t ns", $time);
        failures = failures + 1;
      end
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        $display("unknown apb output at %0t ns", $time);
        failures = failures + 1;
      end
    end
  end

`ifdef SEEN_START
  // Revision 1's register that gates VEC_DROPS, given by its path in the RTL
  // or by its net in a netlist (SEEN_START_FLOP names the netlist's flop).
  // No vector arrives, so it must read 0 throughout.
  always @(negedge clk_core) begin
    if (checking && `SEEN_START !== 1'b0) begin
      $display("seen_start is %b, not cleared, at %0t ns", `SEEN_START, $time);
      failures = failures + 1;
    end
`ifdef SEEN_START_FLOP
    if (checking && `SEEN_START_FLOP.QN !== 1'b0) begin
      $display("seen_start flop QN is %b, not cleared, at %0t ns", `SEEN_START_FLOP.QN, $time);
      failures = failures + 1;
    end
`endif
  end
`endif

  task read_register(input [11:0] address);
    integer wait_cycles;
    begin
      @(posedge clk_apb);
      apb_paddr <= address;
      apb_pwrite <= 1'b0;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      @(posedge clk_apb);
      apb_penable <= 1'b1;
      wait_cycles = 0;
      @(posedge clk_apb);
      while (apb_pready !== 1'b1 && wait_cycles < 40) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk_apb);
      end
      if (apb_pready !== 1'b1) begin
        $display("read of 0x%03h did not end", address);
        failures = failures + 1;
      end else if ($isunknown(apb_prdata)) begin
        $display("read of 0x%03h returned unknown bits %b", address, apb_prdata);
        failures = failures + 1;
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  initial begin
    repeat (20) @(posedge clk_apb);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (8) @(posedge clk_apb);
    checking = 1'b1;

    // bank status and every other register
    for (index = 0; index < 4; index = index + 1) begin
      read_register(12'h0c0 + 4 * index);
      read_register(12'h100 + 16 * index);
      read_register(12'h104 + 16 * index);
    end
    read_register(12'h000);
    read_register(12'h004);
    read_register(12'h040);

    repeat (10) @(posedge clk_apb);
`ifdef SEEN_START
    $display("seen_start after reset: %b", `SEEN_START);
`ifdef SEEN_START_FLOP
    $display("seen_start flop QN after reset: %b", `SEEN_START_FLOP.QN);
`endif
`endif
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d unknown values after reset", failures);
    end
    $finish;
  end

endmodule
