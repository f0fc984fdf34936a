Trial metal-only ECO on base B
==============================

Question: with one empty site between each tie cell and the logic cells
beside it, can ``inv0`` of an island take a net in a metal-only change, and
does a trial change on each grade's base B still go through the stage and
sign-off with the base layers held?

Base and digests
----------------

The digests of both grades were written from the routed layouts in the build
folder (``make base-digest``, routed at 09:14 and 09:16) and committed in
2246cc7. The stage stamps of those layouts matched the flow files of
3d4d56b, whose clock keep-out was already in the tree when they were routed,
so they are base B as routed by 3d4d56b's flow and not by 4aad018's, which
the commit message names. ``make base-check`` matched every section of both
digests (``jtx`` 84,710 cells and 88,100 nets, ``jtx_1g2`` 85,495 and
88,886), and ``make base-check-selftest`` failed the copy with a moved cell
only in ``cells`` and the copy with a moved wire only in ``nets``, on both
bases.

Change lists
------------

Each list moves three sample bits of ``smp_data`` behind spare cells with
the function kept. Two go through the pair ``inv0`` and ``inv1`` of an
island and one through a spare buffer. The islands are the ones nearest each
bit's output buffer.

.. list-table::
   :header-rows: 1

   * - grade
     - bit, net
     - spares
     - island to output buffer
   * - ``jtx``
     - ``[4]``, ``net728``
     - ``spare_output_inv0``, ``inv1``
     - 3.0 um
   * - ``jtx``
     - ``[3]``, ``net727``
     - ``spare_g09_3_inv0``, ``inv1``
     - 1.3 um
   * - ``jtx``
     - ``[30]``, ``net725``
     - ``spare_g09_4_buf0``
     - 1.3 um
   * - ``jtx_1g2``
     - ``[25]``, ``net719``
     - ``spare_g09_5_inv0``, ``inv1``
     - 2.3 um
   * - ``jtx_1g2``
     - ``[14]``, ``net707``
     - ``spare_output_inv0``, ``inv1``
     - 5.5 um
   * - ``jtx_1g2``
     - ``[23]``, ``net717``
     - ``spare_g07_5_buf0``
     - 6.9 um

In the base the input via of ``inv0`` lies 0.108 um (two sites) from the
tie-low's output via on their M2 track. Release 1.3 had one site there, and
the router left a spacing fault between them.

Stage
-----

``make eco-trial GRADE=jtx`` and ``GRADE=jtx_1g2`` (9b7f4e9's lists, 8
threads) found ``final`` up to date, matched the digests, passed the
stage and its self-tests:

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx``
     - ``jtx_1g2``
   * - nets rerouted, all in the list
     - 11: 5 new, ``net728``, ``net727``, ``net725``, the tie-low nets of
       ``output``, ``g09_3`` and ``g09_4``
     - 11: 5 new, ``net719``, ``net707``, ``net717``, the tie-low nets of
       ``g09_5``, ``output`` and ``g07_5``
   * - untouched nets compared with the base
     - 88,094, 0 differ
     - 88,880, 0 differ
   * - cells added, removed, resized or moved
     - 0
     - 0
   * - new VIA12 (spare outputs)
     - 5
     - 5
   * - router violations, opens, DRC of the result
     - 0, 0, 0
     - 0, 0, 0
   * - detailed route, whole target
     - 3.9 s and 835 MB, 3 min 39 s
     - 5.5 s and 845 MB, 3 min 54 s

