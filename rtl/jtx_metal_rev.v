// Each bit has a tie-high and a tie-low cell. The base wires the tie-low, so
// a metal-only change can move a bit's loads to its tie-high. Synthesis and
// layout keep both cells by instance name.
module jtx_metal_rev (
  output [3:0] revision
);

  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] high;
  /* verilator lint_on UNUSEDSIGNAL */

  TIEHIx1_ASAP7_75t_L bit0_hi (.H (high[0]));
  TIELOx1_ASAP7_75t_L bit0_lo (.L (revision[0]));

  TIEHIx1_ASAP7_75t_L bit1_hi (.H (high[1]));
  TIELOx1_ASAP7_75t_L bit1_lo (.L (revision[1]));

  TIEHIx1_ASAP7_75t_L bit2_hi (.H (high[2]));
  TIELOx1_ASAP7_75t_L bit2_lo (.L (revision[2]));

  TIEHIx1_ASAP7_75t_L bit3_hi (.H (high[3]));
  TIELOx1_ASAP7_75t_L bit3_lo (.L (revision[3]));

endmodule
