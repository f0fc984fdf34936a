Run of record
=============

The run of record, full8, is ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a fresh clone of commit e59ab5d, with ``build/`` a link to an
empty folder, so that synthesis, layout, the whole sign-off run and the
project's own checks were all rebuilt from committed files. It took 26
minutes, of which the layout was about six and sign-off 18. The limits are
the corrected ones, copied unchanged, and ``signoff/pending`` is empty.

Sign-off ended SIGNOFF PASS, with 28 checks passed and the goals met (subcarrier
cycles 10, latency cycles 20, die area 42,438 um2 against 42,500). The lock
check is not applicable in a clone that has no locked limits beside it; in the
working checkout the copy equals the lock (run sdc1 and full7). Every own
check passed: feed points, SLVT share, fanout placed and routed, stage balance,
routing layers, chains, the scan shift through every chain, the ten bad inputs
of the routed checks, the four-state reset check and the floorplan.

::

    PASS  sdc          21 of 21 items passed, 1057 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS jtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The rebuilt DEF is identical to that of the working checkout's layout, built
earlier from the same files, and its figures in ``signoff.csv`` are the same,
so the file is unchanged. The GDS has the same size and differs in 1,452
bytes, all of them in the date fields of the library and structure headers.

.. list-table::
   :header-rows: 1

   * - figure
     - full6 (limits before correction)
     - full8
   * - verdict
     - SIGNOFF OPEN, ``sdc`` pending
     - SIGNOFF PASS, nothing pending
   * - ``sdc`` items
     - 16 pending
     - 21 of 21 passed
   * - setup slack at SS, hold slack at FF
     - +32.5 ps, +5.8 ps
     - +32.5 ps, +5.8 ps
   * - die area
     - 42,438 um2, no goal
     - 42,438 um2, goal 42,500 um2

On the same clone, ``signoff run signoff/jtx.toml --release -j 8`` (run
release1, 20 minutes) applied the release bars and compared the figures with
``signoff.csv``. It ended SIGNOFF PASS with 29 checks passed, among them
``record`` (17 of 17 figures equal) and ``faults``, and nothing pending
(``excerpts/signoff-release1.txt``). Then ``make handoff handoff-selftest``
built the hand-off package from this layout and read it back
(``excerpts/handoff-e59ab5d.txt``). The read-back at the slow corner with the
flow's SPEF gave +23.9 ps of setup and +18.0 ps of hold in ``func``; these
are not sign-off's figures, which use its own extraction.

Not checked by this run: the DRC windows that sign-off did not draw (89 of
442 at this seed, see ``08-drc-coverage.rst``), the phasor terms that sign-off's
RTL check rests on random cycles, and SRAM timing and power beyond the
typical-only view and the fixed 1.5 mW.

Hand-off SDC against the design's SDC
-------------------------------------

The hand-off SDC of each mode was also compared with ``constraints/jtx.sdc``
read directly, each in a timing session at the slow corner on the routed
netlist and the flow's SPEF of the same layout (built in the working checkout
while ``make handoff`` was written). The two choose different reference pins,
because the writer loads the slow and fast corners together, while the direct
read had the slow corner alone, as each of sign-off's sessions has one.

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - hand-off SDC
     - ``constraints/jtx.sdc``
   * - ``func``
     - setup
     - +23.94 ps
     - +23.94 ps
   * - ``func``
     - hold
     - +17.98 ps
     - +18.16 ps
   * - ``shift``
     - setup
     - +5653.00 ps
     - +5653.04 ps
   * - ``shift``
     - hold
     - +45.94 ps
     - +41.36 ps
