Run of record, release 1.2
==========================

Release 1.2 is commit e1dbdaa, the first commit with the records of the
speed grade's whole sign-off, g-full1 (``14-signoff-1g2.rst``). It holds
both grades: ``jtx`` at 1.0 GHz, whose layout is release 1.1's, and
``jtx_1g2`` at 1.2 GHz.

The run of record is ``make signoff`` on a fresh clone of e1dbdaa with
``build/`` a link to an empty folder and an empty ``HOME``, so that
synthesis, both layouts, both whole sign-off runs and the project's own
checks of both grades were all rebuilt from committed files, one whole
sign-off at a time. It took 80 minutes, and 9.1 GB of memory at most, with
three DRC draws of ``jtx_1g2`` (``16-drc-coverage-1g2.rst``) running beside
it on the same machine. Its two sign-off runs are named here by grade:

- full11, the ``jtx`` part: SIGNOFF PASS, 29 checks passed, among them
  ``record`` (17 of 17 figures equal to full9's, the figures of release 1.1)
  and the goals (subcarrier cycles 10, latency cycles 20, die area
  39,616 um2 against 42,500) (``excerpts/signoff-full11.txt``).
- g-full2, the ``jtx_1g2`` part: SIGNOFF PASS, 29 checks passed, among them
  ``record`` (17 of 17 figures equal to g-full1's) and the same goals
  (``excerpts/signoff-g-full2.txt``).

The lock check is not applicable in a clone that has no locked limits
beside it; in the working checkout each grade's copy equals the lock (full9
for ``jtx``, g-full1 for ``jtx_1g2``). Every own check passed for both
grades: feed points, SLVT share, fanout placed and routed, stage balance,
routing layers, chains, the scan shift through every chain, the ten bad
inputs of the routed checks, the four-state reset check, the floorplan, both
equivalence jobs on the routed netlist and, for ``jtx_1g2``, the drop-in
comparison with ``jtx``'s LEF (1,018 of 1,018 pins), which the same run
wrote from the 1.0 GHz layout.

The rebuilt DEF, netlist and SPEF of both grades are identical to those of
the working checkout, on which g-full1 and the DRC draws ran; those of
``jtx`` also equal release 1.1's (its hand-off MANIFEST gives the netlist
73a4e295... and the SPEF 31d60121...).

.. list-table::
   :header-rows: 1

   * - figure
     - full11 (``jtx``)
     - g-full2 (``jtx_1g2``)
   * - period; setup slack at SS, hold slack at FF
     - 1000 ps; +31.3 ps, +10.2 ps
     - 833 ps; +11.0 ps, +8.3 ps
   * - shift setup slack at SS
     - +5.64 ns
     - +5.67 ns
   * - die area, utilization routed
     - 39,616 um2, 58.5%
     - 39,616 um2, 60.2%
   * - IR drop (block's share)
     - 0.92% (6.45 mV)
     - 1.10% (7.72 mV)
   * - power at the workload, leakage (TT)
     - 49.2 mW, 1.09 mW
     - 57.4 mW, 1.08 mW
   * - clock latency, skew, port skew, clock slew
     - 315 ps, 21.5 ps, 10.6 ps, 31.2 ps
     - 314 ps, 33.6 ps, 15.4 ps, 34.0 ps
   * - SLVT share
     - 7.8%
     - 5.6%
   * - worst lane and rotator stages
     - 865.3 to 905.2 ps, 39.9 apart
     - 717.7 to 722.9 ps, 5.1 apart
   * - scan chains
     - 34, 47 to 288 flops
     - 34, 47 to 338 flops
   * - wire length, router violations, DRC beyond stock
     - 536,281 um, 0, 0
     - 590,507 um, 0, 0

Release runs
------------

On the same clone, after the run of record: ``signoff run signoff/jtx.toml
-j 8 --release --out build/signoff/release3`` and ``signoff run
signoff/jtx_1g2.toml -j 8 --release --out build/signoff/g-release1``, one
after the other. Both ended SIGNOFF PASS with the release bars applied and
nothing pending, 29 checks passed each (``excerpts/signoff-release3.txt``,
``excerpts/signoff-g-release1.txt``), with the same figures as full11 and
g-full2.

Hand-off packages
-----------------

Then ``make handoff handoff-selftest`` and ``make handoff handoff-selftest
GRADE=jtx_1g2`` on the same clone (``excerpts/handoff-e1dbdaa.txt``). Both
read back at the slow corner with every port constrained in both modes:
``jtx`` setup +22.19 ps and hold +38.83 ps in ``func``, ``jtx_1g2`` +9.55 ps
and +19.09 ps (the flow's SPEF); each read-back failed on a port the block
lacks, as it should. The ``jtx`` package equals release 1.1's file for file
but for the GDS, whose header dates differ. The two grades' LEFs are the
same file (sha256 6efc7a2c...), since the abstract bloats the occupied
layers to the outline and the pins are the same.
