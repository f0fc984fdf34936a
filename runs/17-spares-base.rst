Spare cells and the metal revision in the base
==============================================

Both grades were laid out again with the metal revision field (81f792b)
and the spare stage (4eadcaf), and signed off on the layout of 418d2ef:
full12 for ``jtx`` and g-full3 for ``jtx_1g2``, each ``signoff run
signoff/GRADE.toml -j 8 --record`` in the working checkout, one after the
other, with two DRC draws of ``jtx`` running beside g-full3. Both ended
SIGNOFF PASS with 29 checks passed (``excerpts/signoff-full12.txt``,
``excerpts/signoff-g-full3.txt``), and their figures are the new records
in ``signoff.csv``. A fresh clone of 418d2ef, built with ``make final`` for
both grades, gave DEF files identical to these.

Changes
-------

The RTL instantiates four tie-low and tie-high pairs under ``u_metal_rev``;
synthesis keeps them as dont_touch, and each tie-low feeds one gate of the
register read mux, so the field's read logic stays. The floorplan stage's
hook marks the eight cells dont_touch before dead-logic removal and tie
repair. The floorplan stage then inserted 42 tie-lows and 9 tie-highs for
the design's other constants and left the eight revision cells as
synthesized (read back from its database). A floorplan without the hook
was not run.

The spare stage runs at the end of the main global placement. It places
each revision pair side by side at its tie-low, then the 51 islands (42 on
the 25 um grid, 9 at units) on two abutting rows of free sites, FIXED, and
ties every input (report ``3_spares.rpt``). Every island found room within
3 um of its point:

.. code-block:: text

   island g04_2 point 112.500 62.500 place 115.398 62.370 distance 2.901
   island bank1 point 87.771 70.735 place 89.694 70.740 distance 1.923
   island bank0 point 34.802 58.658 place 33.588 58.590 distance 1.216

The columns at x = 87.5 and 112.5 um fall in the 2 um halo of an SRAM in
the channels, so their six islands sit 2.2 to 2.9 um east. A unit's point
is the place of its cell nearest to the unit's centroid, because the
centroid of a site's bank logic can fall on an SRAM.

The outline is now set by DIE_AREA and CORE_AREA for both grades (release
1.1's, which ``jtx`` had taken from 52% utilization). The placed ``jtx`` has
the same outline and 1,018 of 1,018 pins equal to release 1.2's placed
design (``scripts/check_dropin.py``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx`` release 1.2 (full11)
     - ``jtx`` full12
     - ``jtx_1g2`` release 1.2 (g-full2)
     - ``jtx_1g2`` g-full3
   * - setup slack at SS, hold slack at FF
     - +31.3 ps, +10.2 ps
     - +35.2 ps, +12.0 ps
     - +11.0 ps, +8.3 ps
     - +7.2 ps, +9.7 ps
   * - shift setup slack at SS
     - +5.64 ns
     - +5.68 ns
     - +5.67 ns
     - +5.59 ns
   * - cells after synthesis
     - 60,881
     - 60,864
     - 61,169
     - 61,213
   * - cell area, utilization routed
     - 11,056 um2, 58.5%
     - 11,209 um2, 58.9%
     - 11,716 um2, 60.2%
     - 11,770 um2, 60.3%
   * - power (workload, TT), leakage
     - 49.2 mW, 1.09 mW
     - 49.5 mW, 1.08 mW
     - 57.4 mW, 1.08 mW
     - 57.8 mW, 1.15 mW
   * - IR drop, block's share
     - 0.92% (6.45 mV)
     - 0.82% (5.72 mV)
     - 1.10% (7.72 mV)
     - 1.45% (10.13 mV)
   * - clock latency, skew, port skew, clock slew
     - 315, 21.5, 10.6, 31.2 ps
     - 316, 22.8, 13.8, 29.6 ps
     - 314, 33.6, 15.4, 34.0 ps
     - 308, 25.9, 13.2, 27.3 ps
   * - wire length, router violations, DRC beyond stock
     - 536,281 um, 0, 0
     - 550,141 um, 0, 0
     - 590,507 um, 0, 0
     - 568,705 um, 0, 0
   * - coverage, mutants
     - 100%, 99.0%; 100%
     - 100%, 99.0%; 100%
     - 100%, 99.0%; 100%
     - 100%, 99.0%; 100%

The own checks on the same layouts (``make own-checks`` for each grade)
passed: spares (765 cells, 79.6 um2, 0.21% of the core; revision read 0),
SLVT 4.9% and 17.0%, fanout, stage balance (11.7 and 44.8 ps apart),
routing layers, chains, scan shift through all 34 chains, the 14 bad
inputs of the routed checks, reset check, floorplan, equivalence of the
routed netlist, feed points, the base digest and, for ``jtx_1g2``, the
drop-in against ``jtx``'s LEF. The placed-design check counts 51 of 51
spare flops in each grade.

Chains: ``jtx`` has 34 chains of 47 to 289 flops, 9,555 scan flops (release
1.2: 288 and 9,544); ``jtx_1g2`` 34 chains of 47 to 338, 11,188 (11,183).
The spare flops are on no chain. The difference comes from the copy stage,
which made 1,747 copies for ``jtx`` against 1,736: it runs on the first
placement, which the four tie-lows and their read gates moved. The chain
count and the scan ports are unchanged.

Open
----

- The IR drop of ``jtx_1g2`` rose from 7.72 to 10.13 mV against the limit
  of 10.5 mV, with power almost unchanged (57.4 to 57.8 mW); the SLVT share
  rose from 5.6% to 17.0%, as timing repair of the new placement took more
  SLVT. The map of the drop was not read in this run.
- Setup slack of ``jtx_1g2`` fell from +11.0 to +7.2 ps.
- The chains' lengths are not those of release 1.2 (above).
