`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 34;
  localparam int LIMIT = 400;
  localparam int SEARCH = 2 * LIMIT;
  localparam int PATTERN_CYCLES = SEARCH + 200;
  localparam real HALF_PERIOD = 5.0;

  // both clocks at 100 MHz, resets held inactive
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire          smp_valid;
  wire  [31:0]  smp_data;
  wire  [2:0]   smp_site;
  wire          smp_port;
  wire          smp_sym_start;
  wire          smp_slot_start;
  wire          ul_out_valid;
  wire  [255:0] ul_out_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_apb = ~clk_apb;

  jtx dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_apb        (clk_apb),
    .rst_apb_n      (1'b1),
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
    .apb_paddr      (12'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Inputs change at the falling edge, and scan_out is sampled 1 ns before
  // the rising edge, so a chain of n flops shows a bit n samples after it
  // was driven.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] observed);
    @(negedge clk_core);
    scan_in = value;
    #(HALF_PERIOD - 1.0);
    observed = scan_out;
  endtask

  logic [CHAINS-1:0] sent [PATTERN_CYCLES];
  logic [CHAINS-1:0] seen [PATTERN_CYCLES];
  logic [31:0] layout_length [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int failures = 0;

  task automatic fail(input string reason);
    $display("FAIL %s", reason);
    $error("%s", reason);
    failures++;
  endtask

  // first delay at which the chain's output repeats its input, directly or inverted
  task automatic find_delay(input int chain);
    length[chain] = -1;
    for (int delay = 0; delay <= SEARCH && length[chain] < 0; delay++) begin
      bit direct = 1'b1;
      bit inverse = 1'b1;
      for (int cycle = delay; cycle < PATTERN_CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain])
          direct = 1'b0;
        if (seen[cycle][chain] !== ~sent[cycle - delay][chain])
          inverse = 1'b0;
        if (!direct && !inverse)
          break;
      end
      if (direct || inverse) begin
        length[chain] = delay;
        inverted[chain] = inverse;
      end
    end
  endtask

  // a constant shifted through every chain, checked once each chain is full
  task automatic flush(input logic value, input int cycles);
    logic [CHAINS-1:0] observed;
    int wrong [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      wrong[chain] = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift({CHAINS{value}}, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && cycle >= length[chain] && observed[chain] !== (value ^ inverted[chain]))
          wrong[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0)
        continue;
      if (wrong[chain] > 0)
        fail($sformatf("chain %0d: flush of %0b gave %0d wrong bits at scan_out", chain, value, wrong[chain]));
      else
        $display("PASS chain %0d: flush of %0b", chain, value);
    end
  endtask

  initial begin
    string chain_file;
    logic [30:0] state [CHAINS];
    int longest;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      fail("no +chains=FILE with the chain lengths of the layout");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      layout_length[chain] = 'x;
    $readmemh(chain_file, layout_length);

    // pseudo-random pattern, a PRBS31 of its own seed for each chain
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h9e3779b);
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = state[chain][30];
        state[chain] = {state[chain][29:0], state[chain][30] ^ state[chain][27]};
      end
      sent[cycle] = value;
    end

    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++)
      shift(sent[cycle], seen[cycle]);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      find_delay(chain);
      if ($isunknown(layout_length[chain])) begin
        fail($sformatf("chain %0d: no layout length in %s", chain, chain_file));
      end else if (length[chain] < 0) begin
        fail($sformatf("chain %0d: pattern not seen at scan_out within %0d cycles, layout %0d flops",
          chain, SEARCH, layout_length[chain]));
      end else if (length[chain] != layout_length[chain]) begin
        fail($sformatf("chain %0d: %0d flops %s, layout %0d flops", chain, length[chain],
          inverted[chain] ? "inverted" : "direct", layout_length[chain]));
      end else if (length[chain] > LIMIT) begin
        fail($sformatf("chain %0d: %0d flops, more than %0d", chain, length[chain], LIMIT));
      end else begin
        $display("PASS chain %0d: %0d flops %s, layout %0d flops", chain, length[chain],
          inverted[chain] ? "inverted" : "direct", layout_length[chain]);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    flush(1'b0, longest + 16);
    flush(1'b1, longest + 16);

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
