module jtx #(
  parameter SITES = 4,
  parameter CHAINS = 34
) (
  // clocks and resets
  input          clk_core,
  input          rst_core_n,
  input          clk_apb,
  input          rst_apb_n,

  // layer input
  input          lyr_valid,
  input  [127:0] lyr_data,
  input          lyr_sym_start,
  input          lyr_slot_start,

  // weight load
  input          wgt_valid,
  input  [127:0] wgt_data,
  input  [2:0]   wgt_site,
  input          wgt_bank,
  input  [6:0]   wgt_group,
  input          wgt_port,

  // pilot errors
  input          plt_valid,
  input  [2:0]   plt_site,
  input  [15:0]  plt_phase_err,
  input  [15:0]  plt_time_err,

  // samples
  output         smp_valid,
  output [31:0]  smp_data,
  output [2:0]   smp_site,
  output         smp_port,
  output         smp_sym_start,
  output         smp_slot_start,

  // uplink pass-through
  input          ul_in_valid,
  input  [255:0] ul_in_data,
  output         ul_out_valid,
  output [255:0] ul_out_data,

  // apb3
  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  // test
  input          scan_en,
  input          test_mode,
  input  [CHAINS-1:0] scan_in,
  output [CHAINS-1:0] scan_out
);

  // resets
  wire rst;
  wire apb_rst;
  wire core_in_reset;

  jtx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  jtx_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n     (rst_apb_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // The core reset, synchronized to clk_apb, is the bridge's core-in-reset
  // status. It stays set for four clk_apb edges after rst_core_n rises, longer
  // than the core takes to leave reset, and the asynchronous clear catches a
  // pulse shorter than a clk_apb period. Its bypass stays off in test mode,
  // because the bridge samples the status only at clk_apb edges and would miss
  // a core reset that the raw input carried.
  jtx_reset_sync u_core_status (
    .clk       (clk_apb),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (core_in_reset)
  );

  // layer input
  wire             arrive;
  wire             accept;
  wire             first;
  wire             sym;
  wire             slot;
  wire             emit;
  wire [6:0]       group;
  wire [127:0]     vector;
  wire [SITES-1:0] site_enable_accepted;
  wire             vec_drop;
  wire             ctrl_enable;
  wire [SITES-1:0] site_enable;

  jtx_input #(
    .SITES (SITES)
  ) u_input (
    .clk                  (clk_core),
    .rst                  (rst),
    .scan_en              (scan_en),
    .lyr_valid            (lyr_valid),
    .lyr_data             (lyr_data),
    .lyr_sym_start        (lyr_sym_start),
    .lyr_slot_start       (lyr_slot_start),
    .ctrl_enable          (ctrl_enable),
    .site_enable          (site_enable),
    .arrive               (arrive),
    .accept               (accept),
    .first                (first),
    .sym                  (sym),
    .slot                 (slot),
    .emit                 (emit),
    .group                (group),
    .vector               (vector),
    .site_enable_accepted (site_enable_accepted),
    .vec_drop             (vec_drop)
  );

  // weight load
  wire [SITES-1:0] load_valid;
  wire             load_bank;
  wire [7:0]       load_address;
  wire [127:0]     load_data;
  wire             load_drop;

  jtx_wload #(
    .SITES (SITES)
  ) u_wload (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .wgt_valid    (wgt_valid),
    .wgt_data     (wgt_data),
    .wgt_site     (wgt_site),
    .wgt_bank     (wgt_bank),
    .wgt_group    (wgt_group),
    .wgt_port     (wgt_port),
    .load_valid   (load_valid),
    .load_bank    (load_bank),
    .load_address (load_address),
    .load_data    (load_data),
    .load_drop    (load_drop)
  );

  // sites
  wire [SITES*32-1:0] sum0;
  wire [SITES*32-1:0] sum1;
  wire [SITES-1:0]    swap;
  wire [SITES-1:0]    refuse;
  wire [SITES-1:0]    active_bank;
  wire [SITES-1:0]    swapped;
  wire [SITES-1:0]    complete;
  wire [SITES-1:0]    write_drop;

  genvar s;
  generate
    for (s = 0; s < SITES; s = s + 1) begin : site
      wire [127:0] weights;

      jtx_bank u_bank (
        .clk                  (clk_core),
        .rst                  (rst),
        .scan_en              (scan_en),
        .decide               (slot),
        .accept               (accept),
        .group                (group),
        .site_enable_accepted (site_enable_accepted[s]),
        .load_valid           (load_valid[s]),
        .load_bank            (load_bank),
        .load_address         (load_address),
        .load_data            (load_data),
        .weights              (weights),
        .swap                 (swap[s]),
        .refuse               (refuse[s]),
        .active_bank          (active_bank[s]),
        .swapped              (swapped[s]),
        .complete             (complete[s]),
        .write_drop           (write_drop[s])
      );

      jtx_lane u_lane (
        .clk     (clk_core),
        .rst     (rst),
        .scan_en (scan_en),
        .accept  (accept),
        .vector  (vector),
        .weights (weights),
        .sum0    (sum0[32*s +: 32]),
        .sum1    (sum1[32*s +: 32])
      );
    end
  endgenerate

  // rotation loop
  wire [SITES*4-1:0]  phase_gain;
  wire [SITES*4-1:0]  slope_gain;
  wire [SITES*24-1:0] phase_now;
  wire [SITES*24-1:0] phase_active;
  wire [SITES*24-1:0] slope_active;
  wire [SITES*24-1:0] phase_next;
  wire [SITES*24-1:0] slope_next;
  wire                pilot_drop;

  jtx_loop #(
    .SITES (SITES)
  ) u_loop (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .plt_valid     (plt_valid),
    .plt_site      (plt_site),
    .plt_phase_err (plt_phase_err),
    .plt_time_err  (plt_time_err),
    .swap          (swap),
    .refuse        (refuse),
    .phase_gain    (phase_gain),
    .slope_gain    (slope_gain),
    .phase_now     (phase_now),
    .phase_active  (phase_active),
    .slope_active  (slope_active),
    .phase_next    (phase_next),
    .slope_next    (slope_next),
    .pilot_drop    (pilot_drop)
  );

  // phasors and rotation
  wire        ph_valid;
  wire [2:0]  ph_site;
  wire [31:0] ph_value;

  jtx_phasor #(
    .SITES (SITES)
  ) u_phasor (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .arrive    (arrive),
    .first     (first),
    .accept    (accept),
    .phase_now (phase_now),
    .slope     (slope_active),
    .ph_valid  (ph_valid),
    .ph_site   (ph_site),
    .ph_value  (ph_value)
  );

  jtx_rotator #(
    .SITES (SITES)
  ) u_rotator (
    .clk            (clk_core),
    .rst            (rst),
    .accept         (accept),
    .emit           (emit),
    .sym            (sym),
    .slot           (slot),
    .sum0           (sum0),
    .sum1           (sum1),
    .ph_valid       (ph_valid),
    .ph_site        (ph_site),
    .ph_value       (ph_value),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_site       (smp_site),
    .smp_port       (smp_port),
    .smp_sym_start  (smp_sym_start),
    .smp_slot_start (smp_slot_start)
  );

  // uplink pass-through
  jtx_passthru u_passthru (
    .clk          (clk_core),
    .rst          (rst),
    .ul_in_valid  (ul_in_valid),
    .ul_in_data   (ul_in_data),
    .ul_out_valid (ul_out_valid),
    .ul_out_data  (ul_out_data)
  );

  // apb
  localparam FIELD = (SITES > 4 ? SITES : 4) + 4;

  wire             request;
  wire [9:0]       request_address;
  wire [FIELD-1:0] request_data;
  wire             request_write;
  wire             acknowledge;
  wire [23:0]      response_data;
  wire             response_error;

  jtx_apb #(
    .SITES (SITES)
  ) u_apb (
    .clk             (clk_apb),
    .rst             (apb_rst),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_in_reset   (core_in_reset),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  wire [3:0] metal_revision;

  jtx_metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  jtx_regs #(
    .SITES (SITES)
  ) u_regs (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .core_in_reset   (core_in_reset),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .metal_revision  (metal_revision),
    .ctrl_enable     (ctrl_enable),
    .site_enable     (site_enable),
    .phase_gain      (phase_gain),
    .slope_gain      (slope_gain),
    .vec_drop        (vec_drop),
    .load_drop       (load_drop),
    .pilot_drop      (pilot_drop),
    .write_drop      (write_drop),
    .refuse          (refuse),
    .active_bank     (active_bank),
    .swapped         (swapped),
    .complete        (complete),
    .phase_active    (phase_active),
    .slope_active    (slope_active),
    .phase_next      (phase_next),
    .slope_next      (slope_next)
  );

  // chains are stitched after placement
  assign scan_out = {CHAINS{1'b0}};

endmodule
