module jtx #(
  parameter SITES = 4,
  parameter CHAINS = 18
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

  // chains are stitched after placement
  assign scan_out = {CHAINS{1'b0}};

endmodule