Lines of the ``jtx`` stage::

    new pin vias: 5 (eco_smp_data_4_n (234.441 93.609), eco_smp_data_4 (234.603 93.573), ...
    PASS eco route: 11 nets routed, clock nets on M4 to M7, no violations left
    PASS eco untouched nets: 88094 nets keep their pins and wiring, 0 differ
    eco compare: only the 11 nets of the change list differ from build/flow/sites4/final/jtx.def

Slack through the touched nets from the stage's own sessions, in ps, base
and trial:

.. list-table::
   :header-rows: 1

   * - path
     - slow setup
     - fast hold
   * - ``jtx`` block
     - 27.4, 27.4
     - 11.0, 11.0
   * - ``jtx`` through ``net728``, ``net727``, ``net725``
     - 256.0, 288.5, 284.2 to 231.7, 270.5, 261.9
     - 63.5, 49.5, 51.9 to 73.7, 57.4, 64.7
   * - ``jtx_1g2`` block
     - 11.1, 11.1
     - 7.0, 7.0
   * - ``jtx_1g2`` through ``net719``, ``net707``, ``net717``
     - 141.4, 119.4, 134.7 to 123.0, 89.2, 107.3
     - 50.5, 61.3, 63.2 to 58.2, 73.1, 77.3

Each tie-low net reaches its island's spare flop at the clock pin, so it was
routed on M4 to M7, and the clock sink report lists the three spare flops
with no arrival, since their clock is tied.

Self-tests
----------

On both grades ``eco-selftest`` failed the comparison on a moved M4 wire of
``_00001_`` and on ``_13769_`` (``_14874_``) moved by a site, and the patch
refused an added cell and the list's first edit turned into a disconnect
(``input spare_output_inv0/A leaves spare_output_lo for no net, and would
float``, ``spare_g09_5_inv0/A`` in ``jtx_1g2``). ``make eco-sinks-selftest``
failed the timing on a sink lowered to 0 ps on both grades. On these lists
the lowered sink is a spare flop with its clock tied, so that self-test
proves only the check's arithmetic.

Sign-off
--------

Whole runs, one at a time under the shared lock:

- trial-jtx: ``signoff run signoff/jtx_trial.toml -j 8 --out
  build/signoff/trial-jtx``, at 9b7f4e9
- trial-jtx_1g2: ``signoff run signoff/jtx_1g2_trial.toml -j 8 --out
  build/signoff/trial-jtx_1g2``, at 43fbed9

The configurations were unchanged. They read the trial DEF and GDS of
``build/flow/GRADE/eco/GRADE_trial/`` and the grade's synthesized netlist,
with the routed base as the frozen start. Both ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - figure
     - trial-jtx
     - trial-jtx_1g2
   * - verdict
     - FAIL, 30 passed, ``clocks`` failed
     - FAIL, 28 passed, ``rtl``, ``clocks`` and ``record`` failed
   * - ``frozen``
     - 10 of 10: ``base_layers``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``logic``, M1, M8 and M9 with 0 changes, "frozen.except
       allows 5 changes" on M1
     - the same, 10 of 10
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 11
     - 0, 0, 0, 0; 11
   * - setup (SS), hold (FF), shift setup (SS)
     - +36.8 ps, +11.0 ps, +5.70 ns
     - +6.2 ps, +6.6 ps, +5.65 ns
   * - base, from the base's slack runs b3-jtx-slack and b3-g-slack
     - +36.8 ps, +11.0 ps, +5.70 ns
     - +6.2 ps, +6.8 ps, +5.65 ns
   * - IR drop, power (base from b3-ir and b3-g-ir)
     - 4.26 mV, 49.27 mW (base the same)
     - 6.41 mV, 57.49 mW (base the same)
   * - ``equiv``
     - 9,815 of 9,815 registers
     - 11,824 of 11,824 registers
   * - ``bench``, ``gatesim``, ``lvs``, ``drc`` (85 of 425 windows)
     - pass
     - pass

The hold of ``jtx_1g2`` is set by ``wgt_data[119]`` to
``u_wload.data_in[119]`` in both runs, away from the touched nets. The
0.2 ps between the trial and b3-g-slack was not traced.

Failures
--------

``clocks`` failed on the port-register skew of ``clk_core``::

    trial-jtx      port_skew/func/SS/clk_core: 0.082729 ns (at most 0.05), site[3].u_bank.flags[129]$_SDFF_PP0_/CLK at 0.3837, mean 0.301; 6 of 921 port registers over
    trial-jtx      port_skew/func/TT/clk_core: 0.056998 ns (at most 0.05), 2 of 921 over
    trial-jtx_1g2  port_skew/func/SS/clk_core: 0.09912 ns (at most 0.04165), site[2].u_bank.write_data[117]$_DFF_P_/CLK at 0.4155, mean 0.3164; 6 of 980 port registers over
    trial-jtx_1g2  port_skew/func/TT/clk_core: 0.06502 ns (at most 0.04165), 4 of 980 over
    trial-jtx_1g2  port_skew/func/FF/clk_core: 0.046432 ns (at most 0.04165), 2 of 980 over

The late registers are bank registers of the SRAM row (``flags[129]`` ends
a scan chain at ``scan_out[3]``). The trial holds every clock net and cell of
the base, so the skew is the base's clock tree.

``rtl`` of ``jtx_1g2`` failed on register states::

    registers: 3514 of 10186 registers' next states differ from the RTL: u_phasor.stage1_octant, site[0].u_lane.g_layer[0].g_part[0].stage1_carry[10], ...
    note: 7 registers of the RTL have no partner: u_rotator.load_index[2], u_rotator.load_index[1], u_rotator.load_index[0], u_phasor.stage1_octant[1], u_phasor.stage1_octant[0] and 2 more

All 330 outputs were proved equal to the RTL, and ``equiv`` proved every
register of the trial netlist equal to the synthesized one, so the
mismatch lies between the synthesized ``jtx_1g2`` netlist and the RTL, not
in the change. ``rtl`` of ``jtx`` passed.

``record`` of ``jtx_1g2`` failed on ``wire_length_um``, 585,760 against
568,700 in ``runs/signoff.csv``. That row is release 1.4's, and the trial
adds about 16 um of wire. Base B's figures are not yet recorded.

Not run or open
---------------

- No run has signed off these trials. Both need a base whose clock tree
  meets the port skew, and ``jtx_1g2`` also needs ``rtl`` to pass on its
  synthesized netlist.
- The layouts in the build folder were routed again at 10:44 to 10:47 from a
  clock-tree script that is not committed, and no longer match the committed
  digests (``make base-check``: cells, fill, nets and M1 differ in both
  grades). A partial run on the ``jtx_1g2`` base (trial-base-jtx_1g2,
  ``--only rtl,clocks,routing``) started while that build was running and
  read another layout, so its figures are not used. A new base needs new
  digests, the trial lists' net names checked again, and both trials and
  their sign-off run again.
- The spare check was not run on the trial layouts. It is written for the
  base, in which every spare output is open.

On the final base
-----------------

The ``rtl`` failure above was not in the synthesized netlist: the layout's
copy stage had given one angle snapshot a copy that sign-off's rtl check did
not pair with its source (``26-base-b.rst``, section The rtl check and the
snapshot copy). Both bases were built again with the snapshots left single
and the islands' unit points off the SRAMs (21eafce), their digests renewed
(2f8a82d), and both grades signed off (``27-run-of-record-1.5.rst``).

On the new ``jtx_1g2`` base the output buffer ``output751`` of
``smp_data[23]`` stood 54.7 um from the buffer of island ``g07_5``, and the
stage failed its timing (-7.5 ps of setup through ``net717``). The list now
takes ``smp_data[23]`` through the buffer of ``g09_5`` (6.2 um) and
``smp_data[14]`` through the pair of ``g09_3`` (11.5 um from ``output741``),
so that ``inv0`` serves in ``g09_5`` and ``g09_3`` (0f8253b). ``jtx``'s list
is unchanged but for the distances in its comments.

``make eco-trial GRADE=jtx`` and ``make eco-stage eco-selftest
GRADE=jtx_1g2`` (4 threads) matched the digests and passed the stage and its
self-tests: 11 and 10 nets rerouted, all in the lists, 89,132 and 89,808
untouched nets unchanged, no cell added, removed, resized or moved, 5 new
VIA12 each, and no negative slack. Slack through the touched nets, in ps,
base and trial, from the stage's own sessions:

.. list-table::
   :header-rows: 1

   * - path
     - slow setup
     - fast hold
   * - ``jtx`` block
     - 26.0, 26.0
     - 5.0, 5.0
   * - ``jtx`` through ``net728``, ``net727``, ``net725``
     - 267.2, 293.1, 290.4 to 234.6, 262.4, 254.1
     - 62.4, 53.5, 53.7 to 75.8, 66.0, 71.6
   * - ``jtx_1g2`` block
     - 17.2, 17.2
     - 1.5, 1.5
   * - ``jtx_1g2`` through ``net719``, ``net707``, ``net717``
     - 129.3, 89.4, 138.2 to 104.5, 34.9, 97.8
     - 51.3, 80.4, 54.3 to 61.6, 103.9, 74.0

Whole runs, one at a time under the shared lock, on the working checkout
with the flow and lists of ba0c4e1 (``signoff run signoff/GRADE_trial.toml -j 8``):

.. list-table::
   :header-rows: 1

   * - figure
     - t15-jtx
     - t15-jtx_1g2
   * - verdict
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - ``frozen``
     - 10 of 10: ``base_layers``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``logic``, M1, M8 and M9 with 0 changes, "frozen.except
       allows 5 changes" on M1
     - the same
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 11
     - 0, 0, 0, 0; 10
   * - ``record`` against base B's row
     - 17 of 17
     - 17 of 17
   * - setup (SS), hold (FF), shift setup (SS)
     - +37.2 ps, +7.6 ps, +5.70 ns (base the same)
     - +18.9 ps, +2.9 ps, +5.65 ns (base +17.5, +3.6, +5.65)
   * - IR drop, power
     - 4.32 mV, 49.23 mW
     - 4.79 mV, 57.35 mW
   * - ``rtl``, ``equiv``, ``bench``, ``gatesim``, ``lvs``, ``drc``
     - pass
     - pass

``jtx_1g2``'s worst setup (``wgt_group[5]``) and hold (``wgt_data[97]``)
paths are the base's, at the weight-load inputs and away from the touched
nets; the 1.4 ps of setup and 0.7 ps of hold between the trial and the base
were not traced. The spare check was not run on the trial layouts.
