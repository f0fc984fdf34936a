Placed trials of the speed grade jtx_1g2
========================================

Question: which stages of the block miss 833 ps (1.2 GHz) at the slow corner,
and which cuts bring placed setup near the period without changing the
block's ports, chains or outline?

Each trial synthesized the RTL with the grade's define and period
(``make place GRADE=jtx_1g2``), placed it in the 1.0 GHz block's die and core
with scan flops, clock gates, the copy stage, derates and uncertainty in, and
listed the worst setup slack of each register group at the slow corner with
placement parasitics (``make stage-slack GRADE=jtx_1g2``, ``flow/stage_slack.tcl``).
"3_3" is the timed global placement, before any repair; "3_5" is after the
placement's slew and capacitance repair and legalization, still before the
clock tree. "tree" is the flow's repair after the clock tree (its closing WNS
line), with the constraints read again against the built tree. The
threads were pinned at 8. The bench runs are ``make sim GRADE=jtx_1g2`` (the
locked bench with the grade's define at ``+period_ns=0.833``).

Units alone
-----------

Each unit was synthesized and timed alone at 833 ps at the slow corner
(``make unit-timing UNIT=... GRADE=jtx JTX_CORE_PERIOD=833`` for the 1.0 GHz
RTL, ``GRADE=jtx_1g2`` for the grade's), with ``constraints/jtx_unit.sdc``:
100 ps of input delay behind a BUFx4 and 60 ps of output delay on every port.
These are synthesis estimates without placement, and paths from a port carry
that generic budget, so they rank stages rather than predict the layout.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 GHz RTL (ps), worst endpoint
     - grade's RTL (ps), worst endpoint
   * - ``jtx_lane``
     - -97.9, stage 1 from the weights port
     - -73.6, stage 1 from the weights port
   * - ``jtx_rotator``
     - -44.7, product tree from ``in_phasor``
     - -15.3, split stage from ``in_phasor``
   * - ``jtx_phasor``
     - -24.1, terms from the table's gain
     - -34.7, low partial product from the table's gain
   * - ``jtx_loop``
     - -37.4, slope update from the ``refuse`` port
     - the same (unchanged RTL)
   * - ``jtx_regs``
     - -62.2, read data from the ``request_address`` port
     - the same (unchanged RTL)
   * - ``jtx_input``
     - +45.7
     - the same
   * - ``jtx_bank``
     - +240.4, channel register
     - the same
   * - ``jtx_wload``
     - +468.9
     - the same

Trial 1: the 1.0 GHz RTL at 833 ps
----------------------------------

Synthesis: 63,239 cells, 7,826 registers. Placed (3_3): WNS -74.6 ps, TNS
-5,193.6 ps. Register groups below +50 ps:

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
     - from
   * - ``u_phasor.stage2_sine_term``
     - -74.6
     - ``u_phasor.stage1_cosine_gain``
   * - ``site.u_lane.g_layer.g_part.stage1_sum``
     - -67.4
     - ``site.u_lane.vector_copy``
   * - ``u_phasor.stage2_cosine_term``
     - -52.4
     - ``u_phasor.stage1_sine_gain``
   * - ``u_rotator.g_part.tree_sum`` / ``tree_carry``
     - -49.6 / -47.0
     - ``u_rotator.in_phasor``
   * - ``site.u_lane.g_layer.g_part.stage1_carry``
     - -26.8
     - ``site.u_lane.vector_copy``
   * - ``u_regs.counter.count``
     - -4.5
     - ``u_regs.counter.count``
   * - ``site.u_lane.g_sum.stage3_total``
     - +16.1
     - ``site.u_lane.g_sum.stage2_sum``
   * - phasor stage 3, stage 1
     - +25.9 to +49.0
     -
   * - ``u_loop.site.slope_next_value`` / ``phase_next_value``
     - +41.9 / +48.4
     - ``u_regs.site.*_gain_value``

With a limit of 250 ps the list went on with the angle accumulator (+62.4),
the rotator's add and round stages (+63.1, +67.1), ``ul_out_data`` (+76.1),
the rotator's phasor registers (+84.5), ``scan_out`` (+93.4), the lane's
stage 2 (+117.2), the bank channel and flags (+125 and up), the weight load
input registers (+131.0), the lane hold registers (+133.8), ``smp_data``
(+153.1), the rotator input registers (+181.6) and the bank channel register
(+184.9). The lane vector copy was not below 250 ps. So three stages were over
the budget: the phasor generator's terms, the lane's stage 1 and the
rotator's product tree.

Trial 2: cuts with one more rotator cycle (not adopted)
-------------------------------------------------------

Lane stage 1 ended a level earlier (three rows, the twelve rows to 2 in stage
2), the rotator got a split stage (Booth selection and four levels) ahead of
the last two levels, and the phasor generator took its terms in two stages.
Every bench run failed: the first sample came in cycle 14, and the case files
expect it in cycle 13 (``BENCH FAIL line 702: smp expected valid 1 ...``).
The locked bench reads the same case files for both grades, so the grade
must keep the 1.0 GHz schedule at the ports. Placed (3_3), for the record:
lane stage 1 -31.3 ps, stage 2 +8.7 ps, rotator split +9.5 ps; the bank
write-data registers showed -104.3 ps on a net of the weight load that the
placement had left with INVx1 drivers, before any repair.

Trial 3: the rotator rounds into its output register
----------------------------------------------------

As trial 2, with the rounding register removed: the output register rounds
and saturates the sum, so the split stage adds no cycle. Bench: 8 of 8 runs
pass, latency 20 cycles, one subcarrier in 10. Synthesis: 61,221 cells, 8,817
registers. Placed (3_3): lane stage 1 -63.7 ps (563 endpoints below 60 ps),
stage 2 -46.5 ps, stage 3 -2.7 ps, rotator split +1.0 ps, everything else
+8.7 ps or better. 3_5: lane stage 1 -54.7 ps, the rest -16.5 ps or better.
Tree: WNS +1.0 ps. The routed layout passed sign-off's slack (42 of 42) and
electrical (13 of 13) checks in a partial run (g-t1, ``--only
slack,clocks,electrical,sdc``, stopped before its clock and constraint
audits ended, once trial 4 replaced the layout).

The lane's stage-1 path ran from the vector copy through the radix-4 digit
(an AO33 with a fanout of 20, 89 ps) and the selection into five levels of
full adders. The vector reaches the lane two cycles before the weights.

Trial 4: the Booth digits in the vector copy (adopted)
------------------------------------------------------

As trial 3, with each lane's vector copy holding the samples' digits (192
bits). Bench: 8 of 8 pass, latency 20. Synthesis: 61,177 cells, 9,073
registers.

.. list-table::
   :header-rows: 1

   * - group
     - 3_3 (ps)
     - 3_5 (ps)
   * - lane stage 2 (``g_sum.stage2_sum``)
     - -73.3 (8 endpoints below 60)
     - -55.3 (3 endpoints below 20)
   * - lane stage 2 (``g_sum.stage2_carry``)
     - -56.8
     - -35.0
   * - lane stage 1 (``stage1_sum``)
     - -39.4
     - -28.1
   * - lane stage 1 (``stage1_carry``)
     - -20.1
     - +0.5
   * - rotator split (``split_first``)
     - -7.4
     - +3.2
   * - lane stage 3
     - +2.6
     - +6.4
   * - phasor generator, every stage
     - +14.3 or better
     - +16.3 or better
   * - everything else
     - +7.2 or better
     - +20 or better

Tree: WNS +14.9 ps, with 33,074 cells swapped in flavour and 5,128 hold
buffers. Routed (``make final``, then ``make check-routed
check-fanout-placed GRADE=jtx_1g2`` with the flow's parasitics): the worst
stage of each lane and of the rotator from 717.7 to 722.9 ps, 5.1 ps apart
(lane stage 1 +16.9 to +20.5 ps, stage 2 +38.9 to +42.9 ps, rotator split
+25.2 ps, phasor product +22.8 ps); SLVT 5.6% of cells; no datapath register
over 24 loads (most 22 placed, 21 routed); 34 chains of 47 to 338 flops,
11,183 scan flops. Utilization of the placed core (the floorplan check's
figure: cells, taps and macros): 58.3%, against 57.7% in trial 3; each lane
region 43.2% (at most 55%). The picture of the
routed trial is ``doc/images/floorplan_jtx_1g2.png``.

Stage 2's worst path is five full adders in a row, each an FAx1 whose sum
output took 120 to 190 ps into its wire at 3_5, so the placed figure of
-55.3 ps is over the -42 ps (5%) aimed at, on 3 endpoints, while the tree's
repair sizes and swaps them to +14.9 ps.

Trial 5: trial 4 with the full-adder cell barred (not adopted)
--------------------------------------------------------------

Synthesis without FAx1 maps the trees to XOR and majority gates: placed
(3_3) WNS -8.6 ps (a phasor correction path), 3_5 -3.7 ps, every lane stage
above +20 ps; tree WNS +14.4 ps. But synthesis gave 80,675 cells (area
22,551.7 against 20,157.4 um2), the placed core reached 64.4% and site 0's
lane region 56.2%, and the floorplan check failed (at most 62% and 55%). The
routed slack after the tree was no better than trial 4's, so the grade keeps
the full adder, and trial 4's placed -55.3 ps stands as a miss of the 5% aim
at placement, listed in the README.

Decision
--------

The grade keeps the port schedule (last sample in cycle 20) and takes trial
4's RTL: the lanes' digits in the vector copy and stage 1 ending a level
earlier, the rotator's split stage with rounding in the output register, and
the phasor generator's two-stage terms. The 1.0 GHz netlist synthesized from
the same RTL without the define equals release 1.1's byte for byte (sha256
49f2b580d74ad5b02483ca3a2d75a5bfe413c0c05093a59d06a8c8f11d9d546a).
