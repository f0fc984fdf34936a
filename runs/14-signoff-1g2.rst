Layout and sign-off of the speed grade jtx_1g2
==============================================

Question: does the layout of the grade's adopted trial (trial 4 of
``13-trial-1g2.rst``) sign off at 833 ps in the 1.0 GHz block's outline and
pins, with every own check passing, and does ``jtx`` keep release 1.1's
layout?

Layouts
-------

Both layouts were built again from commit 6d6ff18 on a new machine, with
``build/`` an empty folder and the threads pinned at 8 (``make final
GRADE=jtx_1g2``, ``make final GRADE=jtx``), 5 to 6 minutes each.

- ``jtx_1g2``: the routed DEF equals that of trial 4 byte for byte (sha256
  caf2c1f81889a070...), so the trial's routed figures in
  ``13-trial-1g2.rst`` are those of this layout. Its GDS differs in the date
  fields of its headers.
- ``jtx``: commit 78ef64f (release 1.1) was built the same way in a clone of
  its own. Its routed DEF (sha256 3859b2a3f58f6ae5...) and routed netlist
  (73a4e29542e06955..., the netlist of release 1.1's hand-off MANIFEST) equal
  those built from 6d6ff18. The speed grade's changes to the RTL, the
  constraints and the flow therefore leave the 1.0 GHz block's layout as
  released, and release 1.1's sign-off figures and DRC draws
  (``08-drc-coverage.rst``) stand for it.

Whole sign-off, g-full1
-----------------------

``signoff run signoff/jtx_1g2.toml -j 8 --record --out
build/signoff/g-full1`` on the working checkout of 6d6ff18, with the lock
beside it. It took 25 minutes and ended SIGNOFF PASS, 29 checks passed, with
nothing pending; lock passed (the grade's limits equal the lock), and the
record check was not applicable, since the run wrote the grade's 15 figures
to ``signoff.csv`` under the name ``jtx_1g2`` (``excerpts/signoff-g-full1.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx``, full10 (release 1.1)
     - ``jtx_1g2``, g-full1
   * - period of ``clk_core``
     - 1000 ps
     - 833 ps
   * - setup slack at SS, worst path
     - +31.3 ps
     - +11.0 ps, ``wgt_data[14]`` to ``u_wload.data_in[14]``
   * - hold slack at FF, worst path
     - +10.2 ps
     - +8.3 ps, ``lyr_data[105]`` to ``u_input.data_in[105]``
   * - shift setup slack at SS
     - +5.64 ns
     - +5.67 ns
   * - latency, subcarrier spacing (bench)
     - 20 cycles, 10 cycles
     - 20 cycles, 10 cycles
   * - die area, utilization routed
     - 39,616 um2, 58.5%
     - 39,616 um2, 60.2%
   * - cells after synthesis (sign-off's count), cell area
     - 60,881, 11,056 um2
     - 61,169, 11,716 um2
   * - IR drop, block's share (VSS, the worse rail)
     - 0.92% (6.45 mV)
     - 1.10% (7.72 mV)
   * - power at the workload (TT), leakage
     - 49.2 mW, 1.09 mW
     - 57.4 mW, 1.08 mW
   * - clock latency, skew, port skew, clock slew (TT)
     - 315 ps, 21.5 ps, 10.6 ps, 31.2 ps
     - 314 ps, 33.6 ps, 15.4 ps, 34.0 ps
   * - wire length, router violations, DRC beyond stock
     - 536,281 um, 0, 0
     - 590,507 um, 0, 0
   * - line and branch coverage, mutants caught
     - 100%, 99.0%, 100%
     - 100%, 99.0%, 100% (30 of 30, control 20 of 20)

The worst setup path runs from the weights port: its budget of 550 ps leaves
283 ps inside the block at 833 ps, against 450 ps at 1.0 GHz. Power rises
with the clock; the SRAMs' share (38.9 mW) is sign-off's estimate from the
typical view and 1.5 mW each.

Own checks
----------

``make feed-check check-routed check-fanout-placed scan-shift
check-routed-faults reset-check check-floorplan equiv-final check-dropin
GRADE=jtx_1g2`` on the same checkout. The first pass stopped at
``check-routed-faults``: the balance fault, 100 fF on the output of a rotator
sum register, did not fail the check on this grade. The grade rounds in the
stage into the output register, which the check listed as a transport stage
and did not bound (1352.0 ps with the fault, against 717.7 ps for the
fastest unit). The check now bounds the rotator's output stage where the
layout has no rounding register (commit dd4c222), and the fault fails it on
both grades (1352.0 against 717.7 ps here, 1313.3 against 865.3 ps on
``jtx``). The second pass ran the rest, every check passing:

- feed points: ``signoff/feed.toml`` matches the routed layout (the grade
  keeps the 1.0 GHz grid);
- SLVT 4,361 of 77,606 cells, 5.6% (at most 32%);
- datapath register fanout at most 24 loads: 0 of 10,895 over, the most 21
  routed and 22 placed;
- worst adder stage of each lane and of the rotator from 717.7 ps (site 2,
  stage 1) to 722.9 ps (site 0, stage 1), 5.1 ps apart; the rotator's output
  stage with the rounding 636.6 ps;
- signal, clock and supply layers as limited;
- 34 chains of 47 to 338 flops (at most 400), 11,183 scan flops, and the
  scan shift through every chain of the routed netlist;
- the ten bad inputs of the routed checks, each failing its check;
- the four-state reset check;
- the floorplan check: outline 1.500, each lane region 43.2% (at most 55%),
  pins on their sides and in bit order, the pass-through columns;
- both equivalence jobs on the routed netlist: equivalent (exit 0);
- drop-in: outline 243.765 x 162.518 um and 1,018 of 1,018 pins with the
  same direction, layer and shapes as release 1.1's LEF (``make GRADE=jtx
  views``, written from the 1.0 GHz layout above).

Hand-off package
----------------

``make handoff handoff-selftest GRADE=jtx_1g2`` wrote
``build/flow/jtx_1g2/handoff/`` and read it back at the slow corner: every
port constrained in both modes, setup +9.55 ps and hold +19.09 ps in
``func``, +5.67 ns and +40.42 ps in ``shift`` (the flow's SPEF); the
read-back failed on a port the block lacks, as it should.

Views against flat timing
-------------------------

``make views-compare GRADE=jtx_1g2`` held the slow and fast views against
flat timing of the routed netlist and the flow's SPEF, as
``10-view-comparison.rst`` describes for ``jtx``. In ``func`` every group
agrees within 4.8 ps at both corners, but for three: ``lyr_data[75]``
(setup slack 10.5 ps tighter in the view at SS, 5.8 ps at FF), ``scan_in``
(12.0 and 6.4 ps) and the resets (54.0 and 28.7 ps looser). The two inputs
have the longest port nets in the SPEF, 20.6 fF and 20.0 fF against a
median of 6.6 fF over the layer and scan inputs, which the view holds as a
lumped pin capacitance; the reset bound ignores clock latency, as in
``jtx``. In ``shift`` the layer, weight, pilot, APB and scan groups were not
compared, since flat timing stops at clock gates held open, as in ``jtx``.
The target ends ``FAIL, 18 lines over 10.0 ps or not compared``, where
``jtx`` ended with 17 in views2 (the layer inputs' line is the one more);
these lines are listed in the README's status.
