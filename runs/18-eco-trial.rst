Trial metal-only ECO on both grades
===================================

Question: can a timing-style change be made on the released base in the
signal wiring alone, with every other net's wiring, the cells, the fill, M1,
M8 and M9 held, and does the result still sign off?

Each grade's trial moves three output-stage bits behind spare cells: two
behind a spare buffer and one behind an inverter pair, keeping the function
(``eco/jtx_trial.eco``, ``eco/jtx_1g2_trial.eco``). ``make eco-stage
ECO=GRADE_trial`` ran on the routed base of each grade (the layouts of
418d2ef, whose digests are committed in ``flow/base/``), with the files of
f0d3904. ``make eco-trial`` also ran on a clean rebuild of each grade in a
scratch build folder (``FLOW_BUILD=build/eco-dev/rebuild_GRADE``): the
rebuilt base matched its committed digest, the stage passed, and
``eco-selftest`` failed the comparison on a moved wire and on a moved cell,
as it must. ``base-check-selftest`` fails the digest on a moved cell and on
a moved wire, each in its own section.

Stage
-----

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx``
     - ``jtx_1g2``
   * - edits
     - ``smp_data[23]`` behind ``spare_output_buf0``, ``[20]`` behind
       ``spare_output_inv1`` and ``muxinv``, ``[0]`` behind
       ``spare_g09_3_buf0``
     - ``smp_data[12]`` behind ``spare_output_buf0``, ``[20]`` behind
       ``spare_g09_4_inv1`` and ``muxinv``, ``[11]`` behind
       ``spare_g09_3_buf0``
   * - nets rerouted (the change list's, and no other)
     - 9: eco_smp_data_23, spare_output_lo, net717, eco_smp_data_20_n,
       eco_smp_data_20, net714, eco_smp_data_0, spare_g09_3_lo, net702
     - 10: eco_smp_data_12, spare_output_lo, net705, eco_smp_data_20_n,
       eco_smp_data_20, spare_g09_4_lo, net714, eco_smp_data_11,
       spare_g09_3_lo, net704
   * - untouched nets compared with the base
     - 87,282, 0 differ
     - 88,199, 0 differ
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - opens, router DRC
     - 0, 0
     - 0, 0
   * - stage time, memory
     - 189 s, 0.9 GB
     - about 200 s, 1.0 GB

Slack through the touched paths, in ps, base and trial, from the stage's
own timing (one session a corner, the flow's parasitics):

.. list-table::
   :header-rows: 1

   * - path
     - slow setup
     - fast hold
   * - ``jtx`` block worst
     - +24.3, +24.3
     - +12.7, +12.7
   * - ``jtx`` through net717, net714, net702
     - +280, +281, +273 to +242, +254, +247
     - +55, +55, +58 to +74, +66, +72
   * - ``jtx_1g2`` block worst
     - +5.4, +5.4
     - +11.1, +11.1
   * - ``jtx_1g2`` through net705, net714, net704
     - +117, +143, +157 to +54, +107, +103
     - +68, +48, +47 to +97, +63, +73

The 54 ps of ``jtx_1g2``'s ``smp_data[12]`` comes from a 15 um detour to the
output island.

Sign-off
--------

eco1 is ``signoff run signoff/jtx_trial.toml -j 8 --out
build/signoff/eco1`` on the ``jtx`` trial (``excerpts/signoff-eco1.txt``).
It ended SIGNOFF FAIL on ``record`` alone: the configuration was then named
``jtx_trial``, and ``runs/signoff.csv`` has no row of that name. The other
30 checks passed, ``frozen`` among them (10 of 10 items: cells added,
removed, resized and moved 0, nets rerouted 9, ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``logic`` kept, M1, M8 and M9
held), and its figures equal full12's (setup +35.2 ps, hold +12.0 ps, IR
0.82%, power 49.51 mW against 49.51). Both trial configurations are now
named as their grade, so that ``record`` holds a trial to the base's
figures.

eco2 and g-eco2 are the whole runs under the grade names, ``signoff run
signoff/jtx_trial.toml -j 8 --out build/signoff/eco2`` and then ``signoff
run signoff/jtx_1g2_trial.toml -j 8 --out build/signoff/g-eco2``, one at a
time, with the files of 64b8bea, on trial layouts that ``make eco-trial``
and ``make eco-trial GRADE=jtx_1g2`` had just rebuilt from bases that
``make base-check`` matched with their committed digests (summaries in
``excerpts/signoff-eco2.txt`` and ``excerpts/signoff-g-eco2.txt``). Both
ended SIGNOFF PASS, with 31 checks passed and antenna, rebuilt and levels
not applicable, ``record`` 17 of 17 against the base's rows, and no
``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - eco2 (``jtx``)
     - g-eco2 (``jtx_1g2``)
   * - ``frozen``
     - 10 of 10: ``base_layers``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``logic``, M1, M8, M9 with 0 changes; the 4 new VIA12
       allowed by ``except``
     - the same, 10 of 10
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 9
     - 0, 0, 0, 0; 10
   * - setup (SS), hold (FF), shift setup (SS)
     - +35.2 ps, +12.0 ps, +5.68 ns (base +35.2, +12.0, +5.68)
     - +8.2 ps, +9.7 ps, +5.59 ns (base +7.2, +9.7, +5.59)
   * - IR drop, power
     - 0.82% (5.72 mV), 49.51 mW (base the same)
     - 1.45% (10.13 mV), 57.81 mW (base the same)
   * - ``constrained``
     - 19 of 19: no register clock pin without a clock, no register
       clocked in no mode, with the 51 spare flops' clocks tied low
     - the same, 19 of 19
   * - ``equiv``, ``rtl``, ``lvs``, ``drc`` (default draw)
     - pass
     - pass

The trial netlists also pass the project's scan shift (``make scan-shift``
with ``FINAL_DEF`` and ``SCAN_NETLIST`` set to the trial's DEF and
netlist): 34 chains of 47 to 289 flops (``jtx``) and 47 to 338
(``jtx_1g2``), every scan flop stitched, 102 of 102 shift checks passed
each.

