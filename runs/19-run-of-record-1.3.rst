Run of record, release 1.3
==========================

Release 1.3 is commit f0d3904, the first commit with the ECO stage and the
committed base digests. Its layouts are those of 418d2ef, on which full12
and g-full3 ran (``17-spares-base.rst``): the commits between them changed
no input of the layout.

The run of record is ``make final`` for both grades and then ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of f0d3904, with ``build/`` a
link to an empty folder and an empty ``HOME``. The make target builds both
layouts, runs the two whole sign-off runs one after the other, each with
the release bars, and the project's own checks of both grades beside them.
From this release the release runs are therefore the run of record's own
sign-off runs, named here full13 (``jtx``) and g-full4 (``jtx_1g2``). The
whole ECO trial run eco1 had ended before it started, and the partial run
g-eco1p and a CI run on a clean clone of f0d3904 ran beside it.

The fresh clone built both layouts in 10 minutes (17:23 to 17:33), and
``make signoff`` then ran from 17:50 to 19:16: full13 took 39 minutes and
g-full4 47, with the own checks of both grades done beside them. The DEF
files of both grades are identical to those of the working checkout on
which full12, g-full3, eco1 and the DRC draws ran, and the own check
``base-check`` found each equal to its committed digest.

- full13 (``jtx``): SIGNOFF PASS with the release bars, 29 checks passed,
  ``record`` 17 of 17 figures equal to full12's, the goals met
  (``excerpts/signoff-full13.txt``).
- g-full4 (``jtx_1g2``): SIGNOFF PASS with the release bars, 29 checks
  passed, ``record`` 17 of 17 equal to g-full3's
  (``excerpts/signoff-g-full4.txt``).

The lock check is not applicable in a clone without the locked limits
beside it; in the working checkout each grade's copy equals the lock
(full12, g-full3). Every own check of both grades passed: feed points,
SLVT share, fanout placed and routed, stage balance, routing layers,
chains, the scan shift through all 34 chains, the 14 bad inputs of the
routed checks, the reset check, the floorplan, both equivalence jobs on the
routed netlist, the spares and revision pairs, the base digest and, for
``jtx_1g2``, the drop-in against ``jtx``'s LEF (1,018 of 1,018 pins).

.. list-table::
   :header-rows: 1

   * - figure
     - full13 (``jtx``)
     - g-full4 (``jtx_1g2``)
   * - setup slack at SS, hold slack at FF
     - +35.2 ps, +12.0 ps
     - +7.2 ps, +9.7 ps
   * - IR drop, power
     - 0.82%, 49.5 mW
     - 1.45%, 57.8 mW
   * - cells after synthesis, wire length
     - 60,864, 550,141 um
     - 61,213, 568,705 um

Hand-off and views
------------------

``make handoff handoff-selftest`` and ``make views-compare`` ran for both
grades in the working checkout, on the same layouts. Both packages read
back with every port constrained in both modes: ``jtx`` setup +27.54 ps and
hold +25.36 ps in ``func``, ``jtx_1g2`` +9.55 ps and +24.38 ps (the flow's
SPEF), and each read-back failed on a port the block lacks, as it should.
The views of ``jtx`` agree with flat timing in ``func`` within 7.9 ps at
both corners, but for ``scan_in`` (-12.6 ps at SS) and the resets (up to
+49.6 ps looser); those of ``jtx_1g2`` within 6.2 ps, but for
``lyr_data[91]`` (-10.3 ps at SS), ``scan_in`` (-11.2 ps) and the resets
(+117.0 ps). ``shift`` was compared as far as in release 1.2, and the
target ends FAIL on these lines, as before. The fast corner of
``jtx_1g2``'s comparison had not ended when this record was written.

DRC draws
---------

On the layout of ``jtx``, the default draw of full12 and six further
seeds (1 to 6, ``signoff run signoff/jtx.toml --only drc --seed N -j 3``,
two side by side, 30 to 36 minutes each) checked 246 of the 425 windows,
with no marker beyond the rules that stock blocks break too (``make
drc-coverage``). The layout of ``jtx_1g2`` has only the default draws of
g-full3 and g-full4. The 45 seeds of each grade that release 1.2 had were
not run in this session.
