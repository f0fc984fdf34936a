Sign-off of the layout with register copies
===========================================

The layout of commit f82d5ec (register copies, clock layers) went through the
whole sign-off three times, each ``signoff run signoff/jtx.toml -j 8
--record`` of 17 to 19 minutes.

- full4 failed ``exceptions`` on one item, ``set_max_delay at
  constraints/jtx.sdc:145`` without a reason. The SDC had been edited while
  the run went on (the switch for the views, four lines above), so the check
  read the line numbers of one version and the comments of the other. The
  committed SDC has the reason right above that line. The layout was then
  built again from ad90f9e, which holds that edit, and came out identical
  (DEF, GDS, netlist and SPEF by checksum).
- full5, on ad90f9e with nothing else running, gave SIGNOFF OPEN with the
  same figures. Its feed points, however, were those of the narrower layout
  of 2d77d02 and left the two VDD straps and the VSS strap at the new east
  end unfed (132 and 136 points). Commit 0aed53a writes them again from the
  routed DEF (140 and 140) and adds ``make feed-check`` ahead of sign-off.
- full6, on 0aed53a, is the run of record: SIGNOFF OPEN, 28 checks passed,
  and ``sdc`` open only on the port entries that the locked limits lack. Its
  figures equal full5's, the drop too, and its summary is in
  ``runs/excerpts/signoff-full6.txt``, its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2d77d02 (full3)
     - f82d5ec (full6)
   * - setup slack, SS, ``func``
     - 23.1 ps
     - 32.5 ps
   * - hold slack, FF
     - 7.6 ps
     - 5.8 ps
   * - setup slack, SS, ``shift``
     - 5.67 ns
     - 5.65 ns
   * - clock latency, skew, port skew
     - 286 ps, 26 ps, 11.4 ps
     - 299 ps, 28.0 ps, 14.4 ps
   * - clock pin slew, TT
     - 37.9 ps
     - 27.1 ps
   * - static drop
     - 8.9 mV (1.27%)
     - 7.0 mV (0.99%)
   * - power (workload), leakage
     - 48.0 mW, 1.08 mW
     - 50.0 mW, 1.06 mW
   * - cells after synthesis, registers
     - 60,732, 7,826
     - 68,106, 12,373
   * - cell area, utilization
     - 10,405 um2, 56.8%
     - 12,247 um2, 57.4%
   * - die
     - 243.7 x 162.5 um
     - 252.3 x 168.2 um
   * - DRC markers beyond stock blocks, router violations
     - 0, 0
     - 0, 0

Setup improved, since the Booth encoding moved into the copy stage and the
copies sit nearer their loads. The clock slew fell with the leaf nets on M4
to M7. The drop fell although the power rose, over a larger die with more M9
straps. The worst
hold paths are at inputs: ``scan_in[8]`` to the first flop of its chain
(5.8 ps) and ``lyr_data`` to the input register (8.1 ps), both with the
budget's minimum input delay of 0.

The DRC deck runs on a fifth of the die's windows, 89 of 442 at each draw.
Besides the draw of full6, ``signoff run --only drc --seed N -j 8`` drew 89
windows at each seed from 2 to 13 (about seven minutes each), with no marker
beyond the stock rules in any. Read from the extents of their window files,
the thirteen draws cover about 250 of the 442 windows; the rest of the die
has not been checked by the deck.

Phasor generator alone
----------------------

``make phasor-timing`` synthesized ``jtx_phasor`` alone (3,032 cells, 432
registers) and timed it at the slow corner with synthesis's wire estimate.
The worst internal path, a gain copy to a term register, missed by 19.7 ps,
and the angle accumulator missed by 35.9 ps from its inputs, which its
constraints give 100 ps for the registers that drive them. In the routed
block, where the phasor's inputs are near and its cells sized by repair,
every stage meets (``make check-routed``):

.. list-table::
   :header-rows: 1

   * - stage
     - worst path (ps)
     - slack (ps)
   * - angle accumulators
     - 674.7
     - 232.2
   * - table (stage 1)
     - 805.1
     - 110.3
   * - terms (stage 2)
     - 867.9
     - 49.2
   * - correction (stage 3)
     - 827.2
     - 85.9