Before those, the ``jtx_1g2`` trial had a partial run. g-eco1p, ``signoff run
signoff/jtx_1g2_trial.toml --only`` with every layout, timing and logic
check that the ECO can move (frozen, slack, electrical, clocks,
parasitics, corners, placement, routing, grid, macros, power, ir, lvs,
equiv, structure, sdc, constrained, exceptions), ran beside the run of
record. It ended SIGNOFF PARTIAL with its 18 checks passed: ``frozen`` 10
of 10 items (cells added, removed, resized and moved 0, nets rerouted 10,
M1 with the same 4 vias allowed), setup +8.2 ps at SS and hold +9.7 ps at
FF against g-full3's +7.2 and +9.7 ps, IR drop 1.45% and power 57.81 mW
as for the base. Not run for it: bench, coverage, mutants, gatesim,
rtl, drc, crossings, goals, record.

Exceptions
----------

The trial configurations carry ``except = ["eco_*"]`` in ``[frozen]``, with
its reason. A spare output pin has no via in the base, so each net that it
drives takes one new VIA12 inside the pin's M1 shape. ``frozen`` counts
that via as a change on M1 (4 in each grade), although the drawn M1 is
unchanged and V1 is a layer that a metal-only change may alter.

Weaknesses found
----------------

- ``inv0`` of each island can't be used as placed: it abuts the tie-low,
  and their input vias stand one site apart on one M2 track, so once on two
  nets the router left a spacing fault after three passes. The trials use
  ``inv1`` and ``muxinv``. A site between the two cells in the spare stage
  would free it; the base is released as it is.
- A touched tie net reaches the spare flop's clock pin, so it is routed on
  M4 to M7 as a clock net.
- Not run on the trial layouts: the project's own equivalence of the trial
  netlist with the RTL (sign-off's ``equiv`` and ``rtl`` passed in eco2 and
  g-eco2), and the project's routed and spare checks; the spare check is
  written for the base, in which every spare output is open, and would fail
  on a trial by design.
